Mantova-BRC integration notes
=============================

Mantova-BRC (``mbrc``) is the band recombiner of the acquisition ASIC.  It
takes four lanes of two complex 10-bit samples each from one input channel's
digitizers, and gives a 64-bit stream of corrected bands at 1.0 GHz to the
synthesis filter.  The chip carries two copies, one per input channel.  Each
copy is a hard macro of 173.34 x 115.56 um (run r02, derived in
:doc:`plan`), built flat with ten SRAM macros inside, on one supply.

These notes tell you what you get with the block and what your chip must
provide.  The behaviour at the ports is specified in :doc:`interface`.

Views
-----

``make views`` writes the timing, abstract and netlist views of the routed
block into ``build/views/``, each from the final routed database.  The GDS
and the DEF come from ``make final``, which the views target runs first, and
stand in ``build/flow/final/``.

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

Each Liberty view is written in a session of its own with the functional
constraints and the extracted parasitics, because a session with both
corners loaded mixes them in the model.  The port driving cells are left out
while the models are written, because a driver would be counted into every
arc and your own drivers take its place.

The timing views of the SRAM macros are typical only, so the block's Liberty
views rest on estimates for every path through a macro.  The block is timed
with a 10% derate on the macros and 5% on cells and nets.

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
``BUFx4_ASAP7_75t_R``, and every output as driving 5 fF.  If your drivers are weaker or your loads
larger, time the block again with them.  The budgets that your side must meet
are these.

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
block's registers.  The Liberty views carry the block's clock insertion delay,
so your timing sees it directly.  The lanes are source-synchronous, and their
window counts from the lane clock at the pin, so route each lane's data with
its clock.  In shift mode the lanes count from the mean arrival like the
other ports.  The reset ports are asynchronous and need no timing from your
side.  Inside the block each is bounded to 800 ps from the pin to its catch
flops.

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

Inside the block ``axi_clk`` and ``core_clk`` are timed together, without
synchronizers, and ``axi_clk`` is delayed at its root until its mean arrival
at SS lies less than 12.5 ps ahead of that of ``core_clk``.  The block's timing therefore takes the two edges as aligned at
the pins.  If your clock network leaves an offset between them there, the
block must be timed again with that offset, because the Liberty views do not
show the paths between the two clocks.  Deliver ``axi_clk`` from the
generator's divider on a clock net of its own.

The lane clocks must keep the average word rate of each lane at a quarter of
``core_clk``.  A lane that runs faster on average overflows its buffer, which
stops the stream and shows in the status.  A lane clock may stop, and its lane
then stays not ready.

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

The block has 13 scan chains, each within one clock domain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock port
   * - 0 to 7
     - ``core_clk``
   * - 8
     - ``axi_clk``
   * - 9 to 12
     - ``rx_clk0`` to ``rx_clk3``

In shift mode ``scan_en`` is 1 and every clock port carries the 100 MHz
scan clock, so your test logic must switch all six clock ports to it.  In
functional operation ``scan_en`` must be 0.  ``scan_en`` is static in each
mode and is not timed as a signal.  The block is timed in the functional mode
and in shift, and in no other test mode.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal and
0.63 V at the slow corner.  Its supply pins are its 15 pairs of M7 straps,
which stand in the four stretches between and beside the reserved bands.  The macros are
assumed to draw 30 mW per copy (the split per macro is in :doc:`plan`), and
the cells' power comes from the sustained workload run on the final netlist.

The block's own static IR drop must stay within 2.5% of the supply (17.5 mV
at 0.7 V), measured from its M7 supply pins.  The drop of your grid up to those
pins adds to that, so your budget must leave room for both, and feed each
region between the reserved bands from the straps on both of its sides.

Two copies
----------

Both copies use the same views.  Each gets its own four lanes and lane
clocks from its channel's PHYs, its own resets and its own AXI4-Lite
address range.  Both identify themselves with the same ``ID`` value, so your
address map tells them apart.  ``core_clk`` and ``axi_clk`` come from the one
generator.  If you place a copy mirrored, its pin sides and its M7 bands are
mirrored with it, so check that your bus tracks meet the bands of both copies.
