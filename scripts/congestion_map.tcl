source flow/load.tcl
source flow/backend_settings.tcl

# picture of global-route demand: for each tile, the tracks that the guides take on the horizontal layers and on
# the vertical layers, over the tracks there, the worse of the two coloured from blue (empty) over green and
# yellow to red (full) and white (over). macros are grey
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
# the tile is the global route's gcell, the most common short side of the guides
array set sides {}
set sampled 0
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set side [expr {min([$box dx], [$box dy])}]
        set sides($side) [expr {[info exists sides($side)] ? $sides($side) + 1 : 1}]
        incr sampled
    }
    if {$sampled > 20000} break
}
set tile 0
set most 0
foreach side [array names sides] {
    if {$sides($side) > $most} {
        set most $sides($side)
        set tile $side
    }
}
set die [$block getDieArea]
set columns [expr {([$die xMax] + $tile - 1) / $tile}]
set rows [expr {([$die yMax] + $tile - 1) / $tile}]
set adjustments [dict create {*}$layer_adjustments]

# capacity of a tile in each direction
set capacity {horizontal 0.0 vertical 0.0}
foreach name {met1 met2 met3 met4 met5} {
    set layer [$tech findLayer $name]
    set direction [string tolower [$layer getDirection]]
    set tracks [expr {double($tile) / [$layer getPitch] * (1.0 - [dict get $adjustments $name])}]
    dict set capacity $direction [expr {[dict get $capacity $direction] + $tracks}]
}

# demand: each guide that runs along its layer's direction takes one track on every tile that it covers. the
# guides of a single gcell, at pins and vias, are left out
array set demand {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set direction [string tolower [[$guide getLayer] getDirection]]
        set along [expr {$direction eq "horizontal" ? [$box dx] : [$box dy]}]
        set across [expr {$direction eq "horizontal" ? [$box dy] : [$box dx]}]
        if {$along < 2 * $across} continue
        for {set column [expr {[$box xMin] / $tile}]} {$column <= ([$box xMax] - 1) / $tile} {incr column} {
            for {set row [expr {[$box yMin] / $tile}]} {$row <= ([$box yMax] - 1) / $tile} {incr row} {
                set key $direction,$column,$row
                set demand($key) [expr {[info exists demand($key)] ? $demand($key) + 1 : 1}]
            }
        }
    }
}

# macros
array set macro {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    for {set column [expr {[$box xMin] / $tile}]} {$column < [$box xMax] / $tile} {incr column} {
        for {set row [expr {[$box yMin] / $tile}]} {$row < [$box yMax] / $tile} {incr row} {
            set macro($column,$row) 1
        }
    }
}

proc colour {ratio} {
    if {$ratio > 1.0} {
        return "255 255 255"
    }
    set stops {{0.0 20 20 120} {0.4 0 160 80} {0.7 230 220 0} {1.0 220 0 0}}
    for {set index 1} {$index < [llength $stops]} {incr index} {
        lassign [lindex $stops [expr {$index - 1}]] r0 red0 green0 blue0
        lassign [lindex $stops $index] r1 red1 green1 blue1
        if {$ratio <= $r1} {
            set t [expr {($ratio - $r0) / ($r1 - $r0)}]
            return [format "%d %d %d" [expr {int($red0 + $t * ($red1 - $red0))}] \
                [expr {int($green0 + $t * ($green1 - $green0))}] [expr {int($blue0 + $t * ($blue1 - $blue0))}]]
        }
    }
}

set file [open $::env(IMAGE_FILE) w]
puts $file "P3\n$columns $rows\n255"
set over 0
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line {}
    for {set column 0} {$column < $columns} {incr column} {
        set worst 0.0
        foreach direction {horizontal vertical} {
            set key $direction,$column,$row
            if {[info exists demand($key)]} {
                set worst [expr {max($worst, $demand($key) / [dict get $capacity $direction])}]
            }
        }
        if {$worst > 1.0} {
            incr over
        }
        if {[info exists macro($column,$row)] && $worst < 0.05} {
            lappend line "110 110 110"
        } else {
            lappend line [colour $worst]
        }
    }
    puts $file [join $line " "]
}
close $file
puts [format "congestion map: %d by %d gcells of %.2f um, %d over capacity" $columns $rows [um $tile] $over]
