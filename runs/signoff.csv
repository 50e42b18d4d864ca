name,figure,value
silba_cci,bench_latency_cycles,3
silba_cci,bench_sample_interval_clocks,1
silba_cci,bench_update_interval_clocks,10
silba_cci,cell_area_um2,586783
silba_cci,core_area_um2,3.57198e+06
silba_cci,die_area_um2,3.73697e+06
silba_cci,excepted_endpoints,6088
silba_cci,exceptions,16
silba_cci,hold_slack_ns,-0.043863
silba_cci,max_delays_ns,12.5
silba_cci,period_ns,12.5
silba_cci,power_mw,139.41
silba_cci,setup_slack_ns,-3.29614
silba_cci,synth_cells,67856
silba_cci,timed_endpoints,35804
silba_cci,wire_length_um,3.63506e+06
