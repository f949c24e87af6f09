Run r22: first layout of the 1.1 GHz grade
==========================================

``make grade-final`` (commit ed4c9cb) synthesized release 1.1's patched RTL
with the constraints at ``MBRC_CORE_PERIOD=909`` and ran the 1.0 flow,
scripts and settings unchanged, in ``build/g1100`` with the outline fixed at
1.0's 428 rows.  Synthesis estimated the 0.909 ns clock as met with 4 ps to
spare (32,375 cells, 9,585.7 um2 with the macros), against 0 ps at 1.0 ns
for 1.0's netlist, so it mapped the faster clock with about 0.8% more area.
The die size script gave 50.1% utilization in the fixed outline.  Placement
took 78 s and the whole flow to GDS under 3 minutes.

Each stage's worst ``core_clk`` slack at SS, from the flow's own reports
(flow constraints, which leave ``scan_en`` free):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS
     - Hold, FF
   * - Placement with setup repair, ideal clocks
     - +31.6 ps
     - -
   * - Clock trees and repair
     - +15.4 ps
     - -
   * - Global route and repair (no overflow)
     - +10.0 ps
     - -
   * - Detailed route, 0 violations
     - +11.3 ps
     - +11.7 ps
   * - Timing ECO
     - +11.2 ps
     - +13.9 ps

Placed timing at SS with OCV and uncertainty was already positive, so the
layout was routed as it stood.  The placement repair of r11 and the clock
trees' structure serve the grade unchanged.

The sign-off command then ran every check on it (``signoff run
signoff/mbrc_1100mhz.toml``, 16 minutes).  Every layout, logic and timing
check passed, among them ``frozen`` (ports, pins, pin order and outline
equal to release 1.1's final DEF), ``slack``, ``clocks``, ``sdc``, ``ir``
and ``drc``.  The bench failed one run.

.. code-block:: text

   FAIL  bench        19 of 20 items passed, 275 s
         fail run/test=deskew: BENCH FAIL, after: [deskew] 9200.145 ns, cycle 10110:
         expecting a new alignment (first enable)
   PASS  slack        42 of 42 items passed, 314 s
   PASS  ir           2 of 2 items passed, 858 s
   figures: bench_samples_per_cycle=2 bench_latency_cycles=20 synth_cells=32365
   power_mw=76.514 period_ns=0.909 setup_slack_ns=0.018345 hold_slack_ns=0.005655
   SIGNOFF FAIL mbrc_1100mhz (not signed off): 25 passed; failed: bench, coverage,
   mutants, gatesim, record

The bench's time step is 1 ps.  At ``+period_ns=0.909`` its half period of
454.5 ps is drawn as 455 ps, so the core ran at 0.910 ns while the lanes,
drawn from the same number, ran at exactly 3.636 ns.  The lanes were then
0.11% faster than a quarter of the core clock, which the specification
excludes (the lane clocks are frequency-locked to the core's reference), and
after about 10,000 cycles the deskew run's buffers held more words than it
expected.  The same compiled bench passes every run at 0.908 ns and at
0.910 ns, where the ratio is exactly four, and fails only at 0.909 ns:

.. code-block:: text

   0.908 deskew: BENCH PASS    0.909 deskew: BENCH FAIL    0.910 deskew: BENCH PASS

The bench is locked, so the grade's design description now gives it the
next shorter period with whole picoseconds in each half, 0.908 ns for
``core_clk`` and 3.632 ns for the lanes, while every target stays at the
grade's (``grade/design_grade.py``, commit 5a3bc61).  ``make grade-bench``
then passed all twelve runs with a latency of 20 cycles and 2.000 samples
per cycle.  The bench therefore runs 0.1% faster than the grade and not at
exactly 0.909 ns; in a simulation without cell delays that changes nothing
but the lane-to-core ratio.  Coverage, mutants and gatesim failed only
because they run the same bench.

The path classes at 0.909 ns (``make path-classes-grade``, with the
sign-off run's parasitics) against the derivation from r12:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 layout at 0.909 ns (r12 minus 91 ps)
     - Grade layout, setup at SS
     - Grade layout, hold at FF
   * - Multiplier
     - -67.1 ps
     - +18.8 ps
     - +14.1 ps
   * - Coefficient fan-out
     - -57.9 ps
     - +17.6 ps
     - +20.3 ps
   * - Register logic
     - -52.5 ps
     - +22.5 ps
     - +19.0 ps
   * - Macro input
     - -40.7 ps
     - +22.9 ps
     - +19.8 ps
   * - Port
     - +70.3 ps
     - +126.1 ps (``trig_phase``)
     - +13.1 ps
   * - Macro read
     - +392.0 ps
     - +371.7 ps
     - -
   * - Crossing
     - +579.6 ps
     - +595.1 ps
     - +20.5 ps
   * - Scan
     - +492.2 ps
     - +446.9 ps (shift)
     - +5.6 ps

Synthesis at 0.909 ns and the setup repair after detailed placement closed
every class that the derivation had missed.  The worst hold is a scan path,
``scan_in[3]`` to ``u_delay2.prev_s1_q[0]/SI``, at +5.6 ps at FF.  The
coefficient RAM address pins (DR-25) have +22.9 ps of setup at SS and
+19.8 ps of hold at FF at their worst.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r19, r21)
     - Grade (r22)
   * - ``core_clk`` insertion, skew at SS
     - 256.6 ps, 56.7 ps
     - 266.0 ps, 68.0 ps
   * - ``axi_clk`` mean against ``core_clk``, SS and FF
     - 10.5 ps, 1.1 ps
     - 2.6 ps, -2.6 ps
   * - Lane clocks' insertion, skew at SS
     - 68.2 ps, 6.0 ps or less
     - 67.0 ps, 4.8 ps or less
   * - Gray buses, worst delay and spread at SS
     - 408.7 ps, 114.9 ps
     - 413.9 ps, 92.4 ps
   * - SLVT share
     - 7.7%
     - 8.7% (3,308 of 37,843 cells)
   * - Static IR drop at SS, VDD
     - 2.15% (13.5 mV)
     - 2.35% (14.8 mV), lane 1's register file
   * - Power on the workload at SS
     - 69.78 mW
     - 76.51 mW
   * - Global route overflow, router violations
     - 0, 0
     - 0, 0

The IR drop rose by 1.3 mV with the power, less than the plan's estimate of
about 2.4%, and needs no grid change (DR-30).  Every own script also passed
on this layout: the floorplan and scan check, the Gray report, the clock
report, the SLVT share and the scan shift simulation.
