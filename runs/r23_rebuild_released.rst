Run r23: the released layouts rebuilt with the grade's parameters in place
==========================================================================

The grade's constraints and outline come from the 1.0 scripts through two
parameters (commit 21eb298): ``MBRC_CORE_PERIOD`` in
``constraints/mbrc_common.sdc`` and ``CORE_ROWS`` in ``flow/die_size.tcl``.
Neither is set for 1.0 or 1.1.  Because a stage is redone when its inputs'
content changes, the edit made ``make final`` redo every 1.0 stage from
synthesis on, and ``make eco-final`` (with its two stamps removed) applied
the ECO again on the rebuilt 1.0 database.

.. list-table::
   :header-rows: 1

   * - File
     - md5 before (run r19's build)
     - md5 after
   * - ``build/flow/final/mbrc.def`` (1.0)
     - c2fd968db9e3b00bbac35d40f6be9161
     - c2fd968db9e3b00bbac35d40f6be9161
   * - ``build/flow/results/asap7/mbrc/base/6_final.odb`` (1.0)
     - cc12e776592f22334d5d463f917b1dd1
     - cc12e776592f22334d5d463f917b1dd1
   * - ``build/eco1/final/mbrc.def`` (1.1)
     - 313403e78faf0cc87c780e9d132900de
     - 313403e78faf0cc87c780e9d132900de

The 1.0 flow took 5.3 minutes from synthesis to GDS and the ECO
44 seconds.  Both DEFs and the 1.0 database are byte for byte those of
before, so the parameters leave releases 1.0 and 1.1 as they were.  The
GDS files were not compared.
