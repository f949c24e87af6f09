Mantova-BRC releases
====================

Mantova-BRC is built flat as the level ``mbrc`` in ASAP7, with ten SRAM
macros and an AXI4-Lite register port.  Release 1.0 is the block as
specified.  Releases 1.1 to 1.6 each keep the earlier ones as they were
and add one configuration: a functional ECO, a faster grade, a compact
derivative for a smaller slot, a metal-only fix of that derivative, and two
low-power revisions of the block.  Release 1.7 repairs three RTL faults
in all seven configurations and lays each of them out anew.  Releases are
named by the commit that they were built and signed off from, and each has
the record of its release run in ``runs/``.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Contents
     - Sign-off
   * - 1.0
     - 174d91f
     - the block as specified (``mbrc``)
     - SIGNOFF PASS and every own check, run r15 (``runs/release_1.0.rst``)
   * - 1.1
     - 0cf4df8
     - 1.0 with the ``MUTE`` register, as a functional ECO on the routed 1.0
       database (``mbrc_eco1``)
     - SIGNOFF PASS on both configurations and every own check on each
       layout, run r19; the release run of the ECO configuration passed
       (``runs/release_1.1.rst``)
   * - 1.2
     - 6bb44cd
     - 1.0 and 1.1 unchanged, and the 1.1 GHz grade ``mbrc_1100mhz``: 1.1's
       RTL laid out anew at 0.909 ns
     - SIGNOFF PASS on all three configurations and every own check on each
       layout, run r26; the release run of the grade passed
       (``runs/release_1.2.rst``)
   * - 1.3
     - e1ef2fb
     - 1.0, 1.1 and the grade unchanged, and the compact derivative
       ``mbrc_compact``: 1.1's RTL laid out anew in the four-channel part's
       slot, with spare cells
     - SIGNOFF PASS on all four configurations and every own check on each
       layout, run r33; the release run of the derivative passed
       (``runs/release_1.3.rst``)
   * - 1.4
     - 1a2d012
     - 1.0 to 1.3 unchanged, and the trigger-mask fix ``mbrc_compact_eco2``
       of the derivative, on metal only from its spare cells
     - SIGNOFF PASS on all five configurations and every own check on each
       layout, run r39; the release run of the fix passed
       (``runs/release_1.4.rst``)
   * - 1.5
     - ce4c2ee
     - 1.0 to 1.4 unchanged, and the low-power revision ``mbrc_lp``: 1.1's
       function with gated macro clocks, laid out anew in 1.1's slot
     - SIGNOFF PASS on all six configurations and every own check on each
       layout, run r42; the release run of the revision passed
       (``runs/release_1.5.rst``)
   * - 1.6
     - f123f2b
     - 1.0 to 1.5 unchanged, and the second low-power revision
       ``mbrc_lp2``: 1.1's function with held coefficient words and one
       delay-RAM read per slot, laid out anew in 1.1's slot
     - SIGNOFF PASS on the six earlier configurations and SIGNOFF OPEN on
       the revision (its power goal, in ``signoff/pending``), every own
       check on each layout, run r49; the release run of the revision
       failed on that goal alone (``runs/release_1.6.rst``)
   * - 1.7
     - 4d76ac7
     - the seven configurations of 1.0 to 1.6 with the repair of three RTL
       faults, each laid out anew (``mbrc_fix`` to ``mbrc_lp2_fix``)
     - SIGNOFF PASS on six configurations and SIGNOFF OPEN on
       ``mbrc_lp2_fix`` (its power goal, in ``signoff/pending``), every own
       check on each layout, run r51; the release runs of the six passed
       and that of the second revision failed on that goal alone
       (``runs/release_1.7.rst``)

The views of each release, and the make targets that build them, are listed
in :doc:`handoff`.  The integration notes (:doc:`integration`) give the
figures that a chip needs for each of them.

Release 1.0
-----------

Release 1.0 is commit 174d91f, signed off in run r15.  Its RTL is frozen at
commit 82fe8e6, with the outline of 173.340 x 115.560 um (20,031.2 um2)
that 50% utilization gave.  Release 1.1 changes it only through
``eco/mute.patch``, the 1.1 GHz grade of release 1.2 lays out that patched
RTL anew in the same outline, and the compact derivative of release 1.3
lays it out anew in the four-channel part's slot.  Release 1.4 changes the
derivative through ``eco/trig_mask.patch`` and a metal-only fix on its
routed database.

.. figure:: images/layout.png
   :alt: Routed layout of release 1.0

   Routed layout of release 1.0 (run r15)

The picture shows the four register files at the west edge, the delay RAMs
in the next column and the two coefficient RAMs at the middle.  The three
reserved M7 bands are the wide gaps between the vertical M7 supply straps,
one east of the register files and two in the east third.

Release 1.1
-----------

Release 1.1 is commit 0cf4df8, signed off in run r19.  It adds the ``MUTE``
register at offset 0x14 (RW, reset 0, bit *k* mutes band *k*), which the
synthesis filter's calibration uses to measure each band alone.  A muted
band's samples leave with I, Q and the saturation bit at 0, while their
tags, sample order and ``out_valid`` are as without the mute.  A write
takes effect at the ``core_clk`` edge that follows the ``axi_clk`` edge at
which ``s_axi_bvalid`` rises for it (:doc:`interface`, band mute).
Throughput stays at 2.000 samples per cycle and the latency at 20 cycles.

The change was made as a chip team changes a block after hand-off.  The ECO
left the 1.0 sources (``rtl/``, ``tb/``, ``model/``, ``constraints/``,
``flow/``) unchanged, so ``make final`` still rebuilds the 1.0 database.
The RTL, model and bench changes are the patch ``eco/mute.patch``, which
the build applies to a copy in ``build/eco1/src``.  The ECO script
``eco/mute_eco.tcl`` adds the cells that the patched RTL needs to the routed
1.0 database, found by name: the four register flops as scan flops on the
``axi_clk`` chain, the register slave's decode, and gates on the output
register's inputs, where the path classes leave the most margin (+710.7 ps
at SS).  It places them in free sites without moving a 1.0 cell, reroutes
only the nets it touched, refills the rows and writes the DEF, GDS and
views.  The patched RTL is synthesized only as the reference of the
equivalence checks.  Its configuration is ``signoff/mbrc_eco1.toml``, with
the same limits, a ``[frozen]`` table from the 1.0 final DEF and the ECO's
own goals.

