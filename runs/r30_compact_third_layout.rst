Run r30: third layout of the compact derivative and its first sign-off
======================================================================

With every M6 to M7 via that overlaps a larger one of the same net removed
(104 in the floorplan), ``make compact-final`` (commit f3c1adf) routed with
no violation.  The flow's own reports at each stage, ``core_clk`` at SS for
setup and at FF for hold:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Global placement
     - 73% of the slot with the macros, 385 spare cells in 35 groups
   * - Placement repair, ideal clocks
     - setup +35.0 ps
   * - Global route
     - M2 20.5%, M3 35.3%, M4 31.5%, M5 19.9%, M6 20.5%, M7 25.0%; 1 track
       of overflow in the first pass, none left; tightest area 115% at
       (76.4, 53.6) um, 1.8% of the die above 100%; 302,597 um of wire
   * - Detailed route
     - 0 violations
   * - Timing ECO
     - setup +23.8 ps, hold +14.2 ps; 75% of the slot with the macros

``signoff run signoff/mbrc_compact.toml --record`` then passed 28 checks and
failed one:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 902 s
         fail drop/VDD: 111.14 % (at most 2.5), 700 mV at u_delay0.u_ram.u_macro (32.444, 86.4)
         fail drop/VSS: 108.83 % (at most 2.5), 686 mV at u_delay0.u_ram.u_macro (32.444, 86.016)
   figures: bench_samples_per_cycle=2 bench_latency_cycles=20 die_area_um2=14330
   cell_area_um2=5741.5 power_mw=69.658 setup_slack_ns=0.030132 hold_slack_ns=0.012883
   SIGNOFF FAIL mbrc_compact (not signed off): 28 passed; failed: ir

A drop of the whole supply means the delay RAMs' grid was an island.  Band 2
was centred on the delay RAMs (24.299 to 40.589 um) and covered all but
0.215 um of each side, so no M7 strap stood over them.  Their M6 straps
(2.7 um pitch) ran only from 27.4 to 38.4 um, cut back to their last
connection, the M5 straps below, and joined no M7.  The floorplan check
passed (bands and straps as planned) and so did the placed gate's supply
check (``check_power_grid``), which did not see the island; only the
sign-off IR check did.  ``-extend_to_boundary`` on the RAM grid's M6 changed
nothing.  Band 2 now ends 2.43 um short of the delay RAMs' east edge (22.082
to 38.372 um), so that an M7 pair (38.872 to 40.504 um) stands over each
delay RAM, and the floorplan then showed 8 M6 to M7 vias of each net over
every delay RAM (run r31).

Every own script passed on this layout: the floorplan and scan check (74
items on the floorplan, 115 placed and final), the Gray report and clock
report at SS and FF (``core_clk`` 252.3 ps insertion and 56.5 ps skew at
SS, lane clocks at most 65.9 ps and 5.3 ps, ``axi_clk`` mean 9.0 ps after
``core_clk``'s), the SLVT share (6.9%), the scan shift through all 13
chains, the four-state reset runs, the views check and the spare cell
report (35 groups, 385 cells, 1.06% of 36,450 design cells, farthest row
point 13.0 um from a group).  The path classes were not run on this layout.  The
release's figures come from run r31.
