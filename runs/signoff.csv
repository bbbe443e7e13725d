name,figure,value
lrx_link,bench_latency_cycles,20
lrx_link,bench_rx_bits_per_cycle,512
lrx_link,cell_area_um2,4712.66
lrx_link,core_area_um2,7120.43
lrx_link,die_area_um2,7512.93
lrx_link,excepted_endpoints,916
lrx_link,exceptions,18
lrx_link,hold_slack_ns,0.006377
lrx_link,max_delays_ns,0.8889
lrx_link,period_ns,0.8889
lrx_link,power_mw,14.4147
lrx_link,setup_slack_ns,0.001008
lrx_link,synth_cells,24722
lrx_link,timed_endpoints,26440
lrx_link,wire_length_um,177233
lrx_top,bench_latency_cycles,20
lrx_top,bench_rx_bits_per_cycle,512
lrx_top,cell_area_um2,4593.92
lrx_top,core_area_um2,56232.8
lrx_top,die_area_um2,57563
lrx_top,excepted_endpoints,490
lrx_top,exceptions,22
lrx_top,hold_slack_ns,0.007926
lrx_top,max_delays_ns,4.4445
lrx_top,period_ns,0.8889
lrx_top,power_mw,120.553
lrx_top,setup_slack_ns,0.019345
lrx_top,synth_cells,25330
lrx_top,timed_endpoints,31723
lrx_top,wire_length_um,317767
lrx_top_eco,bench_latency_cycles,20
lrx_top_eco,bench_rx_bits_per_cycle,512
lrx_top_eco,cell_area_um2,4678.26
lrx_top_eco,core_area_um2,56232.8
lrx_top_eco,die_area_um2,57563
lrx_top_eco,excepted_endpoints,490
lrx_top_eco,exceptions,22
lrx_top_eco,hold_slack_ns,0.008662
lrx_top_eco,max_delays_ns,4.4445
lrx_top_eco,period_ns,0.8889
lrx_top_eco,power_mw,127.143
lrx_top_eco,setup_slack_ns,0.01897
lrx_top_eco,synth_cells,25638
lrx_top_eco,timed_endpoints,31691
lrx_top_eco,wire_length_um,319664
