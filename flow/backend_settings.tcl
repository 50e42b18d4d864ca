set backend_dir [expr {[info exists ::env(BACKEND_DIR)] ? $::env(BACKEND_DIR) : $build_dir}]
set place_db [expr {[info exists ::env(PLACE_DB)] ? $::env(PLACE_DB) : "$build_dir/place.odb"}]
set report_dir $backend_dir/reports
file mkdir $report_dir

# spare clusters
set spare_prefix spare_
set spare_reach 68.0
set spare_limit 75.0
set spare_share 0.03
set spare_cells {
    nand2 sky130_fd_sc_hd__nand2_1 2
    nor2 sky130_fd_sc_hd__nor2_1 2
    inv sky130_fd_sc_hd__inv_1 2
    mux2 sky130_fd_sc_hd__mux2_1 2
    xor2 sky130_fd_sc_hd__xor2_1 1
    flop sky130_fd_sc_hd__sdfrtp_1 2
}
set spare_tie sky130_fd_sc_hd__conb_1

# scan chains
# chains 0 to 14 carry adc_clk and chain 15 msg_clk, as the constraints time scan_in and scan_out
set scan_chains {adc_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} msg_clk {15}}
set scan_port_buffer sky130_fd_sc_hd__buf_4

# clock tree
set clock_ports {adc_clk msg_clk}
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_gate_buffer sky130_fd_sc_hd__clkbuf_8
set clock_insertion_limit 3.0
set clock_skew_limit 0.3
set port_register_window 0.3

# repair
set setup_margin 0.05
set hold_margin 0.08
# repair at global route keeps this many percent of each slew and capacitance limit spare
set groute_slew_margin 15
set groute_cap_margin 15
# repair after detailed routing keeps this many percent of each slew and capacitance limit spare
set route_repair_slew_margin 20
set route_repair_cap_margin 20
set dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}

# routing
set clock_min_layer met3
# the global route keeps met1 and met2 tracks free for the cells' pins. with 0.1 on both, the fenced placement of
# run r15 left 64,723 met1 shorts after three detailed-route iterations; 0.35 and 0.25 is the most that its
# global route took without overflow (0.45 and 0.35 left 538)
set layer_adjustments {met1 0.35 met2 0.25 met3 0.1 met4 0.05 met5 0.05}
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_rounds 3
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc dbu {value} {
    return [ord::microns_to_dbu $value]
}

proc cell_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]]
}

# physical-only cells (taps, fill, decap, diodes) are no logic and need no spare within reach
proc is_logic_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        return 0
    }
    return [expr {![string match *decap* [$master getName]]}]
}

# regions of the macro grid, found from the placed macros. the empty slot is the hub, the gaps between macro
# rows are h1 and h2 from south to north, and the gaps between columns are v1 and v2 from west to east.
# each region is a list of boxes in microns
proc macro_regions {block} {
    set xs {}
    set ys {}
    set slots {}
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} continue
        set box [$inst getBBox]
        lappend xs [list [um [$box xMin]] [um [$box xMax]]]
        lappend ys [list [um [$box yMin]] [um [$box yMax]]]
        lappend slots [list [um [$box xMin]] [um [$box yMin]]]
    }
    set columns [lsort -unique -real -index 0 $xs]
    set rows [lsort -unique -real -index 0 $ys]
    if {[llength $columns] != 3 || [llength $rows] != 3} {
        error "expected a three by three macro grid, found [llength $columns] columns and [llength $rows] rows"
    }
    set west [lindex $columns 0 0]
    set east [lindex $columns end 1]
    set regions {}
    foreach name {h1 h2} index {0 1} {
        dict set regions $name [list [list $west [lindex $rows $index 1] $east [lindex $rows [expr {$index + 1}] 0]]]
    }
    foreach name {v1 v2} index {0 1} {
        set boxes {}
        foreach row $rows {
            lappend boxes [list [lindex $columns $index 1] [lindex $row 0] [lindex $columns [expr {$index + 1}] 0] [lindex $row 1]]
        }
        dict set regions $name $boxes
    }
    set hub {}
    foreach column $columns {
        foreach row $rows {
            set taken 0
            foreach slot $slots {
                if {abs([lindex $slot 0] - [lindex $column 0]) < 0.01 && abs([lindex $slot 1] - [lindex $row 0]) < 0.01} {
                    set taken 1
                }
            }
            if {!$taken} {
                lappend hub [list [lindex $column 0] [lindex $row 0] [lindex $column 1] [lindex $row 1]]
            }
        }
    }
    dict set regions hub $hub
    return $regions
}

