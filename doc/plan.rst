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
therefore the full rate.  A delay line reads the RAM for the next word one
and two cycles after each write, and it registers the delay that those reads
used with them.  The output register takes a word's samples from the bypass
(delays 0 and 1) or from the prefetched samples by that registered delay, so
a delay written between the reads and the word cannot send words that were
never fetched.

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

A coefficient command reaches a pipe as a one-cycle strobe in the core
domain.  The strobe and the pipe's command register have no reset, so a
command runs to its end through a core reset, as the sequencer's fixed-count
answer assumes.  The RAM takes the command's data from the staging registers
and its address and direction from the command fields, three core_clk edges
after the request rises.  A register reset clears those registers one
axi_clk cycle after the rest of the register domain, so it never changes
what a started command writes.  A reset that comes before the request clears
the request too, and the command is lost whole.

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
A write pointer changes at most once per ``rx_clk`` period (4 ns) and a read
pointer at most once per core cycle (1 ns), so a 200 ps spread keeps every
sampled value within one step of the pointer.  The 800 ps bound keeps a new
write pointer's arrival inside one core period, so the first synchronizer
flop takes it by the second ``core_clk`` edge after its launch,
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
of the latency rule holds.  A read pointer that changes at every core edge
(0.909 ns apart) still leaves a 200 ps spread within one step.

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

The compact derivative (release 1.3)
------------------------------------

The four-channel acquisition ASIC carries four copies of the block and gives
each a slot of 146.61 x 97.74 um (2,715 sites by 362 rows, 3:2, 14,329.7
um\ :sup:`2`), 28.5% less than release 1.1's outline.  The derivative
``mbrc_compact`` is a new layout of release 1.1's RTL (the patched copy,
``MUTE`` included) at the 1.0 GHz clocks, with every target of the
specification.  Its limits stand in ``signoff/mbrc_compact.limits.toml``.
The lanes stay on the west, the output stream on the east, and trigger and
AXI on the north, each edge in release 1.1's pin order, so that the chip's
buses keep their order.  The chip's timebase and trigger buses still cross
the block, so a third of the slot's M7 tracks stay reserved.

The derivative is built by the release 1.0 scripts with three parameters
whose defaults leave 1.0, 1.1 and the grade as they are: ``CORE_ROWS`` (362),
``MBRC_FLOORPLAN`` (``compact``), which selects the arrangement below in the
macro, pin, band, grid and clock-tree scripts and in the floorplan check, and
``MBRC_SPARES``, which adds the spare cells.  ``make compact-final`` runs the
flow in ``build/compact``.

Slot and utilization
~~~~~~~~~~~~~~~~~~~~

The die-size measure of the outline section gives 69.3% on the slot: 4,779.4
um\ :sup:`2` of cells after synthesis, 4,965.4 um\ :sup:`2` of macros and an
estimated 192.4 um\ :sup:`2` of taps over 14,329.7 um\ :sup:`2` (run r27).  At
release 1.0 the placed design held 5,443 um\ :sup:`2` of standard cells (scan,
buffers, repair and taps included), so about 5,500 um\ :sup:`2` are expected
after placement and about 5,900 um\ :sup:`2` after the clock trees and the
timing repair (estimate, from the growth seen in runs r02 to r15).  The
floorplan check holds the derivative to 65% to 75% at the floorplan and to
at most 85% after placement and in the final design, where the column plan
asks for 45% to 55% and at most 70%.

The column plan of release 1.0 does not fit.  Its coefficient column would
hold both 64x256 RAMs one above the other (93.6 of 97.74 um), and with the
15 um west strip and the 20 um gap between the RAM columns the east bands
would have 0.7 um beside them instead of the 4 um that their straps need (the
column script stops with that message on this die).

Macros
~~~~~~

The arrangement follows the data flow from west to east.  The positions are
the lower-left corners that the macro script computes from the die and the
macro sizes (run r27).

.. list-table::
   :header-rows: 1

   * - Macros
     - x (um)
     - y (um)
     - Orientation, pins facing
   * - ``u_elastic0`` to ``u_elastic3`` (register files)
     - 0.000
     - 73.440, 49.680, 25.920, 0.000
     - ``MY``, east
   * - ``u_delay0`` to ``u_delay3`` (delay RAMs)
     - 24.084
     - 75.600, 49.680, 25.920, 2.160
     - ``R0``, west
   * - ``u_pipe0`` and ``u_pipe1`` (coefficient RAMs)
     - 87.372
     - 49.680, 0.000
     - ``R0``, west

* The register files stand flush with the west edge, one at the foot of each
  lane's quarter, lane 0 at the top.  Each lane's 44 pins enter through the
  gap above its register file, so the 15 um strip of release 1.0 is not
  needed.  The strip over the register files and their keep-out (0 to 8.08
  um) is a soft placement blockage, so that the lane pins' wires enter over
  free rows.  The rows in the gaps run on to the delay RAMs' keep-out, 22
  um, and keep their end caps and taps.
* The west channel (8.08 to 22.08 um, 14 um wide, the shortest row that
  gets tap cells) holds the lane receivers, the elastic buffers' logic and
  synchronizers, the deskew unit and the delay lines.  The register files
  face it from the west and the delay RAMs from the east, so the write and
  read ports of every buffer and RAM lie on one channel.
* The delay RAMs are centred on their quarters at 24.084 to 40.804 um.
* The west pipe region (42.804 to 85.372 um, 42.6 um wide) holds each pipe's
  fractional-delay filter, its phase accumulators and coefficient capture
  register, the trigger capture and the register file, pipe 0 in the north
  half.  The coefficient RAMs face it, so the accumulator update and RAM
  address stay in their cycle at the pin edge, and the fractional-delay
  multipliers, which take most of the coefficient bits, read them there.
* The coefficient RAMs stand flush with the north and south edges at 87.372
  to 120.622 um.  The 2.88 um between them (46.80 to 49.68 um) lies inside
  both keep-outs and holds no cells, only wires.  They share one x range
  because each is 46.8 um tall in a 48.87 um half, so any other x would
  take a second 33 um of width from the pipes.
* The east region (122.622 to 146.610 um, 24 um wide) holds the image
  cancellers and the output stage.  The image taps come over the RAMs from
  the capture registers, and the filtered samples come across on M6, each
  through a register at its multiplier group.

Every macro keeps a keep-out of 2 um, and every lower edge lies on the 2.16
um grid (row and M4 pitch).  The soft blockage of release 1.0, 4 um wide
beside the pin edge of each coefficient RAM and 4 um past its corners, is
kept, now on the west side (81.372 to 85.372 um).  The floorplan check holds
the compact arrangement's own rules: each column at its planned x with its
orientation (``MY``, ``R0``, ``R0``), each register file and delay RAM in
its lane's quarter, each coefficient RAM in its pipe's half, the three bands
at their planned places with a pair of straps beside each edge and no
supply shape inside, the lane pins in their quarters, and the utilization
above.

