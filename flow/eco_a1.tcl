source flow/backend.tcl
source flow/route_common.tcl
source flow/guides.tcl
source flow/guides_kept.tcl
source flow/eco_landings.tcl

# the routed A0 database as signed off, fill included
read_db $build_dir/final.odb
set_layer_rules
set ::clock_tree_built 1
read_sdc flow/silba_cci.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set stage_log $backend_dir/logs/eco.log

# start state: cells, pins of each net, and each net's wire
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set entries {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend entries [$wire getOpcode $index] [$wire getData $index]
    }
    return $entries
}

set cells_before [cell_state $block]
set pins_before {}
set wires_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
    dict set wires_before [$net getName] [wire_signature $net]
}
record_landings $block
puts "landings of A0: [dict size $landings_before]"

# fill
# the routers of A0 ran before the fill went in, so it leaves while the changed nets are routed and comes back
# cell for cell afterwards
set fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
}
remove_fillers
puts "fill cells removed: [llength $fill]"

# the straightened nets' guides, given back after the incremental route to those that it was not asked to route
# (flow/guides.tcl)
set kept_guides [keep_straightened_guides $block]
global_route -start_incremental

# registers, found by the name that synthesis gave them
proc register_named {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm CLK] eq "NULL"} continue
        set plain [string map {\\ {}} [$inst getName]]
        if {$plain eq $name || [string first "$name\$" $plain] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "register $name: [llength $found] instances found"
    }
    return [lindex $found 0]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]
}

# register that drives a net, through buffers
proc register_behind {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            return $inst
        }
        if {![is_buffer $inst]} {
            return {}
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# a net and the outputs of the buffers behind it, which carry the same value
proc buffered_copies {net} {
    set copies [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![is_buffer $inst]} continue
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend copies $output
            }
        }
    }
    return $copies
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# of several copies of a signal, the one with a pin nearest to a point, and that pin's place
proc nearest_copy {copies point} {
    set best {}
    set best_distance 1e30
    foreach net $copies {
        foreach iterm [$net getITerms] {
            set place [cell_center [$iterm getInst]]
            if {[distance $place $point] < $best_distance} {
                set best_distance [distance $place $point]
                set best [list $net $place]
            }
        }
    }
    return $best
}

# free spare cells
# a spare gate is free while its output has no net, and a spare flop while its data input is tied off. the
# tie nets and the gates are dont_touch, which connect refuses, so the flag is lifted for the edits
set free {}
set tie_nets {}
foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}\\d+_(\[a-z0-9\]+)(_\\d+)?\$" [$inst getName] -> kind]} continue
    if {$kind eq "flop"} {
        set data [[$inst findITerm D] getNet]
        set tied [expr {$data ne "NULL" && [string match *conb* [[[[driver_of $data] getInst] getMaster] getName]]}]
        if {$tied} {
            dict lappend free flop $inst
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[$iterm getNet] eq "NULL"} {
                dict lappend free $kind $inst
            } elseif {$kind eq "tie"} {
                lappend tie_nets [$iterm getNet]
            }
        }
    }
}
foreach net $tie_nets {
    $net setDoNotTouch 0
}
puts "free spare cells: [join [lmap kind [lsort [dict keys $free]] {format "%s %d" $kind [llength [dict get $free $kind]]}] {, }]"

set used {}
proc take_spare {kind point role {allowed {}}} {
    global free used
    set best {}
    set best_distance 1e30
    foreach inst [dict get $free $kind] {
        if {[llength $allowed] && [lsearch -exact $allowed $inst] < 0} continue
        set candidate [distance [cell_center $inst] $point]
        if {$candidate < $best_distance} {
            set best_distance $candidate
            set best $inst
        }
    }
    if {$best eq ""} {
        error "no free spare $kind left for $role"
    }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    $best setDoNotTouch 0
    lappend used [list $role $best $best_distance]
    return $best
}

proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

proc new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    return [odb::dbNet_create $block $name]
}

# change 1: raw sample on overrange
# a spare mux on each output bit between the saturation logic and the output register selects the raw sample,
# two bits up, while transport_flag is set
set output_registers {}
foreach bterm [$block getBTerms] {
    if {[regexp {^out_data\[(\d+)\]$} [$bterm getName] -> bit]} {
        dict set output_registers $bit [register_behind [$bterm getNet]]
    }
}
if {[dict size $output_registers] != 12 || "" in [dict values $output_registers]} {
    error "the registers behind out_data were not all found"
}
set muxes {}
foreach bit [lsort -integer [dict keys $output_registers]] {
    set register [dict get $output_registers $bit]
    dict set muxes $bit [take_spare mux2 [cell_center $register] "out_data\[$bit\] select"]
}

