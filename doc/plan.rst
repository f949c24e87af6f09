Mantova-BRC plan
================

Mantova-BRC takes the four bands that the harmonic mixer folds onto the
digitizers, aligns them, delays each by a programmed number of samples and a
programmed fraction of a sample, removes the image that each band carries from
its conjugate partner, and sends the corrected bands to the synthesis filter.
Four lanes enter on the west at 250 MHz with two complex samples a clock, the
core runs at 1.0 GHz, and two complex samples a cycle leave on the east, which
is 2 GS/s in all.  The block is hardened flat as one level named ``mbrc``
with ten SRAM macros, and the acquisition ASIC places two copies, one per
input channel.  The first synthesis gave 31,863 cells (run r01), and the
placed block holds 37,811 instances on 173.34 x 115.56 um (run r02).

What is seen at the ports and registers is specified in :doc:`interface`.
This plan adds how the block is built: its units, memories, clocks, latency,
floorplan and budgets.  Every figure in it is a requirement, a derivation
shown beside it, an estimate marked as one, or a result that names its run.
The run records are in ``runs/``.

Units and data flow
-------------------

Data flows from west to east.  Bands 0 and 1 form pipe 0 in the north half of
the block, and bands 2 and 3 form pipe 1 in the south half.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module and instances
     - Clock
     - Contents
   * - Lane receiver
     - ``mbrc_lane_rx``, ``u_lane_rx0`` to ``u_lane_rx3``
     - ``rx_clk<k>``
     - port registers, write pointer (binary and Gray), overflow flag, write
       port of the elastic buffer
   * - Elastic buffer
     - ``mbrc_elastic_buffer``, ``u_elastic0`` to ``u_elastic3``
     - ``rx_clk<k>``, ``core_clk``
     - 32x46 two-clock register file, both Gray synchronizers, read pointer,
       occupancy, flush handshake
   * - Deskew
     - ``mbrc_deskew``, ``u_deskew``
     - ``core_clk``
     - marker search per lane, common release of the four read pointers,
       events and their status bits
   * - Coarse delay
     - ``mbrc_delay_line``, ``u_delay0`` to ``u_delay3``
     - ``core_clk``
     - 128x64 RAM for delays 2 to 256, bypass registers for delays 0 and 1
   * - Pair pipe
     - ``mbrc_pipe``, ``u_pipe0`` and ``u_pipe1``
     - ``core_clk``
     - band interleave, two phase accumulators, 64x256 coefficient RAM,
       ``u_fd`` (``mbrc_fd_filter``) and ``u_image``
       (``mbrc_image_cancel``)
   * - Trigger
     - ``mbrc_trigger``, ``u_trigger``
     - ``core_clk``
     - trigger port register and distribution to the four accumulators
   * - Output
     - ``mbrc_output``, ``u_output``
     - ``core_clk``
     - output word assembly and the output register
   * - Registers
     - ``mbrc_axi_regs``, ``u_regs``
     - ``axi_clk``
     - AXI4-Lite slave, configuration, status and coefficient staging

Each lane receiver writes its words into its elastic buffer on its own clock.
The deskew unit reads all four buffers in one common read, at most once every
four core cycles, and passes each word with its valid, first-word and kill
strobes to that band's delay line.  A delay line hands two samples a word to
its pipe, and the pipe interleaves its two bands so that band A and band B
take alternate cycles (A0, B0, A1, B1).  One sample a pipe a cycle is
therefore the full rate.

The fractional-delay filter has ``FD_TAPS`` real 12-bit taps on I and on Q,
so it takes 2 x ``FD_TAPS`` multipliers.  The block is built with six taps.
Four to six are accepted, and the RTL must work for each.  A mirrored band is conjugated by
negating the filtered Q sum, which keeps the full-scale input (-512) from
ever being negated.  The image canceller applies two complex taps to the
conjugate of the partner band with eight multipliers.  With six taps a pipe
has 20 multipliers and the block 40, which are about two thirds of the cells
(an estimate).  A coefficient word holds 2 bands x (6 x 12 + 4 x 12) = 240
bits of the RAM's 256.

Each band has a phase accumulator of one integer bit and 16 fraction bits.
Its next value is computed and presented to the coefficient RAM's address in
the same cycle, and the integer bit selects one of two tap windows, so the tap
line holds ``FD_TAPS`` + 1 samples of each band.  The image coefficients of a
sample travel with it through a delay that matches the filter's depth, so
every sample meets the taps that were read for it.

Unit interfaces are single-clock except for the lane crossings.  The register
outputs reach the core without synchronizers, because ``axi_clk`` is
``core_clk`` divided by two with aligned edges and the two are timed together.

Rates
-----

The lane clocks are frequency-locked to the core clock's reference, so a lane
delivers one word for every four core cycles on average, and the elastic
buffers only absorb phase wander and the lane-to-lane offset.  A common read
takes one word from every lane and feeds four samples to each pipe, which
consumes them in exactly four cycles.  The pipes thus run without gaps
whenever every lane holds a word, and the output carries 2.0 samples per
cycle.  A lane that is faster on average overflows, which is an event and is
never hidden.

Memories
--------

The sizes are those of the macros' LEF views.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro (width x height)
     - Count
     - Wrapper and instance
     - Clocks
     - Access
   * - Elastic buffer
     - ``fakeregfile_32x46`` (6.08 x 16.8 um)
     - 4
     - ``mbrc_rf_32x46``, ``u_elastic<k>/u_rf/u_macro``
     - write ``rx_clk<k>``, read ``core_clk``
     - one write per lane word, one read per four core cycles
   * - Coarse delay
     - ``fakeram7_128x64`` (16.72 x 21.6 um)
     - 4
     - ``mbrc_sram_128x64``, ``u_delay<k>/u_ram/u_macro``
     - ``core_clk``
     - read before write in each four-cycle slot, up to two reads and one
       write a slot
   * - Coefficients
     - ``fakeram7_64x256`` (33.25 x 46.8 um)
     - 2
     - ``mbrc_sram_64x256``, ``u_pipe<p>/u_ram/u_macro``
     - ``core_clk``
     - one read every cycle while streaming, written only while stopped

