name,figure,value
lrx_link,bench_latency_cycles,21
lrx_link,bench_rx_bits_per_cycle,512
lrx_link,cell_area_um2,4486.95
lrx_link,core_area_um2,7120.43
lrx_link,die_area_um2,7512.93
lrx_link,excepted_endpoints,884
lrx_link,exceptions,16
lrx_link,hold_slack_ns,0.002912
lrx_link,max_delays_ns,0.8889
lrx_link,period_ns,0.8889
lrx_link,power_mw,16.3927
lrx_link,setup_slack_ns,0.004207
lrx_link,synth_cells,23983
lrx_link,timed_endpoints,24950
lrx_link,wire_length_um,166627
