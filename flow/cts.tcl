source flow/backend.tcl

read_db $backend_dir/stitch.odb
read_sdc flow/silba_cci.sdc
set_layer_rules
set_dont_use $dont_use
set db [ord::get_db]
set block [ord::get_db_block]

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

proc is_clock_gate {inst} {
    return [string match *dlclkp* [[$inst getMaster] getName]]
}

# a leaf counts as gated when any clock gate lies between it and the port
proc is_gated {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 0
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        if {[is_clock_gate [$driver getInst]]} {
            return 1
        }
        set input [input_of [$driver getInst]]
        if {$input eq "" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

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

# spare flops
# they join the nearest ungated leaf once the tree is built, so that no leaf or branch reaches out into the
# routing strips for them
set spare_flops {}
foreach inst [$block getInsts] {
    if {![string match ${spare_prefix}*_flop_* [$inst getName]] || ![is_scan_flop $inst]} continue
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] eq "NULL"} continue
    lappend spare_flops [list $iterm [lindex [clock_root $iterm] 0]]
    $iterm disconnect
}
puts "spare flops set aside: [llength $spare_flops]"

# root buffers at the clock pins
set core [$block getCoreArea]
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] ${port}_root_buffer]
    set root [odb::dbNet_create $block ${port}_root]
    $root setSigType CLOCK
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

# clock gates
# each gate drives the root buffer of its own subtree, and an sdlclkp_1 there gave 1.48 ns of slew at the slow
# corner against the 0.75 ns limit, so every gate takes the strongest size
set gate_master [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
set resized 0
foreach inst [$block getInsts] {
    if {[is_clock_gate $inst] && [$inst getMaster] ne $gate_master} {
        $inst swapMaster $gate_master
        incr resized
    }
}
puts "clock gates resized: $resized"

# branch regions
# the hub's four quarters and the three segments of each channel, which the crossing channels divide
proc clock_branch_boxes {block} {
    set regions [macro_regions $block]
    set boxes {}
    lassign [lindex [dict get $regions hub] 0] hub_x0 hub_y0 hub_x1 hub_y1
    set hub_x [expr {($hub_x0 + $hub_x1) / 2.0}]
    set hub_y [expr {($hub_y0 + $hub_y1) / 2.0}]
    foreach {side y0 y1} [list south $hub_y0 $hub_y north $hub_y $hub_y1] {
        foreach {name x0 x1} [list west $hub_x0 $hub_x east $hub_x $hub_x1] {
            lappend boxes [list hub_${side}_$name $x0 $y0 $x1 $y1]
        }
    }
    set cuts {}
    foreach channel {v1 v2} {
        lassign [lindex [dict get $regions $channel] 0] x0 y0 x1 y1
        lappend cuts [expr {($x0 + $x1) / 2.0}]
    }
    foreach channel {h1 h2} {
        lassign [lindex [dict get $regions $channel] 0] x0 y0 x1 y1
        foreach name {west middle east} from [list $x0 {*}$cuts] to [list {*}$cuts $x1] {
            lappend boxes [list ${channel}_$name $from $y0 $to $y1]
        }
    }
    foreach channel {v1 v2} {
        foreach name {south middle north} box [lsort -real -index 1 [dict get $regions $channel]] {
            lappend boxes [list ${channel}_$name {*}$box]
        }
    }
    return [list $hub_x $hub_y $boxes]
}

proc nearest_box {boxes x y} {
    set best {}
    set best_distance 1e30
    foreach box $boxes {
        lassign $box name x0 y0 x1 y1
        set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
        set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
        set distance [expr {hypot($dx, $dy)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $name
        }
    }
    return $best
}

# trunk and branches
# the root buffer at the west pin drives an inverter beside it, whose net runs along h2 to a second inverter at
# the hub's centre. a clock buffer there would drive the trunk's millimetre and a half of wire and the hub net
# together, which gave 0.74 ns of slew at the hub at the slow corner, and an inverter pair there is 0.25 ns faster
# than two buffers. on the hub net sit one driver for each branch region and the clock gates. each branch driver's net
# runs to its region, where the tree builder starts its tree
set clock_branch_buffer sky130_fd_sc_hd__clkbuf_16
lassign [clock_branch_boxes $block] hub_x hub_y branch_boxes
set root [$block findNet adc_clk_root]
set sinks {}
foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks $iterm
    }
}
set west [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkinv_16] clock_trunk_west]
set line [odb::dbNet_create $block clock_trunk]
$line setSigType CLOCK
set hub_inverter [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkinv_16] clock_hub]
set trunk [odb::dbNet_create $block clock_hub]
[$west findITerm A] connect $root
[$west findITerm Y] connect $line
[$hub_inverter findITerm A] connect $line
[$hub_inverter findITerm Y] connect $trunk
$west setLocation {*}[[$block findInst adc_clk_root_buffer] getLocation]
$west setPlacementStatus PLACED
$hub_inverter setLocation [dbu $hub_x] [dbu $hub_y]
$hub_inverter setPlacementStatus PLACED
$trunk setSigType CLOCK
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $trunk
}
set branch_sinks {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} continue
    lassign [cell_center $inst] x y
    dict lappend branch_sinks [nearest_box $branch_boxes $x $y] $iterm
}
set branch_master [$db findMaster $clock_branch_buffer]
set branch_x [expr {[dbu $hub_x] - [$branch_master getWidth] / 2}]
set branch_y [expr {[dbu $hub_y] - [$branch_master getHeight] / 2}]
set tree_nets {}
dict for {name sinks} $branch_sinks {
    set buffer [odb::dbInst_create $block $branch_master clock_branch_$name]
    set net [odb::dbNet_create $block clock_branch_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm X] connect $net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation $branch_x $branch_y
    $buffer setPlacementStatus PLACED
    lappend tree_nets [$net getName]
    puts [format "branch %-16s %5d sinks" $name [llength $sinks]]
}
global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
legalize

