Mantova-BRC integration notes
=============================

Mantova-BRC (``mbrc``) is the band recombiner of the acquisition ASIC.  It
takes four lanes of two complex 10-bit samples each from one input channel's
digitizers, and gives a 64-bit stream of corrected bands at 1.0 GHz to the
synthesis filter.  The chip carries two copies, one per input channel.  Each
copy is a hard macro of 173.34 x 115.56 um (run r02, derived in
:doc:`plan`), built flat with ten SRAM macros inside, on one supply.

These notes tell you what you get with the block and what your chip must
provide.  The behaviour at the ports is specified in :doc:`interface`.  The
clock, power, IR, scan and Gray figures come from run r15, the release run
of release 1.0 (commit 174d91f).  Release 1.1 (commit 0cf4df8, run r19)
differs from it only as `Release 1.1`_ lists, the 1.1 GHz grade of
release 1.2 as `1.1 GHz grade (release 1.2)`_ lists, the compact
derivative of release 1.3 as `Compact derivative (release 1.3)`_ lists,
its fix of release 1.4 as `Trigger mask fix of the derivative (release
1.4)`_ lists, the low-power revision as `Low-power revision (release
1.5)`_ lists, and the second low-power revision as `Second low-power
revision (release 1.6)`_ lists.

Release 1.1
-----------

Release 1.1 adds the ``MUTE`` register at offset 0x14, which zeroes the
samples of any set of bands at the output while their tags, order and
``out_valid`` run on (:doc:`interface`, band mute).  It was made as a
functional ECO on the routed database of release 1.0: 109 cells were added
in free sites, no 1.0 cell was moved, removed or resized, and 271 nets were
routed again.  The pins, their order and the outline are those of 1.0
(sign-off's frozen check), the M7 bands stay open (the floorplan check),
and the ECO script leaves the supply wires alone, so a chip floorplanned
with 1.0 takes 1.1 in its place.

``make eco-final`` writes the GDS and DEF of release 1.1 into
``build/eco1/final/``, and ``make eco-views`` writes its views into
``build/eco1/views/``, with the same file names as those of release 1.0
below.  Their first line names the commit and the make target that built them.

The figures of release 1.1 (run r19) equal those of this document but for
the following.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r15)
     - Release 1.1 (r19)
   * - Placed cells
     - 37,300
     - 37,409
   * - Scan chain 8 (``axi_clk``)
     - 563 flops
     - 567 flops
   * - ``axi_clk`` sinks, insertion at FF
     - 566, 140.7 ps
     - 570, 141.7 ps
   * - ``axi_clk`` mean after ``core_clk``, SS and FF
     - 10.4 ps, 1.0 ps
     - 10.5 ps, 1.1 ps
   * - ``core_clk`` setup skew at SS
     - 56.6 ps
     - 56.7 ps
   * - Power on the sustained workload, SS (run r21)
     - 69.76 mW
     - 69.78 mW

Setup and hold slack in both modes, the ``core_clk`` and lane clock
insertion delays, the Gray pointer figures, the SLVT share and the static
drop are the same to 0.1 ps and 0.01%.

1.1 GHz grade (release 1.2)
---------------------------

The 1.1 GHz grade is release 1.1's function laid out anew for lanes of
2.2 GS/s: ``core_clk`` at 0.909 ns, ``axi_clk`` at 1.818 ns (still
``core_clk`` divided by two with aligned rising edges) and ``rx_clk0`` to
``rx_clk3`` at 3.636 ns.  Its ports, registers, latency in cycles and
behaviour are those of release 1.1.  Its pin shapes and places, pin order
and outline equal release 1.1's (sign-off's frozen check against 1.1's
final DEF), and the M7 bands stay open (the floorplan check), so your chip
can place either grade in the same slot.  Its cells, macros, clock trees
and supply wires were placed anew, so its timing views, parasitics and
netlist differ from 1.1's, and a chip that changes grades must time the
block with the grade's views.  The port budgets in nanoseconds and the
port environment are those of this document.

