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
