# bad input of check_floorplan's layer rule: a copy of the design with one li1 wire segment, 2 um long, on
# the first signal net that has no wire, drawn from its first pin's cell
set source $::env(BREAK_SOURCE)
set target $::env(BREAK_TARGET)

read_db $source
set block [ord::get_db_block]
set li1 [[[ord::get_db] getTech] findLayer li1]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] < 2} continue
    lassign [[[lindex [$net getITerms] 0] getInst] getLocation] x y
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $li1 ROUTED
    $encoder addPoint $x $y
    $encoder addPoint [expr {$x + 2000}] $y
    $encoder end
    puts "li1 segment on [$net getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
    break
}

file mkdir [file dirname $target]
write_db $target