Standard-cell density and routing demand
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cell area per region below is an estimate from release 1.0's placed
netlist (5,440 um\ :sup:`2`): registers by their names, and the multiplier
logic, which synthesis flattens, split 3:2 between the fractional-delay
filters and the image cancellers by their multiplier count (12 and 8 per
pipe).  The last column scales each region to the 5,900 um\ :sup:`2`
expected after the tree and the repairs, with 45 um\ :sup:`2` of spare
cells.

.. list-table::
   :header-rows: 1

   * - Region
     - Row area
     - Cells placed (estimate)
     - Density placed
     - Density final (estimate)
   * - West channel
     - 1,368 um\ :sup:`2`
     - 820 um\ :sup:`2`
     - 60%
     - 65%
   * - West pipe region
     - 4,161 um\ :sup:`2`
     - 3,020 um\ :sup:`2`
     - 73%
     - 79%
   * - East region
     - 2,345 um\ :sup:`2`
     - 1,600 um\ :sup:`2`
     - 68%
     - 75%
   * - All rows
     - 7,874 um\ :sup:`2`
     - 5,440 um\ :sup:`2`
     - 69%
     - 75.5%

The west pipe region is the densest, so the global placer's target density
is set from it (0.74) rather than from the average.  The growth after
placement is mostly hold buffers at the RAM inputs and the repairs of the
multiplier paths, both in the pipe regions.  The placement is judged at
global route by the congestion map by layer.

Release 1.0 routed 353,596 um of wire over 20,031 um\ :sup:`2` with the
global router's demand at 15% (M2), 25% (M3, M4), 16% (M5), 23% (M6) and 12%
(M7) of its derated capacity (run r15's build).  The macros block M1 to M4,
so the capacity of M2 to M4 scales with the area outside the macros (9,364
against 15,066 um\ :sup:`2`, 0.62), and that of M5 to M7 with the whole area
(0.715).  With wires about 15% shorter the share grows by 1.37 on M2 to M4
and 1.19 above: 21% (M2), 34% (M3, M4), 19% (M5), 28% (M6) and 15% (M7)
(estimate).  M3 and M4 therefore carry the most, and the local peaks decide.
M7 loses a third of its tracks to the bands, which lie over the macros and
the register files' strip.  The pipe regions keep all their M7, but band 1
also covers 10.8 of the west channel's 14 um, so the channel's vertical runs
(the deskew gather and release) stay on M3 and M5, as in the column plan.

Reserved M7 bands and supply straps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three bands are each a ninth of the width (16.29 um, about 254 tracks at
the 0.064 um pitch) over the full height, a third of the M7 tracks in all.
In this arrangement they lie over the macro columns, which need no M7
signal of their own, because every macro pin is on M4 and the macros'
abstracts block only M1 to M4.  This departs from the column plan, whose
bands lie over no macro.  The chip's buses then pass 3 layers above the
macros' top blocked layer.  A RAM's own grid reaches M7 only over the RAM,
so every macro keeps a pair of M7 straps over part of it: band 1 leaves one
over the register files' west edge, band 2 ends 2.43 um short of the delay
RAMs' east edge so that a pair stands over it, and band 3, centred on the
coefficient RAMs, leaves a pair over each of their edges.

.. list-table::
   :header-rows: 1

   * - Band
     - x (um)
     - Lies over
   * - 1
     - 2.632 to 18.922
     - the register files and their strip, and the west 10.8 um of the west
       channel
   * - 2
     - 22.082 to 38.372
     - the delay RAMs' west keep-out and all but their east 2.43 um
   * - 3
     - 95.852 to 112.142
     - the coefficient RAMs, centred

The M7 straps follow the rule of the column plan: pairs of 0.544 um straps
0.544 um apart, at no more than about 10.8 um, 0.5 um clear of each band.
A stretch with room for one pair only gets one.

.. list-table::
   :header-rows: 1

   * - Stretch
     - x (um)
     - Pairs
     - Over
   * - West of band 1
     - 0 to 2.632
     - 1
     - the register files
   * - Band 1 to band 2
     - 18.922 to 22.082
     - 1
     - the west channel's east edge
   * - Band 2 to band 3
     - 38.372 to 95.852
     - 6
     - the delay RAMs' east edge, the west pipe region and the coefficient
       RAMs' west edge
   * - East of band 3
     - 112.142 to 146.610
     - 4
     - the coefficient RAMs' east edge and the east region

Every band has a pair on each side, and no strap lies inside a band.  The
logic regions are fed from both sides by M7.  The RAMs under the bands are
fed by their own M6 straps (2.7 um pitch) from the pairs beside the band:
the delay RAMs from the pair over their east edge, up to 15 um away, and
the coefficient RAMs from the pairs over both edges, their middle 8.65 um
from one rail's pair and 9.73 um from the other's.  Neighbouring RAM grids,
whose regions now overlap by up to 1.8 um, must not put ``VDD`` and ``VSS``
on one track.  The floorplan
check holds the bands and straps, and a check of the first floorplan found
no ``VDD`` shape over a ``VSS`` shape on M5, M6 or M7 (run r27).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Spacing
     - Place
   * - West
     - 176
     - M4
     - 0.096 um (two tracks)
     - each lane's 44 pins over 4.13 um in the gap above its register
       file, inside its quarter (lane 0 from 91.93 to 96.06 um)
   * - North
     - 133
     - M5
     - 0.288 um (six tracks)
     - 45.08 to 83.10 um, centred on the west pipe region, ``axi_clk`` at
       67.26 um
   * - East
     - 65
     - M4
     - 1.26 um
     - as release 1.1, each half of ``out_data`` over 80% of its half
   * - South
     - 29
     - M5
     - 0.864 um
     - ``core_clk`` at the middle (73.31 um), from 60.35 to 84.54 um

The gaps above the register files are 6.15 to 9.12 um high, so a lane's
pins fit with room to spare, and their M4 wires run straight east between
two register files into the west channel.  The order on every edge is
release 1.1's, which sign-off's ``[frozen]`` check holds.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid is the column plan's (M1 and M2 rails, M5 and M6 straps at 5.4 um,
M6 at 2.7 um over the RAMs, extra M5 straps over the register files, M7
pairs between the bands), built by the same script from the new bands.  At
1.0 the workload drew 69.8 mW at SS, 61.1 mW of it in the macros (the
specification's 30 mW and the kit views' own), and the worst drop was 13.5
mV (2.15%) at lane 3's register file (run r21).  The macros' currents do not
change with the slot.  The cells' current, about 9 mW, now flows in the
rows of the slot (7,874 against about 13,290 um\ :sup:`2`), 1.69 times as
dense, so the drop that the rails add grows by up to that much.

The longer M6 runs under the bands cost little.  A delay RAM draws 4.76 mA
at 0.63 V, about 0.6 mA on each of its eight ``VDD`` straps, and a 0.288 um
M6 strap has about 1.3 mohm per um (the kit's M6 at 11.9 mohm per um for
0.032 um), so even 15 um of it drops about 0.006 mV under that load.  What
matters is that each RAM's grid reaches an M7 pair at all: with band 2
centred on the delay RAMs, none stood over them, their grids joined no M7,
and the sign-off IR check read a drop of 111% (run r30).  The drop
therefore stays where it was, in the rails, the vias and the macros' M4
supply pins.  The estimate is 2.2% to 2.4% at the register files and below
that at the RAMs, with the delay RAMs the first place to look in the
report.  The sign-off IR check on the routed layout decides.

