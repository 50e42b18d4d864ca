# global-route guides that the flow changes before detailed routing

# clock guides above the leaves
# the global router does not hold the clock nets to their layers (set_routing_layers -clock met3-met5): the
# clock-first route of run r40's tree gave the nets above the leaves 9,101 um of met2 and 5,916 um of met1 guides,
# and clock_branch_h1_east_3 ran 200 um of met2 down the hub's centre, which left its 16 loads at 0.797 ns of slew
# at ss in run r43. each planar met1 or met2 guide of such a net that spans more than two gcells is raised to met3
# or met4, the layer of the same direction that the clock may use; the gcells at its two ends keep the old layer
# and get the layer between, so that the stack still joins whatever the segment joined (run r44)
proc raise_clock_guides {block} {
    set tech [[ord::get_db] getTech]
    set raised {met1 {met3 met2} met2 {met4 met3}}
    set segments 0
    set nets 0
    set length 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ([is_scan_flop [$iterm getInst]] || [[$iterm getInst] isBlock])} {
                set leaf 1
            }
        }
        if {$leaf} continue
        set guides [$net getGuides]
        set gcell 1e12
        foreach guide $guides {
            set box [$guide getBox]
            set gcell [expr {min($gcell, [$box dx], [$box dy])}]
        }
        set touched 0
        foreach guide $guides {
            set layer [[$guide getLayer] getName]
            if {![dict exists $raised $layer] || [[$guide getViaLayer] getName] ne $layer} continue
            set box [$guide getBox]
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            set span [expr {max($x1 - $x0, $y1 - $y0)}]
            if {$span <= 2 * $gcell} continue
            lassign [dict get $raised $layer] target between
            odb::dbGuide_destroy $guide
            odb::dbGuide_create $net [$tech findLayer $target] [$tech findLayer $target] [odb::new_Rect $x0 $y0 $x1 $y1] 0
            if {$x1 - $x0 > $y1 - $y0} {
                set ends [list [list $x0 $y0 [expr {$x0 + $gcell}] $y1] [list [expr {$x1 - $gcell}] $y0 $x1 $y1]]
            } else {
                set ends [list [list $x0 $y0 $x1 [expr {$y0 + $gcell}]] [list $x0 [expr {$y1 - $gcell}] $x1 $y1]]
            }
            foreach end $ends {
                odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $between] [odb::new_Rect {*}$end] 0
                odb::dbGuide_create $net [$tech findLayer $between] [$tech findLayer $target] [odb::new_Rect {*}$end] 0
            }
            incr segments
            set length [expr {$length + $span}]
            set touched 1
        }
        incr nets $touched
    }
    return [list $segments $nets [expr {$length / 1000.0}]]
}

# guides of a detour straightened. the global router sends some nets between v2 and h2 round the die through the
# routing strips, which carry only the macros' tie and clock nets, since its count of v2's and h2's tracks near
# mouth4 is full: run r45's global route held 17 nets over twice their pins' half-perimeter plus 100 um, among
# them u_remodulator/net15274 (1,842 um of guides for pins 833 um apart). the repair rounds' and the ECO's
# incremental routes do the same with the nets that they route again: run r45's ECO routed its repeater net
# u_remodulator/net15621 over 2,047 um for pins 366 um apart, north up v2 to the north strip, along it and the
# east strip and back west along h2, and left its sinks at 0.87 ns of slew. a net whose guides are longer than
# detour_factor times its pins' half-perimeter plus detour_allowance gets new guides instead: from its driver to
# each sink, the shortest L or Z whose legs stay in the channels between the macros (off the macros and off the
# routing strips), a corridor of three gcells on met2 to met4 along each leg, and every layer from li1 to met4 at
# its pins and corners, so that the detailed router finds its own tracks there (run r46). a net for which no such
# path exists keeps its guides. returns the nets changed and their guides' length before, in microns
set detour_factor 2.0
set detour_allowance 100.0
proc guide_length {net gcell} {
    set length 0
    foreach guide [$net getGuides] {
        if {[$guide getLayer] ne [$guide getViaLayer]} continue
        set box [$guide getBox]
        set length [expr {$length + max([$box dx], [$box dy]) - $gcell}]
    }
    return $length
}

proc channel_boxes {block} {
    # the macro grid's extent and the macros, in dbu
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    set macros {}
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} continue
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    return [list [list $x0 $y0 $x1 $y1] $macros]
}

