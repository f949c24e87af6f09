Run r15: make signoff from a clean checkout, release 1.0
========================================================

``make signoff`` in a fresh clone of commit 174d91f, with an empty build
folder, rebuilt the block to GDS and the views, ran the sign-off command and
then every own check, in 23 minutes.  Every step passed.  The final DEF
equals that of r13 and r14, so the layout figures of those runs hold.

.. code-block:: text

   PASS  bench        19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       18 of 18 items passed
   figures: bench_samples_per_cycle=2 bench_port_latency_cycles=22.88 bench_latency_cycles=20
   synth_cells=31853 die_area_um2=20031 core_area_um2=20031 cell_area_um2=5642.1
   wire_length_um=2.7524e+05 power_mw=71.637 setup_slack_ns=0.024217 hold_slack_ns=0.013502
   SIGNOFF PASS mbrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   64 passed, 0 failed                      (floorplan check, floorplan)
   105 passed, 0 failed                     (floorplan and scan check, placed)
   gray_report: PASS at both corners
   clock_report: PASS at both corners
   PASS vt-share: SLVT is 7.7% of the standard cells, at most 35%
   scan: PASS, 13 chains
   reset_x: PASS, 920 checks of the eight control outputs, none unknown   (RTL and netlist)
   views-check: PASS
   === signoff failures: none
   8 passed, 0 failed

With this run the block is signed off at its only level, and the project's
own scripts pass.  The figures against the specification's targets are in
the README's table.  The notes are those of r13: the paths and power that
touch the macros rest on typical-only views and are estimates, 1,262 of
21,894 compare points of the rtl check rest on 20,000 random cycles, ASAP7
has no device-level LVS deck, and the DRC deck ran on 44 of the die's 216
windows.

The Gray report of this layout is ``gray_report.txt``, which
``make gray-report-file`` wrote from a build whose DEF equals this run's.
