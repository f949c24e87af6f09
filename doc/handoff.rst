Mantova-BRC hand-off
====================

Every configuration of Mantova-BRC is handed off as a GDS and DEF, a LEF
abstract, Liberty models at SS and FF, a netlist, parasitics and the
constraints of the modes ``func`` and ``shift``.  You build them from the
release's commit with the make targets below, each from the final routed
database of its configuration.  Each text view begins with a line that
names the commit and the make target it was built from.  The integration
notes (:doc:`integration`) give the pins, bands, clocks, resets, scan
chains, power and what rests on estimates, and :doc:`releases` gives what
each release adds.

Release 1.7
-----------

Release 1.7 (commit 4d76ac7) hands off seven configurations, signed off in
run r50 (commit 3de61b9) and rebuilt to the same final DEFs from a clean
clone of the release commit in run r51.  Each is laid out anew from its patched copy of the sources
and signed off with its own sign-off file in ``signoff/``.  Every one of them behaves at
its ports as :doc:`interface` specifies, including a ``DELAY_k`` change
while streaming, a coefficient command during a core reset and a register
reset just after a coefficient ``WRITE`` is accepted.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Function
     - GDS and DEF
     - Views
     - Patched sources
   * - ``mbrc_fix``
     - release 1.0's
     - ``build/flow/final/``, ``make final``
     - ``build/views/``, ``make views``
     - ``build/base/src/``, ``make base-source``
   * - ``mbrc_eco1_fix``
     - release 1.1's, with the ``MUTE`` register
     - ``build/eco1/flow/final/``, ``make eco-final``
     - ``build/eco1/views/``, ``make eco-views``
     - ``build/eco1/src/``, ``make eco-source``
   * - ``mbrc_1100mhz_fix``
     - release 1.1's at 1.1 GHz
     - ``build/g1100/flow/final/``, ``make grade-final``
     - ``build/g1100/views/``, ``make grade-views``
     - ``build/eco1/src/``, and the design description at the grade's
       clocks in ``build/g1100/design.json``, ``make grade-design``
   * - ``mbrc_compact_fix``
     - release 1.1's in the four-channel part's slot, with spare cells
     - ``build/compact/flow/final/``, ``make compact-final``
     - ``build/compact/views/``, ``make compact-views``
     - ``build/eco1/src/``, ``make eco-source``
   * - ``mbrc_compact_eco2_fix``
     - the compact derivative's with ``CTRL.TRIG_MASK``
     - ``build/eco2/flow/final/``, ``make eco2-final``
     - ``build/eco2/views/``, ``make eco2-views``
     - ``build/eco2/src/``, ``make eco2-source``
   * - ``mbrc_lp_fix``
     - release 1.1's, low-power revision
     - ``build/lp/flow/final/``, ``make lp-final``
     - ``build/lp/views/``, ``make lp-views``
     - ``build/lp/src/``, ``make lp-source``
   * - ``mbrc_lp2_fix``
     - release 1.1's, second low-power revision
     - ``build/lp2/flow/final/``, ``make lp2-final``
     - ``build/lp2/views/``, ``make lp2-views``
     - ``build/lp2/src/``, ``make lp2-source``

The sign-off file of each configuration is ``signoff/<configuration>.toml``.
Every final folder holds ``mbrc.gds`` and ``mbrc.def``, and every views
folder holds the same seven files.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - LEF abstract
     - ``mbrc.lef``
   * - Liberty, SS and FF
     - ``mbrc_slow.lib``, ``mbrc_fast.lib``
   * - Netlist
     - ``mbrc.v``
   * - SPEF
     - ``mbrc.spef``
   * - Constraints of ``func`` and ``shift``
     - ``mbrc_func.sdc``, ``mbrc_shift.sdc``

The grade's constraint views carry its periods (``core_clk`` at 0.909 ns).

Each patched copy is a copy of ``rtl/``, ``tb/``, ``model/`` and
``design.json`` with the patches below applied in order, and a design
description that lists the copied files.  The repair step is
``eco/repair.patch`` followed by the bench patch of that tree.  No repair
patch may apply with fuzz.

