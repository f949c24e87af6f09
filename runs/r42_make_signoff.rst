Run r42: make signoff for six configurations (release 1.5)
==========================================================

``make signoff`` ran from a clean checkout of commit ce4c2ee, with an empty
build folder inside the checkout.  It rebuilt release 1.0, applied release
1.1's ECO, built the 1.1 GHz grade in one stream, and the compact
derivative, its trigger-mask fix and the low-power revision in a second
stream, each at the flow's pinned 8 threads, with the sign-off command run
for one configuration at a time.  It passed 73 of 73 steps in 6,340 s
(106 minutes):

.. code-block:: text

   === signoff 1.0: 8 passed, 0 failed
   === signoff eco1: 11 passed, 0 failed
   === signoff 1100mhz: 12 passed, 0 failed
   === signoff compact: 13 passed, 0 failed
   === signoff eco2: 15 passed, 0 failed
   === signoff lp: 14 passed, 0 failed
   === signoff failures: none
   73 passed, 0 failed

   SIGNOFF PASS mbrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mbrc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mbrc_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mbrc_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mbrc_compact_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mbrc_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every final DEF has its released md5, and the revision's equals run r41's:
1.0 c2fd968d (its database cc12e776), 1.1 313403e7, the grade cbb7f2d9, the
derivative ad80b96b, the fix 34942a7c and the revision 926a34a7.  So the
flow's macro clock gate handling leaves releases 1.0 to 1.4 as they were.

The revision's sign-off in this run gave the figures of run r41 (``record``
18 of 18 within 2%: power 51.472 mW, setup +30.9 ps, hold +12.1 ps), and
its own checks the same reports (the Gray report equal to
``runs/gray_report_lp.txt``, the clock report as in r41).

The clock report now counts every macro clock pin as a sink of its clock.
With the register files' write clocks counted, the lane insertion at SS of
the released layouts is: 1.0 and 1.1 at most 86.6 ps (68.2 ps before),
the grade at most 86.8 ps, the derivative and its fix at most 83.3 ps,
every skew at most 6.0 ps; ``core_clk`` and ``axi_clk`` are unchanged.
