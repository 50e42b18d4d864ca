source flow/backend.tcl

read_db $backend_dir/groute.odb
set_layer_rules

# detailed route
set route_args [list -droute_end_iter 20 -output_drc $report_dir/route_drc.rpt -output_maze $report_dir/route_maze.log -verbose 1]
detailed_route {*}$route_args

# antennas left after routing
# the diodes go in at global route. a repair here costs another detailed route of 35 to 40 minutes, so what
# the routes leave is reported for an ECO round
check_antennas -report_file $report_dir/route_antennas.rpt

write_db $backend_dir/route.odb
