set source $::env(BREAK_SOURCE)
set target $::env(BREAK_TARGET)

read_db $source
set block [ord::get_db_block]

# every cell of u_registers in the first placement, moved 200 um west, out of its zone v2M (115 um wide)
set step [ord::microns_to_dbu 200.0]
set moved 0
foreach inst [$block getInsts] {
    if {![string match u_registers/* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x - $step}] $y
    incr moved
}
if {!$moved} {
    error "no cell of u_registers"
}
puts "moved $moved cells of u_registers 200 um west"

file mkdir [file dirname $target]
write_db $target
