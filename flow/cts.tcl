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
# clusters of up to 20 registers within 80 um leave about 440 leaves. with 40 within 120 um, 2,400 register clock
# pins had more than sign-off's 150 ps of slew at the typical corner (run r08 tree). dummy loads stay off, since the leaves
# are balanced below by sharing out the last tree level
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -repair_clock_nets \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 80 -dont_use_dummy_load

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

# a leaf counts as gated when any clock gate lies between it and the port, since the tree builder puts
# buffers below the gates
proc is_gated {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 0
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        if {[string match *dlclkp* [[$driver getMaster] getName]]} {
            return 1
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# register root
# the tree builder counts the clock gates as macros and gives the registers a tree of their own behind one
# more buffer beside that tree's root, so the register tree is joined straight to the root net
foreach port $clock_ports {
    set net [$block findNet ${port}_root_regs]
    if {$net eq "NULL"} continue
    set buffer [[driver_of $net] getInst]
    set root [[$buffer findITerm A] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $root
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

# gated roots
# the tree builder puts a root buffer in series below each clock gate. where the subtree behind it is small,
# the gate drives that subtree itself, since the extra stage left the gated registers up to 0.48 ns late
set bypassed 0
foreach inst [$block getInsts] {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    set buffer [lindex $loads 0]
    if {[llength $loads] != 1 || ![string match *clkbuf* [[$buffer getMaster] getName]]} continue
    set output [[$buffer findITerm X] getNet]
    set box [$output getTermBBox]
    lassign [cell_center $inst] x y
    set width [expr {max([um [$box xMax]], $x) - min([um [$box xMin]], $x)}]
    set height [expr {max([um [$box yMax]], $y) - min([um [$box yMin]], $y)}]
    set count 0
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    if {$count > 4 || $width + $height > 500.0} continue
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr bypassed
}
puts "gated root buffers bypassed: $bypassed"

# last tree level
# each buffer of the last tree level drives up to twenty leaf buffers spread over several hundred microns,
# the slowest stage of the tree, so its leaves are shared out in groups of six along the net's longer side
# between it and copies of it beside it
proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match *clkbuf* [[$inst getMaster] getName]]} continue
        if {[[$inst findITerm X] getNet] eq "NULL"} continue
        lappend loads $inst
    }
    return $loads
}
proc drives_registers {inst} {
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [is_scan_flop [$iterm getInst]]} {
            return 1
        }
    }
    return 0
}
set split 0
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} continue
    set loads {}
    foreach load [clock_loads $net] {
        if {[drives_registers $load]} {
            lappend loads $load
        }
    }
    set box [$net getTermBBox]
    set groups [expr {([llength $loads] + 5) / 6}]
    if {[um [$box dx]] + [um [$box dy]] >= 500.0 && [llength $loads] >= 4} {
        set groups [expr {max($groups, 2)}]
    }
    if {$groups < 2 || [is_gated $net]} continue
    set buffer [$driver getInst]
    set axis [expr {[$box dx] > [$box dy] ? 0 : 1}]
    set sorted {}
    foreach load $loads {
        lappend sorted [list $load [lindex [cell_center $load] $axis]]
    }
    set sorted [lsort -real -index 1 $sorted]
    lassign [$buffer getLocation] x y
    for {set group 1} {$group < $groups} {incr group} {
        set first [expr {$group * [llength $sorted] / $groups}]
        set last [expr {($group + 1) * [llength $sorted] / $groups - 1}]
        set clone [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_$group]
        set clone_net [odb::dbNet_create $block [$net getName]_$group]
        $clone_net setSigType CLOCK
        [$clone findITerm A] connect [[$buffer findITerm A] getNet]
        [$clone findITerm X] connect $clone_net
        foreach entry [lrange $sorted $first $last] {
            set iterm [[lindex $entry 0] findITerm A]
            $iterm disconnect
            $iterm connect $clone_net
        }
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        incr split
    }
}
puts "last-level buffers added: $split"

