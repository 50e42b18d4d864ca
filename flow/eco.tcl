source flow/backend.tcl
source flow/route_common.tcl
source flow/guides.tcl
source flow/guides_kept.tcl

# closing ECO on the routed database, in a session of its own, after the second repair round: repeaters on the
# nets whose slew the repair rounds left over the limit, antenna diodes on the nets that still break a rule, and
# only the changed nets routed again (the rounds of 'signoff help closing', section ECOs).
#
# the cause of the slew misses, on run r37's routed database: 22 nets, each driven by the largest buffer (buf_16
# or clkbuf_16) over 500 to 1,000 um of half-perimeter, routed at 1.3 to 2.2 times that length, most of it on
# met1 and met2 (u_remodulator/net15274: 894 um of met1, 659 of met2 and 285 of met3 for 833 um of
# half-perimeter). repair_design sizes their drivers, but on extracted parasitics it places no buffer, and the
# placement estimate that it buffers on is the straight Steiner tree, so the detours stay. repeaters in the
# channels split each such wire. the route runs over the macros on met4 and met5 where it can, so a repeater's
# place is not taken from the route but searched in the channels: the place whose distances to the driver and
# to the sinks come nearest to its share of the way (run r40's first ECO took the nearest channel place to the
# straight line instead, which put the u_remodulator repeaters beside their drivers, 100 um along routes of
# 600, and left their nets at up to 2.16 ns).
#
# clock nets get no repeater here. on run r40's first ECO, two or three repeaters on each of seven tree branch
# nets delayed their sinks past the hold margin (-0.188 ns at ff, u_store/captured[94], 0.45 ns of skew to its
# neighbour); a branch's slew is a matter for the tree stage, which sets its branch drivers' places
read_db $backend_dir/route.odb
set_layer_rules
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc flow/silba_cci.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set stage_log $backend_dir/logs/eco.log
foreach corner {slow fast} {
    read_spef -corner $corner $backend_dir/route_final_$corner.spef
}

# a net is split when a pin on it reaches this share of the slew limit at any corner. sign-off extracts with
# its own via resistances and counted 128 pins where the flow counted 112 on run r37, so the share keeps a margin
set eco_slew_limit 0.75
set eco_slew_share 0.85
# straight-line distance that one repeater's wire may span, driver to sinks
set eco_repeater_span 350.0
set eco_signal_repeater sky130_fd_sc_hd__buf_16
# a short net's slew comes from its driver, which gets a buffer beside it to carry the net's load
set eco_driver_buffer sky130_fd_sc_hd__buf_8
# macros keep repeaters this far off their edges, in microns
set eco_macro_halo 10.0

report_timing_summary "before eco"
puts "electrical violations before eco: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance"
set antennas_before [check_antennas -report_file $report_dir/eco_antennas_before.rpt]
puts "antenna nets before eco: $antennas_before"
set cells_before [cell_state $block]

# pins over the share of the limit, read from the checker's own report with the limit lowered to the share
set_max_transition [expr {$eco_slew_limit * $eco_slew_share}] [current_design]
report_check_types -max_slew -violators > $report_dir/eco_slew_candidates.rpt
set_max_transition $eco_slew_limit [current_design]
set slow_nets {}
set file [open $report_dir/eco_slew_candidates.rpt]
foreach line [split [read $file] \n] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} continue
    set sta_pin [get_pins $pin]
    set iterm [expr {[llength $sta_pin] == 1 ? [sta::sta_to_db_pin $sta_pin] : "NULL"}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "slew report: pin $pin not found on a net"
    }
    set net [$iterm getNet]
    if {![dict exists $slow_nets $net] || [dict get $slow_nets $net] < $slew} {
        dict set slow_nets $net $slew
    }
}
close $file
puts "nets with a pin at [expr {round($eco_slew_share * 100)}]% of the slew limit or more: [dict size $slow_nets]"

# places where a repeater may go, in microns: inside the core, off the macros and their halo, and off the routing
# strips along the core's edges
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[um [$box xMin]] - $eco_macro_halo}] [expr {[um [$box yMin]] - $eco_macro_halo}] \
        [expr {[um [$box xMax]] + $eco_macro_halo}] [expr {[um [$box yMax]] + $eco_macro_halo}]]
}
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc allowed {x y} {
    global macro_boxes core_box
    lassign $core_box x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        return 0
    }
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 0
        }
    }
    return 1
}

