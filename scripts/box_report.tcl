# cells and nets of one box of a placed or routed database: the standard-cell area over the box's row area
# outside macros, the cells and their area by unit (the first level of the instance name), the pins, and the
# signal nets with a pin in the box, counted as wholly inside it or reaching out of it, with the nets whose pins
# all lie outside but whose pin box covers it. a report for reading a spot of the layout, not a check: it has no
# limit and passes nothing.
#   CHECK_DB=build/flow/spread.odb BOX="225 1050 325 1125" openroad -no_init -exit scripts/box_report.tcl
foreach name {CHECK_DB BOX} {
    if {![info exists ::env($name)]} {
        puts "box_report: $name is not set"
        exit 1
    }
}
if {![file exists $::env(CHECK_DB)]} {
    puts "box_report: no database at $::env(CHECK_DB)"
    exit 1
}
if {[llength $::env(BOX)] != 4} {
    puts "box_report: BOX must hold four numbers in um, x0 y0 x1 y1"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
lassign [lmap value $::env(BOX) {ord::microns_to_dbu $value}] bx0 by0 bx1 by1

proc overlap {a0 a1 b0 b1} {
    return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}

# row area of the box outside macros
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set dx [overlap $bx0 $bx1 [$box xMin] [$box xMax]]
    set dy [overlap $by0 $by1 [$box yMin] [$box yMax]]
    set row_area [expr {$row_area + double($dx) * $dy}]
}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    set row_area [expr {$row_area - double([overlap $bx0 $bx1 [$box xMin] [$box xMax]]) * [overlap $by0 $by1 [$box yMin] [$box yMax]]}]
}
if {$row_area <= 0} {
    puts "box_report: the box holds no row area"
    exit 1
}

array set unit_area {}
array set unit_count {}
set cell_area 0.0
set pins 0
set inside_insts {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} continue
    set box [$inst getBBox]
    set part [expr {double([overlap $bx0 $bx1 [$box xMin] [$box xMax]]) * [overlap $by0 $by1 [$box yMin] [$box yMax]]}]
    if {$part <= 0} continue
    set cell_area [expr {$cell_area + $part}]
    set name [$inst getName]
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : [regsub {_[0-9_]+$} $name {}]}]
    set unit_area($unit) [expr {[info exists unit_area($unit)] ? $unit_area($unit) + $part : $part}]
    set unit_count($unit) [expr {[info exists unit_count($unit)] ? $unit_count($unit) + 1 : 1}]
    lassign [$inst getLocation] x y
    if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
        incr pins [llength [$inst getITerms]]
    }
}
set um2 [expr {double([ord::microns_to_dbu 1.0]) ** 2}]
puts [format "box %s: row area %.0f um2, cell area %.0f um2 (%.1f%%), %d cell pins" $::env(BOX) \
    [expr {$row_area / $um2}] [expr {$cell_area / $um2}] [expr {100.0 * $cell_area / $row_area}] $pins]
foreach unit [lsort [array names unit_area]] {
    lappend units [list $unit $unit_area($unit) $unit_count($unit)]
}
foreach entry [lsort -real -decreasing -index 1 $units] {
    lassign $entry unit area count
    puts [format "  %-40s %6d cells %8.0f um2 %5.1f%% of the box's cell area" $unit $count [expr {$area / $um2}] \
        [expr {100.0 * $area / $cell_area}]]
}

# signal nets by where their pins lie
set inside 0
set reaching 0
set across 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set in 0
    set out 0
    set nx0 {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
            incr in
        } else {
            incr out
        }
        if {$nx0 eq ""} {
            lassign [list $x $y $x $y] nx0 ny0 nx1 ny1
        } else {
            set nx0 [expr {min($nx0, $x)}]
            set ny0 [expr {min($ny0, $y)}]
            set nx1 [expr {max($nx1, $x)}]
            set ny1 [expr {max($ny1, $y)}]
        }
    }
    if {$in && !$out} {
        incr inside
    } elseif {$in} {
        incr reaching
    } elseif {$nx0 ne "" && (($nx0 <= $bx0 && $nx1 >= $bx1 && $ny0 < $by1 && $ny1 > $by0)
            || ($ny0 <= $by0 && $ny1 >= $by1 && $nx0 < $bx1 && $nx1 > $bx0))} {
        incr across
    }
}
puts "signal nets: $inside wholly inside, $reaching reaching out, $across with every pin outside and a pin box across the box"
