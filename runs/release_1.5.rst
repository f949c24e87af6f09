Release 1.5
===========

Release 1.5 of Mantova-BRC is commit ce4c2ee.  It keeps releases 1.0 to
1.4 as they were and adds the low-power revision ``mbrc_lp``: release 1.1's
function, bit for bit at the ports, with the register files' read clocks
and the delay RAMs' clocks gated to their access cycles in the memory
wrappers (``eco/low_power.patch``), laid out anew by the 1.0 scripts in
release 1.1's outline, pins, pin order and M7 bands
(``signoff/mbrc_lp.toml``, ``lp/``).  From a clean checkout of that commit,
with an empty build folder:

1. ``make signoff`` rebuilt and signed off all six configurations with
   every own script on each layout: SIGNOFF PASS on each and 73 of 73 steps
   (run r42, 106 minutes).  Every final DEF has its released md5: 1.0
   c2fd968d (its database cc12e776), 1.1 313403e7, the grade cbb7f2d9, the
   derivative ad80b96b, the fix 34942a7c, and the revision 926a34a7 (run
   r41's).
2. ``signoff run signoff/mbrc_lp.toml --release --out
   build/signoff/mbrc_lp_release`` on the same build, which holds the
   release bars with nothing open, passed in 12 minutes (SIGNOFF PASS
   mbrc_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults).
3. The revision's views are those that ``make signoff`` wrote with ``make
   lp-views``.  The committed Gray report and power breakdown
   (``runs/gray_report_lp.txt``, ``runs/power_lp.txt``) come from run r41's
   working build, whose final DEF equals this build's.

The revision's sign-off in that run:

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        20 of 20 items passed
   PASS  slack        42 of 42 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        8 of 8 items passed
   PASS  clocks       40 of 40 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   figures: bench_samples_per_cycle=2 bench_latency_cycles=20 power_mw=51.472
   setup_slack_ns=0.030874 hold_slack_ns=0.012055
   SIGNOFF PASS mbrc_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check holds the ports, the pins and the outline to release 1.1's
final DEF, and the goals hold the specification's targets with the power
goal: throughput 2 samples per cycle (at least 1.99), latency 20 cycles
(at most 20), die area 20,031 um2 (at most 20,031.2) and power 51.472 mW
(at most 60.0).  The checks that do not apply are ``antenna`` (the kit has
no antenna rules), ``rebuilt`` (no committed view is compared), ``levels``
(the block is flat) and ``faults`` (no project fault is listed).

Against release 1.1, from sign-off's figures (runs r40, r21 and r41):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.5
   * - ``power_mw`` (target at most 60.0)
     - 69.78 mW
     - 51.47 mW
   * - ``macro_power_mw``
     - 61.08 mW
     - 42.82 mW
   * - ``clock_power_mw``
     - 1.68 mW
     - 1.54 mW
   * - ``sequential_power_mw``
     - 4.28 mW
     - 4.27 mW
   * - ``combinational_power_mw``
     - 2.73 mW
     - 2.85 mW
   * - ``leakage_power_mw``
     - 1.56 mW
     - 1.56 mW
   * - IR drop, worst rail
     - 2.15% (13.5 mV)
     - 1.09% (6.9 mV)
   * - Setup, hold
     - +24.2 ps (SS), +13.5 ps (FF)
     - +30.9 ps (SS), +12.1 ps (FF)

Views
-----

Each text view begins with the line ``built from commit ce4c2ee by make
lp-views``.  The LEF has release 1.1's pins and shapes.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Bytes
   * - GDS
     - ``build/lp/flow/final/mbrc.gds``
     - 51,627,622
   * - DEF
     - ``build/lp/flow/final/mbrc.def``
     - 44,188,806
   * - LEF
     - ``build/lp/views/mbrc.lef``
     - 1,860,923
   * - Liberty, SS
     - ``build/lp/views/mbrc_slow.lib``
     - 1,071,303
   * - Liberty, FF
     - ``build/lp/views/mbrc_fast.lib``
     - 1,067,265
   * - Netlist
     - ``build/lp/views/mbrc.v``
     - 4,705,699
   * - SPEF
     - ``build/lp/views/mbrc.spef``
     - 45,230,342
   * - Constraints, func
     - ``build/lp/views/mbrc_func.sdc``
     - 198,472
   * - Constraints, shift
     - ``build/lp/views/mbrc_shift.sdc``
     - 220,596

Not run for this release: a chip-level check of the revision's views in the
acquisition ASIC, which is the chip's.

What the release leaves as estimates or open
--------------------------------------------

* 60.0 mW holds on the bench's sustained workload, which streams for 30% of
  its length; on unbroken streaming the revision is estimated at about
  70 mW (DR-46), and no measure on the pipes' own power is taken.
* The saving rests on the kit's macro views, which charge the clock pins'
  energy on every edge; a memory whose view charges only accessed cycles
  would save about 0.1 mW from the gates.
* The gates are not scan elements; in capture they follow the memories'
  enables, which scan observes only through the memories.
* The sign-off mutant draw set aside 12 mutants and drew none on the gates'
  enables; the gating check, its failing case and mutants of the gates
  tried by hand cover them.
* The rtl check leaves 1,266 of 21,914 compare points to 20,000 random
  cycles, inside the multipliers.
* The macros' timing views are typical only, so their timing, power and IR
  figures are estimates.
