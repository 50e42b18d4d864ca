# li1 landings of L1M1 vias
# the li1 enclosure of a landing is drawn on li1 and may overhang its pin, which is legal but changes the li1
# drawing. a rerouted net must leave li1 exactly as A0 drew it

# a wire as a list of paths, each a list of items, as the router writes them: one segment or one via a path
proc wire_paths {wire} {
    set paths {}
    set path {}

    # the decoder cannot hand its rectangles to Tcl, so they are taken from the raw wire, where each is an
    # opcode 14 followed by its four offsets
    set patches {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
            lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
        }
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode == $odb::dbWireDecoder_PATH} {
            if {[llength $path]} {
                lappend paths $path
            }
            set path [list [list path [$decoder getLayer] [$decoder getWireType] NULL]]
        } elseif {$opcode == $odb::dbWireDecoder_POINT} {
            lappend path [list point {*}[$decoder getPoint]]
        } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
            lappend path [list point {*}[$decoder getPoint_ext]]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            lappend path [list tech_via [$decoder getTechVia]]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            lappend path [list via [$decoder getVia]]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            set patches [lassign $patches patch]
            lappend path [list rect {*}$patch]
        } elseif {$opcode == $odb::dbWireDecoder_ITERM} {
            lappend path [list iterm [$decoder getITerm]]
        } elseif {$opcode == $odb::dbWireDecoder_BTERM} {
            lappend path [list bterm [$decoder getBTerm]]
        } elseif {$opcode == $odb::dbWireDecoder_RULE} {
            lset path 0 3 [$decoder getRule]
        } else {
            error "wire of [[$wire getNet] getName]: opcode $opcode is not read here"
        }
    }
    if {[llength $path]} {
        lappend paths $path
    }
    return $paths
}

proc write_paths {wire paths} {
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path $paths {
        foreach item $path {
            set values [lassign $item kind]
            switch $kind {
                path {
                    lassign $values layer type rule
                    if {$rule eq "NULL" || $rule eq ""} {
                        $encoder newPath $layer $type
                    } else {
                        $encoder newPath $layer $type $rule
                    }
                }
                point { $encoder addPoint {*}$values }
                tech_via { $encoder addTechVia {*}$values }
                via { $encoder addVia {*}$values }
                rect { $encoder addRect {*}$values }
                iterm { $encoder addITerm {*}$values }
                bterm { $encoder addBTerm {*}$values }
            }
        }
    }
    $encoder end
}

# the li1 landing of a via-only path: {x y via}
proc path_landing {path} {
    if {[llength $path] != 3} {
        return {}
    }
    lassign $path head point via
    if {[lindex $via 0] ne "tech_via" || [[[lindex $via 1] getBottomLayer] getName] ne "li1"} {
        return {}
    }
    return [list [lindex $point 1] [lindex $point 2] [lindex $via 1]]
}

# a li1 patch path: {x y x0 y0 x1 y1}, the rectangle relative to the point
proc path_patch {path} {
    if {[llength $path] != 3} {
        return {}
    }
    lassign $path head point rect
    if {[[lindex $head 1] getName] ne "li1" || [lindex $rect 0] ne "rect"} {
        return {}
    }
    return [list {*}[lrange $point 1 2] {*}[lrange $rect 1 4]]
}

proc landings {wire} {
    set found {}
    foreach path [wire_paths $wire] {
        set landing [path_landing $path]
        if {[llength $landing]} {
            lappend found $landing
        }
    }
    return $found
}

# li1 rectangles of a pin, placed
proc pin_rects {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set rects {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "li1"} continue
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            if {$orient in {MX R180}} {
                lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
            }
            if {$orient in {MY R180}} {
                lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
            }
            if {$orient ni {R0 MX MY R180}} {
                error "[$inst getName]: orientation $orient is not read here"
            }
            lappend rects [list [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]]
        }
    }
    return $rects
}

proc inside_rects {box rects} {
    lassign $box x0 y0 x1 y1
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    foreach rect $rects {
        lassign $rect a0 b0 a1 b1
        foreach value [list $a0 $a1] {
            if {$value > $x0 && $value < $x1} { lappend xs $value }
        }
        foreach value [list $b0 $b1] {
            if {$value > $y0 && $value < $y1} { lappend ys $value }
        }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
            set covered 0
            foreach rect $rects {
                lassign $rect a0 b0 a1 b1
                if {$cx > $a0 && $cx < $a1 && $cy > $b0 && $cy < $b1} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                return 0
            }
        }
    }
    return 1
}

