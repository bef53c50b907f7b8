name,figure,value
ulm,bench_cycles_per_mix,2
ulm,bench_read_latency_cycles,5
ulm,cell_area_um2,11838.8
ulm,core_area_um2,31254.4
ulm,die_area_um2,32070.3
ulm,excepted_endpoints,0
ulm,exceptions,2
ulm,hold_slack_ns,-0.000267
ulm,period_ns,0.937
ulm,setup_slack_ns,-0.076999
ulm,synth_cells,73308
ulm,timed_endpoints,47310
ulm,wire_length_um,1.21277e+06
