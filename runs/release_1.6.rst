Release 1.6
===========

Release 1.6 of Mantova-BRC is commit f123f2b, released with one target
open.  It keeps releases 1.0 to 1.5 as they were and adds the second
low-power revision ``mbrc_lp2``: release 1.1's function, bit for bit at the
ports, with held coefficient words read only on a phase-index change
(registered skip flags, DR-51), one delay-RAM read per slot with no reuse
across a write (DR-54), release 1.5's gated macro clocks, and threshold
recovery at the end of the ECO stage (``eco/low_power_2.patch``,
``signoff/mbrc_lp2.toml``, ``lp2/``), laid out anew in release 1.1's
outline, pins, pin order and M7 bands.  From a clean clone of that commit,
with an empty HOME and an empty build folder:

1. ``make signoff`` rebuilt and signed off all seven configurations with
   every own script on each layout: 87 of 87 steps in 70 minutes (run
   r49); SIGNOFF PASS on the six earlier configurations and SIGNOFF OPEN on
   ``mbrc_lp2``, whose only open item is the power goal listed in
   ``signoff/pending``.  Every final DEF has its released or recorded md5:
   1.0 c2fd968d, 1.1 313403e7, the grade cbb7f2d9, the derivative
   ad80b96b, the fix 34942a7c, release 1.5 926a34a7 and the revision
   72ed35d2 (run r48's).
2. ``signoff run signoff/mbrc_lp2.toml --release --out
   build/signoff/mbrc_lp2_release`` on the same build, which holds the
   release bars with nothing open, failed on that goal alone (exit 1):

   .. code-block:: text

      FAIL  goals        3 of 4 items passed, 0 s
              fail power_mw: 62.666 (at most 60) [open: 62.67 mW at SS over the streaming window (run r48), ...]
      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF FAIL mbrc_lp2 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

3. The revision's views are those that ``make signoff`` wrote with ``make
   lp2-views`` (``make lp2-views`` afterwards: inputs unchanged).  Each text
   view's first line names commit f123f2b.

The revision's sign-off in the release run, besides the goals:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  frozen       3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        20 of 20 items passed
   PASS  slack        42 of 42 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        8 of 8 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       40 of 40 items passed
   PASS  rtl          7 of 7 items passed
   figures: synth_cells=33433 die_area_um2=20031 power_mw=62.666 setup_slack_ns=0.01727 hold_slack_ns=0.012012

Views of the revision (``build/lp2/``), with their sizes in bytes:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``flow/final/mbrc.gds``
     - 53,995,282
   * - ``flow/final/mbrc.def``
     - 46,371,262
   * - ``views/mbrc.lef``
     - 1,970,344
   * - ``views/mbrc_slow.lib``
     - 1,063,478
   * - ``views/mbrc_fast.lib``
     - 1,038,458
   * - ``views/mbrc.v``
     - 5,018,125
   * - ``views/mbrc.spef``
     - 46,402,220
   * - ``views/mbrc_func.sdc``
     - 196,668
   * - ``views/mbrc_shift.sdc``
     - 221,564

Open at release: the power target of at most 60.0 mW at SS over the
streaming window is missed by 2.67 mW (62.67 mW; release 1.5 draws
71.76 mW there and release 1.1 82.39 mW), after three measures beyond the
first layout (runs r45 to r48; the plan's section on the second low-power
revision, its outcome).  The function, the slot, the window and the target are
as specified.  Over the whole workload run the revision draws 45.13 mW.
