Run r10: make signoff from a clean checkout
===========================================

``make signoff`` in a fresh clone of commit f4e0c73, with an empty build
folder, rebuilt the block from synthesis to GDS and the hand-off views, ran
the sign-off command and then the project's own checks.  It took 21 minutes
for the sign-off command after the rebuild, and every step passed.

.. code-block:: text

   SIGNOFF PASS mbrc: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults
   PASS  record       17 of 17 items passed
   105 passed, 0 failed                       (floorplan and scan check)
   gray_report: PASS at both corners
   clock_report: PASS at both corners
   PASS vt-share: SLVT is 7.4% of the standard cells, at most 35%
   scan: PASS, 13 chains
   reset_x: PASS, 920 checks of the eight control outputs, none unknown
   === signoff failures: none
   7 passed, 0 failed

The rebuilt layout gave the same figures as r09 to the last digit (setup
+28.971 ps, hold +13.107 ps, IR drop 1.743%, 37,101 placed cells, 280,174 um
of wire), so the flow repeats exactly from the committed files with its
thread counts pinned, and the ``record`` check now compares against
``signoff.csv``.  The own checks gave the figures of r08.  The per-bit Gray
report of this run is ``gray_report.txt``, a generated file that
``make gray-report`` writes.

With this run the block is signed off: SIGNOFF PASS at its only level, and
the project's own scripts pass.

``signoff run signoff/mbrc.toml --release`` on the same build, which holds
the release bars with nothing open, also gave SIGNOFF PASS with 29 checks in
15 minutes.
