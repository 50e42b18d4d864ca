set source $::env(BREAK_SOURCE)
set target $::env(BREAK_TARGET)

read_db $source
set block [ord::get_db_block]

# one short signal net gets a guide 1,500 um long on met3 beside its first guide
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} continue
    set guides [$net getGuides]
    if {![llength $guides]} continue
    set box [[lindex $guides 0] getBox]
    set layer [[[ord::get_db] getTech] findLayer met3]
    set length [ord::microns_to_dbu 1500.0]
    set core [$block getCoreArea]
    set x0 [expr {max([$core xMin], [$box xMin] - $length / 2)}]
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 [$box yMin] [expr {$x0 + $length}] [$box yMax]] 0
    puts "stretched [$net getName]"
    break
}

file mkdir [file dirname $target]
write_db $target
