source flow/backend.tcl
source flow/route_common.tcl
source flow/guides.tcl
source flow/guides_kept.tcl

# repair round on a routed database, in a session of its own: antenna diodes, slew, capacitance, setup and hold
# repair, and the nets that repair touched routed again. flow/route_repair_1.tcl and flow/route_repair_2.tcl set
# the names of the database and parasitics that a round reads and writes, and source this file. the parasitics
# are those that the stage before extracted after it wrote its database; no extraction runs in this session
# before the route, since an extraction rewrites the wires without the router's patches and a router that reads
# them afterwards sees violations everywhere (run r10)
foreach name {repair_input repair_input_spef repair_input_drc repair_output repair_output_spef} {
    if {![info exists $name]} {
        error "$name is not set: this file is sourced by flow/route_repair_1.tcl or flow/route_repair_2.tcl"
    }
}
read_db $backend_dir/$repair_input.odb
set_layer_rules
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc flow/silba_cci.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set stage_log $backend_dir/logs/$repair_output.log

# routing rounds after the repair's route in the same session: none. run r11's second round, diodes on the
# 149 nets that the first left broken, stopped at the router's start with DRT-0352 (input route guides are
# congested), while the same diodes and route in a session of their own went through; the next repair round,
# in a stage of its own, takes what this one leaves
set antenna_route_rounds 0

# buffers that repair may not insert or size to here. the parasitics that repair reads are the extracted
# ones, and a net that repair makes has none: it counts as an ideal wire. on run r10, 62 of the 89 buffers that
# repair_design inserted so were clkbuf_1 and clkbuf_2 cells, sized for no wire, that then drove up to 1 mm
# of route (wire19449, a clkbuf_1 at 5.2 ns of slew on 286 fF, and wire19412, a clkbuf_2 on the worst setup
# path)
set route_repair_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1
    sky130_fd_sc_hd__clkbuf_2}

# clock balance
# the tree stage balances its heads (branch drivers and clock gates) on placement wires, and the routed wires make
# some branches late: on run r18's global route every leaf of clock_branch_h1_east_0 arrived at 3.02 to 3.135 ns
# at ss, past the plan's 3 ns, and clock_branch_h1_east_3 at 2.80 ns. a head whose latest sink is late gets
# faster cells in the delay chain in front of it; the chain cells' masters change, and the repair round
# legalizes the cells and routes the nets at their pins again.
# a head whose earliest sink is more than the skew window ahead of the latest sink of adc_clk gets slower cells in
# its chain, and a branch driver with no chain gets a chain cell: with the clock guides raised at the global
# route, run r45's clock_branch_h1_east_3 (no chain) and clock_branch_gated_0_1 arrived at 2.639 to 2.686 ns at ss
# while clock_branch_h2_east_3 arrived at 2.951 ns, a skew of 0.312 ns against the plan's 0.3; every other sink
# was within 0.28 ns of the latest, and the late heads' chains (one clkbuf_2 each) were at their fastest
set clock_chain_masters {
    sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s50_2
}

proc clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# clock pins of registers and macros below a cell of the tree
proc clock_sinks {inst} {
    set sinks {}
    set output [clock_output $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} {
        return $sinks
    }
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[$load isBlock] || [is_scan_flop $load]} {
            lappend sinks [sta::find_pin [$load getName]/[[$iterm getMTerm] getName]]
        } elseif {[clock_output $load] ne ""} {
            lappend sinks {*}[clock_sinks $load]
        }
    }
    return $sinks
}

