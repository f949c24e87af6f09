Run r18: whole sign-off of the band mute ECO
============================================

With the patched bench in ``eco/mute.patch`` (twelve runs, the new one
``mute``), the sign-off command ran every check on the ECO configuration
(``signoff run signoff/mbrc_eco1.toml --record``) at commit 698dcc0, on the
layout of r17, which the ECO script rebuilt unchanged.  It took 17 minutes.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  bench        20 of 20 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  goals        7 of 7 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_samples_per_cycle=2 bench_port_latency_cycles=22.88 bench_latency_cycles=20
   synth_cells=31861 cell_area_um2=5653.2 wire_length_um=2.7757e+05 power_mw=71.651
   setup_slack_ns=0.024217 hold_slack_ns=0.013502
   SIGNOFF PASS mbrc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Coverage of the patched RTL is 99.7% of lines and 99.1% of branches, and
the bench catches 30 of 30 mutants and 20 of 20 in control logic.  The one
mutant of the draw in the new logic (pipe 1's select stuck at muted) is
caught by the ``mute`` run.  The bench's latency figure stays at 20 cycles
and the throughput at 2.000 samples per cycle, so the ECO added no cycle.
The ECO's frozen figures are those of r17 (109 cells added, none removed,
moved or resized, 271 nets rerouted), and its goals pass.  Power on the
sustained workload rose from 71.637 to 71.651 mW and the static drop stays
at 1.74% (12.2 mV).

The record rows of ``mbrc_eco1`` in ``runs/signoff.csv`` come from this
run.  Other draws of mutants were tried on the patched bench as a probe:
``--seed 2`` caught 30 of 30 and 17 of 20, and ``--seed 3`` only 23 of 30,
below the bar, with every survivor in 1.0 logic (coarse delay line, lane
receiver, the output valid's reset, a clock gate's test enable, a lane
reset synchronizer and the AXI held flags).  The sign-off draw is the
default one; the others show where the 1.0 bench is thin.
