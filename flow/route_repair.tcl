# repair round of the detailed-route stage, read by flow/droute.tcl in the session of its first detailed route:
# antenna diodes, and slew, capacitance, setup and hold repair on extracted parasitics, routed again by the same
# router

# detailed route that starts again when it stops on a pin without access point (DRT-1231) or a non-orthogonal
# wire (DRT-1010): the nets that the errors name lose their wires, up to route_restarts times. the errors are read
# from this stage's own log, where make sends its output
proc detailed_route_restarting {args} {
    global stage_log route_restarts
    set block [ord::get_db_block]
    for {set attempt 0} {$attempt < $route_restarts} {incr attempt} {
        if {![file exists $stage_log]} {
            error "the stage log $stage_log is missing, so the router's errors cannot be read"
        }
        set start [file size $stage_log]
        if {![catch {detailed_route {*}$args} message]} {
            return
        }
        set file [open $stage_log]
        seek $file $start
        set text [read $file]
        close $file
        set nets {}
        foreach {all pin} [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text] {
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                dict set nets [$iterm getNet] 1
            }
        }
        foreach {all name} [regexp -all -inline {\[ERROR DRT-1010\] Unsupported non-orthogonal wire [^\n]* on net (\S+)} $text] {
            set net [$block findNet $name]
            if {$net ne "NULL"} {
                dict set nets $net 1
            }
        }
        if {![dict size $nets]} {
            error "detailed route stopped with $message, and the log names no net to route again"
        }
        foreach net [dict keys $nets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "detailed route stopped with $message; [dict size $nets] nets that the errors name lose their wires and are routed again"
    }
    error "detailed route stopped $route_restarts times"
}

# the router reads a routed wire wrongly where a path starts or ends on a point with an extension (the wires
# that it ends flush on a macro or cell pin): it joins that point to the end of the next path and stops with
# DRT-1010 (non-orthogonal wire). every one of the 70 nets that it so named on run r09's routed database had such
# a point, against 1,199 of its 76,928 nets, so these nets lose their wires before the router runs again
proc unroute_extension_nets {} {
    set block [ord::get_db_block]
    set decoder [odb::dbWireDecoder]
    set count 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $decoder begin $wire
        while {1} {
            set opcode [$decoder next]
            if {$opcode == $odb::dbWireDecoder_END_DECODE} break
            if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
                odb::dbWire_destroy $wire
                incr count
                break
            }
        }
    }
    return $count
}

# parasitics of the routed wires, one extraction for each corner
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
proc extract_corners {label} {
    global rc_rules backend_dir
    foreach {corner extraction} {slow max fast min} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rc_rules/rules.openrcx.sky130A.$extraction.calibre
        write_spef $backend_dir/${label}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $backend_dir/${label}_$corner.spef
    }
}

# cells by name: location and master
proc cell_state {block} {
    set state {}
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $state
}

extract_corners route
report_timing_summary "detailed route"
report_check_types -max_slew -max_capacitance -violators > $report_dir/route_electrical.rpt
puts "electrical violations after detailed route: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance"
set antennas [check_antennas -report_file $report_dir/route_antennas.rpt]
puts "antenna nets after detailed route: $antennas"

set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set repair [expr {$electrical > 0 || [sta::worst_slack -max -corner slow] < 0.0 || [sta::worst_slack -min -corner fast] < 0.0}]
puts "repair round: [expr {$repair || $antennas || $leftover ? {run} : {not needed}}]"

# the clock nets' non-default rules stopped an incremental global route with GRT-0183 (heap underflow) on run
# r09; their routed wires keep their widths and spacings, and nets routed again here take the default rule
if {$repair || $antennas} {
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
    }
}

# antenna diodes on the routed wires. the spare clusters' tie nets are dont_touch, and repair_antennas refuses a
# diode on such a net (ODB-0373), so the flag is lifted while diodes go in
if {$antennas} {
    set untouchable {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend untouchable $net
        }
    }
    repair_antennas $antenna_diode -iterations 1
    foreach net $untouchable {
        $net setDoNotTouch 1
    }
    global_connect
}

# repair on the parasitics extracted above. the margins keep the repaired nets off the limits, since the new
# routes differ from the estimate that repair sizes them by
if {$repair} {
    set before [cell_state $block]
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    global_route -start_incremental
    repair_design -slew_margin $route_repair_slew_margin -cap_margin $route_repair_cap_margin
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin

    # only new and resized cells move: every cell that repair left alone is locked while cells are legalized
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    legalize
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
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
    set after [cell_state $block]
    set removed 0
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            incr removed
        }
    }
    foreach net [dict keys $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "repair: [expr {[dict size $after] - [dict size $before] + $removed}] cells added, $removed removed, nets routed again: [dict size $touched]"
    global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_route_repair.rpt
}

if {$repair || $antennas || $leftover} {
    # should the router still stop, the database of the first detailed route stands unrepaired and the stage
    # says so
    puts "nets whose wires end on an extension point, routed again: [unroute_extension_nets]"
    if {[catch {detailed_route_restarting -droute_end_iter $route_iterations -output_drc $report_dir/route_repair_drc.rpt \
            -verbose 1} message]} {
        puts "repair round failed, the database of the first detailed route stands: $message"
        file copy -force $backend_dir/route_unrepaired.odb $backend_dir/route.odb
        # file copy keeps the source's date, which would leave the result older than its stamp for make
        file mtime $backend_dir/route.odb [clock seconds]
        exit 0
    }
    set left [router_leftover $report_dir/route_repair_drc.rpt]
    puts "router violations left after the repair round: $left"
    # one more route in the same session where violations are left, starting from the routes as they stand, as
    # the flow scripts' antenna loop routes again after each round: run r10's round ended at 16 after its last
    # six iterations had stayed between 60 and 16
    if {$left} {
        if {[catch {detailed_route_restarting -droute_end_iter $route_iterations \
                -output_drc $report_dir/route_repair_drc.rpt -verbose 1} message]} {
            puts "the further route failed, the database of the first detailed route stands: $message"
            file copy -force $backend_dir/route_unrepaired.odb $backend_dir/route.odb
            file mtime $backend_dir/route.odb [clock seconds]
            exit 0
        }
        puts "router violations left after a further route: [router_leftover $report_dir/route_repair_drc.rpt]"
    }
    # the database is written ahead of the extraction, which drops the router's patches: run r10's database,
    # written after it, held none of them, and sign-off found 1,166 met3 minimum-area violations
    write_db $backend_dir/route.odb
    extract_corners route_repaired
    report_timing_summary "after repair"
    puts "electrical violations after repair: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance"
    puts "antenna nets after repair: [check_antennas -report_file $report_dir/route_repair_antennas.rpt]"
}
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 3 > $report_dir/route_worst_setup.txt
report_checks -path_delay min -scenes fast -fields {fanout cap slew} -digits 3 > $report_dir/route_worst_hold.txt

# without a round, the first routed database stands: it was written before the first extraction
if {!($repair || $antennas || $leftover)} {
    file copy -force $backend_dir/route_unrepaired.odb $backend_dir/route.odb
    file mtime $backend_dir/route.odb [clock seconds]
}
