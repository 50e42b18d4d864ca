# bad input of check_landings: a copy of the database with the first landing whose li1 enclosure lies inside
# its pin moved to the right until the enclosure overhangs the pin by one manufacturing grid
source flow/eco_landings.tcl
set source $::env(BREAK_SOURCE)
set target $::env(BREAK_TARGET)

read_db $source
set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set moved 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set paths [wire_paths [$net getWire]]
    for {set index 0} {$index < [llength $paths] && !$moved} {incr index} {
        set landing [path_landing [lindex $paths $index]]
        if {![llength $landing]} continue
        lassign $landing x y via
        foreach iterm [$net getITerms] {
            set rects [pin_rects $iterm]
            if {![point_in_rects $x $y $rects] || ![inside_rects [via_li1_box $via $x $y] $rects]} continue
            set shift $grid
            while {[inside_rects [via_li1_box $via [expr {$x + $shift}] $y] $rects]} {
                incr shift $grid
            }
            lset paths $index 1 [list point [expr {$x + $shift}] $y]
            write_paths [$net getWire] $paths
            puts "moved landing of [$net getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] by $shift nm"
            set moved 1
            break
        }
    }
    if {$moved} break
}
if {!$moved} {
    error "no landing inside its pin was found"
}

file mkdir [file dirname $target]
write_db $target
