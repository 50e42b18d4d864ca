set macro sky130_sram_2kbyte_1rw1r_32x512_8
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set out [lindex $argv 0]
file mkdir $out

# liberty without the address and mask slew limit
# The 0.04 ns max_transition on addr and wmask is met by no driver in the kit and stops repair_design at the
# slow corner. The SDC's own max transition holds these pins instead, and sign-off lists them as macro pins.
set in [open $kit/lib/${macro}_TT_1p8V_25C.lib]
set text [read $in]
close $in
set dropped [regsub -all {\n[ \t]*max_transition[ \t]*:[ \t]*0\.04[ \t]*;} $text "" text]
if {$dropped != 3} {
    error "expected three 0.04 ns limits in the macro's Liberty, found $dropped"
}
set file [open $out/$macro.lib w]
puts -nonewline $file $text
close $file

# lef with a gate area on every input
# The kit's LEF has no antenna data, so the router cannot protect nets into the macro. A gate area of
# 0.06 um2 on each input makes check_antennas and repair_antennas see them.
set in [open $kit/lef/$macro.lef]
set lines [split [read $in] "\n"]
close $in
set result {}
set added 0
foreach line $lines {
    lappend result $line
    if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
        lappend result "      ANTENNAGATEAREA 0.06 ;"
        incr added
    }
}
if {$added == 0} {
    error "no input pins found in the macro's LEF"
}
set file [open $out/$macro.lef w]
puts -nonewline $file [join $result "\n"]
close $file
puts "views: $dropped slew limits dropped, $added input pins given a gate area"
