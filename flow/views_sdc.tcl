set build_dir build/flow
set kit_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib $build_dir/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
source flow/settings.tcl
source flow/backend_settings.tcl
set handoff $backend_dir/handoff

# one mode a session, at the three corners with the parasitics that views.tcl extracted
set mode $::env(VIEW_MODE)
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $kit_lib_dir/sky130_fd_sc_hd__$corner.lib
    read_liberty -corner $corner $sram_lib
}
read_db $backend_dir/final.odb
foreach corner $corners {
    read_spef -corner $corner $handoff/silba_cci_$corner.spef
}

# the mode's constraints as the tool resolves them, so that the file needs no helper procedures. each port
# delay then names the register that stands nearest the mean clock arrival at every corner
set ::clock_tree_built 1
read_sdc constraints/silba_cci_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $handoff/silba_cci_$mode.sdc
puts "constraints for $mode written"
