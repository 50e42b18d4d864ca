set build_dir build/flow
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set kit_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib $build_dir/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
source flow/settings.tcl
source flow/backend_settings.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$backend_dir/final.odb"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "spef"}]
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

# three corners, each with its own Liberty and extracted parasitics
set corners {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast}
define_corners {*}[dict keys $corners]
foreach corner [dict keys $corners] {
    read_liberty -corner $corner $kit_lib_dir/sky130_fd_sc_hd__$corner.lib
    read_liberty -corner $corner $sram_lib
}
read_db $database
set_layer_rules
if {$parasitics eq "spef"} {
    foreach corner [dict keys $corners] {
        set spef $backend_dir/handoff/silba_cci_$corner.spef
        if {![file exists $spef]} {
            puts "MISS  no parasitics at $spef"
            exit 1
        }
        read_spef -corner $corner $spef
    }
}
set ::clock_tree_built 1
read_sdc constraints/silba_cci_$mode.sdc
set_propagated_clock [all_clocks]
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
    puts "note: parasitics estimated from placement"
} elseif {$parasitics eq "global_route"} {
    if {![grt::have_routes]} {
        puts "MISS  no global route in $database"
        exit 1
    }
    estimate_parasitics -global_routing
    puts "note: parasitics estimated from the global route"
} elseif {$parasitics ne "spef"} {
    puts "MISS  unknown parasitics $parasitics (spef, global_route or placement)"
    exit 1
}
sta::worst_slack -max

# arrival of the rising source edge at a clock pin, for each clock and corner
proc arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} continue
            set time [expr {[$path arrival] * 1e9}]
            if {![dict exists $found $clock $corner] || $time > [dict get $found $clock $corner]} {
                dict set found $clock $corner $time
            }
        }
        $paths finish
    }
    return $found
}

# registers, with macro clock pins apart
set register_arrivals {}
foreach pin [all_registers -clock_pins] {
    dict for {clock by_corner} [arrivals $pin] {
        dict for {corner time} $by_corner {
            dict lappend register_arrivals [list $clock $corner] [list $time [get_full_name $pin]]
        }
    }
}
set macro_arrivals {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {![regexp {/clk\d$} [get_full_name $pin]]} continue
        dict for {clock by_corner} [arrivals $pin] {
            dict for {corner time} $by_corner {
                dict lappend macro_arrivals [list $clock $corner] [list $time [get_full_name $pin]]
            }
        }
    }
}

# registers on port paths
# clocks, the asynchronous resets and the mode pins under case analysis carry no budget
set unbudgeted {adc_clk msg_clk adc_rst_n msg_rst_n scan_en test_mode}
set port_registers {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $unbudgeted} continue
    if {[get_property $port direction] eq "input"} {
        set ends [find_timing_paths -from $port -path_delay max -group_path_count 500 -endpoint_path_count 1]
    } else {
        set ends [find_timing_paths -to $port -path_delay max -group_path_count 50 -endpoint_path_count 20 -unique_paths_to_endpoint]
    }
    foreach path_end $ends {
        set path [$path_end path]
        set pin [expr {[get_property $port direction] eq "input" ? [$path pin] : [lindex [$path pins] end]}]
        set cell [get_cells -of_objects $pin]
        set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
        if {$clock_pin eq ""} continue
        dict set port_registers [get_full_name [lindex $clock_pin 0]] $name
    }
}

