name,figure,value
mbrc,bench_latency_cycles,20
mbrc,bench_port_latency_cycles,22.88
mbrc,bench_samples_per_cycle,2
mbrc,cell_area_um2,5642.14
mbrc,core_area_um2,20031.2
mbrc,die_area_um2,20031.2
mbrc,excepted_endpoints,320
mbrc,exceptions,8
mbrc,hold_slack_ns,0.013502
mbrc,max_delays_ns,0.8
mbrc,period_ns,1
mbrc,power_mw,71.6367
mbrc,setup_slack_ns,0.024217
mbrc,synth_cells,31853
mbrc,timed_endpoints,29354
mbrc,wire_length_um,275241