.. figure:: images/eco1_layout.png
   :alt: Routed layout of release 1.1 with the ECO cells marked

   Release 1.1 on the 1.0 layout, with the 109 ECO cells in red (run r17)

Release 1.1 adds 109 cells to the 1.0 layout and moves none.

Release 1.2
-----------

Release 1.2 is commit 6bb44cd, signed off in run r26.  It adds the 1.1 GHz
grade for the digitizers' faster part, which delivers 2.2 GS/s.  It has
release 1.1's RTL, testbench and model, unchanged, with ``core_clk`` at
0.909 ns, ``axi_clk`` at 1.818 ns (still divided by two and edge-aligned)
and the lane clocks at 3.636 ns, the same latency of 20 core cycles, and
the same outline, pin shapes, pin order and M7 bands, so either grade fits
the same slot (sign-off's ``[frozen]`` check against 1.1's DEF).

The grade is built by the 1.0 flow scripts and settings with two parameters
whose defaults leave 1.0 and 1.1 as they were (run r23): the core period in
the constraints (``MBRC_CORE_PERIOD``) and the row count of the outline
(``CORE_ROWS``).  Synthesis at the faster clock and the setup repair after
placement closed every path class that a 10% faster clock would have missed
on the 1.0 layout (runs r22 and r24).  Its configuration is
``signoff/mbrc_1100mhz.toml``, with the locked limits of the grade.  These
are the specification's at the faster clocks, with the macro power for IR
drop scaled by 1.1.

.. figure:: images/layout_1100mhz.png
   :alt: Routed layout of the 1.1 GHz grade

   Routed layout of the 1.1 GHz grade

Release 1.3
-----------