# does the segment from a to b (axis-parallel, dbu) stay inside the grid's extent and off every macro
proc leg_clear {a b grid macros} {
    lassign $a ax ay
    lassign $b bx by
    set lx [expr {min($ax, $bx)}]
    set hx [expr {max($ax, $bx)}]
    set ly [expr {min($ay, $by)}]
    set hy [expr {max($ay, $by)}]
    lassign $grid gx0 gy0 gx1 gy1
    if {$lx < $gx0 || $hx > $gx1 || $ly < $gy0 || $hy > $gy1} {
        return 0
    }
    foreach box $macros {
        lassign $box mx0 my0 mx1 my1
        if {$hx >= $mx0 && $lx <= $mx1 && $hy >= $my0 && $ly <= $my1} {
            return 0
        }
    }
    return 1
}

# the cheapest clear path from a to b: the two Ls, then Zs whose middle leg runs along a lane of a channel. the
# lanes lie three gcells apart across each channel between two macros, keeping two gcells clear of the macros'
# edges, and a lane costs lane_penalty gcells more for each straightened leg that already runs along it
# (lane_load, keyed by axis and coordinate). with the middle legs on the channel's centre line alone, run r54's
# 145 straightened nets shared one corridor of three gcells in v1, where the first detailed route still had 952 of
# its 7,560 violations after six iterations, on x from 750 to 780 um. returns the path and the lane that it takes
set lane_penalty 3
proc channel_path {a b grid macros gcell lane_load} {
    global lane_penalty
    lassign $a ax ay
    lassign $b bx by
    set candidates [list [list {} [list $a [list $ax $by] $b]] [list {} [list $a [list $bx $ay] $b]]]
    # lanes across the gaps between the macros' rows and columns
    set step [expr {3 * $gcell}]
    set lanes {}
    foreach box $macros {
        lassign $box mx0 my0 mx1 my1
        foreach other $macros {
            lassign $other ox0 oy0 ox1 oy1
            if {$ox0 > $mx1 && $oy0 < $my1 && $oy1 > $my0} {
                lappend lanes {*}[channel_lanes x $mx1 $ox0 $step $gcell]
            }
            if {$oy0 > $my1 && $ox0 < $mx1 && $ox1 > $mx0} {
                lappend lanes {*}[channel_lanes y $my1 $oy0 $step $gcell]
            }
        }
    }
    foreach lane [lsort -unique $lanes] {
        lassign $lane axis position
        if {$axis eq "y"} {
            lappend candidates [list $lane [list $a [list $ax $position] [list $bx $position] $b]]
        } else {
            lappend candidates [list $lane [list $a [list $position $ay] [list $position $by] $b]]
        }
    }
    set best {}
    set best_lane {}
    set best_cost 1e30
    foreach candidate $candidates {
        lassign $candidate lane path
        set length 0
        set clear 1
        for {set i 1} {$i < [llength $path]} {incr i} {
            set p [lindex $path [expr {$i - 1}]]
            set q [lindex $path $i]
            if {![leg_clear $p $q $grid $macros]} {
                set clear 0
                break
            }
            set length [expr {$length + abs([lindex $p 0] - [lindex $q 0]) + abs([lindex $p 1] - [lindex $q 1])}]
        }
        if {!$clear} continue
        set cost $length
        if {$lane ne "" && [dict exists $lane_load $lane]} {
            set cost [expr {$cost + $lane_penalty * $gcell * [dict get $lane_load $lane]}]
        }
        if {$cost < $best_cost} {
            set best $path
            set best_lane $lane
            set best_cost $cost
        }
    }
    return [list $best $best_lane]
}

# lanes of one channel from low to high (dbu): its centre line and lines step apart on either side, at least two
# gcells from both edges. a channel too narrow for that keeps its centre line alone
proc channel_lanes {axis low high step gcell} {
    set centre [expr {($low + $high) / 2}]
    set lanes [list [list $axis $centre]]
    for {set k 1} {1} {incr k} {
        set offset [expr {$k * $step}]
        if {$centre - $offset < $low + 2 * $gcell || $centre + $offset > $high - 2 * $gcell} break
        lappend lanes [list $axis [expr {$centre - $offset}]] [list $axis [expr {$centre + $offset}]]
    }
    return $lanes
}

# the rectangle of gcells g0..g1 by h0..h1, inside the die
proc gcell_rect {g0 g1 h0 h1 gcell ox oy die_x1 die_y1} {
    return [odb::new_Rect [expr {max($ox, $ox + $g0 * $gcell)}] [expr {max($oy, $oy + $h0 * $gcell)}] \
        [expr {min($die_x1, $ox + ($g1 + 1) * $gcell)}] [expr {min($die_y1, $oy + ($h1 + 1) * $gcell)}]]
}

proc is_detour {net gcell} {
    global detour_factor detour_allowance
    if {[$net getSigType] in {CLOCK POWER GROUND} || [$net isSpecial] || ![llength [$net getGuides]]} {
        return 0
    }
    set box [$net getTermBBox]
    return [expr {[guide_length $net $gcell] > $detour_factor * ([$box dx] + [$box dy]) + $detour_allowance * [ord::microns_to_dbu 1]}]
}

