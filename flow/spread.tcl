source flow/load.tcl

# second global placement, without fences
# the fenced placement (flow/place.tcl) stops at an overflow of 0.194 and leaves the units packed in their
# zones: 637 bins of 13.8 um with 200 pins or more (scripts/pin_density.tcl), against 95 on run r13's
# placement, whose detailed route converged, and a detailed route that still had 19,710 violations after
# eight iterations (run r18). padding the dense cells, the routability mode inside the fences and taller
# channels all lengthened the wires until the first global route overflowed (runs r25, r30, r32 and r34).
# this stage places the design once more from the fenced positions, without fences and with the routability
# mode at work: the dense bins spread for about 2% more wirelength, the global route has no overflow and the
# first detailed route converges (runs r26 and r35). the units keep their fenced first placement only as far
# as congestion allows, as the plan's region table has it (a first placement of logic, with v1 and v2 taking
# the hub's overflow); check_floorplan holds the first placement to the zones. the macro pin cells on signal
# nets are locked, so that they stay within reach of their pins, and the routability mode estimates
# congestion with the global route's own layer adjustments. the stage runs on four threads, the count that
# placed run r26
read_db $build_dir/place.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} {met1 0.35 met2 0.25 met3 0.1 met4 0.05 met5 0.05} {
    set_global_routing_layer_adjustment $layer $adjustment
}
set held {}
foreach macro [$block getInsts] {
    if {![$macro isBlock]} continue
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {[$inst isBlock] || [[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} continue
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        }
    }
}
puts "second placement: [llength $held] macro pin cells locked"
global_placement -skip_initial_place -routability_driven -density $place_density -disable_pin_density_adjust

# legalization, with the tie cells' free sites as in the first placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if {[catch {detailed_placement} message]} {
    write_db $build_dir/spread-failed.odb
    error $message
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}

write_db $build_dir/spread.odb
