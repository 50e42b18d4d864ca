source flow/backend.tcl

read_db $backend_dir/eco.odb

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
# the tree stage renames its nets apart from its cells (rename_nets_apart_from_cells); any net that still bears a
# cell's name here would stop yosys on sign-off's netlist, so the same rule runs once more
puts "nets renamed apart from a cell of the same name: [rename_nets_apart_from_cells]"

# final database, placed and routed views
write_db $backend_dir/final.odb
write_def $backend_dir/final.def
write_verilog $backend_dir/final.v
puts "final database written"
