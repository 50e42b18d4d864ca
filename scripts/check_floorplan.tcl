source flow/load.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/spread.odb"}]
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

proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap_area {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

proc contains {box x y} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# plan targets
set aspect_range {1.4 1.6}
set utilization_target 45.0
set utilization_tolerance 5.0
set region_density_limit 60.0
set macro_spacing_floor 60.0
set fence_share_floor 95.0
set plan_orientations {
    {3 1} MY  {3 2} R0  {3 3} R0
    {2 1} MY            {2 3} MX
    {1 1} R180 {1 2} MX {1 3} MX
}
set routing_layers {met1 met2 met3 met4 met5}

# macros by bank
set banks {}
set macro_area 0.0
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    if {[regexp {u_bank_(\d+)} [$inst getName] -> bank]} {
        dict set banks $bank $inst
    }
    set macro_area [expr {$macro_area + [um [[$inst getBBox] getDX]] * [um [[$inst getBBox] getDY]]}]
}
verdict [expr {[dict size $banks] == 8}] "eight banks found by master ([dict size $banks])"
set master [[dict get $banks 0] getMaster]
set row_site [[lindex [$block getRows] 0] getSite]
set geometry [outline_geometry [um [$master getWidth]] [um [$master getHeight]] [um [$row_site getWidth]] [um [$row_site getHeight]]]

# outline
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set aspect [expr {$core_width / $core_height}]
verdict [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
    [format "core %.1f by %.1f um, aspect %.3f within %s" $core_width $core_height $aspect $aspect_range]
verdict [expr {abs($core_x0 - [lindex [dict get $geometry core] 0]) < 0.01 && abs($core_x1 - [lindex [dict get $geometry core] 2]) < 0.01}] \
    "core matches the outline settings"

# macro grid
set slots [macro_slots $geometry]
set taken {}
dict for {bank inst} $banks {
    set name [$inst getName]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lassign [dict get $slots $bank] row column orientation expected_x expected_y
    set placed_orientation [$inst getOrient]
    verdict [expr {abs($x0 - $expected_x) < 0.01 && abs($y0 - $expected_y) < 0.01}] \
        "bank $bank in row $row column $column at $x0 $y0"
    verdict [expr {$placed_orientation eq [dict get $plan_orientations [list $row $column]]}] \
        "bank $bank orientation $placed_orientation, plan [dict get $plan_orientations [list $row $column]]"
    lappend taken [list $row $column]

    # port 0 faces: data pins toward h1 or h2, side pins toward v1 or v2
    lassign [[$inst findITerm dout0\[0\]] getAvgXY] found data_x data_y
    lassign [[$inst findITerm clk0] getAvgXY] found side_x side_y
    set data_y [um $data_y]
    set side_x [um $side_x]
    set data_edge [expr {abs($data_y - $y0) < abs($data_y - $y1) ? "south" : "north"}]
    set side_edge [expr {abs($side_x - $x0) < abs($side_x - $x1) ? "west" : "east"}]
    set data_channel [dict get {1 {south strip north h1} 2 {south h1 north h2} 3 {south h2 north strip}} $row $data_edge]
    set side_channel [dict get {1 {west strip east v1} 2 {west v1 east v2} 3 {west v2 east strip}} $column $side_edge]
    verdict [expr {$data_channel in {h1 h2} && $side_channel in {v1 v2}}] \
        "bank $bank port 0 data edge faces $data_channel, side edge faces $side_channel"
}
verdict [expr {[llength [lsort -unique $taken]] == 8 && {2 2} ni $taken}] "eight distinct slots with the centre left as hub"
lassign [dict get $geometry columns] column_1 column_2 column_3
lassign [dict get $geometry rows] row_1 row_2 row_3
lassign [dict get $geometry macro] macro_width macro_height
set gaps [list [expr {$column_2 - $column_1 - $macro_width}] [expr {$column_3 - $column_2 - $macro_width}] \
    [expr {$row_2 - $row_1 - $macro_height}] [expr {$row_3 - $row_2 - $macro_height}]]
verdict [expr {[tcl::mathfunc::min {*}$gaps] >= $macro_spacing_floor}] \
    "channels v1 v2 h1 h2 of [join [lmap gap $gaps {format %.1f $gap}] { }] um, at least $macro_spacing_floor"

# cells, without fill and decap
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match *decap* [$master getName]]} continue
    set box [$inst getBBox]
    set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
    set cell_area [expr {$cell_area + $area}]
    lappend cells [list $inst [box_um $box] $area]
}
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]
verdict [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "utilization %.1f%% (%.0f um2 of cells over %.0f um2 free), target %.0f%%" \
        $utilization $cell_area [expr {$core_width * $core_height - $macro_area}] $utilization_target]

