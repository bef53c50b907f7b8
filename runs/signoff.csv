name,figure,value
ulm,bench_cycles_per_mix,2
ulm,bench_read_latency_cycles,5
ulm,cell_area_um2,12706
ulm,core_area_um2,31254.4
ulm,die_area_um2,32070.3
ulm,excepted_endpoints,0
ulm,exceptions,2
ulm,hold_slack_ns,0.008062
ulm,period_ns,0.937
ulm,power_mw,134.249
ulm,setup_slack_ns,0.001526
ulm,synth_cells,74529
ulm,timed_endpoints,47286
ulm,wire_length_um,1.25685e+06