Release 1.3 is commit e1ef2fb, signed off in run r33.  It adds the compact
derivative for the four-channel part, which carries four copies of the
block in slots of 146.61 x 97.74 um (28.5% less area than 1.1's outline).
It is release 1.1's RTL at the 1.0 GHz clocks, with every target of the
specification, the lanes on the west, the output on the east and trigger
and AXI on the north, each edge in 1.1's pin order (sign-off's ``[frozen]``
check against 1.1's DEF).

The column plan of 1.0 does not fit the slot, so the macros are arranged
anew (:doc:`plan`, the compact derivative, reviewed before the first
placement as DR-33 to DR-39).  The register files stand flush with the west
edge with each lane's pins entering between them.  The delay RAMs face the
west channel that holds the lane, buffer, deskew and delay-line logic.  The
coefficient RAMs stand one per half, facing the fractional-delay
multipliers and accumulators, and the image cancellers and outputs lie on
the east.  The bands lie over the macro columns, so the logic keeps its M7.

The same scripts build it with the parameters ``CORE_ROWS``,
``MBRC_FLOORPLAN=compact`` and ``MBRC_SPARES=1``, whose defaults leave 1.0,
1.1 and the grade as they were.  It carries 35 groups of spare cells (385
cells, 1.07% of the design's cells, ``runs/spares_compact.txt``).  Its
configuration is ``signoff/mbrc_compact.toml``.  Its first sign-off (run
r30) failed IR, and the floorplan check was made stricter because of it
(see `Open points and known weaknesses`_).

.. figure:: images/layout_compact.png
   :alt: Routed layout of the compact derivative

   Routed layout of the compact derivative

In the derivative's layout the register files stand at the west edge, the
delay RAMs in the next column facing west, and the two coefficient RAMs one
per half at the north and south edges, facing west, with the three bands
over the macro columns.

Release 1.4
-----------

Release 1.4 is commit 1a2d012, signed off in run r39.  It adds
``CTRL.TRIG_MASK`` (bit 1 of offset 0x04, RW, reset 0) to the compact
derivative, so that the four-channel part can keep one copy from taking
triggers from the shared trigger bus while its stream goes on.  A masked
``trig_valid`` marks no sample, loads no phase and replaces no pending
trigger.  A ``trig_valid`` sampled at the ``core_clk`` edge at which
``s_axi_bvalid`` rises for the write, or earlier, is judged by the old
value, and one sampled later by the new value (:doc:`interface`, trigger
mask).  Releases 1.0 to 1.3 read the bit as 0 and ignore writes to it.

The fix was made as a fix after hand-off is made, with only the metal
masks free to change.  It is built in these steps:

* The RTL, model and bench changes are ``eco/trig_mask.patch``, applied
  after ``eco/mute.patch`` to a copy in ``build/eco2/src``.
* ``eco/trig_mask_nets.py`` checks the functions of the released nets that
  the fix joins, and of the registers whose outputs it joins.
* ``eco/trig_mask_eco.tcl`` connects 12 spare cells of groups 17, 24 and 30
  on release 1.3's routed database.  No cell is added, removed, moved or
  resized, and no fill is touched.
* ``eco/held_wiring.py`` with ``eco/held_route.tcl`` routes the 27 changed
  nets on M1 to M4 in a scratch layout where every other net is held as
  special wiring, and then splices them into the DEF.

Sign-off's frozen check found V4 and M5 to M7 unchanged (run r35), so only
M1 to M4 and V1 to V3 change.  The plan (:doc:`plan`, trigger mask from
spare cells) was reviewed as DR-40 to DR-45.  Its configuration is
``signoff/mbrc_compact_eco2.toml``, with the derivative's locked limits, a
``[frozen]`` table from release 1.3's DEF and the fix's own goals (no cell
added, removed, moved or resized, at most 54 nets rerouted).  Two release
runs, r37 and r38, came before the one that passed (see `Open points and
known weaknesses`_).

.. figure:: images/layout_compact_eco2.png
   :alt: The derivative's layout with the fix marked

   The derivative's layout with the 12 spare cells of the fix in red and
   its 27 rerouted nets in yellow

Faults of releases 1.0 to 1.6
-----------------------------

Every configuration of releases 1.0 to 1.6 carries three faults in the
RTL that they share.  The second low-power revision of release 1.6 carries
the first in its changed delay line too.

.. list-table::
   :header-rows: 1

   * - Fault
     - What you see
     - Releases
   * - A ``DELAY_k`` write from 0 or 1 to 2 or more while streaming
     - The band sends one lane word of stale delay-RAM data (two samples
       after a change from 0, one after a change from 1), which is no input
       sample and may carry the marker bit.
     - 1.0 to 1.6, every configuration
   * - A coefficient command while the core domain is in reset
     - The command is answered ``OKAY`` and not carried out; a READ fills
       the staging registers with the word that the RAM last put out.
     - 1.0 to 1.6, every configuration
   * - ``axi_rst_n`` falling within about one ``axi_clk`` cycle after a
       coefficient WRITE is accepted
     - The word is written with zeros.
     - 1.0 to 1.6, every configuration

A chip that uses an earlier release keeps the fault away by writing
``DELAY_k`` only while ``ENABLE`` is 0 or between values of 2 and more,
by issuing no coefficient command while ``core_rst_n`` is low, and by
asserting ``axi_rst_n`` only when no coefficient command is under way.

Release 1.7
-----------

Release 1.7 (commit 4d76ac7) holds the seven configurations with the
repair.  They were laid out anew and signed off in run r50 (commit
3de61b9), and the release run (run r51) rebuilt the same final DEFs from a
clean clone of the release commit.  ``eco/repair.patch`` repairs the three
faults and applies after each configuration's own patches with no fuzz.
The delay line registers, with the slot's read A, whether that slot's delay
is 0 or 1, and its output register picks the bypass or the prefetched
samples by that flag, so a delay written between the reads and the word
sends only samples at the old or the new delay.  The coefficient command's
strobe in the core domain and the pipe's command register have no core
reset, so a command runs to its end through a core reset, as its answer
says.  The staging registers, the command address, the pipe select and the
write bit take the register reset one ``axi_clk`` cycle after the rest of
the register domain: a command whose request rose before the reset writes
its own data three ``core_clk`` edges after the request, and one that had
not yet raised it is lost whole.  ``eco/repair_bench.patch`` (with
``eco/repair_bench_base.patch`` for 1.0's function and
``eco/repair_bench_mask.patch`` for the derivative with the trigger mask)
adds three tests to the bench in runs that it already has, so no
configuration goes above twelve runs.  Each fails on the unrepaired RTL of
every tree and passes on the repaired one.

Every configuration is laid out anew with the settings of the release
that added it.  1.1's function and the derivative with the trigger mask
were an ECO and a metal-only fix before; their scripts stay in ``eco/``
and run at release 1.6 (commit f123f2b).  Each is frozen against the
abstract that it replaces: 1.1's function against 1.0's (ports, pins, pin
order and outline), the derivative with the mask against the derivative's,
and the grade and both revisions against 1.1's function.  The trigger
mask's flop is now a scan flop on chain 8, and every spare cell is tied.
The second low-power revision also reads no delay RAM in a slot at delay
0 or 1 (``eco/repair_lp2.patch``), which the repair's registered flag makes
safe; with it the revision draws 62.18 mW over the stream against release
1.6's 62.67 mW, and its power goal stays open in ``signoff/pending``.

Release 1.6
-----------

Release 1.6 is commit f123f2b, built and signed off from a clean clone in
run r49, with one target open.  The second low-power revision ``mbrc_lp2``
keeps release 1.1's function bit for bit at the ports and its slot, for a
channel that streams without a break; its power target is at most 60.0 mW
at SS over the workload run's stream, 10,700 to 14,650 ns.  Run r43
measured release 1.1 at 82.39 mW and release 1.5 at 71.76 mW there.
``eco/low_power_2.patch``, applied after ``eco/mute.patch`` and
``eco/low_power.patch`` to a copy in ``build/lp2/src``, holds each band's
coefficient word in each pipe and reads the coefficient RAM, behind its
own clock gate, only when a band's phase index changes (registered skip
flags, DR-51), and reads each delay RAM once per slot, reusing read A for
read B at even delays and keeping its own copy of read B's half at odd
delays (DR-54).  The flow adds threshold recovery at the end of the ECO
stage.  The plan (:doc:`plan`, second low-power revision) was reviewed
before the first layout as DR-50 to DR-54.  ``make lp2-ports-check``
compares the ports with 1.1's on the twelve bench runs and on eight
scenario runs that hit every invalidating event while streaming, and
``make lp2-gating-check`` fails when a macro is clocked or read with
nothing new to read.  The revision draws 62.67 mW over the stream and
45.13 mW over the whole run (runs r48, r49); the target is missed by
2.67 mW after three measures beyond the first layout (runs r46, r47) and is
listed in ``signoff/pending``, and every other check passes.

.. figure:: images/layout_lp2.png
   :alt: The second low-power revision's routed layout

   The second low-power revision's routed layout (run r48), with release
   1.1's floorplan

Release 1.5
-----------

Release 1.5 is commit ce4c2ee, signed off in run r42.  The low-power revision ``mbrc_lp`` keeps release 1.1's function bit for bit
at the ports and its slot (outline, pins and their order, M7 bands), and
meets the acquisition ASIC's power budget of at most 60.0 mW on the
sustained workload at SS: 51.47 mW against 1.1's 69.78 mW (run r41).  Run
r40 found where 1.1's power goes: 61.08 mW in the macros, 30.00 mW of it
the specification's assumed macro power and 29.61 mW the clock-pin energy
that the kit's views charge on every edge, while the workload enables the
register files' read ports on 7.7% of cycles and the delay RAMs on 22.6%.
``eco/low_power.patch``, applied after ``eco/mute.patch`` to a copy in
``build/lp/src``, gates those clocks to their access cycles in the memory
wrappers (forced on by ``scan_en``); the bench, model and macro models stay
1.1's.  The 1.0 scripts lay it out anew with the macro clock gates hung on
the register tree in the place of the macro clock buffers
(``MBRC_MACRO_GATES=8``).  The plan (:doc:`plan`, low-power revision) was
reviewed before the first layout as DR-46 to DR-49.  Two own checks stand
beside the bench: ``make lp-ports-check`` compares every output port of
1.1's RTL and the revision's at both clock edges over all twelve bench
runs, and ``make lp-gating-check`` counts each gated macro clock's edges
against its accesses.  Its configuration is ``signoff/mbrc_lp.toml``, with
the revision's locked limits (1.1's and the power goal) and a ``[frozen]``
table from 1.1's final DEF keeping the ports, pins and outline.

