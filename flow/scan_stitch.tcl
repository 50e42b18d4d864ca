source flow/backend.tcl

read_db $backend_dir/spares.odb
read_sdc flow/silba_cci.sdc
set_layer_rules
set_dont_use $dont_use
set db [ord::get_db]
set block [ord::get_db_block]

# flops by clock
set domains {}
set problems {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    lassign [clock_root [$inst findITerm CLK]] port inversions
    if {![dict exists $scan_chains $port] || $inversions % 2} {
        lappend problems "[$inst getName] is clocked from '$port' with $inversions inversions"
        continue
    }
    dict lappend domains $port $inst
}
if {[llength $problems]} {
    error "flops outside the scan clocks: [llength $problems], first [lindex $problems 0]"
}

# synchronizer pairs
# a first stage is followed in its chain by its own second stage, so that it feeds nothing but that flop
set second_of {}
dict for {port flops} $domains {
    foreach inst $flops {
        if {![regexp {stage_1} [$inst getName]]} continue
        set net [[$inst findITerm Q] getNet]
        set found {}
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D" && [regexp {stage_2} [$load getName]]} {
                set found $load
            }
        }
        if {$found eq ""} {
            error "no second stage behind [$inst getName]"
        }
        dict set second_of $inst $found
    }
}

# order along a Hilbert curve over the die, so that neighbours in a chain are neighbours on the die
proc hilbert_index {x y order} {
    set index 0
    for {set size [expr {1 << ($order - 1)}]} {$size > 0} {set size [expr {$size >> 1}]} {
        set rx [expr {($x & $size) > 0}]
        set ry [expr {($y & $size) > 0}]
        incr index [expr {$size * $size * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$size - 1 - $x}]
                set y [expr {$size - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}
set die [$block getDieArea]
set order 10
set scale [expr {((1 << $order) - 1.0) / max([$die dx], [$die dy])}]

# spare flops follow the nearest working flop of their clock, so that they add no long scan net
set chains {}
set seconds [dict values $second_of]
dict for {port flops} $domains {
    set followers {}
    set working {}
    foreach inst $flops {
        if {![string match $spare_prefix* [$inst getName]]} {
            lappend working [list {*}[cell_center $inst] $inst]
        }
    }
    foreach inst $flops {
        if {![string match $spare_prefix* [$inst getName]]} continue
        lassign [cell_center $inst] x y
        set best {}
        set best_distance 1e30
        foreach entry $working {
            lassign $entry flop_x flop_y flop
            set distance [expr {hypot($flop_x - $x, $flop_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $flop
            }
        }
        if {[dict exists $second_of $best]} {
            set best [dict get $second_of $best]
        }
        dict lappend followers $best $inst
    }

    set units {}
    foreach inst $flops {
        if {$inst in $seconds || [string match $spare_prefix* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set key [hilbert_index [expr {int($x * $scale)}] [expr {int($y * $scale)}] $order]
        set unit [list $inst]
        if {[dict exists $second_of $inst]} {
            lappend unit [dict get $second_of $inst]
        }
        foreach member $unit {
            if {[dict exists $followers $member]} {
                lappend unit {*}[dict get $followers $member]
            }
        }
        lappend units [list $key $unit]
    }
    set units [lsort -integer -index 0 $units]

    # cut into chains of nearly equal length
    set indices [dict get $scan_chains $port]
    set total [llength $flops]
    set count [llength $indices]
    set position 0
    set taken 0
    foreach index $indices {
        incr position
        set target [expr {int(round(double($total) * $position / $count))}]
        set chain {}
        while {[llength $units] && ($taken < $target || $position == $count)} {
            set unit [lindex $units 0 1]
            set units [lrange $units 1 end]
            lappend chain $unit
            incr taken [llength $unit]
        }
        dict set chains $index [list $port $chain]
    }
}

# ports
proc pin_center {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}
proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# the synchronizer nets and the spare ties are dont_touch, which the chain edits must pass, so the flag is lifted
# while the chains are stitched and set again before the long chain nets are repaired
set untouchable {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend untouchable [$net getName]
    }
}

set buffer_master [$db findMaster $scan_port_buffer]
set report [open $report_dir/scan_chains.txt w]
set listing [open $report_dir/scan_chains.tsv w]
puts $report [format "%-6s %-8s %7s  %s" chain clock length "first and last flop"]
dict for {index entry} [lsort -stride 2 -integer -index 0 $chains] {
    lassign $entry port units
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan ports of chain $index not found"
    }

    # start at the end nearer the scan input
    lassign [pin_center $in_port] pin_x pin_y
    lassign [[lindex $units 0 0] getLocation] first_x first_y
    lassign [[lindex $units end 0] getLocation] last_x last_y
    if {hypot($last_x - $pin_x, $last_y - $pin_y) < hypot($first_x - $pin_x, $first_y - $pin_y)} {
        set units [lreverse $units]
    }
    set flops [concat {*}$units]

    # scan input buffer
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $in_port connect $in_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_${index}_buffer"]
    [$buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block "scan_in_${index}_chain"]
    [$buffer findITerm X] connect $previous
    $buffer setLocation $pin_x [expr {max($pin_y, [[$block getCoreArea] yMin])}]
    $buffer setPlacementStatus PLACED

    # flop to flop
    foreach inst $flops {
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [output_net $inst]
    }

    # scan output: the last flop takes the tie's place behind the port buffer, which is added where missing
    set out_net [$out_port getNet]
    set driver [net_driver $out_net]
    set old_net NULL
    if {$driver ne "" && [[$driver getInst] findITerm A] ne "NULL"} {
        set buffer_input [[$driver getInst] findITerm A]
        set old_net [$buffer_input getNet]
        $buffer_input disconnect
    } else {
        if {$driver ne ""} {
            $driver disconnect
            set old_net [odb::dbNet_create $block "scan_out_${index}_tie"]
            $driver connect $old_net
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_${index}_buffer"]
        [$buffer findITerm X] connect $out_net
        set buffer_input [$buffer findITerm A]
        lassign [pin_center $out_port] out_x out_y
        $buffer setLocation $out_x [expr {max($out_y, [[$block getCoreArea] yMin])}]
        $buffer setPlacementStatus PLACED
    }
    $buffer_input connect $previous

    # a tie left without loads goes
    if {$old_net ne "NULL"} {
        set tie_driver [net_driver $old_net]
        if {[llength [$old_net getITerms]] == 1 && $tie_driver ne ""} {
            set tie [$tie_driver getInst]
            odb::dbNet_destroy $old_net
            set used 0
            foreach iterm [$tie getITerms] {
                if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $tie
            }
        }
    }

    puts $report [format "%-6d %-8s %7d  %s ... %s" $index $port [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    set position 0
    foreach inst $flops {
        puts $listing "$index\t$port\t$position\t[$inst getName]"
        incr position
    }
}
close $report
close $listing

# scan enable on every scan flop
set loose {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    lassign [clock_root [$inst findITerm SCE]] port inversions
    if {$port ne "scan_en" || $inversions % 2} {
        lappend loose [$inst getName]
    }
}
if {[llength $loose]} {
    error "[llength $loose] scan flops without scan_en on SCE, first [lindex $loose 0]"
}

# no chain ends on a first stage, and each first stage feeds its own second stage alone
foreach inst [dict keys $second_of] {
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [[$iterm getInst] getName]
        }
    }
    if {[llength [lsort -unique $loads]] != 1 || [llength [[[$inst findITerm Q] getNet] getBTerms]]} {
        error "[$inst getName] feeds [lsort -unique $loads] in the scan chain"
    }
}

foreach name $untouchable {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch 1
    }
}

# long chain nets
global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
legalize
estimate_parasitics -placement
repair_design
legalize
check_placement
global_connect

set file [open $report_dir/scan_chains.txt]
puts [read $file]
close $file
write_db $backend_dir/stitch.odb
