Release 1.7
===========

Release 1.7 of Mantova-BRC is commit 4d76ac7, released with one target
open.  It holds the seven configurations of releases 1.0 to 1.6 with the
repair of three RTL faults that those releases carry (``eco/repair.patch``,
the bench tests of ``eco/repair_bench*.patch`` and, in the second
low-power revision, ``eco/repair_lp2.patch``), each laid out anew and
signed off under its ``signoff/NAME_fix.toml``.  From a clean clone of that
commit, with an empty HOME and an empty build folder:

1. ``make signoff`` rebuilt and signed off all seven configurations with
   every own script on each layout: 85 of 85 steps in 89 minutes (run
   r51, ``runs/r51_make_signoff.rst``); SIGNOFF PASS on six and SIGNOFF
   OPEN on ``mbrc_lp2_fix``, whose only open item is the power goal listed
   in ``signoff/pending``.  Every final DEF has run r50's md5:
   ``mbrc_fix`` a5d41169, ``mbrc_eco1_fix`` f7e308ed,
   ``mbrc_1100mhz_fix`` 60873f92, ``mbrc_compact_fix`` 1622d3ab,
   ``mbrc_compact_eco2_fix`` ac35ff56, ``mbrc_lp_fix`` 6cc1a733 and
   ``mbrc_lp2_fix`` 6792a943.
2. ``signoff run signoff/NAME.toml --release --out
   build/signoff/NAME_release`` for each configuration, one after another
   on the same build, which holds the release bars with nothing open:

   .. code-block:: text

      SIGNOFF PASS mbrc_fix: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS mbrc_eco1_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
      SIGNOFF PASS mbrc_1100mhz_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
      SIGNOFF PASS mbrc_compact_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
      SIGNOFF PASS mbrc_compact_eco2_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
      SIGNOFF PASS mbrc_lp_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
      SIGNOFF FAIL mbrc_lp2_fix (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

   Each took 9 to 11 minutes.  The second revision's run failed (exit 1)
   on its power goal alone:

   .. code-block:: text

      FAIL  goals        3 of 4 items passed, 0 s
              fail power_mw: 62.183 (at most 60) [open: 62.18 mW at SS over the streaming window (run r50), ...]
      PASS  record       18 of 18 items passed, 0 s
      figures: ... power_mw=62.183 period_ns=1 setup_slack_ns=0.022898 hold_slack_ns=0.012668 ...

3. The views are those that ``make signoff`` wrote with each
   configuration's ``*-views`` target.  Each text view's first line names
   commit 4d76ac7.

Views of each configuration, with their sizes in bytes (``mbrc.gds`` under
``flow/final/``, the rest under ``views/``, of each configuration's build
folder, which ``doc/handoff.rst`` lists):

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``mbrc.gds``
     - ``mbrc.lef``
     - ``mbrc_slow.lib``
     - ``mbrc_fast.lib``
     - ``mbrc.v``
     - ``mbrc.spef``
   * - ``mbrc_fix``
     - 50,464,600
     - 1,892,686
     - 1,066,496
     - 1,064,495
     - 4,711,846
     - 43,404,118
   * - ``mbrc_eco1_fix``
     - 51,319,302
     - 1,844,769
     - 1,070,306
     - 1,065,416
     - 4,730,561
     - 44,461,812
   * - ``mbrc_1100mhz_fix``
     - 50,432,086
     - 1,933,058
     - 1,052,438
     - 1,049,955
     - 4,725,424
     - 42,717,355
   * - ``mbrc_compact_fix``
     - 46,253,272
     - 1,469,444
     - 1,068,355
     - 1,064,204
     - 4,692,877
     - 40,294,662
   * - ``mbrc_compact_eco2_fix``
     - 46,312,770
     - 1,422,599
     - 1,064,397
     - 1,063,214
     - 4,719,423
     - 39,521,212
   * - ``mbrc_lp_fix``
     - 51,192,196
     - 1,912,293
     - 1,062,002
     - 1,042,657
     - 4,784,605
     - 43,515,788
   * - ``mbrc_lp2_fix``
     - 53,993,278
     - 1,994,494
     - 1,064,526
     - 1,043,052
     - 5,078,361
     - 47,328,137

Open at release: the second low-power revision misses its power target of
at most 60.0 mW at SS over the streaming window by 2.18 mW (62.18 mW;
release 1.6 listed 62.67 mW), which ``signoff/pending`` lists with its
cause.  The function, the slot, the window and the target are as
specified.  Over the whole workload run the revision draws 45.07 mW (run
r50's layout, the same DEF).  The mutant survivors and the other known
weaknesses are listed in ``doc/releases.rst``.
