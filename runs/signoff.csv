name,figure,value
hje_bank,bench_bist_cycles,5210
hje_bank,bench_probe_latency_cycles,16
hje_bank,bench_tuples_per_cycle,1
hje_bank,bench_walk_step_cycles,3
hje_bank,cell_area_um2,3854.63
hje_bank,core_area_um2,17878.6
hje_bank,die_area_um2,18479.8
hje_bank,excepted_endpoints,0
hje_bank,exceptions,5
hje_bank,hold_slack_ns,0.007274
hje_bank,period_ns,1
hje_bank,power_mw,48.1209
hje_bank,setup_slack_ns,0.017063
hje_bank,synth_cells,22618
hje_bank,timed_endpoints,34393
hje_bank,wire_length_um,237162
hje_front,bench_bist_cycles,5210
hje_front,bench_probe_latency_cycles,16
hje_front,bench_tuples_per_cycle,1
hje_front,bench_walk_step_cycles,3
hje_front,cell_area_um2,6572.52
hje_front,core_area_um2,12548.3
hje_front,die_area_um2,13043.9
hje_front,excepted_endpoints,0
hje_front,exceptions,5
hje_front,hold_slack_ns,0.00707
hje_front,period_ns,1
hje_front,power_mw,41.1762
hje_front,setup_slack_ns,0.010451
hje_front,synth_cells,43326
hje_front,timed_endpoints,40556
hje_front,wire_length_um,372756
hje_top,bench_bist_cycles,5210
hje_top,bench_probe_latency_cycles,16
hje_top,bench_tuples_per_cycle,1
hje_top,bench_walk_step_cycles,3
hje_top,cell_area_um2,2224.94
hje_top,core_area_um2,108446
hje_top,die_area_um2,109968
hje_top,excepted_endpoints,438
hje_top,exceptions,9
hje_top,hold_slack_ns,0.006745
hje_top,max_delays_ns,1
hje_top,period_ns,1
hje_top,power_mw,239.308
hje_top,setup_slack_ns,0.034302
hje_top,synth_cells,10249
hje_top,timed_endpoints,16809
hje_top,wire_length_um,290970