proc point_in_rects {x y rects} {
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

proc via_li1_box {via x y} {
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "li1"} {
            return [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    error "via [$via getName] has no li1 shape"
}

# landings of A0: by place, by net, and in 1 um bins for the search on a pin
proc record_landings {block} {
    global landings_before landings_by_net landing_bins
    set landings_before {}
    set landings_by_net {}
    set landing_bins {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        foreach landing [landings [$net getWire]] {
            lassign $landing x y via
            dict set landings_before "$x $y" $via
            dict lappend landings_by_net [$net getName] $landing
            dict lappend landing_bins "[expr {$x / 1000}] [expr {$y / 1000}]" $landing
        }
    }
}

# a li1 patch that repeats the enclosure of the A0 landing on its place
proc kept_enclosure {patch} {
    global landings_before
    set place [lrange $patch 0 1]
    return [expr {[dict exists $landings_before $place] && [via_li1_box [dict get $landings_before $place] 0 0] eq [lrange $patch 2 5]}]
}

proc landings_before_on {rects} {
    global landing_bins
    set found {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        for {set bx [expr {$x0 / 1000}]} {$bx <= $x1 / 1000} {incr bx} {
            for {set by [expr {$y0 / 1000}]} {$by <= $y1 / 1000} {incr by} {
                if {![dict exists $landing_bins "$bx $by"]} continue
                foreach landing [dict get $landing_bins "$bx $by"] {
                    lassign $landing x y
                    if {[point_in_rects $x $y [list $rect]] && $landing ni $found} {
                        lappend found $landing
                    }
                }
            }
        }
    }
    return $found
}

# nearest place for a via whose enclosure lies inside the pin, along one axis within landing_reach if there
# is one, else in one rectangle of the pin
set landing_reach 600
proc landing_inside {via x y rects} {
    global landing_reach
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    for {set step $grid} {$step <= $landing_reach} {incr step $grid} {
        foreach {dx dy} [list $step 0 -$step 0 0 $step 0 -$step] {
            if {[inside_rects [via_li1_box $via [expr {$x + $dx}] [expr {$y + $dy}]] $rects]} {
                return [list [expr {$x + $dx}] [expr {$y + $dy}]]
            }
        }
    }
    lassign [via_li1_box $via 0 0] ex0 ey0 ex1 ey1
    set best {}
    set best_distance 1e30
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        set low_x [expr {$x0 - $ex0}]
        set high_x [expr {$x1 - $ex1}]
        set low_y [expr {$y0 - $ey0}]
        set high_y [expr {$y1 - $ey1}]
        if {$low_x > $high_x || $low_y > $high_y} continue
        set cx [expr {min(max($x, $low_x), $high_x)}]
        set cy [expr {min(max($y, $low_y), $high_y)}]
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $cx $cy]
        }
    }
    return $best
}

