Run r25: make signoff of three configurations, one step failed
==============================================================

``make signoff`` ran from a clean checkout of commit ec5d33d with an empty
build folder (70 minutes).  It rebuilt release 1.0, applied the ECO of
release 1.1 and built the 1.1 GHz grade, and ran the sign-off command and
every own script on each layout.

.. code-block:: text

   SIGNOFF PASS mbrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mbrc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mbrc_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   === signoff 1.0: 8 passed, 0 failed
   === signoff eco1: 11 passed, 0 failed
   === signoff 1100mhz: 11 passed, 1 failed
   === signoff failures: check-floorplan-grade

The three final DEFs equal those of the working build byte for byte (1.0
c2fd968d..., 1.1 313403e7..., grade cbb7f2d9...), so the figures of r21 to
r24 hold for this build, and the ``record`` check passed on all three
configurations against ``runs/signoff.csv``.

The failed step is the grade's floorplan and scan check.  Its three
checks passed (floorplan 64 of 64, placed 105 of 105, final DEF 105 of 105),
but the step wrote the final check's log into ``build/g1100/scripts/``,
which no earlier step had made in a clean build:

.. code-block:: text

   tee: build/g1100/scripts/check_floorplan_final.log: No such file or directory
   Checking build/g1100/flow/final/mbrc.def as final
   105 passed, 0 failed
   make[1]: *** [grade/grade_checks.mk:17: check-floorplan-grade] Error 1

In the working build an earlier run of the grade's path classes had made
that folder, which hid the fault.  The target now makes its folder first
(commit f756189), and a run with the folder removed passed.  Release 1.2 is
therefore built from a later clean checkout (run r26).
