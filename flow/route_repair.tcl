source flow/backend.tcl

read_db $backend_dir/route.odb
set_layer_rules
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc flow/silba_cci.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics of the routed wires, one extraction for each corner
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner extraction} {slow max fast min} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rc_rules/rules.openrcx.sky130A.$extraction.calibre
    write_spef $backend_dir/route_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $backend_dir/route_$corner.spef
}
report_timing_summary "detailed route"

# cells and connections before repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# repair on extracted parasitics
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
legalize
global_connect

# nets of every new, moved or resized cell lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched $net 1
        }
    }
}
foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "nets routed again: [dict size $touched]"
global_route -end_incremental -congestion_report_file $report_dir/congestion_route_repair.rpt
detailed_route -output_drc $report_dir/route_repair_drc.rpt -verbose 1

# antennas of the new routes
for {set round 0} {$round < $antenna_rounds} {incr round} {
    if {![check_antennas]} break
    repair_antennas $antenna_diode -iterations 3
    global_connect
    detailed_route -output_drc $report_dir/route_repair_drc.rpt -verbose 1
}
check_antennas -report_file $report_dir/route_repair_antennas.rpt

write_db $backend_dir/route_repaired.odb