.. list-table::
   :header-rows: 1

   * - Copy
     - Patches
   * - ``build/base/src/``
     - ``eco/repair.patch``, ``eco/repair_bench_base.patch``
   * - ``build/eco1/src/``
     - ``eco/mute.patch``, ``eco/repair.patch``, ``eco/repair_bench.patch``
   * - ``build/eco2/src/``
     - ``eco/mute.patch``, ``eco/trig_mask.patch``, ``eco/repair.patch``,
       ``eco/repair_bench_mask.patch``
   * - ``build/lp/src/``
     - ``eco/mute.patch``, ``eco/low_power.patch``, ``eco/repair.patch``,
       ``eco/repair_bench.patch``
   * - ``build/lp2/src/``
     - ``eco/mute.patch``, ``eco/low_power.patch``,
       ``eco/low_power_2.patch``, ``eco/repair.patch``,
       ``eco/repair_bench.patch``, ``eco/repair_lp2.patch``

``eco/repair_lp2.patch`` makes the second revision's delay line skip the
RAM read in a slot at delay 0 or 1, whose word then comes from the bypass.

Releases 1.0 to 1.6
-------------------

Each earlier release is built from its own commit, with the make targets
that the hand-off notes of that commit give.  The current tree no longer
builds them.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Configuration
   * - 1.0
     - 174d91f
     - ``mbrc``
   * - 1.1
     - 0cf4df8
     - ``mbrc_eco1``, a functional ECO on the routed 1.0 database
   * - 1.2
     - 6bb44cd
     - ``mbrc_1100mhz``
   * - 1.3
     - e1ef2fb
     - ``mbrc_compact``
   * - 1.4
     - 1a2d012
     - ``mbrc_compact_eco2``, a metal-only fix of 1.3
   * - 1.5
     - ce4c2ee
     - ``mbrc_lp``
   * - 1.6
     - f123f2b
     - ``mbrc_lp2``

These releases carry three faults against :doc:`interface`.

* A ``DELAY_k`` write from 0 or 1 to 2 or more while streaming sends stale
  delay-RAM samples.
* A coefficient command during a core reset is answered OKAY and not
  carried out.
* An AXI reset just after a coefficient ``WRITE`` is accepted writes zeros
  into the word.

The ECO and metal-only fix scripts stay in ``eco/``.  They run at
release 1.6 (commit f123f2b), not in the current tree.

Building and testing
--------------------

The test command is ``make ci``, which ``.ci/run`` calls.  It first makes
the patched copies and the grade's design description, then runs these
steps and ends with a count of passed and failed steps:

* the sign-off checks that need only the sources on 1.0's function (lock,
  design, bench, coverage, mutants)
* the patched copies' benches: 1.1's function and the grade at its clocks
  (lock, design, bench), the derivative with the trigger mask and both
  low-power revisions (lock, design, bench, coverage, mutants)
* the revisions' port comparisons against 1.1 and their gating checks
* the own checks on their failing cases (``make test-checks``)
* the 1.0 flow through placement, with the placed-design gate, the placed
  timing report, the floorplan and scan check, the early sign-off and the
  equivalence check
* the placements of the other six configurations, each with its
  placed-design gate and its early sign-off

The source checks run in two background streams while the flows run in two
streams beside them, each at the flow's pinned 8 threads.  One flow stream
holds the 1.0 flow with its checks, its views and the failing cases, and
the other the derivative's placement followed by the placed steps of the
other configurations.  The failing cases wait for the derivative's
placement, whose floorplan they read, and the 1.0 early sign-off waits for
the 1.0 placement.  No stage is built by two streams.  When the
derivative's placement fails, its placed-design gate and early sign-off
count as failed without running, and the 1.0 early sign-off does the same
when the 1.0 placement fails.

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
   * - 79aed17
     - 13.0 minutes
     - 29 passed, none failed
   * - 1a2cce1
     - 16.2 minutes
     - 29 passed, none failed

A stage is redone only when the content of its inputs changes.  Make
``build/`` a link to a folder under ``/var/cache`` to keep results outside
the checkout.

``make signoff`` builds all seven configurations to GDS and views and signs
each off with the sign-off command and the own checks.  1.0's function,
1.1's function and the grade build in one stream, and the derivative, the
derivative with the mask and the two revisions in a second.  The sign-off
command runs for one configuration at a time, and the derivative's and the
revisions' runs wait for 1.1's final DEF, which their frozen checks read.
The summary counts the steps of each configuration, and the target fails
if any step fails or does not run.  ``SIGNOFF_FLAGS`` is added to every
sign-off run (``make signoff SIGNOFF_FLAGS=--record`` records the figures
of a first run in ``runs/signoff.csv``).  The second low-power revision's
run passes as ``SIGNOFF OPEN`` when every failure is listed in
``signoff/pending``.

