run,commit,stage,core_clk_wns_ps,core_clk_tns_ps,hold_wns_ps,overflow,drc,instances,area_um2,note
r01_synthesis,2e7cbf5,synthesis,0,0,,,,31863,4771.5,synthesis estimate; FD_TAPS 6; cell area from the cells' LEF
r02_placement,2e7cbf5,global+detailed placement,28.4,0,-0.5,,,37811,20031.2,die 173.34 x 115.56 um; hold at FF with ideal clocks
