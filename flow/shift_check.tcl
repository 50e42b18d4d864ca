source flow/load.tcl
source flow/sdc_check.tcl

read_db $build_dir/spread.odb
set report_dir $build_dir/reports
file mkdir $report_dir

set problems [check_constraints constraints/silba_cci_shift.sdc $report_dir]
if {[llength $problems]} {
    foreach problem $problems {
        puts "FAIL: $problem"
    }
    exit 1
}
puts "shift constraints: no failures"