Because drops at two levels add, the requirements share the 2.5% between
the block and the chip.  The sign-off check measures the block from its M7
straps, so whatever the block uses of the 2.5% is no longer free for the
chip's grid, and the integration notes give the chip the rest.

Clock trees
~~~~~~~~~~~

The ``core_clk`` structure keeps the trunk from the middle of the south edge
to the die's centre (73.31, 48.87), which lies in the west pipe region.  The
two H-tree bars stand in the logic, not at the quarters of the width, which
fall on the delay RAMs and the coefficient RAMs.

.. list-table::
   :header-rows: 1

   * - Level
     - Position (um)
   * - Trunk and centre
     - (73.31, 1.5), then (73.31, 48.87)
   * - West bar and taps
     - x = 47.80 (5 um east of the delay RAMs' keep-out), taps at y = 24.44
       and 73.31
   * - East bar and taps
     - x = 134.62 (middle of the east region), taps at y = 24.44 and 73.31

The registers west of the coefficient RAMs (x < 87.372) go to the west taps,
the rest to the east taps.  The east bar's wire crosses the coefficient
column in the 2.88 um gap or above the RAMs on M5 and M6.  The gated
branches, the ``axi_clk`` root, the lane trees, the RAM clock pins and the
balancing after the tree are as in the column plan.  The west taps carry
about two thirds of the registers over up to 42 um, so the tree builder
adds more levels there, and the balancing delays the east taps to match.
The targets stay 350 ps of insertion and 80 ps of skew at SS.

Hold at FF
~~~~~~~~~~

Shorter wires lower the data arrival on short paths, so hold margins shrink
by their wire delay.  The flow keeps its hold margin of 15 ps at both
corners, and the scan inputs, whose path was the worst hold path in release
1.0 (+13.5 ps at FF), keep their south-edge pins and port budgets.  The
RAMs' 50 ps hold is met with delay cells at their pins, and the keep-outs
leave room for them on each pin edge.

Spare cells
~~~~~~~~~~~

The derivative carries spare gates for metal-only fixes.  Each group has a
low and a high tie cell, two inverters, a NAND2, a NOR2, an AOI21, an OAI21,
a buffer and two flip-flops (``DFFHQNx1``, not a scan flop), 11 cells, all
RVT.  Every input is tied through the group's tie cells (the flops' clock and
data low), and the outputs stay open.

The groups stand on a regular grid over the core.  A square grid leaves no
point farther than the pitch divided by the square root of 2 from a node, so
a reach of 30 um allows a pitch of up to 42.4 um.  The budget of 1% of the
design cells (placed logic, flops and buffers, without macros, taps, fillers
and tie cells) allows ceil(0.01 x cells / 11) groups, whose pitch over the
core is the square root of the core area divided by that count.  The script
takes the smaller pitch and tightens it in 3% steps until the groups that are
left reach the budget.  A grid point on a macro, a keep-out or a blockage
moves to the nearest free row, and is dropped where a kept group lies within
half a pitch.  On the slot, 33,500 design cells after global placement give
a budget of 31 groups and a pitch of 19.0 um on an 8 x 5 grid, 35 groups
after 5 drops, 385 cells (1.15%), with every row point within about 13 um of
a group (estimate from a trial run; the report gives the figures of the
layout).

The groups are created after global placement and scan stitching, so they
are on no chain, and their clock pins are tied, so they are on no clock
tree.  The gates and tie cells are ``dont_touch``, so the repairs keep them.
The flops are left free, because the tree builder stops on a flop it may not
touch; the repairs have no reason to change an unloaded flop.  The placed
gate leaves out the sign-off timer's warnings that name only spare pins
(their clocks are tied on purpose).  ``make spares-report-compact`` writes
each group's place and contents and checks that every group is complete,
every input tied, no spare on a clock net or a chain, the reach within 30 um
and the share within 0.7% to 1.5%.  The README counts the spares apart from
the design's cells.

Trigger mask from spare cells (release 1.4)
-------------------------------------------

Release 1.4 adds ``CTRL.TRIG_MASK`` (:doc:`interface`) to the compact
derivative after its hand-off, when only the metal masks may still change.
The cells, their places and the fill stay as released in 1.3, and the fix
is made from the spare cells with metal and vias alone.  The RTL, model and
bench changes are a patch (``eco/trig_mask.patch``) that the build applies
after ``eco/mute.patch`` to its own copy, and the patched RTL is synthesized
only as the reference of the equivalence checks.  ``eco/trig_mask_eco.tcl``
reconnects the spares on release 1.3's routed database, and
``eco/held_wiring.py`` with ``eco/held_route.tcl`` routes the changed nets
while every other wire is held as released.

Logic in the spare cells' types
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every register of the released netlist is a scan flop with an inverted
output only, so the nets below are the registers' QN outputs unless said
otherwise.  The slave loads ``CTRL`` when ``execute`` is high and the write
address decodes to ``CTRL``, and during the register reset.  That load
enable already exists as one net (the select of ``ENABLE``'s hold
multiplexer), and so do the inverted write strobe of byte 0, the inverted
write data bit 1 and an active-high copy of the register reset.

The spare flop has no reset pin, so the reset goes through its D logic.
It holds the inverted mask, so that its QN output is ``TRIG_MASK`` itself
and its D input is 1 whenever the register reset is asserted, whatever the
flop holds.  With ``L`` the load enable, ``S_n`` the inverted strobe,
``D_n`` the inverted data bit and ``R`` the reset:

.. code-block:: text

   select   = NOR2(INV(L), S_n)                 load of CTRL with WSTRB[0]
   keep_n   = AOI21(select, D_n, R)
   next_n   = OAI21(select, TRIG_MASK, keep_n)  = R | select & ~D | ~select & ~TRIG_MASK
   TRIG_MASK = QN of DFFHQNx1 (D = next_n, clock axi_clk)

The trigger gate goes on the D input of the trigger capture register
``u_trigger.port_valid_q``, so a masked ``trig_valid`` never becomes a
trigger, and its phase is not loaded either, because the phase register
loads only with a captured trigger:

.. code-block:: text

   capture D = NOR2(INV(trig_valid), BUF(TRIG_MASK))

The buffer holds the mask back at FF, where the mask flop's ``axi_clk``
leaf can run ahead of the capture register's ``core_clk`` leaf (see Timing).

The read-back adds ``TRIG_MASK`` to bit 1 of the read data register
``u_regs.r_data_q[1]`` when a ``CTRL`` read is answered.  Its old D input
holds ``r_data_q[1]`` when no read is answered and gives the read value
(0 for ``CTRL``) when one is.  The inverted answer strobe exists as one net
(``answer`` is ``ar_held & ~r_valid & ~cmd_busy``).  No net of the netlist
decodes word address 1 alone, so a functional search over the read
address's decode found the pair below, whose AND is exactly word address
1: the inverted address bit 5 and a net that selects word addresses 1, 8
to 11 and 24 to 31.