.. figure:: images/layout_lp.png
   :alt: The low-power revision's routed layout

   The low-power revision's routed layout (run r41), with release 1.1's
   floorplan

Results of the other configurations of release 1.7
--------------------------------------------------

The README gives the targets against the results of four of the
configurations of release 1.7.  Those of the other three, from run r50 (commit 3de61b9),
are these.

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Limit
     - 1.0's function (``mbrc_fix``)
     - Compact derivative (``mbrc_compact_fix``)
     - Low-power revision (``mbrc_lp_fix``)
   * - Clocks: core, axi, lanes
     - \-
     - 1.0, 2.0, 4.0 ns
     - 1.0, 2.0, 4.0 ns
     - 1.0, 2.0, 4.0 ns
   * - Setup, func and shift, SS
     - met
     - +24.7 ps func, +382.4 ps shift
     - +26.7 ps func, +333.6 ps shift
     - +31.3 ps func, +310.7 ps shift
   * - Hold, func and shift, SS and FF
     - met
     - +12.4 ps (FF), +35.2 ps (SS)
     - +13.6 ps (FF), +31.7 ps (SS)
     - +12.8 ps (FF), +32.8 ps (SS)
   * - ``core_clk`` insertion and skew, SS
     - <= 350 ps, <= 80 ps
     - 261.2 ps, 51.6 ps
     - 256.2 ps, 52.3 ps
     - 260.7 ps, 57.5 ps, with the eight gated macro clock pins
   * - ``rx_clk`` insertion and skew, SS
     - <= 350 ps, <= 80 ps
     - 85.0 ps or less, 6.4 ps or less
     - 61.4 ps or less, 1.7 ps or less
     - 72.6 ps or less, 1.8 ps or less
   * - ``axi_clk`` mean against ``core_clk``
     - within 25 ps
     - 0.6 ps (SS), -2.5 ps (FF)
     - 14.1 ps (SS), 5.9 ps (FF)
     - 5.0 ps (SS), -2.1 ps (FF)
   * - Gray buses, delay and spread, SS and FF
     - <= 800 ps, <= 200 ps
     - 397.2 ps, 95.9 ps (worst, SS)
     - 392.9 ps, 88.4 ps (worst, SS)
     - 394.6 ps, 84.8 ps (worst, SS)
   * - SLVT share
     - <= 35% of cells
     - 8.3%
     - 7.3%
     - 6.8%
   * - Static IR drop per rail, SS
     - <= 2.5%
     - 2.15% (13.5 mV)
     - 1.89% (11.9 mV)
     - 1.09% (6.9 mV)
   * - Power on the workload, SS (leakage)
     - at most 60.0 mW for the low-power revision
     - 69.83 mW (1.57 mW)
     - 69.76 mW (1.58 mW)
     - 51.38 mW (1.56 mW)
   * - Throughput
     - 2 samples per cycle
     - 2.000
     - 2.000
     - 2.000
   * - Marker-word latency from the buffer read
     - <= 20 core cycles
     - 20
     - 20
     - 20
   * - Outline
     - 3:2 at 50% utilization, frozen; the derivative: the slot,
       <= 14,329.7 um2
     - 173.34 x 115.56 um (20,031.2 um2), 53.7% utilization after layout
     - 146.61 x 97.74 um (14,329.7 um2), frozen against ``mbrc_eco1_fix``'s
       ports and pin order
     - 1.1's (frozen check against ``mbrc_eco1_fix``)
   * - Size
     - about 48,000 instances
     - 37,215 placed cells
     - 36,985 placed cells, 385 of them spare cells
     - 38,027 placed cells
   * - Coverage
     - >= 90% lines and branches
     - 99.7% lines, 99.0% branches
     - 99.7% lines, 99.1% branches
     - 99.7% lines, 99.1% branches
   * - Mutants
     - 26 of 30, 14 of 20 control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Routing and DRC
     - clean
     - 0 router violations, 0 DRC violations
     - 0 router violations, 0 DRC violations
     - 0 router violations, 0 DRC violations

Results of releases 1.1, 1.2, 1.4 and 1.6
------------------------------------------