# transport_flag runs from the transport registers beside the replica register to the output registers, so it
# is repeated by spare inverters no more than repeater_reach apart, and the last ones each drive at most
# select_fanout mux selects (run on A0 of run r13: six selects on one inverter reached 0.80 ns of slew at ss)
set repeater_reach 150.0
set select_fanout 4
proc repeat {net from to count segments name role} {
    for {set stage 1} {$stage <= $count} {incr stage} {
        set share [expr {double($stage) / $segments}]
        set point [list [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
            [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
        set repeater [take_spare inv $point "$role repeater $stage"]
        attach $repeater A $net
        set net [new_net ${name}_$stage]
        [$repeater findITerm Y] connect $net
    }
    return $net
}
set flag_register [register_named u_sample_path/transport_flag]
set sum_x 0.0
set sum_y 0.0
dict for {bit mux} $muxes {
    lassign [cell_center $mux] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set mux_center [list [expr {$sum_x / 12}] [expr {$sum_y / 12}]]
lassign [nearest_copy [buffered_copies [[$flag_register findITerm Q] getNet]] $mux_center] flag_net flag_place
set stages [expr {max(1, int(ceil([distance $flag_place $mux_center] / $repeater_reach)))}]
set select_net [repeat $flag_net $flag_place $mux_center [expr {$stages - 1}] $stages \
    u_sample_path/transport_flag_repeated transport_flag]
set by_height [lsort -real -index 1 [lmap bit [dict keys $muxes] {list $bit [lindex [cell_center [dict get $muxes $bit]] 1]}]]
set groups [expr {int(ceil(12.0 / $select_fanout))}]
set group_size [expr {int(ceil(12.0 / $groups))}]
for {set group 0} {$group < $groups} {incr group} {
    set members [lmap entry [lrange $by_height [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]] {lindex $entry 0}]
    set sum_x 0.0
    set sum_y 0.0
    foreach bit $members {
        lassign [cell_center [dict get $muxes $bit]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set driver [take_spare inv [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]] \
        "transport_flag select driver $group"]
    attach $driver A $select_net
    set group_net [new_net u_sample_path/transport_flag_select_$group]
    [$driver findITerm Y] connect $group_net
    foreach bit $members {
        attach [dict get $muxes $bit] S $group_net
    }
}

# an odd number of inverters on the select swaps the mux inputs
set select_true [expr {$stages % 2 == 0}]
dict for {bit mux} $muxes {
    set register [dict get $output_registers $bit]
    set cleaned [[$register findITerm D] getNet]
    [$register findITerm D] disconnect
    attach $mux [expr {$select_true ? "A0" : "A1"}] $cleaned
    if {$bit >= 2} {
        set raw_register [register_named "u_sample_path/transport_sample\[[expr {$bit - 2}]\]"]
        set raw [lindex [nearest_copy [buffered_copies [[$raw_register findITerm Q] getNet]] [cell_center $mux]] 0]
        attach $mux [expr {$select_true ? "A1" : "A0"}] $raw
    }
    set selected [new_net u_sample_path/out_data_selected_$bit]
    [$mux findITerm X] connect $selected
    [$register findITerm D] connect $selected
}
puts "change 1: [dict size $muxes] muxes, transport_flag repeated in $stages stages and [expr {$groups}] select drivers"

# change 2: template writes stop for the rest of the line
set strobe_register [register_named u_template_updater/upd_write_valid]
set read_ovr_register [register_named u_template_updater/read_ovr]
set strobe [[$strobe_register findITerm Q] getNet]
set read_ovr [[$read_ovr_register findITerm Q] getNet]
set site [cell_center $strobe_register]

# read_ovr sits beside the decimator's output, away from the write strobe, so the gates at the strobe take it
# through an even number of repeaters (run on A0 of run r13: 270 um on the register's own output, 1.19 ns of
# slew at ss)
lassign [nearest_copy [buffered_copies $read_ovr] $site] read_ovr_near read_ovr_place
set read_ovr_stages [expr {int(ceil([distance $read_ovr_place $site] / $repeater_reach))}]
if {$read_ovr_stages > 1} {
    incr read_ovr_stages [expr {$read_ovr_stages % 2}]
    set read_ovr_near [repeat $read_ovr_near $read_ovr_place $site $read_ovr_stages $read_ovr_stages \
        u_template_updater/read_ovr_repeated read_ovr]
}

# line overrange flag
# a free spare flop on an ungated adc_clk leaf that is stitched into a scan chain, whose scan connections stay
proc ungated_adc_leaf {inst} {
    lassign [clock_root [$inst findITerm CLK]] port inversions
    if {$port ne "adc_clk" || $inversions != 0} {
        return 0
    }
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [driver_of $net]
        set master [[[$driver getInst] getMaster] getName]
        if {[string match *dlclkp* $master]} {
            return 0
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}
proc in_scan_chain {inst} {
    set scan_in [[$inst findITerm SCD] getNet]
    set scan_out [[$inst findITerm Q] getNet]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        return 0
    }
    set fed [expr {[driver_of $scan_in] ne "" || [llength [$scan_in getBTerms]]}]
    set feeds [llength [$scan_out getBTerms]]
    foreach iterm [$scan_out getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set feeds 1
        }
    }
    return [expr {$fed && $feeds}]
}
set flop_candidates {}
foreach inst [dict get $free flop] {
    if {[ungated_adc_leaf $inst] && [in_scan_chain $inst]} {
        lappend flop_candidates $inst
    }
}
set flag_flop [take_spare flop $site "line_overrange flop" $flop_candidates]
set flag [[$flag_flop findITerm Q] getNet]
attach $flag_flop RESET_B [[$strobe_register findITerm RESET_B] getNet]

# line_first (dec_valid with dec_word 0) is found by its function among the nets ahead of line_write, which
# takes its line setting at word 0. each net whose support is exactly those ten registers is evaluated on all
# 1,024 inputs through the Liberty functions of its cells
proc cell_function {inst pin} {
    global cell_functions
    set master [[$inst getMaster] getName]
    if {![info exists cell_functions($master/$pin)]} {
        set port [lindex [get_lib_pins -of_objects [lindex [get_lib_cells */$master] 0] -filter "name == $pin"] 0]
        set text [string map {* && + || ^ ^} [$port function]]
        set cell_functions($master/$pin) [regsub -all {\m([A-Z][A-Z0-9_]*)\M} $text {$inputs(\1)}]
    }
    return $cell_functions($master/$pin)
}
proc net_value {net values} {
    upvar $values known
    set name [$net getName]
    if {[info exists known($name)]} {
        return $known($name)
    }
    set driver [driver_of $net]
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set inputs([[$iterm getMTerm] getName]) [net_value [$iterm getNet] known]
    }
    set known($name) [expr [cell_function $inst [[$driver getMTerm] getName]] ? 1 : 0]
    return $known($name)
}
proc support {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        set driver [driver_of $current]
        if {$driver eq "" || [[$driver getInst] findITerm CLK] ne "NULL"} {
            dict set found [$current getName] $current
            continue
        }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend pending [$iterm getNet]
            }
        }
        if {[dict size $found] > 10} break
    }
    return $found
}
set valid_net [[[register_named u_downconverter/dec_valid] findITerm Q] getNet]
set word_nets {}
for {set bit 0} {$bit < 9} {incr bit} {
    lappend word_nets [[[register_named "u_downconverter/dec_word\[$bit\]"] findITerm Q] getNet]
}
set wanted [lsort [lmap net [concat $valid_net $word_nets] {$net getName}]]
set candidates {}
set pending [list [list [[[register_named u_template_updater/line_write] findITerm D] getNet] 0]]
set seen {}
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net depth
    if {[dict exists $seen [$net getName]] || $depth > 8} continue
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq "" || [[$driver getInst] findITerm CLK] ne "NULL"} continue
    if {[lsort [dict keys [support $net]]] eq $wanted} {
        lappend candidates $net
    }
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend pending [list [$iterm getNet] [expr {$depth + 1}]]
        }
    }
}
set line_first {}
set line_first_polarity {}
foreach net $candidates {
    set matches 1
    set inverted 1
    for {set pattern 0} {$pattern < 1024} {incr pattern} {
        array unset values
        set values([$valid_net getName]) [expr {$pattern & 1}]
        foreach word $word_nets bit {1 2 3 4 5 6 7 8 9} {
            set values([$word getName]) [expr {($pattern >> $bit) & 1}]
        }
        set expected [expr {$pattern == 1}]
        set value [net_value $net values]
        if {$value != $expected} {
            set matches 0
        }
        if {$value == $expected} {
            set inverted 0
        }
    }
    if {$matches || $inverted} {
        set place [cell_center [[driver_of $net] getInst]]
        if {$line_first eq "" || [distance $place $site] < [distance [cell_center [[driver_of $line_first] getInst]] $site]} {
            set line_first $net
            set line_first_polarity [expr {$matches ? "true" : "inverted"}]
        }
    }
}
if {$line_first eq ""} {
    error "no net ahead of line_write carries line_first ([llength $candidates] candidates)"
}
puts "line_first: net [$line_first getName] ($line_first_polarity), of [llength $candidates] candidates"