proc gcell_size {block} {
    set grid_x [[$block getGCellGrid] getGridX]
    return [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
}

# nets of the first global route that went round the die. repair on that route's parasitics buffered one of them
# along its detour in run r48 (eleven wire buffers out to the core's east edge and back, for pins 241 um apart,
# which still missed setup once the net had been straightened), so they are held from repair at the global route
# and left to the repair rounds after detailed routing, which see the straightened route
proc detour_nets {block} {
    set gcell [gcell_size $block]
    set nets {}
    foreach net [$block getNets] {
        if {[is_detour $net $gcell]} {
            lappend nets $net
        }
    }
    return $nets
}

proc straighten_detours {nets} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid_x [[$block getGCellGrid] getGridX]
    set grid_y [[$block getGCellGrid] getGridY]
    set gcell [gcell_size $block]
    set origin_x [lindex $grid_x 0]
    set origin_y [lindex $grid_y 0]
    set die [$block getDieArea]
    lassign [channel_boxes $block] grid macros
    set corridor_layers {met2 met3 met4}
    set stack {li1 met1 met2 met3 met4}
    set changed {}
    set before_total 0
    set lane_load {}
    foreach net $nets {
        if {![is_detour $net $gcell]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set box [$net getTermBBox]
        set hpwl [expr {[$box dx] + [$box dy]}]
        set length [guide_length $net $gcell]
        lassign [$driver getAvgXY] found dx dy
        if {!$found} continue
        set paths {}
        set lanes {}
        set pins [list [list $dx $dy]]
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} continue
            lassign [$iterm getAvgXY] found sx sy
            if {!$found} {
                set paths {}
                break
            }
            lappend pins [list $sx $sy]
            lassign [channel_path [list $dx $dy] [list $sx $sy] $grid $macros $gcell $lane_load] path lane
            if {![llength $path]} {
                set paths {}
                break
            }
            lappend paths $path
            if {$lane ne ""} {
                lappend lanes $lane
            }
        }
        if {![llength $paths]} {
            puts "detour of [$net getName] kept: no clear path through the channels"
            continue
        }
        # gcell boxes, as {x0 y0 x1 y1} in gcell indices
        set corridor {}
        set ends {}
        foreach path $paths {
            for {set i 1} {$i < [llength $path]} {incr i} {
                lassign [lindex $path [expr {$i - 1}]] px py
                lassign [lindex $path $i] qx qy
                set gx0 [expr {int((min($px, $qx) - $origin_x)) / $gcell}]
                set gy0 [expr {int((min($py, $qy) - $origin_y)) / $gcell}]
                set gx1 [expr {int((max($px, $qx) - $origin_x)) / $gcell}]
                set gy1 [expr {int((max($py, $qy) - $origin_y)) / $gcell}]
                lappend corridor [list [expr {$gx0 - 1}] [expr {$gy0 - 1}] [expr {$gx1 + 1}] [expr {$gy1 + 1}]]
                lappend ends [list $gx0 $gy0] [list $gx1 $gy1]
            }
        }
        foreach pin $pins {
            lassign $pin px py
            lappend ends [list [expr {int(($px - $origin_x)) / $gcell}] [expr {int(($py - $origin_y)) / $gcell}]]
        }
        set before_total [expr {$before_total + $length}]
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        set die_x1 [$die xMax]
        set die_y1 [$die yMax]
        foreach rect $corridor {
            lassign $rect g0 h0 g1 h1
            foreach layer $corridor_layers {
                set tech_layer [$tech findLayer $layer]
                odb::dbGuide_create $net $tech_layer $tech_layer [gcell_rect $g0 $g1 $h0 $h1 $gcell $origin_x $origin_y $die_x1 $die_y1] 0
            }
        }
        foreach end [lsort -unique $ends] {
            lassign $end g h
            set rect [gcell_rect $g $g $h $h $gcell $origin_x $origin_y $die_x1 $die_y1]
            odb::dbGuide_create $net [$tech findLayer met1] [$tech findLayer met1] $rect 0
            for {set i 1} {$i < [llength $stack]} {incr i} {
                odb::dbGuide_create $net [$tech findLayer [lindex $stack [expr {$i - 1}]]] [$tech findLayer [lindex $stack $i]] $rect 0
            }
        }
        foreach lane [lsort -unique $lanes] {
            dict incr lane_load $lane
        }
        lappend changed $net
        puts [format "detour straightened: %s, %d sinks, pins %.0f um apart, guides %.0f um before" [$net getName] \
            [expr {[llength $pins] - 1}] [um $hpwl] [um $length]]
    }
    return [list $changed [um $before_total]]
}
