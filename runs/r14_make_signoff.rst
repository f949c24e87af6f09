Run r14: make signoff from a clean checkout, scan chain trace
=============================================================

``make signoff`` in a fresh clone of commit 941f1b9, with an empty build
folder, rebuilt the layout of r11 to the last digit (the final DEF equals
that of the working build), wrote the views, and ran the sign-off command
and the project's own checks in 23 minutes.  The sign-off command passed
every check, with the completed limits.

.. code-block:: text

   PASS  bench        19 of 19 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       18 of 18 items passed
   figures: bench_samples_per_cycle=2 bench_port_latency_cycles=22.88 bench_latency_cycles=20
   die_area_um2=20031 cell_area_um2=5642.1 power_mw=71.637 setup_slack_ns=0.024217 hold_slack_ns=0.013502
   SIGNOFF PASS mbrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

One of the own checks failed: the floorplan and scan check lost the scan
chains part way.

.. code-block:: text

   FAIL chains: chain 0 ends on scan_out[0]
   FAIL chains: chain 7: 0 flops, all on core_clk ()
   FAIL chains: every scan flop is on a chain (1967 of 6756)
   84 passed, 13 failed
   === signoff failures: check-floorplan
   7 passed, 1 failed

The check follows each chain from its ``scan_in`` port through buffers to
the next scan input.  The setup repair after placement (r11) drives 30 scan
inputs through inverter pairs, which the trace did not pass, so it stopped
there.  The chains themselves are whole: the scan shift simulation of the
same run shifted through all 13 chains on the final netlist.  The trace now
passes inverters as well as buffers (commit 174d91f), and the check gives
105 passed, 0 failed on the same layout, while its failing case still
fails.  CI runs the same check on the placed design, so CI at 941f1b9 would
have failed too.

The other own checks passed: Gray report and clock report at both corners,
SLVT share 7.7%, scan shift through 13 chains, the four-state reset check
(920 checks on the RTL and on the netlist, none unknown), and the views
check (LEF bands and pin sides, 1,558 arcs at each corner).  The run was
repeated from a clean checkout of the fixed commit as r15.
