Run r28: first layout of the compact derivative
===============================================

The first placement (``make compact-place``, west channel 14 um, target
density 0.74) stopped in detailed placement:

.. code-block:: text

   [WARNING DPL-9532] 58 of them are fixed and lie under a placement blockage,
   first PHY_EDGE_ROW_254_1_Left_78. Make the blockage -soft, or leave these cells out of it.
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The hard blockage over the register files' strip covered the end caps of
the rows in the gaps between the register files.  Those rows run on to the
delay RAMs' keep-out (22 um) and keep their taps, so the strip became a soft
blockage.  The flow then ran to GDS (``make compact-final``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Global placement
     - 10,499 um\ :sup:`2` with macros, 73% of the slot; 35 spare groups, 385
       cells, 1.15% of 33,508 design cells, pitch 19.03 um
   * - Placement repair, ideal clocks
     - setup +26.0 ps (flow constraints)
   * - Global route
     - M2 20.1%, M3 34.6%, M4 30.5%, M5 19.2%, M6 19.6%, M7 23.7%; 2
       tracks of overflow left on M3; tightest area 114% at (77.5, 51.3)
       um, 1.7% of the die above 100%; 294,029 um of wire
   * - Detailed route
     - setup +28.0 ps at SS, hold +10.9 ps at FF (flow's report); 216
       violations
   * - Timing ECO
     - setup +27.9 ps, hold +13.7 ps

The flow ran from placement to GDS in one call, so the layout was routed
without a stop at global route; its 2 tracks of overflow were left to the
detailed router, which cleared them.  Placement and global route were
judged afterwards from the flow's reports, and no picture was taken of
this layout.  The global router's demand by layer came out as the plan's
scaled estimate
(M3 and M4 about a third, the others about a fifth), and the west pipe
region's tightest area was where the plan put its densest region.

All 216 violations were V6 cut spacing on the supply, at the ``VDD``
straps at x = 20.5, 52.7, 84.2 and 124.3 um (and their ``VSS`` neighbours at
51.6, 83.1 and 123.2 um):

.. code-block:: text

   violation type: Cut Spacing
       srcs: net:VDD
       bbox = (20.3240, 6.1930) - (20.3560, 6.2010) on Layer V6

The grid generator had put two narrow M6 to M7 vias
(``via6_7_544_48_1_2_340_80``) on the edges of each full via
(``via6_7_544_288_3_2_340_80``) where a core M6 strap is cut back to an M7
strap beside a RAM's grid; 96 of them stood in the floorplan.  Release 1.0
has none.  ``flow/pdn_post.tcl`` now removes a via that lies inside a
larger one of the same net (run r29).
