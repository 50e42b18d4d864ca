source flow/backend.tcl

read_db $place_db
set db [ord::get_db]
set block [ord::get_db_block]

# placeable part of each region, from the rows that the floorplan cut around the macro halos. rows that cross
# only part of a region, such as those of a crossing channel beside a halo, do not widen it
set regions [macro_regions $block]
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc placeable_box {box row_boxes} {
    lassign $box x0 y0 x1 y1
    set found {}
    foreach row $row_boxes {
        lassign $row rx0 ry0 rx1 ry1
        set cx0 [expr {max($x0, $rx0)}]
        set cy0 [expr {max($y0, $ry0)}]
        set cx1 [expr {min($x1, $rx1)}]
        set cy1 [expr {min($y1, $ry1)}]
        if {$cx1 - $cx0 < 0.5 * ($x1 - $x0) || $cy1 - $cy0 < 1.0} continue
        if {![llength $found]} {
            set found [list $cx0 $cy0 $cx1 $cy1]
        } else {
            lassign $found fx0 fy0 fx1 fy1
            set found [list [expr {min($fx0, $cx0)}] [expr {min($fy0, $cy0)}] [expr {max($fx1, $cx1)}] [expr {max($fy1, $cy1)}]]
        }
    }
    return $found
}

# grid points
# each placeable box gets the grid with the fewest points whose cells' half diagonal stays within the reach.
# the reach starts below the 75 um rule, leaving room for legalization and the spread of a cluster, and
# shrinks until the clusters make up the planned share of the cell area
set cluster_area 0.0
foreach {kind name count} $spare_cells {
    set master [$db findMaster $name]
    set cluster_area [expr {$cluster_area + $count * [um [$master getWidth]] * [um [$master getHeight]]}]
}
set logic_area 0.0
foreach inst [$block getInsts] {
    if {[is_logic_cell $inst]} {
        set logic_area [expr {$logic_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
}
set needed [expr {int(ceil($spare_share * $logic_area / ((1.0 - $spare_share) * $cluster_area)))}]

proc grid_points {regions row_boxes reach} {
    set points {}
    dict for {name boxes} $regions {
        foreach box $boxes {
            set usable [placeable_box $box $row_boxes]
            if {![llength $usable]} continue
            lassign $usable x0 y0 x1 y1
            set width [expr {$x1 - $x0}]
            set height [expr {$y1 - $y0}]
            set best {}
            for {set ny 1} {$ny <= 40} {incr ny} {
                set half_y [expr {$height / (2.0 * $ny)}]
                if {$half_y >= $reach} continue
                set nx [expr {max(1, int(ceil($width / (2.0 * sqrt($reach ** 2 - $half_y ** 2)))))}]
                if {![llength $best] || $nx * $ny < [lindex $best 0] * [lindex $best 1]} {
                    set best [list $nx $ny]
                }
            }
            lassign $best nx ny
            for {set i 0} {$i < $nx} {incr i} {
                for {set j 0} {$j < $ny} {incr j} {
                    lappend points [list $name [expr {$x0 + ($i + 0.5) * $width / $nx}] [expr {$y0 + ($j + 0.5) * $height / $ny}]]
                }
            }
        }
    }
    return $points
}
# cells outside the grid's reach, such as macro pin ties in the routing strips, get a cluster of their own
# so do the pins, taken to the edge of the rows, since scan stitching adds buffers beside them later
set logic_centers {}
foreach inst [$block getInsts] {
    if {[is_logic_cell $inst]} {
        lappend logic_centers [cell_center $inst]
    }
}
set rows_x0 [tcl::mathfunc::min {*}[lmap row $row_boxes {lindex $row 0}]]
set rows_y0 [tcl::mathfunc::min {*}[lmap row $row_boxes {lindex $row 1}]]
set rows_x1 [tcl::mathfunc::max {*}[lmap row $row_boxes {lindex $row 2}]]
set rows_y1 [tcl::mathfunc::max {*}[lmap row $row_boxes {lindex $row 3}]]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {min(max([um [$box xMin]], $rows_x0 + 2.0), $rows_x1 - 2.0)}]
            set y [expr {min(max([um [$box yMin]], $rows_y0 + 2.0), $rows_y1 - 2.0)}]
            lappend logic_centers [list $x $y]
        }
    }
}
proc cover_points {regions logic_centers points reach} {
    set bin [expr {2.0 * $reach}]
    set bins {}
    foreach point $points {
        lassign $point name x y
        dict lappend bins [expr {int($x / $bin)}],[expr {int($y / $bin)}] [list $x $y]
    }
    set added {}
    foreach center [lsort -real -index 0 $logic_centers] {
        lassign $center x y
        set bx [expr {int($x / $bin)}]
        set by [expr {int($y / $bin)}]
        set covered 0
        for {set i -1} {$i <= 1 && !$covered} {incr i} {
            for {set j -1} {$j <= 1 && !$covered} {incr j} {
                set key [expr {$bx + $i}],[expr {$by + $j}]
                if {![dict exists $bins $key]} continue
                foreach point [dict get $bins $key] {
                    if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $reach} {
                        set covered 1
                        break
                    }
                }
            }
        }
        if {$covered} continue
        lappend added [list [region_of $regions $x $y] $x $y]
        dict lappend bins $bx,$by [list $x $y]
    }
    return $added
}

set reach $spare_reach
while 1 {
    set points [grid_points $regions $row_boxes $reach]
    set points [concat $points [cover_points $regions $logic_centers $points $reach]]
    if {[llength $points] + 4 >= $needed || $reach <= 30.0} break
    set reach [expr {$reach - 1.0}]
}
set counts {}
foreach point $points {
    dict incr counts [lindex $point 0]
}
puts [format "spare grid: reach %.0f um, %d clusters (%s)" $reach [llength $points] $counts]

