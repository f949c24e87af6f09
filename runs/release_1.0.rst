Release 1.0
===========

Release 1.0 of Mantova-BRC is commit 174d91f.  From a clean
checkout of that commit, with an empty build folder:

1. ``make signoff`` rebuilt the block to GDS and the hand-off views and
   passed: SIGNOFF PASS with 29 checks, and all eight own steps (run r15,
   23 minutes).
2. ``signoff run signoff/mbrc.toml --release`` on the same build, which
   holds the release bars with nothing open, passed in 15 minutes.
3. ``make views`` found its inputs unchanged and kept the views that
   ``make signoff`` had written.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  bench        19 of 19 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       40 of 40 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS mbrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks that do not apply are ``frozen`` (no ECO configuration),
``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed view
is compared), ``levels`` (the block is flat) and ``faults`` (no project fault
is listed).

Views
-----

Each text view begins with the line ``built from commit 174d91f by make
views``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Bytes
   * - GDS
     - ``build/flow/final/mbrc.gds``
     - 51,689,292
   * - DEF
     - ``build/flow/final/mbrc.def``
     - 44,357,100
   * - LEF
     - ``build/views/mbrc.lef``
     - 1,911,877
   * - Liberty, SS
     - ``build/views/mbrc_slow.lib``
     - 1,045,550
   * - Liberty, FF
     - ``build/views/mbrc_fast.lib``
     - 1,040,829
   * - Netlist
     - ``build/views/mbrc.v``
     - 4,750,284
   * - SPEF
     - ``build/views/mbrc.spef``
     - 45,252,762
   * - SDC, func
     - ``build/views/mbrc_func.sdc``
     - 200,531
   * - SDC, shift
     - ``build/views/mbrc_shift.sdc``
     - 223,915
   * - Gray report
     - ``runs/gray_report.txt``
     - committed

The views check of r15 read these views and passed: the LEF leaves the three
M7 bands open and has every pin on its planned side and layer, and 1,558
arcs of each Liberty model agree with the flat routed block within the
tolerance that ``views_check.rst`` derives.

What the release leaves as estimates or open
--------------------------------------------

* The macros have typical-only timing views, so every path through a macro,
  the macro power (61.1 of 71.6 mW) and the IR drop that rests on it are
  estimates.
* Power and IR drop above were taken at the typical corner, sign-off's
  default.  The limits now judge them at SS, where the specification's
  targets hold, and run r21 took them again on this unchanged layout:
  69.8 mW with 1.56 mW of leakage, and a worst static drop of 13.5 mV
  (2.15% of 0.63 V) against 2.5%.
* The rtl check proves 20,632 of 21,894 compare points; the other 1,262,
  inside the multipliers, rest on 20,000 random cycles.
* ASAP7 has no device-level LVS deck: the GDS's metal and vias were traced to
  the cells' pins, and the macros are black boxes taken as their LEF pins.
* The DRC deck ran on 44 of the die's 216 windows.
* The design has 37,300 placed cells against the planned 48,000, because
  FD_TAPS is already at its largest accepted value of 6.
