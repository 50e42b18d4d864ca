proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc round_grid {value} {
    return [expr {round($value * 200.0) / 200.0}]
}

# outline, macro slots and regions in microns, from the settings and the sizes found in the libraries
proc outline_geometry {macro_width macro_height site_width row_height} {
    global core_margin strip_west strip_east strip_south strip_north
    global channel_v1 channel_v2 channel_h1 channel_h2 sram_top_pitch sram_top_offset

    # the core starts on the site and row grid, as initialize_floorplan would snap it there
    set core_x0 [round_grid [snap_up $core_margin $site_width]]
    set core_y0 [round_grid [snap_up $core_margin $row_height]]

    # columns snap to the site grid so that row cuts fall on whole sites
    set column_1 [round_grid [expr {$core_x0 + [snap_up $strip_west $site_width]}]]
    set column_2 [round_grid [expr {$column_1 + $macro_width + [snap_up $channel_v1 $site_width]}]]
    set column_3 [round_grid [expr {$column_2 + $macro_width + [snap_up $channel_v2 $site_width]}]]
    set core_x1 [round_grid [expr {$column_3 + $macro_width + [snap_up $strip_east $site_width]}]]

    # rows move up until each macro top lands on the pitch plus its offset
    set row_y {}
    set bottom [expr {$core_y0 + $strip_south}]
    foreach channel [list $channel_h1 $channel_h2 0.0] {
        set top [expr {[snap_up [expr {$bottom + $macro_height - $sram_top_offset}] $sram_top_pitch] + $sram_top_offset}]
        set row [round_grid [expr {$top - $macro_height}]]
        lappend row_y $row
        set bottom [expr {$row + $macro_height + $channel}]
    }
    lassign $row_y row_1 row_2 row_3
    set core_y1 [round_grid [expr {$core_y0 + [snap_up [expr {$row_3 + $macro_height + $strip_north - $core_y0}] $row_height]}]]

    set place_x0 $column_1
    set place_x1 [expr {$column_3 + $macro_width}]
    set place_y0 $row_1
    set place_y1 [expr {$row_3 + $macro_height}]

    dict set geometry die [list 0.0 0.0 [expr {$core_x1 + $core_x0}] [expr {$core_y1 + $core_y0}]]
    dict set geometry core [list $core_x0 $core_y0 $core_x1 $core_y1]
    dict set geometry columns [list $column_1 $column_2 $column_3]
    dict set geometry rows [list $row_1 $row_2 $row_3]
    dict set geometry macro [list $macro_width $macro_height]
    dict set geometry place [list $place_x0 $place_y0 $place_x1 $place_y1]

    # regions
    set h1 [list $place_x0 [expr {$row_1 + $macro_height}] $place_x1 $row_2]
    set h2 [list $place_x0 [expr {$row_2 + $macro_height}] $place_x1 $row_3]
    set v1_x0 [expr {$column_1 + $macro_width}]
    set v2_x0 [expr {$column_2 + $macro_width}]
    set v1 {}
    set v2 {}
    foreach row $row_y {
        lappend v1 [list $v1_x0 $row $column_2 [expr {$row + $macro_height}]]
        lappend v2 [list $v2_x0 $row $column_3 [expr {$row + $macro_height}]]
    }
    dict set geometry regions hub [list [list $column_2 $row_2 $v2_x0 [expr {$row_2 + $macro_height}]]]
    dict set geometry regions h1 [list $h1]
    dict set geometry regions h2 [list $h2]
    dict set geometry regions v1 $v1
    dict set geometry regions v2 $v2

    dict set geometry strips west [list $core_x0 $core_y0 $place_x0 $core_y1]
    dict set geometry strips east [list $place_x1 $core_y0 $core_x1 $core_y1]
    dict set geometry strips south [list $place_x0 $core_y0 $place_x1 $place_y0]
    dict set geometry strips north [list $place_x0 $place_y1 $place_x1 $core_y1]

    set mouths {}
    foreach x_span [list [list $v1_x0 $column_2] [list $v2_x0 $column_3]] {
        foreach y_span [list [list [lindex $h1 1] [lindex $h1 3]] [list [lindex $h2 1] [lindex $h2 3]]] {
            lappend mouths [list [lindex $x_span 0] [lindex $y_span 0] [lindex $x_span 1] [lindex $y_span 1]]
        }
    }
    dict set geometry mouths $mouths

    # zones: the channel segments between mouths, named by channel and by column (W, C, E) or row (S, M, N)
    set column_spans [list W [list $column_1 $v1_x0] C [list $column_2 $v2_x0] E [list $column_3 $place_x1]]
    foreach name {h1 h2} box [list $h1 $h2] {
        dict for {part span} $column_spans {
            dict set geometry zones $name$part [list [lindex $span 0] [lindex $box 1] [lindex $span 1] [lindex $box 3]]
        }
    }
    foreach name {v1 v2} boxes [list $v1 $v2] {
        foreach part {S M N} box $boxes {
            dict set geometry zones $name$part $box
        }
    }
    dict set geometry zones hub [lindex [dict get $geometry regions hub] 0]

    # pin spans on the die edge
    dict set geometry pins west [list [lindex $h2 1] [lindex $h2 3]]
    dict set geometry pins east [list [lindex $h2 1] [lindex $h2 3]]
    dict set geometry pins north [list $v1_x0 $column_2]
    dict set geometry pins south_v1 [list $v1_x0 $column_2]
    dict set geometry pins south_v2 [list $v2_x0 $column_3]
    return $geometry
}

# slot of each bank: {row column orientation x y}, with x and y the lower left corner of the placed macro
proc macro_slots {geometry} {
    global bank_slots
    set slots {}
    dict for {bank slot} $bank_slots {
        lassign $slot row column orientation
        set x [lindex [dict get $geometry columns] [expr {$column - 1}]]
        set y [lindex [dict get $geometry rows] [expr {$row - 1}]]
        dict set slots $bank [list $row $column $orientation $x $y]
    }
    return $slots
}
