source flow/backend.tcl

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

# electrical repair on global route parasitics
# with margins, since the extracted wires of run r06 left 1,988 pins over the slew limit after a repair without
repair_design -slew_margin $groute_slew_margin -cap_margin $groute_cap_margin
global_route -start_incremental
legalize_around_strip_flops
global_route -end_incremental -allow_congestion

# timing repair on global route parasitics
estimate_parasitics -global_routing
report_timing_summary "global route after electrical repair"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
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

# clock guides above the leaves
# the global router does not hold the clock nets to their layers (set_routing_layers -clock met3-met5): the
# clock-first route of run r40's tree gave the nets above the leaves 9,101 um of met2 and 5,916 um of met1 guides,
# and clock_branch_h1_east_3 ran 200 um of met2 down the hub's centre, which left its 16 loads at 0.797 ns of slew
# at ss in run r43. each planar met1 or met2 guide of such a net that spans more than two gcells is raised to met3
# or met4, the layer of the same direction that the clock may use; the gcells at its two ends keep the old layer
# and get the layer between, so that the stack still joins whatever the segment joined (run r44)
proc raise_clock_guides {block} {
    set tech [[ord::get_db] getTech]
    set raised {met1 {met3 met2} met2 {met4 met3}}
    set segments 0
    set nets 0
    set length 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ([is_scan_flop [$iterm getInst]] || [[$iterm getInst] isBlock])} {
                set leaf 1
            }
        }
        if {$leaf} continue
        set guides [$net getGuides]
        set gcell 1e12
        foreach guide $guides {
            set box [$guide getBox]
            set gcell [expr {min($gcell, [$box dx], [$box dy])}]
        }
        set touched 0
        foreach guide $guides {
            set layer [[$guide getLayer] getName]
            if {![dict exists $raised $layer] || [[$guide getViaLayer] getName] ne $layer} continue
            set box [$guide getBox]
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            set span [expr {max($x1 - $x0, $y1 - $y0)}]
            if {$span <= 2 * $gcell} continue
            lassign [dict get $raised $layer] target between
            odb::dbGuide_destroy $guide
            odb::dbGuide_create $net [$tech findLayer $target] [$tech findLayer $target] [odb::new_Rect $x0 $y0 $x1 $y1] 0
            if {$x1 - $x0 > $y1 - $y0} {
                set ends [list [list $x0 $y0 [expr {$x0 + $gcell}] $y1] [list [expr {$x1 - $gcell}] $y0 $x1 $y1]]
            } else {
                set ends [list [list $x0 $y0 $x1 [expr {$y0 + $gcell}]] [list $x0 [expr {$y1 - $gcell}] $x1 $y1]]
            }
            foreach end $ends {
                odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $between] [odb::new_Rect {*}$end] 0
                odb::dbGuide_create $net [$tech findLayer $between] [$tech findLayer $target] [odb::new_Rect {*}$end] 0
            }
            incr segments
            set length [expr {$length + $span}]
            set touched 1
        }
        incr nets $touched
    }
    return [list $segments $nets [expr {$length / 1000.0}]]
}
lassign [raise_clock_guides [ord::get_db_block]] segments nets length
puts [format "global route clock guides raised: %d segments on %d nets, %.1f um" $segments $nets $length]

write_db $backend_dir/groute.odb