# a new landing whose enclosure overhangs its pin moves to the nearest place inside the pin and is joined on
# met1 to its old place, where the rest of the route meets it. an A0 landing that overhung its pin and is gone
# leaves its enclosure as a li1 patch of the pin's new net, so the overhang that A0 drew stays
proc repair_landings {net} {
    global landings_before
    set tech [[ord::get_db] getTech]
    set met1 [$tech findLayer met1]
    set li1 [$tech findLayer li1]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set paths [wire_paths $wire]
    set places {}
    foreach path $paths {
        set landing [path_landing $path]
        if {[llength $landing]} {
            lappend places "[lindex $landing 0] [lindex $landing 1]"
        }
    }

    set moves {}
    set targets {}
    set patches {}
    foreach iterm [$net getITerms] {
        set rects [pin_rects $iterm]
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        foreach path $paths {
            set landing [path_landing $path]
            if {![llength $landing]} continue
            lassign $landing x y via
            if {[dict exists $landings_before "$x $y"] || ![point_in_rects $x $y $rects]} continue
            if {[inside_rects [via_li1_box $via $x $y] $rects]} continue
            set target [landing_inside $via $x $y $rects]
            if {![llength $target]} {
                lappend moves [list [$net getName] $pin "$x $y" {} "no place inside the pin"]
                continue
            }
            dict set targets "$x $y" $target
            lappend moves [list [$net getName] $pin "$x $y" $target "moved inside the pin"]
        }
        foreach landing [landings_before_on $rects] {
            lassign $landing x y via
            if {"$x $y" in $places || [inside_rects [via_li1_box $via $x $y] $rects]} continue
            lappend patches [list $x $y $via]
            lappend moves [list [$net getName] $pin "$x $y" "$x $y" "A0 enclosure kept"]
        }
    }
    if {![dict size $targets] && ![llength $patches]} {
        return $moves
    }

    set result {}
    foreach path $paths {
        set landing [path_landing $path]
        if {![llength $landing] || ![dict exists $targets "[lindex $landing 0] [lindex $landing 1]"]} {
            lappend result $path
            continue
        }
        lassign $landing x y via
        lassign [dict get $targets "$x $y"] tx ty
        set head [lindex $path 0]
        set wire_type [lindex $head 2]
        lappend result [list $head [list point $tx $ty] [list tech_via $via]]
        if {$tx != $x && $ty != $y} {
            lappend result [list [list path $met1 $wire_type NULL] [list point $tx $ty] [list point $x $ty]]
            lappend result [list [list path $met1 $wire_type NULL] [list point $x $ty] [list point $x $y]]
        } else {
            lappend result [list [list path $met1 $wire_type NULL] [list point $tx $ty] [list point $x $y]]
        }
    }
    foreach patch $patches {
        lassign $patch x y via
        lassign [via_li1_box $via 0 0] x0 y0 x1 y1
        lappend result [list [list path $li1 ROUTED NULL] [list point $x $y] [list rect $x0 $y0 $x1 $y1]]
    }
    write_paths $wire $result
    return $moves
}

# enclosures that differ from A0 on the given nets: new landings that overhang their pin, and A0 landings
# that overhung their pin and are gone
proc landing_changes {nets} {
    global landings_before landings_by_net pins_before
    set block [ord::get_db_block]
    set now {}
    foreach net $nets {
        if {[$net getWire] eq "NULL"} continue
        foreach landing [landings [$net getWire]] {
            lassign $landing x y via
            dict set now "$x $y" [list $net $via]
        }
    }
    set patches {}
    foreach net $nets {
        if {[$net getWire] eq "NULL"} continue
        foreach path [wire_paths [$net getWire]] {
            set patch [path_patch $path]
            if {[llength $patch]} {
                dict set patches [lrange $patch 0 1] [lrange $patch 2 5]
            }
        }
    }
    set changes {}
    dict for {place entry} $now {
        if {[dict exists $landings_before $place]} continue
        lassign $entry net via
        set rects {}
        foreach iterm [$net getITerms] {
            if {[point_in_rects {*}$place [pin_rects $iterm]]} {
                set rects [pin_rects $iterm]
            }
        }
        if {![llength $rects] || ![inside_rects [via_li1_box $via {*}$place] $rects]} {
            lappend changes "new [$net getName] $place"
        }
    }
    foreach net $nets {
        set name [$net getName]
        if {![dict exists $landings_by_net $name]} continue
        foreach landing [dict get $landings_by_net $name] {
            lassign $landing x y via
            if {[dict exists $now "$x $y"]} continue
            if {[dict exists $patches "$x $y"] && [dict get $patches "$x $y"] eq [via_li1_box $via 0 0]} continue
            set rects {}
            foreach pin [dict get $pins_before $name] {
                set split [string last / $pin]
                if {$split < 0} continue
                set inst [$block findInst [string range $pin 0 $split-1]]
                set iterm [$inst findITerm [string range $pin $split+1 end]]
                if {[point_in_rects $x $y [pin_rects $iterm]]} {
                    set rects [pin_rects $iterm]
                }
            }
            if {![llength $rects] || ![inside_rects [via_li1_box $via $x $y] $rects]} {
                lappend changes "gone $name $x $y"
            }
        }
    }
    return $changes
}
