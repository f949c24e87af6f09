Run r40: where release 1.1's power goes
=======================================

The sign-off power check ran alone on release 1.1's routed layout (final
DEF md5 313403e7, rebuilt from release 1.4's scripts) at commit 11bf808:
``signoff run signoff/mbrc_eco1.toml --only power --out
build/signoff/eco1_power`` (the make target ``power-breakdown-eco1`` now
runs the same check into ``build/signoff-eco1-power``).  It simulated the
sign-off workload on the routed netlist, annotated the activity of every pin
and wrote each instance's power at SS.  ``scripts/power_breakdown.py`` then
broke the report down by class and unit (``runs/power_eco1.txt``, written
by ``make power-report-file``).

.. code-block:: text

   PASS  power        8 of 8 items passed, 387 s
         note: activity comes from a run without cell delays, so glitch power is left out
         note: the power of fakeram7_128x64, fakeregfile_32x46, fakeram7_64x256 is only what
               Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=69.775

   Total: 69.78 mW = 39.78 mW in the kit's views and cells + 30.00 mW of the specification's macro power

   class              cells   internal  switching   leakage     total
   macro                 10     29.614      0.181     1.289    31.084
   flop                6850      3.816      0.398     0.065     4.279
   clock tree           259      0.614      1.049     0.013     1.676
   combinational      30300      0.979      1.565     0.192     2.735

Each macro's internal power is its clock pins' energy, charged on every
edge: 2.69 mW for each pin clocked at 1.0 GHz (the delay RAMs, the
coefficient RAMs and the register files' read ports) and 0.67 mW for each
register-file write port at 250 MHz.  The same simulation gives each
macro's access duty on the workload, as the share of core cycles with the
enable high at the macro pin:

.. list-table::
   :header-rows: 1

   * - Macros
     - Clock edges (share of core edges)
     - Enable high (share of cycles)
   * - register files, read port ``rclk``, ``ren_in``
     - 1.000
     - 0.077
   * - register files, write port ``wclk``, ``wen_in``
     - 0.250
     - 0.996 (of its own cycles)
   * - delay RAMs ``clk``, ``ce_in`` (``we_in``)
     - 1.000
     - 0.226 (0.075)
   * - coefficient RAMs ``clk``, ``ce_in`` (``we_in``)
     - 1.000
     - 0.306 (0.004)

The workload streams for about 30% of its length (``out_valid`` is high
30.1% of the time); the rest is register set-up, with the lanes running and
the core idle.  Flops by clock: the pipes' 4,550 flops on the datapath
clock gate (clocked on 30% of core edges) take 2.45 mW, 1,598 ungated
``core_clk`` flops 1.56 mW, 314 ``axi_clk`` flops 0.15 mW, 132 lane flops
0.04 mW.  By unit, the pipes hold 4,977 flops (2.87 mW) and 22,989
combinational cells (2.29 mW); the four delay lines 602 flops (0.58 mW).
Leakage: macros 1.289 mW, RVT 0.046, LVT 0.090, SLVT 0.134 mW.  By how
often a flop's output changes on the workload: 518 never (0.38 mW), 891
below one in 100 cycles (0.51 mW), 1,523 from one in 100 to one in 10
(1.00 mW), 3,883 from one in 10 to three in 10 (2.28 mW), 35 more often
(0.05 mW).

What it decided: the macro clocks are the only class large enough to reach
60.0 mW.  Gating the register files' read clocks and the delay RAMs' clocks
to their access cycles is estimated to save 9.93 and 8.34 mW on this
workload (8.07 and 2.69 mW on unbroken streaming), against the 9.78 mW
needed; the coefficient RAMs, register clock gating and sizing recovery are
left out (the plan's low-power revision section gives each estimate and
cost).  The report's own check (``case-power-breakdown``) fails on a report
line that it cannot read.