All macro pins are on the left edge on M4.  The kit gives these macros a
typical timing view only (read clock to output about 218 ps, setup and hold
50 ps), so they carry a 10% derate and every figure that rests on them is an
estimate.  They have no layout and stay black boxes in the GDS.  Their
simulation models are the project's own, in ``sim/``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Relation
   * - ``core_clk``
     - chip clock generator
     - 1.0 ns
     - 30 ps
     - 10 ps
     - main clock
   * - ``axi_clk``
     - same generator, divided by two
     - 2.0 ns
     - 60 ps
     - 10 ps
     - synchronous to ``core_clk``, edges aligned, timed together
   * - ``rx_clk0`` to ``rx_clk3``
     - clock recovery of each lane
     - 4.0 ns
     - 120 ps
     - 10 ps
     - asynchronous to ``core_clk`` and to each other

The block has two modes.  In ``func`` the clocks run as above and
``scan_en`` is 0.  In ``shift`` every clock port carries the 100 MHz scan
clock and ``scan_en`` is 1.

Every domain has its own active-low reset port.  A reset is asserted
asynchronously and released through an ``mbrc_reset_sync``.  Its
asynchronously cleared flops only catch the pulse, and their output passes
through two more flops of the destination clock before any synchronous logic
sees it, so no logic in a running domain ever sees an asynchronous edge.  All
other registers use the synchronous reset that this gives, because the kit's
scan flops have no asynchronous clear.  Datapath registers that the function
allows go without reset.

A reset of either side of an elastic buffer empties the whole buffer.
``rx_rst_n<k>`` also asserts the core side's flush catcher of lane *k*
asynchronously, and ``core_rst_n`` asserts the rx side's reset catcher of
every lane, so a short pulse on either side is never lost.  The core side
keeps lane *k* in flush (empty, no reads, ``LANE_READY[k]`` = 0) until it has
seen the rx side enter reset and leave it with its write pointer at 0, and the
write side ignores full and overflow until it has seen the read pointer at 0.
A flush that the core requests (an event or a stop) is a four-phase handshake
over the synchronizers.  A lane whose clock has stopped therefore stays not
ready, and the status shows it.

``axi_rst_n`` alone returns the configuration to its reset values.
``ENABLE`` falls with it, and the stream stops before any cleared setting can
be used.  The coefficient RAMs and the core status keep their contents, and
the stream stays stopped until software sets ``ENABLE`` again.

Latency
-------

The specification allows 20 core cycles from the common read of the marker
word to the output register, with zero programmed delay.  The sample that
counts is the last one of the marker word (sample 1).  Its filter output needs
two later samples (the filter is centred, a delay of two samples at phase 0),
and these come from sample 1 of the next lane word.  The release therefore
waits until every lane holds its marker word and the word after it, so the
next read can follow at R+4.

The table gives the schedule for that sample of the next word, in edges after
the marker word's read R.  The units are built to this schedule, so the
latency is 20 cycles in band B and 19 in band A (derivation).

.. list-table::
   :header-rows: 1

   * - Step
     - Band A
     - Band B
   * - Common read of the next lane word
     - R+4
     - R+4
   * - Deskew register, marker bits compared
     - R+5
     - R+5
   * - Delay-line output register (bypass at delay 0)
     - R+6
     - R+6
   * - Pipe entry (accumulator loaded, RAM address presented)
     - R+9
     - R+10
   * - Coefficient RAM output
     - R+10
     - R+11
   * - Capture register at the RAM pins
     - R+11
     - R+12
   * - Multiplier stage 1 (register at each multiplier group)
     - R+12
     - R+13
   * - Multiplier stage 2
     - R+13
     - R+14
   * - Filter output register (sum, round, conjugate, saturate)
     - R+14
     - R+15
   * - Image canceller multiplier stage 1
     - R+16
     - R+17
   * - Image canceller multiplier stage 2
     - R+17
     - R+18
   * - Image sum, round and saturate
     - R+18
     - R+19
   * - Output register
     - R+19
     - R+20

A word read at R enters its pipe at R+3 with band A's sample 0, and its four
samples enter at R+3 to R+6.  Band A enters the image canceller one cycle
after band B's filter output of the same sample index, because it needs the
partner's sample *n*.  The read itself follows the core's sight of the word
after the marker, which comes at most four core cycles after the ``rx_clk``
edge that took that word (see `Crossings and the Gray pointers`_).

A trigger is sampled at edge 0 by the port register on the north edge and is
presented to both pipes after edge 2.  A pipe applies it to the band-A sample
that enters at the first entry edge at or after edge 3, and to the band-B
sample of the same index.  That band-A sample reaches the output register ten
edges after it enters, at edge 13 or later, which is the rule that the
specification gives.  Pipe 0 returns the acknowledgement, and both pipes apply
a trigger in the same cycle because they run in lockstep.

Floorplan
---------

Outline
~~~~~~~

The outline is a 3:2 rectangle, wider than tall, sized for 50% utilization and
fixed at RTL freeze.  It lies exactly on the site and row grid (0.054 um by
0.27 um).  A width of 0.054 *S* and a height of 0.27 *R* are in the ratio 3:2
only when *S* = 7.5 *R*, so the outline grows in steps of 15 sites by 2 rows,
which is 0.81 um by 0.54 um.  With *n* such steps the outline is
0.81 *n* x 0.54 *n* um, of area 0.4374 *n*\ :sup:`2` um\ :sup:`2`.  The
floorplan script takes the smallest *n* that satisfies the formula below.