proc iterm_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [um $x] [um $y]]
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the allowed place, on a 5 um grid over the box of the driver and the sinks' centre widened by 100 um, whose
# distances to the driver and to the centre come nearest to share and span - share; of equals, the nearer to the
# straight line between them
proc channel_place {start centre share span} {
    lassign $start x0 y0
    lassign $centre x1 y1
    set best {}
    set best_score 1e30
    set best_line 1e30
    for {set x [expr {min($x0, $x1) - 100.0}]} {$x <= max($x0, $x1) + 100.0} {set x [expr {$x + 5.0}]} {
        for {set y [expr {min($y0, $y1) - 100.0}]} {$y <= max($y0, $y1) + 100.0} {set y [expr {$y + 5.0}]} {
            set point [list $x $y]
            set score [expr {abs([manhattan $start $point] - $share) + abs([manhattan $point $centre] - ($span - $share))}]
            if {$score > $best_score + 1.0} continue
            if {![allowed $x $y]} continue
            # distance to the straight line, as a tie-break
            set fraction [expr {$share / $span}]
            set line [expr {abs($x - ($x0 + $fraction * ($x1 - $x0))) + abs($y - ($y0 + $fraction * ($y1 - $y0)))}]
            if {$score < $best_score - 1.0 || $line < $best_line} {
                set best $point
                set best_score $score
                set best_line $line
            }
        }
    }
    return $best
}

# repeaters on one net: spaced evenly between the driver and the sinks' centre, each on the point of the
# net's own route that lies nearest to its share of the way, and inserted from the sinks back to the driver,
# so that each new repeater drives the one after it
set repeater_count 0
set repeated_nets {}
proc add_repeaters {net master} {
    global eco_repeater_span repeater_count repeated_nets
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        puts "eco: net [$net getName] has no driving cell pin, left as it is"
        return 0
    }
    set start [iterm_point $driver]
    set sx 0.0
    set sy 0.0
    set loads 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || ![$iterm isInputSignal]} continue
        lassign [iterm_point $iterm] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr loads
    }
    if {!$loads} {
        return 0
    }
    set centre [list [expr {$sx / $loads}] [expr {$sy / $loads}]]
    set span [manhattan $start $centre]
    # a short net: one buffer beside its driver
    if {$span < $eco_repeater_span / 2} {
        global eco_driver_buffer
        set place [iterm_point $driver]
        set name eco_repeater_$repeater_count
        incr repeater_count
        set buffer [insert_buffer -net [$net getName] -buffer_cell $eco_driver_buffer -location $place -buffer_name $name \
            -net_name ${name}_in]
        set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
        puts [format "eco: %s, %d loads, %.0f um from driver to sinks, buffer %s beside the driver %s" [$net getName] $loads \
            $span [$inst getName] [[$driver getInst] getName]]
        dict set repeated_nets [$net getName] [list [$inst getName]]
        return 1
    }
    set count [expr {max(1, int(ceil($span / $eco_repeater_span)) - 1)}]
    set places {}
    for {set index $count} {$index >= 1} {incr index -1} {
        set best [channel_place $start $centre [expr {$span * $index / ($count + 1)}] $span]
        if {![llength $best] || ([llength $places] && [manhattan $best [lindex $places end]] < $eco_repeater_span / 4)} continue
        lappend places $best
    }
    if {![llength $places]} {
        puts "eco: net [$net getName] has no allowed place for a repeater, left as it is"
        return 0
    }
    set target [$net getName]
    set names {}
    foreach place $places {
        set name eco_repeater_$repeater_count
        incr repeater_count
        set buffer [insert_buffer -net $target -buffer_cell $master -location $place -buffer_name $name -net_name ${name}_in]
        set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
        lappend names [$inst getName]
        # the next repeater goes on the net that now feeds this one
        set target [[[$inst findITerm A] getNet] getName]
    }
    puts [format "eco: %s, %d loads, %.0f um from driver to sinks, repeaters %s at %s" [$net getName] $loads $span \
        [join $names {, }] [join [lmap place $places {format {%.1f %.1f} {*}$place}] {; }]]
    dict set repeated_nets [$net getName] $names
    return [llength $places]
}

# the clock nets' non-default rules stopped an incremental global route with GRT-0183 (heap underflow) on run
# r09, as in the repair rounds; routed wires keep their widths and spacings
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set kept_guides [keep_straightened_guides $block]
global_route -start_incremental

set repeaters 0
set clock_nets 0
dict for {net slew} $slow_nets {
    if {[$net getSigType] eq "CLOCK"} {
        puts [format "eco: clock net %s at %.3f ns, left to the tree" [$net getName] $slew]
        incr clock_nets
        continue
    }
    incr repeaters [add_repeaters $net $eco_signal_repeater]
}
puts "eco repeaters: $repeaters on [dict size $repeated_nets] nets; clock nets left to the tree: $clock_nets"

# only new cells move: every cell that was there before is locked while the new ones are legalized
set wanted [legalize_changed_cells $cells_before]
set far 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] || ![dict exists $wanted $name]} continue
    lassign [lindex [dict get $wanted $name] 0] x0 y0
    lassign [$inst getLocation] x1 y1
    set moved [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    if {$moved > 20.0} {
        incr far
        puts [format "eco legalization: %s moved %.1f um" $name $moved]
    }
}
puts "eco legalization: $far new cells moved more than 20 um"

