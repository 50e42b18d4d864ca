set source $::env(BREAK_SOURCE)
set target $::env(BREAK_TARGET)

read_db $source
set block [ord::get_db_block]

# bank 0, flipped about its horizontal axis in place
foreach inst [$block getInsts] {
    if {[$inst isBlock] && [regexp {u_bank_0\M} [$inst getName]]} {
        set flipped [dict get {R0 MX MX R0 MY R180 R180 MY} [$inst getOrient]]
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient $flipped
        $inst setLocation $x $y
        set box [$inst getBBox]
        $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
        $inst setPlacementStatus LOCKED
        puts "flipped [$inst getName] to $flipped"
    }
}

file mkdir [file dirname $target]
write_db $target