The figures of the configurations that releases 1.1, 1.2, 1.4 and 1.6
added, each from the run that its column names, are these.

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Limit
     - 1.1, the block (``mbrc_eco1``, r19, 0cf4df8)
     - 1.2, 1.1 GHz grade (``mbrc_1100mhz``, r26, 6bb44cd)
     - 1.4, derivative with the fix (``mbrc_compact_eco2``, r39, 1a2d012)
     - 1.6, second low-power revision (``mbrc_lp2``, r48, c389a92)
   * - Clocks: core, axi, lanes
     - \-
     - 1.0, 2.0, 4.0 ns
     - 0.909, 1.818, 3.636 ns
     - 1.0, 2.0, 4.0 ns
     - 1.0, 2.0, 4.0 ns
   * - Setup, func and shift, SS
     - met
     - +24.2 ps func, +354.0 ps shift
     - +18.3 ps func, +405.0 ps shift
     - +21.1 ps func, +602.0 ps shift; the fix's paths +181.9 ps
     - +17.3 ps func, +586.9 ps shift; new paths +41.1 ps (skip flags) or more
   * - Hold, func and shift, SS and FF
     - met
     - +13.5 ps (FF), +35.2 ps (SS)
     - +5.7 ps (FF), +34.1 ps (SS)
     - +12.9 ps (FF), +32.7 ps (SS); the fix's paths +37.3 ps (FF)
     - +12.0 ps (FF), +36.3 ps (SS); new paths +34.3 ps (FF) or more
   * - core_clk insertion and skew, SS
     - <= 350 ps, <= 80 ps
     - 256.6 ps, 56.7 ps
     - 266.0 ps, 68.0 ps
     - 254.8 ps, 56.0 ps
     - 263.8 ps, 52.7 ps, with the ten macro clock pins
   * - rx_clk insertion and skew, SS
     - <= 350 ps, <= 80 ps
     - 68.2 ps or less, 6.0 ps or less
     - 67.0 ps or less, 4.8 ps or less
     - 63.8 ps or less, 4.7 ps or less
     - 75.6 ps or less, 1.6 ps or less
   * - axi_clk mean against core_clk
     - within 25 ps
     - 10.5 ps (SS), 1.1 ps (FF)
     - 2.6 ps (SS), -2.6 ps (FF)
     - 17.2 ps (SS), 7.1 ps (FF), 571 sinks
     - -7.3 ps (SS), -7.9 ps (FF)
   * - Gray buses, delay and spread, SS and FF
     - <= 800 ps, <= 200 ps
     - 408.7 ps, 114.9 ps (worst, SS)
     - 413.9 ps, 92.4 ps (worst, SS)
     - 387.1 ps, 87.3 ps (worst, SS)
     - 417.3 ps, 92.3 ps (worst, SS)
   * - SLVT share
     - <= 35% of cells
     - 7.7%
     - 8.7%
     - 6.3%
     - 4.1%
   * - Static IR drop per rail, SS
     - <= 2.5%
     - 2.15% (13.5 mV, r21)
     - 2.35% (14.8 mV)
     - 1.89% (11.9 mV)
     - 1.33% (8.3 mV) while streaming
   * - Power on the workload, SS (leakage)
     - \-
     - 69.78 mW (1.56 mW), r21
     - 76.60 mW (1.62 mW)
     - 69.57 mW (1.54 mW)
     - 45.13 mW (1.50 mW)
   * - Power at SS while streaming (10,700 to 14,650 ns of the workload run), mW
     - at most 60.0 (second low-power revision)
     - 82.39 (r43)
     - \-
     - \-
     - 62.67, open (``signoff/pending``)
   * - Throughput
     - 2 samples per cycle
     - 2.000
     - 2.000
     - 2.000
     - 2.000
   * - Marker-word latency from the buffer read
     - <= 20 core cycles
     - 20
     - 20
     - 20
     - 20
   * - Outline
     - 3:2 at 50% utilization, frozen; the derivative: the slot, <= 14,329.7 um2
     - 1.0's, 173.34 x 115.56 um (20,031.2 um2, r02, 2e7cbf5), 49.7% by the die-size measure
     - 1.1's (frozen check against 1.1)
     - 1.3's, 146.61 x 97.74 um (14,329.7 um2, the slot), 69.3% by the die-size measure (frozen check against 1.3)
     - 1.1's (frozen check against 1.1)
   * - Size
     - about 48,000 instances
     - 37,409 placed cells
     - 37,843 placed cells
     - 36,169 placed cells of the design and 385 spare cells (36,554 in all), 12 of the spare cells in use
     - 39,343 placed cells
   * - Coverage
     - >= 90% lines and branches
     - 99.7% lines, 99.1% branches
     - 99.7% lines, 99.1% branches
     - 99.7% lines, 99.1% branches
     - 99.5% lines, 98.9% branches
   * - Mutants
     - 26 of 30, 14 of 20 control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 27 of 30, 16 of 20
   * - Routing and DRC
     - clean
     - 0 router violations, 0 DRC violations
     - 0 router violations, 0 DRC violations, no overflow
     - 0 router violations, 0 DRC violations
     - 0 router violations, 0 DRC violations
   * - ECO: cells added, removed, moved
     - <= 250, 0, 0 (twice the estimate)
     - 109, 0, 0 (none resized)
     - \-
     - \-
     - \-
   * - ECO: nets rerouted
     - <= 460 (twice the estimate)
     - 271
     - \-
     - \-
     - \-
   * - Metal-only fix: cells added, removed, moved, resized
     - 0, 0, 0, 0
     - \-
     - \-
     - 0, 0, 0, 0
     - \-
   * - Metal-only fix: nets rerouted
     - <= 54 (twice the estimate of 27)
     - \-
     - \-
     - 27
     - \-
   * - Metal-only fix: masks changed
     - none above M4 (V4, M5 to M7 unchanged)
     - \-
     - \-
     - M1 to M4 and V1 to V3 only
     - \-

Results of releases 1.0, 1.3 and 1.5
------------------------------------

