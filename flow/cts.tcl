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

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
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
# corner against the 0.75 ns limit, so every gate starts at the strongest size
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

# sink groups
# a region's sinks are halved along the longer side until each part holds at most branch_sinks flops within
# branch_span of half-perimeter. the tree builder then hangs such a part's leaves straight on its branch driver,
# one stage less than the two levels that it gave a whole channel segment, which saved about 0.5 ns at the slow
# corner
set branch_sinks 160
set branch_span 500.0
proc split_sinks {sinks} {
    global branch_sinks branch_span
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $branch_sinks && $width + $height <= $branch_span || [llength $sinks] < 2} {
        return [list $sinks]
    }
    set sorted [lsort -real -index [expr {$width > $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}

# trunk and branches
# the root buffer at the west pin drives an inverter beside it, whose net runs along h2 to the hub's centre. there
# hub inverters share out the branch drivers and the clock gates, at most hub_fanout each. a clock buffer at the
# hub would drive the trunk's millimetre and a half of wire and all the branch drivers together, which gave 0.74 ns
# of slew at the slow corner, and an inverter pair is 0.25 ns faster than two buffers. each branch driver's net
# runs to its group of sinks, where the tree builder starts its tree
set clock_branch_buffer sky130_fd_sc_hd__clkbuf_16
set clock_inverter sky130_fd_sc_hd__clkinv_16
set hub_fanout 16
lassign [clock_branch_boxes $block] hub_x hub_y branch_boxes
set root [$block findNet adc_clk_root]
set sinks {}
foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks $iterm
    }
}
set regions {}
set gates {}
foreach iterm $sinks {
    $iterm disconnect
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
        lappend gates $iterm
        continue
    }
    lassign [cell_center $inst] x y
    dict lappend regions [nearest_box $branch_boxes $x $y] [list $iterm $x $y]
}
set groups {}
dict for {name members} $regions {
    set parts [split_sinks $members]
    set index 0
    foreach part $parts {
        dict set groups [expr {[llength $parts] > 1 ? "${name}_$index" : $name}] [lmap sink $part {lindex $sink 0}]
        incr index
    }
}
set west [odb::dbInst_create $block [$db findMaster $clock_inverter] clock_trunk_west]
set line [odb::dbNet_create $block clock_trunk]
$line setSigType CLOCK
[$west findITerm A] connect $root
[$west findITerm Y] connect $line
$west setLocation {*}[[$block findInst adc_clk_root_buffer] getLocation]
$west setPlacementStatus PLACED
set branch_master [$db findMaster $clock_branch_buffer]
set branch_x [expr {[dbu $hub_x] - [$branch_master getWidth] / 2}]
set branch_y [expr {[dbu $hub_y] - [$branch_master getHeight] / 2}]

