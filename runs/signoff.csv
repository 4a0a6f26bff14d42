name,figure,value
smm_slice,bench_export_latency_cycles,7
smm_slice,bench_halfwarps_per_kcycle,1000
smm_slice,cell_area_um2,4333.54
smm_slice,core_area_um2,12197.7
smm_slice,die_area_um2,12717.5
smm_slice,excepted_endpoints,0
smm_slice,exceptions,1
smm_slice,hold_slack_ns,0.00802
smm_slice,period_ns,0.943
smm_slice,power_mw,100.964
smm_slice,setup_slack_ns,0.029643
smm_slice,synth_cells,21004
smm_slice,timed_endpoints,30548
smm_slice,wire_length_um,329049
smm_top,bench_export_latency_cycles,7
smm_top,bench_halfwarps_per_kcycle,1000
smm_top,cell_area_um2,3706.91
smm_top,core_area_um2,138482
smm_top,die_area_um2,139541
smm_top,excepted_endpoints,16
smm_top,exceptions,6
smm_top,hold_slack_ns,0.006785
smm_top,max_delays_ns,2.829
smm_top,period_ns,0.943
smm_top,power_mw,828.058
smm_top,setup_slack_ns,0.015651
smm_top,synth_cells,12897
smm_top,timed_endpoints,49425
smm_top,wire_length_um,455349
