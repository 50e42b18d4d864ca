source flow/load.tcl

read_db $build_dir/pdn.odb
read_sdc flow/silba_cci.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.2

set dont_use {
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
}
set_dont_use $dont_use
set block [ord::get_db_block]

# buffers
# synthesis buffers go, and the reset, test and scan enable nets get their trees by gain before placement;
# left to the timing-driven placer's own repair, those nets of several thousand pins took it 20 minutes
remove_buffers

# synchronizer stages
# each first stage drives its second stage straight, which the scan stitch and the crossing schemes rely on. on
# the repaired RTL's placement (run r51) the placer's repair buffered u_link_open_sync's stage net, 82 um long,
# and the stitch stopped, so these nets are dont_touch from here to the end of the flow
set synchronizer_nets 0
foreach inst [$block getInsts] {
    if {![regexp {stage_1} [$inst getName]]} continue
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    [$output getNet] setDoNotTouch 1
    incr synchronizer_nets
}
puts "synchronizer first-stage nets held from repair: $synchronizer_nets"

buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
repair_design -pre_placement

# macro pin cells
# each port-0 input of a macro gets a buffer of its own, and each read bit its capture register, on the free
# site nearest its pin outside the halo. they are fixed before the rest is placed, so the nets that cross the
# channels run between registers and buffers and never straight into a macro pin
set edge_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
set occupied {}
# tie cells keep one free site on each side, as the legalizer's padding asks
foreach inst [$block getInsts] {
    if {[$inst isBlock] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    set padding [expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" ? $site_step : 0}]
    dict lappend occupied [$box yMin] [list [expr {[$box xMin] - $padding}] [expr {[$box xMax] + $padding}]]
}

proc place_beside {inst target_x target_y} {
    global row_boxes site_step occupied pin_cells
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach row $row_boxes {
        lassign $row x0 y0 x1 y1 orient
        set distance_y [expr {abs(($y0 + $y1) / 2 - $target_y)}]
        if {$distance_y > [ord::microns_to_dbu 40.0]} continue
        if {[llength $best] && $distance_y >= [lindex $best 0]} continue
        set x [expr {$x0 + (max(0, $target_x - $width / 2 - $x0) / $site_step) * $site_step}]
        set intervals [expr {[dict exists $occupied $y0] ? [dict get $occupied $y0] : {}}]
        for {set step 0} {$step < 400} {incr step} {
            set try_x [expr {$x + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site_step}]
            if {$try_x < $x0 || $try_x + $width > $x1} continue
            set free 1
            foreach interval $intervals {
                lassign $interval used_x0 used_x1
                if {$try_x < $used_x1 && $try_x + $width > $used_x0} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set distance [expr {$distance_y + abs($try_x + $width / 2 - $target_x)}]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance $try_x $y0 $orient]
                }
                break
            }
        }
    }
    if {![llength $best]} {
        error "no free site beside [$inst getName]"
    }
    lassign $best distance x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend occupied $y [list $x [expr {$x + $width}]]
    lappend pin_cells $inst
}
set pin_cells {}

set edge_buffers 0
set edge_captures 0
foreach macro [$block getInsts] {
    if {![$macro isBlock]} continue
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {[regexp {^(addr0|din0)\[|^(csb0|web0)$} $pin]} {
            set tied 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
                    set tied 1
                }
            }
            if {$tied} continue
            set name [$macro getName]_${pin}_buffer
            regsub -all {[\[\]]} $name _ name
            set buffer [odb::dbInst_create $block $edge_buffer $name]
            set branch [odb::dbNet_create $block ${name}_net]
            $iterm disconnect
            $iterm connect $branch
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $branch
            place_beside $buffer $pin_x $pin_y
            incr edge_buffers
        } elseif {[regexp {^dout0\[} $pin]} {
            foreach load [$net getITerms] {
                if {[$load getMTerm] eq [$iterm getMTerm] && [$load getInst] eq $macro} continue
                if {[[$load getMTerm] getName] ne "D" || [[$load getInst] findITerm CLK] eq "NULL"} continue
                place_beside [$load getInst] $pin_x $pin_y
                incr edge_captures
            }
        }
    }
}
global_connect
puts "macro pin cells: $edge_buffers input buffers, $edge_captures read captures"