# region densities
set row_boxes [lmap row [$block getRows] {box_um [$row getBBox]}]
dict for {region boxes} [dict get $geometry regions] {
    set free 0.0
    set used 0.0
    foreach box $boxes {
        foreach row_box $row_boxes {
            set free [expr {$free + [overlap_area $box $row_box]}]
        }
        foreach cell $cells {
            lassign $cell inst cell_box area
            lassign $cell_box x0 y0 x1 y1
            if {[contains $box [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]} {
                set used [expr {$used + $area}]
            }
        }
    }
    set density [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]
    verdict [expr {$free > 0 && $density <= $region_density_limit}] \
        [format "region %-3s density %.1f%% of %.0f um2, limit %.0f%%" $region $density $free $region_density_limit]
}

# keep-outs
set strip_intruders {}
dict for {side box} [dict get $geometry strips] {
    foreach cell $cells {
        lassign $cell inst cell_box area
        if {[overlap_area $box $cell_box] > 0} {
            lappend strip_intruders [$inst getName]
        }
    }
}
verdict [expr {![llength $strip_intruders]}] \
    "routing strips hold no cells ([llength $strip_intruders] cells[expr {[llength $strip_intruders] ? ", first [lindex $strip_intruders 0]" : ""}])"
lassign [dict get $geometry place] place_x0 place_y0 place_x1 place_y1
set halo_intruders {}
foreach inst [dict values $banks] {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set halo_box [list [expr {max($x0 - $macro_halo, $place_x0)}] [expr {max($y0 - $macro_halo, $place_y0)}] \
        [expr {min($x1 + $macro_halo, $place_x1)}] [expr {min($y1 + $macro_halo, $place_y1)}]]
    foreach cell $cells {
        lassign $cell cell_inst cell_box area
        if {[overlap_area $halo_box $cell_box] > 0} {
            lappend halo_intruders [$cell_inst getName]
        }
    }
}
verdict [expr {![llength $halo_intruders]}] \
    "macro halos of $macro_halo um are empty ([llength $halo_intruders] cells[expr {[llength $halo_intruders] ? ", first [lindex $halo_intruders 0]" : ""}])"

# macro pin cells
# every port-0 input that is not tied is driven by a cell beside its pin, and every read bit is captured beside it.
# a data edge holds its 32 captures and 41 buffers in a band of rows about 300 um long over its 200 um of pins,
# so a cell can sit up to about 40 um from its pin
set pin_reach 40.0
set far_pins {}
set pin_cells 0
foreach inst [dict values $banks] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![regexp {^(addr0|din0|dout0)\[|^(csb0|web0)$} $pin]} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        set partners {}
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {[$other_inst isBlock]} continue
            set master_name [[$other_inst getMaster] getName]
            if {[string match *dout0* $pin]} {
                if {[[$other getMTerm] getName] eq "D" && [$other_inst findITerm CLK] ne "NULL"} {
                    lappend partners $other_inst
                }
            } elseif {[$other isOutputSignal] && $master_name ne "sky130_fd_sc_hd__conb_1"} {
                lappend partners $other_inst
            }
        }
        if {[string match *dout0* $pin] && ![llength $partners]} {
            lappend far_pins "[$inst getName]/$pin no capture"
            continue
        }
        foreach partner $partners {
            incr pin_cells
            set box [$partner getBBox]
            set distance [expr {[um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]]}]
            if {$distance > $pin_reach} {
                lappend far_pins [format "%s/%s %.0f um" [$inst getName] $pin $distance]
            }
        }
    }
}
verdict [expr {$pin_cells > 0 && ![llength $far_pins]}] \
    "macro input drivers and read captures within $pin_reach um of their pins ($pin_cells cells[expr {[llength $far_pins] ? ", [llength $far_pins] off, first [lindex $far_pins 0]" : ""}])"

# unit fences
# the region table gives each unit's first placement. the flow places the units inside fences of their zones
# first (place.odb) and then places the design again without fences, so that congestion may move cells
# out (flow/spread.tcl). the rule holds the first placement: the share of each fenced
# unit's cell area that lies in its zones. the final placement's share is reported beside it and has no limit.
# the buffers that repair adds on a unit's nets after placement take the unit's name but not its place, so they
# are left out
set first_database [expr {[info exists ::env(CHECK_FIRST_DB)] ? $::env(CHECK_FIRST_DB) : "$build_dir/place.odb"}]
proc unit_cells {block} {
    set unit_cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match *decap* [$master getName]]} continue
        set box [$inst getBBox]
        lappend unit_cells [list $inst [box_um $box] [expr {[um [$box getDX]] * [um [$box getDY]]}]]
    }
    return $unit_cells
}
proc zone_share {unit_cells zones units} {
    global geometry
    set inside 0.0
    set total 0.0
    foreach cell $unit_cells {
        lassign $cell inst cell_box area
        set parts [split [$inst getName] /]
        if {[lindex $parts 0] ni $units || [regexp {^(place|wire|rebuffer|split|hold|load_slew|max_length)\d+$} [lindex $parts end]]} continue
        set total [expr {$total + $area}]
        lassign $cell_box x0 y0 x1 y1
        foreach zone $zones {
            if {[contains [dict get $geometry zones $zone] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]} {
                set inside [expr {$inside + $area}]
                break
            }
        }
    }
    return [list $inside $total]
}
if {![file exists $first_database]} {
    verdict 0 "units: first placement $first_database missing"
} else {
    set first_db [odb::dbDatabase_create]
    odb::read_db $first_db $first_database
    set first_cells [unit_cells [[$first_db getChip] getBlock]]
    foreach {zones units} $unit_fences {
        lassign [zone_share $first_cells $zones $units] inside total
        set share [expr {$total > 0 ? 100.0 * $inside / $total : 0.0}]
        lassign [zone_share $cells $zones $units] final_inside final_total
        set final_share [expr {$final_total > 0 ? 100.0 * $final_inside / $final_total : 0.0}]
        verdict [expr {$total > 0 && $share >= $fence_share_floor}] \
            [format "units %s: first placement %.1f%% of %.0f um2 in %s, at least %.0f%% (final placement %.1f%%)" \
                [join $units ,] $share $total [join $zones ,] $fence_share_floor $final_share]
    }
    odb::dbDatabase_destroy $first_db
}