# the flag's next state: cleared at line_first, else set by a template write of an overranged sample
#   count_n = !(upd_write_valid & read_ovr)
#   kept_n  = line_overrange ? 0 : count_n, that is !(line_overrange | upd_write_valid & read_ovr)
#   next    = !(line_first | kept_n)
set flag_place [cell_center $flag_flop]
set count_gate [take_spare nand2 $flag_place "template_ovr_count_n"]
attach $count_gate A $strobe
attach $count_gate B $read_ovr_near
set count_net [new_net u_template_updater/template_ovr_count_n]
[$count_gate findITerm Y] connect $count_net

set kept_gate [take_spare mux2 $flag_place "line_overrange kept_n"]
attach $kept_gate A0 $count_net
attach $kept_gate S $flag
set kept_net [new_net u_template_updater/line_overrange_kept_n]
[$kept_gate findITerm X] connect $kept_net

if {$line_first_polarity eq "inverted"} {
    set inverter [take_spare inv $flag_place "line_first"]
    attach $inverter A $line_first
    set line_first [new_net u_template_updater/line_first]
    [$inverter findITerm Y] connect $line_first
}
set next_gate [take_spare nor2 $flag_place "line_overrange next"]
attach $next_gate A $line_first
attach $next_gate B $kept_net
set next_net [new_net u_template_updater/line_overrange_next]
[$next_gate findITerm Y] connect $next_net
attach $flag_flop D $next_net

