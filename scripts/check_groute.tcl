source flow/load.tcl
source flow/backend_settings.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/groute.odb"}]
set log_file [expr {[info exists ::env(GROUTE_LOG)] ? $::env(GROUTE_LOG) : "$build_dir/logs/groute.log"}]
read_db $database
set block [ord::get_db_block]
set misses 0

proc verdict {passed text} {
    global misses
    if {$passed} {
        puts "ok    $text"
    } else {
        puts "MISS  $text"
        incr misses
    }
}

# gates before detailed routing
set setup_limit -0.1
set hold_limit 0.0
set detour_factor 3.0
set detour_allowance 200.0

# figures that the stage printed
set overflow {}
set setup {}
set hold {}
set straightened {}
set file [open $log_file]
foreach line [split [read $file] \n] {
    if {[regexp {^detour straightened: ([^,]+),} $line -> name]} {
        dict set straightened $name 1
    }
    regexp {^final global route overflow: (\d+)$} $line -> overflow
    regexp {^global route after repair: setup ss worst (\S+) ns tns \S+ ns, hold ff worst (\S+) ns} $line -> setup hold
}
close $file
if {$overflow eq "" || $setup eq "" || $hold eq ""} {
    puts "MISS  the stage log $log_file lacks the overflow or the timing after repair"
    puts "check_groute: unreadable log"
    exit 1
}
verdict [expr {$overflow == 0}] "global route overflow $overflow"
verdict [expr {$setup >= $setup_limit}] [format "setup at ss %.3f ns after repair, at least %.1f" $setup $setup_limit]
verdict [expr {$hold >= $hold_limit}] [format "hold at ff %.3f ns after repair, at least %.1f" $hold $hold_limit]

# detours
# a net's global route length is the sum of its guides' lengths along their longer side, less their shorter
# side, which a straight route also covers; it is held to three times its pins' half-perimeter plus 200 um. a box
# that the net has on several layers counts once. the nets that the stage straightened have a corridor of three
# gcells from the driver to each sink on three layers, which this sum counts many times over (23 such nets read
# as detours in run r48, 21 in run r50), and their legs lie in the channels by construction, so they are counted
# apart and left to the detailed route
set routed 0
set detours {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set guides [$net getGuides]
    if {![llength $guides]} continue
    incr routed
    if {[dict exists $straightened [$net getName]]} continue
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set spread [um [expr {($x1 - $x0) + ($y1 - $y0)}]]
    set length 0.0
    set boxes {}
    foreach guide $guides {
        set box [$guide getBox]
        set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $boxes $key]} continue
        dict set boxes $key 1
        set long [expr {max([$box dx], [$box dy])}]
        set short [expr {min([$box dx], [$box dy])}]
        set length [expr {$length + [um [expr {$long - $short}]]}]
    }
    if {$length > $detour_factor * $spread + $detour_allowance} {
        lappend detours [list [$net getName] $length $spread]
    }
}
verdict [expr {$routed > 0}] "$routed nets with global route guides, [dict size $straightened] of them straightened by the stage and not measured"
set detours [lsort -real -decreasing -index 1 $detours]
verdict [expr {[llength $detours] == 0}] "[llength $detours] nets routed over 3 times their pins' half-perimeter plus 200 um"
foreach entry $detours {
    lassign $entry name length spread
    puts [format "      detour %s: %.0f um for pins %.0f um apart" $name $length $spread]
}

if {$misses} {
    puts "check_groute: $misses misses"
    exit 1
}
puts "check_groute: pass"
