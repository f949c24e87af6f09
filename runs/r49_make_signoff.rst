Run r49: make signoff with seven configurations
===============================================

``make signoff`` on a clean clone of commit f123f2b, with an empty HOME
and ``build/`` inside the clone, on 2026-12-22.  It built and signed off
releases 1.0 to 1.5 and the second low-power revision, each with every own
check on its layout.  It passed 87 of 87 steps in 4,173 s (70 minutes):

.. code-block:: text

   === signoff 1.0: 8 passed, 0 failed
   === signoff eco1: 11 passed, 0 failed
   === signoff 1100mhz: 12 passed, 0 failed
   === signoff compact: 13 passed, 0 failed
   === signoff eco2: 15 passed, 0 failed
   === signoff lp: 14 passed, 0 failed
   === signoff lp2: 14 passed, 0 failed
   === signoff failures: none
   87 passed, 0 failed

The verdicts of the sign-off command:

.. code-block:: text

   SIGNOFF PASS mbrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mbrc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mbrc_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mbrc_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mbrc_compact_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mbrc_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN mbrc_lp2 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

``signoff-run-lp2`` counts an OPEN verdict as its step's pass and prints
the open item from ``signoff/pending``: the power goal, 62.666 mW against
60.0.  The second revision is therefore not signed off; every other check
of it passed, the record check among them (its figures within 2% of run
r48's).

Every final DEF equals the one released or recorded before: 1.0 c2fd968d,
1.1 313403e7, the grade cbb7f2d9, the derivative ad80b96b, its fix
34942a7c, release 1.5 926a34a7, and the second revision 72ed35d2 (run
r48), so the flow changes of this round (threshold recovery, scan-chain
ends, stage settings) leave releases 1.0 to 1.5 as they were.