proc input_of_head {head} {
    foreach name {CLK A} {
        set iterm [$head findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    error "clock head [$head getName] has no clock input"
}

proc latest_arrival {pins} {
    sta::worst_slack -max
    set latest 0.0
    foreach pin $pins {
        set time [clock_arrival $pin slow]
        if {$time ne "" && $time > $latest} {
            set latest $time
        }
    }
    return $latest
}

# every combination of chain masters, one list per combination
proc chain_choices {length} {
    global clock_chain_masters
    if {$length == 0} {
        return {{}}
    }
    set choices {}
    foreach rest [chain_choices [expr {$length - 1}]] {
        foreach master $clock_chain_masters {
            lappend choices [concat [list $master] $rest]
        }
    }
    return $choices
}

proc earliest_arrival {pins} {
    sta::worst_slack -max
    set earliest 1e30
    foreach pin $pins {
        set time [clock_arrival $pin slow]
        if {$time ne "" && $time < $earliest} {
            set earliest $time
        }
    }
    return $earliest
}

# limit: the latest sink's bound; window: the most that any head's earliest sink may trail the latest sink of all
proc balance_clock_heads {limit window} {
    global clock_chain_masters
    set block [ord::get_db_block]
    set db [ord::get_db]

    # heads with a delay chain in front of them
    set chains {}
    foreach inst [$block getInsts] {
        if {![string match clock_delay_* [$inst getName]]} continue
        foreach iterm [[[clock_output $inst] getNet] getITerms] {
            set load [$iterm getInst]
            if {![$iterm isInputSignal] || [string match clock_delay_* [$load getName]]} continue
            set chain {}
            set cell $inst
            while {$cell ne "" && [string match clock_delay_* [$cell getName]]} {
                set chain [linsert $chain 0 $cell]
                set net [[$cell findITerm A] getNet]
                set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
                set cell [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
            }
            dict set chains $load $chain
        }
    }

    # earliest and latest sink of each head, all measured before any change. the nets at a swapped cell can lose
    # their parasitics, so a choice is judged by the delay from the chain's input to the head's input alone
    # the window is adc_clk's: heads that serve another clock are left as they are
    set adc_sinks {}
    set root_net [[$block findBTerm adc_clk] getNet]
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend adc_sinks {*}[clock_sinks [$iterm getInst]]
        }
    }
    set adc_names {}
    foreach pin $adc_sinks {
        dict set adc_names [get_full_name $pin] 1
    }
    set spans {}
    set chained {}
    dict for {head chain} $chains {
        set sinks [clock_sinks $head]
        if {![llength $sinks] || ![dict exists $adc_names [get_full_name [lindex $sinks 0]]]} continue
        dict set spans $head [list $chain [llength $sinks] [earliest_arrival $sinks] [latest_arrival $sinks]]
        foreach pin $sinks {
            dict set chained [get_full_name $pin] 1
        }
    }
    # branch drivers with no chain in front of them (run r45: clock_branch_h1_east_3, driven by the hub, whose
    # sinks arrived first, at 2.639 ns)
    set unchained {}
    foreach inst [$block getInsts] {
        if {![string match clock_branch_* [$inst getName]] || [dict exists $chains $inst]} continue
        set sinks [clock_sinks $inst]
        if {![llength $sinks] || ![dict exists $adc_names [get_full_name [lindex $sinks 0]]]} continue
        dict set unchained $inst [list $sinks [earliest_arrival $sinks] [latest_arrival $sinks]]
    }
    set late {}
    dict for {head span} $spans {
        lassign $span chain sink_count earliest latest
        if {$latest > $limit} {
            dict set late $head [list $chain $sink_count $latest]
        }
    }
    # heads whose earliest sink is ahead of the window, against the latest sink of adc_clk that the late heads
    # will leave
    set latest_all [expr {min([latest_arrival $adc_sinks], $limit)}]
    set bound [expr {$latest_all - $window}]
    puts [format "clock balance: latest sink %.3f ns at most, earliest wanted %.3f ns" $latest_all $bound]
    set early {}
    dict for {head span} $spans {
        lassign $span chain sink_count earliest latest
        if {$earliest < $bound && ![dict exists $late $head]} {
            dict set early $head $span
        }
    }
    set changed 0
    dict for {head entry} $late {
        lassign $entry chain sink_count latest
        set chain_input [sta::find_pin [[lindex $chain 0] getName]/A]
        set head_input [sta::find_pin [$head getName]/[[[input_of_head $head] getMTerm] getName]]
        set original [lmap cell $chain {[$cell getMaster] getName}]
        set delays {}
        foreach choice [chain_choices [llength $chain]] {
            foreach cell $chain master $choice {
                $cell swapMaster [$db findMaster $master]
            }
            sta::worst_slack -max
            dict set delays $choice [expr {[clock_arrival $head_input slow] - [clock_arrival $chain_input slow]}]
        }
        set best $original
        set best_time $latest
        dict for {choice delay} $delays {
            set time [expr {$latest - [dict get $delays $original] + $delay}]
            # latest within the limit, or earliest while none is
            if {($time <= $limit && ($best_time > $limit || $time > $best_time)) || ($best_time > $limit && $time < $best_time)} {
                set best $choice
                set best_time $time
            }
        }
        foreach cell $chain master $best {
            $cell swapMaster [$db findMaster $master]
        }
        if {$best ne $original} {
            incr changed
        }
        puts [format "clock head %s: %d sinks, latest %.3f ns, chain %s, %.3f ns expected with %s" [$head getName] \
            $sink_count $latest [string map {sky130_fd_sc_hd__ {}} $original] $best_time \
            [string map {sky130_fd_sc_hd__ {}} $best]]
    }
    puts "clock heads with a faster chain: $changed"

    # early heads: the least added delay that brings the earliest sink to the bound with the latest sink within
    # the limit, or the most added delay while none does
    set slowed 0
    dict for {head span} $early {
        lassign $span chain sink_count earliest latest
        set chain_input [sta::find_pin [[lindex $chain 0] getName]/A]
        set head_input [sta::find_pin [$head getName]/[[[input_of_head $head] getMTerm] getName]]
        set original [lmap cell $chain {[$cell getMaster] getName}]
        set delays {}
        foreach choice [chain_choices [llength $chain]] {
            foreach cell $chain master $choice {
                $cell swapMaster [$db findMaster $master]
            }
            sta::worst_slack -max
            dict set delays $choice [expr {[clock_arrival $head_input slow] - [clock_arrival $chain_input slow]}]
        }
        set best $original
        set best_first $earliest
        dict for {choice delay} $delays {
            set added [expr {$delay - [dict get $delays $original]}]
            set first [expr {$earliest + $added}]
            if {$latest + $added > $limit} continue
            # at the bound with the least delay, or the latest while none is
            if {($first >= $bound && ($best_first < $bound || $first < $best_first)) || ($best_first < $bound && $first > $best_first)} {
                set best $choice
                set best_first $first
            }
        }
        foreach cell $chain master $best {
            $cell swapMaster [$db findMaster $master]
        }
        if {$best ne $original} {
            incr slowed
        }
        puts [format "clock head %s: %d sinks, earliest %.3f ns against %.3f, chain %s, %.3f ns expected with %s" \
            [$head getName] $sink_count $earliest $bound [string map {sky130_fd_sc_hd__ {}} $original] $best_first \
            [string map {sky130_fd_sc_hd__ {}} $best]]
    }
    puts "clock heads with a slower chain: $slowed"

    # early branch drivers with no chain get a chain cell beside them, between their feed and their input: the
    # master whose delay brings the earliest sink to the bound with the least delay and keeps the latest within
    # the limit, or none. the cell is named as the tree stage names its chain cells, so the next round counts it
    # as a chain; the round legalizes it and routes the nets at its pins again. a choice is judged by the delay
    # from the feed's pin to the sinks, before and after, since the feed net loses a pin and may lose its
    # parasitics, while the head's own net keeps them
    set inserted 0
    dict for {head span} $unchained {
        lassign $span sinks earliest latest
        if {$earliest >= $bound} continue
        set input [input_of_head $head]
        set head_input [sta::find_pin [$head getName]/[[$input getMTerm] getName]]
        set feed_arrival [clock_arrival $head_input slow]
        set feed [$input getNet]
        set name clock_delay_[$head getName]
        set cell [odb::dbInst_create $block [$db findMaster [lindex $clock_chain_masters 0]] $name]
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        $input disconnect
        [$cell findITerm A] connect $feed
        [$cell findITerm X] connect $net
        $input connect $net
        $cell setLocation {*}[$head getLocation]
        $cell setPlacementStatus PLACED
        set cell_input [sta::find_pin $name/A]
        set best {}
        set best_first $earliest
        foreach master $clock_chain_masters {
            $cell swapMaster [$db findMaster $master]
            set first [expr {[earliest_arrival $sinks] - [clock_arrival $cell_input slow] + $feed_arrival}]
            set last [expr {[latest_arrival $sinks] - [clock_arrival $cell_input slow] + $feed_arrival}]
            if {$last > $limit} continue
            if {$first >= $bound && ($best eq "" || $first < $best_first)} {
                set best $master
                set best_first $first
            }
        }
        if {$best eq ""} {
            # no master reaches the bound within the limit: the head keeps its feed
            $input disconnect
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $net
            $input connect $feed
            puts [format "clock head %s: %d sinks, earliest %.3f ns against %.3f, no chain cell within the limit" \
                [$head getName] [llength $sinks] $earliest $bound]
            continue
        }
        $cell swapMaster [$db findMaster $best]
        incr inserted
        puts [format "clock head %s: %d sinks, earliest %.3f ns against %.3f, chain cell %s, %.3f ns expected" \
            [$head getName] [llength $sinks] $earliest $bound [string map {sky130_fd_sc_hd__ {}} $best] $best_first]
    }
    puts "clock heads given a chain cell: $inserted"
    return [expr {$changed + $slowed + $inserted}]
}

foreach corner {slow fast} {
    read_spef -corner $corner $backend_dir/${repair_input_spef}_$corner.spef
}
report_timing_summary "detailed route"
puts "electrical violations after detailed route: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance"
set antennas [check_antennas]
puts "antenna nets after detailed route: $antennas"
set leftover [router_leftover $report_dir/$repair_input_drc]
puts "router violations left by detailed route: $leftover"

set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set repair [expr {$electrical > 0 || [sta::worst_slack -max -corner slow] < 0.0 || [sta::worst_slack -min -corner fast] < 0.0}]
puts "repair round: [expr {$repair || $antennas || $leftover ? {run} : {not needed}}]"

# the database that this round reads stands as its result, with its parasitics and router report. file copy keeps
# the source's date, which would leave the result older than its stamp for make
proc keep_input {} {
    global backend_dir report_dir repair_input repair_input_spef repair_input_drc repair_output repair_output_spef
    foreach corner {slow fast} {
        file copy -force $backend_dir/${repair_input_spef}_$corner.spef $backend_dir/${repair_output_spef}_$corner.spef
    }
    file copy -force $report_dir/$repair_input_drc $report_dir/${repair_output}_drc.rpt
    file copy -force $backend_dir/$repair_input.odb $backend_dir/$repair_output.odb
    file mtime $backend_dir/$repair_output.odb [clock seconds]
}

# without a round, the database read stands
if {!($repair || $antennas || $leftover)} {
    report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 3 > $report_dir/${repair_output}_worst_setup.txt
    report_checks -path_delay min -scenes fast -fields {fanout cap slew} -digits 3 > $report_dir/${repair_output}_worst_hold.txt
    keep_input
    exit 0
}

# the clock nets' non-default rules stopped an incremental global route with GRT-0183 (heap underflow) on run
# r09; their routed wires keep their widths and spacings, and nets routed again here take the default rule
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

if {$antennas} {
    puts "nets with new antenna diodes: [llength [insert_diodes]]"
}

# repair. the margins keep the repaired nets off the limits, since the new routes differ from the estimate that
# repair sizes them by
if {$repair} {
    set before [cell_state $block]
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    set_dont_use [concat $dont_use $route_repair_dont_use]
    set kept_guides [keep_straightened_guides $block]
    global_route -start_incremental

    balance_clock_heads [expr {$clock_insertion_limit - 0.03}] [expr {$clock_skew_limit - 0.02}]

    # on the extracted parasitics: sizing of the cells on extracted nets, buffers where sizing is not enough,
    # and setup repair by sizing and pin swaps only, since a buffer, a clone or a removed buffer would leave a
    # net without parasitics
    repair_design -slew_margin $route_repair_slew_margin -cap_margin $route_repair_cap_margin
    puts "electrical violations after repair on extracted parasitics: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance (the new nets counted without wire)"
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning \
        -skip_buffer_removal -skip_size_down
    repair_timing -hold -hold_margin $hold_margin

    # on placement estimates: the nets that the repair above made are estimated from their Steiner trees, so
    # that a buffer placed beside its driver with the rest of a long route behind it is buffered again
    estimate_parasitics -placement
    repair_design -slew_margin $route_repair_slew_margin -cap_margin $route_repair_cap_margin
    puts "electrical violations after repair on placement estimates: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance"
    set_dont_use $dont_use

    # only new and resized cells move: every cell that repair left alone is locked while cells are legalized
    set wanted [legalize_changed_cells $before]

    # how far legalization moved the cells that repair placed, the farthest named
    set far 0
    set farthest {0 {}}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $wanted $name]} continue
        lassign [lindex [dict get $wanted $name] 0] x0 y0
        lassign [$inst getLocation] x1 y1
        set moved [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
        if {$moved > 50.0} {
            incr far
        }
        if {$moved > [lindex $farthest 0]} {
            set farthest [list $moved "$name ([[$inst getMaster] getName]) from [um $x0] [um $y0] to [um $x1] [um $y1]"]
        }
    }
    puts [format "repair legalization: %d cells moved more than 50 um, farthest %.1f um: %s" $far {*}$farthest]

    # nets of every new, moved or resized cell lose their wires and are routed again
    set touched [changed_nets $before]
    set after [cell_state $block]
    set removed 0
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            incr removed
        }
    }
    set masters {}
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            dict incr masters [string map {sky130_fd_sc_hd__ {}} [lindex $state 1]]
        }
    }
    unroute $touched
    puts "repair: [expr {[dict size $after] - [dict size $before] + $removed}] cells added ($masters), $removed removed, nets routed again: [llength $touched]"
    global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_$repair_output.rpt
    puts "repair: straightened nets given their guides back: [restore_straightened_guides $block $kept_guides $touched] of [dict size $kept_guides]"
    # the incremental route treats the nets that it routes again as the full route did: detours round the die
    # are straightened and clock guides raised (flow/guides.tcl)
    lassign [straighten_kept_again $kept_guides $touched] again again_straightened
    puts "repair: straightened nets routed again and straightened anew: [llength $again_straightened] of [llength $again]"
    lassign [straighten_detours [nets_without $touched $again]] straightened detour_length
    puts [format "repair: detours straightened: %d nets, %.0f um of guides before" [llength $straightened] $detour_length]
    lassign [raise_clock_guides $block] segments nets length
    puts [format "repair: clock guides raised: %d segments on %d nets, %.1f um" $segments $nets $length]
}