# unit fences
# the units of each fence are held to its zones of the macro grid while they are placed globally. the regions
# go again before legalization, so that the buffers which later stages add need no group
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set macro_master [$inst getMaster]
        break
    }
}
set site [[lindex [$block getRows] 0] getSite]
set geometry [outline_geometry [ord::dbu_to_microns [$macro_master getWidth]] [ord::dbu_to_microns [$macro_master getHeight]] \
    [ord::dbu_to_microns [$site getWidth]] [ord::dbu_to_microns [$site getHeight]]]
set fence_regions {}
if {[llength $unit_fences]} {
    # every movable cell needs a fence once there are fences, so the cells of units without one join the fence
    # of the zone where their loads lie: the port buffers and the sample path's port registers that of their edge,
    # the rest of the store and the sample path the hub's, and each buffer of the reset, test and scan enable trees that of most of its loads
    set fence_of_unit {}
    set fence_of_zone {}
    set index 0
    foreach {zones units} $unit_fences {
        foreach unit $units {
            dict set fence_of_unit $unit $index
        }
        foreach zone $zones {
            dict set fence_of_zone $zone $index
        }
        incr index
    }
    proc zone_at {x y} {
        global geometry
        dict for {zone box} [dict get $geometry zones] {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                return $zone
            }
        }
        return {}
    }
    proc unit_of {inst} {
        set parts [split [$inst getName] /]
        return [expr {[llength $parts] > 1 ? [lindex $parts 0] : ""}]
    }
    proc fence_of {inst} {
        global fence_of_unit fence_of_zone fence_of_cell
        if {[dict exists $fence_of_cell $inst]} {
            return [dict get $fence_of_cell $inst]
        }
        if {[$inst isFixed]} {
            lassign [cell_center_dbu $inst] x y
            set zone [zone_at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            return [expr {[dict exists $fence_of_zone $zone] ? [dict get $fence_of_zone $zone] : "top"}]
        }
        set unit [unit_of $inst]
        if {[dict exists $fence_of_unit $unit]} {
            return [dict get $fence_of_unit $unit]
        }
        return [expr {$unit eq "" ? "" : "top"}]
    }
    proc cell_center_dbu {inst} {
        set box [$inst getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set fence_of_cell {}
    set hub_fence [dict get $fence_of_zone hub]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        # the zone inside the outline nearest the pin
        set best {}
        dict for {zone zone_box} [dict get $geometry zones] {
            lassign $zone_box x0 y0 x1 y1
            set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $zone]
            }
        }
        set fence [expr {[dict exists $fence_of_zone [lindex $best 1]] ? [dict get $fence_of_zone [lindex $best 1]] : "top"}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst isFixed] || [unit_of $inst] ne ""} continue
            dict set fence_of_cell $inst $fence
            # the sample path's registers at the ports, the ADC capture and the output register, stay at their edge
            foreach buffer_iterm [$inst getITerms] {
                set buffer_net [$buffer_iterm getNet]
                if {$buffer_net eq "NULL" || $buffer_net eq $net || [$buffer_net getSigType] ne "SIGNAL"} continue
                foreach other [$buffer_net getITerms] {
                    set register [$other getInst]
                    if {[unit_of $register] eq "u_sample_path" && [$register findITerm CLK] ne "NULL"} {
                        dict set fence_of_cell $register $fence
                    }
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [$inst isBlock] || [dict exists $fence_of_cell $inst]} continue
        if {[unit_of $inst] in {u_store u_sample_path}} {
            dict set fence_of_cell $inst $hub_fence
        }
    }
    # tree buffers from the loads up, so that a buffer that drives buffers sees where they went
    for {set pass 0} {$pass < 20} {incr pass} {
        set assigned 0
        foreach inst [$block getInsts] {
            if {[$inst isFixed] || [$inst isBlock] || [dict exists $fence_of_cell $inst] || [unit_of $inst] ne ""} continue
            set votes {}
            set waiting 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isOutputSignal]} continue
                    set fence [fence_of [$load getInst]]
                    if {$fence eq ""} {
                        incr waiting
                        continue
                    }
                    dict incr votes $fence
                }
            }
            if {$waiting && $pass < 19} continue
            if {![dict size $votes]} {
                set votes [dict create $hub_fence 1]
            }
            set best [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
            dict set fence_of_cell $inst $best
            incr assigned
        }
        if {!$assigned} break
    }

    set fence_regions {}
    set groups {}
    set index 0
    foreach {zones units} $unit_fences {
        set region [odb::dbRegion_create $block fence_$index]
        $region setRegionType INCLUSIVE
        foreach zone $zones {
            lassign [lmap value [dict get $geometry zones $zone] {ord::microns_to_dbu $value}] x0 y0 x1 y1
            odb::dbBox_create $region $x0 $y0 $x1 $y1
        }
        lappend groups [odb::dbGroup_create $region fence_${index}_cells]
        lappend fence_regions $region
        incr index
    }
    set members {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [$inst isBlock]} continue
        set fence [fence_of $inst]
        dict incr members $fence
        if {$fence ne "top"} {
            [lindex $groups $fence] addInst $inst
        }
    }
    set index 0
    foreach {zones units} $unit_fences {
        puts "fence $index: [dict get $members $index] cells in $zones"
        incr index
    }
    puts "outside the fences: [expr {[dict exists $members top] ? [dict get $members top] : 0}] cells"
}