``make grade-final`` writes the grade's GDS and DEF into
``build/g1100/flow/final/``, and ``make grade-views`` writes its views into
``build/g1100/views/``, with the same file names as those of release 1.0
below.  Its constraints are the same files read with ``MBRC_CORE_PERIOD``
set to 909, and its constraint views carry the grade's periods.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r19, r21)
     - 1.1 GHz grade (r24)
   * - Placed cells
     - 37,409
     - 37,843
   * - SLVT share
     - 7.7%
     - 8.7%
   * - Scan chains 0 to 7, 8, 9 to 12
     - 762 or 763, 567, 23
     - 762 or 763, 567, 23
   * - ``core_clk`` insertion and skew at SS
     - 256.6 ps, 56.7 ps
     - 266.0 ps, 68.0 ps
   * - ``core_clk`` insertion at FF
     - -
     - 158.6 ps
   * - ``axi_clk`` mean after ``core_clk``, SS and FF
     - 10.5 ps, 1.1 ps
     - 2.6 ps, -2.6 ps
   * - Lane clocks' insertion at SS, at most
     - 68.2 ps
     - 67.0 ps
   * - Gray buses, worst delay and spread at SS
     - 408.7 ps, 114.9 ps
     - 413.9 ps, 92.4 ps
   * - Power on the sustained workload at SS, of which leakage
     - 69.78 mW, 1.56 mW
     - 76.60 mW, 1.62 mW
   * - Worst static drop at SS, VDD
     - 13.5 mV (2.15%)
     - 14.8 mV (2.35%), at lane 1's register file

The macro power assumed for the grade's IR drop is the specification's
scaled by 1.1 (3.3 mW per 128x64, 6.6 mW per 64x256 and 1.65 mW per
32x46).  The block takes 2.35% of the 2.5% that the specification allows,
which leaves 0.15% (0.9 mV at 0.63 V) for your grid from the supply to the
straps.  A full scan load takes 7.63 us at 100 MHz, as in release 1.1.

Compact derivative (release 1.3)
--------------------------------

The compact derivative is release 1.1's function at the 1.0 GHz clocks in
the four-channel part's slot of 146.61 x 97.74 um (2,715 sites by 362 rows,
14,329.7 um\ :sup:`2`).  Its ports, registers, latency in cycles,
behaviour and port budgets are those of release 1.1, and the order of the
pins along each edge is 1.1's (sign-off's frozen check against 1.1's final
DEF), so your buses keep their order.  The outline, the pin places, the
bands and the supply straps are new, and your floorplan must take them from
the derivative's LEF, not from 1.1's.

``make compact-final`` writes the GDS and DEF into
``build/compact/flow/final/``, and ``make compact-views`` writes the views
into ``build/compact/views/``, with the same file names as release 1.0's.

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
     - as release 1.1, each half of ``out_data`` over 80% of its half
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

   * - Figure
     - Release 1.1 (r19, r21)
     - Compact derivative (r31)
   * - Outline
     - 173.34 x 115.56 um, 20,031.2 um\ :sup:`2`
     - 146.61 x 97.74 um, 14,329.7 um\ :sup:`2`
   * - Utilization by the die-size measure
     - 49.7%
     - 69.3% (run r27)
   * - Placed cells, without fill, decap and tap cells
     - 37,409
     - 36,554, of which 385 are spare cells
   * - SLVT share
     - 7.7%
     - 6.3%
   * - ``core_clk`` insertion and skew at SS
     - 256.6 ps, 56.7 ps
     - 254.8 ps, 56.0 ps
   * - ``core_clk`` insertion at FF
     - -
     - 151.9 ps
   * - ``axi_clk`` mean after ``core_clk``, SS and FF
     - 10.5 ps, 1.1 ps
     - 17.1 ps, 7.1 ps
   * - Lane clocks' insertion at SS, at most
     - 68.2 ps
     - 63.8 ps
   * - Gray buses, worst delay and spread at SS
     - 408.7 ps, 114.9 ps
     - 387.1 ps, 87.3 ps
   * - Power on the sustained workload at SS, of which leakage
     - 69.78 mW, 1.56 mW
     - 69.57 mW, 1.54 mW
   * - Worst static drop at SS
     - 13.5 mV (2.15%), VDD
     - 11.9 mV (1.89%), VSS at lane 1's register file

