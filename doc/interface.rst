Mantova-BRC interface specification
===================================

Mantova-BRC aligns four bands from the harmonic mixer, delays each by a
programmed number of samples and a programmed fraction of a sample, cancels
the image that each band carries from its conjugate partner, and sends the
corrected bands to the synthesis filter.  This document gives what is seen at
the ports and registers, fully enough to verify the block from.  The floorplan,
clocks and budgets are in the plan (:doc:`plan`).

The block comes in two speed grades with the same ports, registers and
behaviour.  The figures below are those of the 1.0 GHz grade (releases 1.0
and 1.1).  The 1.1 GHz grade (release 1.2) runs ``core_clk`` at 1.1 GHz,
``axi_clk`` at 550 MHz and each ``rx_clk<k>`` at 275 MHz, so its stream
carries 2.2 GS/s.  Every figure given in clock cycles, such as the latency
and the edge at which a register write takes effect, holds in both grades.
The compact derivative (release 1.3) is the 1.0 GHz grade of release 1.1 in
a smaller outline for the four-channel part.  Its ports, registers,
behaviour and pin order along each edge are those of release 1.1.

Ports
-----

All ports are scalars or packed vectors.  Every input port has a driving cell
and every output a load in the constraints (:doc:`integration`).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     - --
     - 1.0 GHz core clock
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core domain reset, active low
   * - ``axi_clk``
     - in
     - 1
     - --
     - 500 MHz register clock, ``core_clk`` divided by two, rising edges aligned
   * - ``axi_rst_n``
     - in
     - 1
     - asynchronous
     - register domain reset, active low
   * - ``rx_clk0`` to ``rx_clk3``
     - in
     - 1
     - --
     - 250 MHz recovered clock of lane *k*
   * - ``rx_rst_n0`` to ``rx_rst_n3``
     - in
     - 1
     - asynchronous
     - reset of lane *k*, active low
   * - ``lane0_data`` to ``lane3_data``
     - in
     - 40
     - ``rx_clk<k>``
     - two complex samples (see `Lane words`_)
   * - ``lane0_valid`` to ``lane3_valid``
     - in
     - 1
     - ``rx_clk<k>``
     - the word is present
   * - ``lane0_marker`` to ``lane3_marker``
     - in
     - 1
     - ``rx_clk<k>``
     - deskew marker, qualified by valid
   * - ``trig_phase``
     - in
     - 16
     - ``core_clk``
     - trigger phase, unsigned fraction of a sample (units of 2^-16)
   * - ``trig_valid``
     - in
     - 1
     - ``core_clk``
     - trigger strobe, one cycle per trigger
   * - ``s_axi_*``
     - in/out
     - --
     - ``axi_clk``
     - AXI4-Lite slave, 16-bit address, 32-bit data (see `Register interface`_)
   * - ``out_valid``
     - out
     - 1
     - ``core_clk``
     - both halves of ``out_data`` carry a sample
   * - ``out_data``
     - out
     - 64
     - ``core_clk``
     - ``[31:0]`` pipe 0 (bands 0 and 1), ``[63:32]`` pipe 1 (bands 2 and 3)
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in functional mode, 1 in scan shift
   * - ``scan_in``
     - in
     - 13
     - per chain
     - chain inputs: 0 to 7 ``core_clk``, 8 ``axi_clk``, 9 to 12 ``rx_clk0`` to ``rx_clk3``
   * - ``scan_out``
     - out
     - 13
     - per chain
     - chain outputs, same order

