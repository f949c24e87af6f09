Run r03: clock trees, routing and the timing ECO
================================================

``make final`` at commit 0696a89 built the clock trees, routed the design,
ran the timing ECO on the routed database and wrote the GDS.  core_clk is
driven from the middle of the south edge by a trunk to the centre and an
H-tree to four quadrant taps, each pipe's clock gate is copied for each
quadrant, and the tree builder balances each quadrant below its tap.  The RAM
clock pins are taken off before the tree is built and hung back on buffers
beside the nearest leaves.  After the tree the flow sources the constraints
again, with ``scan_en`` left free so that shift paths get hold repair too.

Figures per stage, in ps, from the flow's own reports (CTS with placement
estimates, global route with the global routes, the last two with extracted
wires):

.. list-table::
   :header-rows: 1

   * - Stage
     - core setup SS / FF
     - axi setup SS
     - core hold SS / FF
     - Overflow
     - Router DRC
     - Instances
   * - CTS and repair
     - +18.2 / +347
     - +435
     - +36.1 / +15.0
     - --
     - --
     - 36,591
   * - Global route and repair
     - +14.7 / +354
     - +439
     - +36.5 / +15.0
     - 0
     - --
     - 36,996
   * - Detailed route
     - +16.4 / +358
     - +452
     - +29.6 / +10.1
     - 0
     - 0
     - 36,996
   * - ECO
     - +16.5 / +358
     - +452
     - +37.2 / +14.2
     - 0
     - 0
     - 37,069

Instance counts leave out fill, decap and tap cells.  Hold repair added 2,004
buffers after the tree, 403 after global route and 62 in the ECO, most of
them on scan shift paths.  The rx clocks keep more than 1.9 ns of setup slack
at SS and at least 14.8 ps of hold at FF.  Utilization after routing is 54%.