Make targets
~~~~~~~~~~~~

The targets of 1.0's function take the sources from ``build/base/src/``.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make base-source``
     - the repaired copy of the sources in ``build/base/src/`` and its
       design description in ``build/base/design.json``
   * - ``make synth``
     - synthesizes the repaired RTL into ``build/synth/``
   * - ``make floorplan place``
     - floorplan, power grid, scan swap, then placement with setup repair
       and chain stitching in ``build/flow/``
   * - ``make timing-place``
     - setup and hold per clock at SS and FF on the placed design
   * - ``make check-floorplan``
     - holds the floorplan and placed design to the floorplan and scan
       targets
   * - ``make check-placed``
     - fails on constraints that name nothing, unconstrained endpoints,
       illegal placement or unconnected supplies
   * - ``make early``
     - the early sign-off on the placed DEF
   * - ``make equivalence``
     - proves the placed netlist equal to the RTL
   * - ``make cts route eco final``
     - clock trees, routing, the timing ECO, GDS and final DEF
   * - ``make timing-route signoff-timing``
     - setup and hold per clock on the final design, and the sign-off
       command's timing checks alone
   * - ``make views views-check``
     - hand-off views in ``build/views/``, and their check against the flat
       block
   * - ``make gray-report clock-report vt-share scan-sim reset-x
       path-classes``
     - the own checks on the 1.0 layout
   * - ``make signoff-run``
     - the sign-off command on ``mbrc_fix``
   * - ``make signoff-ci``
     - the sign-off checks on the sources alone
   * - ``make signoff SIGNOFF_FLAGS=...``
     - builds and signs off all seven configurations
   * - ``make ci``
     - the test command
   * - ``make test-checks``
     - runs the project's own checks on their failing cases
   * - ``make case-repair-delay case-repair-core-reset
       case-repair-axi-reset``
     - the bench's delay-change, core-reset and register-reset tests on
       release 1.1's sources without the RTL repair, each of which must
       fail on its fault
   * - ``make image-place image-route``
     - the layout pictures of the placed and the routed 1.0 design
   * - ``make eco-source eco-synth eco-bench``
     - 1.1's patched copy, its synthesis and its bench (lock, design,
       bench)
   * - ``make eco-place eco-final eco-views``
     - 1.1's function laid out with the 1.0 settings in
       ``build/eco1/flow/``, its GDS and DEF, and its views
   * - ``make eco-check-placed eco-early``
     - its placed-design gate and early sign-off
   * - ``make signoff-run-eco1``
     - the sign-off command on ``mbrc_eco1_fix``
   * - ``make check-floorplan-eco1 gray-report-eco1 clock-report-eco1
       vt-share-eco1 scan-sim-eco1 reset-x-eco1 views-check-eco1``
     - the own checks on its layout
   * - ``make eco-image``
     - its layout picture
   * - ``make grade-design grade-synth grade-place grade-final
       grade-views``
     - the grade's design description, synthesis, placement, GDS and DEF,
       and views in ``build/g1100/``
   * - ``make grade-bench grade-check-placed grade-early
       grade-timing-place``
     - the grade's bench at its clocks, placed-design gate, early sign-off
       and placed timing
   * - ``make signoff-run-grade``
     - the sign-off command on ``mbrc_1100mhz_fix``
   * - ``make check-floorplan-grade gray-report-grade clock-report-grade
       vt-share-grade scan-sim-grade reset-x-grade views-check-grade
       path-classes-grade``
     - the own checks on the grade's layout
   * - ``make grade-image``
     - the grade's layout picture
   * - ``make compact-synth compact-floorplan compact-place compact-final
       compact-views``
     - the derivative's synthesis, floorplan, placement, GDS and DEF, and
       views in ``build/compact/``
   * - ``make compact-check-placed compact-early compact-timing-place``
     - the derivative's placed-design gate, early sign-off and placed timing
   * - ``make signoff-run-compact``
     - the sign-off command on ``mbrc_compact_fix``
   * - ``make check-floorplan-compact gray-report-compact
       clock-report-compact vt-share-compact scan-sim-compact
       reset-x-compact views-check-compact path-classes-compact
       spares-report-compact``
     - the own checks on the derivative's layout
   * - ``make compact-image``
     - the derivative's layout picture
   * - ``make eco2-source eco2-synth eco2-bench``
     - the trigger mask's patched copy, its synthesis and its sign-off on
       the sources (lock, design, bench, coverage, mutants)
   * - ``make eco2-place eco2-final eco2-views``
     - the derivative with the mask laid out with the derivative's
       settings in ``build/eco2/flow/``, its GDS and DEF, and its views
   * - ``make eco2-check-placed eco2-early``
     - its placed-design gate and early sign-off
   * - ``make signoff-run-eco2``
     - the sign-off command on ``mbrc_compact_eco2_fix``
   * - ``make check-floorplan-eco2 gray-report-eco2 clock-report-eco2
       vt-share-eco2 scan-sim-eco2 reset-x-eco2 views-check-eco2
       path-classes-eco2 spares-report-eco2``
     - the own checks on its layout, the spare report failing on any spare
       cell that is not tied
   * - ``make eco2-image``
     - its layout picture
   * - ``make lp-source lp-synth lp-place lp-final lp-views``
     - the low-power revision's patched copy, synthesis, placement, GDS and
       DEF, and views in ``build/lp/``
   * - ``make lp-bench lp-signoff-ci``
     - its sign-off checks on the sources (lock, design, bench, and with
       coverage and mutants)
   * - ``make lp-check-placed lp-early lp-timing-place``
     - its placed-design gate, early sign-off and placed timing
   * - ``make signoff-run-lp``
     - the sign-off command on ``mbrc_lp_fix``
   * - ``make check-floorplan-lp gray-report-lp clock-report-lp
       vt-share-lp scan-sim-lp reset-x-lp views-check-lp path-classes-lp``
     - the own checks on its layout
   * - ``make lp-ports-check lp-gating-check lp-access-duty``
     - its ports against 1.1's on every bench run, its gated macro clocks
       against the accesses, and 1.1's macro access duty
   * - ``make lp-image``
     - its layout picture
   * - ``make lp2-source lp2-synth lp2-place lp2-final lp2-views``
     - the second revision's patched copy, synthesis, placement, GDS and
       DEF, and views in ``build/lp2/``
   * - ``make lp2-bench lp2-signoff-ci``
     - its sign-off checks on the sources (lock, design, bench, and with
       coverage and mutants)
   * - ``make lp2-check-placed lp2-early lp2-timing-place``
     - its placed-design gate, early sign-off and placed timing
   * - ``make signoff-run-lp2``
     - the sign-off command on ``mbrc_lp2_fix``
   * - ``make check-floorplan-lp2 gray-report-lp2 clock-report-lp2
       vt-share-lp2 scan-sim-lp2 reset-x-lp2 views-check-lp2
       path-classes-lp2``
     - the own checks on its layout
   * - ``make lp2-ports-check lp2-gating-check``
     - its ports against 1.1's on the bench and scenario runs, and its
       macro clocks and reads against what they bring
   * - ``make lp2-image``
     - its layout picture
   * - ``make power-stream-eco1 power-stream-lp``
     - power over the second revision's streaming window on the layouts of
       1.1's function and of the first revision, broken down by class, unit
       and function
   * - ``make power-whole-lp2``
     - the second revision's power over the whole workload run, with the
       first revision's limits
   * - ``make power-breakdown power-breakdown-eco1``
     - power by unit and class of a sign-off run's power report, and of
       1.1's function from a power check of its own
   * - ``make gray-report-file-grade gray-report-file-compact
       gray-report-file-eco2 gray-report-file-lp gray-report-file-lp2
       GRAY_RUN=...``
     - writes a configuration's Gray report into ``runs/``, naming the run
       and commit (``make gray-report-file GRAY_RUN=...`` for 1.0's
       function)
   * - ``make spares-report-file-compact SPARES_RUN=...``
     - writes the derivative's spare cell report into
       ``runs/spares_compact.txt``
   * - ``make power-report-file POWER_RUN=...``
     - writes the power breakdown into ``runs/power_lp.txt``
