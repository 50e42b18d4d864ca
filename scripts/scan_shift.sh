#!/bin/sh
# usage: scripts/scan_shift.sh NETLIST CHAIN_LIST WORK_DIR
set -e
netlist=$1
chains=$2
work=$3
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

for file in "$netlist" "$chains" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram"; do
    if [ ! -f "$file" ]; then
        echo "SCAN FAIL: $file is missing"
        exit 1
    fi
done
mkdir -p "$work"

# run-time copy of the macro's model: Icarus wants the memory declared before the processes that use it,
# and the model's trace of every access is switched off
sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
    -e 's/^\( *reg \[DATA_WIDTH-1:0\] *dout0;\)/\1\n  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];/' \
    -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram" > "$work/sram_model.v"

# chain lengths from the stitching listing
lengths=$(awk -F '\t' '{count[$1]++} END {for (chain in count) printf "+length_%s=%d ", chain, count[chain]}' "$chains")

# flops keep the models' unit delay and gates have none, so the clock tree adds no race
iverilog -g2005 -o "$work/scan_shift.vvp" -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$work/sram_model.v" "$netlist" scripts/scan_shift_tb.v \
    > "$work/scan_shift_compile.log" 2>&1 || { tail -20 "$work/scan_shift_compile.log"; echo "SCAN FAIL: compile"; exit 1; }
timeout 3600 vvp -n "$work/scan_shift.vvp" $lengths > "$work/scan_shift.log" 2>&1 || true
grep -E '^(chain|SCAN)' "$work/scan_shift.log" | tail -40
grep -q '^SCAN PASS' "$work/scan_shift.log" && ! grep -q '^SCAN FAIL' "$work/scan_shift.log"
