Mantova-BRC integration notes
=============================

Mantova-BRC (``mbrc``) is the band recombiner of the acquisition ASIC.  It
takes four lanes of two complex 10-bit samples each from one input channel's
digitizers, and gives a 64-bit stream of corrected bands at 1.0 GHz to the
synthesis filter.  The chip carries two copies, one per input channel.  Each
copy is a hard macro of about 202.5 x 135 um (the expected outline, see
:doc:`plan`), built flat with ten SRAM macros inside, on one supply.

These notes tell you what you get with the block and what your chip must
provide.  The behaviour at the ports is specified in :doc:`interface`.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - layout of the block.  The SRAM macros have no layout in the kit and
       stay as references to their cells, so your merge must supply or keep
       them as black boxes.
   * - LEF
     - abstract with the signal and supply pins, obstructions on M1 to M7,
       and the three reserved M7 bands left open
   * - Liberty, SS
     - timing model at 0.63 V, 100 C, for setup
   * - Liberty, FF
     - timing model at 0.77 V, 0 C, for hold
   * - SDC, ``func`` and ``shift``
     - the block's own constraints for each mode, with the clocks, the port
       budgets, drivers and loads
   * - Netlist
     - Verilog of the routed block with its scan chains
   * - SPEF
     - parasitics of the routed block

The timing views of the SRAM macros are typical only, so the block's Liberty
views rest on estimates for every path through a macro.  The block is timed
with a 10% derate on the macros and 5% on cells and nets.

Pins and environment
--------------------

Data enters on the west and leaves on the east.  The edges are as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - the four lanes (``lane<k>_*``, ``rx_clk<k>``, ``rx_rst_n<k>``), lane 0
       at the top
   * - North
     - ``trig_*``, ``s_axi_*``, ``axi_clk`` and ``axi_rst_n``, at the middle
       of the edge
   * - East
     - ``out_valid`` and ``out_data``, with ``out_data[31:0]`` on the upper
       half and ``out_data[63:32]`` on the lower half
   * - South
     - ``core_clk`` at the middle, ``core_rst_n``, ``scan_en``, ``scan_in``
       and ``scan_out``

Every input, clocks included, is timed as driven by a ``BUFx4_ASAP7_75t_R``,
and every output drives 5 fF.  If your drivers are weaker or your loads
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
its clock.  The reset ports are asynchronous and need no timing from your
side.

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
synchronizers, and ``axi_clk`` is balanced to the mean arrival of
``core_clk``.  The block's timing therefore takes the two edges as aligned at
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
width, and the LEF leaves them open.  The block draws no shape in them, and
nothing above M7.  Its M7 supply straps stand on both sides of every band, so
keep your bus wires within the band edges.  No band lies over a macro.

Resets
------

Each clock domain has its own active-low reset (``core_rst_n``,
``axi_rst_n``, ``rx_rst_n0`` to ``rx_rst_n3``).  A reset is taken
asynchronously and released in step with its own clock inside the block, so
you can assert and release each one at any time and in any order.  The
domain's logic acts on a reset and leaves it a few edges of the domain's clock
after the port falls or rises, so that clock must run for both to take
effect.  The AXI ready outputs rise within 6 ``axi_clk`` cycles.

At power-up, hold every reset low until its clock runs, then release them in
any order.  Software then writes the configuration and the coefficients and
sets ``CTRL.ENABLE``, and the block searches for the lane markers and starts
streaming.  You may reset one domain alone later.  What each reset alone does
is specified in :doc:`interface`.  In short, ``core_rst_n`` restarts the
stream with the configuration kept, ``axi_rst_n`` stops the stream until
software sets ``ENABLE`` again, and ``rx_rst_n<k>`` flushes lane *k* and the
block realigns on its own.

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
0.63 V at the slow corner.  Its supply pins are the M7 straps.  The macros are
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
