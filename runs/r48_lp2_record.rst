Run r48: the second low-power revision's recorded sign-off
==========================================================

After run r47's measure was taken back, the revision was laid out again at
commit c389a92 (``make lp2-final lp2-views``; final DEF md5 72ed35d2,
threshold recovery: 2,867 cells at a higher threshold, 15.1 ps of setup
slack kept) and signed off whole with ``signoff run
signoff/mbrc_lp2.toml --record``, which wrote the revision's figures into
``runs/signoff.csv``.

.. code-block:: text

   figures: synth_cells=33433 die_area_um2=20031 cell_area_um2=6020.5 wire_length_um=2.8182e+05 power_mw=62.666 setup_slack_ns=0.01727 hold_slack_ns=0.012012
   FAIL  goals        fail power_mw: 62.666 (at most 60)
   SIGNOFF FAIL mbrc_lp2 (not signed off): 28 passed; failed: goals

Every other check passed, and the eight own checks of ``lp2/lp2_checks.mk``
with ``make lp2-ports-check`` and ``make lp2-gating-check`` pass on this
layout.  Power over the window by class: the macros 42.46 mW (30.00 mW of
it the specification's), flops 9.32 mW, combinational cells 8.15 mW, the
clock tree 2.74 mW, leakage 1.46 mW; static IR drop 1.33% (8.3 mV).

What it decided: the power goal is missed by 2.67 mW after three measures
beyond the first layout and is listed in ``signoff/pending`` with this
figure; ``make signoff`` and release 1.6 go on with it open.

Before and after
----------------

Sign-off's power and IR checks at SS on release 1.1's layout (DEF md5
313403e7), release 1.5's (926a34a7) and this one (72ed35d2), over the
locked streaming window (``signoff/mbrc_lp2.toml``, with ``-D source``
and ``-D layout`` naming the build for 1.1 and 1.5: ``make
power-stream-eco1 power-stream-lp``, and ``--only ir``) and over the whole
workload run (each release's own configuration; ``make power-whole-lp2``
for the revision), all run on 2026-12-22.  Power in mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1, window
     - 1.5, window
     - 1.6, window
     - 1.1, whole run
     - 1.5, whole run
     - 1.6, whole run
   * - ``power_mw``
     - 82.39
     - 71.76
     - 62.67
     - 69.78
     - 51.47
     - 45.13
   * - ``macro_power_mw``
     - 61.56
     - 50.77
     - 42.46
     - 61.08
     - 42.82
     - 36.58
   * - ``clock_power_mw``
     - 2.94
     - 2.71
     - 2.74
     - 1.68
     - 1.54
     - 1.61
   * - ``sequential_power_mw``
     - 9.60
     - 9.61
     - 9.32
     - 4.28
     - 4.27
     - 4.29
   * - ``combinational_power_mw``
     - 8.29
     - 8.66
     - 8.15
     - 2.73
     - 2.84
     - 2.65
   * - ``leakage_power_mw``
     - 1.51
     - 1.50
     - 1.46
     - 1.56
     - 1.56
     - 1.50
   * - IR drop, worst rail
     - 2.18% (13.7 mV)
     - 1.38% (8.7 mV)
     - 1.33% (8.3 mV)
     - 2.15% (13.5 mV)
     - 1.09% (6.9 mV)
     - 1.09% (6.9 mV)

Each measure's saving over the window against its estimate in the plan
(the first three from run r45 against release 1.5, the rest from runs r46
and r47 on the revision):

.. list-table::
   :header-rows: 1

   * - Measure
     - Estimate (mW)
     - Measured (mW)
   * - Coefficient words read only on a phase-index change, RAM clock gated
     - 5.64
     - 5.63
   * - One delay-RAM read per slot
     - 2.69
     - 2.68
   * - Capture registers replaced by the held words
     - 0.43
     - 0.23
   * - Threshold recovery after closure
     - 1.06
     - 0.28
   * - DR-51's skip flags and DR-54's delay-line copy (fixes)
     - \-
     - -0.46 (a cost)
   * - Held-word gates beside the datapath gates, not behind them
     - \-
     - 0.63
   * - Clock gates on configuration registers (taken back)
     - 0.15
     - -0.55 (a cost)
   * - Total of the measures kept, against release 1.5
     - 9.82
     - 9.09 (71.76 to 62.67; the rows add to 8.99, the rest is the spread
       between layouts)

The first two savings rest on the kit's macro views, which charge each
clock pin's energy on every edge, and are estimates.  They come from reads
that are no longer made (release 1.5 enables the coefficient RAMs on every
cycle and the delay RAMs on three cycles in four), so a memory whose view
charges only accessed cycles would show them as well, each in the measure
of its read energy; only release 1.5's gating of idle edges, which the
revision keeps, would be worth nothing with such a memory.
