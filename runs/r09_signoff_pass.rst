Run r09: whole sign-off passes
==============================

``signoff run signoff/mbrc.toml --record`` at commit 82fe8e6, on the same
routed layout as r07 with the crossings and the unread address bits listed,
took 15.5 minutes and gave SIGNOFF PASS.  Its figures are recorded in
``signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  macros       15 of 15 items passed
   PASS  bench        19 of 19 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      5 of 5 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  power        8 of 8 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       40 of 40 items passed
   PASS  sdc          27 of 27 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS mbrc: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The checks that do not apply are ``frozen`` (no ECO configuration yet),
``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed view
is compared), ``levels`` (the block is flat), ``faults`` (no project fault is
listed) and ``record`` (this run wrote the record).

The notes of the run say what rests on less than a proof or a full check:

* The macros' timing views and power are typical only, so the paths that
  touch them and the macro power (61.1 of 71.8 mW) are estimates.
* The rtl check proved 20,628 of 21,894 compare points; the other 1,266,
  inside the multipliers, rest on 20,000 random cycles.
* ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells'
  pins, and the macros are black boxes taken as their LEF pins.
* The DRC deck ran on 44 of the die's 216 windows, and 16,440 markers lie in
  13 rules that stock blocks also break.
* IR drop is static, fed at the 15 M7 pin shapes of each net.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func / shift, SS
     - +29.0 ps / +350.9 ps
   * - Hold slack, FF / SS
     - +13.1 ps / +33.4 ps
   * - Clock latency, skew, slew
     - 226.8 ps, 27.0 ps, 42.2 ps
   * - IR drop, worst rail
     - 12.2 mV, 1.74%
   * - Power on the workload
     - 71.8 mW
   * - Placed cells, utilization
     - 37,101, 53.9%
   * - Wire length
     - 280,174 um
   * - Router and DRC violations
     - 0 and 0
   * - Coverage
     - 99.7% lines, 99.0% branches
   * - Mutants
     - 30 of 30, 19 of 20 in control logic
