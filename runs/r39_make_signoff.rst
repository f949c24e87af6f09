Run r39: make signoff for release 1.4
=====================================

``make signoff`` ran from a clean checkout of commit 1a2d012 with an empty
build folder and passed in 93 minutes: SIGNOFF PASS on all five
configurations and every own script on each layout, 59 of 59 steps.

.. code-block:: text

   === signoff 1.0: 8 passed, 0 failed
   === signoff eco1: 11 passed, 0 failed
   === signoff 1100mhz: 12 passed, 0 failed
   === signoff compact: 13 passed, 0 failed
   === signoff eco2: 15 passed, 0 failed
   === signoff failures: none
   59 passed, 0 failed

   SIGNOFF PASS mbrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mbrc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mbrc_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mbrc_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mbrc_compact_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The derivative and its fix built in the second stream beside 1.0, 1.1 and
the grade; the sign-off command ran for one configuration at a time, and
the derivative's waited for 1.1's final DEF.  Every final DEF has its
released md5:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Final DEF md5
   * - 1.0
     - c2fd968d... (database cc12e776...)
   * - 1.1
     - 313403e7...
   * - 1.1 GHz grade
     - cbb7f2d9...
   * - Compact derivative (1.3)
     - ad80b96b...
   * - Trigger-mask fix (1.4)
     - 34942a7c... (run r36's)

The views' first lines name their targets: ``make views`` for 1.0, ``make
eco-views``, ``make grade-views``, ``make compact-views`` and ``make
eco2-views``.  The fix's sign-off figures and own checks equal run r36's.
