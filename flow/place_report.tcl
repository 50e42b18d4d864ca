source flow/load.tcl
source flow/sdc_check.tcl

read_db $build_dir/spread.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# constraints
# the shift SDC is checked in a session of its own, since one session holds one mode
set problems [check_constraints constraints/silba_cci_func.sdc $report_dir]

# worst path groups by unit
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^([^/]+)/} $name -> unit]} {
        return $unit
    }
    if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
        return $unit
    }
    if {[get_ports -quiet $name] ne ""} {
        return port
    }
    return top
}

proc report_setup {estimate report_dir} {
    set wns [sta::worst_slack -max -corner slow]
    set tns [sta::total_negative_slack -max -corner slow]
    puts [format "setup ss_100C_1v60 with %s parasitics: worst %.3f ns, total negative %.3f ns (placed target -0.625 ns: %s)" \
        $estimate $wns $tns [expr {$wns >= -0.625 ? "met" : "missed"}]]
    report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 3 > $report_dir/worst_path_$estimate.txt

    set groups {}
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 20000 -endpoint_path_count 1] {
        set path [$path_end path]
        set key "[unit_of [[$path start_path] pin]] -> [unit_of [$path pin]]"
        set slack [sta::time_sta_ui [$path_end slack]]
        if {![dict exists $groups $key]} {
            dict set groups $key [list $slack 0 0.0]
        }
        lassign [dict get $groups $key] worst count total
        if {$slack < 0} {
            incr count
            set total [expr {$total + $slack}]
        }
        dict set groups $key [list [expr {min($worst, $slack)}] $count $total]
    }
    set ranked [lsort -real -index 1 [lmap {key value} $groups {list $key {*}$value}]]
    puts "worst path groups with $estimate parasitics (start unit -> end unit, worst slack, failing endpoints, total negative):"
    foreach entry [lrange $ranked 0 9] {
        puts [format "  %-44s %8.3f %6d %10.3f" {*}$entry]
    }
}

# setup at the slow corner
estimate_parasitics -placement
report_setup placement $report_dir

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend problems "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend problems "macro $name is rotated ([$inst getOrient])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "macro $name leaves the core"
    }
    set grid [[ord::get_db_tech] getManufacturingGrid]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend problems "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} break
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
            lappend problems "macro $name overlaps [$other getName]"
        }
    }
}
if {[catch {check_placement -verbose -report_file_name $report_dir/place_check.rpt} message]} {
    lappend problems "check_placement: $message, listed in $report_dir/place_check.rpt"
}

# supplies
# the grid has no block pins, since sign-off feeds it at points on the ring, so the check starts from the shapes
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -dont_require_terminals -error_file $report_dir/power_grid_$net.rpt} message]} {
        lappend problems "power grid $net: $message"
    }
}
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $loose]} {
    lappend problems "[llength $loose] supply pins off VDD and VSS, first [lindex $loose 0]"
}

# congestion
# a few rounds of rip-up show where the channels overflow without spending the report's time on removing it
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.2
global_route -allow_congestion -verbose -congestion_iterations 10 -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
report_setup global_route $report_dir

# layout picture
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} $report_dir/place.png

if {[llength $problems]} {
    foreach problem $problems {
        puts "FAIL: $problem"
    }
    exit 1
}
puts "place report: no failures"