# the placer counts every blockage into the fixed area of each fence, which the mouths' soft blockages then
# fill, and it takes a fence of several zones as their bounding box, which holds a mouth. so while the fences
# hold, the mouths' blockages give way to fixed decap cells, which the placer spreads cells around (it passes
# over filler cells). the zones that no unit needs are filled the same way, so that the unfenced cells stay
# in the free zones beside their neighbours
set mouth_boxes {}
set mouth_fillers {}
set filler_master [[ord::get_db] findMaster sky130_fd_sc_hd__decap_12]
set filler_width [$filler_master getWidth]
set filled_boxes {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] || ![llength $fence_regions]} continue
    set box [$blockage getBBox]
    set mouth [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend mouth_boxes $mouth
    lappend filled_boxes $mouth
    odb::dbBlockage_destroy $blockage
}
foreach zone [expr {[llength $fence_regions] ? $empty_zones : {}}] {
    lappend filled_boxes [lmap value [dict get $geometry zones $zone] {ord::microns_to_dbu $value}]
}
foreach filled $filled_boxes {
    lassign $filled x0 y0 x1 y1
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < $y0 || [$row_box yMax] > $y1 || [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} continue
        set x [expr {max($x0, [$row_box xMin])}]
        set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site_step - 1) / $site_step) * $site_step}]
        while {$x + $filler_width <= min($x1, [$row_box xMax])} {
            set filler [odb::dbInst_create $block $filler_master mouth_filler_[llength $mouth_fillers]]
            $filler setOrient [$row getOrient]
            $filler setLocation $x [$row_box yMin]
            $filler setPlacementStatus FIRM
            lappend mouth_fillers $filler
            set x [expr {$x + $filler_width}]
        }
    }
}
puts "fillers in the mouths and empty zones while fenced: [llength $mouth_fillers]"

# global placement
# the placer's own allowance for pin density would take the target past the 60% that the channels may hold
global_placement -timing_driven -routability_driven -density $place_density -disable_pin_density_adjust

# the fences go before the first repair, whose buffers belong to no group
foreach region $fence_regions {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

foreach filler $mouth_fillers {
    odb::dbInst_destroy $filler
}
foreach box $mouth_boxes {
    [odb::dbBlockage_create $block {*}$box] setSoft
}

# the macro pin cells may move again, by a few sites where repair resizes them and their row is legalized
foreach inst $pin_cells {
    $inst setPlacementStatus PLACED
}

# electrical repair
estimate_parasitics -placement
repair_design

# legalization
# conb_1 beside some cells breaks the npc spacing rule, so it keeps a site free on each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

if {[catch {detailed_placement} message]} {
    write_db $build_dir/place-failed.odb
    error $message
}
optimize_mirroring

# supplies of the new buffers
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/place.odb
