set source $::env(BREAK_SOURCE)
set target $::env(BREAK_TARGET)

read_db $source
set block [ord::get_db_block]

# the buffer at bank 0's csb0 pin, moved 200 um toward the core's centre
set inst [$block findInst u_store/u_bank_0.u_macro_csb0_buffer]
if {$inst eq "NULL"} {
    error "no buffer at bank 0's csb0 pin"
}
lassign [$inst getLocation] x y
set step [ord::microns_to_dbu 200.0]
set core [$block getCoreArea]
set x [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? $x + $step : $x - $step}]
$inst setPlacementStatus PLACED
$inst setLocation $x $y
puts "moved [$inst getName] to [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"

file mkdir [file dirname $target]
write_db $target
