Run r35: the trigger-mask fix, first sign-off
=============================================

After the review (DR-40 to DR-45), the fix was built from release 1.3's
routed database with the scripts of commit 36751c7: ``make eco2-final``
(the net functions checked, 12 spare cells connected, 27 nets routed with
every other net held, the DEF spliced, the final report and the GDS), then
``make eco2-views eco2-synth``, and ``signoff run
signoff/mbrc_compact_eco2.toml`` on the result (21 minutes).  The bench was
that of commit 2ca8e11, before the read-back cases of DR-42.

.. code-block:: text

   ECO: mask flop clock clknet_leaf_10_axi_clk_root_out from clkbuf_leaf_10_axi_clk_root_out BUFx8_ASAP7_75t_L
   ECO: 12 spare cells used, 66473 cells unchanged
   ECO: 27 nets to route, listed in build/eco2/work/changed_nets.txt
   held_wiring: 41107 nets held as special wiring, 27 nets left to route in build/eco2/work/scratch.def
   [INFO DRT-0199]   Number of violations = 0.
   held_wiring: every listed net stays on M4 and below in build/eco2/work/routed.def

   PASS  frozen       10 of 10 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        8 of 8 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for mbrc_compact_eco2: run once with --record, and commit it
   SIGNOFF FAIL mbrc_compact_eco2 (not signed off): 29 passed; failed: record

Every check of the layout passed; the one failure is the missing row of
the new configuration in ``runs/signoff.csv``, which run r36 records.  The
frozen check found no change to the cells' places and masters (base
layers), the ports, the pins, the outline or any shape on V4, M5, V5, M6,
V6 and M7, so the fix meets the mask aim in its first attempt.  The fix's
own figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Run r35
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted (the plan's estimate 27)
     - at most 54
     - 27
   * - Masks changed
     - none above M4
     - M1 to M4 and V1 to V3 only
   * - Setup, func, SS
     - met
     - +21.1 ps (as release 1.3: a multiplier path)
   * - Hold, FF
     - met
     - +12.9 ps (as release 1.3: a scan input path)

The equivalence checks paired the spare flop with ``u_regs.trig_mask_q``
of the patched RTL without a change of its name, so no ``except`` entry
was needed.  Power on the workload at SS is 69.573 mW (69.572 mW in
release 1.3).  The DEF's md5 is 34942a7c...

Not run in this run: the own checks on the layout (run r36).