.. code-block:: text

   0.4374 n^2 >= (A_cells + A_macros + A_taps(n)) / 0.5
   outline     = 0.81 n x 0.54 n um (15 n sites by 2 n rows)

The macro area is the sum of the LEF areas (derivation).

.. list-table::
   :header-rows: 1

   * - Macro
     - LEF size
     - Area each
     - Count
     - Area
   * - ``fakeregfile_32x46``
     - 6.08 x 16.8 um
     - 102.144 um\ :sup:`2`
     - 4
     - 408.576 um\ :sup:`2`
   * - ``fakeram7_128x64``
     - 16.72 x 21.6 um
     - 361.152 um\ :sup:`2`
     - 4
     - 1,444.608 um\ :sup:`2`
   * - ``fakeram7_64x256``
     - 33.25 x 46.8 um
     - 1,556.1 um\ :sup:`2`
     - 2
     - 3,112.2 um\ :sup:`2`
   * - Total
     -
     -
     - 10
     - 4,965.384 um\ :sup:`2`

The script estimates the tap cells (``TAPCELL_ASAP7_75t_R``, 0.108 x 0.27
um) from the row count.  It counts two end cells and one tap per 25 um in
every row, and for each macro it adds one cell on either side in every row of
a 50 um height.  This is deliberately generous.  At 428 rows it comes to
7,556 cells or 220.3 um\ :sup:`2`, where 3,610 tap cells (105.3
um\ :sup:`2`) were placed (run r02).

The outline follows from the first synthesis as shown below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Standard-cell area
     - 4,771.5 um\ :sup:`2` (31,863 cells)
     - run r01
   * - Macro area
     - 4,965.4 um\ :sup:`2`
     - LEF sum above
   * - Tap cells
     - 220.3 um\ :sup:`2`
     - script estimate at 428 rows
   * - Area needed at 50%
     - 19,914.4 um\ :sup:`2`
     - derivation, (4,771.5 + 4,965.4 + 220.3) / 0.5
   * - Step count *n*
     - 214, because *n* = 213 gives only 19,844.4 um\ :sup:`2`
     - derivation
   * - Outline
     - 173.340 x 115.560 um, 3210 sites by 428 rows, 20,031.2 um\ :sup:`2`
     - run r02
   * - Utilization
     - 49.7% by the script's count, 52% after the scan swap and placement
     - run r02

The outline is the core area, with no margin around it.

The design is smaller than the plan expected.  The estimate was about 48,000
instances and an outline near 202.5 x 135 um.  ``FD_TAPS`` is the parameter
that moves the size most, and it is already 6, the largest value that is
accepted, so it cannot bring the design closer to that estimate.  No logic
was added to reach the planned size.  A cell averages 0.150 um\ :sup:`2`
(derivation, 4,771.5 / 31,863) where 0.18 um\ :sup:`2` was estimated.

Placement
~~~~~~~~~

The placement follows the data flow from west to east, with pipe 0 in the
north half and pipe 1 in the south half.  Every macro is mirrored (``MY``),
so that its pins, which lie on the left edge of its LEF, face east towards the
logic that reads it.  The macro script places them at the positions below,
given as the lower-left corner of each macro.

.. list-table::
   :header-rows: 1

   * - Macros
     - x (um)
     - y (um)
   * - ``u_elastic0`` to ``u_elastic3`` (register files)
     - 17.010
     - 92.880, 64.800, 34.560, 6.480
   * - ``u_delay0`` to ``u_delay3`` (delay RAMs)
     - 44.874
     - 90.720, 60.480, 32.400, 4.320
   * - ``u_pipe0`` and ``u_pipe1`` (coefficient RAMs)
     - 81.594
     - 62.640, 6.480

The columns are derived from the left.  The register files stand beyond a
15 um strip along the west edge and their 2 um keep-out, snapped to the site
grid (17.010 um), because the strip must keep at least 14 um of row to get
tap cells.  The first M7 band begins 1 um east of them, and the delay RAMs
stand 1.5 um east of that band, snapped to the site grid (44.874 um).  The
coefficient RAMs stand 20 um east of the delay RAMs (81.594 um) and end at
114.844 um.  A register file and a delay RAM are centred on each quarter of
the height (28.89 um), lane 0 at the top, and a coefficient RAM on each half.
Each lower edge is snapped to 2.16 um, a multiple of both the row height and
the M4 pitch, because the macros' M4 pins can only be reached on tracks.

* The rx-domain logic and the synchronizers sit in front of the register
  files, beside their lanes' pins.
* The deskew unit sits in the channel between the register files and the
  delay RAMs, under the first band, so its gather and release paths to the
  four lanes are about equally long.
* The accumulators sit at the pin edge of each coefficient RAM, and the
  multipliers fill the rest of the half toward the east.
* The output stage sits on the east edge, and the registers and the trigger
  capture at the middle of the north edge.

Every macro has a keep-out of 2 um.  A soft placement blockage 4 um wide
runs along the pin edge of each coefficient RAM, 2 um off it (116.844 to
120.844 um) and 4 um past its corners.  It was added because logic packed up
to the keep-out left the vertical layers in front of the RAM's 512 data pins
over capacity.  The floorplan check holds the placed design to these columns,
orientations and keep-outs.

Pins
~~~~

