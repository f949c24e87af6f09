Run r31: the compact derivative signed off
==========================================

With band 2 ending 2.43 um short of the delay RAMs' east edge (commit
40f24be), ``make compact-final`` and ``make compact-views`` rebuilt the
derivative from its floorplan, and ``signoff run signoff/mbrc_compact.toml
--record`` passed (19 minutes).  The final DEF's md5 is ad80b96b...

.. code-block:: text

   PASS  frozen       2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD: 1.7697 % (at most 2.5), 11.1 mV at u_elastic3.u_rf.u_macro (3.04, 8.544)
         drop/VSS: 1.8933 % (at most 2.5), 11.9 mV at u_elastic1.u_rf.u_macro (3.04, 57.456)
   PASS  power        8 of 8 items passed
         total: 69.57 mW on the run test=workload, mode func, corner SS
   PASS  goals        3 of 3 items passed
         die_area_um2: 14330 (at most 14330)
   figures: bench_samples_per_cycle=2 bench_latency_cycles=20 synth_cells=31861
   cell_area_um2=5685.1 power_mw=69.572 setup_slack_ns=0.021095 hold_slack_ns=0.012933
   SIGNOFF PASS mbrc_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The flow's own reports at each stage (``core_clk``, setup at SS, hold at
FF), and sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS
     - Hold, FF
   * - Placement repair, ideal clocks
     - +20.5 ps
     - -
   * - Clock trees and repair
     - +19.4 ps
     - +15.0 ps
   * - Global route and repair (M3 34.7%, M4 30.7%, M7 23.3%; 1 track of
       overflow in the first pass, none left; tightest 115% at (77.5,
       52.4) um)
     - +11.8 ps
     - +15.0 ps
   * - Detailed route (0 violations) and timing ECO
     - +15.0 ps
     - +13.1 ps
   * - Sign-off, func
     - +21.1 ps
     - +12.9 ps (scan input ``scan_in[11]``), +32.7 ps at SS
   * - Sign-off, shift
     - +602.0 ps
     - +12.9 ps

The worst path of each class at 1.0 ns (``make path-classes-compact``, with
sign-off's parasitics) is below.  The multipliers are still the closest
class, as in release 1.0 (+23.9 ps there, run r12).

.. list-table::
   :header-rows: 1

   * - Class
     - Setup at SS
     - Hold at FF
   * - Multiplier
     - +20.8 ps (``u_pipe1.u_fd.g_tap[1].u_mult_i``)
     - +21.2 ps
   * - Coefficient fan-out
     - +23.4 ps
     - +19.9 ps
   * - Register logic
     - +32.4 ps
     - +16.5 ps
   * - Macro input
     - +111.9 ps
     - +17.7 ps
   * - Port
     - +223.3 ps
     - +16.5 ps
   * - Crossing
     - +602.0 ps
     - +18.3 ps
   * - Scan
     - +477.1 ps
     - +13.0 ps

Every own script passed on this layout.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan check
     - 94 items on the floorplan, 135 placed and 135 final; utilization
       72.0%, 73.2% and 74.8% (at most 85); every macro has M6 to M7 vias
       of both nets
   * - Clock report, SS
     - ``core_clk`` 254.8 ps insertion, 56.0 ps skew; lane clocks at most
       63.8 ps and 4.7 ps; ``axi_clk`` mean 17.1 ps after ``core_clk``'s
       (7.1 ps at FF)
   * - Gray report
     - worst delay 387.1 ps and spread 87.3 ps at SS, 213.0 ps and 42.6 ps
       at FF (``runs/gray_report_compact.txt``)
   * - SLVT share
     - 6.3% of 36,554 standard cells
   * - Scan shift
     - 13 chains (762 or 763 flops on chains 0 to 7, 567 on 8, 23 on 9 to
       12)
   * - Four-state reset
     - 920 checks of the eight control outputs, none unknown, on the patched
       RTL and on the netlist
   * - Views check
     - PASS at SS and FF, bands open, pins on their sides
   * - Spare cells
     - 35 groups, 385 cells, 1.07% of 35,855 design cells (the report's
       count), farthest row point 13.3 um from a group
       (``runs/spares_compact.txt``)

The placed design holds 36,554 standard cells without fill, decap and tap
cells, 385 of them spares, against 37,409 in release 1.1: the shorter wires
took fewer buffers (not analysed further).  The static drop is lower than
release 1.0's (1.89% against 2.15%), with its worst point still at a
register file, which now has an M7 pair (0.23 to 1.86 um) over its west
part; the plan had estimated 2.2% to 2.4%.
