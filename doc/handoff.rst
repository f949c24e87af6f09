Mantova-BRC hand-off
====================

Every release of Mantova-BRC is handed off as a GDS and DEF, a LEF
abstract, Liberty models at SS and FF, a netlist, parasitics and the
constraints of the modes ``func`` and ``shift``.  You build them from the
release's commit with the make targets below, each from the final routed
database of its configuration.  Each text view begins with a line that
names the commit it was built from.  The integration notes
(:doc:`integration`) give the pins, bands, clocks, resets, scan chains,
power and what rests on estimates, and :doc:`releases` gives what each
release adds.

Release 1.6, the second low-power revision
------------------------------------------

The second revision drops into release 1.1's slot; its views have 1.1's
file names.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Make target
   * - GDS, DEF
     - ``build/lp2/flow/final/mbrc.gds``, ``build/lp2/flow/final/mbrc.def``
     - ``make lp2-final``
   * - LEF abstract, Liberty at SS and FF, netlist, parasitics, constraints
       of ``func`` and ``shift``
     - ``build/lp2/views/mbrc.lef``, ``mbrc_slow.lib``, ``mbrc_fast.lib``,
       ``mbrc.v``, ``mbrc.spef``, ``mbrc_func.sdc``, ``mbrc_shift.sdc``
     - ``make lp2-views``
   * - Patched sources
     - ``build/lp2/src/`` (from ``eco/mute.patch``, ``eco/low_power.patch``
       and ``eco/low_power_2.patch``)
     - ``make lp2-source``

Other targets: ``make lp2-synth lp2-place lp2-timing-place lp2-check-placed
lp2-early`` (synthesis, placement, placed timing, placed gate, early
sign-off), ``make signoff-run-lp2`` (the sign-off command), ``make
lp2-signoff-ci`` (lock, design, bench, coverage, mutants on the sources),
``make check-floorplan-lp2 gray-report-lp2 clock-report-lp2 vt-share-lp2
scan-sim-lp2 reset-x-lp2 views-check-lp2 path-classes-lp2`` (the own
checks), ``make lp2-ports-check lp2-gating-check`` (ports against 1.1 on the
bench and scenario runs, macro clocks and reads against what they bring),
``make power-stream-eco1 power-stream-lp power-whole-lp2`` (power over the
streaming window on 1.1's and 1.5's layouts, and the revision's over the
whole run), ``make lp2-image`` (the layout picture).

Release 1.5, the low-power revision
-----------------------------------

The revision drops into release 1.1's slot; its views have 1.1's file
names.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Make target
   * - GDS, DEF
     - ``build/lp/flow/final/mbrc.gds``, ``build/lp/flow/final/mbrc.def``
     - ``make lp-final``
   * - LEF abstract, Liberty at SS and FF, netlist, parasitics, constraints
       of ``func`` and ``shift``
     - ``build/lp/views/mbrc.lef``, ``mbrc_slow.lib``, ``mbrc_fast.lib``,
       ``mbrc.v``, ``mbrc.spef``, ``mbrc_func.sdc``, ``mbrc_shift.sdc``
     - ``make lp-views``
   * - Patched sources
     - ``build/lp/src/`` (from ``eco/mute.patch`` and
       ``eco/low_power.patch``)
     - ``make lp-source``
   * - Gray report
     - ``runs/gray_report_lp.txt``
     - ``make gray-report-file-lp GRAY_RUN=...``
   * - Power by unit and class
     - ``runs/power_lp.txt``
     - ``make power-breakdown power-report-file POWER_RUN=...``

Other targets: ``make lp-synth lp-place lp-timing-place lp-check-placed
lp-early`` (synthesis, placement, placed timing, placed gate, early
sign-off), ``make signoff-run-lp`` (the sign-off command), ``make
lp-signoff-ci`` (lock, design, bench, coverage, mutants on the sources),
``make check-floorplan-lp gray-report-lp clock-report-lp vt-share-lp
scan-sim-lp reset-x-lp views-check-lp path-classes-lp`` (the own checks),
``make lp-ports-check lp-gating-check lp-access-duty`` (ports against 1.1,
gates against accesses, 1.1's macro duty), ``make lp-image`` (the layout
picture).

