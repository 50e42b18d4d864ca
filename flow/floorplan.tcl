source flow/load.tcl

read_db $build_dir/synth.odb
read_sdc flow/silba_cci.sdc
source $platform_dir/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
foreach lib [$db getLibs] {
    set found [$lib findSite unithd]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# macros by bank
set banks {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    if {![regexp {u_bank_(\d+)} [$inst getName] -> bank]} {
        error "macro [$inst getName] has no bank index in its name"
    }
    dict set banks $bank $inst
}
if {[dict size $banks] != 8} {
    error "expected eight macros, found [dict size $banks]"
}
set master [[dict get $banks 0] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]

# outline
set geometry [outline_geometry $macro_width $macro_height $site_width $row_height]
puts "die [dict get $geometry die] core [dict get $geometry core]"
initialize_floorplan -die_area [dict get $geometry die] -core_area [dict get $geometry core] -site unithd
source $platform_dir/make_tracks.tcl

# tie cells
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

# macro grid
dict for {bank slot} [macro_slots $geometry] {
    lassign $slot row column orientation x y
    set inst [dict get $banks $bank]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    puts "bank $bank: row $row column $column $orientation at $x $y"
}

# rows
# rows stay inside the macro grid's outline and are cut round each macro and its halo, so the routing strips
# round the grid hold no cells
lassign [lmap value [dict get $geometry place] {ord::microns_to_dbu $value}] place_x0 place_y0 place_x1 place_y1
set halo [ord::microns_to_dbu $macro_halo]
set keep_outs {}
foreach inst [dict values $banks] {
    set box [$inst getBBox]
    lappend keep_outs [list \
        [expr {max([$box xMin] - $halo, $place_x0)}] \
        [expr {max([$box yMin] - $halo, $place_y0)}] \
        [expr {min([$box xMax] + $halo, $place_x1)}] \
        [expr {min([$box yMax] + $halo, $place_y1)}]]
}
set site_step [$site getWidth]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$y0 < $place_y0 || $y1 > $place_y1} continue
    set row_x0 [expr {[$box xMin] + (($place_x0 - [$box xMin] + $site_step - 1) / $site_step) * $site_step}]
    set row_x1 [expr {$row_x0 + (($place_x1 - $row_x0) / $site_step) * $site_step}]
    set pieces [list [list $row_x0 $row_x1]]
    foreach keep_out $keep_outs {
        lassign $keep_out kx0 ky0 kx1 ky1
        if {$y1 <= $ky0 || $y0 >= $ky1} continue
        set remaining {}
        foreach piece $pieces {
            lassign $piece px0 px1
            if {$px1 <= $kx0 || $px0 >= $kx1} {
                lappend remaining $piece
                continue
            }
            if {$px0 < $kx0} {
                lappend remaining [list $px0 [expr {$px0 + (($kx0 - $px0) / $site_step) * $site_step}]]
            }
            if {$px1 > $kx1} {
                lappend remaining [list [expr {$px1 - (($px1 - $kx1) / $site_step) * $site_step}] $px1]
            }
        }
        set pieces $remaining
    }
    set part 0
    foreach piece $pieces {
        lassign $piece px0 px1
        set sites [expr {($px1 - $px0) / $site_step}]
        if {$sites <= 0} continue
        odb::dbRow_create $block ${name}_$part $site $px0 $y0 $orient HORIZONTAL $sites $site_step
        incr part
    }
}

# channel mouths
foreach box [dict get $geometry mouths] {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
}

# pins
proc edge_range {span} {
    global pin_inset
    lassign $span low high
    return "[expr {$low + $pin_inset}]-[expr {$high - $pin_inset}]"
}
set pins [dict get $geometry pins]
set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:[edge_range [dict get $pins west]]
set_io_pin_constraint -pin_names [get_ports $east_pins] -region right:[edge_range [dict get $pins east]]
set_io_pin_constraint -pin_names [get_ports $north_pins] -region top:[edge_range [dict get $pins north]]
set_io_pin_constraint -pin_names [get_ports $south_v1_pins] -region bottom:[edge_range [dict get $pins south_v1]]
set_io_pin_constraint -pin_names [get_ports $south_v2_pins] -region bottom:[edge_range [dict get $pins south_v2]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

write_db $build_dir/floorplan.odb