The block takes 1.89% of the 2.5% that the specification allows, which
leaves 0.61% (3.8 mV at 0.63 V) for your grid from the supply to the
straps.  Scan is as in release 1.1 (13 chains, a full load in 7.63 us at
100 MHz).

The derivative carries 35 groups of spare cells for metal-only fixes, each
with a low and a high tie cell, two inverters, a NAND2, a NOR2, an AOI21,
an OAI21, a buffer and two ``DFFHQNx1`` flops, inputs tied and outputs
open, the flops off the chains and the clock trees.  No point of the rows
is farther than 13.3 um from a group.  ``runs/spares_compact.txt`` gives
each group's place and cells (``spare_<group>_<kind>``).  A fix that uses
one connects its inputs in place of the tie nets and routes the changed
nets on metal only.

Trigger mask fix of the derivative (release 1.4)
------------------------------------------------

Release 1.4 is the compact derivative with ``CTRL.TRIG_MASK`` (bit 1 of
offset 0x04), which keeps one copy of the block from taking triggers from
the shared trigger bus while its stream goes on (:doc:`interface`, trigger
mask).  Software that writes 0 to that bit runs on every release, since
releases 1.0 to 1.3 read it as 0 and ignore writes to it.

The fix was made after hand-off, on metal only.  Every cell, its place and
orientation, the fill, the pins and the outline are release 1.3's, and so
are every shape on V4, M5, V5, M6, V6 and M7 (sign-off's frozen check
against 1.3's final DEF).  Only M1 to M4 and V1 to V3 change, so the base
masks and the upper metal masks of release 1.3 stay in use.  A chip
floorplanned with 1.3 takes 1.4 in its place: the LEF has 1.3's pins,
shapes and obstructions, with the supply pins' entries first (run r38).

The fix uses 12 spare cells in three groups and routes 27 nets again:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells in use
     - Cells left
   * - 17 (64.9, 48.9 um)
     - INV, NOR2, AOI21, OAI21, ``DFFHQNx1`` (the mask register)
     - tie cells, INV, NAND2, buffer, ``DFFHQNx1``
   * - 24 (64.0, 68.4 um)
     - NAND2, NOR2, AOI21, INV (the read-back)
     - tie cells, INV, OAI21, buffer, two ``DFFHQNx1``
   * - 30 (45.8, 88.1 um)
     - INV, NOR2, buffer (the trigger gate)
     - tie cells, INV, NAND2, AOI21, OAI21, two ``DFFHQNx1``

The other 32 groups are untouched, so 373 spare cells are left for a later
fix (``make spares-report-eco2`` lists them).  The mask register is a
non-scan flop on the ``axi_clk`` leaf ``clknet_leaf_10_axi_clk_root_out``,
which gives the ``axi_clk`` tree 571 sinks instead of 570.  It loads in
shift mode too, from the values that the chains hold, so your pattern
generator must model it as a non-scan flop clocked in shift, or take it as
unknown.  Cover the mask in your test program with a register test (write
and read back ``CTRL`` with ``WSTRB[0]`` set and cleared, pulse
``axi_rst_n`` with the mask set, read other registers with the mask set)
and triggers with the mask set and cleared.

``make eco2-final`` writes the GDS and DEF into ``build/eco2/final/`` and
``make eco2-views`` the views into ``build/eco2/views/``, with the same file
names as release 1.0's.  Its figures (runs r36 and r39) equal the derivative's
in the table above to 0.1 ps and 0.01%, but for the ``axi_clk`` mean after
``core_clk`` at SS, 17.2 ps.

Low-power revision (release 1.5)
--------------------------------

The low-power revision ``mbrc_lp`` has release 1.1's function, bit for bit
at the ports, and draws 51.47 mW on the sustained workload at SS where
release 1.1 draws 69.78 mW (run r41).  What changes for the chip:

* Power.  Each register file's read clock and each delay RAM's clock run
  only in the cycles that access the macro, through a clock gate inside the
  memory's wrapper.  The macros' power falls from 61.08 to 42.82 mW
  (30.00 mW of it the specification's assumed macro power), the other
  classes stay within 0.15 mW of 1.1's, and leakage stays 1.56 mW.  The
  static drop is 1.09% (6.9 mV at a register file) against 1.1's 2.15%.
  The saving rests on the kit's macro views, which charge the clock pins'
  energy on every edge; a memory whose view charges only accessed cycles
  would save about 0.1 mW from the gates.  The figure holds for the bench's
  sustained workload, which streams for 30% of its length; on unbroken
  streaming the revision is estimated at about 70 mW (:doc:`plan`,
  low-power revision; DR-46), so budget for that if your channel streams
  without a break.
* Nothing at the pins.  The outline, the ports, every pin shape and its
  order, the M7 bands and the supply pins are release 1.1's (sign-off's
  frozen check against 1.1's final DEF, and the floorplan check: the 405 pin
  shapes are equal), so a chip floorplanned with 1.1 takes the revision in
  its place.  The register map, reset values, latency (20 cycles),
  throughput and port timing budgets are 1.1's.
* Clocks.  The ten macro clock pins are balanced with the ``core_clk``
  registers: the eight gated ones lie from 7.7 ps before to 17.0 ps after
  the register mean at SS.  ``core_clk`` insertion is 259.1 ps and its skew
  62.1 ps at SS; ``axi_clk``'s mean is 5.5 ps after ``core_clk``'s.  No new
  clock, mode or timing exception.
* Scan.  ``scan_en`` holds every gate open, so in shift the macros are
  clocked on every edge as in 1.1.  The gates are not scan elements.  The 13
  chains are stitched anew by location, as in release 1.0, each in one clock
  domain: chains 0 to 7 of 762 or 763 flops, chain 8 of 567 and chains 9 to
  12 of 23 (run r41), so take the chain lengths from the revision's own
  views and reports.  In capture the gates follow the memories' enables, so a pattern
  generator that models the memories must model each gate as the memory's
  clock AND its enable.
* Views.  ``make lp-views`` writes the views into ``build/lp/views/`` and
  ``make lp-final`` the GDS and DEF into ``build/lp/flow/final/``, with the
  same file names as release 1.0's.

Second low-power revision (release 1.6)
---------------------------------------

The second low-power revision ``mbrc_lp2`` has release 1.1's function, bit
for bit at the ports, for a channel that streams without a break.  Run r48
(commit c389a92) gives its figures; what changes for the chip:

* Power.  At SS over the workload run's unbroken stream (10,700 to
  14,650 ns), the revision draws 62.67 mW, where release 1.1 draws
  82.39 mW and release 1.5 71.76 mW (run r43); over the whole workload run
  it draws 45.13 mW (1.1: 69.78 mW, 1.5: 51.47 mW).  The acquisition
  ASIC's budget of 60.0 mW per copy is therefore not met while streaming:
  budget 62.7 mW per copy for a channel that streams without a break.  The
  macros draw 42.46 mW of it (30.00 mW the specification's assumed macro
  power), flops 9.32 mW, combinational cells 8.15 mW, the clock tree
  2.74 mW and leakage 1.46 mW.  Each pipe reads a coefficient word only
  when a band's phase index changes (about 5% of cycles on the workload)
  and each delay line reads its RAM once per slot.  These savings
  (8.3 mW against release 1.5, runs r43 and r45) rest on the kit's macro
  views, which charge the clock pins' energy on every edge; they come from
  reads that are no longer made, so a memory whose view charges only
  accessed cycles would show them too, in the measure of its read energy.
  The static drop is 1.33% (8.3 mV) while streaming.
