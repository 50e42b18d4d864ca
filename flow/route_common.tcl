# procedures of the two detailed-route stages, flow/droute.tcl and flow/route_repair.tcl

set route_iterations 20
set route_restarts 4

# violations that a detailed route left, from its report
proc router_leftover {report} {
    set leftover 0
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr leftover
        }
    }
    close $file
    return $leftover
}

# detailed route that starts again when it stops on a pin without access point (DRT-1231) or a non-orthogonal
# wire (DRT-1010): the nets that the errors name lose their wires, up to route_restarts times. the errors are read
# from this stage's own log, where make sends its output
proc detailed_route_restarting {args} {
    global stage_log route_restarts
    set block [ord::get_db_block]
    for {set attempt 0} {$attempt < $route_restarts} {incr attempt} {
        if {![file exists $stage_log]} {
            error "the stage log $stage_log is missing, so the router's errors cannot be read"
        }
        set start [file size $stage_log]
        if {![catch {detailed_route {*}$args} message]} {
            return
        }
        set file [open $stage_log]
        seek $file $start
        set text [read $file]
        close $file
        set nets {}
        foreach {all pin} [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text] {
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                dict set nets [$iterm getNet] 1
            }
        }
        foreach {all name} [regexp -all -inline {\[ERROR DRT-1010\] Unsupported non-orthogonal wire [^\n]* on net (\S+)} $text] {
            set net [$block findNet $name]
            if {$net ne "NULL"} {
                dict set nets $net 1
            }
        }
        if {![dict size $nets]} {
            error "detailed route stopped with $message, and the log names no net to route again"
        }
        foreach net [dict keys $nets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "detailed route stopped with $message; [dict size $nets] nets that the errors name lose their wires and are routed again"
    }
    error "detailed route stopped $route_restarts times"
}

# the router reads a routed wire wrongly where a path starts or ends on a point with an extension (the wires
# that it ends flush on a macro or cell pin): it joins that point to the end of the next path and stops with
# DRT-1010 (non-orthogonal wire). every one of the 70 nets that it so named on run r09's routed database had such
# a point, against 1,199 of its 76,928 nets, so these nets lose their wires before the router runs again
proc unroute_extension_nets {} {
    set block [ord::get_db_block]
    set decoder [odb::dbWireDecoder]
    set count 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $decoder begin $wire
        while {1} {
            set opcode [$decoder next]
            if {$opcode == $odb::dbWireDecoder_END_DECODE} break
            if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
                odb::dbWire_destroy $wire
                incr count
                break
            }
        }
    }
    return $count
}

# antenna diodes on the routed wires. the spare clusters' tie nets are dont_touch, and repair_antennas refuses a
# diode on such a net (ODB-0373), so the flag is lifted while diodes go in. returns the nets that gained a diode
proc insert_diodes {} {
    global antenna_diode
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    set untouchable {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend untouchable $net
        }
    }
    repair_antennas $antenna_diode -iterations 1
    foreach net $untouchable {
        $net setDoNotTouch 1
    }
    global_connect
    set nets {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets $net 1
            }
        }
    }
    return [dict keys $nets]
}

proc unroute {nets} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# new and changed cells legalized with every other cell locked: a cell whose name, place and master are as in
# before (a cell_state) stays where it is. returns the cells' state ahead of legalization
proc legalize_changed_cells {before} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set wanted [cell_state $block]
    legalize
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect
    return $wanted
}

# nets at every new, moved or resized cell against before (a cell_state)
proc changed_nets {before} {
    set block [ord::get_db_block]
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets $net 1
            }
        }
    }
    return [dict keys $nets]
}

# parasitics of the routed wires, one extraction for each corner
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
proc extract_corners {label} {
    global rc_rules backend_dir
    foreach {corner extraction} {slow max fast min} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rc_rules/rules.openrcx.sky130A.$extraction.calibre
        write_spef $backend_dir/${label}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $backend_dir/${label}_$corner.spef
    }
}

# cells by name: location and master
proc cell_state {block} {
    set state {}
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $state
}