Release 1.4, the trigger-mask fix
---------------------------------

Release 1.4 is the trigger-mask fix of the compact derivative.  The masks
from V4 up are release 1.3's, and the LEF has 1.3's pins, shapes and
obstructions, with the supply pins listed first.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Make target
   * - GDS, DEF
     - ``build/eco2/final/mbrc.gds``, ``build/eco2/final/mbrc.def``
     - ``make eco2-final``
   * - LEF abstract
     - ``build/eco2/views/mbrc.lef``
     - ``make eco2-views``
   * - Liberty, SS and FF
     - ``build/eco2/views/mbrc_slow.lib``, ``build/eco2/views/mbrc_fast.lib``
     - ``make eco2-views``
   * - Netlist
     - ``build/eco2/views/mbrc.v``
     - ``make eco2-views``
   * - SPEF
     - ``build/eco2/views/mbrc.spef``
     - ``make eco2-views``
   * - Constraints, func and shift
     - ``build/eco2/views/mbrc_func.sdc``, ``build/eco2/views/mbrc_shift.sdc``
     - ``make eco2-views``
   * - RTL, model and bench with ``TRIG_MASK``
     - ``build/eco2/src/`` (from ``eco/mute.patch`` and
       ``eco/trig_mask.patch``)
     - ``make eco2-source``
   * - Gray report
     - ``runs/gray_report_compact_eco2.txt``
     - ``make gray-report-file-eco2 GRAY_RUN=...``
   * - Spare cell report
     - ``runs/spares_compact_eco2.txt``
     - ``make spares-report-file-eco2 SPARES_RUN=...``

