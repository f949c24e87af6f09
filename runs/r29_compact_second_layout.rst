Run r29: second layout of the compact derivative
================================================

With the narrow vias inside full ones removed (96 in the floorplan), the
flow to GDS left 24 violations, all V6 cut spacing on ``VSS`` at x = 21.9 um.
There a ``VSS`` M7 strap (22.11 um) straddles the edge of a delay RAM's grid
(22.084 um), the core M6 strap is cut back to 22.012 um, and the grid
generator put two 0.071 um vias beside a 0.174 um via on the 0.174 um of
overlap.  They overlap the larger via without lying inside it.
``flow/pdn_post.tcl`` now removes any M6 to M7 via that overlaps a larger
one of the same net, so the largest via of each group stays.  Run r30 used
that.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Global route
     - M2 20.2%, M3 35.1%, M4 31.8%, M5 20.1%, M6 20.3%, M7 24.4%; no
       overflow; tightest area 115% at (76.4, 52.4) um; 301,665 um of wire
   * - Timing ECO
     - setup +19.6 ps at SS, hold +14.0 ps at FF (flow's report)
   * - Detailed route
     - 24 violations (above)