The README gives the targets against the results of the current
configurations.  The figures of release 1.0, of the compact derivative
without its fix and of the first low-power revision are these.

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Limit
     - 1.0 (r15, 174d91f)
     - Compact derivative (r33, e1ef2fb)
     - 1.5, low-power revision (r42, ce4c2ee)
   * - Clocks: core, axi, lanes
     - \-
     - 1.0, 2.0, 4.0 ns
     - 1.0, 2.0, 4.0 ns
     - 1.0, 2.0, 4.0 ns
   * - Setup, func and shift, SS
     - met
     - +24.2 ps func, +354.1 ps shift
     - +21.1 ps func, +602.0 ps shift
     - +30.9 ps func, +371 ps shift; gate enables +281.2 ps
   * - Hold, func and shift, SS and FF
     - met
     - +13.5 ps (FF), +35.2 ps (SS)
     - +12.9 ps (FF), +32.7 ps (SS)
     - +12.1 ps (FF), +34 ps (SS); gate enables +104.9 ps (FF)
   * - ``core_clk`` insertion and skew, SS
     - <= 350 ps, <= 80 ps
     - 256.6 ps, 56.6 ps
     - 254.8 ps, 56.0 ps
     - 259.1 ps, 62.1 ps, with the ten macro clock pins
   * - ``rx_clk`` insertion and skew, SS
     - <= 350 ps, <= 80 ps
     - 68.2 ps or less, 6.0 ps or less
     - 63.8 ps or less, 4.7 ps or less
     - 89.3 ps or less, 5.0 ps or less, with the write clock pins
   * - ``axi_clk`` mean against ``core_clk``
     - within 25 ps
     - 10.4 ps (SS), 1.0 ps (FF)
     - 17.1 ps (SS), 7.1 ps (FF)
     - 5.5 ps (SS), -0.4 ps (FF)
   * - Gray buses, delay and spread, SS and FF
     - <= 800 ps, <= 200 ps
     - 408.7 ps, 114.9 ps (worst, SS)
     - 387.1 ps, 87.3 ps (worst, SS)
     - 371.4 ps, 73.6 ps (worst, SS)
   * - SLVT share
     - <= 35% of cells
     - 7.7%
     - 6.3%
     - 7.2%
   * - Static IR drop per rail, SS
     - <= 2.5%
     - 2.15% (13.5 mV, r21)
     - 1.89% (11.9 mV)
     - 1.09% (6.9 mV)
   * - Power on the workload, SS (leakage)
     - \-
     - 69.76 mW (1.56 mW), r21
     - 69.57 mW (1.54 mW)
     - 51.47 mW (1.56 mW); the revision's limit is at most 60.0 mW
   * - Throughput
     - 2 samples per cycle
     - 2.000
     - 2.000
     - 2.000
   * - Marker-word latency from the buffer read
     - <= 20 core cycles
     - 20
     - 20
     - 20
   * - Outline
     - 3:2 at 50% utilization, frozen; the derivative: the slot,
       <= 14,329.7 um2
     - 173.34 x 115.56 um (20,031.2 um2, r02, 2e7cbf5), 49.7% by the
       die-size measure
     - 146.61 x 97.74 um (14,329.7 um2, the slot), 69.3% by the die-size
       measure
     - 1.1's (frozen check against 1.1)
   * - Size
     - about 48,000 instances
     - 37,300 placed cells (FD_TAPS 6, the largest accepted)
     - 36,169 placed cells of the design and 385 spare cells (36,554 in
       all)
     - 37,064 placed cells
   * - Coverage
     - >= 90% lines and branches
     - 99.7% lines, 99.0% branches
     - 99.7% lines, 99.1% branches
     - 99.7% lines, 99.1% branches
   * - Mutants
     - 26 of 30, 14 of 20 control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Routing and DRC
     - clean
     - 0 router violations, 0 DRC violations
     - 0 router violations, 0 DRC violations, no overflow
     - 0 router violations, 0 DRC violations, no overflow

Each figure comes from the record of its run in ``runs/``.  The
derivative's column is that of ``mbrc_compact`` in run r33, whose layout
and figures equal run r31's.  Power and IR drop were taken at the typical
corner in r15 and r19 (71.6 mW, 1.74%).  The limits now set SS, where the
specification's targets hold, and run r21 took both again at SS on the
unchanged layouts.  Figures that rest on the macros' timing views and power
are estimates, because the kit ships only typical views for them.

The per-bit Gray report of release 1.1 is ``runs/gray_report.txt``, that of
the grade ``runs/gray_report_1100mhz.txt``, that of the derivative
``runs/gray_report_compact.txt`` and that of the fix
``runs/gray_report_compact_eco2.txt``.

Closed
------

* The repair of the three faults of releases 1.0 to 1.6
  (``eco/repair.patch``), its bench tests with their failing cases on the
  unrepaired RTL (``make case-repair-delay case-repair-core-reset
  case-repair-axi-reset``), the seven repaired configurations laid out anew
  and signed off with every own check (run r50) and released as 1.7 from a
  clean clone (run r51, ``runs/release_1.7.rst``), and the second revision's
  read skip at delays 0 and 1, which keeps its listed power miss from
  growing (62.18 mW against 62.67 mW).
* The specification (:doc:`interface`, with ``MUTE``, ``TRIG_MASK`` and
  both grades), the plan (:doc:`plan`, with the ECO, the grade, the
  derivative and its fix), the integration notes (:doc:`integration`) and
  the review table (:doc:`design_review`, DR-1 to DR-45).  DR-25 to DR-32
  come from the review of the grade's budgets, DR-33 to DR-39 from that of
  the derivative's plan, made before its first placement, and DR-40 to
  DR-45 from that of the fix's plan.
* The bit-accurate reference model and the self-checking testbench, twelve
  runs in release 1.1 (eleven in 1.0) that pass in the simulator and in
  Verilator.
* The full RTL at FD_TAPS = 6, with constraints for the modes ``func`` and
  ``shift``.
* Floorplan, power grid, scan, setup repair after placement, clock trees,
  routing, the timing ECO, the GDS and the hand-off views of release 1.0.
* The band mute ECO on the routed 1.0 database, its views and its sign-off
  configuration (runs r16 to r18).
* Power and static IR drop at SS on the 1.0 and 1.1 layouts (run r21).
* The 1.1 GHz grade: its plan and budgets, its layout from the 1.0 scripts
  with the period and outline parameters, its sign-off configuration and
  every own check on its layout (runs r22 to r24).
