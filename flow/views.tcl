set build_dir build/flow
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set kit_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib $build_dir/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
source flow/settings.tcl
source flow/backend_settings.tcl
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set handoff $backend_dir/handoff
file mkdir $handoff

# one corner a session, so that each view carries its own corner's delays
set corner $::env(VIEW_CORNER)
set extraction [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
read_liberty $kit_lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_lib
read_db $backend_dir/final.odb

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules/rules.openrcx.sky130A.$extraction.calibre
write_spef $handoff/silba_cci_$corner.spef
read_spef $handoff/silba_cci_$corner.spef

# functional constraints without the port drivers
# the timing model would count the driving cell into every arc, and the integrating level supplies its own
set file [open constraints/silba_cci_func.sdc]
set constraints [read $file]
close $file
set ::clock_tree_built 1
set view_sdc $backend_dir/views_func_$corner.sdc
set file [open $view_sdc w]
puts $file [regsub -all -line {^set_driving_cell .*$} $constraints ""]
close $file
read_sdc $view_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name silba_cci_$corner $handoff/silba_cci_$corner.lib

# corner-free views, once
if {$corner eq "tt_025C_1v80"} {
    write_abstract_lef -bloat_occupied_layers $handoff/silba_cci.lef
    write_verilog $handoff/silba_cci.v

    # the supplies are special nets without ports in the database, so this session gives them ports, which
    # the supply netlist then declares as the abstract's VDD and VSS pins
    set block [ord::get_db_block]
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        set port [odb::dbBTerm_create $net $name]
        $port setIoType INOUT
        $port setSigType [$net getSigType]
    }
    write_verilog -include_pwr_gnd $handoff/silba_cci_pg.v
}
puts "views for $corner written"
