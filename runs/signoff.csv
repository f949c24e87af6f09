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
mbrc,power_mw,69.7635
mbrc,setup_slack_ns,0.024217
mbrc,synth_cells,31853
mbrc,timed_endpoints,29354
mbrc,wire_length_um,275241
mbrc_1100mhz,bench_latency_cycles,20
mbrc_1100mhz,bench_port_latency_cycles,22.93
mbrc_1100mhz,bench_samples_per_cycle,2
mbrc_1100mhz,cell_area_um2,5692.21
mbrc_1100mhz,core_area_um2,20031.2
mbrc_1100mhz,die_area_um2,20031.2
mbrc_1100mhz,excepted_endpoints,320
mbrc_1100mhz,exceptions,8
mbrc_1100mhz,hold_slack_ns,0.005655
mbrc_1100mhz,max_delays_ns,0.8
mbrc_1100mhz,period_ns,0.909
mbrc_1100mhz,power_mw,76.5977
mbrc_1100mhz,setup_slack_ns,0.018345
mbrc_1100mhz,synth_cells,32365
mbrc_1100mhz,timed_endpoints,29372
mbrc_1100mhz,wire_length_um,258857
mbrc_compact,bench_latency_cycles,20
mbrc_compact,bench_port_latency_cycles,22.88
mbrc_compact,bench_samples_per_cycle,2
mbrc_compact,cell_area_um2,5685.09
mbrc_compact,core_area_um2,14329.7
mbrc_compact,die_area_um2,14329.7
mbrc_compact,excepted_endpoints,320
mbrc_compact,exceptions,8
mbrc_compact,hold_slack_ns,0.012933
mbrc_compact,max_delays_ns,0.8
mbrc_compact,period_ns,1
mbrc_compact,power_mw,69.572
mbrc_compact,setup_slack_ns,0.021095
mbrc_compact,synth_cells,31861
mbrc_compact,timed_endpoints,29370
mbrc_compact,wire_length_um,222227
mbrc_compact_eco2,bench_latency_cycles,20
mbrc_compact_eco2,bench_port_latency_cycles,22.88
mbrc_compact_eco2,bench_samples_per_cycle,2
mbrc_compact_eco2,cell_area_um2,5685.09
mbrc_compact_eco2,core_area_um2,14329.7
mbrc_compact_eco2,die_area_um2,14329.7
mbrc_compact_eco2,excepted_endpoints,320
mbrc_compact_eco2,exceptions,8
mbrc_compact_eco2,hold_slack_ns,0.012933
mbrc_compact_eco2,max_delays_ns,0.8
mbrc_compact_eco2,period_ns,1
mbrc_compact_eco2,power_mw,69.5732
mbrc_compact_eco2,setup_slack_ns,0.021095
mbrc_compact_eco2,synth_cells,32025
mbrc_compact_eco2,timed_endpoints,29372
mbrc_compact_eco2,wire_length_um,222441
mbrc_eco1,bench_latency_cycles,20
mbrc_eco1,bench_port_latency_cycles,22.88
mbrc_eco1,bench_samples_per_cycle,2
mbrc_eco1,cell_area_um2,5653.16
mbrc_eco1,core_area_um2,20031.2
mbrc_eco1,die_area_um2,20031.2
mbrc_eco1,excepted_endpoints,320
mbrc_eco1,exceptions,8
mbrc_eco1,hold_slack_ns,0.013502
mbrc_eco1,max_delays_ns,0.8
mbrc_eco1,period_ns,1
mbrc_eco1,power_mw,69.7752
mbrc_eco1,setup_slack_ns,0.024217
mbrc_eco1,synth_cells,31861
mbrc_eco1,timed_endpoints,29370
mbrc_eco1,wire_length_um,277566
mbrc_lp,bench_latency_cycles,20
mbrc_lp,bench_port_latency_cycles,22.88
mbrc_lp,bench_samples_per_cycle,2
mbrc_lp,cell_area_um2,5721.91
mbrc_lp,core_area_um2,20031.2
mbrc_lp,die_area_um2,20031.2
mbrc_lp,excepted_endpoints,320
mbrc_lp,exceptions,8
mbrc_lp,hold_slack_ns,0.012055
mbrc_lp,max_delays_ns,0.8
mbrc_lp,period_ns,1
mbrc_lp,power_mw,51.4716
mbrc_lp,setup_slack_ns,0.030874
mbrc_lp,synth_cells,32180
mbrc_lp,timed_endpoints,29386
mbrc_lp,wire_length_um,276719
mbrc_lp2,bench_latency_cycles,20
mbrc_lp2,bench_port_latency_cycles,22.88
mbrc_lp2,bench_samples_per_cycle,2
mbrc_lp2,cell_area_um2,6020.49
mbrc_lp2,core_area_um2,20031.2
mbrc_lp2,die_area_um2,20031.2
mbrc_lp2,excepted_endpoints,320
mbrc_lp2,exceptions,8
mbrc_lp2,hold_slack_ns,0.012012
mbrc_lp2,max_delays_ns,0.8
mbrc_lp2,period_ns,1
mbrc_lp2,power_mw,62.6659
mbrc_lp2,setup_slack_ns,0.01727
mbrc_lp2,synth_cells,33433
mbrc_lp2,timed_endpoints,32116
mbrc_lp2,wire_length_um,281820