* Nothing at the pins.  The outline, the ports, every pin shape and its
  order, the M7 bands and the supply pins are release 1.1's (sign-off's
  frozen check against 1.1's final DEF, and the floorplan check), so a chip
  floorplanned with 1.1 takes the revision in its place.  The register
  map, reset values, latency (20 cycles), throughput and port timing
  budgets are 1.1's.  A coefficient write over AXI is seen by the stream
  exactly as in release 1.1.
* Clocks.  ``core_clk`` insertion is 263.8 ps and its skew 52.7 ps at SS,
  with the ten gated macro clock pins from 3.5 to 20.3 ps after the
  register mean; ``axi_clk``'s mean is 7.3 ps before ``core_clk``'s.  The
  four held-word clock gates sit on the core clock beside the pipes'
  datapath gates.  No new clock, mode or timing exception.
* Scan.  ``scan_en`` holds every gate open.  The 13 chains are stitched
  anew by location: chains 0 to 7 of 847 or 848 flops, chain 8 of 567 and
  chains 9 to 12 of 23; take the lengths from the revision's own views and
  reports.
* Views.  ``make lp2-views`` writes the views into ``build/lp2/views/``
  and ``make lp2-final`` the GDS and DEF into ``build/lp2/flow/final/``,
  with the same file names as release 1.0's.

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
line that names the commit it was built from, such as ``# built from commit
92230eb by make views``.  A commit that ends in ``-dirty`` means that the
checkout held uncommitted changes, and such a view cannot be traced to a
commit.

