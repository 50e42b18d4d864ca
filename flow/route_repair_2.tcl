# second repair round: on the first round's route and the parasitics extracted from it, for the antenna rules,
# slew, capacitance and setup that the first round's new routes broke (run r11, one round: 149 antenna nets, 185
# slew and 15 capacitance misses at ss, most on nets that the round routed again round congestion)
set repair_input route_repaired
set repair_input_spef route_repaired
set repair_input_drc route_repaired_drc.rpt
set repair_output route
set repair_output_spef route_final
source flow/route_repair.tcl
