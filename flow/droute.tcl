source flow/backend.tcl
source flow/route_common.tcl

# first detailed route. its database is written before anything else touches the wires, and the parasitics of
# the routed wires are extracted only after that, for the repair stage (flow/route_repair.tcl) to read: the
# extraction rewrites each wire without the router's patches, and a router that reads the wires after an
# extraction sees them as violations (run r10: 1,166 met3 minimum-area markers at sign-off, and a new session's
# router at 192,874 violations partway through its first iteration against 1,269 without the extraction)
read_db $backend_dir/groute.odb
set_layer_rules
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc flow/silba_cci.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set stage_log $backend_dir/logs/route_unrepaired.log

detailed_route -droute_end_iter $route_iterations -output_drc $report_dir/route_drc.rpt \
    -output_maze $report_dir/route_maze.log -verbose 1
puts "router violations left by detailed route: [router_leftover $report_dir/route_drc.rpt]"
write_db $backend_dir/route_unrepaired.odb

# parasitics for the repair stage, and the figures of the first route
extract_corners route
report_timing_summary "detailed route"
report_check_types -max_slew -max_capacitance -violators > $report_dir/route_electrical.rpt
puts "electrical violations after detailed route: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance"
puts "antenna nets after detailed route: [check_antennas -report_file $report_dir/route_antennas.rpt]"
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 3 > $report_dir/route_unrepaired_worst_setup.txt
