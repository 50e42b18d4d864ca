source flow/load.tcl

read_db $build_dir/scan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {met4 met5} -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch -offset [expr {$met4_pitch / 2}] -extend_to_core_ring
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch -offset [expr {$met5_pitch / 2}] -extend_to_core_ring
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# macros
# the met5 straps of the core grid run on over each macro and drop onto its met4 supply ring
define_pdn_grid -name sram -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 -orient {R0 R180 MX MY} -halo 2.0 -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# feed points for sign-off
# the block is fed only at its ring, as the chip grid will feed it, so points sit on the ring's middle line
# every source_pitch along each side, met5 on the north and south sides and met4 on the west and east
set block [ord::get_db_block]
set ring_dbu [ord::microns_to_dbu $ring_width]
set pitch_dbu [ord::microns_to_dbu $source_pitch]
file mkdir $build_dir/reports
set file [open $build_dir/reports/power_sources.toml w]
foreach net_name {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer eq "met5" && [$box getDY] == $ring_dbu && [$box getDX] > $ring_dbu} {
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                for {set x [expr {[$box xMin] + $pitch_dbu / 2}]} {$x < [$box xMax]} {incr x $pitch_dbu} {
                    lappend points [format {["met5", %.3f, %.3f]} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
                }
            }
            if {$layer eq "met4" && [$box getDX] == $ring_dbu && [$box getDY] > $ring_dbu} {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                for {set y [expr {[$box yMin] + $pitch_dbu / 2}]} {$y < [$box yMax]} {incr y $pitch_dbu} {
                    lappend points [format {["met4", %.3f, %.3f]} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
                }
            }
        }
    }
    if {![llength $points]} {
        error "no ring found on $net_name"
    }
    puts $file "sources.$net_name = \[[join $points {, }]\]"
    puts "$net_name: [llength $points] feed points on the ring"
}
close $file

write_db $build_dir/pdn.odb
