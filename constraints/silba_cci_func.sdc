source /opt/signoff/sdc.tcl

# adc_clk
create_clock -name adc_clk -period 12.5 [get_ports adc_clk]
set_clock_uncertainty -setup 0.375 [get_clocks adc_clk]
set_clock_uncertainty -hold 0.05 [get_clocks adc_clk]

# msg_clk
create_clock -name msg_clk -period 20.0 [get_ports msg_clk]
set_clock_uncertainty -setup 0.375 [get_clocks msg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks msg_clk]

# functional mode holds scan shift off and keeps the synchronized resets and the clock gates' own enables
set_case_analysis 0 [get_ports scan_en]
# test_mode selects the reset pins over the synchronized resets, which only the test modes use
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 0.75 [current_design]

# derates
# the macro has a typical model only, so its cells carry 10% in place of the 5% on everything else
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram

# adc interface, west
set adc_outside [at_mean_arrival adc_clk]
set_input_delay {*}$adc_outside -max 8.1 [get_ports {adc_data[*] adc_ovr}]
set_input_delay {*}$adc_outside -min 0.0 [get_ports {adc_data[*] adc_ovr}]

# output interface, east
set_output_delay {*}$adc_outside -max 5.6 [get_ports {out_data[*] out_lock}]
set_output_delay {*}$adc_outside -min 0.0 [get_ports {out_data[*] out_lock}]

# message link, north
set msg_outside [at_mean_arrival msg_clk]
set_input_delay {*}$msg_outside -max 9.0 [get_ports {msg_in_data[*] msg_in_valid msg_out_ready}]
set_input_delay {*}$msg_outside -min 0.0 [get_ports {msg_in_data[*] msg_in_valid msg_out_ready}]
set_output_delay {*}$msg_outside -max 9.0 [get_ports {msg_in_ready msg_out_data[*] msg_out_valid}]
set_output_delay {*}$msg_outside -min 0.0 [get_ports {msg_in_ready msg_out_data[*] msg_out_valid}]

# scan and test, south
set adc_scan_in {}
set adc_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend adc_scan_in "scan_in\[$chain\]"
    lappend adc_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$adc_outside -max 5.0 [get_ports [concat $adc_scan_in scan_en test_mode]]
set_input_delay {*}$adc_outside -min 0.0 [get_ports [concat $adc_scan_in scan_en test_mode]]
set_output_delay {*}$adc_outside -max 5.0 [get_ports $adc_scan_out]
set_output_delay {*}$adc_outside -min 0.0 [get_ports $adc_scan_out]
set_input_delay {*}$msg_outside -max 8.0 [get_ports {scan_in[15]}]
set_input_delay {*}$msg_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$msg_outside -max 8.0 [get_ports {scan_out[15]}]
set_output_delay {*}$msg_outside -min 0.0 [get_ports {scan_out[15]}]

# asynchronous resets
# both resets are asserted without a clock and released through a reset synchronizer in their own domain,
# so only a bound on the wire to the synchronizer and the test bypass is kept, with no hold check.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {adc_rst_n msg_rst_n}]
# the reset release is retimed by the synchronizer, so the port has no hold relation to either clock
set_false_path -hold -from [get_ports {adc_rst_n msg_rst_n}]

# crossings between adc_clk and msg_clk
# gray pointers and FIFO clear handshakes pass through two-stage synchronizers, and the FIFO words are held
# stable for two reader cycles before the synchronized pointer selects them, so one adc_clk period bounds the skew.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks msg_clk]
# same bound in the other direction for the inbound FIFO and its handshakes
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks msg_clk] -to [get_clocks adc_clk]
# the synchronizers take any arrival, so crossings have no hold relation
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks msg_clk]
# same for the inbound direction
set_false_path -hold -from [get_clocks msg_clk] -to [get_clocks adc_clk]