The Liberty models are written without the port driving cells, because a
driver would be counted into every arc and your own drivers take its place.
Their setup and hold arcs already hold the block's 5% derates, but their
clock-to-output arcs do not, so time the block at the top with the same 5%
late and early derates on cells and nets that the block uses.  Without
them ``out_valid`` leaves 419 ps after ``core_clk`` at SS in the model,
against 440 ps in the flat block (``runs/views_check.rst``).  The reset
inputs appear in the models as setup and hold arcs against their clocks;
the 800 ps bound from each reset pin to its catch flops is in the block's
SDC only.

``make views-check`` tests the views against the block they describe.  It
places the LEF and each Liberty model in a small test top, times it at its
corner and compares the result with the flat routed block, read from the
netlist and the SPEF.  It also checks that the LEF leaves the three M7 bands
open and puts every pin on its planned edge and layer.  The check fails if
any part fails or cannot run.  Its result is recorded in
``runs/views_check.rst``.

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
report (``make clock-report``) on the routed layout of run r15.  The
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
     - 256.6
     - 209.9
     - 154.1
     - 128.7
   * - ``axi_clk``
     - 241.6
     - 220.3
     - 140.7
     - 129.7
   * - ``rx_clk0``
     - 68.2
     - 62.1
     - 39.3
     - 35.8
   * - ``rx_clk1``
     - 67.1
     - 61.2
     - 38.5
     - 35.2
   * - ``rx_clk2``
     - 52.5
     - 47.7
     - 29.1
     - 26.6
   * - ``rx_clk3``
     - 59.6
     - 54.4
     - 32.6
     - 29.7

Every tree must stay within 350 ps of insertion delay and 80 ps of skew at
SS.  The setup skew of ``core_clk``, with derates and common-path credit, is
56.6 ps at SS and 30.6 ps at FF.  Sign-off measures the mean ``core_clk`` arrival as
210.3 ps at SS and 129.3 ps at FF (run r15), within 0.6 ps of the clock
report.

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
aligned with those of ``core_clk`` at the ``core_clk`` pin.  Deliver ``axi_clk`` from the generator's
divider on a clock net of its own.

The clock tree delays ``axi_clk`` at its root until its mean arrival at SS
lies less than 12.5 ps before that of ``core_clk``, and the clock report
holds the two means within 25 ps of each other.  In run r15 the mean of
``axi_clk`` lies 10.4 ps after that of ``core_clk`` at SS and 1.0 ps after it
at FF.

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
     - Worst static drop at SS (run r21)
     - Share of 0.63 V
     - Worst point
   * - ``VDD``
     - 13.5 mV
     - 2.15%
     - lane 3's register file, near the south-west corner
   * - ``VSS``
     - 12.3 mV
     - 1.96%
     - lane 3's register file, near the south-west corner

