#!/bin/sh
# usage: scripts/reset_sim.sh NETLIST WORK_DIR
set -e
netlist=$1
work=$2
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

for file in "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram"; do
    if [ ! -f "$file" ]; then
        echo "RESET FAIL: $file is missing"
        exit 1
    fi
done
mkdir -p "$work"

# run-time copy of the macro's model: Icarus wants the memory declared before the processes that use it,
# and the model's trace of every access is switched off
sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
    -e 's/^\( *reg \[DATA_WIDTH-1:0\] *dout0;\)/\1\n  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];/' \
    -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram" > "$work/sram_model.v"

# flops keep the models' unit delay and gates have none, so the clock tree adds no race. every flop and
# memory word starts unknown
iverilog -g2005 -o "$work/reset.vvp" -DFUNCTIONAL -DUNIT_DELAY=#1 -s reset_tb \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$work/sram_model.v" "$netlist" scripts/reset_tb.v \
    > "$work/reset_compile.log" 2>&1 || { tail -20 "$work/reset_compile.log"; echo "RESET FAIL: compile"; exit 1; }
timeout 3600 vvp -n "$work/reset.vvp" > "$work/reset.log" 2>&1 || true
grep -E '^(out_data|RESET|[0-9.]+ ns)' "$work/reset.log" | tail -40
grep -q '^RESET PASS' "$work/reset.log" && ! grep -q '^RESET FAIL' "$work/reset.log"
