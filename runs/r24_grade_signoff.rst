Run r24: the 1.1 GHz grade signed off
=====================================

On the layout of r22, with the bench given 0.908 ns (commit 5a3bc61), the
sign-off command ran every check of ``signoff/mbrc_1100mhz.toml`` with
``--record`` (18 minutes, beside other runs), and every own script ran on
the same layout at commit 9b36f96.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  bench        20 of 20 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       40 of 40 items passed
   PASS  power        8 of 8 items passed
         total: 76.6 mW on the run test=workload, mode func, corner SS
         period/core_clk: the workload test=workload runs core_clk at 0.908 ns,
         and the mode func signs it off at 0.909 ns
   PASS  ir           2 of 2 items passed
         drop/VDD: 2.3546 % (at most 2.5), 14.8 mV at u_elastic1.u_rf.u_macro (20.05, 73.344)
   PASS  goals        3 of 3 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_samples_per_cycle=2 bench_port_latency_cycles=22.93 bench_latency_cycles=20
   synth_cells=32365 cell_area_um2=5692.2 power_mw=76.598 period_ns=0.909
   setup_slack_ns=0.018345 hold_slack_ns=0.005655
   SIGNOFF PASS mbrc_1100mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``frozen`` check holds the grade's ports, pin shapes and places, pin
order and outline to release 1.1's final DEF, so the grade is a drop-in for
1.1's abstract.  Coverage of the patched RTL is 99.7% of lines and 99.1% of
branches at the grade's clocks, and the bench catches 30 of 30 mutants and
20 of 20 in control logic.  Power rose from 69.78 mW (1.1, run r21) to
76.60 mW, leakage from 1.56 to 1.62 mW, and the worst static drop from
13.5 mV to 14.8 mV (2.35% against 2.5%), at lane 1's register file.

.. code-block:: text

   path-classes-grade   PASS (report; every class positive, table in r22)
   check-floorplan-grade PASS (floorplan, placed and final DEF, chains included)
   gray-report-grade    PASS (worst 413.9 ps delay, 92.4 ps spread at SS)
   clock-report-grade   PASS (core_clk 266.0 ps, 68.0 ps at SS; axi_clk 2.6 ps off)
   vt-share-grade       PASS (SLVT 8.7% of 37,843 cells)
   scan-sim-grade       PASS (13 chains)
   reset-x-grade        PASS (patched RTL and the grade's netlist)
   views-check-grade    PASS

The hold figure of sign-off, +5.7 ps at FF, is the scan path from
``scan_in[3]`` to ``u_delay2.prev_s1_q[0]/SI``, against the 10 ps hold
uncertainty that the constraints already take off.  The rows of
``mbrc_1100mhz`` in ``runs/signoff.csv`` come from this run.
