source flow/load.tcl
source flow/backend_settings.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/groute.odb"}]
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set macro_master [$inst getMaster]
        break
    }
}
set site [[lindex [$block getRows] 0] getSite]
set geometry [outline_geometry [um [$macro_master getWidth]] [um [$macro_master getHeight]] [um [$site getWidth]] [um [$site getHeight]]]

# areas: the channel segments and the four mouths
set areas [dict get $geometry zones]
set index 1
foreach box [dict get $geometry mouths] {
    dict set areas mouth$index $box
    incr index
}

# tracks that each area offers across its width and its height, less the global route's layer adjustment
set adjustments [dict create {*}$layer_adjustments]
proc tracks {box} {
    global tech adjustments
    lassign $box x0 y0 x1 y1
    set across 0
    set along 0
    foreach name {met1 met2 met3 met4 met5} {
        set layer [$tech findLayer $name]
        set pitch [um [$layer getPitch]]
        set keep [expr {1.0 - [dict get $adjustments $name]}]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set across [expr {$across + int(($y1 - $y0) / $pitch * $keep)}]
        } else {
            set along [expr {$along + int(($x1 - $x0) / $pitch * $keep)}]
        }
    }
    return [list $across $along]
}

proc unit_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set name [[$iterm getInst] getName]
            set parts [split $name /]
            if {[llength $parts] > 1} {
                return [lindex $parts 0]
            }
            if {[string match spare_* $name]} {
                return spare
            }
            return top
        }
    }
    return port
}

# nets whose guides pass through each area, by the unit that drives them
set counts {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set guides [$net getGuides]
    if {![llength $guides]} continue
    set unit [unit_of $net]
    set seen {}
    foreach guide $guides {
        set box [$guide getBox]
        set gx0 [um [$box xMin]]
        set gy0 [um [$box yMin]]
        set gx1 [um [$box xMax]]
        set gy1 [um [$box yMax]]
        dict for {area area_box} $areas {
            if {[dict exists $seen $area]} continue
            lassign $area_box x0 y0 x1 y1
            if {$gx1 > $x0 && $gx0 < $x1 && $gy1 > $y0 && $gy0 < $y1} {
                dict set seen $area 1
            }
        }
    }
    foreach area [dict keys $seen] {
        dict incr counts "$area $unit"
    }
}

puts "area      box (um)                          tracks across/along  nets  largest units"
dict for {area box} $areas {
    set total 0
    set by_unit {}
    dict for {key count} $counts {
        lassign $key name unit
        if {$name ne $area} continue
        incr total $count
        lappend by_unit [list $unit $count]
    }
    set by_unit [lsort -integer -decreasing -index 1 $by_unit]
    lassign [tracks $box] across along
    set top [join [lmap entry [lrange $by_unit 0 4] {format "%s %d" {*}$entry}] ", "]
    puts [format "%-9s %-34s %5d / %5d        %5d  %s" $area [join [lmap value $box {format %.1f $value}] " "] $across $along $total $top]
}
