source flow/backend.tcl

# detailed route, then one repair round in the same session: antenna diodes, and slew, capacitance, setup and
# hold repair on extracted parasitics, routed again by the same router. run r06 routed its diode rounds so in
# one session; on runs r06 and r09 a router started in a new session on a routed database stopped with
# DRT-1231 and DRT-1010 on nets that nothing had touched
read_db $backend_dir/groute.odb
set_layer_rules
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc flow/silba_cci.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set route_iterations 20
set route_restarts 4
set stage_log $backend_dir/logs/route.log

# violations that a detailed route left, from its report
proc router_leftover {report} {
    set leftover 0
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr leftover
        }
    }
    close $file
    return $leftover
}

# detailed route
detailed_route -droute_end_iter $route_iterations -output_drc $report_dir/route_drc.rpt \
    -output_maze $report_dir/route_maze.log -verbose 1
set leftover [router_leftover $report_dir/route_drc.rpt]
puts "router violations left by detailed route: $leftover"
write_db $backend_dir/route_unrepaired.odb

# the repair round sits in a file of its own, read only once the first route has ended
source flow/route_repair.tcl
