source flow/backend.tcl

read_db $backend_dir/stitch.odb
read_sdc flow/silba_cci.sdc
set_layer_rules
set_dont_use $dont_use
set db [ord::get_db]
set block [ord::get_db_block]

# macro clock pins
# the tree builder would give the macros a tree of their own, balanced apart from the registers, so their clock
# pins leave the clock net here and join the register tree's leaves once it is built
set macro_pins {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![regexp {^clk\d$} [[$iterm getMTerm] getName]]} continue
        lappend macro_pins [list $iterm [lindex [clock_root $iterm] 0]]
        $iterm disconnect
    }
}
puts "macro clock pins set aside: [llength $macro_pins]"

# root buffers at the clock pins
# each clock is buffered where it enters, so that the trunk to the tree's centre is driven by a clock buffer
# and not by the port's own driver
set core [$block getCoreArea]
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] ${port}_root_buffer]
    set root [odb::dbNet_create $block ${port}_root]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $root
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $root
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
legalize

# clock gates
# each gate drives the root buffer of its own subtree, and an sdlclkp_1 there gave 1.48 ns of slew at the slow
# corner against the 0.75 ns limit, so every gate takes the strongest size
set gate_master [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
set resized 0
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
        $inst swapMaster $gate_master
        incr resized
    }
}
puts "clock gates resized: $resized"

# tree
# sink clustering stays off, since at this size it hung some registers a level above the rest
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -repair_clock_nets

# macro clock pins on the nearest ungated register leaf of their clock
set leaves {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set net [[$inst findITerm CLK] getNet]
    set gated 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
            set gated 1
        }
    }
    if {$gated} continue
    lappend leaves [list {*}[cell_center $inst] [lindex [clock_root [$inst findITerm CLK]] 0] $net]
}
foreach entry $macro_pins {
    lassign $entry iterm port
    lassign [$iterm getAvgXY] found x y
    set x [um $x]
    set y [um $y]
    set best {}
    set best_distance 1e30
    foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y leaf_port net
        if {$leaf_port ne $port} continue
        set distance [expr {hypot($leaf_x - $x, $leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    $iterm connect $best
    puts [format "%s/%s on %s, %.0f um from its nearest register" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] $best_distance]
}

# branch balancing
# the tree builder hangs the clock gates on a short tree of their own, so the registers behind them arrive late.
# each gate moves its input to the inner tree net nearby whose arrival brings its registers nearest the clock's
# mean at the slow corner. leaf buffers stay where they are, since moving hundreds of them loads the inner nets
# and the mean runs away. port registers move one by one instead, further below
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}
proc input_of {inst} {
    foreach pin {CLK A} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return {}
}
proc balance_branches {block clock} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    sta::worst_slack -max
    set pin_of {}
    foreach pin [get_pins -hierarchical *] {
        dict set pin_of [sta::sta_to_db_pin $pin] $pin
    }

    # registers by branch head, which is the clock gate above a gated register, else the leaf buffer driving it
    set heads {}
    set tree {}
    set leaves {}
    set all {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst] || [lindex [clock_root [$inst findITerm CLK]] 0] ne $clock} continue
        set arrival [clock_arrival [dict get $pin_of [$inst findITerm CLK]] slow]
        if {$arrival eq ""} continue
        lappend all $arrival
        set net [[$inst findITerm CLK] getNet]
        set head [[driver_of $net] getInst]
        dict set leaves $net 1
        set gate {}
        for {set depth 0} {$depth < 64} {incr depth} {
            if {[llength [$net getBTerms]]} break
            set driver [driver_of $net]
            if {$driver eq ""} break
            set cell [$driver getInst]
            if {[string match *dlclkp* [[$cell getMaster] getName]]} {
                set gate $cell
            }
            if {$gate eq ""} {
                dict set tree $net 1
            }
            set input [input_of $cell]
            if {$input eq "" || [$input getNet] eq "NULL"} break
            set net [$input getNet]
        }
        if {$gate ne ""} {
            set head $gate
        }
        dict lappend heads $head $arrival
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]

    # inner nets of the ungated tree, with the arrival at their driver
    set candidates {}
    foreach net [dict keys $tree] {
        if {[dict exists $leaves $net] || [llength [$net getBTerms]]} continue
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set arrival [clock_arrival [dict get $pin_of $driver] slow]
        if {$arrival eq ""} continue
        lappend candidates [list $net {*}[cell_center [$driver getInst]] $arrival]
    }

    set moved 0
    set worst_before 0.0
    dict for {head arrivals} $heads {
        set error [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
        set worst_before [expr {max($worst_before, abs($error))}]
        if {abs($error) < 0.08} continue
        if {![string match *dlclkp* [[$head getMaster] getName]]} continue
        set input [input_of $head]
        set input_arrival [clock_arrival [dict get $pin_of $input] slow]
        if {$input_arrival eq ""} continue
        set target [expr {$input_arrival - $error}]
        lassign [cell_center $head] x y
        set best {}
        set best_cost [expr {abs($error)}]
        foreach candidate $candidates {
            lassign $candidate net net_x net_y arrival
            if {$net eq [$input getNet]} continue
            set distance [expr {hypot($net_x - $x, $net_y - $y)}]
            if {$distance > 300.0} continue
            set cost [expr {abs($arrival + 0.02 + $distance * 0.0003 - $target) + $distance * 0.0002}]
            if {$cost < $best_cost - 0.04} {
                set best_cost $cost
                set best $net
            }
        }
        if {$best eq ""} continue
        $input disconnect
        $input connect $best
        incr moved
    }
    puts [format "%s: mean arrival %.3f ns at the slow corner, %d branches, worst branch %+.3f ns off, %d moved" \
        $clock $mean [dict size $heads] $worst_before $moved]
}