* The compact derivative: its plan and review, the second macro arrangement
  in the floorplan, pin, band, grid and clock-tree scripts, the spare cells
  and their report, its sign-off configuration and every own check on its
  layout (runs r27 to r31).  ``make final``, ``make eco-final`` and ``make
  grade-final`` rebuilt the released DEFs with the scripts of this work and
  gave the same md5s (1.0 c2fd968d, its database cc12e776, 1.1 313403e7,
  grade cbb7f2d9), in run r32 and again from the clean checkout in run r33.
* ``make signoff`` from a clean checkout for all five configurations (run
  r39, 59 of 59 steps, 93 minutes, every final DEF with its released md5),
  and the release runs: r15 for 1.0, r19 and ``runs/release_1.1.rst`` for
  1.1, r26 and ``runs/release_1.2.rst`` for 1.2, r33 and
  ``runs/release_1.3.rst`` for 1.3, and r39 and ``runs/release_1.4.rst``
  for 1.4.
* The trigger-mask fix of the derivative: its specification, the patched
  RTL, model and bench (``eco/trig_mask.patch``), its plan and review
  (DR-40 to DR-45), the functional check of the joined nets, the spare
  connection and held-wiring route stages, its sign-off configuration with
  the mask aim met (V4 and M5 to M7 unchanged) and every own check on its
  layout (runs r34 to r36).
* The project's own checks (Gray report, clock report, SLVT share, scan
  shift simulation, four-state reset simulation, the floorplan check, the
  placed-design gate, the views check, the spare report, the path classes
  and the bench cases).  Each was seen to fail on its bad input (``make
  test-checks``, and for the fix's net and layer checks ``make
  case-trig-mask-nets case-held-layers``), and each passes on all three
  layouts of release 1.2, on the derivative's and on the fix's.

Open points and known weaknesses
--------------------------------

The points under the headings after the first were found on releases 1.0
to 1.6 and hold for release 1.7 too, except those of the
trigger-mask fix that concern its spare cells, its mask flop off the scan
chains and its rerouted nets: the repaired derivative lays the mask out in
logic, on chain 8.

Release 1.7
~~~~~~~~~~~

* The second low-power revision misses its power target by 2.18 mW
  (62.18 mW at SS over the stream, ``signoff/pending``).  Its layout moved
  the figure by up to 0.6 mW from one netlist to the next: five layouts of
  the repair's forms drew 62.18 to 63.02 mW (``runs/r50_repaired_signoff.rst``),
  so the figure holds for this netlist only.
* One control mutant survives in each configuration but the second
  revision: bit 0 of the read pointer's core-reset value in an elastic
  buffer.  Every core reset is
  followed by the flush handshake, which sets the pointer to 0 before the
  lane is ready, so no port shows it.  This rests on reading the RTL, not
  on a proof.  The second revision's draw leaves 3 of 30 and 3 of 20
  (27 and 17 caught), all in its held-word logic, as in release 1.6.
* In the second revision the copy of read B's word can no longer reach
  the output once its word has been written again, since that needs a
  delay of 1, whose words come from the bypass.  The copy's clear on a
  write to its address is kept, but no test can fail it now, so the
  failing case of ``make lp2-ports-check`` on the delay line takes the
  copy for a read A of another address instead.
* The repair's late clear of the command fields rests on the RAM writing
  three ``core_clk`` edges after the request rises, less than the one
  ``axi_clk`` cycle by which the clear follows the register reset; a
  deeper command pipeline would need a longer delay.
* The repair's tests leave out a ``DELAY_k`` write landing exactly at the
  release, changes between other delays, WRITE-and-READ commands under a
  core reset, reset pulses shorter than a cycle, and a register reset on
  the accepting edge itself.  The core reset is swept in 1 ns steps only.

Design and verification
~~~~~~~~~~~~~~~~~~~~~~~

* The second low-power revision misses its power target: 62.67 mW at SS
  over the stream against at most 60.0 mW (``signoff/pending``; runs r45
  to r49).  Measures not yet tried: a coefficient delay that carries a
  held-word index (at most about 1.0 mW) and operand isolation in the
  multipliers.
* The second revision's mutants reach 27 of 30 and 16 of 20; five of its
  survivors are exact at the ports and caught only by ``make
  lp2-gating-check`` outside the locked bench, and one, band B's held-word
  valid bit stuck at 1, is caught by no check.  Its scenario run
  ``scan_shift`` counts 111 errors in the scenario bench's model monitor
  where release 1.1 counts none, while the ports match cycle by cycle; the
  cause is not yet found.
* The threshold recovery may leave a path up to 2 ps below its 15 ps
  margin through no swapped cell (run r47).

* The design is smaller than the planned 48,000 instances, because FD_TAPS
  is already 6.  No logic was added to reach the size.
* The rtl check proves all but 1,266 of 21,906 compare points of release
  1.1 (1,262 of 21,894 in 1.0, 1,264 of 21,909 in the fix).  It runs those,
  inside the multipliers, for 20,000 random cycles.
* The macros' timing and power are estimates, and the kit has no LVS deck
  beyond tracing metal to the cells' pins.
* The Liberty models' clock-to-output arcs carry no derate, so the chip must
  time the block with the block's 5% derates (``runs/views_check.rst``).
* A second draw of mutants (``--seed 3``) left 10 survivors in logic that
  1.0 already had.  The patched bench now catches 6 of them (28 of 30 and
  18 of 20), and the other 4 change nothing that the specification
  constrains at the ports (run r20).  The 1.0 bench in ``tb/`` stays as it
  is, so it still misses them.
* The four-state reset simulation checks the control outputs only, so it
  does not reach ``MUTE``'s reset, which the bench's ``registers`` and
  ``mute`` runs check.  On the fix it ends with a read of ``CTRL``, which
  shows that ``TRIG_MASK`` is reset.

The 1.1 GHz grade
~~~~~~~~~~~~~~~~~

