name,figure,value
silba_cci,bench_latency_cycles,3
silba_cci,bench_sample_interval_clocks,1
silba_cci,bench_update_interval_clocks,10
silba_cci,cell_area_um2,597035
silba_cci,core_area_um2,3.63498e+06
silba_cci,die_area_um2,3.80107e+06
silba_cci,excepted_endpoints,6090
silba_cci,exceptions,16
silba_cci,hold_slack_ns,0.080056
silba_cci,max_delays_ns,12.5
silba_cci,period_ns,12.5
silba_cci,power_mw,138.003
silba_cci,setup_slack_ns,-0.652021
silba_cci,synth_cells,67856
silba_cci,timed_endpoints,35845
silba_cci,wire_length_um,3.33689e+06