# extra clusters
# the output registers and the template write strobe are where the respin's changes land, so each gets two
# clusters beside it on top of the grid
proc register_behind {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            return $inst
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return {}
        }
        set net [$input getNet]
    }
    return {}
}
set output_registers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^out_} [$bterm getName]]} continue
    set register [register_behind [$bterm getNet]]
    if {$register ne ""} {
        lappend output_registers $register
    }
}
set write_strobes {}
foreach inst [$block getInsts] {
    if {[regexp {u_template_updater/upd_write_valid} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        lappend write_strobes $inst
    }
}
if {![llength $output_registers] || ![llength $write_strobes]} {
    error "output registers ([llength $output_registers]) or template write strobe ([llength $write_strobes]) not found"
}
foreach {label group} [list output $output_registers write_strobe $write_strobes] {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $group {
        lassign [cell_center $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    foreach offset {-20.0 20.0} {
        lappend points [list $label [expr {$x + $offset}] $y]
    }
    puts [format "spare extra %s: beside %d registers at %.1f %.1f" $label [llength $group] $x $y]
}

# nets that the spare flops join
# each spare flop takes the clock and scan enable of the nearest ungated adc_clk flop, so it sits on an
# existing leaf. its scan input stays open until the chains are stitched
set ungated {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [lindex [clock_root [$inst findITerm CLK]] 0] ne "adc_clk"} continue
    set driver_is_gate 0
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] && [string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
            set driver_is_gate 1
        }
    }
    if {$driver_is_gate} continue
    lappend ungated [list {*}[cell_center $inst] $inst]
}
proc nearest_flop {flops x y} {
    set best {}
    set best_distance 1e30
    foreach entry $flops {
        lassign $entry fx fy inst
        set distance [expr {($fx - $x) ** 2 + ($fy - $y) ** 2}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $inst
        }
    }
    return $best
}

# clusters
# two rows of cells centred on the grid point, which the legalizer then moves apart from their neighbours
set masters {}
foreach {kind name count} $spare_cells {
    dict set masters $kind [$db findMaster $name]
}
set tie_master [$db findMaster $spare_tie]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
proc row_at {block y} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y >= [um [$box yMin]] && $y < [um [$box yMax]]} {
            return $row
        }
    }
    return {}
}

set gates {}
set ties {}
set tie_nets {}
set cluster 0
foreach point $points {
    lassign $point name x y
    set prefix $spare_prefix$cluster
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    lappend ties $tie
    lappend tie_nets $low $high
    set lower {}
    set upper [list $tie]
    foreach {kind name count} $spare_cells {
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $block [dict get $masters $kind] ${prefix}_${kind}_$n]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                switch -- [$mterm getName] {
                    RESET_B { $iterm connect $high }
                    CLK { $iterm connect [[[nearest_flop $ungated $x $y] findITerm CLK] getNet] }
                    SCE { $iterm connect [[[nearest_flop $ungated $x $y] findITerm SCE] getNet] }
                    SCD { }
                    default { $iterm connect $low }
                }
            }
            if {$kind eq "flop"} {
                lappend [expr {$n == 0 ? "lower" : "upper"}] $inst
            } else {
                lappend gates $inst
                lappend [expr {[llength $lower] <= [llength $upper] ? "lower" : "upper"}] $inst
            }
        }
    }
    set row [row_at $block $y]
    if {$row eq ""} {
        error "no row at spare point $name [format %.1f,%.1f $x $y]"
    }
    set base_y [um [[$row getBBox] yMin]]
    foreach line [list $lower $upper] offset {0 1} {
        set width 0.0
        foreach inst $line {
            set width [expr {$width + [um [[$inst getMaster] getWidth]] + 2 * $site_width}]
        }
        set cursor [expr {round(($x - $width / 2.0) / $site_width) * $site_width}]
        set line_y [expr {$base_y + $offset * $row_height}]
        set line_row [row_at $block [expr {$line_y + 0.1}]]
        foreach inst $line {
            $inst setOrient [expr {$line_row ne "" ? [$line_row getOrient] : [$row getOrient]}]
            $inst setLocation [dbu [expr {$cursor + $site_width}]] [dbu $line_y]
            $inst setPlacementStatus PLACED
            set cursor [expr {$cursor + [um [[$inst getMaster] getWidth]] + 2 * $site_width}]
        }
    }
    incr cluster
}
puts "spare clusters: $cluster"

# gates and ties stay as they are through repair, while the flops stay free for the tree builder
global_connect
foreach inst [concat $gates $ties] {
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

# legalization
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if {[catch {detailed_placement} message]} {
    write_db $backend_dir/spares-failed.odb
    error $message
}

# the clusters in the routing strips serve the ties there and stay locked in place, while the cells that the
# first legalization pushed into the strips go back to the channels
set locked 0
foreach inst [$block getInsts] {
    if {![string match $spare_prefix* [$inst getName]]} continue
    if {[region_of $regions {*}[cell_center $inst]] eq "strip"} {
        $inst setPlacementStatus LOCKED
        incr locked
    }
}
puts "spare cells locked in the routing strips: $locked"
legalize
check_placement

# share of cell area
set spare_area 0.0
set logic_area 0.0
foreach inst [$block getInsts] {
    if {![is_logic_cell $inst]} continue
    set area [expr {[um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    set logic_area [expr {$logic_area + $area}]
    if {[string match $spare_prefix* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    }
}
puts [format "spare area %.0f um2 of %.0f um2 cell area (%.2f%%)" $spare_area $logic_area [expr {100.0 * $spare_area / $logic_area}]]

write_db $backend_dir/spares.odb
