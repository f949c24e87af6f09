Views check: the hand-off views against the routed block
=========================================================

``make views-check`` at commit 23df1cc read the views that ``make views``
wrote at commit 92230eb into ``build/views/``.  Each view names that commit
in its first line as ``92230eb-dirty``, because testbench, simulation-model,
document and make files had uncommitted changes in the working tree.  The
views come from ``6_final.odb`` of the flow run that ended at 21:13.  The
flow's stamps for floorplan to final match the inputs at 92230eb.  Between
f1508eb, the last commit that changed a step before the views, and 92230eb
no flow, constraint or RTL file changed.  The check passed.

What was compared
-----------------

The check generates a test top from the pin list of each Liberty model.  A
``DFFHQNx1_ASAP7_75t_R`` on the pin's clock launches every input through a
``BUFx4_ASAP7_75t_R``, the port driver of the sign-off environment, and
another captures every output.  The top takes the clocks, uncertainties and
derates of ``mbrc_func.sdc`` and loads each output with 5 fF, the capturing
flop's pin included.  The flat block is timed from ``mbrc.v`` and
``mbrc.spef`` with the kit's and the macros' Liberty of the same corner and
``mbrc_func.sdc`` without its driving cells and port delays.  Both sides
drive the clock ports with 20 ps, a point of the model's slew index, and the
flat block's data inputs take the slews that the top gives the model's pins.
Every data input is launched from each clock's edge at its port.

For each input the check takes the setup time (recovery for the resets) and
the hold time that the data must keep at the pin against the clock edge at
the block's clock pin, for a rising and a falling input.  For each output it
takes the latest and earliest arrival after the clock edge at the pin.  Both
sides gave the same 403 ports and the same 1,558 arcs at each corner.

Tolerance
---------

The model may be at most 2 ps optimistic and at most 25 ps pessimistic.
Optimism is what an integrator cannot see, so it is held to what the tables
can explain.  The model's slew index has points at 0, 5, 10, 20 and 40 ps,
where the pins' slews lie, and its load index starts at the output's own
18.3 fF.  Apart from the arcs listed below, model and flat block differ by
at most 1.22 ps, which is the size of error that linear interpolation
between such close points leaves.  The worst optimism seen is 0.71 ps at
SS.

Pessimism costs margin but hides no violation.  The model is written by the
router, whose timer gives some cells with state-dependent arcs a wider delay
range than the open timer does.  On the paths of the largest differences
both timers agree cell by cell except at one ``AO32x1_ASAP7_75t_R``.  On
lane2_valid's falling setup path ``_60070_`` takes 77.05 ps in the router
and 62.79 ps in the open timer, at the same input slew (150.7 ps) and load.
On s_axi_wstrb[0]'s falling hold path ``_39659_`` takes 32.34 ps against
48.97 ps.  The router's own flat timing of lane2_valid's falling setup gives
373.46 ps, the model's value.  The 25 ps limit is one and a half times the
larger difference, 16.6 ps.  These router runs were made by hand on the same
views and are not part of the check.

Results
-------

The table gives the pessimism in ps.  It is positive where the model asks
more of the chip than the flat block does, or gives an earlier minimum or a
later maximum output.

.. list-table::
   :header-rows: 1

   * - Corner and check
     - Arcs
     - Within 1 ps
     - Worst optimism
     - Worst pessimism
   * - SS setup
     - 548
     - 545
     - 0.64 (scan_in[12])
     - 12.71 (lane2_valid, fall)
   * - SS hold
     - 534
     - 532
     - 0.19 (trig_phase[1])
     - 17.12 (s_axi_wstrb[0], fall)
   * - SS clock to output, max and min
     - 476
     - 474
     - 0.71 (scan_out[5])
     - 1.22 (out_data[29])
   * - FF setup
     - 548
     - 545
     - 0.11 (scan_in[4])
     - 6.94 (lane2_valid, fall)
   * - FF hold
     - 534
     - 533
     - 0.08 (scan_in[4])
     - 8.66 (s_axi_wstrb[0], fall)
   * - FF clock to output, max and min
     - 476
     - 476
     - 0.15 (scan_out[5])
     - 0.51 (out_data[29])

