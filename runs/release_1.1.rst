Release 1.1
===========

Release 1.1 of Mantova-BRC is commit 0cf4df8.  It is release 1.0 with the
``MUTE`` register, made as a functional ECO on the routed 1.0 database
(``eco/mute.patch``, ``eco/mute_eco.tcl``, ``signoff/mbrc_eco1.toml``).
From a clean checkout of that commit, with an empty build folder:

1. ``make signoff`` rebuilt release 1.0 and signed it off, applied the ECO
   and signed off the ECO configuration, with every own script on each
   layout: SIGNOFF PASS on both configurations and 19 of 19 steps (run
   r19, 48 minutes).
2. ``signoff run signoff/mbrc_eco1.toml --release`` on the same build,
   which holds the release bars with nothing open, passed in 16 minutes.
3. The views of the ECO database were those that ``make signoff`` had
   written with ``make eco-views``.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  bench        20 of 20 items passed
   PASS  frozen       7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  clocks       40 of 40 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       18 of 18 items passed
   figures: bench_samples_per_cycle=2 bench_port_latency_cycles=22.88 bench_latency_cycles=20
   synth_cells=31861 cell_area_um2=5653.2 wire_length_um=2.7757e+05 power_mw=71.651
   setup_slack_ns=0.024217 hold_slack_ns=0.013502
   SIGNOFF PASS mbrc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The checks that do not apply are ``antenna`` (the kit has no antenna rules),
``rebuilt`` (no committed view is compared), ``levels`` (the block is flat)
and ``faults`` (no project fault is listed).  The goals include the ECO's
own: 109 cells added (at most 250), none removed or moved, and 271 nets
rerouted (at most 460).

Views
-----

Each text view begins with the line ``built from commit 0cf4df8 by make
views``; the line comes from the 1.0 view script, which ``make eco-views``
runs on the ECO database.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Bytes
   * - GDS
     - ``build/eco1/final/mbrc.gds``
     - 51,874,938
   * - DEF
     - ``build/eco1/final/mbrc.def``
     - 44,494,960
   * - LEF
     - ``build/eco1/views/mbrc.lef``
     - 1,912,929
   * - Liberty, SS
     - ``build/eco1/views/mbrc_slow.lib``
     - 1,045,095
   * - Liberty, FF
     - ``build/eco1/views/mbrc_fast.lib``
     - 1,040,672
   * - Netlist
     - ``build/eco1/views/mbrc.v``
     - 4,766,429
   * - SPEF
     - ``build/eco1/views/mbrc.spef``
     - 45,531,682
   * - SDC, func
     - ``build/eco1/views/mbrc_func.sdc``
     - 201,929
   * - SDC, shift
     - ``build/eco1/views/mbrc_shift.sdc``
     - 225,313
   * - Scan chain lengths
     - ``build/eco1/scan_chains.txt``
     - 311
   * - Gray report
     - ``runs/gray_report.txt``
     - committed

The views check of r19 read these views and passed: the LEF leaves the three
M7 bands open and has every pin on its planned side and layer, and the
Liberty models agree with the flat routed ECO block within the tolerance
that ``views_check.rst`` derives.

What the release leaves as estimates or open
--------------------------------------------

* The macros have typical-only timing views, so every path through a macro,
  the macro power (61.1 of 71.65 mW) and the IR drop that rests on it are
  estimates.
* Power and IR drop above were taken at the typical corner, sign-off's
  default.  The limits now judge them at SS, where the specification's
  targets hold, and run r21 took them again on this unchanged layout:
  69.8 mW with 1.56 mW of leakage, and a worst static drop of 13.5 mV
  (2.15% of 0.63 V) against 2.5%.
* The rtl check proves 20,640 of 21,906 compare points; the other 1,266,
  inside the multipliers, rest on 20,000 random cycles.
* ASAP7 has no device-level LVS deck: the GDS's metal and vias were traced to
  the cells' pins, and the macros are black boxes taken as their LEF pins.
* The DRC deck ran on 44 of the die's 216 windows.
* The design has 37,409 placed cells against the planned 48,000, because
  FD_TAPS is already at its largest accepted value of 6.
* The four-state reset simulation checks the eight control outputs only,
  not ``MUTE``; the bench checks its reset value and its clearing by
  ``axi_rst_n``.
