Run r27: die size and first floorplan of the compact derivative
===============================================================

``make compact-floorplan`` synthesized release 1.1's patched RTL at the 1.0
GHz clocks (build/compact/synth) and built the compact arrangement's
floorplan on the slot's 362 rows, with the scripts of commit 4ea8f70 and a
west channel of 16 um.  The die-size measure printed:

.. code-block:: text

   Cell area 4779.4 um2, 10 macros 4965.4 um2, taps about 192.4 um2
   Core 2715 sites x 362 rows, 146.610 x 97.740 um, utilization 69.3%

The column arrangement stopped on this die, as the plan expects:

.. code-block:: text

   Error: macro_place.tcl, 6 die 146.6 um wide leaves 0.7 um beside the east bands,
   too little for their M7 straps

With ``MBRC_FLOORPLAN=compact`` the macros, pins, bands and grid were built
as the plan lays them out.  The floorplan check passed all 74 items at the
floorplan stage (utilization 72.0% after the scan swap and taps, within 65
to 75; columns, orientations, quarters, halves, bands and straps).  A query
of the supply shapes found no ``VDD`` shape over a ``VSS`` shape on M5
(89 shapes), M6 (246) or M7 (26), and no M7 supply shape inside a band.

The plan's review (DR-33 to DR-39) ran on this floorplan's figures before
any placement.  It moved the west channel to 14 um and the placer's target
density to 0.74 (DR-36), which run r28 used.

Not checked here: placement, routing, timing and IR, which need the later
stages.