# write strobe, gated as the synthesized A1 netlist gates it
#   allowed = !(line_overrange | read_ovr)
#   upd_write_enable = upd_write_valid & allowed
set allowed_gate [take_spare nor2 $site "write allowed"]
attach $allowed_gate A $flag
attach $allowed_gate B $read_ovr_near
set allowed_net [new_net u_template_updater/write_allowed]
[$allowed_gate findITerm Y] connect $allowed_net

set enable_gate [take_spare nand2 $site "upd_write_enable_n"]
attach $enable_gate A $allowed_net
attach $enable_gate B $strobe
set enable_n_net [new_net u_template_updater/upd_write_enable_n]
[$enable_gate findITerm Y] connect $enable_n_net

set enable_driver [take_spare inv $site "upd_write_enable"]
attach $enable_driver A $enable_n_net
set enable [new_net upd_write_enable]
[$enable_driver findITerm Y] connect $enable

# loads of the strobe
# the store and the pass counter move to the gated strobe. the overrange count (the gate that also reads
# read_ovr) and the scan chain stay on the register, and are taken off any buffer that moves
set read_ovr_copies [lmap net [buffered_copies $read_ovr] {$net getName}]
proc stays_on_register {iterm} {
    global read_ovr_copies count_gate enable_gate
    set inst [$iterm getInst]
    if {$inst eq $count_gate || $inst eq $enable_gate} {
        return 1
    }
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        return 1
    }
    foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getName] in $read_ovr_copies} {
            return 1
        }
    }
    return 0
}
set moved 0
set kept {}
foreach iterm [$strobe getITerms] {
    if {[$iterm isOutputSignal] || [stays_on_register $iterm]} continue
    set inst [$iterm getInst]
    attach $inst [[$iterm getMTerm] getName] $enable
    incr moved
    if {![is_buffer $inst]} continue
    foreach copy [lrange [buffered_copies [[$inst findITerm X] getNet]] 0 end] {
        foreach load [$copy getITerms] {
            if {[$load isOutputSignal] || [is_buffer [$load getInst]] || ![stays_on_register $load]} continue
            attach [$load getInst] [[$load getMTerm] getName] $strobe
            lappend kept [[$load getInst] getName]/[[$load getMTerm] getName]
        }
    }
}
puts "change 2: line_overrange on [$flag_flop getName], $moved strobe loads moved to upd_write_enable, taken back to the register: $kept"

