Release 1.4
===========

Release 1.4 of Mantova-BRC is commit 1a2d012.  It keeps releases 1.0 to
1.3 as they were and adds the trigger-mask fix ``mbrc_compact_eco2`` of the
compact derivative: ``CTRL.TRIG_MASK`` made from 12 of the derivative's
spare cells with metal and vias only, on release 1.3's routed database
(``signoff/mbrc_compact_eco2.toml``, ``eco/trig_mask*``,
``eco/held_wiring.py``).  From a clean checkout of that commit, with an
empty build folder:

1. ``make signoff`` rebuilt release 1.0, applied the ECO of release 1.1,
   built the grade, the derivative and the fix, and signed off all five
   configurations with every own script on each layout: SIGNOFF PASS on
   each and 59 of 59 steps (run r39, 93 minutes, the derivative and
   its fix in a second stream, the sign-off command for one configuration
   at a time).  Every final DEF has its released md5: 1.0 c2fd968d (its
   database cc12e776), 1.1 313403e7, the grade cbb7f2d9, the derivative
   ad80b96b (release 1.3's) and the fix 34942a7c (run r36's).
2. ``signoff run signoff/mbrc_compact_eco2.toml --release`` on the same
   build, which holds the release bars with nothing open, passed in 20
   minutes (SIGNOFF PASS mbrc_compact_eco2: 30 passed; not applicable:
   antenna, rebuilt, levels, faults).
3. The fix's views are those that ``make signoff`` wrote with ``make
   eco2-views``.  The committed Gray report and spare cell report
   (``runs/gray_report_compact_eco2.txt``, ``runs/spares_compact_eco2.txt``)
   come from run r36's working build, whose final DEF equals this build's.

The sign-off of the fix in that run:

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   PASS  slack        42 of 42 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        20 of 20 items passed
   PASS  coverage     3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  power        8 of 8 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       18 of 18 items passed
   figures: bench_samples_per_cycle=2 bench_latency_cycles=20 power_mw=69.573
   setup_slack_ns=0.021095 hold_slack_ns=0.012933
   SIGNOFF PASS mbrc_compact_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check holds the base layers (every cell's master and place),
the ports, the pins, the outline and every shape on V4, M5, V5, M6, V6 and
M7 to release 1.3's final DEF, and the goals hold the fix's own targets:
0 cells added, removed, moved and resized, and 27 nets rerouted (at most
54).  The checks that do not apply are ``antenna`` (the kit has no antenna
rules), ``rebuilt`` (no committed view is compared), ``levels`` (the block
is flat) and ``faults`` (no project fault is listed).

Views
-----

Each text view begins with the line ``built from commit 1a2d012 by make
eco2-views``.  The LEF has release 1.3's pins, shapes and obstructions, with
the supply pins' entries first.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Bytes
   * - GDS
     - ``build/eco2/final/mbrc.gds``
     - 46,488,940
   * - DEF
     - ``build/eco2/final/mbrc.def``
     - 39,446,296
   * - LEF
     - ``build/eco2/views/mbrc.lef``
     - 1,485,083
   * - Liberty, SS
     - ``build/eco2/views/mbrc_slow.lib``
     - 1,059,009
   * - Liberty, FF
     - ``build/eco2/views/mbrc_fast.lib``
     - 1,060,079
   * - Netlist
     - ``build/eco2/views/mbrc.v``
     - 4,653,691
   * - SPEF
     - ``build/eco2/views/mbrc.spef``
     - 40,006,038
   * - Constraints, func
     - ``build/eco2/views/mbrc_func.sdc``
     - 195,969
   * - Constraints, shift
     - ``build/eco2/views/mbrc_shift.sdc``
     - 218,429

Two release runs came before this one: run r37 stopped when the
derivative's sign-off found no 1.1 DEF yet (a race between the two
streams), and in run r38 every step passed but the target failed in its
count.  Not run for this release: a chip-level check of the fix's views in
the four-channel part, which is the chip's.

What the release leaves as estimates or open
--------------------------------------------

* The rtl check proves all but 1,264 of 21,909 compare points of the fix.
  Those, inside the multipliers, rest on 20,000 random cycles.
* The mask flop is a spare ``DFFHQNx1`` on no chain, clocked by ``axi_clk``
  in shift too, so scan does not observe it or its four gates, and the
  pattern generator must model it (DR-41).  The bench and a register test
  in the test program cover it.
* The four-state reset simulation checks the control outputs only.  On the
  fix it ends with a read of ``CTRL``, which shows that ``TRIG_MASK`` is
  reset.
* The whole leaf net ``clknet_leaf_10_axi_clk_root_out`` was routed again to
  add the mask flop, so its 21 flops' clock arrival moved (the ``axi_clk``
  mean by 0.1 ps).
* The bench has one run for ``trigger`` and ``trig_mask`` together
  (``+test=trigger,trig_mask``), because the sign-off command's design
  check allows at most 12 runs and release 1.1 has 12.
* The sign-off command's mutant draw put no mutant on the trigger gate and
  two on the ``TRIG_MASK`` write, which the ``registers`` and ``mute`` runs
  caught.  That the ``trig_mask`` test catches faults of the mask rests on
  its two failing cases and on faults tried by hand during its writing
  (DR-42).
* The ``trig_mask`` test sends no trigger around an ``axi_rst_n`` and no
  ``CTRL`` write during a core reset.
* The trial route (run r34) ran once before the plan was reviewed.  Its
  layout was not used, and the review changed the mapping before the first
  sign-off.
* The net and layer checks (``make case-trig-mask-nets case-held-layers``)
  need the derivative's final DEF, so they run in ``make signoff`` and not
  in CI.
