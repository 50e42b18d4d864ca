source flow/backend.tcl

read_db $backend_dir/groute.odb
set_layer_rules

# detailed route
set route_args [list -droute_end_iter 15 -output_drc $report_dir/route_drc.rpt -output_maze $report_dir/route_maze.log -verbose 1]
detailed_route {*}$route_args

# antennas left after routing
# each round costs another detailed route of 35 to 40 minutes, so one round is run and what it leaves is reported
if {[check_antennas]} {
    repair_antennas $antenna_diode -iterations 1
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/route_antennas.rpt

write_db $backend_dir/route.odb