# spare cells used
set cells_used [llength $used]
foreach entry $used {
    lassign $entry role inst reach
    puts [format "spare used: %-32s %-24s %-28s %6.1f um from its site" $role [$inst getName] [[$inst getMaster] getName] $reach]
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}
puts "spare cells used: $cells_used"

# routing
# the nets whose pins changed lose their wires and are routed again, every other net keeps its wires
set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        lappend changed $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "nets with changed pins: [llength $changed]"
set changed_names [lmap net $changed {$net getName}]
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_eco.rpt
puts "straightened nets given their guides back: [restore_straightened_guides $block $kept_guides $changed] of [dict size $kept_guides]"
# the incremental route sends some changed nets round the die through the routing strips (run r43's A1:
# u_sample_path/net15618, 2,860 um of route for pins 809 um apart, 1.825 ns of slew at ss on the spare
# multiplexer's input); their guides are straightened through the channels as in A0's closing ECO
lassign [straighten_kept_again $kept_guides $changed] again again_straightened
puts "straightened nets routed again and straightened anew: [llength $again_straightened] of [llength $again]"
lassign [straighten_detours [nets_without $changed $again]] straightened detour_length
puts [format "detours straightened: %d nets, %.0f um of guides before" [llength $straightened] $detour_length]
detailed_route_restarting -droute_end_iter $route_iterations -output_drc $report_dir/eco_drc.rpt -verbose 1
set leftover [router_leftover $report_dir/eco_drc.rpt]
puts "router violations left: $leftover"

# antenna rounds
# no diode may be added, so a rerouted net that breaks an antenna rule is routed again over guides on every
# layer from met1 up to the lowest one where it breaks it, widened by a gcell on each side. with no higher layer
# in its route, the driver's diffusion is joined to that layer's wire before the layer is etched. the router
# may still leave the guides for a higher layer, so each round checks again (run r16, where the guides only
# moved down: u_sample_path/net15456 kept a 5 um met4 hop in a one-gcell met2 column and a met3 side-area ratio
# of 1112 against 400; with the widened guides it took met4 elsewhere and broke no rule). the incremental
# global route cannot serve here, since it routes again only nets whose pins changed. a net that breaks the same
# layer's rule again in the next round gets its widened guides on every layer up to met5, so that the router can
# take its long run over that layer, as A0's router did. on run r41's A1, u_sample_path/net12751 kept a met3
# side-area ratio of 746.83 against 400 through three rounds with met1 to met3 in its guides; confined to met1 and
# met2 in a trial of the same run, it broke no antenna rule but took 3,187 um of route on those layers and
# 2.888 ns of slew at ss, where A0 routes it with 816 um of met5
proc antenna_layers {report names} {
    set file [open $report]
    set net {}
    set layer {}
    set found {}
    foreach line [split [read $file] \n] {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} continue
        regexp {^\s+Layer:\s+(\S+)} $line -> layer
        if {[string match *VIOLATED* $line] && $net in $names && [regexp {^met(\d)$} $layer -> level]} {
            if {![dict exists $found $net] || $level < [dict get $found $net]} {
                dict set found $net $level
            }
        }
    }
    close $file
    return $found
}
proc find_rerouted_nets {} {
    global wires_before
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [wire_signature $net]} {
            lappend nets $net
        }
    }
    return $nets
}
set antenna_rounds 4
set broken_before {}
set die [$block getDieArea]
set tech [$db getTech]
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    check_antennas -report_file $report_dir/eco_antennas_$round.rpt
    set broken [antenna_layers $report_dir/eco_antennas_$round.rpt [lmap net [find_rerouted_nets] {$net getName}]]
    puts "antenna round $round: rerouted nets that break a rule: [dict size $broken] ($broken)"
    if {![dict size $broken] || $round == $antenna_rounds} break
    dict for {name level} $broken {
        set net [$block findNet $name]
        set top [expr {max(2, $level)}]
        if {[dict exists $broken_before $name] && [dict get $broken_before $name] == $level} {
            set top 5
            puts "antenna round $round: $name breaks met$level again, guides on met1 to met$top"
        }
        set boxes {}
        set gcell 1e9
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend boxes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested]]
            set gcell [expr {min($gcell, [$box dx], [$box dy])}]
            odb::dbGuide_destroy $guide
        }
        set guides {}
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1 congested
            if {![string match met* $layer]} {
                dict set guides [list $layer $x0 $y0 $x1 $y1] $congested
                continue
            }
            set x0 [expr {max([$die xMin], $x0 - $gcell)}]
            set y0 [expr {max([$die yMin], $y0 - $gcell)}]
            set x1 [expr {min([$die xMax], $x1 + $gcell)}]
            set y1 [expr {min([$die yMax], $y1 + $gcell)}]
            for {set index 1} {$index <= $top} {incr index} {
                dict set guides [list met$index $x0 $y0 $x1 $y1] $congested
            }
        }
        dict for {key congested} $guides {
            lassign $key layer x0 y0 x1 y1
            set rect [odb::Rect]
            $rect init $x0 $y0 $x1 $y1
            odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] $rect $congested
        }
        odb::dbWire_destroy [$net getWire]
    }
    set broken_before $broken
    detailed_route_restarting -droute_end_iter $route_iterations -output_drc $report_dir/eco_drc.rpt -verbose 1
    set leftover [router_leftover $report_dir/eco_drc.rpt]
    puts "antenna round $round: router violations left: $leftover"
}