# port registers, the flops at most two buffers away from a data port
set port_registers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports} continue
    set nets [list $net]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal] || [$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
                    if {[is_scan_flop $inst]} {
                        dict set port_registers $inst 1
                    } elseif {[regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
                        set other [$inst findITerm [expr {[$bterm getIoType] eq "INPUT" ? "X" : "A"}]]
                        if {$other ne "NULL" && [$other getNet] ne "NULL"} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
}
puts "port registers: [dict size $port_registers]"

balance_branches $block adc_clk

# buffers left driving nothing, and the dummy loads hung on them
set removed 0
while 1 {
    set idle {}
    foreach inst [$block getInsts] {
        if {![string match *clk* [[$inst getMaster] getName]] || [$inst findITerm X] eq "NULL"} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set output [$load findITerm [expr {[$load findITerm X] ne "NULL" ? "X" : "Y"}]]
            if {$output ne "NULL" && [$output getNet] eq "NULL" && [string match *clk* [[$load getMaster] getName]]} continue
            incr loads
        }
        if {!$loads && ![llength [$net getBTerms]]} {
            lappend idle $inst
        }
    }
    if {![llength $idle]} break
    foreach inst $idle {
        set net [[$inst findITerm X] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} {
                odb::dbInst_destroy [$iterm getInst]
                incr removed
            }
        }
        odb::dbNet_destroy $net
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "idle clock cells removed: $removed"

# port registers
# the port budgets count from the mean arrival, so each ungated port register more than 0.2 ns from the mean
# moves to the ungated leaf net within 100 um whose registers, plus the longer wire, arrive nearest the mean
proc balance_port_registers {block clock port_registers} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    sta::worst_slack -max
    set pin_of {}
    foreach pin [get_pins -hierarchical *] {
        dict set pin_of [sta::sta_to_db_pin $pin] $pin
    }
    set all {}
    set leaves {}
    set leaf_place {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst] || [lindex [clock_root [$inst findITerm CLK]] 0] ne $clock} continue
        set arrival [clock_arrival [dict get $pin_of [$inst findITerm CLK]] slow]
        if {$arrival eq ""} continue
        lappend all $arrival
        set net [[$inst findITerm CLK] getNet]
        set driver [[driver_of $net] getInst]
        if {[string match *dlclkp* [[$driver getMaster] getName]]} continue
        dict lappend leaves $net $arrival
        dict set leaf_place $net [cell_center $driver]
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set worst 0.0
    set moved 0
    foreach inst [dict keys $port_registers] {
        set iterm [$inst findITerm CLK]
        if {[lindex [clock_root $iterm] 0] ne $clock || ![dict exists $leaves [$iterm getNet]]} continue
        set arrival [clock_arrival [dict get $pin_of $iterm] slow]
        if {$arrival eq ""} continue
        set worst [expr {max($worst, abs($arrival - $mean))}]
        if {abs($arrival - $mean) < 0.2} continue
        lassign [cell_center $inst] x y
        set best {}
        set best_error [expr {abs($arrival - $mean) - 0.05}]
        dict for {net arrivals} $leaves {
            lassign [dict get $leaf_place $net] net_x net_y
            set distance [expr {hypot($net_x - $x, $net_y - $y)}]
            if {$distance > 100.0} continue
            set error [expr {abs([tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + 0.0005 * $distance - $mean)}]
            if {$error < $best_error} {
                set best_error $error
                set best $net
            }
        }
        if {$best eq ""} continue
        $iterm disconnect
        $iterm connect $best
        incr moved
    }
    puts [format "%s port registers: mean arrival %.3f ns at the slow corner, worst %.3f ns off, %d moved" \
        $clock $mean $worst $moved]
}
foreach round {1 2} {
    balance_port_registers $block adc_clk $port_registers
}

# legalization
legalize
check_placement
global_connect

write_db $backend_dir/cts_tree.odb