# far branches
# a branch driver at the hub drove 1,447 um of wire and 16 leaf buffers in h2's east segment, whose inputs had
# 0.768 ns of slew at the slow corner in run r48, and a repeater on that net cost 0.34 ns of latency (run r49). a
# driver whose net would span more than branch_reach (half-perimeter from the hub over its registers) therefore
# stands half way along the channel to its group, and the far drivers of one channel segment share a hub inverter
# of their own, whose net carries the first half of the wire, so that no stage is added. on the shared hub
# inverters such drivers' wires slowed every head by 0.4 ns at the slow corner, and 23 far drivers on eight
# clkinv_16 of their own left the trunk at 0.74 ns of slew, 0.16 ns later, so only the farthest groups move and
# their inverters are smaller
set branch_reach 1250.0
set far_inverter sky130_fd_sc_hd__clkinv_8
proc branch_location {name members hub_x hub_y} {
    global branch_reach
    set xs {}
    set ys {}
    foreach iterm $members {
        lassign [cell_center [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    lappend xs $hub_x
    lappend ys $hub_y
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= $branch_reach} {
        return {}
    }
    set x [mean [lrange $xs 0 end-1]]
    set y [mean [lrange $ys 0 end-1]]
    if {[string match h* $name]} {
        return [list [expr {($x + $hub_x) / 2.0}] $y]
    }
    if {[string match v* $name]} {
        return [list $x [expr {($y + $hub_y) / 2.0}]]
    }
    return {}
}

set locations {}
set near_count 0
dict for {name members} $groups {
    set location [branch_location $name $members $hub_x $hub_y]
    dict set locations $name $location
    if {$location eq ""} {
        incr near_count
    }
}

proc hub_inverter {name master} {
    global block db line hub_x hub_y
    set inverter [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inverter findITerm A] connect $line
    [$inverter findITerm Y] connect $net
    $inverter setLocation [dbu $hub_x] [dbu $hub_y]
    $inverter setPlacementStatus PLACED
    return $net
}

set hub_count [expr {int(ceil(($near_count + [llength $gates]) / double($hub_fanout)))}]
set hub_nets {}
for {set index 0} {$index < $hub_count} {incr index} {
    lappend hub_nets [hub_inverter clock_hub_$index $clock_inverter]
}
set far_nets {}
set tree_nets {}
set head 0
dict for {name members} $groups {
    set buffer [odb::dbInst_create $block $branch_master clock_branch_$name]
    set net [odb::dbNet_create $block clock_branch_$name]
    $net setSigType CLOCK
    set location [dict get $locations $name]
    if {$location eq ""} {
        [$buffer findITerm A] connect [lindex $hub_nets [expr {$head % $hub_count}]]
        $buffer setLocation $branch_x $branch_y
        incr head
    } else {
        set segment [regsub {_[0-9]+$} $name {}]
        if {![dict exists $far_nets $segment]} {
            dict set far_nets $segment [hub_inverter clock_hub_$segment $far_inverter]
        }
        [$buffer findITerm A] connect [dict get $far_nets $segment]
        lassign $location x y
        $buffer setLocation [expr {[dbu $x] - [$branch_master getWidth] / 2}] [expr {[dbu $y] - [$branch_master getHeight] / 2}]
        puts [format "far branch clock_branch_%s: driver at (%.1f, %.1f) um" $name $x $y]
    }
    [$buffer findITerm X] connect $net
    foreach iterm $members {
        $iterm connect $net
    }
    $buffer setPlacementStatus PLACED
    lappend tree_nets [$net getName]
}
foreach iterm $gates {
    $iterm connect [lindex $hub_nets [expr {$head % $hub_count}]]
    incr head
}
set shared_hub_nets $hub_nets
lappend hub_nets {*}[dict values $far_nets]
puts "branches: [dict size $groups] in [dict size $regions] regions, [expr {[dict size $groups] - $near_count}] far on [dict size $far_nets] hub inverters of their own, [llength $gates] clock gates, $hub_count shared hub inverters"

# deep clock gates
# a gate with more than branch_sinks registers behind it, such as the shadow gate whose registers trail 900 um
# along h2, gets branch drivers of its own beside it for its groups of registers. it would still be one stage
# later than the branches on a hub net, so it takes the trunk itself, through an inverter beside it, since the
# trunk passes along h2 by the gates
set deep_gates 0
foreach iterm $gates {
    set gate [$iterm getInst]
    set output [[$gate findITerm GCLK] getNet]
    set members {}
    foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
            lappend members [list $load {*}[cell_center [$load getInst]]]
        }
    }
    if {[llength $members] <= $branch_sinks} continue
    set index 0
    foreach part [split_sinks $members] {
        set buffer [odb::dbInst_create $block $branch_master clock_branch_gated_${deep_gates}_$index]
        set net [odb::dbNet_create $block clock_branch_gated_${deep_gates}_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $output
        [$buffer findITerm X] connect $net
        foreach member $part {
            set load [lindex $member 0]
            $load disconnect
            $load connect $net
        }
        $buffer setLocation {*}[$gate getLocation]
        $buffer setPlacementStatus PLACED
        lappend tree_nets [$net getName]
        incr index
    }
    set inverter [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkinv_4] clock_gate_feed_$deep_gates]
    set net [odb::dbNet_create $block clock_gate_feed_$deep_gates]
    $net setSigType CLOCK
    $iterm disconnect
    [$inverter findITerm A] connect $line
    [$inverter findITerm Y] connect $net
    $iterm connect $net
    $inverter setLocation {*}[$gate getLocation]
    $inverter setPlacementStatus PLACED
    $gate setPlacementStatus FIRM
    incr deep_gates
}
puts "deep clock gates: $deep_gates"
global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
legalize

