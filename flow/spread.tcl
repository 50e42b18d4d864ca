source flow/load.tcl
source flow/backend_settings.tcl

# second global placement, without fences
# the fenced placement (flow/place.tcl) stops at an overflow of 0.194 and leaves the units packed in their
# zones: 637 bins of 13.8 um with 200 pins or more (scripts/pin_density.tcl), against 95 on run r13's
# placement, whose detailed route converged, and a detailed route that still had 19,710 violations after
# eight iterations (run r18). padding the dense cells, the routability mode inside the fences and taller
# channels all lengthened the wires until the first global route overflowed (runs r25, r30, r32 and r34).
# this stage places the design once more from the fenced positions, without fences; the units keep their fenced
# first placement only as far as density allows, as the plan's region table has it (a first placement of
# logic, with v1 and v2 taking the hub's overflow); check_floorplan holds the first placement to the zones. the
# macro pin cells on signal nets are locked, so that they stay within reach of their pins. the stage runs on four
# threads, the count that placed run r26
#
# every cell is padded by one site on its right, in global placement and in legalization, and the routability
# mode is left out. with the routability mode (runs r37 to r54) the placer's own congestion estimate counted
# 63 to 68% of its tiles over on every placement, release 1.0's RTL among them, and raised its target density
# from 0.58 to 0.65 (release 1.0's RTL) or 0.74 (run r53) while it inflated cells, so that where the units
# packed was left to chance. on the repaired RTL the carrier tracker filled 58% of h2 west's lower half from 500
# to 713 um (release 1.0's RTL: 45%) and the hub's west from 1,100 to 1,250 um held 57 to 70% (52%), 63 to 72%
# after the global route's repair (runs r53 to r55); run r54's first detailed route still had 7,560 violations
# after six iterations, 57% of them in h2 west. padded, the repaired RTL's second placement has 61 bins of 13.8
# um with 200 pins or more and none with 250 (run r53: 212 and 11; release 1.0's RTL: 75 and none), 50 to 54% in
# those areas, and 2,195,127 um of legalized wire (run r53: 2,485,122) (run r55). the padded cells fill 60.7% of
# the free area, so the target density is 0.66
#
# the tree stage (flow/cts.tcl) puts its hub inverters, the branch drivers of the near groups and their delay
# cells at the hub's centre and legalizes them there: on run r57's tree, 31 branch drivers, 30 delay cells and 4
# hub inverters landed among 398 timing-tracker cells in 75 by 50 um south-west of the centre, which went from
# 52.6% of the area at this stage to 82.8%, and run r56's first detailed route left 113 of its 168 violations
# there. a square of hub_room um at the centre is therefore kept free of cells here, and its blockage is removed
# before the database is written: the tree's 126 cells at the centre take about 2,500 um2, half the square
#
# the carrier NCO's two sine-table lookups synthesize to about 3,300 cells of random logic whose address nets fan
# out across the table; at this stage they fill h2 west under bank 0's data pins to 55 to 60% (x 50 to 550 um,
# y 975 to 1,125 um on run r59's second placement), as the rest of h2 is filled, and run r56's first detailed
# route left 55 violations among them after 21 iterations, its slowest iterations' last workers. during this
# placement the unit's footprint (the 5th to 95th percentile of its cells' positions in the fenced placement)
# therefore holds small hard blockages, one row tall, on every other row, that take sparse_share of its row
# area, so that the placer spreads the table's cells thinner; they are removed before legalization
set spread_padding 1
set spread_density 0.66
set hub_room 70.0
set sparse_unit u_carrier_nco
set sparse_share 0.15
set sparse_dot_width 2.76
read_db $build_dir/place.odb
set block [ord::get_db_block]
lassign [lindex [dict get [macro_regions $block] hub] 0] hub_x0 hub_y0 hub_x1 hub_y1
set hub_x [expr {($hub_x0 + $hub_x1) / 2.0}]
set hub_y [expr {($hub_y0 + $hub_y1) / 2.0}]
set half [expr {$hub_room / 2.0}]
set room [odb::dbBlockage_create $block [dbu [expr {$hub_x - $half}]] [dbu [expr {$hub_y - $half}]] \
    [dbu [expr {$hub_x + $half}]] [dbu [expr {$hub_y + $half}]]]
puts [format "second placement: %.0f by %.0f um kept free at the hub's centre (%.1f, %.1f)" $hub_room $hub_room $hub_x $hub_y]

# the sparse unit's footprint and its blockages, on the rows inside it
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {![string match $sparse_unit/* [$inst getName]]} continue
    lassign [cell_center $inst] x y
    lappend xs $x
    lappend ys $y
}
if {[llength $xs] < 100} {
    error "sparse unit $sparse_unit has [llength $xs] cells, too few to take a footprint from"
}
set xs [lsort -real $xs]
set ys [lsort -real $ys]
set low [expr {int(0.05 * [llength $xs])}]
set high [expr {int(0.95 * [llength $xs])}]
lassign [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]] sx0 sy0 sx1 sy1
set pitch [expr {$sparse_dot_width / $sparse_share / 2.0}]
set dots {}
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMin]] >= $sy0 && [um [$box yMax]] <= $sy1} {
        dict lappend row_boxes [$box yMin] $box
    }
}
set row_index 0
foreach y [lsort -integer [dict keys $row_boxes]] {
    incr row_index
    if {$row_index % 2} continue
    set offset [expr {($row_index / 2) % 2 ? $pitch / 2.0 : 0.0}]
    foreach box [dict get $row_boxes $y] {
        for {set x [expr {$sx0 + $offset}]} {$x + $sparse_dot_width <= $sx1} {set x [expr {$x + $pitch}]} {
            if {$x < [um [$box xMin]] || $x + $sparse_dot_width > [um [$box xMax]]} continue
            lappend dots [odb::dbBlockage_create $block [dbu $x] [$box yMin] [dbu [expr {$x + $sparse_dot_width}]] [$box yMax]]
        }
    }
}
puts [format "second placement: %s's footprint %.1f %.1f %.1f %.1f um holds %d blockages of %.2f um, %.0f%% of its rows on every other row" \
    $sparse_unit $sx0 $sy0 $sx1 $sy1 [llength $dots] $sparse_dot_width [expr {100.0 * $sparse_share}]]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set held {}
foreach macro [$block getInsts] {
    if {![$macro isBlock]} continue
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {[$inst isBlock] || [[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} continue
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        }
    }
}
puts "second placement: [llength $held] macro pin cells locked"
global_placement -skip_initial_place -density $spread_density -pad_right $spread_padding -disable_pin_density_adjust

foreach dot $dots {
    odb::dbBlockage_destroy $dot
}

# legalization, with the same padding, and the tie cells' free sites as in the first placement
set_placement_padding -global -right $spread_padding
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if {[catch {detailed_placement} message]} {
    write_db $build_dir/spread-failed.odb
    error $message
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
odb::dbBlockage_destroy $room

write_db $build_dir/spread.odb