Release 1.3, the compact derivative
-----------------------------------

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Make target
   * - GDS, DEF
     - ``build/compact/flow/final/mbrc.gds``,
       ``build/compact/flow/final/mbrc.def``
     - ``make compact-final``
   * - LEF abstract
     - ``build/compact/views/mbrc.lef``
     - ``make compact-views``
   * - Liberty, SS and FF
     - ``build/compact/views/mbrc_slow.lib``,
       ``build/compact/views/mbrc_fast.lib``
     - ``make compact-views``
   * - Netlist
     - ``build/compact/views/mbrc.v``
     - ``make compact-views``
   * - SPEF
     - ``build/compact/views/mbrc.spef``
     - ``make compact-views``
   * - Constraints, func and shift
     - ``build/compact/views/mbrc_func.sdc``,
       ``build/compact/views/mbrc_shift.sdc``
     - ``make compact-views``
   * - RTL, model and bench (release 1.1's)
     - ``build/eco1/src/`` (from ``eco/mute.patch``)
     - ``make eco-source``
   * - Gray report
     - ``runs/gray_report_compact.txt``
     - ``make gray-report-file-compact GRAY_RUN=...``
   * - Spare cell report
     - ``runs/spares_compact.txt``
     - ``make spares-report-file-compact SPARES_RUN=...``

Release 1.2, the 1.1 GHz grade
------------------------------

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Make target
   * - GDS, DEF
     - ``build/g1100/flow/final/mbrc.gds``,
       ``build/g1100/flow/final/mbrc.def``
     - ``make grade-final``
   * - LEF abstract
     - ``build/g1100/views/mbrc.lef``
     - ``make grade-views``
   * - Liberty, SS and FF
     - ``build/g1100/views/mbrc_slow.lib``,
       ``build/g1100/views/mbrc_fast.lib``
     - ``make grade-views``
   * - Netlist
     - ``build/g1100/views/mbrc.v``
     - ``make grade-views``
   * - SPEF
     - ``build/g1100/views/mbrc.spef``
     - ``make grade-views``
   * - Constraints, func and shift, at 0.909 ns
     - ``build/g1100/views/mbrc_func.sdc``,
       ``build/g1100/views/mbrc_shift.sdc``
     - ``make grade-views``
   * - RTL, model and bench (release 1.1's)
     - ``build/eco1/src/`` (from ``eco/mute.patch``)
     - ``make eco-source``
   * - Design description at the grade's clocks
     - ``build/g1100/design.json``
     - ``make grade-design``
   * - Gray report
     - ``runs/gray_report_1100mhz.txt``
     - ``make gray-report-file-grade GRAY_RUN=...``

Release 1.1
-----------

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Make target
   * - GDS, DEF
     - ``build/eco1/final/mbrc.gds``, ``build/eco1/final/mbrc.def``
     - ``make eco-final``
   * - LEF abstract
     - ``build/eco1/views/mbrc.lef``
     - ``make eco-views``
   * - Liberty, SS and FF
     - ``build/eco1/views/mbrc_slow.lib``, ``build/eco1/views/mbrc_fast.lib``
     - ``make eco-views``
   * - Netlist
     - ``build/eco1/views/mbrc.v``
     - ``make eco-views``
   * - SPEF
     - ``build/eco1/views/mbrc.spef``
     - ``make eco-views``
   * - Constraints, func and shift
     - ``build/eco1/views/mbrc_func.sdc``, ``build/eco1/views/mbrc_shift.sdc``
     - ``make eco-views``
   * - Patched RTL, model and bench
     - ``build/eco1/src/`` (from ``eco/mute.patch``)
     - ``make eco-source``
   * - Scan chain lengths
     - ``build/eco1/scan_chains.txt``
     - ``make eco-layout``

The per-bit Gray report is ``runs/gray_report.txt``, which ``make
gray-report-file FLOW_VARIANT=eco1 SCRIPTS_OUT=build/eco1/scripts
GRAY_RUN=...`` writes.

Release 1.0
-----------

Release 1.0 stays buildable.  ``make final`` and ``make views`` write its
GDS, DEF and views into ``build/flow/final/`` and ``build/views/``, with
the file names of release 1.1's views.

Building and testing
--------------------

The test command is ``make ci``, which ``.ci/run`` calls.  It runs these
steps and ends with a count of passed and failed steps:

* the sign-off checks that need only the sources (lock, design, bench,
  coverage, mutants)
* the patched copies' benches on the ECO configuration, on the grade's
  configuration at its clocks (lock, design, bench each) and on the fix's
  configuration (lock, design, bench, coverage, mutants)
* the own checks on their failing cases
* the 1.0 flow through placement, with the placed-design gate, the placed
  timing report, the floorplan and scan check, the early sign-off and the
  equivalence check
* the grade's and the compact derivative's flows through placement, each
  with its placed-design gate and its early sign-off

The source checks run in the background while the flows run in two streams
beside them, each at the flow's pinned 8 threads.  One stream holds the 1.0
flow with its checks, views and failing cases, and the other the
derivative's and the grade's flows.  No stage is built by two streams.

.. list-table::
   :header-rows: 1

   * - Commit
     - Time of ``make ci`` on a clean clone with an empty HOME
     - Steps
   * - f3e6516
     - 20.4 minutes, with the steps one after another
     - \-
   * - 8cab2f0
     - 11.0 minutes
     - 15 passed, none failed
   * - 7b7142f
     - 11.5 minutes
     - 15 passed, none failed

A stage is redone only when the content of its inputs changes.  Make
``build/`` a link to a folder under ``/var/cache`` to keep results outside
the checkout.

Make targets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make synth``
     - synthesizes the RTL into ``build/synth/``
   * - ``make place``
     - floorplan, power grid, scan swap, placement with setup repair and
       chain stitching in ``build/flow/``
   * - ``make timing-place``
     - setup and hold per clock at SS and FF on the placed design
   * - ``make check-floorplan``
     - holds the floorplan and placed design to the floorplan and scan
       targets
   * - ``make check-placed``
     - fails on constraints that name nothing, unconstrained endpoints,
       illegal placement or unconnected supplies
   * - ``make test-checks``
     - runs the project's own checks on their failing cases
   * - ``make early``
     - the early sign-off on the placed DEF
   * - ``make equivalence``
     - proves the placed netlist equal to the RTL
   * - ``make cts route eco final``
     - clock trees, routing, the timing ECO, GDS and final DEF
   * - ``make views views-check``
     - hand-off views in ``build/views/``, and their check against the flat
       block
   * - ``make path-classes``
     - worst setup and hold paths by class, each mode and corner
   * - ``make signoff``
     - rebuilds 1.0 to GDS and the views and signs it off with the own
       checks, then applies the ECO and does the same for 1.1, then builds
       the 1.1 GHz grade and does the same.  Beside them, in a second
       stream, it builds the compact derivative and its trigger-mask fix and
       does the same for each.  The sign-off command runs for one
       configuration at a time.
   * - ``make gray-report clock-report vt-share scan-sim reset-x``
     - the own checks on the 1.0 layout
   * - ``make eco-source eco-synth``
     - the patched copy of the sources and its synthesis (equivalence
       reference)
   * - ``make eco-layout eco-final eco-views``
     - the ECO on the routed 1.0 database, its GDS and DEF, and its views
   * - ``make signoff-run-eco1``
     - the sign-off command on the ECO configuration
   * - ``make eco-bench``
     - the patched copy's bench on the ECO configuration (lock, design,
       bench)
   * - ``make check-floorplan-eco1 gray-report-eco1 clock-report-eco1
       vt-share-eco1 scan-sim-eco1 reset-x-eco1 views-check-eco1``
     - the own checks on the ECO layout
   * - ``make eco-paths eco-image``
     - worst paths through the ECO cells, and the layout picture with them
       marked
   * - ``make grade-synth grade-place grade-final grade-views``
     - the 1.1 GHz grade's synthesis, placement, GDS and DEF, and views in
       ``build/g1100/``
   * - ``make grade-bench grade-check-placed grade-early
       grade-timing-place``
     - the grade's bench at its clocks, placed-design gate, early sign-off
       and placed timing
   * - ``make signoff-run-grade``
     - the sign-off command on the grade's configuration
   * - ``make check-floorplan-grade gray-report-grade clock-report-grade
       vt-share-grade scan-sim-grade reset-x-grade views-check-grade
       path-classes-grade``
     - the own checks on the grade's layout
   * - ``make grade-image``
     - the grade's layout picture
   * - ``make compact-synth compact-floorplan compact-place compact-final
       compact-views``
     - the compact derivative's synthesis, floorplan, placement, GDS and
       DEF, and views in ``build/compact/``
   * - ``make compact-check-placed compact-early compact-timing-place``
     - the derivative's placed-design gate, early sign-off and placed timing
   * - ``make signoff-run-compact``
     - the sign-off command on the derivative's configuration
   * - ``make check-floorplan-compact gray-report-compact
       clock-report-compact vt-share-compact scan-sim-compact
       reset-x-compact views-check-compact path-classes-compact
       spares-report-compact``
     - the own checks on the derivative's layout
   * - ``make compact-image``
     - the derivative's layout picture
   * - ``make eco2-source eco2-synth eco2-bench``
     - the fix's patched copy of the sources, its synthesis (equivalence
       reference) and its sign-off on the sources (lock, design, bench,
       coverage, mutants)
   * - ``make eco2-patch eco2-route eco2-final eco2-views``
     - the fix on the derivative's routed database: the net check and the
       spare connections, the held-wiring route of the changed nets, the GDS
       and DEF, and the views in ``build/eco2/``
   * - ``make signoff-run-eco2``
     - the sign-off command on the fix's configuration
   * - ``make check-floorplan-eco2 gray-report-eco2 clock-report-eco2
       vt-share-eco2 scan-sim-eco2 reset-x-eco2 views-check-eco2
       path-classes-eco2 spares-report-eco2``
     - the own checks on the fix's layout
   * - ``make case-trig-mask-nets case-held-layers``
     - the fix's net and layer checks on their failing cases (they need the
       derivative's final DEF)
   * - ``make eco2-image``
     - the layout picture with the fix's cells and wires marked