# trees below the branches, the clock gates and the msg_clk root
# the tree builder moves the driver of each net that it is given to the centre of the net's sinks, so the branch
# drivers stay firm while it runs. the other clock gates move beside their registers
foreach inst [$block getInsts] {
    if {[string match clock_branch_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
foreach inst [$block getInsts] {
    if {![is_clock_gate $inst] || [$inst getPlacementStatus] eq "FIRM"} continue
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
}
lappend tree_nets msg_clk_root

# the tree builder gives each net that it is given a rule of double spacing, and with it the branch net into
# v2's north segment found no room at the junction of v2 and h2 even when routed first (2,788 um of route for
# 1,186 um of pins, 1,435 um without the rule)
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 60 -dont_use_dummy_load \
    -apply_ndr none
foreach inst [$block getInsts] {
    if {[string match clock_branch_* [$inst getName]] || [is_clock_gate $inst]} {
        $inst setPlacementStatus PLACED
    }
}


# clock buffers among the loads of a net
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

# long leaves
# the tree builder leaves some leaves several hundred microns across, most behind the clock gates, where the
# flops at the far end had 0.18 ns of slew at the typical corner against sign-off's 150 ps. a leaf whose flops
# span more than the leaf span is cut along its longer side into parts of at most about 200 um, each with a copy
# of the leaf buffer at its centre on the same parent net
set leaf_span 250.0
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} continue
    set flops {}
    set other 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[is_scan_flop [$iterm getInst]]} {
            lappend flops [list $iterm {*}[cell_center [$iterm getInst]]]
        } else {
            set other 1
        }
    }
    if {$other || [llength $flops] < 2} continue
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $leaf_span} continue
    set parts [expr {min([llength $flops], int(ceil(($width + $height) / 200.0)))}]
    set sorted [lsort -real -index [expr {$width > $height ? 1 : 2}] $flops]
    set buffer [$driver getInst]
    for {set part 0} {$part < $parts} {incr part} {
        set group [lrange $sorted [expr {$part * [llength $sorted] / $parts}] [expr {($part + 1) * [llength $sorted] / $parts - 1}]]
        set x [mean [lmap flop $group {lindex $flop 1}]]
        set y [mean [lmap flop $group {lindex $flop 2}]]
        if {$part == 0} {
            set cell $buffer
        } else {
            set cell [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_$part]
            set part_net [odb::dbNet_create $block [$net getName]_$part]
            $part_net setSigType CLOCK
            [$cell findITerm A] connect [[$buffer findITerm A] getNet]
            [$cell findITerm X] connect $part_net
            foreach flop $group {
                set iterm [lindex $flop 0]
                $iterm disconnect
                $iterm connect $part_net
            }
            incr split
        }
        $cell setLocation [expr {[dbu $x] - [[$cell getMaster] getWidth] / 2}] [expr {[dbu $y] - [[$cell getMaster] getHeight] / 2}]
        $cell setPlacementStatus PLACED
    }
}
puts "leaf buffers added for long leaves: $split"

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
# pins of the unused read ports in the die's corners, gets a leaf buffer of its own beside the nearest one. that
# buffer drives half a millimetre of wire, which left the pin 0.15 ns late on a branch net, so it has a branch
# driver of its own at the hub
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
        set feed [odb::dbNet_create $block clock_branch_corner_$corner_leaves]
        $feed setSigType CLOCK
        set driver [odb::dbInst_create $block $branch_master clock_branch_corner_$corner_leaves]
        set hub_net [lindex [lsort -integer -index 1 [lmap net $shared_hub_nets {list $net [llength [$net getITerms]]}]] 0 0]
        [$driver findITerm A] connect $hub_net
        [$driver findITerm X] connect $feed
        $driver setLocation $branch_x $branch_y
        $driver setPlacementStatus PLACED
        set buffer [odb::dbInst_create $block $leaf_master clock_leaf_corner_$corner_leaves]
        set best [odb::dbNet_create $block clock_leaf_corner_$corner_leaves]
        $best setSigType CLOCK
        [$buffer findITerm A] connect $feed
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
# the heads are the branch drivers and clock gates on the hub nets and the branch drivers of the deep gates. the far
# branches drive a millimetre of wire and the near ones a few hundred microns, and a clock gate with a few
# registers behind it is early by about 0.8 ns, so each head takes the drive size and the chain of clock delay
# cells in front of it that bring its sinks' mean arrival nearest the latest head at full drive. the latency
# below each head's feed is measured for every size and chain with all heads set alike, and a size and a chain
# are taken to add up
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
set head_feed {}
foreach net $hub_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            dict set head_feed [$iterm getInst] $net
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match clock_branch_gated_* [$inst getName]]} {
        dict set head_feed $inst [[$inst findITerm A] getNet]
    }
}
set heads [dict keys $head_feed]

proc head_kind {head} {
    return [expr {[is_clock_gate $head] ? "gate" : "branch"}]
}