# pin sides
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set pin_spans [dict get $geometry pins]
set pin_rules [list \
    $west_pins west [dict get $pin_spans west] \
    $east_pins east [dict get $pin_spans east] \
    $north_pins north [dict get $pin_spans north] \
    $south_v1_pins south [dict get $pin_spans south_v1] \
    $south_v2_pins south [dict get $pin_spans south_v2]]
set pin_misses {}
set pin_count 0
foreach {patterns edge span} $pin_rules {
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        set bterm [$block findBTerm $name]
        incr pin_count
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        lassign [box_um $pin_box] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        lassign $span low high
        set on_edge [dict get [list west [expr {$x0 <= $die_x0}] east [expr {$x1 >= $die_x1}] \
            north [expr {$y1 >= $die_y1}] south [expr {$y0 <= $die_y0}]] $edge]
        set along [expr {$edge in {west east} ? $y : $x}]
        if {!$on_edge || $along < $low || $along > $high} {
            lappend pin_misses $name
        }
    }
}
verdict [expr {$pin_count == [llength [$block getBTerms]] && ![llength $pin_misses]}] \
    "pins on their edges and spans ($pin_count of [llength [$block getBTerms]] ports ruled[expr {[llength $pin_misses] ? ", off: [lrange $pin_misses 0 4]" : ""}])"

# routing layers
verdict [expr {$min_routing_layer eq "met1" && $max_routing_layer eq "met5"}] \
    "flow routes on $min_routing_layer to $max_routing_layer"
set off_layers {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $routing_layers} {
                lappend off_layers "[$bterm getName] $layer"
            }
        }
    }
}
set decoder [odb::dbWireDecoder]
set branch_starts [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] ni $routing_layers} {
                lappend off_layers "[$net getName] [$layer getName]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue

    # routed segments and patches
    # vias are left out, because the pin access vias land on li1 at every cell pin. a path and a branch both
    # begin with a point of their own (a branch at its junction's point), so a segment ends only at a later one
    $decoder begin $wire
    set wire_layers {}
    set started 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode in $branch_starts} {
            set started 0
        } elseif {$opcode in $points} {
            if {$started} {
                lappend wire_layers [[$decoder getLayer] getName]
            }
            set started 1
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            lappend wire_layers [[$decoder getLayer] getName]
        }
    }
    foreach layer_name [lsort -unique $wire_layers] {
        if {$layer_name ni $routing_layers} {
            lappend off_layers "[$net getName] $layer_name"
        }
    }
}
verdict [expr {![llength $off_layers]}] "pins and wires on met1 to met5 only[expr {[llength $off_layers] ? ", off: [lrange $off_layers 0 4]" : ""}]"

# scan
# a scan enable may reach the port through repair buffers and inverter pairs
proc reaches_scan_enable {net port_net} {
    set inversions 0
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {$net eq $port_net} {
            return [expr {$inversions % 2 == 0}]
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [[$driver getMaster] getName] -> kind]} {
            return 0
        }
        if {[string match *inv $kind]} {
            incr inversions
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
set plain {}
set flops 0
set scan_enable [[$block findBTerm scan_en] getNet]
set loose_enables 0
foreach register [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {[$inst isBlock]} continue
    incr flops
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__s(e)?df} $master_name]} {
        lappend plain "[$inst getName] $master_name"
    } elseif {![reaches_scan_enable [[$inst findITerm SCE] getNet] $scan_enable]} {
        incr loose_enables
    }
}
verdict [expr {$flops > 0 && ![llength $plain]}] \
    "every flop a scan flop ($flops flops[expr {[llength $plain] ? ", plain: [lrange $plain 0 2]" : ""}])"
verdict [expr {$loose_enables == 0}] "scan enables on scan_en ($loose_enables elsewhere)"

# flow settings
verdict [expr {$place_density * 100.0 <= $region_density_limit}] "placement density setting $place_density"

if {$misses} {
    puts "check_floorplan: $misses misses in $database"
    exit 1
}
puts "check_floorplan: all targets held in $database"
