run,commit,stage,core_clk_wns_ps,core_clk_tns_ps,hold_wns_ps,overflow,drc,instances,area_um2,note
r01_synthesis,2e7cbf5,synthesis,0,0,,,,31863,4771.5,synthesis estimate; FD_TAPS 6; cell area from the cells' LEF
r02_placement,2e7cbf5,global+detailed placement,28.4,0,-0.5,,,37811,20031.2,die 173.34 x 115.56 um; hold at FF with ideal clocks
r03_clock_tree_route,0696a89,clock tree + route + ECO,16.5,0,14.2,0,0,37069,20031.2,hold at FF; instances without fill and taps
r04_clocks_electrical,0696a89,timing sign-off subset,28.7,0,12.7,0,0,37069,20031.2,clocks and electrical fixed; sign-off figures
r05_power_grid,c6194a9,routed; power and ir,,,,0,0,,20031.2,IR 1.32% VDD and 1.11% VSS after the register-file straps
r06_global_route,c6194a9,global route,,,,0,,,20031.2,overflow 30 to 0 tracks; pin access mended by snapping macros
r07_signoff,b07c4d9,whole sign-off,29.0,0,13.1,0,0,37101,20031.2,SIGNOFF FAIL on structure crossings record (configuration); IR 1.74%
r08_own_checks,b07c4d9,own checks on the routed layout,,,,,,,,Gray clock SLVT scan and reset checks pass
r09_signoff_pass,82fe8e6,whole sign-off,29.0,0,13.1,0,0,37101,20031.2,SIGNOFF PASS with 28 checks; figures recorded in signoff.csv
r06_global_route,67efeea,global+detailed placement,-54.0,-54.0,-1.6,,,,20031.2,one endpoint after the routing fixes of r06; next worst +18.6 ps; routed design meets
r10_make_signoff,f4e0c73,make signoff from a clean checkout,29.0,0,13.1,0,0,37101,20031.2,SIGNOFF PASS with 29 checks; own checks pass; figures equal r09
r11_placement_repair,f1508eb,global+detailed placement with setup repair,21.5,0,-1.6,,,,20031.2,placed design with ideal clocks; routed sign-off subset setup +24.2 hold +13.5
r12_path_classes,f1508eb,worst paths by class on the routed layout,23.9,0,13.5,,,,20031.2,multiplier class worst at setup; scan data pins worst at hold; no class under 15 ps
r13_signoff_r11_layout,f1508eb,whole sign-off,24.2,0,13.5,0,0,37300,20031.2,SIGNOFF FAIL on goals and record: the bench printed no latency_cycles figure
r14_make_signoff,941f1b9,make signoff from a clean checkout,24.2,0,13.5,0,0,37300,20031.2,SIGNOFF PASS with 29 checks; floorplan and scan check failed on the chain trace through inverters
r15_make_signoff,174d91f,make signoff from a clean checkout and signoff --release (release 1.0),24.2,0,13.5,0,0,37300,20031.2,SIGNOFF PASS with 29 checks twice; all own checks pass
views_check,92230eb,views check against the routed block,,,,,,,20031.2,PASS: model at most 17.1 ps pessimistic and 0.7 ps optimistic at SS; bands open and pins on their edges
r16_eco1_first_layout,7a18167,band mute ECO on the 1.0 database and sign-off's layout groups,24.2,0,13.5,0,0,37407,20031.2,107 cells added; equal net and cell names broke the netlist reader; band nets slewed 0.399 ns
r17_eco1_layout,7c74c12,band mute ECO on the 1.0 database and sign-off's layout groups,24.2,0,13.5,0,0,37409,20031.2,109 cells added 0 moved 0 removed; 271 nets rerouted; logic layout and timing groups pass
r18_eco1_signoff,698dcc0,whole sign-off of the ECO configuration with --record,24.2,0,13.5,0,0,37409,20031.2,SIGNOFF PASS mbrc_eco1 with 29 checks; bench 12 runs; coverage 99.7/99.1; mutants 30/30 and 20/20
r19_make_signoff,0cf4df8,make signoff from a clean checkout for 1.0 and the ECO (release 1.1),24.2,0,13.5,0,0,37409,20031.2,SIGNOFF PASS mbrc (29) and mbrc_eco1 (30); 19 of 19 steps pass
r20_bench_seed3,34293e7,patched bench against a second mutant draw (--seed 3),,,,,,,20031.2,seed 3 from 23/30 and 17/20 to 28/30 and 18/20; default draw 30/30 and 20/20; bench gatesim coverage pass
r21_power_ir_ss,06d2ef4,power and IR drop at SS on the 1.0 and 1.1 layouts (--only power ir --record),24.2,0,13.5,,0,,20031.2,1.0: 69.76 mW and 2.15% (13.5 mV); 1.1: 69.78 mW and 2.15%; were 71.6 mW and 1.74% at typical
r22_grade_first_layout,ed4c9cb,1.1 GHz grade: flow to GDS at 0.909 ns and whole sign-off,18.3,0,5.7,0,0,37843,20031.2,all layout logic and timing checks pass; bench deskew run fails at 0.909 ns (1 ps time step draws 0.910 ns beside 3.636 ns lanes); bench at 0.908 ns passes
r23_rebuild_released,21eb298,make final and make eco-final with the period and row parameters unset,24.2,0,13.5,0,0,,20031.2,1.0 DEF and database and 1.1 DEF byte for byte equal to run r19's build
r24_grade_signoff,9b36f96,1.1 GHz grade: whole sign-off with --record and every own script on the r22 layout,18.3,0,5.7,0,0,37843,20031.2,SIGNOFF PASS mbrc_1100mhz (29); power 76.60 mW (leakage 1.62); IR 2.35%; coverage 99.7/99.1; mutants 30/30 and 20/20
r25_make_signoff,ec5d33d,make signoff from a clean checkout for 1.0 and 1.1 and the 1.1 GHz grade,18.3,0,5.7,0,0,37843,20031.2,SIGNOFF PASS on all three; 30 of 31 steps; check-floorplan-grade failed on a missing log folder (its checks passed)
r26_make_signoff,6bb44cd,make signoff from a clean checkout for 1.0 and 1.1 and the 1.1 GHz grade (release 1.2),18.3,0,5.7,0,0,37843,20031.2,SIGNOFF PASS on all three configurations; 31 of 31 steps; grade --release SIGNOFF PASS (30)
r27_compact_floorplan,4ea8f70,compact derivative: synthesis and floorplan (west channel 16 um),,,,,,,14329.7,die-size measure 69.3%; floorplan check 74 of 74; column arrangement stops on this die (0.7 um beside the east bands)
r28_compact_first_layout,a0ddf85+,compact derivative: first layout to GDS (west channel 14 um; working tree of what f3c1adf commits),27.9,0,13.7,0,216,,14329.7,placement first stopped on end caps under the hard strip blockage (DPL-0033); 216 V6 cut-spacing faults in the supply grid; GRT M3 34.6%
r29_compact_second_layout,a0ddf85+,compact derivative: second layout to GDS,19.6,0,14.0,0,24,,14329.7,narrow vias inside full ones removed (96); 24 V6 faults left where a strap straddles a RAM grid's edge
r30_compact_third_layout,f3c1adf,compact derivative: third layout and whole sign-off,30.1,0,12.9,0,0,36554,14329.7,SIGNOFF FAIL on ir only: 111% at the delay RAMs (their grid joined no M7 under band 2); every own script passed
r31_compact_signoff,40f24be,compact derivative: layout with band 2 moved and whole sign-off with --record,21.1,0,12.9,0,0,36554,14329.7,SIGNOFF PASS mbrc_compact (29); IR 1.89%; power 69.57 mW (leakage 1.54); 385 spare cells in 35 groups; every own script passes
r32_rebuild_released,40f24be,make final and eco-final and grade-final with the compact parameters unset,24.2,0,13.5,0,0,,20031.2,1.0 DEF and database and 1.1 DEF and the grade's DEF byte for byte equal to the released ones
r33_make_signoff,e1ef2fb,make signoff from a clean checkout for 1.0 and 1.1 and the grade and the compact derivative (release 1.3),21.1,0,12.9,0,0,36554,14329.7,SIGNOFF PASS on all four configurations; 44 of 44 steps; 107 minutes; every final DEF equal to the working build's
r34_eco2_trial,02bc35f,trigger-mask fix: trial of the connection and held-wiring route before the review,,,,0,,36554,14329.7,26 nets routed on M1 to M4 with 41107 nets held; not signed off; came before the plan's review
r35_eco2_signoff,36751c7,trigger-mask fix: first layout after the review and whole sign-off,21.1,0,12.9,0,0,36554,14329.7,SIGNOFF FAIL on record only (no row in runs/signoff.csv); 12 spares; 27 nets rerouted; 0 cells added removed moved resized; V4 and M5 to M7 unchanged
r36_eco2_signoff_record,d5dc732,trigger-mask fix: whole sign-off with --record and every own check,21.1,0,12.9,0,0,36554,14329.7,SIGNOFF PASS mbrc_compact_eco2 (29); IR 1.89%; power 69.57 mW; axi_clk 571 sinks; every own script passes
r37_release_attempt,27f1c22,make signoff from a clean checkout (first release run of 1.4),,,,,,,,stopped after 50 minutes: the derivative's sign-off failed frozen (release 1.1's DEF not yet built by the other stream); 1.0 8 of 8 steps passed; fixed in e013c20
r38_release_summary_failure,e013c20,make signoff from a clean checkout (second release run of 1.4),21.1,0,12.9,0,0,36554,14329.7,all 59 steps passed and SIGNOFF PASS on all five configurations; every final DEF with its released md5; the target then failed in its step count (grep -c of zero under -e); fixed in 1a2d012
r39_make_signoff,1a2d012,make signoff from a clean checkout for all five configurations (release 1.4),21.1,0,12.9,0,0,36554,14329.7,SIGNOFF PASS on all five configurations; 59 of 59 steps; 93 minutes; every final DEF with its released md5
r40_power_analysis,11bf808,sign-off power check on release 1.1's layout and its breakdown,,,,,,,,power 69.78 mW at SS: macros 31.08 (clock pins 29.61) + 30.00 specification; flops 4.28; clock tree 1.68; combinational 2.73; enable duty rf read 0.077 delay RAM 0.226 coefficient RAM 0.306
r41_lp_signoff,e1fc745,low-power revision's first layout and its sign-off,30.9,0,12.1,0,0,37064,20031.2,SIGNOFF PASS with --record; power 51.47 mW at SS (1.1: 69.78); macros 42.82 mW; IR 1.09%; eight gated macro clocks within 17 ps of the core_clk register mean
r42_make_signoff,ce4c2ee,make signoff from a clean checkout for all six configurations (release 1.5),30.9,0,12.1,0,0,37064,20031.2,SIGNOFF PASS on all six configurations; 73 of 73 steps; 106 minutes; every final DEF with its released md5 and the revision's equal to r41's
r43_stream_power,a47edb4,sign-off power check over the streaming window (10700 to 14650 ns) on release 1.1's and release 1.5's layouts,,,,,,,,power 82.39 mW (1.1) and 71.76 mW (1.5) at SS while streaming; coefficient RAM clocks 5.38 mW; delay RAM clocks 8.12 mW in 1.5; pipe coefficient registers 1.90 mW
r44_lp2_placement,1a61a89,second low-power revision's synthesis and placement with the placed-design gate and early sign-off,25.6,0,-1.8,,,39254,,placed with ideal clocks; 33224 cells and 7404 registers at synthesis; placed gate and early sign-off pass
r45_lp2_first_signoff,1a61a89,second low-power revision's first layout and whole sign-off,20.4,0,11.5,0,0,,20597,SIGNOFF FAIL: outline grown (CORE_ROWS now set); related_clocks misplaced in the configuration; no clock tree below the held words' nested gates; power 63.21 mW over the window (1.5: 71.76) against 60.0
r46_lp2_second_layouts,8f3070d..b153374,second low-power revision's layouts a1 rp vt b c and whole sign-off of each,17.3,0,12.0,0,0,,20031,power over the window 64.36 (a1) 63.10 (scan ends) 62.81 (threshold recovery) 63.27 (DR-51 and DR-54) 62.64 mW (no nested gate); all checks but power and record pass on c; the flow's power recovery changed no cell
r47_lp2_config_gates,95494b1,second low-power revision with clock gates on 250 configuration flops; layout and whole sign-off,22.3,0,13.4,0,0,,20031,power 63.20 mW over the window against 62.64 without the gates (r46); measure taken back
r48_lp2_record,c389a92,second low-power revision's layout (layout c's RTL with the threshold recovery of aa2bb8d) and whole sign-off with --record,17.3,0,12.0,0,0,,20031,power 62.67 mW over the window; SIGNOFF FAIL on the power goal alone; figures recorded in runs/signoff.csv; the miss is listed in signoff/pending
r49_make_signoff,f123f2b,make signoff on a clean clone: seven configurations with every own check,17.3,0,12.0,0,0,,20031,87 of 87 steps in 4173 s; SIGNOFF PASS on six configurations and OPEN on mbrc_lp2 (power 62.67 mW against 60.0); every final DEF md5 as released or recorded
r50_repaired_signoff,3de61b9,the seven repaired configurations laid out anew; make signoff SIGNOFF_FLAGS=--record with every own check,22.9,0,11.6,0,0,,20031,84 of 85 steps in 4257 s (signoff-run-lp2 failed on a stale pending-row name after an OPEN verdict; fixed in 6c30ad9 and passed on the same layout); SIGNOFF PASS on six and OPEN on mbrc_lp2_fix (power 62.18 mW against 60.0; 1.6 listed 62.67); setup is the worst of the six at 1.0 GHz (the grade at 1.1 GHz: 16.2 ps) and hold the worst of the seven
r51_make_signoff,4d76ac7,release 1.7: make signoff on a clean clone: the seven repaired configurations with every own check,22.9,0,11.6,0,0,,20031,85 of 85 steps in 5354 s; SIGNOFF PASS on six and OPEN on mbrc_lp2_fix (power 62.18 mW against 60.0); every final DEF md5 as in r50; setup is the worst of the six at 1.0 GHz (the grade at 1.1 GHz: 16.2 ps) and hold the worst of the seven
