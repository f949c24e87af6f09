Mantova-BRC integration notes
=============================

Mantova-BRC (``mbrc``) is the band recombiner of the acquisition ASIC.  It
takes four lanes of two complex 10-bit samples each from one input channel's
digitizers, and gives a 64-bit stream of corrected bands at 1.0 GHz to the
synthesis filter.  The chip carries two copies, one per input channel.  Each
copy is a hard macro of 173.34 x 115.56 um (derived in :doc:`plan`), built
flat with ten SRAM macros inside, on one supply.

These notes tell you what you get with the block and what your chip must
provide.  The behaviour at the ports is specified in :doc:`interface`.  They
describe the seven configurations of release 1.7 listed below.  The
figures of this document come from run r50, their sign-off at commit
3de61b9, whose final DEFs the release run (run r51) rebuilt unchanged, and
are those of ``mbrc_fix`` unless a section names another configuration.  Releases 1.0 to 1.6 differ from the specification in the
three cases that :doc:`handoff` lists.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Function
     - Abstract that it keeps (sign-off's frozen check)
   * - ``mbrc_fix``
     - release 1.0's
     - its own, the one these notes describe
   * - ``mbrc_eco1_fix``
     - release 1.1's, with ``MUTE``
     - ``mbrc_fix``'s ports, pins, pin order and outline
   * - ``mbrc_1100mhz_fix``
     - release 1.1's at 1.1 GHz
     - ``mbrc_eco1_fix``'s ports, pins, pin order and outline
   * - ``mbrc_compact_fix``
     - release 1.1's in the four-channel part's slot
     - ``mbrc_eco1_fix``'s ports and pin order
   * - ``mbrc_compact_eco2_fix``
     - the compact derivative's with ``CTRL.TRIG_MASK``
     - ``mbrc_compact_fix``'s ports, pins, pin order and outline
   * - ``mbrc_lp_fix``
     - release 1.1's, low-power revision
     - ``mbrc_eco1_fix``'s ports, pins and outline
   * - ``mbrc_lp2_fix``
     - release 1.1's, second low-power revision
     - ``mbrc_eco1_fix``'s ports, pins and outline

Every configuration is laid out anew from its own sources, so each has its
own timing views, parasitics, netlist and chain lengths.  Time your chip
with the views of the configuration that you place.

Band mute (mbrc_eco1_fix)
-------------------------

``mbrc_eco1_fix`` adds the ``MUTE`` register at offset 0x14, which zeroes
the samples of any set of bands at the output while their tags, order and
``out_valid`` run on (:doc:`interface`, band mute).  It is laid out with
the settings of ``mbrc_fix`` and keeps its abstract.  The pins, their
shapes, places and order, and the outline are those of ``mbrc_fix``
(sign-off's frozen check against its final DEF), the M7 bands stay open
(the floorplan check) and the supply straps stand where they stand in
``mbrc_fix``.  A chip floorplanned with ``mbrc_fix`` therefore takes
``mbrc_eco1_fix`` in its place.

``make eco-final`` writes its GDS and DEF into ``build/eco1/flow/final/``,
and ``make eco-views`` writes its views into ``build/eco1/views/``, with the
file names of `Views`_.

.. list-table::
   :header-rows: 1

   * - Figure (run r50)
     - ``mbrc_fix``
     - ``mbrc_eco1_fix``
   * - Placed cells
     - 37,215
     - 37,520
   * - SLVT share
     - 8.3%
     - 7.1%
   * - Scan chains 0 to 7, 8, 9 to 12
     - 763 or 764, 564, 23
     - 763 or 764, 568, 23
   * - ``core_clk`` insertion and setup skew at SS
     - 261.2 ps, 51.6 ps
     - 270.4 ps, 66.9 ps
   * - ``core_clk`` insertion at FF
     - 157.0 ps
     - 163.3 ps
   * - ``axi_clk`` sinks, insertion at FF
     - 567, 143.0 ps
     - 571, 138.9 ps
   * - ``axi_clk`` mean against ``core_clk``'s, SS and FF
     - 0.6 ps after, 2.5 ps before
     - 4.1 ps before, 6.1 ps before
   * - Lane clocks' insertion at SS, at most
     - 85.0 ps
     - 99.9 ps
   * - Gray buses, worst delay and spread at SS
     - 397.2 ps, 95.9 ps
     - 393.3 ps, 85.0 ps
   * - Worst setup slack at SS, worst hold slack at FF (``func``)
     - +24.7 ps, +12.4 ps
     - +31.0 ps, +13.2 ps
   * - Power on the sustained workload at SS, of which leakage
     - 69.83 mW, 1.57 mW
     - 69.90 mW, 1.58 mW
   * - Worst static drop at SS
     - 13.5 mV (2.15%), VDD at lane 1's register file
     - 13.5 mV (2.15%), VDD at lane 1's register file

A full scan load takes 7.64 us at 100 MHz.

1.1 GHz grade (mbrc_1100mhz_fix)
--------------------------------

The 1.1 GHz grade is release 1.1's function laid out for lanes of
2.2 GS/s: ``core_clk`` at 0.909 ns, ``axi_clk`` at 1.818 ns (still
``core_clk`` divided by two with aligned rising edges) and ``rx_clk0`` to
``rx_clk3`` at 3.636 ns.  Its ports, registers, latency in cycles and
behaviour are those of ``mbrc_eco1_fix``.  Its pin shapes and places, pin
order and outline equal those of ``mbrc_eco1_fix`` (sign-off's frozen check
against its final DEF), and the M7 bands stay open (the floorplan check),
so your chip can place either grade in the same slot.  A chip that changes
grades must time the block with the grade's views.  The port budgets in
nanoseconds and the port environment are those of this document.

``make grade-final`` writes the grade's GDS and DEF into
``build/g1100/flow/final/``, and ``make grade-views`` writes its views into
``build/g1100/views/``, with the file names of `Views`_.  Its constraints
are the same files read with ``MBRC_CORE_PERIOD`` set to 909, and its
constraint views carry the grade's periods.

.. list-table::
   :header-rows: 1

   * - Figure (run r50)
     - ``mbrc_eco1_fix``
     - ``mbrc_1100mhz_fix``
   * - Placed cells
     - 37,520
     - 37,795
   * - SLVT share
     - 7.1%
     - 9.5%
   * - Scan chains 0 to 7, 8, 9 to 12
     - 763 or 764, 568, 23
     - 763 or 764, 568, 23
   * - ``core_clk`` insertion and setup skew at SS
     - 270.4 ps, 66.9 ps
     - 251.6 ps, 49.1 ps
   * - ``core_clk`` insertion at FF
     - 163.3 ps
     - 152.4 ps
   * - ``axi_clk`` mean against ``core_clk``'s, SS and FF
     - 4.1 ps before, 6.1 ps before
     - 7.8 ps after, 0.6 ps after
   * - Lane clocks' insertion at SS, at most
     - 99.9 ps
     - 88.7 ps
   * - Gray buses, worst delay and spread at SS
     - 393.3 ps, 85.0 ps
     - 406.4 ps, 86.1 ps
   * - Worst setup slack at SS, worst hold slack at FF (``func``)
     - +31.0 ps, +13.2 ps
     - +16.2 ps, +12.7 ps
   * - Power on the sustained workload at SS, of which leakage
     - 69.90 mW, 1.58 mW
     - 76.69 mW, 1.64 mW
   * - Worst static drop at SS
     - 13.5 mV (2.15%), VDD at lane 1's register file
     - 14.9 mV (2.36%), VDD at lane 3's register file

The macro power assumed for the grade's IR drop is the specification's
scaled by 1.1 (3.3 mW per 128x64, 6.6 mW per 64x256 and 1.65 mW per 32x46).
The block takes 2.36% of the 2.5% that the specification allows, which
leaves 0.14% (0.9 mV at 0.63 V) for your grid from the supply to the straps.
A full scan load takes 7.64 us at 100 MHz.

Compact derivative (mbrc_compact_fix)
-------------------------------------

The compact derivative is release 1.1's function at the 1.0 GHz clocks in
the four-channel part's slot of 146.61 x 97.74 um (2,715 sites by 362 rows,
14,329.7 um\ :sup:`2`).  Its ports, registers, latency in cycles,
behaviour and port budgets are those of ``mbrc_eco1_fix``, and the order of
the pins along each edge is that of ``mbrc_eco1_fix`` (sign-off's frozen
check against its final DEF), so your buses keep their order.  The outline,
the pin places, the bands and the supply straps are new, and your floorplan
must take them from the derivative's LEF.

``make compact-final`` writes the GDS and DEF into
``build/compact/flow/final/``, and ``make compact-views`` writes the views
into ``build/compact/views/``, with the file names of `Views`_.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins and place
   * - West
     - each lane's 44 pins, two M4 tracks (0.096 um) apart, in the gap above
       its register file: lane 0 from 91.93 to 96.06 um, lane 1 from 67.83
       to 71.96 um, lane 2 from 43.74 to 47.87 um, lane 3 from 18.54 to
       22.67 um
   * - North
     - 133 pins on M5, 0.288 um apart, from 45.08 to 83.10 um
   * - East
     - as in ``mbrc_fix``, each half of ``out_data`` over 80% of its half
   * - South
     - 29 pins on M5, 0.864 um apart, ``core_clk`` at 73.31 um

The reserved M7 bands lie over the block's macro columns:

.. list-table::
   :header-rows: 1

   * - Band
     - x (um)
   * - 1
     - 2.632 to 18.922
   * - 2
     - 22.082 to 38.372
   * - 3
     - 95.852 to 112.142

Your buses on M7 therefore cross over the register files, the delay RAMs
and the coefficient RAMs, 3 layers above their blocked layers (M1 to M4).
The block's M7 supply straps (13 of each net, 0.544 um wide) stand in
pairs between and beside the bands, and sign-off fed the grid at them.

.. list-table::
   :header-rows: 1

   * - Figure (run r50)
     - ``mbrc_eco1_fix``
     - ``mbrc_compact_fix``
   * - Outline
     - 173.34 x 115.56 um, 20,031.2 um\ :sup:`2`
     - 146.61 x 97.74 um, 14,329.7 um\ :sup:`2`
   * - Utilization (sign-off's measure)
     - 54.0%
     - 75.0%
   * - Placed cells, without fill, decap and tap cells
     - 37,520
     - 36,985, of which 385 are spare cells
   * - SLVT share
     - 7.1%
     - 7.3%
   * - Scan chains 0 to 7, 8, 9 to 12
     - 763 or 764, 568, 23
     - 763 or 764, 568, 23
   * - ``core_clk`` insertion and setup skew at SS
     - 270.4 ps, 66.9 ps
     - 256.2 ps, 52.3 ps
   * - ``core_clk`` insertion at FF
     - 163.3 ps
     - 153.5 ps
   * - ``axi_clk`` mean against ``core_clk``'s, SS and FF
     - 4.1 ps before, 6.1 ps before
     - 14.1 ps after, 5.9 ps after
   * - Lane clocks' insertion at SS, at most
     - 99.9 ps
     - 61.4 ps
   * - Gray buses, worst delay and spread at SS
     - 393.3 ps, 85.0 ps
     - 392.9 ps, 88.4 ps
   * - Worst setup slack at SS, worst hold slack at FF (``func``)
     - +31.0 ps, +13.2 ps
     - +26.7 ps, +13.6 ps
   * - Power on the sustained workload at SS, of which leakage
     - 69.90 mW, 1.58 mW
     - 69.76 mW, 1.58 mW
   * - Worst static drop at SS
     - 13.5 mV (2.15%), VDD at lane 1's register file
     - 11.9 mV (1.89%), VSS at lane 1's register file

The block takes 1.89% of the 2.5% that the specification allows, which
leaves 0.61% (3.8 mV at 0.63 V) for your grid from the supply to the straps.
Scan has 13 chains, and a full load takes 7.64 us at 100 MHz.

The derivative carries 35 groups of spare cells for later fixes, each with
a low and a high tie cell, two inverters, a NAND2, a NOR2, an AOI21, an
OAI21, a buffer and two ``DFFHQNx1`` flops, inputs tied and outputs open,
the flops off the chains and the clock trees.  No point of the rows is
farther than 13.1 um from a group (run r50).  ``make spares-report-compact``
lists each group's place and cells (``spare_<group>_<kind>``).

Trigger mask (mbrc_compact_eco2_fix)
------------------------------------

``mbrc_compact_eco2_fix`` is the compact derivative with ``CTRL.TRIG_MASK``
(bit 1 of offset 0x04), which keeps one copy of the block from taking
triggers from the shared trigger bus while its stream goes on
(:doc:`interface`, trigger mask).  Software that writes 0 to that bit runs
on every configuration, since the others read it as 0 and ignore writes to
it.

The mask is part of the synthesized logic, and the configuration is laid
out with the derivative's settings.  It keeps the derivative's abstract:
the ports, pin shapes and places, pin order and outline are those of
``mbrc_compact_fix`` (sign-off's frozen check against its final DEF), and
the M7 bands and supply straps are the derivative's (the floorplan check).
A chip floorplanned with ``mbrc_compact_fix`` therefore takes it in its
place.  Its cells, clock trees and wires are placed anew, so its masks are
not those of ``mbrc_compact_fix`` and your chip must time it with its own
views.  It carries the derivative's spare cell groups, and all 385 of its
spare cells are tied (``make spares-report-eco2``, run r50).

The mask register is a scan flop of the ``axi_clk`` domain on chain 8, which
holds 569 flops where the derivative's holds 568 (run r50), so take the
chain lengths from this configuration's own netlist view.  Cover the mask in
your test program with a register test (write and read back ``CTRL`` with
``WSTRB[0]`` set and cleared, pulse ``axi_rst_n`` with the mask set, read
other registers with the mask set) and triggers with the mask set and
cleared.

``make eco2-final`` writes the GDS and DEF into ``build/eco2/flow/final/``
and ``make eco2-views`` the views into ``build/eco2/views/``, with the file
names of `Views`_.

.. list-table::
   :header-rows: 1

   * - Figure (run r50)
     - ``mbrc_compact_fix``
     - ``mbrc_compact_eco2_fix``
   * - Placed cells, without fill, decap and tap cells
     - 36,985
     - 37,496
   * - SLVT share
     - 7.3%
     - 5.8%
   * - Scan chains 0 to 7, 8, 9 to 12
     - 763 or 764, 568, 23
     - 763 or 764, 569, 23
   * - ``core_clk`` insertion and setup skew at SS
     - 256.2 ps, 52.3 ps
     - 252.8 ps, 56.1 ps
   * - ``core_clk`` insertion at FF
     - 153.5 ps
     - 150.7 ps
   * - ``axi_clk`` sinks, insertion at FF
     - 571, 154.3 ps
     - 572, 142.0 ps
   * - ``axi_clk`` mean against ``core_clk``'s, SS and FF
     - 14.1 ps after, 5.9 ps after
     - 1.8 ps before, 4.0 ps before
   * - Lane clocks' insertion at SS, at most
     - 61.4 ps
     - 79.5 ps
   * - Gray buses, worst delay and spread at SS
     - 392.9 ps, 88.4 ps
     - 388.0 ps, 98.0 ps
   * - Worst setup slack at SS, worst hold slack at FF (``func``)
     - +26.7 ps, +13.6 ps
     - +25.8 ps, +11.6 ps
   * - Power on the sustained workload at SS, of which leakage
     - 69.76 mW, 1.58 mW
     - 69.60 mW, 1.54 mW
   * - Worst static drop at SS
     - 11.9 mV (1.89%), VSS at lane 1's register file
     - 11.9 mV (1.89%), VSS at lane 1's register file

Low-power revision (mbrc_lp_fix)
--------------------------------

The low-power revision ``mbrc_lp_fix`` has release 1.1's function, bit for
bit at the ports, and draws 51.38 mW on the sustained workload at SS
where ``mbrc_eco1_fix`` draws 69.90 mW (run r50).  What changes for
the chip:

* Power.  Each register file's read clock and each delay RAM's clock run
  only in the cycles that access the macro, through a clock gate inside the
  memory's wrapper.  The macros draw 42.82 mW against 61.08 mW (30.00 mW of
  it the specification's assumed macro power), the clock tree 1.61 mW, flops
  4.30 mW, combinational cells 2.65 mW and leakage 1.56 mW.  The static drop
  is 6.9 mV (1.09%), VDD at lane 3's register file.  The saving rests on the
  kit's macro views, which charge the clock pins' energy on every edge.  A
  memory whose view charges only accessed cycles would save about 0.1 mW
  from the gates (:doc:`plan`, low-power revision).  The figure holds for
  the bench's sustained workload, which streams for 30% of its length.
  ``mbrc_lp_fix`` has not been measured over the unbroken stream of the
  workload run (10,700 to 14,650 ns).  Release 1.5 drew 71.76 mW there
  (run r43), so budget for about that if your channel streams without a
  break.
* Nothing at the pins.  The outline, the ports, every pin shape and place,
  the M7 bands and the supply pins are those of ``mbrc_eco1_fix``
  (sign-off's frozen check against its final DEF, and the floorplan check),
  so a chip floorplanned with ``mbrc_eco1_fix`` takes the revision in its
  place.  The register map, reset values, latency (20 cycles), throughput
  and port timing budgets are those of ``mbrc_eco1_fix``.
* Clocks.  The ten macro clock pins are balanced with the ``core_clk``
  registers.  The eight gated ones lie from 1.9 ps before to 30.4 ps after
  the register mean at SS.  ``core_clk`` insertion is 260.7 ps and its setup
  skew 57.5 ps at SS, and ``axi_clk``'s mean lies 5.0 ps after
  ``core_clk``'s.  No new clock, mode or timing exception.
* Scan.  ``scan_en`` holds every gate open, so in shift the macros are
  clocked on every edge.  The gates are not scan elements.  The 13 chains
  are stitched by location, each in one clock domain: chains 0 to 7 of 763
  or 764 flops, chain 8 of 568 and chains 9 to 12 of 23.  A full load takes
  7.64 us at 100 MHz.  In capture the gates follow the memories' enables, so
  a pattern generator that models the memories must model each gate as the
  memory's clock AND its enable.
* Views.  ``make lp-views`` writes the views into ``build/lp/views/`` and
  ``make lp-final`` the GDS and DEF into ``build/lp/flow/final/``, with the
  file names of `Views`_.

Second low-power revision (mbrc_lp2_fix)
----------------------------------------

The second low-power revision ``mbrc_lp2_fix`` has release 1.1's function,
bit for bit at the ports, for a channel that streams without a break.
What changes for the chip:

* Power.  At SS over the workload run's unbroken stream (10,700 to
  14,650 ns) the revision draws 62.18 mW (run r50).  The acquisition ASIC's
  budget of 60.0 mW per copy is therefore not met while streaming, and sign-off
  lists the miss as open (``signoff/pending``).  Budget 62.2 mW per copy for
  a channel that streams without a break.  The macros draw 41.78 mW of it
  (30.00 mW the specification's assumed macro power), flops 9.35 mW,
  combinational cells 8.24 mW, the clock tree 2.81 mW and leakage 1.47 mW.
  Each pipe reads a coefficient word only when a band's phase index changes,
  each delay line reads its RAM once per slot, and a slot at delay 0 or 1
  reads it not at all.  These savings rest on the kit's macro views, which
  charge the clock pins' energy on every edge.  They come from reads that
  are no longer made, so a memory whose view charges only accessed cycles
  would show them too, in the measure of its read energy.  The static drop
  while streaming is 8.3 mV (1.32%), VDD at lane 0's register file.
  ``mbrc_eco1_fix`` and ``mbrc_lp_fix`` have not been measured over the
  same window (releases 1.1 and 1.5 drew 82.39 and 71.76 mW, run r43), nor
  has the revision over the whole workload run (release 1.6 drew 45.13 mW,
  run r48).
* Nothing at the pins.  The outline, the ports, every pin shape and place,
  the M7 bands and the supply pins are those of ``mbrc_eco1_fix``
  (sign-off's frozen check against its final DEF, and the floorplan check),
  so a chip floorplanned with ``mbrc_eco1_fix`` takes the revision in its
  place.  The register map, reset values, latency (20 cycles), throughput
  and port timing budgets are those of ``mbrc_eco1_fix``.  A coefficient
  write over AXI is seen by the stream exactly as in ``mbrc_eco1_fix``.
* Clocks.  ``core_clk`` insertion is 276.9 ps and its setup skew 62.2 ps
  at SS, with the ten gated macro clock pins from 4.1 to 32.4 ps after the
  register mean, and ``axi_clk``'s mean lies 3.5 ps before ``core_clk``'s.
  The four held-word clock gates sit on the core clock beside the pipes'
  datapath gates.  No new clock, mode or timing exception.
* Scan.  ``scan_en`` holds every gate open.  The 13 chains are stitched by
  location: chains 0 to 7 of 848 or 849 flops, chain 8 of 568 and chains 9
  to 12 of 23.  A full load takes 8.49 us at 100 MHz.
* Views.  ``make lp2-views`` writes the views into ``build/lp2/views/``
  and ``make lp2-final`` the GDS and DEF into ``build/lp2/flow/final/``,
  with the file names of `Views`_.

Views
-----

``make final`` builds the routed block and writes its GDS and DEF into
``build/flow/final/``.  ``make views`` runs it first and then writes the
abstract, timing, constraint, netlist and parasitic views into
``build/views/``, each from the final routed database.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``build/flow/final/mbrc.gds``
     - layout of the block.  The SRAM macros have no layout in the kit and
       stay as references to their cells, so your merge must supply them or
       keep them as black boxes.
   * - DEF
     - ``build/flow/final/mbrc.def``
     - the routed block
   * - LEF
     - ``build/views/mbrc.lef``
     - abstract with the signal and supply pins and the block's shapes as
       obstructions.  The routing obstructions over the reserved M7 bands are
       taken off before it is written, so the bands stay open.
   * - Liberty, SS
     - ``build/views/mbrc_slow.lib``
     - timing model at 0.63 V and 100 C, for setup
   * - Liberty, FF
     - ``build/views/mbrc_fast.lib``
     - timing model at 0.77 V and 0 C, for hold
   * - SDC
     - ``build/views/mbrc_func.sdc``, ``build/views/mbrc_shift.sdc``
     - the block's constraints for each mode, with the port budgets resolved
       against the mean clock arrival of the routed trees
   * - Netlist
     - ``build/views/mbrc.v``
     - Verilog of the routed block with its scan chains, without the tap and
       fill cells
   * - SPEF
     - ``build/views/mbrc.spef``
     - parasitics extracted from the routed block

Every text view (LEF, Liberty, SDC, netlist and SPEF) begins with a comment
line that names the commit and the make target it was built from, such as
``# built from commit 92230eb by make views``.  A commit that ends in
``-dirty`` means that the checkout held uncommitted changes, and such a
view cannot be traced to a commit.

The Liberty models are written without the port driving cells, because a
driver would be counted into every arc and your own drivers take its place.
Their setup and hold arcs already hold the block's 5% derates, but their
clock-to-output arcs do not, so time the block at the top with the same 5%
late and early derates on cells and nets that the block uses.  Without them
the model gives ``out_valid``'s latest output at SS as 468.3 ps after
``core_clk``, against 491.8 ps in the flat block (run r50, ``make
views-check``).  The reset inputs appear in the models as setup and hold
arcs against their clocks.  The 800 ps bound from each reset pin to its
catch flops is in the block's SDC only.

``make views-check`` tests the views against the block they describe.  It
places the LEF and each Liberty model in a small test top, times it at its
corner and compares the result with the flat routed block, read from the
netlist and the SPEF.  It also checks that the LEF leaves the three M7 bands
open and puts every pin on its planned edge and layer.  The check fails if
any part fails or cannot run.

Pins and environment
--------------------

Data enters on the west and leaves on the east.  The edges are as follows,
with positions measured from the block's lower-left corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - West
     - M4
     - the four lanes (``lane<k>_*``, ``rx_clk<k>``, ``rx_rst_n<k>``), lane 0
       at the top, each lane over the middle 70% of its quarter of the edge
   * - North
     - M5
     - ``trig_*``, ``s_axi_*``, ``axi_clk`` and ``axi_rst_n``, from 58.16 to
       115.18 um
   * - East
     - M4
     - ``out_valid`` at the middle, ``out_data[31:0]`` on the upper half and
       ``out_data[63:32]`` on the lower half
   * - South
     - M5
     - ``core_clk`` at the middle (86.67 um), with ``core_rst_n``,
       ``scan_en``, ``scan_in`` and ``scan_out`` around it

The constraints time every input, clocks included, as driven by a
``BUFx4_ASAP7_75t_R``, and every output as driving 5 fF.  If your drivers
are weaker or your loads larger, time the block again with them.  The
budgets that your side must meet are these.

.. list-table::
   :header-rows: 1

   * - Ports
     - Your side's delay, max / min
     - Counted from
   * - ``lane<k>_*``
     - 1.6 / 0.4 ns (input)
     - ``rx_clk<k>`` at the block's pin
   * - ``trig_*``
     - 0.5 / 0 ns (input)
     - ``core_clk`` at the block's registers
   * - ``s_axi_*``
     - 1.0 / 0 ns (input and output)
     - ``axi_clk`` at the block's registers
   * - ``out_*``
     - 0.45 / 0 ns (output)
     - ``core_clk`` at the block's registers
   * - ``scan_in``, ``scan_out``
     - 2.0 / 0 ns in shift (a fifth of the period)
     - the chain's clock at the block's registers

The ports other than the lanes count from the mean clock arrival at the
block's registers, which is given for each clock in `Insertion delay`_.  The
lanes are source-synchronous, and their window counts from the lane clock at
the pin, so route each lane's data with its clock.  In shift mode the lanes
count from the mean arrival like the other ports.  The reset ports are
asynchronous and need no timing from your side.  Inside the block each is
bounded to 800 ps from the pin to its catch flops.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - What your chip provides
   * - ``core_clk``
     - 1.0 GHz
     - the chip clock generator's output, into the middle of the south edge
   * - ``axi_clk``
     - 500 MHz
     - ``core_clk`` divided by two in the same generator, rising edges
       aligned with those of ``core_clk`` at the block's pins
   * - ``rx_clk0`` to ``rx_clk3``
     - 250 MHz
     - each lane PHY's recovered clock, asynchronous in phase and
       frequency-locked to the core clock's reference

The lane clocks must keep the average word rate of each lane at a quarter of
``core_clk``.  A lane that runs faster on average overflows its buffer, which
stops the stream and shows in the status.  A lane clock may stop, and its lane
then stays not ready.

The offset between the lanes must stay at most *P* - 14 lane cycles, where
*P* is the marker interval in words (18 lane cycles at the least interval of
32).  A larger offset can align the lanes on different markers with no
event (see :doc:`interface`).

Insertion delay
~~~~~~~~~~~~~~~

The table gives each clock's delay from its pin, from the project's clock
report (``make clock-report``) on the routed layout of run r50.  The
insertion delay is the latest late arrival at a register or macro clock pin,
and the mean is the mean arrival over the flops.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, SS (ps)
     - Mean, SS (ps)
     - Insertion, FF (ps)
     - Mean, FF (ps)
   * - ``core_clk``
     - 261.2
     - 220.6
     - 157.0
     - 133.5
   * - ``axi_clk``
     - 239.8
     - 221.2
     - 143.0
     - 131.0
   * - ``rx_clk0``
     - 85.0
     - 57.2
     - 47.9
     - 33.8
   * - ``rx_clk1``
     - 68.4
     - 52.1
     - 34.5
     - 28.1
   * - ``rx_clk2``
     - 66.9
     - 51.9
     - 34.1
     - 29.2
   * - ``rx_clk3``
     - 66.6
     - 49.7
     - 34.3
     - 27.8

Every tree must stay within 350 ps of insertion delay and 80 ps of skew at
SS.  The setup skew of ``core_clk``, with derates and common-path credit, is
51.6 ps at SS and 30.3 ps at FF.  Sign-off measures the mean ``core_clk``
arrival as 221.1 ps at SS and 134.2 ps at FF (run r50), within 0.7 ps of the
clock report.

The Liberty views carry these latencies in their arcs, and your timing sees
them without further settings.  To balance your tree, treat the block's
``core_clk`` and ``axi_clk`` pins as sinks whose own insertion delay is the
mean arrival of the table, because the port budgets count from that mean.
The lane clocks need no balancing against your tree, since the lane budgets
count from ``rx_clk<k>`` at the pin.

Aligning axi_clk with core_clk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inside the block ``axi_clk`` and ``core_clk`` are timed together, without
synchronizers.  The block's timing therefore takes their rising edges as
aligned at the pins.  The rising edges of ``axi_clk`` at its pin must be
aligned with those of ``core_clk`` at the ``core_clk`` pin.  Deliver
``axi_clk`` from the generator's divider on a clock net of its own.

The clock tree delays ``axi_clk`` at its root until its mean arrival at SS
lies less than 12.5 ps before that of ``core_clk``, and the clock report
holds the two means within 25 ps of each other.  In run r50 the mean of
``axi_clk`` lies 0.6 ps after that of ``core_clk`` at SS and
2.5 ps before it at FF.

If your clock network leaves an offset between the two at the pins, the block
must be timed again with that offset, because the Liberty views do not show
the paths between the two clocks.

M7 reservation
--------------

A third of the M7 tracks is kept for your timebase and trigger buses.  It is
three vertical bands over the full height of the block, each a ninth of its
width (19.26 um, about 300 tracks), and the LEF leaves them open.

.. list-table::
   :header-rows: 1

   * - Band
     - x (um)
   * - 1
     - 24.090 to 43.350
   * - 2
     - 121.503 to 140.763
   * - 3
     - 147.421 to 166.681

The block routes no signal in the bands, and nothing above M7.  Its M7
supply straps stand on both sides of every band, so keep your bus wires
within the band edges.  No band lies over a macro.

Power
-----

Supply pins
~~~~~~~~~~~

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal and
0.63 V at the slow corner.  Its supply pins are 15 pairs of M7 straps, each
0.544 um wide and over the full height of the block.  They stand in the four
stretches between and beside the reserved bands.

.. list-table::
   :header-rows: 1

   * - Stretch
     - x (um)
     - Strap pairs
   * - West of band 1
     - 0 to 24.090
     - 3
   * - Band 1 to band 2
     - 43.350 to 121.503
     - 8
   * - Band 2 to band 3
     - 140.763 to 147.421
     - 2
   * - East of band 3
     - 166.681 to 173.340
     - 2

Connect all 15 pairs to your grid, and feed each region between the bands
from the straps on both of its sides.

IR drop
~~~~~~~

The sign-off's static IR analysis feeds each net at the block's M7 pins.  It
takes the cells' currents from the sustained workload and the macros at the
powers that the specification assumes for them, which are 30 mW in all.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Assumed power each
   * - ``fakeram7_128x64``
     - 4
     - 3 mW
   * - ``fakeram7_64x256``
     - 2
     - 6 mW
   * - ``fakeregfile_32x46``
     - 4
     - 1.5 mW

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst static drop at SS (run r50)
     - Share of 0.63 V
     - Worst point
   * - ``VDD``
     - 13.5 mV
     - 2.15%
     - lane 1's register file, at (20.1, 73.3) um
   * - ``VSS``
     - 12.3 mV
     - 1.95%
     - lane 0's register file, at (20.1, 100.7) um

The specification allows a static drop of 2.5% per rail at SS (15.75 mV at
0.63 V).  The drop of your grid up to the block's M7 pins adds to the
block's own, so the two levels share that limit.  The block takes 2.15% of
it, which leaves 0.35% (2.2 mV at 0.63 V) for your grid from the supply to
the straps.  Because the figures rest on the assumed macro
powers, they are estimates.

Power on the sustained workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's power check ran on the final netlist with the activity of the
sustained workload, in the functional mode at SS (run r50).

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
     - Basis
   * - Macros
     - 61.08
     - estimate
   * - Clock tree
     - 1.68
     - workload activity
   * - Registers
     - 4.30
     - workload activity
   * - Logic
     - 2.77
     - workload activity
   * - Total
     - 69.83
     - estimate, because it includes the macros

The four parts add up to the total.  Leakage is 1.57 mW and is contained
in them.  The macro figure is what the macros' typical-only Liberty views
and the assumed macro powers give, which makes it an estimate.  Glitch
power is not included, because the activity comes from a simulation without
cell delays.

Resets
------

Each clock domain has its own active-low reset (``core_rst_n``,
``axi_rst_n``, ``rx_rst_n0`` to ``rx_rst_n3``).  A reset input is caught
asynchronously, so a pulse of any width counts, even one shorter than a cycle
of the domain's clock.  Hold ``axi_rst_n`` low until the 4th rising edge of
``axi_clk`` after it falls (interface, Resets).  The catch then passes through two flops of the
domain's clock before any logic uses it.  The logic therefore acts on a reset
no later than the 4th rising edge of the domain's clock after the input falls,
and leaves it on the 4th or 5th edge after the input rises.  That clock must
run for a reset to act and to end.  While a domain is in reset its ports
accept no transfer, so the AXI ready and valid outputs are 0, ``out_valid``
is 0 and lane words are not written.

You can assert and release each reset at any time and in any order.  At
power-up, hold every reset low until its clock runs, then release them.
Software then writes the configuration and the coefficients and sets
``CTRL.ENABLE``, and the block searches for the lane markers and starts
streaming.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What you see
   * - ``core_rst_n``
     - The stream stops and restarts by itself with the configuration kept.
   * - ``axi_rst_n``
     - The configuration returns to its reset values, and the stream stays
       stopped until software sets ``ENABLE`` again.  The AXI ready outputs
       rise within 6 ``axi_clk`` cycles after the input rises.
   * - ``rx_rst_n<k>``
     - Lane *k* is flushed and the block realigns on its own.  Words in the
       first 4 ``rx_clk<k>`` cycles after the reset ends may be dropped.

The full effect of each reset is specified in :doc:`interface`.

Scan
----

The block has 13 scan chains, each within one clock domain.  Chain *i*
shifts in on ``scan_in[i]`` and out on ``scan_out[i]``.  The lengths are
those of the chains stitched in the layout of run r50.  Each configuration
has its own lengths, which its section gives.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock port
     - Ports
     - Flops per chain
   * - 0 to 7
     - ``core_clk``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 763, 764, 763, 764, 764, 763, 764, 764
   * - 8
     - ``axi_clk``
     - ``scan_in[8]``, ``scan_out[8]``
     - 564
   * - 9 to 12
     - ``rx_clk0`` to ``rx_clk3``
     - ``scan_in[12:9]``, ``scan_out[12:9]``
     - 23 each

In shift mode ``scan_en`` is 1 and every clock port carries the 100 MHz
scan clock, so your test logic must switch all six clock ports to it.  The
longest chain holds 764 flops, and a full load takes 764 shift cycles, or
7.64 us.  In functional operation ``scan_en`` must be 0.  ``scan_en`` is
static in each mode and is not timed as a signal.  The block is timed in
the functional mode and in shift, and in no other test mode.

The chains are inserted in the layout, and in the RTL ``scan_out`` is tied
low.  Simulate scan with the netlist view.  The asynchronously cleared
catch flops of the reset synchronizers have no scan twin and are on no
chain.

Gray pointer crossings
----------------------

Each lane crosses between its lane clock and ``core_clk`` on two Gray pointer
buses of 6 bits.  The write pointer goes from ``rx_clk<k>`` to ``core_clk``
and the read pointer back.  Every bus must reach its first synchronizer flop
within 800 ps of its launch, with a spread of at most 200 ps between its
earliest and latest bit.  The project's Gray report (``make gray-report``) on
the routed layout of run r50 gives the following worst delay and spread of
each bus, in picoseconds.

.. list-table::
   :header-rows: 1

   * - Bus
     - Delay, SS
     - Spread, SS
     - Delay, FF
     - Spread, FF
     - Result
   * - Lane 0 read
     - 369.8
     - 95.9
     - 205.8
     - 44.7
     - PASS
   * - Lane 0 write
     - 194.6
     - 43.5
     - 98.3
     - 19.0
     - PASS
   * - Lane 1 read
     - 385.5
     - 92.9
     - 210.9
     - 41.4
     - PASS
   * - Lane 1 write
     - 187.9
     - 39.8
     - 91.4
     - 17.2
     - PASS
   * - Lane 2 read
     - 397.2
     - 92.5
     - 216.1
     - 42.5
     - PASS
   * - Lane 2 write
     - 189.4
     - 43.6
     - 93.2
     - 18.2
     - PASS
   * - Lane 3 read
     - 381.1
     - 72.6
     - 209.8
     - 35.5
     - PASS
   * - Lane 3 write
     - 185.4
     - 40.4
     - 91.0
     - 17.0
     - PASS

``make gray-report`` writes the per-bit report, with the launching register
and the synchronizer of each bus, into ``build/scripts/gray_report.txt``.

Estimates from the macro views
------------------------------

The kit gives the SRAM macros a typical timing view only, with no slow or
fast corner.  The block is timed with a 10% derate on the macros and 5% on
cells and nets to cover this.  The figures below rest on those views and are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - What rests on the typical view
   * - Timing through a macro
     - every path that starts or ends at a macro pin, and every arc of the
       block's Liberty views that passes through a macro
   * - Hold at the macro pins
     - the 50 ps hold of the typical view, 55 ps with the derate, which delay
       cells at the data pins meet
   * - Macro power
     - the 61.08 mW of the workload's power (run r50) and the macro
       currents behind the IR drop

Two copies
----------

Both copies use the same views.  Each gets its own four lanes and lane
clocks from its channel's PHYs, its own resets and its own AXI4-Lite
address range.  Both identify themselves with the same ``ID`` value, so your
address map tells them apart.  ``core_clk`` and ``axi_clk`` come from the one
generator.  If you place a copy mirrored, its pin sides and its M7 bands are
mirrored with it, so check that your bus tracks meet the bands of both copies.
