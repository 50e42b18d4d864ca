source flow/backend.tcl

read_db $backend_dir/groute.odb
set_layer_rules

# detailed route
set route_args [list -droute_end_iter 15 -output_drc $report_dir/route_drc.rpt -output_maze $report_dir/route_maze.log -verbose 1]
detailed_route {*}$route_args

# antennas left after routing
for {set round 0} {$round < $antenna_rounds} {incr round} {
    if {![check_antennas]} break
    repair_antennas $antenna_diode -iterations 3
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/route_antennas.rpt

write_db $backend_dir/route.odb
