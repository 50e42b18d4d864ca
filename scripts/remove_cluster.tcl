source flow/backend.tcl

read_db $::env(BREAK_SOURCE)
set block [ord::get_db_block]
set regions [macro_regions $block]

# the hub cluster nearest the hub's centre
lassign [lindex [dict get $regions hub] 0] x0 y0 x1 y1
set center_x [expr {($x0 + $x1) / 2.0}]
set center_y [expr {($y0 + $y1) / 2.0}]
set best {}
set best_distance 1e30
foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}(\\d+)_tie$" [$inst getName] -> index]} continue
    lassign [cell_center $inst] x y
    set distance [expr {hypot($x - $center_x, $y - $center_y)}]
    if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
    }
}
set removed 0
foreach inst [$block getInsts] {
    if {[string match "$spare_prefix${best}_*" [$inst getName]]} {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 0
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "removed cluster $best ($removed cells)"
write_db $::env(BREAK_TARGET)