.. code-block:: text

   answer_ctrl = NOR2(NAND2(decode_1_8_24, A5_n), answer_n)
   new D       = INV(AOI21(answer_ctrl, TRIG_MASK, old D))

That is 11 gates and one flop, 12 spare cells in all:

.. list-table::
   :header-rows: 1

   * - Part
     - Group (centre, um)
     - Cells
   * - Mask register
     - 17 (64.9, 48.9)
     - INV, NOR2, AOI21, OAI21, DFFHQNx1
   * - Trigger gate
     - 30 (45.8, 88.1)
     - INV, NOR2, BUF
   * - Read-back
     - 24 (64.0, 68.4)
     - NAND2, NOR2, AOI21, INV

Group 17 is the nearest complete group to the slave's write registers
(``enable_q`` at 56.9, 52.9, the load enable's gate at 56.1, 52.4 and the
strobe and data registers at 59.8 to 66.0, 52.7 to 54.0).  Group 30 is the
nearest to the trigger capture register (47.8, 97.2) and the hold buffer
that feeds it (48.2, 96.1).  Group 24 is the nearest group with a NAND2,
NOR2, AOI21 and inverter left over to the read data register (71.1, 60.8)
and the answer strobe's driver (72.1, 61.3).  Each group keeps its tie
cells, its buffer and the cells that the fix does not use.

Nets cut and joined
~~~~~~~~~~~~~~~~~~~

The script finds each net from the register names, as a pin of a named
register or an input of the gate that drives such a pin, and prints what
it found.  The decode net and the reset copy are named, and the reset copy
is checked to come from the register reset synchronizer
(``u_axi_reset``) through an even number of inverters.  Before the fix is
made, ``eco/trig_mask_nets.py`` evaluates the load enable, the reset copy,
the inverted answer strobe and the decode net, and the D inputs of the
strobe, data and address registers (so that their QN outputs are those
registers inverted), over all values of their inputs with the cells'
Liberty functions, and compares each with the function that the plan
gives it.  The two D-pin nets and the trigger input are taken by pin and
need no such check.

.. list-table::
   :header-rows: 1

   * - Net (release 1.3 name)
     - Found as
     - Change
   * - ``_35284_``
     - input A2 of the gate driving ``u_regs.enable_q`` D
     - joins the mask register's inverter
   * - ``_00547_``
     - QN of ``u_regs.w_strb_q[0]``
     - joins the select NOR2
   * - ``_00552_``
     - QN of ``u_regs.w_data_q[1]``
     - joins the keep AOI21
   * - ``net1283``
     - reset synchronizer output, two inverters down
     - joins the keep AOI21
   * - ``clknet_leaf_10_axi_clk_root_out``
     - the ``axi_clk`` leaf whose buffer stands nearest to the spare flop
     - gains the spare flop's clock pin
   * - ``net3998``
     - D of ``u_trigger.port_valid_q``
     - cut from the capture register, feeds the gate's inverter
   * - ``_09088_``
     - D of ``u_regs.r_data_q[1]``
     - cut from the register, feeds the read-back AOI21
   * - ``_09090_``, ``_00109_``
     - the word address decode and QN of ``u_regs.ar_addr_q[5]``
     - join the read-back NAND2
   * - ``_09007_``
     - input A1 of the gate driving ``u_regs.r_data_q[0]`` D
     - joins the read-back NOR2

Every one of these nets is routed on M1 to M4 in release 1.3, and the
route stage stops if a changed net has a shape above M4 in the released
DEF.  With the five tie nets of the three groups, whose loads change, and
12 new nets, the fix routes 27 nets again.  The sign-off goal is twice
that, 54.

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

The spare flop is clocked by ``clknet_leaf_10_axi_clk_root_out``, whose
buffer stands 1.1 um from it.  The leaf's 21 sinks become 22, so the
``axi_clk`` tree has one new sink.  The router routes the whole leaf net
again (on M1 to M4, as it was), so the arrival at its 21 flops changes by
a few ps as well as by the flop's pin load.  The clock report and sign-off
timing measure both.  The reset goes through the D logic as above, so
``TRIG_MASK`` is cleared at the first ``axi_clk`` edge with the register
reset asserted, as ``ENABLE`` is, and a core reset does not reach it.

The spare flop is on no scan chain, but ``axi_clk`` carries the scan clock
in shift mode, so the flop loads from its D logic at every shift cycle,
with the values that the chains hold.  Its value at capture therefore
follows the shifted pattern.  The pattern generator must model it as a
non-scan flop clocked in shift, or take it as unknown, in which case the
``trig_valid`` path into the capture register and ``r_data_q[1]`` lose
their coverage.  Either way the flop and its D logic (four gates) are
not observed by scan.  The test program covers the fix with a functional
register test: write ``CTRL`` with ``WSTRB[0]`` set and cleared and read
bit 1 back, set the mask and pulse ``axi_rst_n`` and read 0, read
``DELAY_k`` and ``COEF_DATA_i`` values with bit 1 at 0 while the mask is
set, and send triggers with the mask set and cleared.

Timing
~~~~~~

The margins below are release 1.3's at the endpoints that the fix
changes, from its sign-off parasitics, with the fix's expected cost.

.. list-table::
   :header-rows: 1

   * - Path
     - 1.3 margin
     - Expected after the fix
   * - ``trig_valid`` to the capture register, setup SS (500 ps budget)
     - 237.9 ps
     - about 180 ps (an inverter, a NOR2 and about 20 um of wire)
   * - ``trig_valid`` to the capture register, hold FF
     - 36.4 ps
     - larger, the gate adds delay
   * - ``TRIG_MASK`` to the capture register, ``axi_clk`` to ``core_clk``, setup SS
     - new
     - about 800 ps (1 ns less the 30 ps uncertainty, the flop and about 60 um of
       M1 to M4 wire)
   * - ``TRIG_MASK`` to the capture register, hold FF
     - new
     - about 25 ps (see below)
   * - read data bit 1, setup SS and hold FF
     - 469.9 and 53.0 ps
     - about 40 ps less setup margin, more hold margin
   * - mask register D, setup SS (2 ns) and hold FF
     - new
     - over 1 ns of setup; hold from the flop's own output and from
       ``w_data_q[1]`` on the same tree

The hold margin of the mask into the capture register rests on the two
clocks' FF arrivals in release 1.3 from its sign-off parasitics: 121.6 ps
at the earliest on leaf 10's flops and 139.8 ps at the latest on the
capture register.  The mask must therefore arrive more than about 18 ps
plus the capture register's hold time (8 ps) and the 10 ps uncertainty
after its launch, which the flop's clock-to-output and about 60 um of wire
alone would just meet.  Group 30's spare buffer ahead of the NOR2 adds
about 15 ps at FF and costs nothing that matters at SS.