proc region_of {regions x y} {
    dict for {name boxes} $regions {
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                return $name
            }
        }
    }
    return strip
}

# port behind a clock pin, through buffers, inverters and clock gates, with the number of inversions
proc clock_root {iterm} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list {} $inversions]
        }
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [list [[lindex $bterms 0] getName] $inversions]
        }
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return [list {} $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(clk)?inv} $master]} {
            incr inversions
        }
        set next {}
        foreach pin {CLK A} {
            set found [$inst findITerm $pin]
            if {$found ne "NULL"} {
                set next $found
                break
            }
        }
        if {$next eq ""} {
            return [list {} $inversions]
        }
        set iterm $next
    }
    return [list {} $inversions]
}

# nets that bear the name of a cell take the suffix _net. the tree stage gives each buffer and inverter of the
# tree's upper levels an output net of the cell's own name (flow/cts.tcl), which a Verilog netlist cannot hold
# (yosys stopped on clock_branch_corner_0 in sign-off's netlist of run r37), and which a SPEF cannot name either:
# read_spef takes a node such as clock_branch_h1_east_3:148 for a pin of the cell, drops it with STA-1652, and
# in the repair rounds of run r37 the 146 such nets lost parasitics so (the log shows 65 of them before its
# message limit; clock_branch_h1_east_3 read 0 fF of wire on 1,577 um of route). returns the number of nets
# renamed
proc rename_nets_apart_from_cells {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} continue
        set new_name ${name}_net
        while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
            append new_name _1
        }
        if {![$net rename $new_name]} {
            error "net $name could not be renamed $new_name"
        }
        incr renamed
    }
    return $renamed
}

proc is_scan_flop {inst} {
    return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm CLK] ne "NULL"}]
}

proc set_layer_rules {} {
    global platform_dir min_routing_layer max_routing_layer clock_min_layer
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
    # clock nets are routed on met3 across and met4 up and down, which has two thirds of met3's capacitance
    set_wire_rc -clock -layers {met3 met4}
}

proc report_timing_summary {label} {
    set setup_slow [sta::worst_slack -max -corner slow]
    set setup_tns [sta::total_negative_slack -max -corner slow]
    set hold_fast [sta::worst_slack -min -corner fast]
    set hold_tns [sta::total_negative_slack -min -corner fast]
    puts [format "%s: setup ss worst %.3f ns tns %.3f ns, hold ff worst %.3f ns tns %.3f ns" $label \
        $setup_slow $setup_tns $hold_fast $hold_tns]
}

# latest arrival in ns of a rising clock edge at a pin, at one corner
proc clock_arrival {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner clock]} continue
            if {$path_corner ne $corner} continue
            set time [expr {[$path arrival] * 1e9}]
            if {$found eq "" || $time > $found} {
                set found $time
            }
        }
        $paths finish
    }
    return $found
}

# legalization with the routing strips closed
# the strip blockages are soft so that the fixed taps and ties in them count as legal, which lets the detailed
# placer push cells into the strips. they turn hard for each legalization and soft again afterwards
proc legalize {} {
    set block [ord::get_db_block]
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

    # a locked spare flop that repair has resized would overlap the taps beside it, so it leaves the strip
    global spare_prefix spare_cells
    set flop_master [lindex $spare_cells [expr {[lsearch -exact $spare_cells flop] + 1}]]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && [string match $spare_prefix* [$inst getName]] && [is_scan_flop $inst]
            && [[$inst getMaster] getName] ne $flop_master} {
            $inst setPlacementStatus PLACED
        }
    }
    # buffers that repair drops over a macro may lie more than the default 500 sites from the nearest channel
    set failed [catch {detailed_placement -max_displacement {1600 200}} message]
    foreach blockage $hard {
        odb::dbBlockage_destroy $blockage
    }
    foreach strip $strips {
        [odb::dbBlockage_create $block {*}$strip] setSoft
    }
    if {$failed} {
        error $message
    }
}