The specification allows a static drop of 2.5% per rail at SS (15.75 mV at
0.63 V).  The drop of your grid up to the block's M7 pins adds to the
block's own, so the two levels share that limit.  The block takes 2.15% of
it, which leaves 0.35% (2.2 mV) for your grid from the supply to the straps.
Because the figures rest on the assumed macro powers, they are estimates.
Release 1.1 has the same figures (run r21).  Runs r15 and r19 had taken the
drop at the typical corner (1.74% of 0.7 V).

Power on the sustained workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's power check ran on the final netlist with the activity of the
sustained workload, in the functional mode at SS (run r21).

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
     - 4.28
     - workload activity
   * - Logic
     - 2.72
     - workload activity
   * - Total
     - 69.76
     - estimate, because it includes the macros

The four parts add up to the total.  Leakage is 1.56 mW and is contained in
them.  Release 1.1 draws 69.78 mW.  At the typical corner (run r15) the
total was 71.6 mW with 1.3 mW of leakage.  The macro figure is what the macros' typical-only Liberty views and
the assumed macro powers give, which makes it an estimate.  Glitch power is
not included, because the activity comes from a simulation without cell
delays.

Resets
------

Each clock domain has its own active-low reset (``core_rst_n``,
``axi_rst_n``, ``rx_rst_n0`` to ``rx_rst_n3``).  A reset input is caught
asynchronously, so a pulse of any width counts, even one shorter than a cycle
of the domain's clock.  The catch then passes through two flops of the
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
those of the chains stitched in the layout of run r15.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock port
     - Ports
     - Flops per chain
   * - 0 to 7
     - ``core_clk``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 762, 763, 762, 763, 763, 762, 763, 763
   * - 8
     - ``axi_clk``
     - ``scan_in[8]``, ``scan_out[8]``
     - 563 (567 in release 1.1)
   * - 9 to 12
     - ``rx_clk0`` to ``rx_clk3``
     - ``scan_in[12:9]``, ``scan_out[12:9]``
     - 23 each

In shift mode ``scan_en`` is 1 and every clock port carries the 100 MHz
scan clock, so your test logic must switch all six clock ports to it.  The
longest chain holds 763 flops, and a full load takes 763 shift cycles, or
7.63 us.  In functional operation ``scan_en`` must be 0.  ``scan_en`` is
static in each mode and is not timed as a signal.  The block is timed in the
functional mode and in shift, and in no other test mode.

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
the routed layout of run r15 gives the following worst delay and spread of
each bus, in picoseconds.

.. list-table::
   :header-rows: 1

   * - Bus
     - Delay, SS
     - Spread, SS
     - Delay, FF
     - Spread, FF
     - Result
   * - Lane 0 write
     - 228.0
     - 59.9
     - 112.4
     - 24.3
     - PASS
   * - Lane 0 read
     - 373.1
     - 68.9
     - 208.3
     - 34.5
     - PASS
   * - Lane 1 write
     - 227.0
     - 57.5
     - 111.4
     - 24.2
     - PASS
   * - Lane 1 read
     - 375.4
     - 103.0
     - 208.8
     - 48.3
     - PASS
   * - Lane 2 write
     - 211.9
     - 52.1
     - 102.6
     - 21.5
     - PASS
   * - Lane 2 read
     - 403.7
     - 86.2
     - 222.4
     - 39.7
     - PASS
   * - Lane 3 write
     - 224.1
     - 60.9
     - 107.9
     - 25.2
     - PASS
   * - Lane 3 read
     - 408.7
     - 114.9
     - 225.4
     - 50.5
     - PASS

The per-bit report, with the launching register and the synchronizer of
each bus, is committed as ``runs/gray_report.txt``.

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
     - the 61.1 mW of the workload's power and the macro currents behind the
       IR drop

Two copies
----------

Both copies use the same views.  Each gets its own four lanes and lane
clocks from its channel's PHYs, its own resets and its own AXI4-Lite
address range.  Both identify themselves with the same ``ID`` value, so your
address map tells them apart.  ``core_clk`` and ``axi_clk`` come from the one
generator.  If you place a copy mirrored, its pin sides and its M7 bands are
mirrored with it, so check that your bus tracks meet the bands of both copies.
