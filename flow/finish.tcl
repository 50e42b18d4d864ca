source flow/backend.tcl

read_db $backend_dir/route.odb

# fill
# plain fill only, since decap placed after routing can break spacing to the wires
filler_placement $fill_cells
check_placement
global_connect

# figures
set block [ord::get_db_block]
set counts {}
set areas {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "macro" : [string tolower [$master getType]]}]
    dict incr counts $kind
    dict set areas $kind [expr {([dict exists $areas $kind] ? [dict get $areas $kind] : 0.0) + [um [$master getWidth]] * [um [$master getHeight]]}]
}
dict for {kind count} $counts {
    puts [format "cells %-16s %7d %12.0f um2" $kind $count [dict get $areas $kind]]
}
report_design_area

# names
# the tree stage gives each buffer and inverter of the tree's upper levels an output net of the cell's own name
# (flow/cts.tcl), which a Verilog netlist cannot hold: yosys stopped on a cell and a wire of one name in sign-off's
# netlist of run r37 (clock_branch_corner_0). each such net takes the suffix _net
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
        append new_name _1
    }
    if {![$net rename $new_name]} {
        error "net $name could not be renamed $new_name"
    }
    incr renamed
}
puts "nets renamed apart from a cell of the same name: $renamed"

# final database, placed and routed views
write_db $backend_dir/final.odb
write_def $backend_dir/final.def
write_verilog $backend_dir/final.v
puts "final database written"
