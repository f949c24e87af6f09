Run r07: first whole sign-off
=============================

``signoff run signoff/mbrc.toml`` at commit b07c4d9, on the routed layout of
``make final``, took 17 minutes.  26 checks passed and three failed.

.. code-block:: text

   FAIL  structure    5 of 6 items passed
         fail unread_input: 4 unread inputs not listed under [[allow]]
         what = "unread_input": s_axi_araddr[0], s_axi_araddr[1],
         s_axi_awaddr[0], s_axi_awaddr[1]
   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 1531 crossings with no [[crossing]] entry
   FAIL  record       runs/signoff.csv has no row for mbrc
   PASS  slack        42 of 42 items passed
   PASS  clocks       40 of 40 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL mbrc (not signed off): 26 passed; failed: structure,
   crossings, record

None of the three asked for a change of the design.

* The byte-address bits 1 and 0 of the AXI4-Lite addresses are not read,
  because registers sit at word addresses.  They are now listed under
  ``[[allow]]`` with that reason.
* The crossings were not yet listed.  The configuration now names the Gray
  pointers, the flush request and hold and the overflow toggle as
  synchroniser crossings, and the three kinds of reset as reset crossings.
  The register and core domains run on clocks of a fixed phase, which
  ``related_clocks`` states.  ``--only structure,crossings`` then passed (7 of
  7 and 6 of 6 items) at commit 82fe8e6.
* ``record`` needs a first recorded run, which r08 makes.

Figures of this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +29.0 ps
   * - Setup slack, shift, SS
     - +350.9 ps
   * - Hold slack, FF (both modes)
     - +13.1 ps
   * - Clock skew, clock latency
     - 27.0 ps, 226.8 ps
   * - Clock slew at TT
     - 42.2 ps
   * - IR drop (worst rail)
     - 12.2 mV, 1.74%
   * - Power on the workload
     - 71.8 mW, 61.1 mW of it in the macros (estimate)
   * - Placed cells, utilization
     - 37,101, 53.9%
   * - Router and DRC violations
     - 0 and 0 (16,440 markers in rules that stock blocks also break)
   * - Coverage
     - 99.7% lines, 99.0% branches
   * - Mutants
     - 100% of 30, 95% of 20 in control logic

The one surviving control mutant (``rtl/mbrc_deskew.sv:94``, the search mode
stuck on) only adds read strobes on the lane buffers outside the search, with
no pop and no change to the captured words.  No port shows a difference, and
the bench has no test that catches it.
