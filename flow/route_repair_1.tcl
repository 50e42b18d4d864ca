# first repair round: on the first detailed route and the parasitics that flow/droute.tcl extracted from it
set repair_input route_unrepaired
set repair_input_spef route
set repair_input_drc route_drc.rpt
set repair_output route_repaired
set repair_output_spef route_repaired
source flow/route_repair.tcl
