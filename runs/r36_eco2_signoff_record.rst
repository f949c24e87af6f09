Run r36: the trigger-mask fix signed off
========================================

With the bench of commit d5dc732 (read-back cases of DR-42), ``make
eco2-source`` and ``signoff run signoff/mbrc_compact_eco2.toml --record``
ran on run r35's layout (DEF md5 34942a7c...), and the fix's own checks ran
on the same layout.  The sign-off command wrote the configuration's row
into ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD: 1.7697 % (at most 2.5), 11.1 mV at u_elastic3.u_rf.u_macro (3.04, 8.544)
         drop/VSS: 1.8933 % (at most 2.5), 11.9 mV at u_elastic1.u_rf.u_macro (3.04, 57.456)
   PASS  mutants      2 of 2 items passed
         all: 100 % (at least 85), 30 of 30 caught
         control: 100 % (at least 70), 20 of 20 caught
   PASS  coverage     3 of 3 items passed
         lines: 99.709 % (at least 90), 685 of 687 covered
         branches: 99.054 % (at least 90), 314 of 317 covered
   PASS  rtl          7 of 7 items passed
         registers: 5587 of 6851 registers' next states proved equal to the RTL
         clocks: 6851 of 6851 registers' clocks and edges proved equal to the RTL
   PASS  goals        8 of 8 items passed
         nets_rerouted: 27 (at most 54)
   figures: power_mw=69.573 setup_slack_ns=0.021095 hold_slack_ns=0.012933
   SIGNOFF PASS mbrc_compact_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The equivalence checks paired the spare flop ``spare_17_dff0`` with the
patched RTL's ``u_regs.trig_mask_q`` (6851 of 6851 registers' clocks and
resets proved), so the flop keeps its spare name and no ``except`` entry is
needed.  As in every earlier release, 1,264 of 21,909 compare points rest on
20,000 random cycles, all inside the multipliers.

The own checks on the fixed layout (``make`` of each target):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan-eco2``
     - pass, the derivative's rules and 13 chains
   * - ``gray-report-eco2``
     - pass; worst 387.1 ps and 87.3 ps at SS, within 0.1 ps of release 1.3
       on every bit
   * - ``clock-report-eco2``
     - pass; ``axi_clk`` 571 sinks (570 in 1.3), mean 17.2 ps after
       ``core_clk`` at SS (17.1 ps) and 7.1 ps at FF; ``core_clk`` 254.8 ps
       and 56.0 ps as in 1.3
   * - ``vt-share-eco2``
     - pass, 6.3%
   * - ``scan-sim-eco2``
     - pass, 13 chains as released
   * - ``reset-x-eco2``
     - pass on the patched RTL and the fixed layout's netlist; ``CTRL``
       reads 0 after the resets, so the spare flop's reset through its D
       logic is seen
   * - ``views-check-eco2``
     - pass
   * - ``spares-report-eco2``
     - pass; the 12 planned spares in use, 572 tied inputs left
   * - ``path-classes-eco2`` (with this run's parasitics)
     - pass; the spare fix class has 3 endpoints (the trigger capture
       register, ``r_data_q[1]`` and the mask flop): setup +181.9 ps at SS
       (``trig_valid`` into the capture register, 237.9 ps in release 1.3
       before the gate), hold +37.3 ps at FF (the mask flop's own input);
       every other class as in release 1.3
   * - ``case-held-layers``, ``case-trig-mask-nets``
     - fail as they must (M3 as the top layer; the decode gate as an OR)

A clean clone of commit c90967c with an empty build folder then ran ``make
eco-source eco2-source`` and ``make eco2-final`` (the derivative from its
synthesis, then the fix): the derivative's final DEF equals release 1.3's
(md5 ad80b96b...) and the fix's equals this run's (34942a7c...), so the fix
rebuilds from committed files.
