Run r45: the second low-power revision's first layout and its sign-off
======================================================================

The first ``eco/low_power_2.patch`` (commit 1a61a89) was laid out by the
1.0 scripts (``make lp2-final``, ``make lp2-views``) and signed off whole
with ``signoff run signoff/mbrc_lp2.toml`` at commit a53e754.
The router left no violation.

.. code-block:: text

   figures: power_mw=63.214 setup_slack_ns=0.02039 hold_slack_ns=0.011479 die_area_um2=20597 synth_cells=33214
   FAIL  frozen       fail outline: 2 changes: core (was 0.0 0.0 173.34 115.56, is 0.0 0.0 175.77 117.18)
   FAIL  crossings    fail unlisted/func: 1559 crossings with no [[crossing]] entry
   FAIL  electrical   fail capacitance/func/SS: worst u_pipe0.u_held_b_gate.u_cell/GCLK 158.3 fF (at most 92.16)
   FAIL  clocks       fail slew/func/TT: 411.86 ps (at most 60), u_pipe1.held_b_q[135]$_DFF_P_/CLK; 720 of 7404 pins over
   FAIL  goals        fail die_area_um2: 20597 (at most 20031); fail power_mw: 63.214 (at most 60)
   SIGNOFF FAIL mbrc_lp2 (not signed off): 24 passed; failed: crossings, frozen, clocks, electrical, goals, record

Power over the streaming window fell from release 1.5's 71.76 mW (run r43)
to 63.21 mW.  The breakdown (``scripts/power_breakdown.py`` on this run's
report) gives the macros' views 12.46 mW against 20.77: the coefficient
RAMs are clocked on 5.0% and 4.1% of core edges (0.14 and 0.11 mW) and the
delay RAMs on 0.500 (1.36 mW each).

.. list-table::
   :header-rows: 1

   * - Measure
     - Estimate (mW)
     - Measured (mW)
   * - Coefficient words read on a phase-index change, RAM clock gated
     - 5.64
     - 5.63 (internal and switching 5.90 down to 0.28)
   * - One delay-RAM read per slot
     - 2.69
     - 2.68
   * - Capture registers replaced by the held words
     - 0.43
     - 0.23 for all cells together: flops 9.61 to 9.50 mW and
       combinational 8.67 to 8.50 mW with 720 held flops added, and the
       clock tree 2.71 to 2.75 mW
   * - Total
     - 8.76
     - 8.54

Four faults, and their causes:

* The outline grew by 2.43 x 1.62 um, because the die-size script sizes
  the core from the larger netlist.  The revision now sets ``CORE_ROWS`` to
  release 1.0's 428 rows, as the grade does.
* ``related_clocks`` stood below the ``[vars]`` header of the
  configuration and was read as a variable, so the ``axi_clk`` and
  ``core_clk`` crossings were taken as unrelated.  It now stands above.
* The held words' clock gates sit behind the pipes' datapath gates, and the
  clock tree stage built no tree below such a gate: each gate drove its 120
  or 240 registers alone.  The stage now also builds below gates whose
  clock comes from a tree net, when ``MBRC_NESTED_GATES`` gives their
  number (four for the revision; unset, releases 1.0 to 1.5 are unchanged).
* Power misses 60.0 mW by 3.21 mW (attempt 1 of 3).

What it decided: the outline, configuration and clock-tree fixes go into
the next layout, with DR-51's and DR-54's RTL fixes.  A layout with the
outline and tree fixes reached the final stage; it was not signed off.