The block has 403 signal pins.  The pin script spreads each group evenly and
snaps every pin to a track of its layer (0.048 um pitch on M4 and M5).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Spacing
     - Order
   * - West
     - ``lane<k>_data``, ``lane<k>_valid``, ``lane<k>_marker``,
       ``rx_clk<k>``, ``rx_rst_n<k>``
     - 176
     - M4
     - 0.470 um on average
     - lane 0 at the top, each lane's 44 pins over the middle 70% of its
       quarter with its clock and reset in the middle
   * - North
     - ``trig_phase``, ``trig_valid``, ``s_axi_*``, ``axi_clk``,
       ``axi_rst_n``
     - 133
     - M5
     - 0.432 um
     - from 58.16 to 115.18 um, trigger at the west end, ``axi_clk`` at
       91.40 um
   * - East
     - ``out_valid``, ``out_data``
     - 65
     - M4
     - 1.491 um
     - ``out_data[31:0]`` (pipe 0) from 63.56 to 109.78 um,
       ``out_data[63:32]`` (pipe 1) from 5.78 to 52.00 um, ``out_valid`` at
       57.78 um
   * - South
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 29
     - M5
     - 0.864 um
     - ``scan_in`` to the west, ``core_clk`` at the middle (86.67 um),
       ``scan_out`` to the east

The spacings are derivations.  On the west edge a lane's 44 pins share 20.22
um (0.7 x 115.56 / 4), which is 0.470 um between pins or one M4 track in
about ten, so the pin count does not limit the outline.  The north group is
fixed at 0.432 um (nine tracks), the south group at 0.864 um (18 tracks), and
each half of ``out_data`` spreads over 80% of its half of the east edge.

M7 reservation
~~~~~~~~~~~~~~

The chip's timebase and trigger buses cross over the block on M7, and the
block keeps a third of the M7 tracks free for them.  The reservation is three
vertical bands over the full height, each a ninth of the width.  On this
outline a band is 19.26 um wide and holds about 300 tracks at the 0.064 um
pitch (derivation, 173.34 / 9 and 19.26 / 0.064).

.. list-table::
   :header-rows: 1

   * - Band
     - x (um)
     - Lies over
   * - 1
     - 24.090 to 43.350
     - the deskew channel between the register files (east edge at 23.090
       um) and the delay RAMs (west edge at 44.874 um)
   * - 2
     - 121.503 to 140.763
     - the multipliers
   * - 3
     - 147.421 to 166.681
     - the multipliers

The two east bands leave equal gaps of 6.659 um between the coefficient RAMs,
the bands and the east edge (derivation, (173.340 - 114.844 - 2 x 19.260) /
3).  The floorplan script stops with an error if that gap falls below 4 um,
which would be too little for the M7 straps beside the bands.  No band lies
over a macro.

The flow places a routing obstruction on M7 over each band, so the block
draws no signal there.  The obstructions are taken off before the abstract is
written, so the LEF leaves the bands open.  M7 supply straps stand on both
sides of every band, so each region between the bands is fed from both sides.

The bands take the layer that the long runs from the north edge and the
coefficient fan-out would want.  The trigger and configuration runs therefore
use the M7 between the bands or are pipelined.  The deskew gather and
release run under the first band and stay in one cycle on M3 and M5, which
the bands leave free.  The floorplan check holds the bands and their straps
to these rules.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The block has one supply pair (``VDD`` and ``VSS``) in one domain, and its
supply pins are its M7 straps.  The power-grid script builds the layers below.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width and pair spacing
     - Pitch of each net
     - Where
   * - M1, M2
     - along the rows
     - 0.018 um
     - every row
     - the whole core
   * - M5
     - vertical
     - 0.12 um, 0.072 um
     - 5.4 um (first at 0.3 um)
     - the whole core
   * - M6
     - horizontal
     - 0.288 um, 0.096 um
     - 5.4 um (first at 0.513 um)
     - the whole core
   * - M6
     - horizontal
     - 0.288 um, 0.096 um
     - 2.7 um
     - over each delay RAM and coefficient RAM with its 2 um keep-out
   * - M5
     - vertical
     - 0.12 um, 0.072 um
     - 1.62 um, three pairs
     - over each register file, stopping short of its pin edge
   * - M7
     - vertical
     - 0.544 um, 0.544 um
     - 3.968 to 10.752 um
     - 15 pairs in the four stretches between the bands

The doubled M6 straps therefore stand over the six RAMs only.  Between the
macros, including the gaps between the delay RAMs, M6 keeps the core pitch.
On the floorplan that the current scripts build, 16 M6 straps cross each
delay RAM (21.6 um high) and 36 cross each coefficient RAM (46.8 um),
against 15 on 40 um of the core elsewhere.  The macros' own supply pins are M4 rails, which the M5 straps
cross.  The register files get the extra M5 straps because the core straps
cross each of them only once a net, and with the core straps alone their
supply pins dropped 2.8% (run r05).

Each stretch of M7 gets pairs at no more than about 10.8 um, the first 0.5
um from the stretch's west end and the last ending 0.5 um short of its east
end, with the pitch rounded down to the 0.064 um track.  The centre lines
come out as follows (derivation, checked against the built floorplan).

.. list-table::
   :header-rows: 1

   * - Stretch
     - x (um)
     - Pairs
     - Pitch
     - First ``VSS`` to last ``VDD`` strap
   * - West of band 1
     - 0 to 24.090
     - 3
     - 10.688 um
     - 0.500 to 22.964 um
   * - Band 1 to band 2
     - 43.350 to 121.503
     - 8
     - 10.752 um
     - 43.850 to 120.202 um
   * - Band 2 to band 3
     - 140.763 to 147.421
     - 2
     - 3.968 um
     - 141.263 to 146.319 um
   * - East of band 3
     - 166.681 to 173.340
     - 2
     - 3.968 um
     - 167.181 to 172.237 um

The layers are joined by via arrays from M1 to M2, M2 to M5, M5 to M6 and M6
to M7, and the macro grids join the macros' M4 rails to M5.  The M6 to M7
arrays use a cut pitch of 0.34 x 0.08 um, because the default arrays break
the V6 spacing rule.

The register files get three more M5 straps of each net over their
footprint, tied to their M4 rails and to the core M6 straps above, because
the core M5 pitch crosses a register file only once a net.  An earlier grid
also put doubled M6 straps over them, which made the grid generator add M7
pieces inside band 1, so their extra straps stay on M5.  The floorplan check
(``make check-floorplan``, item straps) holds every band free of supply
straps.