The joined nets' other paths keep over 700 ps of setup margin at SS and
gain only a few fF of load.  Timing is judged after the fix from sign-off's
parasitics at SS and FF.  A repair, if one were needed, would also use
spare cells only.

Masks
~~~~~

The fix changes M1 to M4 and V1 to V3 only.  The changed nets are routed in
a scratch layout where every other net is special, so that the router sees
its wires as fixed shapes and moves none, and only M1 to M4 are offered to
the changed nets.  Their wiring is then put back into the patched DEF.  The
sign-off configuration freezes the base layers, the ports, the pins, the
outline and every shape on V4, M5, V5, M6, V6 and M7.

Low-power revision (release 1.5)
--------------------------------

The acquisition ASIC carries two copies of the block and its power budget
now allows at most 60.0 mW for each on the sustained workload at SS, where
release 1.1 takes 69.78 mW (run r21).  The low-power revision ``mbrc_lp``
keeps release 1.1's function bit for bit at the ports (with ``MUTE``,
without ``TRIG_MASK``) and is laid out anew by the 1.0 scripts in release
1.1's slot: the same outline, ports, pin shapes and order, and M7 bands.
Its RTL change is a patch, ``eco/low_power.patch``, that the build applies
after ``eco/mute.patch`` to its own copy (``make lp-source``); the bench and
the model stay release 1.1's, unchanged.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Run r40 breaks release 1.1's sign-off power report down
(``scripts/power_breakdown.py``; ``runs/power_eco1.txt``).  Of 69.78 mW,
30.00 mW is the specification's macro power that the limits add to each
macro (3.0, 6.0 and 1.5 mW per 128x64, 64x256 and 32x46 macro), which no
design change moves.  The other 39.78 mW:

.. list-table::
   :header-rows: 1

   * - Class
     - mW
     - What it is
   * - Macros, the kit's views
     - 31.08
     - 29.61 internal, nearly all clock-pin energy that the views charge on
       every clock edge (2.69 mW for each 1.0 GHz clock pin, 0.67 mW for each
       250 MHz register-file write clock), 0.18 switching, 1.29 leakage
   * - Flops
     - 4.28
     - 6,850 flops; the two pipes' 4,977 flops (2.87 mW) already run on the
       pipe's datapath clock gate, clocked on 30% of core edges on the
       workload
   * - Clock tree
     - 1.68
     - 259 buffers and gates
   * - Combinational
     - 2.73
     - 30,300 cells, 2.29 mW of them in the pipes
   * - Cell leakage
     - 0.27
     - RVT 0.05, LVT 0.09, SLVT 0.13

The macros' clocks run on every core edge, but the workload accesses them
far less often.  The sign-off workload's activity (run r40, from the
simulation of the routed netlist) gives each macro's enable high for this
share of core cycles:

.. list-table::
   :header-rows: 1

   * - Macros
     - Enable
     - Share of core cycles
     - Why
   * - Register files, read port (4)
     - ``ren``
     - 0.077
     - one lane word read in four core cycles while the lanes stream, and
       none while the registers are set up
   * - Delay RAMs (4)
     - ``ce``
     - 0.226
     - write, read A and read B in each four-cycle slot while streaming
   * - Coefficient RAMs (2)
     - ``ce``
     - 0.306
     - every cycle while streaming, and the coefficient writes
   * - Register files, write port (4)
     - ``wen`` on ``rx_clk``
     - 0.996 of lane edges
     - the lanes write every word, valid or not

The workload streams for about 30% of its length; the rest is register
set-up over AXI, with the lanes running and the core idle.

Measures
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Measure
     - Saving on the workload (estimate)
     - On unbroken streaming
     - Cost
     - Taken
   * - Gate each register file's read clock with its read enable
     - 4 x 2.69 x (1 - 0.077) = 9.93 mW
     - 4 x 2.69 x 0.75 = 8.07 mW
     - four clock gates; the read enable now has a clock-gate setup check
     - yes
   * - Gate each delay RAM's clock with its enable
     - 4 x 2.69 x (1 - 0.226) = 8.34 mW
     - 4 x 2.69 x 0.25 = 2.69 mW
     - four clock gates; the enable now has a clock-gate setup check
     - yes
   * - Gate each coefficient RAM's clock with its enable
     - 2 x 2.69 x (1 - 0.306) = 3.73 mW
     - 0
     - one gate on the clock of the tightest paths (the accumulator to the
       RAM address, and the RAM to the multipliers; DR-25)
     - no: not needed for the target, and it risks the tightest class
   * - Register clock gating of the core flops that load once a slot (the
       delay lines' slot registers, about 600 flops, 0.58 mW)
     - at most 0.3 mW
     - at most 0.3 mW
     - gates on 16 register groups, enables on the word valid
     - no: small beside the macros
   * - Sizing and threshold recovery after timing closure
     - at most 0.2 mW (cell leakage is 0.27 mW, combinational power 2.73 mW)
     - the same
     - a repair pass that trades slack for power
     - no: small, and it spends the hold and setup margins
   * - Leave the write clocks ungated
     - 0
     - 0
     - the lanes write every rx cycle, so a gate would save nothing
     - (rule)

Total against the target, on the sign-off workload: 69.78 - 9.93 - 8.34 =
51.51 mW, plus the eight gates' own power (a few uW each at 1.0 GHz; about
0.05 mW in all) and minus the switching of the eight gated clock wires on
idle cycles (about 0.08 mW, from r40's 0.12 mW for the ten macro clock
buffers, eight gated, each idle on 77% to 92% of cycles): about 51.5 mW
against 60.0 mW.  The specification judges power on the bench's sustained
workload, which streams for 30.1% of its length, and the target is met
there.  It is not met on unbroken streaming (DR-46): the pipes' gated flops
(2.45 mW at a 0.30 clock share) and combinational cells (2.29 mW) scale
with the streaming share as well, so release 1.1 would draw about 80.8 mW
and the revision about 70 mW.  As an estimate the revision draws about
43.5 + 26.5 d mW at a streaming share d, and 60.0 mW holds up to d of about
0.62.  A chip that streams without a break needs a measure on the pipes'
own power, which this revision does not take; this stays open.

These savings rest on the kit's macro views, which charge the clock pin's
energy on every edge whether or not the macro is accessed.  A memory whose
view charges only enabled cycles already draws the accessed share; there the
gates would save only the switching of the macro clock pins and their wires
on idle cycles, about 0.1 mW for the eight gated clocks, and the revision
would need other measures (the coefficient RAM gate would then save nothing
either).  The specification's 30.0 mW of macro power is added whatever the
clock does.

The gates in the wrappers
~~~~~~~~~~~~~~~~~~~~~~~~~

Each register-file wrapper (``mbrc_rf_32x46``) gates its read clock with
``ren`` through a ``mbrc_clock_gate`` (``u_read_gate``), and each delay-RAM
wrapper (``mbrc_sram_128x64``) gates its clock with ``ce`` (``u_gate``).  The
gate is the kit's integrated clock gate: a latch that is open while the
clock is low passes ``enable | scan_en``, and the gated clock is the clock
AND the latch.  The macro still gets ``ren`` and ``ce`` on its pins.  The
elastic buffers and delay lines gain a ``scan_en`` input from the top's port.
The write clocks (``rx_clk<k>`` on ``wclk``) and the coefficient RAMs are
unchanged.

