Run r38: every step of the release run passed, and its summary failed
=====================================================================

``make signoff`` ran from a clean checkout of commit e013c20 with an empty
build folder (92 minutes).  Every one of its 59 steps passed, and each
sign-off run gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS mbrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mbrc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mbrc_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mbrc_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mbrc_compact_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Steps per configuration (from ``build/signoff-logs/steps.txt``): 1.0 8,
1.1 11, the grade 12, the derivative 13 and the fix 15, none failed.  The
final DEFs have the released md5s: 1.0 c2fd968d (its database cc12e776),
1.1 313403e7, the grade cbb7f2d9, the derivative ad80b96b, and the fix
34942a7c, run r36's.

The target itself then stopped with an error before it printed its count:

.. code-block:: text

   make: *** [Makefile:501: signoff] Error 1

The recipes run in ``bash -eo pipefail``, and the count of failed steps
used ``grep -c``, which exits with 1 when it counts nothing, so a run with
no failure stopped the shell.  ``make signoff`` did not pass, although
every step did.

Fix (commit 1a2d012): the count moves to ``make signoff-summary``, which
takes a zero count as a count.  Run on this run's step file it prints
``59 passed, 0 failed`` and exits 0; with one step marked failed it lists
that step, and with one step missing it fails with ``58 of 59 steps ran``.
Run r39 is the release run that followed.
