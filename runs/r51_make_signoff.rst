Run r51: make signoff of the seven repaired configurations
==========================================================

``make signoff`` on a clean clone of commit 4d76ac7, with an empty HOME
and ``build/`` inside the clone, on 2026-12-23.  The commits after run r50
change the second revision's sign-off step, a failing case of its ports
check, the names of its multi-test bench runs and documents, and no
layout.  The run rebuilt the seven configurations from their patched
sources to GDS and the hand-off views and signed each off with every own
check on its layout: 85 of 85 steps in 89 minutes 14 s.

.. code-block:: text

   === signoff 1.0: 8 passed, 0 failed
   === signoff eco1: 11 passed, 0 failed
   === signoff 1100mhz: 12 passed, 0 failed
   === signoff compact: 13 passed, 0 failed
   === signoff eco2: 13 passed, 0 failed
   === signoff lp: 14 passed, 0 failed
   === signoff lp2: 14 passed, 0 failed
   === signoff failures: none
   85 passed, 0 failed

   SIGNOFF PASS mbrc_fix: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mbrc_eco1_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mbrc_1100mhz_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mbrc_compact_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mbrc_compact_eco2_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mbrc_lp_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN mbrc_lp2_fix (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

The record check of each configuration passed (18 of 18 items), comparing
its figures with those that run r50 wrote into ``runs/signoff.csv``.  The
second revision's only open item is its power goal, 62.183 mW against
60.0, as listed in ``signoff/pending``.

Every final DEF equals run r50's: ``mbrc_fix`` a5d41169,
``mbrc_eco1_fix`` f7e308ed, ``mbrc_1100mhz_fix`` 60873f92,
``mbrc_compact_fix`` 1622d3ab, ``mbrc_compact_eco2_fix`` ac35ff56,
``mbrc_lp_fix`` 6cc1a733 and ``mbrc_lp2_fix`` 6792a943.  The figures of
r50's record, the README and ``doc/releases.rst`` therefore hold for this
build too.

The run took 89 minutes against r50's 71, with the same steps and the same
layouts.  The difference was not looked into.

What failed or went unchecked
-----------------------------

* The same mutants survive as in run r50: bit 0 of the read pointer's
  core-reset value in ``u_elastic2`` in every configuration but the second
  revision (108, or 109 on the derivative with the mask), and the second
  revision's six in its held-word valid and skip logic (3, 17, 18, 90,
  102, 107).  The first is unobservable by a reading of the RTL and is not
  proved.