The AXI4-Lite ports are ``s_axi_awaddr[15:0]``, ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_araddr[15:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid`` and ``s_axi_rready``.  There are no protection ports.

Number formats
--------------

Every sample and coefficient is two's complement.  Rounding is always
"add half, then shift right arithmetically", written ``rnd(v, s) = (v + 2^(s-1)) >>> s``,
so ties round toward plus infinity.  ``sat14(v)`` limits ``v`` to
[-8192, 8191] and reports whether it did.

Lane words
----------

A lane word is taken at a rising edge of ``rx_clk<k>`` when
``lane<k>_valid`` is 1.  It holds two consecutive complex samples of band
*k*, the earlier one first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[9:0]``
     - sample 0, I
   * - ``[19:10]``
     - sample 0, Q
   * - ``[29:20]``
     - sample 1, I
   * - ``[39:30]``
     - sample 1, Q

``lane<k>_marker`` marks sample 0 of its word as the alignment sample.  The
source sends the marker in the same word of all four lanes, at intervals of at
least 32 words.  The lane clocks are frequency-locked to the core clock's
reference, so a lane delivers one word for every four core cycles on average.
A lane may skip words (``valid`` low), and the stream then pauses.  A skip
of one or two words is always a pause.  A skip that leaves more than 16 core
cycles without a common read is a ``STALL`` event.

Output words
------------

Each half of ``out_data`` carries one sample of one band of its pipe.

.. list-table::
   :header-rows: 1

   * - Bits of each half
     - Field
   * - ``[13:0]``
     - I, 14 bits, in units of 1/8 of an input LSB
   * - ``[27:14]``
     - Q, same units
   * - ``[28]``
     - band: 0 for band A of the pipe (band 0 or 2), 1 for band B (band 1 or 3)
   * - ``[29]``
     - marker: the sample is the alignment sample of its band
   * - ``[30]``
     - trigger: the sample is the first of a record (see `Trigger`_)
   * - ``[31]``
     - saturation: a limit was applied to this sample

The two pipes run in lockstep: both halves carry the same band tag and sample
index in every valid cycle.  While running without pauses the order is
A(n), B(n), A(n+1), B(n+1) in consecutive cycles, which is one complex sample
per pipe per cycle, 2 GS/s in all (2.2 GS/s in the 1.1 GHz grade).  A lane pause inserts cycles with
``out_valid`` low between pairs.  When ``out_valid`` is 0 the value of
``out_data`` is not defined.

Operation
---------

Software writes the configuration and the coefficient memories while the
block is stopped (``CTRL.ENABLE`` = 0), then sets ``ENABLE``.  The block then
flushes the four elastic buffers, searches for the marker on every lane,
aligns the lanes, and streams.  A ``CTRL`` write with ``ENABLE`` 1 while
``ENABLE`` is 1 does not restart the stream.

A ``CTRL`` write that clears ``ENABLE`` stops the stream at a fixed edge.
Take the ``axi_clk`` rising edge at which ``s_axi_bvalid`` rises for the
write as ``core_clk`` edge 0.  Samples loaded into the output register at
edge 0 or earlier are sent, and ``out_valid`` is 0 from edge 1 on.

Elastic buffers and alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane writes its words into a 32-word buffer on its own clock.  The core
reads all four buffers in the same cycle (a common read), at most once every
four core cycles and only when every buffer holds a word.  A common read
removes the word that it reads from each buffer.

The buffers are read at no other time, with one exception: during the search
the core reads the oldest word of a lane that holds no marker word yet, to
inspect its marker bit, and reads each such word once.  So a word is read at
most twice between its write and its removal (once by the search and once by
the common read), and while the block streams every read is a common read.
Removing a word without a read (a discard, a flush or a dropped marker) is
allowed at any time.

Alignment (the search) works as follows.  A lane whose oldest word carries no
marker discards it.  A lane whose oldest word carries a marker keeps it.  When
every lane holds its marker word and at least one word after it, the block
releases: the four marker words are read in one common read, and the stream
starts with them.  ``STATUS.ALIGNED`` is then 1.

The offset between the lanes must stay at most *P* - 14 lane cycles, where
*P* is the marker interval in words (18 lane cycles at the least interval of
32).  Offsets of up to 10 lane cycles are always absorbed, which covers the 8
that the block must absorb.  A lane that holds its marker word and has 13 or
more words buffered while another lane is still searching shows an offset.
The first time this happens in a search, the holding lanes drop their marker
words and every lane searches on for the next marker, because lanes that
leave a flush a word apart can catch different markers.  The second time,
the search ends with an offset error (an event, below).  Within the limit, an
offset of 14 lane cycles or more therefore always gives an offset error, one
marker interval later, and offsets of 11 to 13 give one or not depending on
the clock phases.  An offset within 10 lane cycles of a nonzero multiple of
*P* can align the lanes on different markers with no event, and the bands
then stream out of step.

After the release every common read compares the four marker bits.  These
conditions are events:

.. list-table::
   :header-rows: 1

   * - Event
     - Status bit
   * - the marker bits of a common read disagree
     - ``MISMATCH``
   * - a lane buffer was full when a word arrived (the word is lost)
     - ``OVERFLOW``
   * - a lane entered reset (``rx_rst_n<k>``)
     - ``LANE_FLUSH``
   * - the search ended with an offset error
     - ``OFFSET_ERR``
   * - 16 core cycles passed after the release without a common read
     - ``STALL``

An event sets its sticky status bit, increments ``EVENTS``, flushes all four
buffers and starts a new search.  Several events in one cycle count once.
While ``ENABLE`` is 0 no condition is an event, so none of these status bits
is set and ``EVENTS`` does not count.

An event drops ``out_valid`` from the 4th ``core_clk`` edge after it.
Samples loaded into the output register before that edge are sent, and
those behind them are discarded.  A marker mismatch is the event of the edge
after the common read of the mismatching word (the deskew register in the
latency table of :doc:`plan`).

A flush empties a buffer from both sides.  A lane comes out of a flush only
after its write side has been seen to restart from an empty buffer, so a lane
whose clock has stopped stays not ready (``LANE_READY[k]`` = 0) and the
search waits.

Coarse delay
~~~~~~~~~~~~

Band *k* is delayed by ``DELAY_k`` samples (0 to 256).  Output sample *m* of
the delay is input sample *m* - ``DELAY_k``, counting the alignment sample as
sample 0.  Samples from before the release read as zero, with no marker, so
the marker appears ``DELAY_k`` samples late in that band.  A write to
``DELAY_k`` while running takes effect within two words; samples around the
change may repeat or be skipped, and samples from before the release still
read as zero.

Fractional delay
~~~~~~~~~~~~~~~~

Each band has a phase accumulator ``acc`` of 17 bits: one integer bit
``acc[16]`` and 16 fraction bits.  It takes a new value at every sample of the
band:

* at the first sample after a release: ``OFFSET_k``;
* at a triggered sample: ``trig_phase`` + ``OFFSET_k``;
* otherwise: ``acc`` + ``INC_k`` (``INC_k`` is a signed 17-bit value).  If the
  sum leaves [0, 2) it wraps modulo 2, and ``RANGE_ERR[k]`` is set.  This is
  not an event, and the stream goes on.

The new value is used for the same sample.  Its phase ``p = acc[15:10]``
selects one coefficient word, and ``b = acc[16]`` selects the tap window.
With ``x`` the band's delayed input and ``h_p[j]`` the six 12-bit
fractional-delay coefficients of phase *p*:

.. code-block:: text

   S_I = sum over j = 0..5 of h_p[j] * x_I[m - b - j]
   S_Q = sum over j = 0..5 of h_p[j] * x_Q[m - b - j]
   y_I = sat14(rnd(S_I, 7))
   y_Q = sat14(rnd(S_Q, 7))      band not mirrored
   y_Q = sat14(rnd(-S_Q, 7))     band mirrored (MIRROR[k] = 1): the conjugate

``x[m]`` is the band's newest sample.  Samples from before the release are
zero, and so are filter outputs from before the release.  With ``h_p[2]`` = 1024 and the other taps 0, the output is the input
delayed by two samples and scaled by 8 (three more fraction bits).  The output
carries the marker flag of ``x[m - 2]``, so at phase 0 the marker stays on the
sample that it marks.

Image cancellation
~~~~~~~~~~~~~~~~~~

Within a pipe, band A's partner is band B and band B's partner is band A.
With ``y`` the band's filter output at sample *n*, ``z`` the partner's, and
``c0``, ``c1`` the band's two complex 12-bit image coefficients of the phase
read for sample *n*:

.. code-block:: text

   P_I = c0_re*z_I[n] + c0_im*z_Q[n] + c1_re*z_I[n-1] + c1_im*z_Q[n-1]
   P_Q = c0_im*z_I[n] - c0_re*z_Q[n] + c1_im*z_I[n-1] - c1_re*z_Q[n-1]
   out_I = sat14(y_I[n] - rnd(P_I, 11))
   out_Q = sat14(y_Q[n] - rnd(P_Q, 11))

This is ``y - (c0*conj(z[n]) + c1*conj(z[n-1]))`` with coefficients in units
of 2^-11.  The saturation flag of an output sample is 1 if any of the four
``sat14`` steps of that sample limited its value.

The first two samples that a band produces after a release (``m`` = 0 and 1)
are not output, so the first valid output is the alignment sample.

Coefficient memory
~~~~~~~~~~~~~~~~~~

Each pipe has 64 coefficient words of 256 bits, one for each phase.  Band A's
coefficients are in bits ``[119:0]`` and band B's in ``[239:120]``, each
laid out as follows; bits ``[255:240]`` are stored and unused.

.. list-table::
   :header-rows: 1

   * - Bits (band A; add 120 for band B)
     - Coefficient
   * - ``[12j+11:12j]``, j = 0 to 5
     - ``h[j]``
   * - ``[83:72]``
     - ``c0_re``
   * - ``[95:84]``
     - ``c0_im``
   * - ``[107:96]``
     - ``c1_re``
   * - ``[119:108]``
     - ``c1_im``

The contents are not reset by any reset.

Trigger
~~~~~~~

A trigger is a cycle with ``trig_valid`` = 1.  It is held and applied to the
next sample pair of both pipes, all four bands at the same sample index, so
the record starts at the same index in every band.  Each trigger falls on a
pair by the rule below.  When two triggers fall on the same pair, the later
one replaces the earlier, so only its phase is loaded.  Triggers that fall on
different pairs each start a record.  Counting the ``core_clk`` edge at which the
block samples ``trig_valid`` as edge 0, the triggered pair is the first pair
whose band-A sample is loaded into the output register at edge 13 or later.
The first pair that a trigger can mark is the alignment pair, so a trigger
that would fall on one of the two samples before it (which are not output)
is held to the alignment pair.  A trigger is discarded if the block is not
streaming (not aligned, stopped or in reset) when it is sampled, and a pending
trigger is discarded by an event, a stop or a core reset.  The block streams
from the edge after the release's common read (edge 0 in `Latency`_), so a
trigger sampled at that read's edge is discarded.

Band mute
~~~~~~~~~

Setting ``MUTE[k]`` zeroes band *k* in the output stream without changing
its timing, so that the synthesis filter can be calibrated with the other
bands alone.  A sample of a muted band leaves with I, Q and the saturation
bit at 0.  Its band, marker and trigger bits, its cycle in the stream and
``out_valid`` are exactly as they would be without the mute, and the other
bands are not changed.  The mute is applied where a sample enters the output
register, so it adds no cycle and needs no stop or new alignment.  Nothing
ahead of the output register sees it: the image of a band is still
cancelled with its partner's samples as they were computed, muted or not,
and ``RANGE_ERR`` and the other status bits of a muted band are set as
without the mute.

A write takes effect at a fixed edge.  Take the ``axi_clk`` rising edge at
which ``s_axi_bvalid`` rises for the ``MUTE`` write as ``core_clk`` edge 0
(the rising edges of the two clocks are aligned).  Every sample loaded into
the output register at edge 0 or earlier is sent with the old ``MUTE``
value, and every sample loaded at edge 1 or later with the new one.  A
sample loaded at edge *n* is on ``out_data`` from edge *n* until edge
*n* + 1.  When band *k* is muted, its last sample sent unchanged is
therefore loaded at edge 0 or earlier, and its first zeroed sample is the
first band-*k* sample loaded at edge 1 or later; unmuting swaps the two.
While the stream runs without pauses each band has a sample every second
cycle, so the first sample with the new value is loaded at edge 1 or 2.

``MUTE`` is a configuration register of the ``axi_clk`` domain.  A write
while ``ENABLE`` is 0 is stored at once and applies to the first sample that
the next start sends.  A core reset leaves ``MUTE`` as it is, and a write
during a core reset completes normally and applies once the block streams
again.  ``axi_rst_n`` clears it with the rest of the configuration.

Release 1.0 has no ``MUTE`` register.  There, a write or a read of offset
0x14 answers ``DECERR`` and a read returns 0, as for any address without a
register.

Trigger mask
~~~~~~~~~~~~

Setting ``CTRL.TRIG_MASK`` keeps the block from taking triggers while its
stream goes on, so that one copy of the block can be kept out of a trigger
bus that several copies share (while its bands are calibrated with ``MUTE``,
for example).  While ``TRIG_MASK`` is 1, a cycle with ``trig_valid`` = 1 is
not a trigger: it marks no sample, loads no phase and does not replace a
pending trigger.  A trigger sampled before the mask applies is held and
applied as usual.  The output stream, ``STATUS``, ``EVENTS``, the throughput
and the latency are the same as without the mask.

The mask applies at a fixed edge.  Take the ``axi_clk`` rising edge at which
``s_axi_bvalid`` rises for the ``CTRL`` write as ``core_clk`` edge 0.
``trig_valid`` sampled at edge 0 or earlier is judged by the old
``TRIG_MASK`` value, and ``trig_valid`` sampled at edge 1 or later by the new
one.  Clearing the mask therefore lets the first trigger through at edge 1.

``TRIG_MASK`` is bit 1 of ``CTRL``.  It is written in the same write as
``ENABLE``, under ``WSTRB[0]``, and reads back in bit 1.  ``axi_rst_n``
clears it with the rest of the configuration, and a core reset leaves it as
it is.  The register reset also clears ``ENABLE``, so no sample follows
while the mask is cleared that way.

Release 1.4 is the compact derivative of release 1.3 with this register
added.  Releases 1.0 to 1.3 have no ``TRIG_MASK``.  There, bit 1 of ``CTRL`` reads
as 0 and writes to it are ignored, so software that writes 0 to it runs on
every release.

Latency
~~~~~~~

With ``DELAY_k`` = 0, the last sample of the marker word leaves the output
register at most 20 core cycles after the buffers are read for the marker
word, in both bands of both pipes.  The count runs from the ``core_clk`` edge
at which the release's common read takes the marker words out of the buffers
(edge 0) to the edge that loads the marker word's last sample into the output
register.  The read of the marker word follows the core's sight of the word
after the marker on the last lane, which comes within 4 core cycles of the
``rx_clk`` edge that took that word (pointer synchronizer and release
decision), so at the ports the same sample leaves at most 24 core cycles
after that ``rx_clk`` edge.

Register interface
------------------

The slave accepts one write and one read at a time.  A write takes its
address and data in either order and answers with ``BRESP``; a read answers
with ``RRESP`` and ``RDATA``.  Responses are ``OKAY`` (00), ``SLVERR`` (10)
for a coefficient command while running, and ``DECERR`` (11) for an address
with no register, whose reads return 0.  ``WSTRB`` selects the bytes written.
Registers are at word addresses, and address bits ``[1:0]`` are ignored.
Bits outside the fields read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4D425243
     - block identifier
   * - 0x04
     - ``CTRL``
     - RW
     - 0
     - ``[0]`` ENABLE, ``[1]`` TRIG_MASK (from release 1.4)
   * - 0x08
     - ``STATUS``
     - RO, W1C
     - 0
     - ``[3:0]`` LANE_READY (RO), ``[4]`` ALIGNED (RO), ``[5]`` MISMATCH,
       ``[6]`` OVERFLOW, ``[7]`` LANE_FLUSH, ``[8]`` OFFSET_ERR, ``[9]`` STALL,
       ``[13:10]`` RANGE_ERR per band, ``[14]`` COEF_ERR.  While ENABLE is
       0, ALIGNED is 0 and LANE_READY[k] shows whether lane *k* has come out
       of its last flush
   * - 0x0C
     - ``EVENTS``
     - RO, write clears
     - 0
     - ``[15:0]`` event count, saturating at 65535.  Any write clears it,
       whatever its data and ``WSTRB``
   * - 0x10
     - ``MIRROR``
     - RW
     - 0xA
     - ``[3:0]`` band is mirrored (odd bands at reset)
   * - 0x14
     - ``MUTE``
     - RW
     - 0
     - ``[3:0]`` band *k* is muted (from release 1.1)
   * - 0x20 + 4k
     - ``DELAY_k``
     - RW
     - 0
     - ``[8:0]`` coarse delay in samples.  A write whose value (all 32 bits,
       after ``WSTRB``) is above 256 stores 256
   * - 0x30 + 4k
     - ``OFFSET_k``
     - RW
     - 0
     - ``[15:0]`` phase offset, fraction of a sample
   * - 0x40 + 4k
     - ``INC_k``
     - RW
     - 0
     - ``[16:0]`` signed phase increment per sample, units of 2^-16, read
       back without sign extension
   * - 0x50
     - ``COEF_CMD``
     - RW
     - 0
     - ``[5:0]`` ADDR, ``[8]`` PIPE, ``[16]`` WRITE, ``[17]`` READ (self-clearing)
   * - 0x60 + 4i
     - ``COEF_DATA_i``
     - RW
     - 0
     - staging bits ``[32i+31:32i]`` of a coefficient word, i = 0 to 7

A ``COEF_CMD`` write stores ADDR and PIPE under ``WSTRB``, even when it is
refused.  It is a command only if it sets WRITE or READ with ``WSTRB[2]``
set.  A command with WRITE set copies the staging registers into word
ADDR of pipe PIPE; with READ set it copies that word into the staging
registers, readable from the next access on.  With both set, the write is
done first.  The write response of a command comes at most 5 ``axi_clk``
cycles (WRITE), 6 cycles (READ) or 8 cycles (both) after the later of its
address and data is accepted.  A read accepted meanwhile is answered only
after that response.  Both are done only while
``ENABLE`` is 0.  While ``ENABLE`` is 1 the command is not carried out, the
response is ``SLVERR`` and ``COEF_ERR`` is set.  The stream never reads a
coefficient word that a command is changing.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* A write and a read of one register accepted in the same cycle: the read
  returns the value from before the write.
* A status condition and a W1C write of its bit in the same cycle: the bit
  stays set.
* An event and a write to ``EVENTS`` in the same cycle: the count becomes 1.
  Such a write, and a W1C write of ``MISMATCH`` to ``STALL`` or of
  ``RANGE_ERR``, acts at the 2nd core_clk edge after ``s_axi_bvalid`` rises
  for it.  A condition or an event at that edge wins.
* A read accepted after the B handshake of a ``STATUS`` W1C or an ``EVENTS``
  write sees its effect.  A read accepted at or before that edge may return
  either value.
* A coefficient command while running: see above.  A ``CTRL`` write that
  sets ``ENABLE`` is the only way to start (``TRIG_MASK`` may change in the
  same write), and commands are carried out in the order written.
* A trigger pending when an event, a stop or a core reset comes: discarded.
* A write and a read of ``MUTE`` accepted in the same cycle: the read
  returns the value from before the write, and the write takes effect at
  the edge given in `Band mute`_.
* A ``CTRL`` write that changes ``TRIG_MASK`` and a trigger in the cycles
  around its response: the trigger is judged by the edge rule in
  `Trigger mask`_.
* A ``DELAY_k``, ``OFFSET_k``, ``INC_k`` or ``MIRROR`` write while running:
  used from the next sample that reads it, within two words.  ``OFFSET_k``
  is only read at a release or a trigger.

Resets
------

Each clock domain has its own reset.  A reset input is caught asynchronously,
so that a pulse of any width counts, and then passes through two more flops
of its domain's clock before any logic uses it, because logic that saw the
asynchronous edge directly could take half of a change.  A reset therefore
acts no later than the 4th rising edge of its domain's clock after the reset
input falls, and the logic leaves reset on the 4th or 5th edge after the input
rises.  No port accepts a transfer while the logic behind it is in reset:
the AXI ready and valid outputs are 0, ``out_valid`` is 0, and lane words are
not written.  Status registers of a domain read as cleared by any AXI read
that is accepted 4 or more ``axi_clk`` cycles after that domain's reset
input falls, while the reset lasts and after it.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``core_rst_n``
     - The stream stops and ``out_valid`` is 0.  Core state and the core
       status (``LANE_READY``, ``ALIGNED``, the sticky bits but ``COEF_ERR``,
       and ``EVENTS``) clear.  All four buffers are flushed from both sides.
       The configuration is kept, so if ``ENABLE`` is 1 the block searches
       again after the reset and streams without software action.  This is
       not counted as an event.
   * - ``axi_rst_n``
     - The configuration returns to its reset values, so ``ENABLE`` is 0 and
       the stream stops: ``out_valid`` falls no later than the cycle in which
       the cleared settings could first be used.  ``COEF_ERR`` clears.  The
       coefficient memories and the core status are kept.  An AXI transaction under way is lost.
       The stream stays stopped until software sets ``ENABLE`` again.
   * - ``rx_rst_n<k>``
     - Lane *k*'s buffer is flushed, which is a ``LANE_FLUSH`` event: the
       stream stops and, once the lane is out of reset, the block searches
       again.  Words that arrive in the first 4 ``rx_clk<k>`` cycles after
       the reset ends may be dropped.

An AXI request presented in the first cycle after ``axi_rst_n`` rises waits
for the ready outputs, which rise within 6 ``axi_clk`` cycles, and then
completes normally, if ``axi_rst_n`` was held low until the 4th rising edge
of ``axi_clk`` after it fell.  After a shorter pulse the register domain is
still reset, but a request presented in the cycles after the pulse may be
accepted and dropped with no response, and the response of a request that
the pulse cut may still show.  A lane reset or a core reset that lasts less than one
cycle of the clock of the domain that catches it is still caught.  A trigger in the first cycles after ``core_rst_n`` rises
is discarded, because the block is not yet streaming.

Scan
----

In scan shift mode ``scan_en`` is 1 and every clock port carries the 100 MHz
scan clock.  Each chain lies within one clock domain.  ``scan_en`` must be 0
in functional operation.
