set build_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
read_db $build_dir/synth.odb
set block [ord::get_db_block]

# cells by top-level unit
set units {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^([^/]+)/} $name -> unit] && ![regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
        set unit silba_cci
    }
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set area 0.0
    }
    if {![dict exists $units $unit]} {
        dict set units $unit {0 0.0 0}
    }
    lassign [dict get $units $unit] count total flops
    if {[regexp {__(s?e?df)} [$master getName]]} {
        incr flops
    }
    dict set units $unit [list [incr count] [expr {$total + $area}] $flops]
}
set file [open $build_dir/reports/synth_units.txt w]
set cells 0
set cell_area 0.0
set all_flops 0
puts $file [format "%-24s %8s %8s %12s" unit cells flops "area um2"]
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] count area flops
    puts $file [format "%-24s %8d %8d %12.0f" $unit $count $flops $area]
    incr cells $count
    incr all_flops $flops
    set cell_area [expr {$cell_area + $area}]
}
puts $file [format "%-24s %8d %8d %12.0f" total $cells $all_flops $cell_area]
close $file
puts "synthesis: $cells cells, $all_flops flops, [format %.0f $cell_area] um2 of standard cells"