The static drop must stay within 2.5% per rail at SS, which is 15.75 mV of
0.63 V (17.5 mV if taken at the nominal 0.7 V).  The macros are assumed to
draw the power below, and the currents are derived from it at both voltages.

.. list-table::
   :header-rows: 1

   * - Macro
     - Power each
     - Current at 0.7 V
     - Current at 0.63 V
     - Count
     - Total at 0.63 V
   * - ``fakeregfile_32x46``
     - 1.5 mW
     - 2.14 mA
     - 2.38 mA
     - 4
     - 9.52 mA
   * - ``fakeram7_128x64``
     - 3 mW
     - 4.29 mA
     - 4.76 mA
     - 4
     - 19.05 mA
   * - ``fakeram7_64x256``
     - 6 mW
     - 8.57 mA
     - 9.52 mA
     - 2
     - 19.05 mA
   * - All macros
     - 30 mW
     - 42.9 mA
     - 47.6 mA
     - 10
     - 47.6 mA

A coefficient RAM alone at 9.52 mA may thus see no more than about 1.65 ohm
of effective grid resistance on each rail (derivation, 15.75 mV / 9.52 mA),
and a register file at 2.38 mA about 6.6 ohm.  The cells' power comes from
the workload run on the final netlist and adds to these currents.  The
sign-off IR check on the routed layout decides the margin.  At SS it gave
13.5 mV (2.15%) at 69.8 mW on the 1.0 layout (run r21).

The sign-off feeds each supply net at the block's M7 straps, so the 2.5% is
the block's own share, measured from the straps.  The chip's drop from its
supply to those straps adds to it, because drops at the two levels add, and
the chip's budget must hold the sum.

Clock trees
-----------

The clock-tree script builds the top of the ``core_clk`` tree itself, from
``BUFx16f_ASAP7_75t_L`` buffers, and leaves the rest to the tree builder.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Position (um)
   * - Trunk
     - ``clock_trunk_south``, then ``clock_trunk_centre``
     - (86.67, 1.5) above the port, then the centre (86.67, 57.78)
   * - H-tree bars
     - ``clock_htree_west`` and ``clock_htree_east``
     - (43.34, 57.78) and (130.01, 57.78)
   * - Quadrant taps
     - ``clock_tap_<half>_<side>``
     - (43.34 or 130.01, 28.89 or 86.67)

Every ``core_clk`` register moves onto the tap of its quadrant.  A clock gate
whose registers lie in several quadrants gets one copy per quadrant, driven
from the H-tree bar like the tap and placed 2 um beside the tap buffer, so
that its branch starts level with the ungated one.  Each copy takes the
original enable, and all are ``ICGx4_ASAP7_75t_L``.  ``axi_clk`` gets a
root buffer of its own (``axi_clk_root``) 1.5 um inside the north edge at
its pin, with the clock gate of the staging registers beside it.  Each
``rx_clk<k>`` is left to the tree builder from its port.

The tree builder then balances the four taps, the gated branches, the two
``axi_clk`` branches and the four lane clocks.  It uses LVT buffers from
``BUFx4`` to ``BUFx16f``, a skew bound of 40 ps, which keeps it from spending
skew on timing, and a slew aim of 60 ps.  Clock wires are estimated on M5,
where the trees are routed.

The macro clock pins are taken off their clocks before the tree is built,
because the tree builder would give them a tree of their own, clocked well
ahead of the registers.  Afterwards each one gets a ``BUFx6f_ASAP7_75t_L``
2.5 um from its pin, driven from the level above the nearest leaf of its own
clock, because a macro clock pin loads as much as about 60 flops.  The RAMs
are thus clocked with the registers around them.

After the tree stands, the script delays the earlier ``core_clk`` taps and
gated branches with ``BUFx2_ASAP7_75t_L`` cells until each lies within half
a buffer (about 10 ps) of the latest, and balances the two ``axi_clk``
branches the same way.  It then delays ``axi_clk`` at its root, one
``BUFx4_ASAP7_75t_L`` (about 25 ps) at a time, until its mean arrival at SS
lies less than 12.5 ps ahead of that of ``core_clk``, because the two are
timed together.  The constraints are then read again with propagated clocks,
so that the port budgets count from the mean arrival of the built tree, and
setup and hold are repaired at both corners.

Every tree must meet 350 ps of insertion delay and 80 ps of skew at SS, both
measured with the 5% derates and common-path credit (``make clock-report``,
not yet recorded).  The core skew target is split as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
   * - Tree balance
     - 45 ps
   * - On-chip variation (5% derates)
     - 25 ps
   * - Scheduled skew on listed register endpoints
     - at most 10 ps
   * - Total
     - 80 ps

Scheduled skew is a loan between neighbouring stages.  It borrows a later
capture edge from the next stage's setup slack and costs the endpoint's own
hold slack, so each entry is checked for its own setup, its own hold and the
next stage's setup ([SKEW]_, section 5, and [BUDGET]_, section 3).  It is
kept to paths inside ``core_clk`` that have no crossing, macro or port at
either end.  Crossings have no fixed phase, a macro's internal clock cannot be
moved, and port registers must stay at the mean arrival for the port budgets
([SKEW]_, section 6, and [BUDGET]_, sections 3 and 6).  A skew
schedule made for ``func`` also acts in shift, so the ``shift``
mode is timed on the same tree ([SKEW]_, section 6).  Each scheduled
endpoint, its amount and its reason stand in a ledger in ``runs/`` that is
kept with the design data ([BUDGET]_, section 6).  Silicon may deliver less
skew than planned, and the budgeting reference advises using no more than
about 70% of the loan that the slack would allow ([BUDGET]_, section 4).
The 10 ps cap stays well inside that.