# li1 landings
# the router may reach a pin of a rerouted net at another access point than A0's router did, and some access
# points put the via's li1 enclosure 5 nm past the pin (run r16: 45 slivers on li1). those landings are mended
# after the last route, and the router's own checker must find no violation where they moved
set rerouted_nets [find_rerouted_nets]
set landing_moves {}
foreach net $rerouted_nets {
    lappend landing_moves {*}[repair_landings $net]
}
set landing_box {}
foreach move $landing_moves {
    lassign $move name pin place target reason
    puts "landing: $name at $pin, [join [lmap value $place {um $value}] {, }] um to [join [lmap value $target {um $value}] {, }] um, $reason"
    foreach point [list $place $target] {
        if {![llength $point]} continue
        lassign $point x y
        if {![llength $landing_box]} {
            set landing_box [list $x $y $x $y]
        }
        lassign $landing_box x0 y0 x1 y1
        set landing_box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
}
# the checker's markers in that box, each as its type, layer and box
proc router_markers {report} {
    set markers {}
    set type {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {[regexp {^violation type: (.*)$} $line -> found]} {
            set type $found
        } elseif {[regexp {^bbox = (.*) on Layer (\S+)$} $line -> box layer]} {
            if {$type eq ""} {
                error "marker without a type in $report: $line"
            }
            lappend markers [list $type $layer $box]
            set type {}
        }
    }
    close $file
    if {[llength $markers] != [router_leftover $report]} {
        error "$report: [router_leftover $report] markers, [llength $markers] read with their box"
    }
    return $markers
}

# A0's own markers in the same box come from the same check on A0's final database, in a session of its own,
# and only the markers that A0 lacks count against the landings
set landing_markers 0
set landing_markers_a0 0
if {[llength $landing_box]} {
    lassign $landing_box x0 y0 x1 y1
    set margin [dbu 5]
    set check_box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    drt::check_drc -box $check_box -output_file $report_dir/eco_landings_drc.rpt
    set file [open $report_dir/eco_landings_drc_a0.tcl w]
    puts $file "source flow/backend.tcl"
    puts $file "read_db $build_dir/final.odb"
    puts $file "set_layer_rules"
    puts $file "drt::check_drc -box {$check_box} -output_file $report_dir/eco_landings_drc_a0.rpt"
    close $file
    file delete $report_dir/eco_landings_drc_a0.rpt
    if {[catch {exec openroad -no_init -exit -threads [ord::thread_count] $report_dir/eco_landings_drc_a0.tcl \
            > $report_dir/eco_landings_drc_a0.log 2>@1} message]} {
        error "the check of A0's box stopped: $message (log $report_dir/eco_landings_drc_a0.log)"
    }
    if {![file exists $report_dir/eco_landings_drc_a0.rpt]} {
        error "the check of A0's box wrote no report (log $report_dir/eco_landings_drc_a0.log)"
    }
    set markers_a0 [router_markers $report_dir/eco_landings_drc_a0.rpt]
    set landing_markers_a0 [llength $markers_a0]
    set file [open $report_dir/eco_landings_drc_new.rpt w]
    foreach marker [router_markers $report_dir/eco_landings_drc.rpt] {
        if {$marker ni $markers_a0} {
            incr landing_markers
            puts $file $marker
            puts "landing marker not in A0: $marker"
        }
    }
    close $file
}
set landing_failed [llength [lsearch -all -index 4 $landing_moves "no place*"]]
puts "landings mended: [llength [lsearch -all -index 4 $landing_moves moved*]] moved inside their pin,\
    [llength [lsearch -all -index 4 $landing_moves *kept]] A0 enclosures kept, $landing_failed without a place,\
    router checker markers not in A0 $landing_markers (A0's own in the same box $landing_markers_a0)"

# fill back, cell for cell
foreach entry $fill {
    lassign $entry name master x y orient status
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}
global_connect

# figures of the change
set cells_after [cell_state $block]
set added 0
set removed 0
set resized 0
set moved_cells 0
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
        incr removed
        continue
    }
    lassign $state location master
    lassign [dict get $cells_after $name] location_after master_after
    if {$master ne $master_after} {
        incr resized
    }
    if {$location ne $location_after} {
        incr moved_cells
    }
}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        incr added
    }
}
set rerouted [llength [find_rerouted_nets]]