# a head's delay chain sits beside it, between its feed and its input. sizes count from full drive
set head_chains {}
set delay_count 0
proc set_head {head size chain} {
    global block db head_feed head_chains drive_sizes delay_count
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
    set feed [dict get $head_feed $head]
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

# arrival at each head's feed and mean arrival of its sinks
proc head_figures {block heads} {
    global head_chains
    set arrivals [head_arrivals $block]
    set figures {}
    foreach head $heads {
        set front $head
        if {[dict exists $head_chains $head] && [llength [dict get $head_chains $head]]} {
            set front [lindex [dict get $head_chains $head] 0]
        }
        set feed [clock_arrival [sta_pin [input_of $front]] slow]
        dict set figures $head [list $feed [mean [dict get $arrivals [$head getName]]]]
    }
    return $figures
}

# measured latencies below the feed: each size without a chain, and each chain at full drive. a size whose slew
# at the slow corner is over the budget is left out, which keeps a third of the limit for the routed wires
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
    dict for {head figures} [head_figures $block $heads] {
        lassign $figures feed mean
        if {$size < [llength [dict get $drive_sizes [head_kind $head]]]} {
            dict set measured $head [list $size {}] [expr {$mean - $feed}]
            dict set slews $head $size [head_slew $head]
        }
    }
}
foreach chain [lrange $delay_chains 1 end] {
    foreach head $heads {
        set_head $head 0 $chain
    }
    dict for {head figures} [head_figures $block $heads] {
        lassign $figures feed mean
        dict set measured $head [list 0 $chain] [expr {$mean - $feed}]
    }
}

proc predicted {head size chain} {
    global measured
    return [expr {[dict get $measured $head [list $size {}]] + [dict get $measured $head [list 0 $chain]] \
        - [dict get $measured $head [list 0 {}]]}]
}

# choice nearest the target for a head fed at a given arrival, with the predictions moved by the head's error
proc choose {head target feed {shift 0.0}} {
    global drive_sizes delay_chains slews slew_budget
    set best {}
    set best_error 1e30
    foreach chain $delay_chains {
        for {set size 0} {$size < [llength [dict get $drive_sizes [head_kind $head]]]} {incr size} {
            if {$size > 0 && [dict get $slews $head $size] > $slew_budget} continue
            set error [expr {abs($feed + [predicted $head $size $chain] + $shift - $target)}]
            if {$error < $best_error - 0.01} {
                set best_error $error
                set best [list $size $chain]
            }
        }
    }
    return [list $best $best_error]
}

# rounds
# the first round starts with every head at full drive and takes the latest as the target. the feeds' arrivals
# and slews change with the choices, so each round measures again, raises the target to the latest head at full
# drive if that is later, and moves a head that is off by more than 40 ps
set choice {}
foreach head $heads {
    dict set choice $head {0 {}}
    set_head $head 0 {}
}
for {set round 0} {$round < 8} {incr round} {
    set figures [head_figures $block $heads]
    set full {}
    set latest_head {}
    dict for {head values} $figures {
        if {[dict get $choice $head] eq {0 {}}} {
            lappend full [lindex $values 1]
            if {$latest_head eq {} || [lindex $values 1] > [lindex [dict get $figures $latest_head] 1]} {
                set latest_head $head
            }
        }
    }
    if {[llength $full] && ($round == 0 || [tcl::mathfunc::max {*}$full] > $target)} {
        set target [tcl::mathfunc::max {*}$full]
        puts [format "balancing round %d: target set by %s at full drive, fed at %.3f ns" $round \
            [$latest_head getName] [lindex [dict get $figures $latest_head] 0]]
    }
    set changed 0
    dict for {head values} $figures {
        lassign $values feed mean
        if {abs($mean - $target) < 0.04} continue
        set shift [expr {$mean - $feed - [predicted $head {*}[dict get $choice $head]]}]
        lassign [choose $head $target $feed $shift] better error
        if {$better ne [dict get $choice $head] && $error < abs($mean - $target) - 0.03} {
            dict set choice $head $better
            set_head $head {*}$better
            incr changed
        }
    }
    puts [format "balancing round %d: target %.3f ns at the slow corner, %d heads changed" $round $target $changed]
    if {!$changed} break
}
set counts {}
foreach head $heads {
    set chain [lmap cell [dict get $head_chains $head] {[$cell getMaster] getName}]
    dict incr counts "[[$head getMaster] getName] [expr {[llength $chain] ? $chain : "direct"}]"
}
puts "balancing: heads $counts"

# legalization
legalize
check_placement
global_connect

report_heads $block [head_arrivals $block]

puts "tree nets renamed apart from their cells: [rename_nets_apart_from_cells]"
write_db $backend_dir/cts_tree.odb
