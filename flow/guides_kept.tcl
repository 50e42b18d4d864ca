# guides that the flow's later incremental global routes must leave as they are

# guides of the straightened nets kept across a later incremental global route. an incremental route can rewrite
# the guides of nets that it was not asked to route: run r48's first repair round found 22 of the nets that the
# global-route stage had straightened, none of them among the nets that the round routed again, with their met4
# corridors gone and the rest cut down (net13347: 21 guides before the round's incremental route, 15 after), and
# its detailed route stopped with DRT-0218 (guide is not connected to design) on each. a straightened net is known
# by its corridor: a guide wider than one and a half gcells both ways, which the global router never writes.
# keep_straightened_guides lists the guides of every such net; restore_straightened_guides gives each of them
# that is not among the nets routed again its listed guides back, where they changed, and returns how many.
# a straightened net that is routed again fares no better: in the same round, u_remodulator/net15362, whose
# pins repair had changed, came out of the incremental route with its pin and corner stacks alone and no
# corridor, and stopped the detailed route with DRT-0218 again. straighten_kept_again straightens each such net
# once more through the channels from its pins as they are now, whatever its guides' length, and returns the
# nets that it was given and those that it straightened
proc guide_entries {net} {
    set entries {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend entries [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] [$box xMin] [$box yMin] \
            [$box xMax] [$box yMax]]
    }
    return $entries
}

proc keep_straightened_guides {block} {
    set grid_x [[$block getGCellGrid] getGridX]
    set wide [expr {1.5 * ([lindex $grid_x 1] - [lindex $grid_x 0])}]
    set kept {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {CLOCK POWER GROUND} || [$net isSpecial]} continue
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$box dx] > $wide && [$box dy] > $wide} {
                dict set kept [$net getName] [guide_entries $net]
                break
            }
        }
    }
    return $kept
}

proc restore_straightened_guides {block kept routed_again} {
    set tech [[ord::get_db] getTech]
    set again {}
    foreach net $routed_again {
        dict set again [$net getName] 1
    }
    set restored 0
    dict for {name entries} $kept {
        if {[dict exists $again $name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL" || [guide_entries $net] eq $entries} continue
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        foreach entry $entries {
            lassign $entry layer via_layer x0 y0 x1 y1
            odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] [odb::new_Rect $x0 $y0 $x1 $y1] 0
        }
        incr restored
    }
    return $restored
}

proc straighten_kept_again {kept routed_again} {
    global detour_factor detour_allowance
    set nets {}
    foreach net $routed_again {
        if {[dict exists $kept [$net getName]]} {
            lappend nets $net
        }
    }
    set bounds [list $detour_factor $detour_allowance]
    set detour_factor 0
    set detour_allowance -1e9
    lassign [straighten_detours $nets] straightened length
    lassign $bounds detour_factor detour_allowance
    return [list $nets $straightened]
}

# the nets of a list that are not in another
proc nets_without {nets others} {
    set skip {}
    foreach net $others {
        dict set skip [$net getName] 1
    }
    set left {}
    foreach net $nets {
        if {![dict exists $skip [$net getName]]} {
            lappend left $net
        }
    }
    return $left
}