*Function.*  A macro now sees a clock edge exactly in the cycles whose
enable is high at that edge, the only edges at which 1.1's macro did
anything.  In the macro models the read register loads only at an edge with
its enable high and holds otherwise, and the RAM's output holds across
writes and idle cycles, so a macro with the gated clock holds the same read
data in every cycle as 1.1's did with the clock running: the delay line
captures read A one cycle after it (``step_q[1]``) and read B one cycle
after that, and the elastic buffer's data is used from the cycle after the
read until the next read, which come only at enabled edges.  The kit's view
has no function; its output changes only after a clock edge, as in any
synchronous memory, so the revision relies on the same premise as release
1.1: a memory's output holds across cycles without an enabled edge.  Writes to the delay RAM are enabled cycles too
(``ce`` covers ``we``).

*Shift.*  ``scan_en`` holds each gate open, so in shift every macro is
clocked on every edge as in 1.1, and the scan chains (which hold no macro)
are unchanged.  The gates are not scan elements.  When ``scan_en`` falls,
each latch takes its enable in the next low phase of the clock, so the
first capture edge is gated by the functional enable, as the capture of
1.1's macro was decided by the same enable at its pin.

*Resets.*  The enables come from reset registers (the delay line's
``step_q`` and the word valid, the deskew unit's read), so during a core
reset they are low and the gates shut, where 1.1's macros were clocked but
disabled: the same contents and outputs.  A reset in mid-traffic stops the
enables at the reset's first edge, as in 1.1.  The gate's latch has no reset;
before the clock's first low phase its state is unknown, and so is the
first edge of the macro clock, which changes nothing that 1.1's macro held
at power-up (its contents and output are unknown until written and read).
The lane resets act on the write side, whose clock is untouched.

*Timing of the enables.*  In 1.1 the read enables reach the register files
with +270 ps of setup slack and the delay-RAM enables with +350 ps or more
at SS, against the macros' 50 ps setup (r40's layout).  The delay-RAM
enable is the OR of the word valid and the slot register ``step_q``; the
read enable ``lane_read`` is combinational from the write-pointer
synchronizers (which have no reset) through the Gray compare and the
four-lane condition of the deskew unit, and is held at 0 from the first
reset edge by the reset registers ``ready`` and the search state.  The
gate's latch closes at its own clock pin, which is driven from the parent of
a leaf (below), about one leaf buffer (45 ps) ahead of the registers, and
its setup at SS is 57 to 66 ps against the macro's 50 ps by the kit's
tables at a light load, so the enable loses about 55 to 60 ps and the read
enables keep about +210 ps (DR-49).  The revision's own timing gives the
figures: with the strong gates that the clock tree gives them the enable
setup is 89.9 ps at SS, and the enables keep +281.2 ps of setup at SS and
+104.9 ps of hold at FF with sign-off's parasitics (run r41, ``make
path-classes-lp``).  The sign-off timer checks the
gate's enable as a clock gating check from the gate's Liberty.  Hold of the
enables at FF was over +130 ps at the macros, and the gate's clock pin is
earlier than the launching flops' by about one leaf buffer, which only adds
to it.

*Clock tree.*  The 1.0 flow takes each macro clock pin off its clock before
the tree builder and hangs it afterwards on the register tree beside the
nearest leaf through its own ``BUFx6f`` driven from the leaf's parent net,
so that the macro pin arrives with the registers around it.  In the
revision the gate takes that buffer's place: its clock pin is taken off
before the tree builder as the macro pins are, it stands beside the macro's
clock pin, and after the tree is built it is driven from the parent of the
nearest leaf.  The gated macro pin then arrives one gate delay after that
parent net, where 1.1's arrived one buffer delay after it.  The RTL's
``ICGx1`` would be far too slow for a macro clock pin (183.6 ps and a 357 ps
output slew at SS with 25 fF, DR-47), so the clock-tree completion gives
each macro clock gate one of the kit's strong LVT gates (``ICGx5p33DC``,
``ICGx6p67DC`` or ``ICGx8DC``, 36 to 43 ps at this load, against 44.7 ps for
the ``BUFx6f``), and the macro pins stay balanced with the registers within
the ``core_clk`` skew target (80 ps at SS with derates, 45 ps planned for
the tree).  The clock report counts each gated macro pin as a ``core_clk``
sink.

*Hold into the macros.*  The macro pins' hold (50 ps, 55 ps with the
typical-view derate) is met with delay cells at their pins, as in 1.1.  A
gate that is a few ps slower than the buffer makes the macro clock later and
takes those ps from the hold margin of the macro inputs at FF, which the
repair after the clock tree restores.

*What stays.*  No port, pin, band or outline changes.  The eight gates add
about 2 um2 of cells and eight clock sinks; the revision needs no new
timing exception.  The Gray pointers, crossings, scan chains and resets are
release 1.1's.

Layout
~~~~~~

The revision is built by the 1.0 scripts on the patched copy with the 1.0
floorplan, pins, bands and grid (``make lp-final``), as the grade was, with
settings whose defaults leave releases 1.0 to 1.4 as they were.  Each idea
is judged at placement or global route, and the layouts that look closed are
signed off by ``signoff/mbrc_lp.toml``, whose ``[frozen]`` start is release
1.1's final DEF with the ports, pins and outline kept.  The flow's setting
``MBRC_MACRO_GATES`` gives the number of macro clock gates that the clock
tree stage must find (eight); unset, as for releases 1.0 to 1.4, the stage
runs as before and finds none.

The first layout closed as built (run r41): placed ``core_clk`` setup
+32.9 ps with ideal clocks, no global-route overflow, no router violation,
and SIGNOFF PASS with 51.47 mW on the workload, setup +30.9 ps at SS, hold
+12.1 ps at FF and 1.09% static drop.  The measured savings equal the
estimates above (9.93 and 8.32 mW).

Second low-power revision (release 1.6)
---------------------------------------

Release 1.5 meets 60.0 mW on the whole workload run, but that run streams
for only about 30% of its length.  The acquisition ASIC streams without a
break while it acquires, so the budget must hold there too.  The second
low-power revision ``mbrc_lp2`` keeps release 1.1's function bit for bit at
the ports (with ``MUTE``, without ``TRIG_MASK``), is laid out anew by the
1.0 scripts in release 1.1's slot, and must draw at most 60.0 mW at SS over
the workload's unbroken stream: the activity from 10,700 to 14,650 ns of the
workload run, inside the bench's 4,000-cycle throughput measurement and with
its three triggers.  Its RTL change is ``eco/low_power_2.patch``, which the
build applies after ``eco/mute.patch`` and ``eco/low_power.patch`` to its
own copy (``make lp2-source``).  The bench and the model stay release
1.1's.

Power while streaming
~~~~~~~~~~~~~~~~~~~~~

