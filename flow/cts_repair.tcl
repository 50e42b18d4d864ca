source flow/backend.tcl

read_db $backend_dir/cts_tree.odb
read_sdc flow/silba_cci.sdc
set_layer_rules
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# clock nets are estimated only once the clocks are propagated
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_timing_summary "after the tree"

# constraints again, with the port budgets referred to the built tree
set ::clock_tree_built 1
read_sdc flow/silba_cci.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_timing_summary "after the tree, budgets at the mean arrival"

# timing repair
set block [ord::get_db_block]
set spare_places {}
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}*_flop_* [$inst getName]] && [is_scan_flop $inst]} {
        dict set spare_places $inst [cell_center $inst]
    }
}
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
legalize
check_placement
global_connect

# spare flops that legalization moved
# repair upsizes spare flops in the routing strips that drive long scan links, and legalization then moves them
# out of the strip, 736 um on run r12, far from the leaf that the tree gave them. a spare flop that moved joins
# the ungated adc_clk leaf whose buffer now stands nearest. the flops stay free, since repair_design stops on a net that
# ends on a dont_touch pin (RSZ-3006)
proc leaf_driver {net} {
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {![is_scan_flop [$iterm getInst]] && ![[$iterm getInst] isBlock]} {
            return {}
        }
    }
    if {$driver eq "" || ![string match *clkbuf* [[$driver getMaster] getName]]} {
        return {}
    }
    return $driver
}
set leaves {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves $net]} continue
    set driver [leaf_driver $net]
    if {$driver eq ""} continue
    lassign [clock_root [$driver findITerm A]] port inversions
    set gated 0
    for {set feed [[$driver findITerm A] getNet]} {$feed ne "NULL" && ![llength [$feed getBTerms]]} {} {
        set upper {}
        foreach iterm [$feed getITerms] {
            if {[$iterm isOutputSignal]} {
                set upper [$iterm getInst]
            }
        }
        if {$upper eq ""} break
        if {[string match *dlclkp* [[$upper getMaster] getName]]} {
            set gated 1
            break
        }
        set input [expr {[$upper findITerm CLK] ne "NULL" ? [$upper findITerm CLK] : [$upper findITerm A]}]
        set feed [$input getNet]
    }
    if {$port eq "adc_clk" && !$gated} {
        dict set leaves $net [cell_center $driver]
    }
}
set moved 0
dict for {inst place} $spare_places {
    set iterm [$inst findITerm CLK]
    lassign [cell_center $inst] x y
    if {hypot([lindex $place 0] - $x, [lindex $place 1] - $y) < 20.0} continue
    set best {}
    set best_distance 1e30
    dict for {net place} $leaves {
        set distance [expr {hypot([lindex $place 0] - $x, [lindex $place 1] - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    if {$best eq "" || $best eq [$iterm getNet]} continue
    $iterm disconnect
    $iterm connect $best
    incr moved
}
puts "spare flops moved to a nearer leaf: $moved"
estimate_parasitics -placement
report_timing_summary "after repair"
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 3 > $report_dir/cts_worst_setup.txt
report_checks -path_delay min -scenes fast -fields {fanout cap slew} -digits 3 > $report_dir/cts_worst_hold.txt

write_db $backend_dir/cts.odb