# li1 as in A0: no wire on li1 but the kept enclosures, and no enclosure that differs from A0's
set li1_shapes 0
foreach net $rerouted_nets {
    if {[$net getWire] eq "NULL"} continue
    foreach path [wire_paths [$net getWire]] {
        if {[[lindex $path 0 1] getName] ne "li1" || [llength [path_landing $path]]} continue
        set patch [path_patch $path]
        if {![llength $patch] || ![kept_enclosure $patch]} {
            incr li1_shapes
        }
    }
}
set li1_changes [landing_changes $rerouted_nets]
foreach change $li1_changes {
    puts "li1 enclosure differs from A0: $change"
}

set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
set file [open $report_dir/eco_antennas.rpt]
set antenna_text [read $file]
close $file
set rerouted_names [lmap net $rerouted_nets {$net getName}]
set antenna_rerouted {}
foreach {all name} [regexp -all -inline -line {^\s*Net:?\s+(\S+)} $antenna_text] {
    if {$name in $rerouted_names} {
        lappend antenna_rerouted $name
    }
}
set diodes_free 0
foreach inst [$block getInsts] {
    set diode [$inst findITerm DIODE]
    if {$diode ne "NULL" && [$diode getNet] eq "NULL"} {
        incr diodes_free
    }
}

puts "eco figures: cells_added $added, cells_removed $removed, cells_resized $resized, cells_moved $moved_cells, nets_rerouted $rerouted"
puts "eco nets: [llength $changed] with changed pins, li1 wires on rerouted nets $li1_shapes, li1 enclosures that differ from A0 [llength $li1_changes]"
puts "eco antennas: $antennas nets in all, on rerouted nets [llength $antenna_rerouted] ([join $antenna_rerouted { }]), free spare diodes $diodes_free"
set file [open $report_dir/eco_nets.txt w]
puts $file [join [lsort $changed_names] \n]
close $file
if {$added || $removed || $resized || $moved_cells || $li1_shapes || [llength $li1_changes] || $landing_failed || $landing_markers} {
    write_db $backend_dir/eco-failed.odb
    error "the change is not metal-only: $added added, $removed removed, $resized resized, $moved_cells moved, $li1_shapes li1 wires,\
        [llength $li1_changes] li1 enclosures changed, $landing_failed landings without a place, $landing_markers markers where landings moved"
}

# final database, placed and routed views
write_db $backend_dir/final.odb
write_def $backend_dir/final.def
write_verilog $backend_dir/final.v

# timing on the routed wires
extract_corners eco
report_timing_summary "after eco"
puts "electrical violations after eco: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance"
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_electrical.rpt
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 3 > $report_dir/eco_worst_setup.txt
report_checks -path_delay min -scenes fast -fields {fanout cap slew} -digits 3 > $report_dir/eco_worst_hold.txt
report_checks -path_delay max -scenes slow -through [get_nets {upd_write_enable u_sample_path/out_data_selected_*}] \
    -fields {fanout cap slew} -digits 3 > $report_dir/eco_change_setup.txt
puts "eco database written"