Run r43 measured sign-off's power check over the window on the routed
layouts of releases 1.1 and 1.5 (``signoff/mbrc_lp2.toml`` with the build
named by its ``source`` and ``layout`` variables).  Release 1.5 draws
71.76 mW there and release 1.1 82.39 mW, so 11.8 mW must go from 1.5.

.. list-table::
   :header-rows: 1

   * - Class (release 1.5, window)
     - mW
     - Where
   * - Specification's macro power
     - 30.00
     - fixed
   * - Macros, the kit's views
     - 20.77
     - coefficient RAMs 2.69 internal each, clocked and enabled on every
       cycle, plus 0.21 and 0.32 switching; delay RAMs 2.03 each, clocked
       on three cycles in four (write, read A, read B); register files 1.35
       each (read and write clocks on one cycle in four); leakage 1.29
   * - Flops
     - 9.61
     - the pipes' 4,977 flops take 8.12 mW, of which the multipliers'
       4.22, the coefficient registers 1.52 (every bit clocked on every
       cycle and changing on about half, as the bands alternate), the tap
       lines 0.69; 3,878 flops change on 3 cycles in 10 or more (6.90 mW),
       1,140 never change (0.67 mW)
   * - Clock tree
     - 2.71
     -
   * - Combinational
     - 8.67
     - 8.01 mW in the pipes: multiplier partial products 4.70 and
       product adders 0.64, the sums 0.97, operand muxes 0.54, tap lines
       0.33, coefficient registers and their selects 0.37
   * - Cell leakage
     - 0.21
     - RVT 0.05, LVT 0.06, SLVT 0.10

The clock pins of a macro cost 2.69 mW per pin at 1.0 GHz in the kit's
views.  In the window each pipe enters one sample per cycle, alternating
band A and band B, and reads a coefficient word for each.  The phase index
``acc[15:10]`` of a band moves only when the accumulator crosses a multiple
of 1,024: with the workload's increments (0x41, -0x23, 0x37, -0x19) once in
15.8, 29.3, 18.6 and 41.0 samples of the band, plus once at each trigger.
So a pipe needs a new word on 4.9% (pipe 0) and 3.9% (pipe 1) of its
entries.  The delay line reads A and B in each four-cycle slot.  For an even
delay the two addresses are equal, and for an odd delay read B of one slot
is read A of the next, so one read per slot carries all the data.

Held coefficient words
~~~~~~~~~~~~~~~~~~~~~~

Each pipe holds, for each band, the band's 120-bit half of the last
coefficient word read for it, its phase index and a valid bit.  A band
enters only on every second cycle, so the read decision is made a cycle
ahead (DR-51).  In every cycle between two entries of a band, the held
index is compared with the two values that the band's accumulator can load
at its next entry: the step (``acc + INC``) and the trigger's phase plus
the band's offset.  Each result is registered as a skip flag.  At the entry
the flag is picked by the same select as the accumulator's value (a pending
trigger at the band-A sample that shows it, or the trigger taken for band
B), and the RAM is enabled for a command or for an entry without the picked
flag.  The RAM's clock is gated to the enabled cycles as the delay RAMs'
are, and its gate enable sees registered terms only.

Band A's trigger flag needs the trigger's phase one cycle before the pipe
takes it.  The trigger unit therefore has an output of its next phase
(``phase_next``: the armed phase when a trigger is armed, else the held
phase), which the top level wires to both pipes beside the phase itself.
The flags clear at their band's entry, where the held word can change, at a
coefficient command and in reset.  Band B's flags also clear at the first
band-A entry after a release.  The first band-A entry after a release
always reads, and so does an entry in reset, whose word may never reach a
held word.  No other read is forced.  A changed ``INC_k`` or ``OFFSET_k``
is in the next compare, because the flags are recomputed in every cycle
from the registers that the accumulator loads from.  An extra read would be
exact, since the RAM changes only while stopped, but it would cost power,
and the monitor of reads that bring nothing new in ``make
lp2-gating-check`` allows none.

The held word and its index load from the RAM output at the next edge,
where release 1.1 loads its capture registers, through a clock gate of
their own.  The valid bits and skip flags stay on the ungated clock with
the core reset, so that an invalidation never waits for a load (DR-53).
The held word then stands in for the capture register, and the filter's
coefficient registers at the multiplier groups load from it through a
band select, as they loaded from the capture register (DR-52).  The next
entry of the same band comes two cycles later at the earliest, so the held
word is stable for as long as those registers need it.

A coefficient command keeps the RAM port as in release 1.1 and is always
carried out.  The table gives each event that could leave a held word
stale, what the revision does and the outcome at the ports.

.. list-table::
   :header-rows: 1

   * - Event
     - Held words
     - Outcome at the ports
   * - Coefficient command over AXI while streaming
     - The command is refused (``SLVERR``, ``COEF_ERR``) and never reaches
       the pipe, so the RAM and the held words are unchanged.
     - Release 1.1's: the stream goes on with the same coefficients.
   * - Coefficient command while stopped (write or read)
     - Both bands' held words become invalid and the skip flags clear at
       the command's RAM cycle.
       A sample that enters in that cycle takes the RAM output, as in
       release 1.1.
     - Release 1.1's.  The next stream starts with a release, which
       invalidates the words again.
   * - Release (first word after alignment)
     - Band A reads at the first word's band-A entry whatever its flags
       hold.  Band B's held word becomes invalid and its flags clear there,
       so band B reads at its next entry.
     - Release 1.1's.
   * - Trigger
     - The accumulator jumps to the trigger phase; the index comparison
       reads a new word when the index differs.
     - Release 1.1's.
   * - ``INC_k``, ``OFFSET_k``, ``DELAY_k`` or ``MIRROR`` write while
       running
     - No coefficient word changes; a new phase index is caught by the
       comparison.
     - Release 1.1's (the interface allows a change within two words; the
       revision changes in the same cycle as release 1.1).
   * - Core reset in mid-stream
     - The valid bits and skip flags clear in reset.
     - Release 1.1's: the stream stops and restarts with a release.
   * - AXI reset in mid-stream
     - Nothing in the core changes until ``ENABLE`` falls.
     - Release 1.1's.
   * - Scan shift and back to functional mode
     - The held words, valid bits and skip flags take scanned values.
     - Not defined by the interface until the next release, as in release
       1.1, whose capture registers also hold scanned values.  The release
       reads both bands' words again.
   * - Unknown start state
     - The valid bits and skip flags clear at the core reset that must
       follow power-up.
     - Release 1.1's after the reset.

