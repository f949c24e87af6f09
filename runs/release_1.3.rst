Release 1.3
===========

Release 1.3 of Mantova-BRC is commit e1ef2fb.  It keeps releases 1.0, 1.1
and 1.2 as they were and adds the compact derivative ``mbrc_compact``:
release 1.1's RTL, bench and model, unchanged, laid out anew at the 1.0 GHz
clocks in the four-channel part's slot of 146.61 x 97.74 um, with 1.1's pin
order on every edge and 35 groups of spare cells (``signoff/mbrc_compact.toml``,
``compact/``).  From a clean checkout of that commit, with an empty build
folder:

1. ``make signoff`` rebuilt release 1.0, applied the ECO of release 1.1 and
   built the grade and the derivative, and signed off all four
   configurations with every own script on each layout: SIGNOFF PASS on
   each and 44 of 44 steps (run r33, 107 minutes).  The 1.0, 1.1 and grade
   DEFs are byte for byte those released before.
2. ``signoff run signoff/mbrc_compact.toml --release`` on the same build,
   which holds the release bars with nothing open, passed in 15 minutes.
3. The derivative's views are those that ``make signoff`` wrote with ``make
   compact-views``.  The committed Gray report and spare cell report
   (``runs/gray_report_compact.txt``, ``runs/spares_compact.txt``) come from
   run r31's working build, whose final DEF equals this build's (md5
   ad80b96b...).

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  frozen       2 of 2 items passed
   PASS  bench        20 of 20 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        8 of 8 items passed
         total: 69.57 mW on the run test=workload, mode func, corner SS
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
         drop/VSS: 1.8933 % (at most 2.5), 11.9 mV at u_elastic1.u_rf.u_macro (3.04, 57.456)
         drop/VDD: 1.7697 % (at most 2.5), 11.1 mV at u_elastic3.u_rf.u_macro (3.04, 8.544)
   PASS  clocks       40 of 40 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       18 of 18 items passed
   figures: bench_samples_per_cycle=2 bench_port_latency_cycles=22.88 bench_latency_cycles=20
   synth_cells=31861 die_area_um2=14330 core_area_um2=14330 cell_area_um2=5685.1
   wire_length_um=2.2223e+05 power_mw=69.572 period_ns=1 setup_slack_ns=0.021095
   hold_slack_ns=0.012933 timed_endpoints=29370 exceptions=8 excepted_endpoints=320
   max_delays_ns=0.8
   SIGNOFF PASS mbrc_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

The checks that do not apply are ``antenna`` (the kit has no antenna rules),
``rebuilt`` (no committed view is compared), ``levels`` (the block is flat)
and ``faults`` (no project fault is listed).  The goals are the
derivative's locked ones: 2.000 samples per cycle (at least 1.99), a
latency of 20 cycles (at most 20) and the die area of the slot, 14,330 um2
(at most 14,329.7, the figure rounded).

Views
-----

Each text view begins with the line ``built from commit e1ef2fb by make
views``; the line comes from the 1.0 view script, which ``make
compact-views`` runs on the derivative's database.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Bytes
   * - GDS
     - ``build/compact/flow/final/mbrc.gds``
     - 46,459,492
   * - DEF
     - ``build/compact/flow/final/mbrc.def``
     - 39,440,248
   * - LEF
     - ``build/compact/views/mbrc.lef``
     - 1,485,078
   * - Liberty, SS
     - ``build/compact/views/mbrc_slow.lib``
     - 1,059,155
   * - Liberty, FF
     - ``build/compact/views/mbrc_fast.lib``
     - 1,059,956
   * - Netlist
     - ``build/compact/views/mbrc.v``
     - 4,653,127
   * - SPEF
     - ``build/compact/views/mbrc.spef``
     - 39,844,423
   * - Constraints, func
     - ``build/compact/views/mbrc_func.sdc``
     - 195,964
   * - Constraints, shift
     - ``build/compact/views/mbrc_shift.sdc``
     - 218,424

Not run for this release: a chip-level check of the derivative's views in
the four-channel part, which is the chip's.

What the release leaves as estimates or open
--------------------------------------------

* The derivative's first sign-off (run r30) failed IR with a drop of 111%
  at the delay RAMs, whose grid joined no M7 under band 2.  The
  placed-design gate's supply check passed that layout, so the floorplan
  check now traces each macro's own grid from its M4 pins up to its M6
  straps and fails unless every strap joins M7.  The failing cases in CI
  remove vias from the good floorplan, and only the rebuilt r30 floorplan,
  which CI cannot make, tells the new count from the old one.
* The hold margin is +12.9 ps at FF (a scan input path) and the setup
  margin +21.1 ps (a multiplier).  The two coefficient RAMs stand 2.88 um
  apart at the middle of the die, inside both keep-outs, with wires only
  between them.
* The spare share is counted two ways: 1.07% of the spare report's design
  cells (35,855, logic, flops and buffers without tie cells) and 385 of the
  36,554 placed cells.
