name,figure,value
silba_cci,bench_latency_cycles,3
silba_cci,bench_sample_interval_clocks,1
silba_cci,bench_update_interval_clocks,10
silba_cci,cell_area_um2,601826
silba_cci,core_area_um2,3.52768e+06
silba_cci,die_area_um2,3.69162e+06
silba_cci,excepted_endpoints,6108
silba_cci,exceptions,16
silba_cci,hold_slack_ns,0.082861
silba_cci,max_delays_ns,12.5
silba_cci,period_ns,12.5
silba_cci,power_mw,138.63
silba_cci,setup_slack_ns,0.739042
silba_cci,synth_cells,68343
silba_cci,timed_endpoints,35773
silba_cci,wire_length_um,2.87348e+06
silba_cci_a1,bench_latency_cycles,3
silba_cci_a1,bench_sample_interval_clocks,1
silba_cci_a1,bench_update_interval_clocks,10
silba_cci_a1,cell_area_um2,601826
silba_cci_a1,core_area_um2,3.52768e+06
silba_cci_a1,die_area_um2,3.69162e+06
silba_cci_a1,excepted_endpoints,6110
silba_cci_a1,exceptions,16
silba_cci_a1,hold_slack_ns,0.082886
silba_cci_a1,max_delays_ns,12.5
silba_cci_a1,period_ns,12.5
silba_cci_a1,power_mw,136.518
silba_cci_a1,setup_slack_ns,0.739042
silba_cci_a1,synth_cells,68370
silba_cci_a1,timed_endpoints,35777
silba_cci_a1,wire_length_um,2.87992e+06