The summary and the rows of ``build/views-check/main/views_check.txt`` that
hold the arcs beyond 1.5 ps, all of them pessimistic, read as follows.

.. code-block:: text

   slow: 1558 arcs compared, worst pessimism 17.12 ps (s_axi_wstrb[0] axi_clk hold fall), worst optimism 0.71 ps (scan_out[5] core_clk c2q max rise)
   fast: 1558 arcs compared, worst pessimism 8.66 ps (s_axi_wstrb[0] axi_clk hold fall), worst optimism 0.15 ps (scan_out[5] core_clk c2q max fall)

   slow   lane2_valid        rx_clk2  setup       373.46    360.75   +12.71  hold       -100.02   -106.38    +6.36  ok
   slow   s_axi_wstrb[0]     axi_clk  setup        20.79     10.48   +10.31  hold         99.88     82.76   +17.12  ok
   fast   lane2_valid        rx_clk2  setup       171.14    164.20    +6.94  hold        -19.64    -19.64    +0.00  ok
   fast   s_axi_wstrb[0]     axi_clk  setup       -18.99    -23.57    +4.58  hold         80.00     71.34    +8.66  ok

lane3_valid's falling setup is 11.81 ps pessimistic at SS and 6.49 ps at FF.
Only the paths of lane2_valid and s_axi_wstrb[0] were traced to the
``AO32x1`` cells above.

The abstract check computed the bands from the floorplan script's rule on
the LEF's 173.340 x 115.560 um outline as 24.090 to 43.350, 121.503 to
140.763 and 147.421 to 166.681 um, as the plan gives them.  No M7 pin shape
or obstruction overlaps them, no shape lies above M7, and each of the 403
signal pins is on the plan's edge and layer.  The LEF and the SS model name
the same pins.

What the views show
-------------------

The model's clock-to-output arcs carry no derate, while its setup and hold
arcs include the block's derates.  The test top therefore applies the 5%
cell and net derates of ``mbrc_func.sdc``, and with them the outputs agree
within 1.22 ps.  Without them out_valid's latest output at SS would read
440.08 / 1.05 = 419.1 ps against the flat block's 440.23 ps.  The
integration notes do not yet tell the chip team to apply these derates to
the block.

The reset inputs' recovery checks appear in the model as setup arcs against
each clock that catches them, with the clock latency counted.  The 800 ps
bound of the constraints is not in the model, so it stays in
``mbrc_func.sdc`` alone.

Cases
-----

``make test-checks``, run with the four cases of this check, saw each case
fail for its own reason and ended with 4 passed, 0 failed.

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Failure
   * - ``case-views-band-obs``
     - an M7 obstruction over band 2 in a copy of the LEF
     - ``OBS on M7 at (125.000 50.000 130.000 60.000) overlaps band 2``
   * - ``case-views-pin-side``
     - core_clk moved to the north edge in a copy of the LEF
     - ``core_clk is on the north edge ..., the plan puts it on the south edge``
   * - ``case-views-missing-arc``
     - the SS model without the hold arc of trig_valid
     - ``slow trig_valid core_clk hold rise: arc missing from the model``
   * - ``case-views-optimistic``
     - a comparison whose out_valid output reads 5 ps early
     - ``slow out_valid core_clk c2q max rise: ... 5.00 ps optimistic``

Not checked
-----------

The check compares each arc at one slew and one load, so the rest of each
table is untested.  It compares the functional mode only, so
``mbrc_shift.sdc`` and the shift-mode timing are not compared, and of the
two SDC views it reads only the functional one's clocks, derates and loads.
The model's pulse-width, period and clock-tree arcs are not compared.  The
netlist and the parasitics are read and timed but not checked against the
layout, and the GDS and DEF are not read.  Paths through the SRAM macros
rest on their typical timing on both sides.
