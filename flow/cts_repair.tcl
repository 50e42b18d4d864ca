source flow/backend.tcl

read_db $backend_dir/cts_tree.odb
read_sdc flow/silba_cci.sdc
set_layer_rules
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# clock nets are estimated only once the clocks are propagated
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_timing_summary "after the tree"

# constraints again, with the port budgets referred to the built tree
set ::clock_tree_built 1
read_sdc flow/silba_cci.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_timing_summary "after the tree, budgets at the mean arrival"

# timing repair
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
legalize
check_placement
global_connect
estimate_parasitics -placement
report_timing_summary "after repair"
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 3 > $report_dir/cts_worst_setup.txt
report_checks -path_delay min -scenes fast -fields {fanout cap slew} -digits 3 > $report_dir/cts_worst_hold.txt

write_db $backend_dir/cts.odb
