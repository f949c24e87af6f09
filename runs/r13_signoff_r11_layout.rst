Run r13: whole sign-off of the r11 layout
=========================================

``signoff run signoff/mbrc.toml`` on the layout built at commit f1508eb
(the setup repair after placement of r11), with the completed limits that
bound ``die_area_um2`` at 20,031.2 um2 and ``bench_latency_cycles`` at 20,
took 18.5 minutes.  Twenty-seven checks passed, and two failed.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       40 of 40 items passed
   PASS  ir           2 of 2 items passed
   ...
   ERROR goals        2 of 3 items passed
         error bench_latency_cycles: this run measured no figure bench_latency_cycles
   FAIL  record       14 of 16 items passed
         fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_port_latency_cycles
         fail measured: 1 recorded figures were not measured: bench_latency_cycles
   figures: bench_samples_per_cycle=2 bench_port_latency_cycles=22.88 cell_area_um2=5642.1
   wire_length_um=2.7524e+05 power_mw=71.637 setup_slack_ns=0.024217 hold_slack_ns=0.013502
   SIGNOFF FAIL mbrc (not signed off): 27 passed; failed: goals, record

Both failures have one cause.  The bench's latency run had been changed to
count from the release's common read, through a monitor bound to the
register file's model.  Sign-off's design check refuses a bind, as a bench
that reaches inside the design, so the committed bench left the monitor
out and printed only the port-level figure.  No ``latency_cycles`` figure
came out, the goal had nothing to judge, and the record missed the figure
that it holds.  The fix followed in the bench: the register file's model,
the project's own model of the kit macro, keeps a log of its reads and
writes in a package that the bench reads, which sign-off allows for a
macro's model, and the bench counts the latency from the logged release
read (r14).

Everything else held on the new layout.  The figures that changed from r10
lie within the record's 2%: setup slack +24.2 ps (was +29.0 ps, within 2% of
the period), hold +13.5 ps, cell area 5,642.1 um2 (5,716.9), wire length
275,241 um (280,174), power 71.6 mW (71.8, of which 61.1 mW are the macros'
assumed power, an estimate).  Static IR drop is 12.2 mV, 1.74% of 0.7 V.
The notes are those of r09: the macro paths and power rest on typical-only
views, 1,262 of 21,894 compare points of the rtl check rest on 20,000 random
cycles, and ASAP7 has no device-level LVS deck.

The project's clock report and Gray report on the same layout pass at both
corners (core_clk insertion 256.6 ps and setup skew 56.6 ps at SS; worst Gray
delay and spread in ``gray_report.txt``), and the SLVT share is 7.7%.
