Run r26: make signoff of three configurations, release 1.2
==========================================================

``make signoff`` ran from a clean checkout of commit 6bb44cd with an empty
build folder, in 70 minutes.  It rebuilt release 1.0, applied the ECO of
release 1.1 and built the 1.1 GHz grade, and ran the sign-off command and
every own script on each layout.  Every step passed.

.. code-block:: text

   SIGNOFF PASS mbrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mbrc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mbrc_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   === signoff 1.0: 8 passed, 0 failed
   === signoff eco1: 11 passed, 0 failed
   === signoff 1100mhz: 12 passed, 0 failed
   === signoff failures: none
   31 passed, 0 failed

The final DEFs equal those of runs r23 to r25 byte for byte (1.0
c2fd968d..., 1.1 313403e7..., grade cbb7f2d9...), so the figures of r21,
r22 and r24 are those of this build, and the ``record`` check passed on
each configuration against ``runs/signoff.csv``.  The grade's own scripts:

.. code-block:: text

   check-floorplan-grade  64 passed, 0 failed (floorplan); 105 passed, 0 failed (placed);
                          105 passed, 0 failed (final)
   gray-report-grade      Gray report SS: PASS, 8 of 8 buses; FF: PASS, 8 of 8 buses
   clock-report-grade     SS core_clk 6158 sinks, insertion 266.0, setup skew 68.0, pass
                          SS axi_clk 570 sinks, offset 2.6 ps, pass; FF: PASS, 6 of 6 clocks
   vt-share-grade         PASS vt-share: SLVT is 8.7% of the standard cells, at most 35%
   scan-sim-grade         scan: PASS, 13 chains
   reset-x-grade          reset_x: PASS, 920 checks of the eight control outputs, none unknown
                          (patched RTL and the grade's synthesized netlist)
   views-check-grade      views-check: PASS
   path-classes-grade     every class positive at 0.909 ns (multiplier +18.8 ps,
                          coefficient fan-out +17.6 ps, register logic +22.5 ps,
                          macro input +22.9 ps at SS)

The release run of the grade and its views are in ``runs/release_1.2.rst``.
