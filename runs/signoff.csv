name,figure,value
ogu_slice,bench_cycles,5563
ogu_slice,bench_walker_rate,0.89
ogu_slice,bench_write_latency,8
ogu_slice,cell_area_um2,2716.79
ogu_slice,core_area_um2,9019.54
ogu_slice,die_area_um2,9443.17
ogu_slice,excepted_endpoints,672
ogu_slice,exceptions,11
ogu_slice,hold_slack_ns,0.008815
ogu_slice,max_delays_ns,0.909
ogu_slice,period_ns,0.909
ogu_slice,power_mw,31.0787
ogu_slice,setup_slack_ns,0.011484
ogu_slice,slice_aspect,1.49457
ogu_slice,synth_cells,14894
ogu_slice,timed_endpoints,27602
ogu_slice,wire_length_um,116342
ogu_slice_1200,bench_cycles,5563
ogu_slice_1200,bench_walker_rate,0.89
ogu_slice_1200,bench_write_latency,8
ogu_slice_1200,cell_area_um2,2741.11
ogu_slice_1200,core_area_um2,9019.54
ogu_slice_1200,die_area_um2,9443.17
ogu_slice_1200,excepted_endpoints,672
ogu_slice_1200,exceptions,11
ogu_slice_1200,hold_slack_ns,0.010201
ogu_slice_1200,max_delays_ns,0.833
ogu_slice_1200,period_ns,0.833
ogu_slice_1200,power_mw,34.1022
ogu_slice_1200,setup_slack_ns,0.010488
ogu_slice_1200,slice_aspect,1.49457
ogu_slice_1200,synth_cells,15166
ogu_slice_1200,timed_endpoints,27602
ogu_slice_1200,wire_length_um,131892
ogu_slice_1200_eco,bench_cycles,5563
ogu_slice_1200_eco,bench_walker_rate,0.89
ogu_slice_1200_eco,bench_write_latency,8
ogu_slice_1200_eco,cell_area_um2,2742.66
ogu_slice_1200_eco,core_area_um2,9019.54
ogu_slice_1200_eco,die_area_um2,9443.17
ogu_slice_1200_eco,excepted_endpoints,672
ogu_slice_1200_eco,exceptions,11
ogu_slice_1200_eco,hold_slack_ns,0.010115
ogu_slice_1200_eco,max_delays_ns,0.833
ogu_slice_1200_eco,period_ns,0.833
ogu_slice_1200_eco,power_mw,34.1022
ogu_slice_1200_eco,setup_slack_ns,0.010487
ogu_slice_1200_eco,slice_aspect,1.49457
ogu_slice_1200_eco,synth_cells,15265
ogu_slice_1200_eco,timed_endpoints,27602
ogu_slice_1200_eco,wire_length_um,132021
ogu_slice_eco,bench_cycles,5563
ogu_slice_eco,bench_walker_rate,0.89
ogu_slice_eco,bench_write_latency,8
ogu_slice_eco,cell_area_um2,2717.46
ogu_slice_eco,core_area_um2,9019.54
ogu_slice_eco,die_area_um2,9443.17
ogu_slice_eco,excepted_endpoints,672
ogu_slice_eco,exceptions,11
ogu_slice_eco,hold_slack_ns,0.008016
ogu_slice_eco,max_delays_ns,0.909
ogu_slice_eco,period_ns,0.909
ogu_slice_eco,power_mw,31.042
ogu_slice_eco,setup_slack_ns,0.011484
ogu_slice_eco,slice_aspect,1.49457
ogu_slice_eco,synth_cells,15166
ogu_slice_eco,timed_endpoints,27602
ogu_slice_eco,wire_length_um,116449
ogu_slice_eco12,bench_cycles,5563
ogu_slice_eco12,bench_walker_rate,0.89
ogu_slice_eco12,bench_write_latency,8
ogu_slice_eco12,cell_area_um2,2719.01
ogu_slice_eco12,core_area_um2,9019.54
ogu_slice_eco12,die_area_um2,9443.17
ogu_slice_eco12,excepted_endpoints,672
ogu_slice_eco12,exceptions,11
ogu_slice_eco12,hold_slack_ns,0.008258
ogu_slice_eco12,max_delays_ns,0.909
ogu_slice_eco12,period_ns,0.909
ogu_slice_eco12,power_mw,31.0423
ogu_slice_eco12,setup_slack_ns,0.011484
ogu_slice_eco12,slice_aspect,1.49457
ogu_slice_eco12,synth_cells,15265
ogu_slice_eco12,timed_endpoints,27602
ogu_slice_eco12,wire_length_um,116555
ogu_top,bench_cycles,5563
ogu_top,bench_walker_rate,0.89
ogu_top,bench_write_latency,8
ogu_top,cell_area_um2,2675.09
ogu_top,core_area_um2,43943
ogu_top,die_area_um2,44862.7
ogu_top,excepted_endpoints,720
ogu_top,exceptions,8
ogu_top,hold_slack_ns,0.01011
ogu_top,max_delays_ns,0.909
ogu_top,period_ns,0.909
ogu_top,power_mw,129.286
ogu_top,setup_slack_ns,0.016636
ogu_top,synth_cells,15723
ogu_top,timed_endpoints,22035
ogu_top,wire_length_um,126459
ogu_top_1200,bench_cycles,5563
ogu_top_1200,bench_walker_rate,0.89
ogu_top_1200,bench_write_latency,8
ogu_top_1200,cell_area_um2,2701.41
ogu_top_1200,core_area_um2,43943
ogu_top_1200,die_area_um2,44862.7
ogu_top_1200,excepted_endpoints,720
ogu_top_1200,exceptions,8
ogu_top_1200,hold_slack_ns,0.009308
ogu_top_1200,max_delays_ns,0.833
ogu_top_1200,period_ns,0.833
ogu_top_1200,power_mw,141.548
ogu_top_1200,setup_slack_ns,0.0124
ogu_top_1200,synth_cells,15692
ogu_top_1200,timed_endpoints,22035
ogu_top_1200,wire_length_um,125420
ogu_top_1200_eco,bench_cycles,5563
ogu_top_1200_eco,bench_walker_rate,0.89
ogu_top_1200_eco,bench_write_latency,8
ogu_top_1200_eco,cell_area_um2,2701.75
ogu_top_1200_eco,core_area_um2,43943
ogu_top_1200_eco,die_area_um2,44862.7
ogu_top_1200_eco,excepted_endpoints,720
ogu_top_1200_eco,exceptions,8
ogu_top_1200_eco,hold_slack_ns,0.009308
ogu_top_1200_eco,max_delays_ns,0.833
ogu_top_1200_eco,period_ns,0.833
ogu_top_1200_eco,power_mw,141.548
ogu_top_1200_eco,setup_slack_ns,0.0124
ogu_top_1200_eco,synth_cells,15838
ogu_top_1200_eco,timed_endpoints,22035
ogu_top_1200_eco,wire_length_um,125426
ogu_top_eco,bench_cycles,5563
ogu_top_eco,bench_walker_rate,0.89
ogu_top_eco,bench_write_latency,8
ogu_top_eco,cell_area_um2,2675.91
ogu_top_eco,core_area_um2,43943
ogu_top_eco,die_area_um2,44862.7
ogu_top_eco,excepted_endpoints,720
ogu_top_eco,exceptions,8
ogu_top_eco,hold_slack_ns,0.009881
ogu_top_eco,max_delays_ns,0.909
ogu_top_eco,period_ns,0.909
ogu_top_eco,power_mw,128.968
ogu_top_eco,setup_slack_ns,0.016636
ogu_top_eco,synth_cells,15692
ogu_top_eco,timed_endpoints,22035
ogu_top_eco,wire_length_um,126548
ogu_top_eco12,bench_cycles,5563
ogu_top_eco12,bench_walker_rate,0.89
ogu_top_eco12,bench_write_latency,8
ogu_top_eco12,cell_area_um2,2676.25
ogu_top_eco12,core_area_um2,43943
ogu_top_eco12,die_area_um2,44862.7
ogu_top_eco12,excepted_endpoints,720
ogu_top_eco12,exceptions,8
ogu_top_eco12,hold_slack_ns,0.009857
ogu_top_eco12,max_delays_ns,0.909
ogu_top_eco12,period_ns,0.909
ogu_top_eco12,power_mw,128.969
ogu_top_eco12,setup_slack_ns,0.016636
ogu_top_eco12,synth_cells,15838
ogu_top_eco12,timed_endpoints,22035
ogu_top_eco12,wire_length_um,126564