The RAM clock pins get no scheduled skew.  Their 50 ps hold (55 ps with the
typical-view derate) is met with delay cells at their data pins.

Port budgets
------------

The port budgets count from the mean clock arrival at the registers, except
the lanes, which are source-synchronous and count from ``rx_clk<k>`` at the
pin.  The table shows what each budget leaves inside the block for the setup
path (derivation, period minus the outside delay and the setup uncertainty).

.. list-table::
   :header-rows: 1

   * - Ports
     - Period
     - Outside delay max / min
     - Setup uncertainty
     - Left inside
   * - ``lane<k>_*`` inputs
     - 4.0 ns
     - 1.6 / 0.4 ns, from ``rx_clk<k>`` at the pin
     - 120 ps
     - 2.28 ns plus the capture clock's insertion delay
   * - ``trig_*`` inputs
     - 1.0 ns
     - 0.5 / 0 ns
     - 30 ps
     - 470 ps
   * - ``s_axi_*`` inputs
     - 2.0 ns
     - 1.0 / 0 ns
     - 60 ps
     - 940 ps
   * - ``s_axi_*`` outputs
     - 2.0 ns
     - 1.0 / 0 ns
     - 60 ps
     - 940 ps, clock to output included
   * - ``out_*`` outputs
     - 1.0 ns
     - 0.45 / 0 ns
     - 30 ps
     - 520 ps, clock to output included

The inside budget covers the path from the pin to the port register (or from
the register to the pin) and the register's own setup or clock-to-output
time, so every timed port has its register near its pin.  The 470 ps of the
trigger and the 520 ps of the output are the tightest, and the trigger
capture and the output register sit right at their pins.

Hold is the concern on the lanes.  Their data may change 0.4 ns after
``rx_clk<k>`` at the pin, and the capture clock reaches the port register
after the lane tree's insertion delay, so a lane input path must be at least
that insertion delay plus the flop's hold time minus 390 ps long (derivation,
400 ps minus the 10 ps hold uncertainty).  At 350 ps of insertion, with the 5%
derate on the clock, only a few tens of picoseconds remain.  Every picosecond
more must be matched with delay on each of a lane's 42 inputs, so the rx
trees stay short.  For the ports timed from the mean arrival, hold depends
only on how far the port register's clock lies from that mean, which the
sign-off holds small.  Port registers therefore get no scheduled skew.

Crossings and the Gray pointers
-------------------------------

The crossings are the eight Gray pointer buses (the write and the read pointer
of each lane, 6 bits each), the reset and flush signals, and the overflow
flags.  Every crossing passes an ``mbrc_sync`` of two flops.  A Gray pointer
is registered in its source domain right before the crossing, with no logic
between that register and the first synchronizer flop.  Outside reset and
flush each bus changes at most one bit per source clock, which an assertion
in the RTL checks.  Data words cross inside the register file and are read
only after the synchronized write pointer shows them.

Each Gray bus must arrive within 800 ps of its launch at the first
synchronizer flop, with a spread of at most 200 ps between its bits.
Consecutive changes of a pointer are at least 4 ns apart (one ``rx_clk``
period, or four core cycles between reads), so a 200 ps spread keeps every
sampled value within one step of the pointer with a wide margin.  The 800 ps
bound keeps a new write pointer's arrival inside one core period, so the first
synchronizer flop takes it by the second ``core_clk`` edge after its launch,
the second flop at the third and the release logic at the fourth (derivation).
That gives the four core cycles of the latency rule.  The constraints bound
every crossing and reset input with a maximum delay of 800 ps that ignores
clock latency, with hold left to the synchronizers.  The Gray report gives the
spread and the delay of every bus at SS and at FF.

Scan
----

Scan flops are swapped in after the floorplan, and the chains are stitched by
location after global placement.  In the RTL ``scan_out`` is tied low.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Notes
   * - 0 to 7
     - ``core_clk``
     - balanced lengths
   * - 8
     - ``axi_clk``
     -
   * - 9 to 12
     - ``rx_clk0`` to ``rx_clk3``
     - one chain per lane

Each chain stays within one clock domain, so shift needs no lockup latches.
The asynchronously cleared catch flops of the reset synchronizers have no scan
twin and stay off the chains.  The clock gates take ``scan_en`` on their test
enable, so every gated register shifts.

Band mute (release 1.1)
-----------------------

Release 1.1 adds the ``MUTE`` register (:doc:`interface`) as a functional
ECO on the routed database of release 1.0.  The 1.0 sources stay as they
are, and the RTL, model and bench changes are a patch (``eco/mute.patch``)
that the build applies to a copy.  The ECO script (``eco/mute_eco.tcl``)
adds the cells that the patched RTL needs, found by name in the 1.0
netlist, places them in free sites near their loads without moving a 1.0
cell, and routes only the nets that it touched.  The patched RTL is
synthesized only as the reference of the equivalence checks.

The four register flops sit in the ``axi_clk`` domain beside the other
configuration registers, and join the ``axi_clk`` scan chain ahead of the
chain flop nearest to them, on that flop's clock leaf.  The mute gates sit
on the D inputs of the output register.  Those inputs are register to
register paths with 710.7 ps of setup margin at SS in release 1.0 (the
"register logic" class of the path classes), far from the multiplier and
coefficient paths that set the block's margin.  The gates are combinational
ahead of a register that exists already, so they add no cycle to the 20
cycle latency and no delay to the output ports.  The band bit of each half
picks its band's mute bit, so the gate needs no state of its own.

The ``MUTE`` bits cross from ``axi_clk`` to ``core_clk`` without a
synchronizer, as the other configuration registers do, because the two
clocks are timed together (``axi_clk`` is ``core_clk`` divided by two with
aligned rising edges).  The transfer is a path of one ``core_clk`` period
(1 ns, 0.909 ns in the 1.1 GHz grade) from an ``axi_clk`` edge to the next
``core_clk`` edge.  A write therefore takes effect at a fixed
edge, which the specification states.

