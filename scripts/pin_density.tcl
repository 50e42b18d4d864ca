# pin density of a placed database: the pins of the standard cells (every pin, supplies included) counted in
# bins of 13.8 um by the origin of their cell, and the number of bins in each band. a report for comparing
# placements, not a check: it has no limit and passes nothing.
#   CHECK_DB=build/flow/place.odb openroad -no_init -exit scripts/pin_density.tcl
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "pin_density: no database in CHECK_DB"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set step [ord::microns_to_dbu 13.8]
array set bins {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} continue
    set pins [llength [$inst getITerms]]
    if {!$pins} continue
    lassign [$inst getLocation] x y
    set key "[expr {$x / $step}],[expr {$y / $step}]"
    if {[info exists bins($key)]} {
        incr bins($key) $pins
    } else {
        set bins($key) $pins
    }
}
set bands {0 0 0 0}
foreach key [array names bins] {
    set band [expr {$bins($key) >= 250 ? 3 : $bins($key) >= 200 ? 2 : $bins($key) >= 150 ? 1 : 0}]
    lset bands $band [expr {[lindex $bands $band] + 1}]
}
lassign $bands low mid high top
puts "pin_density: bins of 13.8 um by pins: under 150 $low, 150 to 199 $mid, 200 to 249 $high, 250 or more $top"
