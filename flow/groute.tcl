source flow/backend.tcl
source flow/guides.tcl

read_db $backend_dir/cts.odb
set_layer_rules
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc flow/silba_cci.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# spare flops in the routing strips
# repair may not move a locked cell, so these flops are locked only while cells are legalized. one that repair
# has resized no longer fits beside the taps and leaves the strip
set strip_flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [string match $spare_prefix* [$inst getName]] && [is_scan_flop $inst]} {
        lappend strip_flops [list $inst [[$inst getMaster] getName]]
        $inst setPlacementStatus PLACED
    }
}
proc legalize_around_strip_flops {} {
    global strip_flops
    foreach entry $strip_flops {
        lassign $entry inst master
        if {[[$inst getMaster] getName] eq $master} {
            $inst setPlacementStatus LOCKED
        }
    }
    legalize
    foreach entry $strip_flops {
        [lindex $entry 0] setPlacementStatus PLACED
    }
}

# clock nets first
# the global router gives clock nets no precedence, and a clock net routed again after the signal nets finds the
# channels taken: on run r18 the trunk then ran 3.5 mm through the west and north strips, 1.1 mm of it on met1
# and met2, with 1.47 ns of slew at ss. after each full route every net loses its route, the clock nets above
# the leaves are routed first on the empty grid with no capacity limit, and the signal nets and leaves then
# route round them (trunk 2.2 mm, mostly met3)
proc route_clock_before_signals {report} {
    set clock_nets {}
    set signal_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch]} continue
        set loads {}
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getInst] isDoNotTouch]} continue
            lappend loads $iterm
            if {[is_scan_flop [$iterm getInst]] || [[$iterm getInst] isBlock]} {
                set leaf 1
            }
        }
        if {$loads eq ""} continue
        if {[$net getSigType] eq "CLOCK" && !$leaf} {
            lappend clock_nets $net $loads
        } else {
            lappend signal_nets $net $loads
        }
    }

    global_route -start_incremental
    foreach {net loads} [concat $clock_nets $signal_nets] {
        foreach iterm $loads {
            $iterm disconnect
        }
    }
    global_route -end_incremental -allow_congestion

    global_route -start_incremental
    foreach {net loads} $clock_nets {
        foreach iterm $loads {
            $iterm connect $net
        }
    }
    global_route -end_incremental -allow_congestion -infinite_cap

    global_route -start_incremental
    foreach {net loads} $signal_nets {
        foreach iterm $loads {
            $iterm connect $net
        }
    }
    global_route -end_incremental -allow_congestion -congestion_report_file $report -verbose
    puts "clock nets routed before the signal nets: [expr {[llength $clock_nets] / 2}]"

    # after these routes repair_design stopped with EST-0104 (inconsistent parasitics state) until the placement
    # estimate had been made once
    estimate_parasitics -placement
}

# global route
# the nets of the worst slack route first and keep their routes while congestion is negotiated: on run r10, the
# 0.436 pF net u_line_sequencer/_02189_ on the worst path ran 2.2 mm through v1 and the north strip round the
# congested junction of v2 and h2, for loads 300 um from its driver, and lost 3.6 ns there
set groute_critical_nets 1

# the adjustments leave room on met1 and met2 for pin access beside the dense channels
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
# the first route only gives repair its parasitics, so it may end with overflow
global_route -allow_congestion -critical_nets_percentage $groute_critical_nets
route_clock_before_signals $report_dir/congestion_first.rpt
estimate_parasitics -global_routing
report_timing_summary "global route"

set held_detours {}
foreach net [detour_nets [ord::get_db_block]] {
    if {[$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held_detours $net
}
puts "detours of the first global route held from repair: [llength $held_detours]"

# electrical repair on global route parasitics
# with margins, since the extracted wires of run r06 left 1,988 pins over the slew limit after a repair without
repair_design -slew_margin $groute_slew_margin -cap_margin $groute_cap_margin
global_route -start_incremental
legalize_around_strip_flops
global_route -end_incremental -allow_congestion

# timing repair on global route parasitics
# the held detours are released first: on run r53, timing repair with 261 of them dont_touch stopped at its first
# move with ODB-0372 (a pin of a dont_touch net disconnected). the paths through them are left to the repair rounds
# after detailed routing, which time them on the straightened route, by a false path through the held nets that
# lasts only while this repair runs. it is no constraint of the design: no SDC and no later stage carries it
estimate_parasitics -global_routing
report_timing_summary "global route after electrical repair"
foreach net $held_detours {
    $net setDoNotTouch 0
}
set held_detour_nets {}
foreach net $held_detours {
    set found [get_nets -quiet [$net getName]]
    if {[llength $found] != 1} {
        error "held detour [$net getName] names [llength $found] nets in the timer"
    }
    lappend held_detour_nets $found
}
if {[llength $held_detour_nets]} {
    set_false_path -through $held_detour_nets
    report_timing_summary "global route after electrical repair, paths through held detours left out"
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
if {[llength $held_detour_nets]} {
    unset_path_exceptions -through $held_detour_nets
}
global_route -start_incremental
legalize_around_strip_flops
global_route -end_incremental -allow_congestion
global_connect

# final global route
# the incremental routes after repair may leave overflow, so the guides for detailed routing come from a full
# route. what overflow it leaves is counted here and left to the detailed router
# the router writes its congestion report only when some gcell is over, so the count comes from the total row
# of its own final congestion table, which the last route prints; without that row the stage stops
global_route -allow_congestion -critical_nets_percentage $groute_critical_nets
file delete -force $report_dir/congestion.rpt $report_dir/groute_final_route.log
tee -file $report_dir/groute_final_route.log "route_clock_before_signals $report_dir/congestion.rpt"
set overflow ""
set file [open $report_dir/groute_final_route.log]
foreach line [split [read $file] \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> count]} {
        set overflow $count
    }
}
close $file
if {$overflow eq ""} {
    error "no total row of the router's final congestion table in $report_dir/groute_final_route.log"
}
puts "final global route overflow: $overflow"

# antennas
# layer jumpers only: they lift a long low segment to a higher layer and add no cell. on run r08 the reroute
# after 2,011 diodes had not ended after an hour, so diodes wait for the repair after detailed routing
set violations [check_antennas]
puts "antenna nets at global route: $violations"
if {$violations} {
    repair_antennas $antenna_diode -jumper_only -iterations 3 -ratio_margin 10 -allow_congestion
}
check_antennas -report_file $report_dir/groute_antennas.rpt
estimate_parasitics -global_routing
report_timing_summary "global route after repair"
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 3 > $report_dir/groute_worst_setup.txt
report_checks -path_delay min -scenes fast -fields {fanout cap slew} -digits 3 > $report_dir/groute_worst_hold.txt

lassign [raise_clock_guides [ord::get_db_block]] segments nets length
puts [format "global route clock guides raised: %d segments on %d nets, %.1f um" $segments $nets $length]
lassign [straighten_detours [[ord::get_db_block] getNets]] straightened detour_length
puts [format "global route detours straightened: %d nets, %.0f um of guides before" [llength $straightened] $detour_length]

write_db $backend_dir/groute.odb
