Run r16: first layout of the band mute ECO
==========================================

``make eco-final`` ran the ECO script (``eco/mute_eco.tcl``) on the routed
1.0 database at commit 7a18167, and the sign-off command then ran its logic,
layout and timing groups on the result (``signoff run
signoff/mbrc_eco1.toml --only`` with every check but the bench, coverage,
mutants, gatesim, power and record, whose patched bench was not written
yet).

The script added 107 cells found by name in the 1.0 netlist: the four
``MUTE`` flops, 37 gates of the register slave (address decode, write and
read strobes, next state, read data and response) and 66 gates and buffers
at the output register.  It placed them in free sites near their loads
with every 1.0 cell locked, stitched the four flops into the ``axi_clk``
chain (chain 8, from 563 to 567 flops), took the wires off the 218 nets it
touched and routed them again with no violation left.  No 1.0 cell moved.

.. code-block:: text

   ERROR equiv  ... ERROR: Cannot add cell `\eco_mute_b_resp_q0' because a signal
                with the same name was already created
   ERROR rtl, structure, crossings, frozen, ir   (the same)
   FAIL  parasitics   103 of 42091 loaded nets have no or partial parasitics:
                      eco_mute_b_resp_q0, eco_mute_b_resp_q1, eco_mute_band_n0, ...
   FAIL  electrical   slew/func/SS: 8 pins over; worst eco_mute_keep1/A1 0.3994 ns
                      (at most 0.32), eco_mute_band_n1/A 0.3993 ns (at most 0.32)
   PASS  slack, routing, drc, lvs, placement, grid, macros, corners

Two faults of the script showed.  Each new net carried the name of the
cell that drives it, which the netlist reader of the sign-off checks
refuses, and which also left those nets without parasitics.  The new
loads on each half's band bit hung on the small inverter that drives the
output register's band input, so its net slewed at 0.399 ns at SS against
the limit of 0.32 ns.

The script now names each new net after its cell with a suffix, and takes
the band bit through a buffer placed beside the inverter (two more cells,
109 in all).  Run r17 is the layout that followed.
