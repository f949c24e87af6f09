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
mbrc_1100mhz_fix,bench_latency_cycles,20
mbrc_1100mhz_fix,bench_port_latency_cycles,22.93
mbrc_1100mhz_fix,bench_samples_per_cycle,2
mbrc_1100mhz_fix,cell_area_um2,5692.43
mbrc_1100mhz_fix,core_area_um2,20031.2
mbrc_1100mhz_fix,die_area_um2,20031.2
mbrc_1100mhz_fix,excepted_endpoints,320
mbrc_1100mhz_fix,exceptions,8
mbrc_1100mhz_fix,hold_slack_ns,0.012702
mbrc_1100mhz_fix,max_delays_ns,0.8
mbrc_1100mhz_fix,period_ns,0.909
mbrc_1100mhz_fix,power_mw,76.6907
mbrc_1100mhz_fix,setup_slack_ns,0.016213
mbrc_1100mhz_fix,synth_cells,32415
mbrc_1100mhz_fix,timed_endpoints,29406
mbrc_1100mhz_fix,wire_length_um,264687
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
mbrc_compact_eco2_fix,bench_latency_cycles,20
mbrc_compact_eco2_fix,bench_port_latency_cycles,22.88
mbrc_compact_eco2_fix,bench_samples_per_cycle,2
mbrc_compact_eco2_fix,cell_area_um2,5768.55
mbrc_compact_eco2_fix,core_area_um2,14329.7
mbrc_compact_eco2_fix,die_area_um2,14329.7
mbrc_compact_eco2_fix,excepted_endpoints,320
mbrc_compact_eco2_fix,exceptions,8
mbrc_compact_eco2_fix,hold_slack_ns,0.011577
mbrc_compact_eco2_fix,max_delays_ns,0.8
mbrc_compact_eco2_fix,period_ns,1
mbrc_compact_eco2_fix,power_mw,69.6009
mbrc_compact_eco2_fix,setup_slack_ns,0.025813
mbrc_compact_eco2_fix,synth_cells,32388
mbrc_compact_eco2_fix,timed_endpoints,29412
mbrc_compact_eco2_fix,wire_length_um,220206
mbrc_compact_fix,bench_latency_cycles,20
mbrc_compact_fix,bench_port_latency_cycles,22.88
mbrc_compact_fix,bench_samples_per_cycle,2
mbrc_compact_fix,cell_area_um2,5719.95
mbrc_compact_fix,core_area_um2,14329.7
mbrc_compact_fix,die_area_um2,14329.7
mbrc_compact_fix,excepted_endpoints,320
mbrc_compact_fix,exceptions,8
mbrc_compact_fix,hold_slack_ns,0.013639
mbrc_compact_fix,max_delays_ns,0.8
mbrc_compact_fix,period_ns,1
mbrc_compact_fix,power_mw,69.7627
mbrc_compact_fix,setup_slack_ns,0.026704
mbrc_compact_fix,synth_cells,32025
mbrc_compact_fix,timed_endpoints,29406
mbrc_compact_fix,wire_length_um,223057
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
mbrc_eco1_fix,bench_latency_cycles,20
mbrc_eco1_fix,bench_port_latency_cycles,22.88
mbrc_eco1_fix,bench_samples_per_cycle,2
mbrc_eco1_fix,cell_area_um2,5751.14
mbrc_eco1_fix,core_area_um2,20031.2
mbrc_eco1_fix,die_area_um2,20031.2
mbrc_eco1_fix,excepted_endpoints,320
mbrc_eco1_fix,exceptions,8
mbrc_eco1_fix,hold_slack_ns,0.013187
mbrc_eco1_fix,max_delays_ns,0.8
mbrc_eco1_fix,period_ns,1
mbrc_eco1_fix,power_mw,69.9041
mbrc_eco1_fix,setup_slack_ns,0.030981
mbrc_eco1_fix,synth_cells,32025
mbrc_eco1_fix,timed_endpoints,29408
mbrc_eco1_fix,wire_length_um,269927
mbrc_fix,bench_latency_cycles,20
mbrc_fix,bench_port_latency_cycles,22.88
mbrc_fix,bench_samples_per_cycle,2
mbrc_fix,cell_area_um2,5679.06
mbrc_fix,core_area_um2,20031.2
mbrc_fix,die_area_um2,20031.2
mbrc_fix,excepted_endpoints,320
mbrc_fix,exceptions,8
mbrc_fix,hold_slack_ns,0.012442
mbrc_fix,max_delays_ns,0.8
mbrc_fix,period_ns,1
mbrc_fix,power_mw,69.8309
mbrc_fix,setup_slack_ns,0.024698
mbrc_fix,synth_cells,32189
mbrc_fix,timed_endpoints,29392
mbrc_fix,wire_length_um,263415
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
mbrc_lp2_fix,bench_latency_cycles,20
mbrc_lp2_fix,bench_port_latency_cycles,22.88
mbrc_lp2_fix,bench_samples_per_cycle,2
mbrc_lp2_fix,cell_area_um2,6093.67
mbrc_lp2_fix,core_area_um2,20031.2
mbrc_lp2_fix,die_area_um2,20031.2
mbrc_lp2_fix,excepted_endpoints,320
mbrc_lp2_fix,exceptions,8
mbrc_lp2_fix,hold_slack_ns,0.012668
mbrc_lp2_fix,max_delays_ns,0.8
mbrc_lp2_fix,period_ns,1
mbrc_lp2_fix,power_mw,62.1828
mbrc_lp2_fix,setup_slack_ns,0.022898
mbrc_lp2_fix,synth_cells,33501
mbrc_lp2_fix,timed_endpoints,32156
mbrc_lp2_fix,wire_length_um,284801
mbrc_lp_fix,bench_latency_cycles,20
mbrc_lp_fix,bench_port_latency_cycles,22.88
mbrc_lp_fix,bench_samples_per_cycle,2
mbrc_lp_fix,cell_area_um2,5691.01
mbrc_lp_fix,core_area_um2,20031.2
mbrc_lp_fix,die_area_um2,20031.2
mbrc_lp_fix,excepted_endpoints,320
mbrc_lp_fix,exceptions,8
mbrc_lp_fix,hold_slack_ns,0.01284
mbrc_lp_fix,max_delays_ns,0.8
mbrc_lp_fix,period_ns,1
mbrc_lp_fix,power_mw,51.3837
mbrc_lp_fix,setup_slack_ns,0.031338
mbrc_lp_fix,synth_cells,32370
mbrc_lp_fix,timed_endpoints,29422
mbrc_lp_fix,wire_length_um,266344
