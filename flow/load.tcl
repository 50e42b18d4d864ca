set build_dir build/flow
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set kit_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib $build_dir/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib

source flow/settings.tcl
source flow/geometry.tcl

# corners
define_corners slow fast
read_liberty -corner slow $kit_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $kit_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $sram_lib