# figures
puts [format "%-13s %-8s %6s %7s %7s %7s %7s %9s  %s" corner clock sinks min mean max skew port_off "worst port register"]
set summary {}
foreach key [lsort [dict keys $register_arrivals]] {
    lassign $key clock corner
    set entries [dict get $register_arrivals $key]
    set times [lmap entry $entries {lindex $entry 0}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst 0.0
    set worst_name -
    foreach entry $entries {
        lassign $entry time name
        if {![dict exists $port_registers $name]} continue
        if {abs($time - $mean) > abs($worst)} {
            set worst [expr {$time - $mean}]
            set worst_name "$name ([dict get $port_registers $name])"
        }
    }
    puts [format "%-13s %-8s %6d %7.3f %7.3f %7.3f %7.3f %+9.3f  %s" $corner $clock [llength $times] $low $mean \
        $high [expr {$high - $low}] $worst $worst_name]
    dict set summary $clock $corner [list $low $mean $high $worst $worst_name]
    if {[dict exists $macro_arrivals $key]} {
        set macro_times [lmap entry [dict get $macro_arrivals $key] {lindex $entry 0}]
        puts [format "%-13s %-8s %6d macro clock pins %.3f to %.3f ns, %+.3f to %+.3f ns from the register mean" \
            $corner $clock [llength $macro_times] [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times] \
            [expr {[tcl::mathfunc::min {*}$macro_times] - $mean}] [expr {[tcl::mathfunc::max {*}$macro_times] - $mean}]]
    }
}

# insertion and skew at the slow corner, port registers at every corner
dict for {clock by_corner} $summary {
    if {![dict exists $by_corner ss_100C_1v60]} {
        verdict 0 "$clock has no arrivals at ss_100C_1v60"
        continue
    }
    lassign [dict get $by_corner ss_100C_1v60] low mean high
    verdict [expr {$high <= $clock_insertion_limit}] [format "%s %s insertion %.3f ns at ss_100C_1v60 (at most %.1f)" \
        $mode $clock $high $clock_insertion_limit]
    verdict [expr {$high - $low <= $clock_skew_limit}] [format "%s %s skew %.3f ns at ss_100C_1v60 (at most %.1f)" \
        $mode $clock [expr {$high - $low}] $clock_skew_limit]
    dict for {corner figures} $by_corner {
        lassign $figures low mean high worst worst_name
        verdict [expr {abs($worst) <= $port_register_window}] [format "%s %s port registers within %.3f ns of the mean at %s (at most %.1f)" \
            $mode $clock [expr {abs($worst)}] $corner $port_register_window]
    }
}
if {![dict size $port_registers]} {
    verdict 0 "no port registers found"
}

# clock tree slew
# the design's max transition in the mode's constraints holds on the clock paths too
set sdc [open constraints/silba_cci_$mode.sdc]
set slew_limit [lindex [regexp -inline -line {^set_max_transition (\S+) \[current_design\]$} [read $sdc]] 1]
close $sdc
if {$slew_limit eq ""} {
    verdict 0 "$mode constraints set no max transition on the design"
    set slew_limit 0.0
}

# every pin that carries a clock: ports, tree buffers and inverters, clock gates, register and macro clock pins
set clock_pins {}
foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    if {[sta::is_clock $pin]} {
        lappend clock_pins $pin
    }
}
foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
        lappend clock_pins $pin
    }
}
set slews {}
foreach pin $clock_pins {
    set vertex [lindex [$pin vertices] end]
    foreach clock [get_property $pin clocks] {
        foreach corner [dict keys $corners] {
            set slew [expr {max([$vertex slew_scenes_string rise $corner max 0 6], [$vertex slew_scenes_string fall $corner max 0 6])}]
            dict lappend slews [list [get_name $clock] $corner] [list $slew $pin]
        }
    }
}
foreach clock [all_clocks] {
    set clock [get_name $clock]
    foreach corner [dict keys $corners] {
        set key [list $clock $corner]
        if {![dict exists $slews $key]} {
            verdict 0 "$mode $clock slew at $corner: no clock pins found"
            continue
        }
        set entries [dict get $slews $key]
        lassign [lindex $entries 0] worst worst_pin
        set over 0
        foreach entry $entries {
            lassign $entry slew pin
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $pin
            }
            if {$slew > $slew_limit} {
                incr over
            }
        }
        verdict [expr {$over == 0}] [format "%s %s slew %.3f ns at %s (at most %.2f) on %s of net %s, %d clock pins checked, %d above" \
            $mode $clock $worst $corner $slew_limit [get_full_name $worst_pin] [get_full_name [get_nets -of_objects $worst_pin]] \
            [llength $entries] $over]
    }
}

# flop and macro clock pins apart, since sign-off holds the flops to its own limit at the typical corner
set register_pins {}
foreach pin [all_registers -clock_pins] {
    dict set register_pins $pin [expr {[regexp {/clk\d$} [get_full_name $pin]] ? "macro" : "flop"}]
}
foreach key [lsort [dict keys $slews]] {
    lassign $key clock corner
    set worst {flop -1.0 macro -1.0}
    set worst_pin {}
    foreach entry [dict get $slews $key] {
        lassign $entry slew pin
        if {![dict exists $register_pins $pin]} continue
        set kind [dict get $register_pins $pin]
        if {$slew > [dict get $worst $kind]} {
            dict set worst $kind $slew
            dict set worst_pin $kind $pin
        }
    }
    foreach kind {flop macro} {
        if {[dict exists $worst_pin $kind]} {
            puts [format "%-13s %-8s %s clock pins: worst slew %.3f ns on %s" $corner $clock $kind [dict get $worst $kind] \
                [get_full_name [dict get $worst_pin $kind]]]
        }
    }
}

if {$misses} {
    puts "clock_report: $misses misses in $mode mode on $database"
    exit 1
}
puts "clock_report: $mode mode on $database passes"
