source flow/backend.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$backend_dir/final.odb"}]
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

# clusters by name
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}(\\d+)_" [$inst getName] -> index]} {
        dict lappend clusters $index $inst
    }
}
verdict [expr {[dict size $clusters] > 0}] "[dict size $clusters] spare clusters found"

# contents
# repair may resize the spare flops, which stay free for the tree builder
set expected {}
foreach {kind name count} $spare_cells {
    dict incr expected [regsub {(__sdfrtp)_\d+$} $name {\1}] $count
}
dict incr expected $spare_tie
set wrong {}
set touchable {}
set untied {}
set centers {}
set spare_area 0.0
dict for {index members} $clusters {
    set found {}
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        set master [$inst getMaster]
        dict incr found [regsub {(__sdfrtp)_\d+$} [$master getName] {\1}]
        lassign [cell_center $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        set is_flop [expr {[$inst findITerm CLK] ne "NULL"}]
        if {!$is_flop && ![$inst isDoNotTouch]} {
            lappend touchable [$inst getName]
        }
        if {$is_flop || [$master getName] eq $spare_tie} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            set tied 0
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[[[$other getInst] getMaster] getName] eq $spare_tie} {
                        set tied 1
                    }
                }
            }
            if {!$tied} {
                lappend untied [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[lsort -stride 2 $found] ne [lsort -stride 2 $expected]} {
        lappend wrong $index
    }
    lappend centers [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $index]
}
verdict [expr {![llength $wrong]}] "every cluster holds [join [lmap {name count} $expected {format "%d %s" $count [regsub {^sky130_fd_sc_hd__} $name {}]}] {, }] ([llength $wrong] differ[expr {[llength $wrong] ? ", first $spare_prefix[lindex $wrong 0]" : ""}])"
verdict [expr {![llength $touchable]}] "spare gates are dont_touch ([llength $touchable] are not[expr {[llength $touchable] ? ", first [lindex $touchable 0]" : ""}])"
verdict [expr {![llength $untied]}] "spare gate inputs are tied ([llength $untied] are not[expr {[llength $untied] ? ", first [lindex $untied 0]" : ""}])"

# spare flops on ungated adc_clk leaves and in the scan chains
set off_clock {}
set off_chain {}
dict for {index members} $clusters {
    foreach inst $members {
        if {[$inst findITerm CLK] eq "NULL"} continue
        set iterm [$inst findITerm CLK]
        set gated 0
        for {set depth 0} {$depth < 64} {incr depth} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]]} break
            set driver {}
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver $candidate
                }
            }
            if {$driver eq ""} break
            if {[string match *dlclkp* [[[$driver getInst] getMaster] getName]]} {
                set gated 1
            }
            set iterm [[$driver getInst] findITerm [expr {[[$driver getInst] findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
            if {$iterm eq "NULL"} break
        }
        lassign [clock_root [$inst findITerm CLK]] port inversions
        if {$port ne "adc_clk" || $gated || $inversions % 2} {
            lappend off_clock [$inst getName]
        }
        set scan_net [[$inst findITerm SCD] getNet]
        set fed 0
        if {$scan_net ne "NULL"} {
            foreach other [$scan_net getITerms] {
                if {[$other isOutputSignal] && [[$other getMTerm] getName] eq "Q" || [$other isOutputSignal] && [regexp {__(buf|clkbuf|dlygate|dlymetal)} [[[$other getInst] getMaster] getName]]} {
                    set fed 1
                }
            }
            if {[llength [$scan_net getBTerms]]} {
                set fed 1
            }
        }
        set out_net [[$inst findITerm Q] getNet]
        set feeds 0
        if {$out_net ne "NULL"} {
            foreach other [$out_net getITerms] {
                if {[$other isInputSignal]} {
                    set feeds 1
                }
            }
            if {[llength [$out_net getBTerms]]} {
                set feeds 1
            }
        }
        if {!$fed || !$feeds} {
            lappend off_chain [$inst getName]
        }
    }
}
verdict [expr {![llength $off_clock]}] "spare flops on ungated adc_clk leaves ([llength $off_clock] are not[expr {[llength $off_clock] ? ", first [lindex $off_clock 0]" : ""}])"
verdict [expr {![llength $off_chain]}] "spare flops in the scan chains ([llength $off_chain] are not[expr {[llength $off_chain] ? ", first [lindex $off_chain 0]" : ""}])"

# share of cell area
set logic_area 0.0
foreach inst [$block getInsts] {
    if {[is_logic_cell $inst]} {
        set logic_area [expr {$logic_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
}
set share [expr {$logic_area > 0 ? 100.0 * $spare_area / $logic_area : 0.0}]
verdict [expr {$share >= 2.5 && $share <= 4.0}] [format "spares are %.2f%% of %.0f um2 cell area (about 3%%)" $share $logic_area]

# distance from every logic cell to the nearest cluster centre
set bin 80.0
set bins {}
foreach center $centers {
    lassign $center x y index
    dict lappend bins [expr {int($x / $bin)}],[expr {int($y / $bin)}] $center
}
set regions [macro_regions $block]
set worst {}
set far {}
foreach inst [$block getInsts] {
    if {![is_logic_cell $inst]} continue
    lassign [cell_center $inst] x y
    set best 1e30
    set bx [expr {int($x / $bin)}]
    set by [expr {int($y / $bin)}]
    for {set i -1} {$i <= 1} {incr i} {
        for {set j -1} {$j <= 1} {incr j} {
            set key [expr {$bx + $i}],[expr {$by + $j}]
            if {![dict exists $bins $key]} continue
            foreach center [dict get $bins $key] {
                set distance [expr {hypot([lindex $center 0] - $x, [lindex $center 1] - $y)}]
                if {$distance < $best} {
                    set best $distance
                }
            }
        }
    }
    set region [region_of $regions $x $y]
    if {![dict exists $worst $region] || $best > [lindex [dict get $worst $region] 0]} {
        dict set worst $region [list $best [$inst getName] $x $y]
    }
    if {$best > $spare_limit} {
        lappend far [$inst getName]
        if {[info exists ::env(CHECK_VERBOSE)]} { puts [format "far %s %s %.1f %.1f %.1f" [$inst getName] [[$inst getMaster] getName] $x $y $best] }
    }
}
foreach region [lsort [dict keys $worst]] {
    lassign [dict get $worst $region] distance name x y
    set shown [expr {$distance > 1e29 ? "over $bin" : [format %.1f $distance]}]
    verdict [expr {$distance <= $spare_limit}] [format "%-5s farthest cell %s um from a cluster (%s at %.1f %.1f)" $region $shown $name $x $y]
}
verdict [expr {![llength $far]}] "[llength $far] cells beyond $spare_limit um"

if {$misses} {
    puts "check_spares: $misses misses in $database"
    exit 1
}
puts "check_spares: $database passes"
