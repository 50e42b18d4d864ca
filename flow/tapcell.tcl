source flow/load.tcl

read_db $build_dir/floorplan.odb

set block [ord::get_db_block]

tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# occupied sites
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
set occupied {}
foreach inst [$block getInsts] {
    if {[$inst isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc slot_is_free {intervals x0 x1} {
    foreach interval $intervals {
        lassign $interval used_x0 used_x1
        if {$x0 < $used_x1 && $x1 > $used_x0} {
            return 0
        }
    }
    return 1
}

# macro pin ties
# a tie that feeds a macro pin is fixed on the free site nearest that pin, which puts the ties of pins
# facing a routing strip into the strip rows
set padding [expr {2 * $site_step}]
set fixed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {$load ne $iterm} {
                lappend loads $load
            }
        }
    }
    if {[llength $loads] != 1 || ![[[lindex $loads 0] getInst] isBlock]} continue
    lassign [[lindex $loads 0] getAvgXY] found pin_x pin_y
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach entry $rows {
        lassign $entry row x0 y0 x1 y1
        set center_y [expr {($y0 + $y1) / 2}]
        set distance_y [expr {abs($center_y - $pin_y)}]
        if {[llength $best] && $distance_y >= [lindex $best 0]} continue
        set x [expr {$x0 + $padding + (max(0, $pin_x - $width / 2 - $x0 - $padding) / $site_step) * $site_step}]
        set x [expr {min($x, $x1 - $width - $padding)}]
        if {$x < $x0 + $padding} continue
        set intervals [expr {[dict exists $occupied $y0] ? [dict get $occupied $y0] : {}}]
        for {set step 0} {$step < 40} {incr step} {
            set shift [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site_step}]
            set try_x [expr {$x + $shift}]
            if {$try_x < $x0 + $padding || $try_x + $width + $padding > $x1} continue
            if {[slot_is_free $intervals [expr {$try_x - $padding}] [expr {$try_x + $width + $padding}]]} {
                set distance [expr {$distance_y + abs($try_x + $width / 2 - $pin_x)}]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance $row $try_x $y0]
                }
                break
            }
        }
    }
    if {![llength $best]} {
        error "no free site for tie [$inst getName]"
    }
    lassign $best distance row x y
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend occupied $y [list $x [expr {$x + $width}]]
    incr fixed
}
puts "macro pin ties: $fixed fixed"

write_db $build_dir/tapcell.odb
