name,figure,value
ogu_slice,bench_cycles,5563
ogu_slice,bench_walker_rate,0.89
ogu_slice,bench_write_latency,8
ogu_slice,cell_area_um2,2721.42
ogu_slice,core_area_um2,9019.54
ogu_slice,die_area_um2,9443.17
ogu_slice,excepted_endpoints,672
ogu_slice,exceptions,11
ogu_slice,hold_slack_ns,0.007606
ogu_slice,max_delays_ns,0.909
ogu_slice,period_ns,0.909
ogu_slice,power_mw,31.1668
ogu_slice,setup_slack_ns,0.010514
ogu_slice,slice_aspect,1.49457
ogu_slice,synth_cells,14894
ogu_slice,timed_endpoints,27602
ogu_slice,wire_length_um,116544
ogu_top,bench_cycles,5563
ogu_top,bench_walker_rate,0.89
ogu_top,bench_write_latency,8
ogu_top,cell_area_um2,2680.14
ogu_top,core_area_um2,43943
ogu_top,die_area_um2,44862.7
ogu_top,excepted_endpoints,720
ogu_top,exceptions,8
ogu_top,hold_slack_ns,0.010073
ogu_top,max_delays_ns,0.909
ogu_top,period_ns,0.909
ogu_top,power_mw,129.627
ogu_top,setup_slack_ns,0.019621
ogu_top,synth_cells,15723
ogu_top,timed_endpoints,22035
ogu_top,wire_length_um,126787