# every net at a new or changed cell loses its wire and is routed again
set touched [changed_nets $cells_before]
unroute $touched
puts "eco: nets routed again: [llength $touched]"
# the incremental routes are resistance-aware, so that the long nets that the router takes round the die get the
# upper layers: run r42, a diagnostic run of this stage with the option on the same database as run r40's ECO,
# left 26 slew misses by the flow's count (16 of them the clock branch's) where run r40 left 42, and its worst
# signal pin at 1.21 ns where run r40's was at 1.79. they write no congestion report: given
# -congestion_report_file, an incremental route that still sees overflow writes its report under a garbled name in
# the working folder (the text of a freed pointer), and the stage reads no such report
global_route -end_incremental -resistance_aware -allow_congestion
puts "eco: straightened nets given their guides back: [restore_straightened_guides $block $kept_guides $touched] of [dict size $kept_guides]"
lassign [straighten_kept_again $kept_guides $touched] again again_straightened
puts "eco: straightened nets routed again and straightened anew: [llength $again_straightened] of [llength $again]"
lassign [straighten_detours [nets_without $touched $again]] straightened detour_length
puts [format "eco: detours straightened: %d nets, %.0f um of guides before" [llength $straightened] $detour_length]

# signal nets that a violation of the repair rounds' last route names lose their wires too, and the ECO's route
# takes them again on their guides from no wire, beside the changed nets. run r61's first detailed route left 5
# shorts after 20 iterations in the hub's south-east, among u_line_sequencer's and u_interpolator's cells; its
# first repair round, which routed 2,684 nets again there and elsewhere, cleared them and left 2 others in the
# same spot after 20 iterations
proc violation_nets {report} {
    set block [ord::get_db_block]
    if {![file exists $report]} {
        error "the repair rounds' violation report $report is missing"
    }
    set file [open $report]
    set nets {}
    set markers 0
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "violation report $report: net $name not in the database"
            }
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            dict set nets $net 1
        }
    }
    close $file
    return [list $markers [dict keys $nets]]
}
lassign [violation_nets $report_dir/route_drc.rpt] markers stuck
unroute $stuck
puts "eco: router violations left by the repair rounds: $markers, their signal nets routed again: [llength $stuck]"

# routing rounds: the changed nets, then up to antenna_rounds rounds of diodes on the nets that still break an
# antenna rule, each inside an incremental global route. each routed round is written before the next starts,
# and should the router stop, the round before stands and the stage fails
for {set round 0} {1} {incr round} {
    puts "nets whose wires end on an extension point, routed again: [unroute_extension_nets]"
    detailed_route_restarting -droute_end_iter $route_iterations -output_drc $report_dir/eco_drc.rpt -verbose 1
    write_db $backend_dir/eco_round.odb
    set left [router_leftover $report_dir/eco_drc.rpt]
    set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
    puts "eco routing round $round: router violations left $left, antenna nets $antennas"
    if {!$antennas || $round >= $antenna_rounds} break
    set kept_guides [keep_straightened_guides $block]
    global_route -start_incremental
    set nets [insert_diodes]
    unroute $nets
    global_route -end_incremental -resistance_aware -allow_congestion
    set restored [restore_straightened_guides $block $kept_guides $nets]
    lassign [straighten_kept_again $kept_guides $nets] again again_straightened
    lassign [straighten_detours [nets_without $nets $again]] straightened detour_length
    set straightened [concat $again_straightened $straightened]
    puts "eco antenna round [expr {$round + 1}]: nets at new diodes routed again: [llength $nets], straightened nets given their guides back: $restored, detours straightened: [llength $straightened]"
}

# figures of the change
set cells_after [cell_state $block]
set added {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        dict incr added [string map {sky130_fd_sc_hd__ {}} [lindex $state 1]]
    }
}
set changed 0
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
        incr changed
    }
}
puts "eco cells: added $added, changed or removed $changed"

extract_corners eco
report_timing_summary "after eco"
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_electrical.rpt
puts "electrical violations after eco: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance"
puts "antenna nets after eco: $antennas"
puts "router violations left after eco: $left"
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 3 > $report_dir/eco_worst_setup.txt
report_checks -path_delay min -scenes fast -fields {fanout cap slew} -digits 3 > $report_dir/eco_worst_hold.txt
if {$left} {
    error "the ECO's route left $left router violations (report $report_dir/eco_drc.rpt)"
}

file copy -force $backend_dir/eco_round.odb $backend_dir/eco.odb
file mtime $backend_dir/eco.odb [clock seconds]