# trees below the branches, the clock gates and the msg_clk root
# the tree builder moves the driver of each net that it is given to the centre of the net's sinks, so the branch
# drivers stay firm while it runs
foreach inst [$block getInsts] {
    if {[string match clock_branch_* [$inst getName]] || [is_clock_gate $inst]} {
        $inst setPlacementStatus FIRM
    }
}
foreach inst [$block getInsts] {
    if {[is_clock_gate $inst] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
lappend tree_nets msg_clk_root
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 80 -dont_use_dummy_load
foreach inst [$block getInsts] {
    if {[string match clock_branch_* [$inst getName]] || [is_clock_gate $inst]} {
        $inst setPlacementStatus PLACED
    }
}

# clock loads of a net that are clock buffers, and whether any of them drives registers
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

# leaf nets: ungated nets driven by a clock buffer that drive registers and no further buffer
proc ungated_leaves {block} {
    set leaves {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || [dict exists $leaves $net]} continue
        set driver [driver_of $net]
        if {$driver eq "" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} continue
        if {[llength [clock_loads $net]] || [is_gated $net]} continue
        dict set leaves $net [list {*}[cell_center [$driver getInst]] [lindex [clock_root [[$driver getInst] findITerm A]] 0]]
    }
    return $leaves
}

# nearest leaf of a clock, by its buffer's distance to a point
proc nearest_leaf {leaves port x y} {
    set best {}
    set best_distance 1e30
    dict for {net place} $leaves {
        lassign $place leaf_x leaf_y leaf_port
        if {$leaf_port ne $port} continue
        set distance [expr {hypot($leaf_x - $x, $leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    return [list $best $best_distance]
}

# root buffers
# the tree builder puts a root buffer at the centre of each net that it is given, in series with the branch
# driver or clock gate. the driver takes over the root buffer's loads, which saves a stage of about 0.4 ns at the
# slow corner. a clock gate does so only for a small subtree, since it drives less than a clock buffer
set bypassed 0
foreach inst [$block getInsts] {
    if {[string match clock_branch_* [$inst getName]]} {
        set net [[$inst findITerm X] getNet]
        set gate 0
    } elseif {[is_clock_gate $inst]} {
        set net [[$inst findITerm GCLK] getNet]
        set gate 1
    } else {
        continue
    }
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
    if {$gate && $count > 4} continue
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr bypassed
}
puts "root buffers bypassed: $bypassed"

# registers above the leaves
# a cluster of one register is hung straight on the level above the leaves, so such a register moves to the
# nearest ungated leaf net of its clock
set leaves [ungated_leaves $block]
set above 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![llength [clock_loads $net]] || [is_gated $net]} continue
    lassign [nearest_leaf $leaves [lindex [clock_root $iterm] 0] {*}[cell_center $inst]] best
    if {$best eq ""} continue
    $iterm disconnect
    $iterm connect $best
    incr above
}
puts "registers above the leaves moved: $above"

# macro clock pins
# each joins the nearest ungated leaf of its clock. a pin out of reach of every leaf buffer, such as the clock
# pins of the unused read ports in the die's corners, gets a leaf buffer of its own beside the nearest one
set leaf_reach 150.0
set leaf_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set corner_leaves 0
foreach entry $macro_pins {
    lassign $entry iterm port
    lassign [$iterm getAvgXY] found x y
    set x [um $x]
    set y [um $y]
    lassign [nearest_leaf $leaves $port $x $y] best distance
    if {$best eq ""} {
        error "no ungated $port leaf for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {$distance > $leaf_reach} {
        set sibling [[driver_of $best] getInst]
        set buffer [odb::dbInst_create $block $leaf_master clock_leaf_corner_$corner_leaves]
        set best [odb::dbNet_create $block clock_leaf_corner_$corner_leaves]
        $best setSigType CLOCK
        [$buffer findITerm A] connect [[$sibling findITerm A] getNet]
        [$buffer findITerm X] connect $best
        $buffer setLocation {*}[$sibling getLocation]
        $buffer setPlacementStatus PLACED
        dict set leaves $best [list {*}[cell_center $sibling] $port]
        incr corner_leaves
    }
    $iterm connect $best
    puts [format "%s/%s on %s, %.0f um from its leaf buffer" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$best getName] $distance]
}
puts "leaf buffers for macro clock pins: $corner_leaves"

# spare flops
# each joins the ungated leaf of its clock whose buffer is nearest. where no leaf buffer is within reach, as in
# the routing strips at the die's corners, it joins the leaf whose wire already passes nearest, which there is
# the leaf of a macro clock pin
set leaf_sinks {}
dict for {net place} $leaves {
    set points {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend points [list [um $x] [um $y]]
    }
    dict set leaf_sinks $net $points
}
set out_of_reach 0
set farthest 0.0
foreach entry $spare_flops {
    lassign $entry iterm port
    lassign [cell_center [$iterm getInst]] x y
    lassign [nearest_leaf $leaves $port $x $y] best distance
    if {$best eq ""} {
        error "no ungated $port leaf for [[$iterm getInst] getName]"
    }
    if {$distance > $leaf_reach} {
        set best_wire 1e30
        dict for {net points} $leaf_sinks {
            if {[lindex [dict get $leaves $net] 2] ne $port} continue
            foreach point $points {
                set wire [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
                if {$wire < $best_wire} {
                    set best_wire $wire
                    set best $net
                }
            }
        }
        lassign [dict get $leaves $best] leaf_x leaf_y
        set distance [expr {hypot($leaf_x - $x, $leaf_y - $y)}]
        incr out_of_reach
    }
    $iterm connect $best
    set farthest [expr {max($farthest, $distance)}]
}
puts [format "spare flops on leaves: %d, %d beyond %.0f um of every leaf buffer, farthest %.0f um from its own" \
    [llength $spare_flops] $out_of_reach $leaf_reach $farthest]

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

# branch heads
# each register and macro clock pin belongs to the nearest branch driver or clock gate above it
proc branch_head {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        if {[string match clock_branch_* [$inst getName]] || [is_clock_gate $inst]} {
            return $inst
        }
        set iterm [input_of $inst]
        if {$iterm eq ""} {
            return {}
        }
    }
    return {}
}

proc sta_pin {iterm} {
    return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# arrivals at the slow corner of the sinks of each head, by head name
proc head_arrivals {block} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    sta::worst_slack -max
    set arrivals {}
    foreach inst [$block getInsts] {
        set pins {}
        if {[is_scan_flop $inst]} {
            set pins [list [$inst findITerm CLK]]
        } elseif {[$inst isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[regexp {^clk\d$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                    lappend pins $iterm
                }
            }
        }
        foreach iterm $pins {
            set head [branch_head $iterm]
            if {$head eq "" || [lindex [clock_root $iterm] 0] ne "adc_clk"} continue
            set arrival [clock_arrival [sta_pin $iterm] slow]
            if {$arrival ne ""} {
                dict lappend arrivals [$head getName] $arrival
            }
        }
    }
    return $arrivals
}

proc report_heads {block arrivals} {
    set all [concat {*}[dict values $arrivals]]
    set overall [mean $all]
    dict for {name times} $arrivals {
        set head [$block findInst $name]
        puts [format "%-34s %-26s %4d sinks, input %.3f, arrivals %.3f to %.3f ns, mean %+.3f ns from %.3f" $name \
            [[$head getMaster] getName] [llength $times] [clock_arrival [sta_pin [input_of $head]] slow] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[mean $times] - $overall}] $overall]
    }
    puts [format "adc_clk at the slow corner: %d sinks, %.3f to %.3f ns, mean %.3f ns" [llength $all] \
        [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $overall]
}

# balancing
# each branch driver and clock gate on the hub net is a head. the far branches drive a millimetre of wire and the
# near ones a few hundred microns, and a clock gate with a few registers behind it is early by about 0.8 ns, so
# each head takes the drive size and the chain of clock delay cells in front of it that bring its sinks nearest
# the latest head at full drive. the latency of every choice below the hub net is measured with all heads set
# alike, and a size and a delay chain are taken to add up
set drive_sizes {
    branch {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
    gate {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2}
}
set delay_chains {
    {}
    sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkdlybuf4s25_2
    {sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s15_2}
    {sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s15_2}
    sky130_fd_sc_hd__clkdlybuf4s50_2
}
set hub_net [$block findNet clock_hub]
set heads {}
foreach iterm [$hub_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend heads [$iterm getInst]
    }
}

proc head_kind {head} {
    return [expr {[is_clock_gate $head] ? "gate" : "branch"}]
}

# a head's delay chain sits beside it, between the hub net and the head's input. sizes count from full drive
set head_chains {}
set delay_count 0
proc set_head {head size chain} {
    global block db hub_net head_chains drive_sizes delay_count
    set sizes [dict get $drive_sizes [head_kind $head]]
    $head swapMaster [$db findMaster [lindex $sizes [expr {min($size, [llength $sizes] - 1)}]]]
    set input [input_of $head]
    set cells [expr {[dict exists $head_chains $head] ? [dict get $head_chains $head] : {}}]
    if {[lmap cell $cells {[$cell getMaster] getName}] eq $chain} {
        return
    }
    foreach cell $cells {
        set net [[$cell findITerm X] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
    }
    $input disconnect
    set cells {}
    set feed $hub_net
    foreach master $chain {
        set cell [odb::dbInst_create $block [$db findMaster $master] clock_delay_$delay_count]
        set net [odb::dbNet_create $block clock_delay_$delay_count]
        incr delay_count
        $net setSigType CLOCK
        [$cell findITerm A] connect $feed
        [$cell findITerm X] connect $net
        $cell setLocation {*}[$head getLocation]
        $cell setPlacementStatus PLACED
        lappend cells $cell
        set feed $net
    }
    $input connect $feed
    dict set head_chains $head $cells
}

# worst slew at the loads of a head
proc head_slew {head} {
    set worst 0.0
    set output [$head findITerm [expr {[is_clock_gate $head] ? "GCLK" : "X"}]]
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [sta_pin $iterm]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

# mean arrival of each head's sinks, less the arrival on the hub net in front of it
proc head_latencies {block heads} {
    global head_chains
    set arrivals [head_arrivals $block]
    set latencies {}
    foreach head $heads {
        set front $head
        if {[dict exists $head_chains $head] && [llength [dict get $head_chains $head]]} {
            set front [lindex [dict get $head_chains $head] 0]
        }
        set input [clock_arrival [sta_pin [input_of $front]] slow]
        dict set latencies $head [expr {[mean [dict get $arrivals [$head getName]]] - $input}]
    }
    return $latencies
}

# measured latencies: each size without a delay cell, and each delay cell at full drive. a size whose slew at
# the slow corner is over the budget is left out, which keeps a third of the limit for the routed wires
set slew_budget 0.5
set measured {}
set slews {}
set size_count 0
dict for {kind sizes} $drive_sizes {
    set size_count [expr {max($size_count, [llength $sizes])}]
}
for {set size 0} {$size < $size_count} {incr size} {
    foreach head $heads {
        set_head $head $size {}
    }
    dict for {head latency} [head_latencies $block $heads] {
        if {$size < [llength [dict get $drive_sizes [head_kind $head]]]} {
            dict set measured $head [list $size {}] $latency
            dict set slews $head $size [head_slew $head]
        }
    }
}
foreach delay [lrange $delay_chains 1 end] {
    foreach head $heads {
        set_head $head 0 $delay
    }
    dict for {head latency} [head_latencies $block $heads] {
        dict set measured $head [list 0 $delay] $latency
    }
}

# predicted latency of every pair of size and delay cell
proc predicted {head size delay} {
    global measured
    return [expr {[dict get $measured $head [list $size {}]] + [dict get $measured $head [list 0 $delay]] \
        - [dict get $measured $head [list 0 {}]]}]
}
set target 0.0
foreach head $heads {
    set target [expr {max($target, [predicted $head 0 {}])}]
}
# a choice already measured counts as measured, others as predicted and moved by the head's latest error
set tried {}
proc choose {head target {shift 0.0}} {
    global drive_sizes delay_chains tried slews slew_budget
    set best {}
    set best_error 1e30
    foreach delay $delay_chains {
        for {set size 0} {$size < [llength [dict get $drive_sizes [head_kind $head]]]} {incr size} {
            if {$size > 0 && [dict get $slews $head $size] > $slew_budget} continue
            if {[dict exists $tried $head [list $size $delay]]} {
                set latency [dict get $tried $head [list $size $delay]]
            } else {
                set latency [expr {[predicted $head $size $delay] + $shift}]
            }
            set error [expr {abs($latency - $target)}]
            if {$error < $best_error - 0.01} {
                set best_error $error
                set best [list $size $delay]
            }
        }
    }
    return $best
}
set choice {}
foreach head $heads {
    dict set choice $head [choose $head $target]
    set_head $head {*}[dict get $choice $head]
}

# correction rounds
# the hub net's load and slew change with the choices, so each round measures again, moves the target to the
# latest head at full drive, and shifts the predictions of a head that is off by more than 40 ps by its error
for {set round 0} {$round < 6} {incr round} {
    set latencies [head_latencies $block $heads]
    set full {}
    dict for {head latency} $latencies {
        if {[dict get $choice $head] eq {0 {}}} {
            lappend full $latency
        }
    }
    if {[llength $full]} {
        set target [tcl::mathfunc::max {*}$full]
    }
    set changed 0
    dict for {head latency} $latencies {
        dict set tried $head [dict get $choice $head] $latency
        if {abs($latency - $target) < 0.04} continue
        set shift [expr {$latency - [predicted $head {*}[dict get $choice $head]]}]
        set better [choose $head $target $shift]
        if {$better ne [dict get $choice $head]} {
            dict set choice $head $better
            set_head $head {*}$better
            incr changed
        }
    }
    puts [format "balancing round %d: target %.3f ns, %d heads changed" $round $target $changed]
    if {!$changed} break
}
set counts {}
foreach head $heads {
    set chain [expr {[dict exists $head_chains $head] ? [lmap cell [dict get $head_chains $head] {[$cell getMaster] getName}] : {}}]
    dict incr counts "[[$head getMaster] getName] [expr {[llength $chain] ? $chain : "direct"}]"
}
puts [format "balancing: target %.3f ns below the hub net at the slow corner, heads %s" $target $counts]

# legalization
legalize
check_placement
global_connect

report_heads $block [head_arrivals $block]

write_db $backend_dir/cts_tree.odb
