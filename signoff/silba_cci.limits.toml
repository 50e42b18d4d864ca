kind = "block"
kit = "sky130hd"
cells = 76000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0 }

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[timing]
max_delay_ns = 12.5

[[timing.clock]]
name = ["adc_clk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["msg_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

[[timing.port]]
name = ["adc_data*", "adc_ovr"]
modes = ["func"]
input_ns = [0.0, 8.1]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[timing.port]]
name = ["msg_in_*", "msg_out_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_sample_interval_clocks"
max = 1

[[goal]]
figure = "bench_update_interval_clocks"
max = 10

[[goal]]
figure = "bench_latency_cycles"
max = 4

# outline, fixed at RTL freeze (commit a855993): 0.557 mm2 of placed cells at 45% utilization over the core
# less the eight macros (2.276 mm2) gives a core of 3.514 mm2 at 1.5:1, 2,295.7 by 1,530.5 um, and a die of
# 3.677 mm2 with the 20 um core margin; the bound leaves 0.6% for the snap of the channels to the macro pin pitch
[[goal]]
figure = "die_area_um2"
max = 3700000