* The grade's bench runs at 0.908 ns with lanes at 3.632 ns, not at
  0.909 ns.  The locked bench draws its clocks on a 1 ps step, and at
  0.909 ns it ran the core at 0.910 ns beside 3.636 ns lanes, a frequency
  offset that the specification excludes, which failed the deskew run
  (run r22).  The grade's timing is signed off at 0.909 ns.
* The grade's hold margin is +5.7 ps at FF (a scan input path), against
  +13.5 ps in 1.1, with the 10 ps hold uncertainty taken off before it.
* The grade's static drop (2.35%) leaves 0.15% of the 2.5% to the chip's
  grid, against 0.35% for 1.0 and 1.1.
* The grade's review (DR-25 to DR-32) was made after its first trial layout
  (r22), not before it.  That layout was kept, since it met every budget
  that the review questioned.

The compact derivative
~~~~~~~~~~~~~~~~~~~~~~

* The derivative's first sign-off (run r30) failed IR with a drop of 111%
  at the delay RAMs, whose grid joined no M7 under band 2.  The
  placed-design gate's supply check (``check_power_grid``) passed that
  layout, so it does not see a macro grid cut off from the straps.  The
  floorplan check traces each macro's own grid from its M4 pins up to its
  M6 straps and fails unless every strap joins M7.  On a rebuild of that
  floorplan it fails all four delay RAMs (delay RAM 3 had 1 of its 8 straps
  joined).  The failing cases in CI remove vias from the good floorplan, so
  they fail the old count too, and only the rebuilt r30 floorplan, which CI
  cannot make, tells the two apart.  A macro grid with one strap unjoined
  now fails the check even where the drop would pass.
* The derivative's hold margin is +12.9 ps at FF (a scan input path), and
  its setup margin +21.1 ps (a multiplier).  The two coefficient RAMs stand
  2.88 um apart at the middle of the die, inside both keep-outs, with wires
  only between them.
* The derivative's spare share is counted two ways: 1.07% of the spare
  report's design cells (35,855, logic, flops and buffers without tie
  cells) and 385 of the 36,554 placed cells.

The trigger-mask fix
~~~~~~~~~~~~~~~~~~~~

* The fix's mask flop is a spare ``DFFHQNx1`` on no chain, clocked by
  ``axi_clk`` in shift too, so scan does not observe it or its four gates,
  and the pattern generator must model it (DR-41).  The bench and a
  register test in the test program cover it.
* Two release runs of 1.4 came before the one that passed.  Run r37 stopped
  on a race between the two streams of ``make signoff`` (the derivative's
  sign-off before 1.1's DEF existed), and in r38 every step passed but the
  target's count failed.  Both are fixed and recorded.
* The fix's trial route (run r34) ran once before its plan was reviewed,
  though the review should come before the first ECO run.  Its layout was
  not used, and the review changed the mapping before the first sign-off.
* The bench has one run for ``trigger`` and ``trig_mask`` together
  (``+test=trigger,trig_mask``), because the sign-off command's design
  check allows at most 12 runs and release 1.1 has 12.  Both tests run in
  it.
* The whole leaf net ``clknet_leaf_10_axi_clk_root_out`` was routed again
  to add the mask flop, so its 21 flops' clock arrival moved (the
  ``axi_clk`` mean by 0.1 ps).
* The sign-off command's mutant draw on the fix's copy put no mutant on the
  trigger gate and two on the ``TRIG_MASK`` write, which the ``registers``
  and ``mute`` runs caught.  That the ``trig_mask`` test catches faults of
  the mask rests on its two failing cases and on faults tried by hand
  during its writing (DR-42).
* The ``trig_mask`` test sends no trigger around an ``axi_rst_n`` (the
  specification gives no edge there, since the register reset also stops
  the stream) and no ``CTRL`` write during a core reset.
* The fix's net and layer checks (``make case-trig-mask-nets
  case-held-layers``) need the derivative's final DEF, so they run in
  ``make signoff`` and not in CI.

The low-power revision
~~~~~~~~~~~~~~~~~~~~~~

* 60.0 mW holds on the bench's sustained workload (51.47 mW, run r41), which
  streams for 30% of its length.  On unbroken streaming the revision is
  estimated at about 70 mW, because the pipes' power grows with the
  streaming share (DR-46; about 43.5 + 26.5 d mW at a streaming share d,
  within 60.0 mW up to d of about 0.62).  No measure on the pipes' own
  power is taken.
* The saving rests on the kit's macro views, which charge the clock pins'
  energy on every edge; with a memory whose view charges only accessed
  cycles the gates would save about 0.1 mW.
* The gates are not scan elements, and their enables are observed in
  capture only through the memories, which scan does not cover.
* The locked bench does not see a one-cycle-late fall of ``out_valid`` after
  ``ENABLE`` clears; only ``make lp-ports-check`` catches that change
  against 1.1's RTL.  The ports check samples the ports at both
  ``core_clk`` edges, so a change shorter than half a cycle is not seen,
  and it compares four-state dumps of the simulator only.
* The gating check runs on the RTL only, and names the wrappers' gate and
  macro instances; a rename fails it loudly.
* The ports and gating checks hold each simulation to one of the machine's
  last four CPUs by affinity, because the simulator call has no thread
  setting; two such checks at once share those four CPUs.
* The sign-off mutant draw set aside 12 mutants that change only a RAM's
  idle pins, unused reads, the order of words or scan mode, so it drew
  none on the gates' enables; the gates' fault detection rests on the
  gating check, its failing case and the mutants of the gates tried by
  hand (``ce | we`` survives and is equivalent, as ``we`` is part of
  ``ce``).
* The clock report now counts every macro clock pin as a sink, the
  register files' write clocks included, so its lane insertion figures for
  releases 1.0 to 1.4 rise by up to 21 ps from those recorded at their
  release runs (1.0's ``rx_clk0`` from 68.2 to 86.6 ps), all within target.
* The rtl check leaves 1,266 of 21,914 compare points of the revision to
  20,000 random cycles, inside the multipliers, as in 1.1.
