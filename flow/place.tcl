source flow/load.tcl

read_db $build_dir/pdn.odb
read_sdc flow/silba_cci.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.2

set dont_use {
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
}
set_dont_use $dont_use
set block [ord::get_db_block]

# buffers
# synthesis buffers go, and the reset, test and scan enable nets get their trees by gain before placement;
# left to the timing-driven placer's own repair, those nets of several thousand pins took it 20 minutes
remove_buffers
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
repair_design -pre_placement

# global placement
# the placer's own allowance for pin density would take the target past the 60% that the channels may hold
global_placement -timing_driven -routability_driven -density $place_density -disable_pin_density_adjust

# electrical repair
estimate_parasitics -placement
repair_design

# legalization
# conb_1 beside some cells breaks the npc spacing rule, so it keeps a site free on each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# the strip blockages, those that touch the core edge, turn hard while cells are legalized, so that overflow
# is not pushed into the strips, and soft again afterwards, so that the fixed taps and ties there count as legal
set core [$block getCoreArea]
set strips {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == [$core xMin] || [$box xMax] == [$core xMax] || [$box yMin] == [$core yMin] || [$box yMax] == [$core yMax]} {
        lappend strips [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBlockage_destroy $blockage
    }
}
set hard {}
foreach strip $strips {
    lappend hard [odb::dbBlockage_create $block {*}$strip]
}
if {[catch {detailed_placement} message]} {
    write_db $build_dir/place-failed.odb
    error $message
}
optimize_mirroring
foreach blockage $hard {
    odb::dbBlockage_destroy $blockage
}
foreach strip $strips {
    [odb::dbBlockage_create $block {*}$strip] setSoft
}

# supplies of the new buffers
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/place.odb
