# Mirror delay RAM 1 of a compact floorplan, so that its pins face east
/^ *- u_delay1\.u_ram\.u_macro fakeram7_128x64/s/ N ;/ FN ;/
