Release 1.2
===========

Release 1.2 of Mantova-BRC is commit 6bb44cd.  It keeps releases 1.0 and
1.1 as they were and adds the 1.1 GHz grade ``mbrc_1100mhz``: release 1.1's
RTL, bench and model, unchanged, laid out anew with ``core_clk`` at
0.909 ns, ``axi_clk`` at 1.818 ns and the lane clocks at 3.636 ns, in 1.1's
outline with 1.1's pins, pin order and M7 bands
(``signoff/mbrc_1100mhz.toml``, ``grade/``).  From a clean checkout of that
commit, with an empty build folder:

1. ``make signoff`` rebuilt release 1.0, applied the ECO of release 1.1 and
   built the grade, and signed off all three configurations with every own
   script on each layout: SIGNOFF PASS on each and 31 of 31 steps (run
   r26, 70 minutes).  The 1.0 and 1.1 DEFs are byte for byte those of
   before (md5 c2fd968d... and 313403e7...).
2. ``signoff run signoff/mbrc_1100mhz.toml --release`` on the same build,
   which holds the release bars with nothing open, passed in 17 minutes.
3. The grade's views were those that ``make signoff`` had written with
   ``make grade-views``, and ``make gray-report-file-grade GRAY_RUN=r26``
   wrote the committed Gray report from the same build.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  frozen       4 of 4 items passed
   PASS  bench        20 of 20 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       40 of 40 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       18 of 18 items passed
   figures: bench_samples_per_cycle=2 bench_port_latency_cycles=22.93 bench_latency_cycles=20
   synth_cells=32365 cell_area_um2=5692.2 wire_length_um=2.5886e+05 power_mw=76.598
   period_ns=0.909 setup_slack_ns=0.018345 hold_slack_ns=0.005655
   SIGNOFF PASS mbrc_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults

The checks that do not apply are ``antenna`` (the kit has no antenna rules),
``rebuilt`` (no committed view is compared), ``levels`` (the block is flat)
and ``faults`` (no project fault is listed).  The goals are the grade's
locked ones: 2.000 samples per cycle (at least 1.99), a latency of 20 cycles
(at most 20) and the die area of 20,031 um2 (at most 20,031.2).  The bench
runs at 0.908 ns with lanes at 3.632 ns, because it draws its clocks on a
1 ps step (run r22); every timing check is at 0.909 ns.

Views
-----

Each text view begins with the line ``built from commit 6bb44cd by make
views``; the line comes from the 1.0 view script, which
``make grade-views`` runs on the grade's database.  The constraint views
carry the grade's periods (``create_clock -name core_clk -period 909``).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Bytes
   * - GDS
     - ``build/g1100/flow/final/mbrc.gds``
     - 49,984,324
   * - DEF
     - ``build/g1100/flow/final/mbrc.def``
     - 43,149,653
   * - LEF
     - ``build/g1100/views/mbrc.lef``
     - 1,941,599
   * - Liberty, SS
     - ``build/g1100/views/mbrc_slow.lib``
     - 1,053,695
   * - Liberty, FF
     - ``build/g1100/views/mbrc_fast.lib``
     - 1,043,553
   * - Netlist
     - ``build/g1100/views/mbrc.v``
     - 4,728,028
   * - SPEF
     - ``build/g1100/views/mbrc.spef``
     - 42,368,645
   * - SDC, func
     - ``build/g1100/views/mbrc_func.sdc``
     - 200,784
   * - SDC, shift
     - ``build/g1100/views/mbrc_shift.sdc``
     - 222,993
   * - Gray report
     - ``runs/gray_report_1100mhz.txt``
     - committed

The views check of r26 read these views and passed.

Figures of the grade
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r19, r21)
     - Grade (r26)
   * - Setup at SS, func and shift
     - +24.2 ps, +354.0 ps
     - +18.3 ps, +405.0 ps
   * - Hold at FF and at SS
     - +13.5 ps, +35.2 ps
     - +5.7 ps, +34.1 ps
   * - ``core_clk`` insertion and skew at SS
     - 256.6 ps, 56.7 ps
     - 266.0 ps, 68.0 ps
   * - ``axi_clk`` mean against ``core_clk``, SS
     - 10.5 ps
     - 2.6 ps
   * - Gray buses, worst delay and spread at SS
     - 408.7 ps, 114.9 ps
     - 413.9 ps, 92.4 ps
   * - SLVT share
     - 7.7%
     - 8.7%
   * - Power at SS, of which leakage
     - 69.78 mW, 1.56 mW
     - 76.60 mW, 1.62 mW
   * - Static IR drop at SS
     - 2.15% (13.5 mV)
     - 2.35% (14.8 mV)
   * - Placed cells
     - 37,409
     - 37,843

What the release leaves as estimates or open
--------------------------------------------

* The macros have typical-only timing views, so every path through a macro,
  the macro power (67.0 of 76.6 mW in the grade) and the IR drop that rests
  on it are estimates.
* The grade's bench runs 0.1% faster than the grade (0.908 ns), not at
  exactly 0.909 ns, because the bench draws its clocks on a 1 ps step.
* The grade's hold margin is +5.7 ps at FF on a scan input path, and its
  static drop of 2.35% leaves 0.15% of the 2.5% to the chip's grid.
* The rtl check proves all but 1,265 of 21,906 compare points of the grade;
  those, inside the multipliers, rest on 20,000 random cycles.
* ASAP7 has no device-level LVS deck: the GDS's metal and vias were traced to
  the cells' pins, and the macros are black boxes taken as their LEF pins.
* The DRC deck ran on 44 of the die's 216 windows.
* The design has 37,843 placed cells in the grade against the planned
  48,000, because FD_TAPS is already at its largest accepted value of 6.
* The four-state reset simulation checks the eight control outputs only.
* The grade's review (DR-25 to DR-32) was made after its first trial layout
  (r22), not before it.  That layout was kept, since it met every budget
  that the review questioned.