# registers above the leaves
# a cluster of one register is hung straight on the last tree level, ahead of the leaves, so such a register
# moves to the nearest ungated leaf net of its clock
set leaf_nets {}
set above {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} continue
    if {[llength [clock_loads $net]]} {
        if {![is_gated $net]} {
            lappend above $inst
        }
    } elseif {![dict exists $leaf_nets $net] && ![is_gated $net]} {
        dict set leaf_nets $net [list {*}[cell_center [$driver getInst]] [lindex [clock_root [[$driver getInst] findITerm A]] 0]]
    }
}
foreach inst $above {
    set iterm [$inst findITerm CLK]
    set port [lindex [clock_root $iterm] 0]
    lassign [cell_center $inst] x y
    set best {}
    set best_distance 1e30
    dict for {net place} $leaf_nets {
        lassign $place net_x net_y net_port
        if {$net_port ne $port} continue
        set distance [expr {hypot($net_x - $x, $net_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    if {$best eq ""} continue
    $iterm disconnect
    $iterm connect $best
}
puts "registers above the leaves moved: [llength $above]"

# macro clock pins on the nearest ungated register leaf of their clock
set leaves {}
set leaf_gated {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $leaf_gated $net]} {
        dict set leaf_gated $net [is_gated $net]
    }
    if {[dict get $leaf_gated $net]} continue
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

# clock gate buffers
# the balancing below hangs each clock gate on an inner tree net of several hundred microns, whose slew at the
# gate's clock pin was 0.29 ns at the typical corner against sign-off's 150 ps. each gate gets a clock buffer of
# its own beside it, whose input the balancing moves in the gate's place
set gate_buffer_master [$db findMaster $clock_gate_buffer]
set gate_buffers 0
foreach inst [$block getInsts] {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} continue
    set buffer [odb::dbInst_create $block $gate_buffer_master gate_buffer_$gate_buffers]
    set output [odb::dbNet_create $block gate_buffer_${gate_buffers}_clock]
    $output setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr gate_buffers
}
global_connect
puts "clock gate buffers: $gate_buffers"

# branch balancing
# the tree builder hangs the clock gates on a short tree of their own, so the registers behind them arrive late.
# each gate moves its input to the inner tree net nearby whose arrival brings its registers nearest the clock's
# mean at the slow corner. leaf buffers stay where they are, since moving hundreds of them loads the inner nets
# and the mean runs away. port registers move one by one instead, further below
proc input_of {inst} {
    foreach pin {CLK A} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return {}
}
proc balance_branches {block clock {move 1}} {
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
            dict set tree $net 1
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

    # inner nets of the ungated tree, with the arrival at their driver. the nets of the delay chains that the
    # tree builder puts ahead of the gates count too, so a late gate can take an earlier point of its own chain
    set candidates {}
    foreach net [dict keys $tree] {
        if {[dict exists $leaves $net] || [llength [$net getBTerms]] || [is_gated $net]} continue
        set driver [driver_of $net]
        if {$driver eq "" || [string match gate_buffer_* [[$driver getInst] getName]]} continue
        set arrival [clock_arrival [dict get $pin_of $driver] slow]
        if {$arrival eq ""} continue
        lappend candidates [list $net {*}[cell_center [$driver getInst]] $arrival]
    }

    set moved 0
    set worst_before 0.0
    dict for {head arrivals} $heads {
        set error [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
        set worst_before [expr {max($worst_before, abs($error))}]
        if {!$move || abs($error) < 0.08} continue
        if {![string match *dlclkp* [[$head getMaster] getName]]} continue
        set input [input_of $head]
        set feeder [driver_of [$input getNet]]
        if {$feeder ne "" && [string match gate_buffer_* [[$feeder getInst] getName]]} {
            set input [input_of [$feeder getInst]]
        }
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
proc balance_port_registers {block clock port_registers {move 1}} {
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
        if {[is_gated $net]} continue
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
        if {!$move || abs($arrival - $mean) < 0.2} continue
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

# tree at the slow corner
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack -max
set pin_of {}
foreach pin [get_pins -hierarchical *] {
    dict set pin_of [sta::sta_to_db_pin $pin] $pin
}
set buffers 0
set worst_slew 0.0
set worst_pin {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *clkbuf* $master]} {
        incr buffers
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
        set pin [dict get $pin_of $iterm]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew ne "" && $slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
puts [format "clock buffers %d, worst clock pin slew %.3f ns at %s" $buffers $worst_slew $worst_pin]
balance_branches $block adc_clk 0
balance_port_registers $block adc_clk $port_registers 0

write_db $backend_dir/cts_tree.odb
