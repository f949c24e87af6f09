Run r19: make signoff from a clean checkout, release 1.1
========================================================

``make signoff`` in a fresh clone of commit 0cf4df8, with an empty build
folder, rebuilt release 1.0 to GDS and its views, signed it off with every
own script, then applied the band mute ECO (patched copy, its synthesis,
the ECO script on the routed 1.0 database, final report, GDS and views) and
signed off the ECO configuration with every own script on its layout.  It
took 48 minutes, and every step of both configurations passed.  The final
DEFs of both configurations equal those of the working build (r15 for 1.0,
r17 and r18 for the ECO).

.. code-block:: text

   SIGNOFF PASS mbrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed
   PASS  bench        20 of 20 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS mbrc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   105 passed, 0 failed                     (floorplan and scan check, ECO final DEF)
   gray_report: PASS at both corners
   clock_report: PASS at both corners
   PASS vt-share: SLVT is 7.7% of the standard cells, at most 35%
   scan: PASS, 13 chains                    (chain 8: 567 flops)
   reset_x: PASS, 920 checks of the eight control outputs, none unknown   (patched RTL and netlist)
   views-check: PASS
   === signoff 1.0: 8 passed, 0 failed
   === signoff eco1: 11 passed, 0 failed
   19 passed, 0 failed

The ECO configuration's figures: setup +24.2 ps (func, SS) and +354.0 ps
(shift, SS), hold +13.5 ps (FF) and +35.2 ps (SS), power 71.65 mW, static
drop 1.74% (12.2 mV), coverage 99.7% of lines and 99.1% of branches,
mutants 30 of 30 and 20 of 20, latency 20 cycles, 2.000 samples per cycle,
109 cells added, none removed, moved or resized, 271 nets rerouted.  The
clock report gives ``core_clk`` 256.6 ps of insertion and 56.7 ps of setup
skew at SS, the lane clocks at most 68.2 ps and 6.0 ps, and ``axi_clk``'s
mean 10.5 ps (SS) and 1.1 ps (FF) after ``core_clk``'s.  The Gray report's
worst bus is lane 3's read pointer, 408.7 ps and 114.9 ps at SS, as in
release 1.0; ``gray_report.txt`` is its per-bit report of this layout.

The notes of the checks are those of release 1.0: the macros' timing and
power are estimates, 1,266 of 21,906 compare points of the rtl check rest
on 20,000 random cycles, ASAP7 has no device-level LVS deck, and the DRC
deck ran on 44 of the die's 216 windows.