# routing rounds. each round's database is written as soon as it is routed, ahead of any extraction, which drops
# the router's patches, and becomes the stage's result once the rounds are over. should the router stop, the
# database of the round before stands (for the first round, the database that this round read), and the stage
# says so
for {set round 1} {1} {incr round} {
    puts "nets whose wires end on an extension point, routed again: [unroute_extension_nets]"
    if {[catch {detailed_route_restarting -droute_end_iter $route_iterations -output_drc $report_dir/${repair_output}_drc.rpt \
            -verbose 1} message]} {
        if {$round == 1} {
            puts "repair round failed, the database that it read stands: $message"
            keep_input
        } else {
            puts "routing round $round failed, the database of round [expr {$round - 1}] stands: $message"
            file copy -force $backend_dir/${repair_output}_round.odb $backend_dir/$repair_output.odb
            file mtime $backend_dir/$repair_output.odb [clock seconds]
        }
        exit 0
    }
    write_db $backend_dir/${repair_output}_round.odb
    set left [router_leftover $report_dir/${repair_output}_drc.rpt]
    set antennas [check_antennas -report_file $report_dir/${repair_output}_antennas.rpt]
    puts "routing round $round: router violations left $left, antenna nets $antennas"
    if {(!$left && !$antennas) || $round > $antenna_route_rounds} break
    # the round after: diodes where rules are broken, their nets routed again, and the router starting from
    # the routes as they stand where only violations are left
    if {$antennas} {
        set nets [insert_diodes]
        unroute $nets
        puts "antenna round $round: nets with new diodes routed again: [llength $nets]"
    }
}
puts "router violations left after the repair round: $left"

extract_corners $repair_output_spef
report_timing_summary "after repair"
report_check_types -max_slew -max_capacitance -violators > $report_dir/${repair_output}_electrical.rpt
puts "electrical violations after repair: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance"
puts "antenna nets after repair: $antennas"
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 3 > $report_dir/${repair_output}_worst_setup.txt
report_checks -path_delay min -scenes fast -fields {fanout cap slew} -digits 3 > $report_dir/${repair_output}_worst_hold.txt

# the result, once the figures are out
file copy -force $backend_dir/${repair_output}_round.odb $backend_dir/$repair_output.odb
file mtime $backend_dir/$repair_output.odb [clock seconds]