The 1.1 GHz grade (release 1.2)
-------------------------------

The faster digitizers deliver 2.2 GS/s, so each lane's recovered clock runs
at 275 MHz.  The grade ``mbrc_1100mhz`` keeps up with them.  It is a new
layout of release 1.1's RTL (the patched copy, ``MUTE`` included) with every
clock 10% faster, and it keeps 1.1's outline, pin shapes, pin order and M7
bands, so that the chip can place either grade in the same slot.  Its limits
stand in ``signoff/mbrc_1100mhz.limits.toml``.

.. list-table::
   :header-rows: 1

   * - Clock
     - 1.0 and 1.1
     - Grade
   * - ``core_clk``
     - 1.0 ns
     - 0.909 ns (1.1 GHz)
   * - ``axi_clk``
     - 2.0 ns
     - 1.818 ns, still ``core_clk`` divided by two and edge-aligned
   * - ``rx_clk0`` to ``rx_clk3``
     - 4.0 ns
     - 3.636 ns

The uncertainties, hold at FF, the port budgets in nanoseconds, scan shift at
100 MHz, the latency of 20 core cycles and the Gray, clock tree, SLVT and IR
targets stay those of the specification.  The macro power assumed for IR drop
is scaled by 1.1 with the clock.

The grade is built by the same scripts and settings as release 1.0, with
two parameters whose defaults leave 1.0 and 1.1 as they are.
``MBRC_CORE_PERIOD`` sets the period of ``core_clk`` in ps in the
constraints, from which ``axi_clk`` and the lane clocks follow, and
``CORE_ROWS`` fixes the outline at 1.0's 428 rows instead of sizing it from
the synthesized area.
``make grade-final`` runs the whole flow in ``build/g1100`` on the patched
RTL.  Macros and cells are placed anew.

Budgets at 0.909 ns
~~~~~~~~~~~~~~~~~~~

Every register path inside ``core_clk`` loses 91 ps.  The path classes of
the 1.0 layout (run r12, SS, ``func``) give what that leaves.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup at 1.0 ns
     - At 0.909 ns (derivation)
   * - Multiplier
     - +23.9 ps
     - -67.1 ps
   * - Coefficient fan-out
     - +33.1 ps
     - -57.9 ps
   * - Register logic
     - +38.5 ps
     - -52.5 ps
   * - Macro input
     - +50.3 ps
     - -40.7 ps
   * - Port
     - +161.3 ps
     - +70.3 ps
   * - Macro read
     - +483.0 ps
     - +392.0 ps
   * - Crossing (800 ps bound)
     - +579.6 ps
     - +579.6 ps, the bound does not follow the clock
   * - Scan (shift at 100 MHz)
     - +492.2 ps
     - +492.2 ps

Four classes miss by 41 to 67 ps if nothing else changes.  Synthesis maps
for the clock it is given, so the grade's netlist starts from 0.909 ns and
not from 1.0's netlist.  The 91 ps hold for ``core_clk`` paths only.  Paths
inside ``axi_clk`` lose 182 ps and paths inside a lane clock 364 ps, and the
port budgets change as in the next table.  Run r12 sorts by endpoint and not
by clock, so the class figures above are those of the worst ``core_clk``
endpoints, and the grade's own path classes (run r22) give every class at
0.909 ns.

The port budgets leave the following inside the block for the setup path
(period minus the outside delay and the setup uncertainty, counted from the
mean clock arrival, the lanes from ``rx_clk<k>`` at the pin).

.. list-table::
   :header-rows: 1

   * - Ports
     - Period
     - Outside delay max / min
     - Left inside at 1.0
     - Left inside in the grade
   * - ``lane<k>_*`` inputs
     - 3.636 ns
     - 1.6 / 0.4 ns
     - 2.28 ns plus insertion
     - 1.916 ns plus insertion
   * - ``trig_*`` inputs
     - 0.909 ns
     - 0.5 / 0 ns
     - 470 ps
     - 379 ps
   * - ``s_axi_*`` inputs and outputs
     - 1.818 ns
     - 1.0 / 0 ns
     - 940 ps
     - 758 ps
   * - ``out_*`` outputs
     - 0.909 ns
     - 0.45 / 0 ns
     - 520 ps
     - 429 ps, clock to output included

The output delay counts from the mean ``core_clk`` arrival, so an output
register clocked later than the mean loses what it lies late.  The output
registers get no scheduled skew and must stay within the sign-off's 30 ps of
the mean.  With the 5% late derate on up to 350 ps of the register's own
clock (17.5 ps), that leaves at least 381 ps for the register's clock to
output and the wire to the east edge (derivation, 429 - 30 - 17.5).  The
trigger port register has 379 ps from the north pin, less the same derate on
its clock.  Both registers stand at their pins already (port class
+161.3 ps at 1.0, +70.3 ps in the grade by derivation).  The lanes' hold
window does not change, because the 0.4 ns minimum input delay and the
insertion of the lane trees stay as they are.

The accumulator update and the coefficient RAM address share one cycle
(specification).  The add of the increment, the wrap, the select and the
route to the RAM pins must fit 0.909 ns minus the RAM's 55 ps of setup with
its typical-view derate and the 30 ps uncertainty, about 824 ps.  That path
is the macro input class, -40.7 ps by derivation.  The accumulators stay at
the RAM's pin edge, and the carry path of the adder is the first place for
SLVT cells.  The same pins need 50 ps of hold at FF (55 ps with the derate)
plus the 10 ps uncertainty.  Every sum bit also has a short path through its
last XOR and the select, so the pin with the least setup margin needs hold
delay as well.  A delay cell at the pin would lengthen its long path too, so
the hold delay must sit on the short branches ahead of the last XOR and the
select, off the carry path.  The path classes at SS and at FF check the
macro input class after each repair.

