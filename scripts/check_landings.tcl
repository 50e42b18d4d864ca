# li1 drawn by the wiring of a revised database against its reference: the li1 enclosures of the L1M1 landings
# must be the same, and the only li1 wire a patch that repeats a reference landing's enclosure
source flow/eco_landings.tcl

read_db $::env(REFERENCE_DB)
set block [ord::get_db_block]
record_landings $block
set pins_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
}
puts "reference $::env(REFERENCE_DB): [dict size $landings_before] landings"

# the revised database is held beside the reference, whose cells stand where the revised ones do
set revised [odb::dbDatabase_create]
odb::read_db $revised $::env(CHECK_DB)
set revised_block [[$revised getChip] getBlock]
set nets {}
set wires 0
foreach net [$revised_block getNets] {
    if {[$net isSpecial]} continue
    lappend nets $net
    if {[$net getWire] eq "NULL"} continue
    foreach path [wire_paths [$net getWire]] {
        if {[[lindex $path 0 1] getName] ne "li1" || [llength [path_landing $path]]} continue
        set patch [path_patch $path]
        if {![llength $patch] || ![kept_enclosure $patch]} {
            incr wires
            puts "li1 wire on [$net getName]"
        }
    }
}
puts "revised $::env(CHECK_DB): [llength $nets] signal nets"

set changes [landing_changes $nets]
foreach change $changes {
    puts "li1 enclosure differs: $change"
}
if {[llength $changes] || $wires} {
    puts "MISS  li1 of the landings: [llength $changes] enclosures differ from the reference, $wires li1 wires"
    exit 1
}
puts "ok    li1 of the landings: every enclosure as in the reference, no li1 wire but kept enclosures"