The delay RAM reads once per slot.  At an even delay read A and read B
have the same address and no write lies between them.  The delay line
records the address of the word at the RAM output with a valid bit, which
every write clears, and skips read B when its address matches, so the macro
output serves both reads only across idle cycles.  At an odd delay read A
of a slot has the address of read B of the slot before, across the slot's
write.  The delay line keeps its own copy of the half of read B's word that
read A takes at an odd delay (bits 39 to 20, the word's sample 1), with its
address and a valid bit, taken when read B is captured.  Read A is skipped
when the copy is valid, its address matches and the delay is odd, and the
capture then takes the copy, so no reuse relies on the macro output across
a write (DR-54).  The copy needs no marker bit, because the marker belongs
to sample 0 of its word and read A at an odd delay gives no marker.  The
copy's valid bit clears on a write to its address, on a core reset and at a
release.

A slot whose read A is made at delay 0 or 1 reads the RAM not at all,
because the output register then takes the word from the bypass by the
delay registered with that read (the repair of a delay change while
streaming).  Such a slot leaves the copy's valid bit clear, so that a later
odd delay takes read A from the RAM.  The workload streams band 1 at delay
0, and its delay RAM then runs one access a slot instead of two (0.67 mW
less at SS over the window).

Every delay of 2 or more and a delay change while running read what
release 1.1 reads.
After a change from an odd delay to the next even one, or from an even
delay to the one two above, read A repeats the address of the last read B
and reads the RAM once, because it needs sample 0 and the marker, which the
copy does not hold.  The read monitor counts that read as bringing nothing
new, so the scenario runs make no such change except from delays 0 and 1,
whose read B address is written in the next slot.

Throughput stays at one sample per pipe per cycle and the marker word's
latency stays at release 1.1's 20 cycles, since no stage is added.  The
accumulator still addresses the RAM in the entry cycle.  The index
compares have a cycle of their own and end at the skip flags, so the RAM's
clock-gate enable adds only the flag select to the entry logic.

Measures
~~~~~~~~

Savings are estimated on release 1.5's window power (71.76 mW, run r43).

.. list-table::
   :header-rows: 1

   * - Measure
     - Saving (estimate)
     - Cost
     - Taken
   * - Read a coefficient word only when a band's phase index changes,
       with both bands' words held in each pipe, and gate the coefficient
       RAM clock
     - 2.69 x (0.951 + 0.961) = 5.14 mW of clock pins, and about 0.50 mW
       of RAM output switching
     - 2 x 254 held flops on gated clocks (loaded on under 5% of cycles),
       three clock gates per pipe, four 6-bit compares into four skip
       flags and a 17-bit add per pipe
     - yes
   * - Reuse the delay RAM's last word (one read per slot)
     - 4 x 2.69 x 0.25 = 2.69 mW
     - 37 flops (the 20-bit copy, two addresses, two valid bits and the
       copy select) and two 7-bit compares per delay line
     - yes
   * - Coefficient capture and filter coefficient registers taken from
       the held words (release 1.1's capture registers and the filter's
       coefficient registers alternate between the bands every cycle)
     - the capture registers' 0.60 mW in run r43, about 0.43 mW less the
       band select that moves to the held words' outputs; the registers at
       the multiplier groups stay (DR-52)
     - a 2:1 select at the held words
     - yes
   * - Image coefficient delay registers (DR-3) carrying an index: a ring
       of three words per band, written only on a read, and a two-bit slot
       carried with each sample
     - 0.92 mW in run r43 (480 flops that change on half the cycles),
       about 0.43 mW after the ring select and a register for its output
     - 2 x 288 ring flops on gated clocks, a 6:1 select and 48 flops
       ahead of the image multipliers (DR-52)
     - second step, if exact
   * - Register clock gating of the filter tap lines per band
     - the tap lines' 560 flops take 0.69 mW (run r43), and a gate per
       band saves about their clock pins on half the cycles, 0.15 mW
     - two gates per pipe
     - no: small
   * - Operand isolation
     - none while streaming: every multiplier has a new operand on every
       cycle
     - 
     - no
   * - Sizing and threshold recovery after timing closure
     - about 1.06 mW (5% of the cells' 21.2 mW), leakage is only 0.21 mW
     - a repair pass that spends setup margin
     - after the first layout, if needed
   * - Skip delay-RAM reads while a lane's delay is 0 or 1
     - 0.67 mW on the workload after the reuse (one lane at delay 0)
     - the outputs in the slot after a delay change from 0 or 1 would
       differ from release 1.1's, which reads stale RAM words there
     - no: not release 1.1's outcome cycle by cycle

Total: 71.76 - 5.64 - 2.69 - 0.43 - 0.43 = about 62.6 mW, and about
61.5 mW with recovery, against 60.0 mW (DR-50).  The estimates for the pipe
registers are the weakest (flop power from r43's averages), and the clock
tree loses about 600 sinks that run on every cycle, which is not counted.
The first layout decides; the gap of about 1.5 mW stays open until then,
and a measure on the pipes' 8.0 mW of combinational power would be the
next step.  Release 1.1's 82.39 mW
falls to about the same figure, since release 1.5's measures stay.

These savings rest on the kit's macro views, which charge the clock pins on
every edge.  With a memory that charges only accessed cycles, releases 1.5
and 1.1 would already draw the accessed share, and the coefficient and
delay-RAM measures would save their skipped accesses alone: about 2 x 2.69
x 0.95 and 4 x 2.69 x 0.25 mW as access energy, if an access costs what a
clock edge costs in the views, and nothing of the idle clocks.

Layout
~~~~~~

The revision is built by the 1.0 scripts on the patched copy (``make
lp2-final``) in release 1.1's outline, pin shapes, pin order and M7 bands.
``MBRC_MACRO_GATES`` is ten for the revision (the eight of release 1.5 and
the two coefficient RAM gates); unset, releases 1.0 to 1.5 build as they
were.  The held words' gates sit on the core clock beside the pipes'
datapath gates, with the datapath gate's enable in their own, so that no
gate is nested: behind the datapath gates (run r45) their trees arrived
about 100 ps after the rest of ``core_clk`` at SS.  ``CORE_ROWS`` keeps
release 1.0's 428 rows, and ``MBRC_VT_RECOVERY`` moves cells with setup
slack to spare to a higher threshold voltage at the end of the ECO stage.  New paths at 1.0 GHz: the compares into the skip flags,
among them the trigger unit's next phase through band A's trigger sum in
each pipe, the skip flags into the coefficient RAM's clock-gate enable
(DR-51), the delay line's copy into its capture register, and the held
word through the band select into the registers at the multiplier groups,
in the coefficient fan-out class (DR-52).  Hold at FF on the held words is
from register to register on one clock.

Outcome
~~~~~~~

Measured over the window at SS: the first layout drew 63.21 mW (run r45);
threshold recovery, DR-51's and DR-54's fixes and the un-nested held-word
gates brought the revision to 62.67 mW (runs r46 and r48), and clock gates
on the configuration registers cost 0.55 mW and were taken back (run r47).
The target of 60.0 mW is missed by 2.67 mW and stays open in
``signoff/pending``.  The remaining 20.2 mW of the cells are mostly the
pipes' multipliers (9.1 mW), which one sample per pipe per cycle keeps
busy, and the 41.4 mW of the specification's macro power and of the
register-file and delay-RAM accesses that every sample needs; measures not
yet tried are a coefficient delay that carries a held-word index instead
of the words (about 1.0 mW at most, from the image coefficient delay's
0.95 mW and the filter coefficient registers' 0.64 mW, with DR-52's timing
cost) and operand isolation in the multipliers.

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