Hold at FF does not depend on the period.  SLVT cells are faster at FF as
well, so every SLVT cell on a short path takes hold margin away, and hold
repair at both corners follows each setup repair, with the flow's 15 ps hold
margin kept.

The Gray buses keep their 800 ps and 200 ps bounds.  800 ps is still less
than one ``core_clk`` period of 909 ps, so a new write pointer reaches the
first synchronizer flop within one core cycle and the four-cycle derivation
of the latency rule holds.  Even a pointer that changed at every edge of
its clock (0.909 ns apart for a read pointer) would leave a 200 ps spread
within one step.

IR drop scales with the current.  On the 1.0 layout at SS the drop was
13.5 mV (2.15%) at 69.8 mW (run r21).  Of that, 61.1 mW are the macros':
the 30 mW that the specification assumes and the 31.1 mW that the kit's
typical macro views give for the workload, which sign-off adds to it.  The
figure is therefore more pessimistic than the specification's case.
With the macro power and the switching power 1.1 times higher and about
1 mW more leakage from more SLVT cells, the grade draws about 78 mW
(estimate), which gives about 2.4% on the same grid (derivation, 2.15% x
78 / 69.8).  The margin to 2.5% is about 0.6 mV, so the IR check on the
first routed layout decides whether the grid needs more straps.  M6 is
doubled over the RAM columns already, and doubled M6 over the register
files put M7 pieces into band 1 (see `Power grid and IR drop`_).  Where the
grid needs more, pairs of M5 straps are added over the column that drops
most, which needs no change to the M7 bands.

SLVT may take up to 35% of the cells, against 7.7% in release 1.1.  Leakage
at SS is small beside the macro power (1.56 mW of 69.8 mW in release 1.1,
run r21), so the share is limited by hold and by the target rather than by
power.

The outline and the macros' columns stay those of 1.0, at 50.1% utilization
after synthesis at 0.909 ns (4,845 um2 of cells, 4,965 um2 of macros and
about 220 um2 of taps in 20,031 um2, run r22).  Timing repair adds 10 to 20% of cell
area, and the placement density stays at 0.60.

Levers for each class
~~~~~~~~~~~~~~~~~~~~~

The RTL stays as it is, so every class is closed by the layout.

.. list-table::
   :header-rows: 1

   * - Class
     - Levers, in order
   * - Multiplier
     - Synthesis at 0.909 ns, then setup repair with SLVT cells after
       detailed placement and again after the clock tree and on the global
       routes.  Scheduled skew of at most 10 ps on a product register whose
       next stage has slack, listed in the ledger.
   * - Coefficient fan-out
     - Placement of each multiplier group against its coefficient register
       and capture register, so that the 240 bits fan out over short wires.
       Repair buffers the long fan-out nets.
   * - Register logic
     - SLVT repair.  The output register stays at the east edge.
   * - Macro input
     - Accumulators at the RAM's pin edge, SLVT on the adder, delay cells for
       the RAM's hold only where setup has margin.
   * - Port
     - Port registers at their pins and within 30 ps of the mean clock
       arrival.  No scheduled skew.
   * - Hold
     - Hold repair at both corners after each setup repair, with the 15 ps
       margin.
   * - IR drop
     - Pairs of M5 straps over the column that drops most, if the first
       routed layout needs them.

The clock trees keep their structure and targets (350 ps of insertion and
80 ps of skew at SS, ``axi_clk`` within 25 ps of ``core_clk``'s mean).
Launch and capture share the tree down to the taps, so only the branches
below them differ, and the 5% derates on those branches come off every
``core_clk`` path (about 25 ps of the skew budget).  A shorter tree below the
taps therefore returns a few ps on every path.  Scheduled skew stays within
the 10 ps of the skew budget.

Known risks
-----------

* Each pipe reads 240 coefficient bits per cycle into 20 multipliers spread
  over half the block.  The capture register at the RAM pins and a register
  at each multiplier group give the fan-out a cycle of its own, and the
  coefficient routes compete with the M7 reservation.
* The accumulator update and the coefficient RAM address share one cycle,
  which the specification fixes.  A 17-bit add and select, the route to the
  RAM pins and the RAM's 55 ps setup must fit in 1 ns (0.909 ns in the
  1.1 GHz grade), so the accumulators sit at the RAM's pin edge.
* The deskew unit gathers all four lanes from the west column and releases
  the four buffers on the same cycle.  It cannot be pipelined inside the
  latency budget, so it relies on its central position and on M3 and M5.
* The reserved M7 tracks remove the layer that the long buses want, which
  puts more of them on M5 and M6 and may need pipeline stages on the north
  runs.
* The outline is fixed at RTL freeze.  A netlist that grows after that must
  fit in 173.34 x 115.56 um, and the east bands leave only 6.66 um beside
  them for the straps.
* The macros have a typical timing view only, so their timing and the IR
  figures that rest on their assumed power are estimates.
* Any rx tree insertion beyond the 350 ps target eats directly into the lane
  hold margin.

References
----------

.. [SKEW] 时钟偏差与 useful skew:零 skew 为什么不是最优,怎样故意调晚捕获时钟借时间
   (Clock skew and useful skew: why zero skew is not optimal, and how a
   deliberately late capture clock borrows time), section 5 (borrowing time,
   the mechanism and a two-stage example) and section 6 (limits for hold,
   multi-stage chains, OCV sign-off and forbidden cases).

.. [BUDGET] 有用偏差预算分配:useful skew 的预算化方法、skew 池统计、良率影响与 time borrowing 边界
   (Useful-skew budget allocation: budgeting, skew pool accounting, yield
   impact and the boundary with time borrowing), section 3 (priorities and
   implementation), section 4 (yield impact and safety margin) and section 6
   (common mistakes and the tape-out checklist).
