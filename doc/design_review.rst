Mantova-BRC design review
=========================

The plan (:doc:`plan`) was reviewed against the requirements before any design
work started.  Concrete cases were worked through it step by step, its area,
timing, clock and power budgets were recomputed, and only faults that could be
shown with a failing case were kept.  The plan was then fixed, and it carries
every fix below.  A second reading of the fixed plan found four more cases
(DR-13 to DR-16).  Later changes to the architecture get the same review, and
their findings are added here.  DR-21 to DR-24 are the hazards of the band
mute ECO of release 1.1 (:doc:`plan`, band mute).  DR-25 to DR-32 come from
the review of the 1.1 GHz grade's budgets (:doc:`plan`, the 1.1 GHz grade),
made against the requirements, the grade's limits, :doc:`interface` and the
plan only, after the grade's first trial layout (run r22) and before its
sign-off.  DR-33 to DR-39 come from the review of the compact derivative's
plan (:doc:`plan`, the compact derivative), made against the requirements,
:doc:`interface` and the plan only, after its first floorplan (run r27) and
before its first placement.  DR-40 to DR-45 come from the review of the
trigger-mask fix's plan (:doc:`plan`, trigger mask from spare cells), made
against the requirements, :doc:`interface` and the plan only.  It came after
one trial of the fix's connection and held-wiring route stages on the
planned mapping (run r34), whose layout was not signed off, and before the
fix's first sign-off run.  DR-46 to DR-49 come from the review of the
low-power revision's plan (:doc:`plan`, low-power revision), made against
the requirements, :doc:`interface` and the plan only, before the
revision's first layout; it also ran the release 1.1 and revision wrappers
of the delay lines and register files side by side for 20,052 cycles
(delays 0 to 257 with changes while running, random and back-to-back slots,
a core reset in mid-traffic, unknown start states and ``scan_en`` changing
at random clock phases) and found every output equal in every cycle.
DR-50 to DR-54 come from the review of the second low-power revision's plan
(:doc:`plan`, second low-power revision), made against the requirements,
:doc:`interface` and the plan only, before the revision's first layout.

The last column names the bench run or the check that covers each finding.
A bench run is named by its ``+test=`` name.  The eleven bench runs, the
sign-off IR check, the routed timing, the clock report and the floorplan
check passed in ``make signoff`` from a clean checkout of release 1.0
(run r15, commit 174d91f), and the twelve runs of the patched bench and
the checks of the ECO rows in that of release 1.1 (run r19, commit
0cf4df8).  The checks of the grade's rows passed in run r24 and in
``make signoff`` from a clean checkout of release 1.2 (run r26, commit
6bb44cd), and those of the compact derivative's rows in run r31 and in
``make signoff`` from a clean checkout of release 1.3 (run r33, commit
e1ef2fb).  The checks of the fix's rows passed in run r36 and in ``make
signoff`` from a clean checkout of release 1.4 (run r39, commit 1a2d012).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The latency count left out the filter's look-ahead.  The marker word's
       last sample needs two samples of the next lane word, read four cycles
       later, which gave 21 to 22 cycles against 20.
     - serious
     - Delays 0 and 1 bypass the RAM, the conjugation moves into the filter's
       Q sum, and the latency schedule counts the look-ahead.
     - Bench run latency, six realignments at zero delay and phase 0 with a
       different lane last each time, each timed from the marker word to the
       output register.
   * - DR-2
     - The phase accumulator dropped its carry.  An offset of 0.3 plus a
       trigger phase of 0.75 wrapped to 0.05, so the band ran a whole sample
       early, and every wrap of a nonzero increment slipped a sample.
     - serious
     - An integer bit selects one of two tap windows (``FD_TAPS`` + 1 samples
       a band).  A value that leaves [0, 2) wraps and sets a sticky range
       error.
     - Bench run phase, checked against the reference model, with carries
       into the phase bits across pauses of odd lengths, window switches and
       increments that leave [0, 2).
   * - DR-3
     - The image coefficients reached their multipliers about six cycles
       before their sample.  A phase ramp or a trigger then applied another
       sample's taps, and a one-cycle slip applied band B's taps to band A.
     - serious
     - The image coefficients of a sample travel with it through a delay that
       matches the filter's depth.
     - Bench run phase, with nonzero increments, distinct image taps in every
       phase and triggers in mid-stream, checked sample by sample against the
       reference model.
   * - DR-4
     - A trigger on an odd cycle of the interleave loaded the two bands of a
       pipe one sample apart, and two triggers back to back left one band on
       the older one.
     - serious
     - A trigger is held to the next pair boundary and applied to all four
       accumulators.  A later trigger replaces a pending one, and the flag
       marks the same sample index in every band.
     - Bench run trigger, with a trigger on each cycle of the four-cycle read
       pattern, pairs back to back on the same and on different pairs, and
       triggers during a core reset, just after it and while stopped.
   * - DR-5
     - A flush through a synchronized reset let the core read stale entries
       after a short core reset, and the write pointer's jump to 0 changed
       several Gray bits at once (a 3 ns ``core_rst_n`` pulse with the write
       pointer at 45).  An rx reset alone raced the same way.
     - serious
     - Each port reset asserts the other side's reset catcher
       asynchronously.  The core holds the lane in flush until it has seen
       the rx side in reset and out again with its pointer at 0, overflow is
       masked meanwhile, and a stopped lane clock shows as not ready.
     - Bench run core_reset, with core resets of 0.4 to 30 cycles while the
       write pointers are in the upper half and one while lane 2's clock is
       stopped.  Bench run port_resets for the lane reset alone, on lanes 0, 1
       and 3 for under one to 20 ``rx_clk`` cycles.  The RTL assertions that
       each Gray bus changes at most one bit per source clock outside the
       flush handshake.
   * - DR-6
     - The deskew unit aligned once and never checked again.  A lane that
       stopped for 40 ns lost 10 words, and the output stayed valid and 20
       samples misaligned with no flag.
     - serious
     - The four marker bits are compared at every common read.  A
       disagreement, an overflow or a flush drops ``out_valid``, sets a
       sticky bit, counts an event, flushes all buffers and starts a new
       search.
     - Bench run lane_stops, with a lane stop of 40 ns, a lane clock stopped
       for 200 ns, a one-word slip on lane 2 and an overflow on lane 3.
   * - DR-7
     - The coarse delay stopped at 255 samples against 256, because delay 256
       read the word that its slot had just written.
     - minor
     - Each slot reads before it writes, delays 0 and 1 come from the bypass,
       and the delay field has 9 bits.
     - Bench run delay, with delays 0, 1, 255 and 256 and delay changes
       while running.
   * - DR-8
     - The high band-tag bit was constant in each half of the output word,
       and no output bit may be constant.
     - minor
     - Each sample carries one band bit (A or B of its pipe), and the freed
       bit holds a saturation flag.
     - The sign-off's structure check, and bench run saturation, which must
       reach both limits of I and Q and show the flag.
   * - DR-9
     - With the reserved M7 in one band over the west macro columns, the
       register files and delay RAMs were fed over M6 from one side only,
       which gave about 40 mV (5.7%) against 17.5 mV.
     - serious
     - Three bands of a ninth of the width, none over a macro, with M7 straps
       on both sides of each, M6 straps at twice the core density over every
       RAM, and three more M5 straps a net over every register file.
     - The sign-off IR check on the routed layout, and the floorplan check
       (``make check-floorplan``) of the bands against the macros and of the
       straps beside them.
   * - DR-10
     - The skew plan of 50 ps from the tree and 30 ps scheduled left nothing
       for OCV, which the target includes, and came to about 100 ps against
       80.  An early RAM clock also shrinks at FF while the RAM's 55 ps hold
       does not.
     - serious
     - The skew budget is 45 ps from the tree, 25 ps of OCV and at most 10 ps
       scheduled on listed registers.  RAM clocks are balanced and their hold
       is met with delay cells.  Skew is measured with derates and
       common-path credit.
     - The clock report (``make clock-report``) at SS and FF.
   * - DR-11
     - The outline was sized from the macros' Liberty areas (4,740
       um\ :sup:`2`) where their LEFs give 4,965 um\ :sup:`2`, and 200 x 135
       um is not 3:2.
     - minor
     - The outline is sized from the LEF areas and the tap cells, exactly 3:2
       on the site and row grid (173.34 x 115.56 um at 49.7%, run r02).
     - The floorplan check (``make check-floorplan``) of the outline and the
       utilization.
   * - DR-12
     - The deskew gather could neither avoid the reserved band over the west
       column nor be pipelined within the latency budget.
     - minor
     - The bands lie away from the west column, and the gather stays in one
       cycle on M3 and M5.
     - The placed timing report (``make timing-place``) and the sign-off's
       slack check on the routed layout, which passed in run r09.
   * - DR-13
     - An asynchronous reset assertion could reach synchronous logic in a
       domain whose clock keeps running, where it can change inside a setup
       window.
     - serious
     - Every reset's catch flops feed two more flops of the destination clock
       before any synchronous logic.
     - The sign-off's clock-domain crossing check, and bench runs core_reset
       and port_resets, which reset each domain alone in mid-traffic and judge
       every port from the 4th edge after the reset falls.
   * - DR-14
     - The marker-word latency reached 21 cycles when the word after the
       marker was read a cycle late.
     - serious
     - The release waits for the marker word and the word after it in every
       lane, so the next read follows four cycles after the first, and the
       schedule gives 20 cycles.
     - Bench run latency, whose last rounds stop one lane right after its
       marker word, in the final one for 32 core cycles with that lane the
       last to show its marker.
   * - DR-15
     - After a realignment, stale delay-line contents from before it could
       be sent as valid samples.
     - serious
     - Samples from before the release read as zero, and the histories (delay
       count, tap lines, partner history, accumulators) clear at each
       release.
     - Bench run delay, which realigns with band 2 at a delay of 256 and
       expects the samples from before the release to read as zero.
   * - DR-16
     - The effect of ``axi_rst_n`` alone was undefined, so the core could
       run on settings that had been cleared under it.
     - serious
     - ``axi_rst_n`` stops the stream before any cleared setting is used,
       keeps the coefficients, and leaves the stream stopped until software
       sets ``ENABLE`` again.
     - Bench run port_resets, with ``axi_rst_n`` alone in mid-traffic, a
       write and a read presented in the first cycle after it, and the
       restart by software.
   * - DR-17
     - The latency check counted from the last lane write of the word after
       the marker, with a bound of 24 cycles.  A design whose read-to-output
       latency is 21 passes it whenever the read comes early, so the
       specification's 20 cycles from the read were not checked.
     - serious
     - The specification counts from the edge of the release's common read.
       The register file's model logs every read, and the bench counts from
       the logged release read to the load of the marker word's last sample,
       worst over both bands, both pipes and every round, and fails above
       20.  The port-level bound stays as a second check.
     - Bench run latency (20 cycles in every round, figure
       ``bench_latency_cycles`` bounded at 20 by the sign-off limits), and
       the case ``make case-latency-late``, whose output stage one cycle
       late reads 21 and fails.
   * - DR-18
     - When the buffers may be read was not specified, so a deskew unit that
       read every lane each cycle outside the search (the surviving control
       mutant at the deskew's search enable) could not be told apart.
     - minor
     - The specification allows a word to be read at most twice between its
       write and its removal (once by the search, once by the common read),
       and only common reads while streaming.
     - The bench's read rule on the register file model's log, in every run,
       and the case ``make case-buffer-reads``, a deskew copy with the
       search held on, which it fails.
   * - DR-19
     - The placed design met timing only after the repair that follows the
       clock tree: with ideal clocks one endpoint of pipe 1's filter output
       register read -54.0 ps, because placement put the register 55 um from
       its sum logic and ran no setup repair.
     - minor
     - A setup repair with ideal clocks follows detailed placement.
     - ``make timing-place`` (+21.5 ps) and run r11.
   * - DR-20
     - The routed margins were known only as one worst slack, so a class of
       paths close to its limit could hide behind it.
     - minor
     - ``make path-classes`` lists the worst setup and hold endpoints of each
       mode and corner by class, and the worst path of each class.
     - Run r12: no class has less than 15 ps of setup margin (multipliers
       +23.9 ps, coefficient fan-out +33.1 ps).
   * - DR-21
     - The ``MUTE`` bits cross from ``axi_clk`` to ``core_clk``.  Behind a
       synchronizer the first muted sample would move by one or two cycles
       from write to write, so no exact edge could be specified; left
       untimed, the 1 ns path from the register slave to the east edge
       could miss.
     - major
     - No synchronizer: the clocks are timed together, so the bits reach the
       gates on the next ``core_clk`` edge, a 1 ns path that sign-off times,
       and the specification gives the exact edge.
     - Bench run ``mute`` (every change takes effect at edges 1 and 2), the
       case ``make case-mute-late`` (mute one cycle late, which it fails),
       and sign-off's slack check on the ECO: worst path through the new
       cells +381.3 ps at SS (run r17).
   * - DR-22
     - A mute gate placed as a register stage, or behind the output
       register, would add a cycle (latency 21 against 20) or eat into the
       450 ps output budget.
     - major
     - The gates sit on the output register's D inputs, register to register
       paths with +710.7 ps of setup at SS in release 1.0, so no cycle and no
       output delay is added.
     - ``bench_latency_cycles`` = 20 on the ECO configuration (goal, sign-off
       bench), the case ``make case-latency-late``, and ``make eco-paths``.
   * - DR-23
     - New flops left off the scan chains, or put on a chain of another
       clock, lose test coverage or break the rule that a chain stays in
       one domain; a link without margin could miss hold in shift.
     - minor
     - The ECO joins the four flops to the ``axi_clk`` chain ahead of the
       chain flop nearest to them, on that flop's clock leaf and scan
       enable, and writes the new chain lengths (chain 8: 567).
     - The scan shift simulation through every chain of the ECO layout, the
       floorplan and scan check on its final DEF (every scan flop on a chain
       of its own domain; its case ``make case-floorplan-chain``), and
       sign-off's hold check in shift.
   * - DR-24
     - A ``MUTE`` write at a reset edge: in the first cycle after
       ``axi_rst_n`` ends, or while ``core_rst_n`` holds the core.  A
       register in the core domain, or one that a core reset clears, would
       lose the write or apply it late.
     - minor
     - ``MUTE`` is in the ``axi_clk`` domain and only ``axi_rst_n`` clears
       it.  The AXI ready outputs stay low until the slave leaves reset, so
       a request in the first cycle waits and then completes.
     - Bench run ``mute`` (a write and a read in the first cycle after
       ``axi_rst_n``, a write during a core reset applied once the block
       streams again) and run ``registers``.
   * - DR-25
     - Grade: the accumulator update and coefficient RAM address path has
       -40.7 ps at 0.909 ns by derivation, and the same RAM pins need 55 ps
       of hold at FF plus 10 ps.  Each sum bit also has a short path through
       its last XOR and the select, so the pin with the least setup margin
       needs hold delay too, and a delay cell at that pin lengthens its long
       path.  SLVT on the adder makes the short path shorter still.
     - serious
     - Hold delay goes on the short branches ahead of the last XOR and the
       select, SLVT on the carry path only, and the macro input class is
       checked at SS and FF after each repair.
     - Sign-off slack at SS and FF on the grade and the grade's path
       classes (macro input class, setup at SS and hold at FF), run r24.
   * - DR-26
     - Grade: the plan took 91 ps off every class.  Paths inside
       ``axi_clk`` lose 182 ps and those inside a lane clock 364 ps (the
       AXI budget falls from 940 to 758 ps), so an AXI port path at
       +161.3 ps would end at -20.7 ps, not +70.3 ps.
     - minor
     - The plan subtracts 91 ps from ``core_clk`` paths only and takes every
       class at 0.909 ns from the grade's own path classes.
     - The grade's path classes and sign-off slack per clock, run r24.
   * - DR-27
     - Grade: the output margin left out the derate on the register's own
       clock: 429 - 30 - 17.5 = 381.5 ps, not "at least 399 ps".  The
       trigger's 379 ps loses the same.
     - minor
     - Restated in the plan.
     - Sign-off slack on ``out_*`` and ``trig_*`` and its check of port
       registers near the mean arrival, run r24.
   * - DR-28
     - Grade: the plan said shorter insertion does not help setup.  The 5%
       derates on the branches below the shared taps cost every
       ``core_clk`` path, so a shorter tree there returns a few ps.
     - minor
     - Listed as a lever.
     - The grade's clock report, run r24.
   * - DR-29
     - Grade: "a pointer changes at most once in 3.636 ns" is false for a
       read pointer, which can step on consecutive core cycles while words
       are discarded.
     - minor
     - The spread is derived for a pointer that changes at every edge of its
       clock, which 200 ps still meets.
     - The grade's Gray report at SS and FF
       (``runs/gray_report_1100mhz.txt``), run r24.
   * - DR-30
     - Grade: the IR fallback (doubled M6 over the worst column) cannot be
       used.  M6 is doubled over the RAM columns already, and doubled M6
       over the register files put M7 into band 1.
     - minor
     - The fallback is pairs of M5 straps over the worst column.
     - Sign-off IR on the grade's layout, which needed no change, run r24.
   * - DR-31
     - Grade: the IR baseline was quoted with 61.1 mW of macros against the
       specification's 30 mW (33 mW in the grade).
     - minor
     - The plan gives the breakdown: sign-off adds the kit views' own macro
       power (31.1 mW) to the specification's, so the figure is more
       pessimistic than the specification's case.
     - Sign-off power on the 1.0 and 1.1 layouts at SS, run r21.
   * - DR-32
     - Grade: :doc:`interface` gave only the 1.0 GHz clocks and 2 GS/s, the
       plan called the ``MUTE`` transfer a 1 ns path and the one-cycle
       accumulator a 1 ns budget, and the grade's cell area named no run.
     - minor
     - :doc:`interface` names both grades, and the plan's figures give both
       periods and their run.
     - The bench at the grade's clocks (``make grade-bench``, in CI).
   * - DR-33
     - Compact: the IR estimate missed the RAMs under the bands.  The four
       delay RAMs lie wholly under band 2 and the coefficient RAMs' middle
       under band 3, 17.29 um of M6 between the nearest M7 pairs, and their
       middle is 8.65 and 9.73 um from the two rails' pairs, not 8.2 um.  The
       fallback (more M7 pairs beside band 3) cannot shorten that span.
     - serious
     - The plan works the M6 run through: at 1.3 mohm per um of 0.288 um M6
       and 0.6 mA per strap, the span does not set the drop, and the wrong
       fallback is gone.  The finding was right about the delay RAMs in a
       worse way: a RAM's grid reaches M7 only over the RAM, so with band 2
       over all of them their grids joined no M7, and the first sign-off
       read 111% there (run r30).  Band 2 now ends 2.43 um short of the
       delay RAMs' east edge, where a strap pair stands over them.
     - Sign-off IR on the derivative's layout, runs r30 (fail) and r31.
   * - DR-34
     - Compact: the floorplan check held only the column plan's rules (every
       macro ``MY`` at 1.0's columns, no band over a macro), so it would fail
       on every compact macro and band or, skipped, check nothing.
     - serious
     - The check reads the arrangement: columns at their planned x and
       orientations, quarters and halves, bands where the plan puts them with
       a strap pair on each side and no supply shape inside, and utilization
       of 65% to 75% at the floorplan and at most 85% later.  Its own failing
       case mirrors a delay RAM.
     - ``make check-floorplan-compact`` on the floorplan, placed and final
       DEFs, and ``make case-floorplan-compact``, runs r30 and r31.
   * - DR-35
     - Compact: the doubled M6 over the RAMs now lies under bands 2 and 3,
       where a grid once put M7 pieces into a band, and the RAM grids'
       regions overlap by up to 1.8 um, so ``VDD`` and ``VSS`` straps of two
       grids could land on one track.
     - serious
     - Checked on the first floorplan: no supply shape inside a band and no
       ``VDD`` shape over a ``VSS`` shape on M5, M6 or M7.  The first route
       found 216 V6 cut-spacing faults on the supply, which came from a
       second grid via inside a full one where a core M6 strap is cut back
       beside a RAM's grid; the grid script now removes such vias (runs r28 to r30).
     - Floorplan check (straps) and the router's and sign-off's DRC, runs
       r27 to r31.
   * - DR-36
     - Compact: the density table used release 1.0's placed area (5,440
       um\ :sup:`2`) where the plan expects 5,900 um\ :sup:`2` after the
       repairs, which puts the west pipe region at 83%, and a target density
       of 0.72 could not hold it.
     - minor
     - The table gives placed and final densities, the west channel went to
       its 14 um minimum so that the pipe region gains 2 um, and the target
       density follows the pipe region (0.74).
     - Placement and global route of the derivative, runs r28 to r31.
   * - DR-37
     - Compact: the routing-demand scaling took the whole area for M2 to M4,
       which the macros block, and said the logic keeps all its M7, which
       band 1 denies to most of the west channel.
     - minor
     - M2 to M4 scale with the area outside the macros (demand x1.37, M3 and
       M4 about 34%), and the channel's vertical runs stay on M3 and M5.
     - Global route of the derivative, runs r28 to r31 (M3 at 34.6% to
       35.3%).
   * - DR-38
     - Compact: the cells' share of the drop was scaled by 1.4 where the row
       area shrinks by 1.69, and the plan gave the whole 2.5% to the block,
       where the requirements share it between levels.
     - minor
     - The plan uses 1.69 and states that what the block uses of the 2.5% is
       no longer free for the chip's grid, which the integration notes give.
     - Sign-off IR on the derivative's layout, run r31.
   * - DR-39
     - Compact: the spare grid had no pitch, count basis or distance measure
       (1% of 38,000 cells needs about 40 groups, a 30 um reach only 7), and
       a ``dont_touch`` on the spare flops would stop the tree builder.
     - minor
     - The pitch is the smaller of 30 um x sqrt(2) and the pitch of the 1%
       budget, reach is the straight-line distance, design cells are placed
       logic, flops and buffers, and only the gates and tie cells are
       ``dont_touch``.
     - ``make spares-report-compact`` on the derivative's final DEF, runs r30
       and r31.
   * - DR-40
     - Fix: the ``axi_clk`` leaf net and the other joined nets are routed again
       whole with only M1 to M4 offered; a joined net with a shape on V4 or
       above would lose it and change a frozen mask, and rerouting a 22-sink
       clock leaf moves the arrival at its 21 flops, which the plan said
       changes by the new pin's load only.
     - serious
     - The route stage reads the released DEF and stops if a changed net has
       a shape above M4 (all ten joined nets are on M1 to M4).  The plan
       states that the leaf is routed again whole and that its arrivals move
       by a few ps, measured by the clock report and sign-off.
     - ``make eco2-route`` (layer check on the released and the fixed DEF),
       ``make case-held-layers``, ``make clock-report-eco2``, sign-off's
       frozen V4 to M7 layers.
   * - DR-41
     - Fix: the plan said the mask sits at 0 during scan capture after an
       ``axi_rst_n``; ``axi_clk`` carries the scan clock in shift, so the
       spare flop loads from the chains' values every shift cycle (reset
       released, load, ``WSTRB[0]`` and ``WDATA[1]`` at 1 give a mask of 1
       at capture).
     - minor
     - The plan states that the flop is a non-scan flop clocked in shift,
       which the pattern generator must model or take as unknown, and what
       then loses coverage.
     - None by simulation: the scan shift simulation covers the chains,
       which the fix leaves as released (``make scan-sim-eco2``).
   * - DR-42
     - Fix: the functional test in the plan passes with the keep gate's reset
       input stuck at 0, the select gate's strobe input stuck at 0, or the
       decode gate's address input stuck at 1.
     - minor
     - The test covers ``axi_rst_n`` clearing the mask, a write with
       ``WSTRB[0]`` at 0 and bit 1 changed, and reads of other registers with
       bit 1 at 0 while the mask is set.
     - Bench run ``trig_mask`` on the patched RTL and the fixed layout's
       netlist (sign-off's bench and gate simulation).
   * - DR-43
     - Fix: the spares report checks that every spare input is tied and no
       spare is on a clock net, so it fails on the fixed layout.
     - minor
     - The report takes the list of the spares in use, checks that exactly
       those are in use and that a used flop is clocked, and checks the rest
       as before.
     - ``make spares-report-eco2``, ``make case-spares-unplanned``.
   * - DR-44
     - Fix: the hold margin of the mask into the trigger capture register was
       called positive from the mean balance of the two clocks; at the
       plan's own limits (leaf 10 early, the capture register late) it
       could be -15 to -25 ps.
     - minor
     - The plan takes the two leaves' FF arrivals from release 1.3's sign-off
       parasitics (121.6 ps earliest on leaf 10, 139.8 ps latest at the
       capture register) and puts group 30's spare buffer ahead of the NOR2
       (one more net, 27 in all, goal 54).
     - Sign-off hold at FF on the fixed layout, ``make path-classes-eco2``
       (spare fix class).
   * - DR-45
     - Fix: the reset copy was checked only as a synchronizer output through
       an even number of inverters, which the core reset's synchronizer
       also passes, and no other joined net's polarity was checked before
       routing.
     - minor
     - The script requires the register reset's synchronizer
       (``u_axi_reset``), and ``eco/trig_mask_nets.py`` evaluates the joined
       logic nets and the D inputs of the registers whose QN outputs are
       joined over all their input values against the plan's functions
       before the fix is made.
     - ``make eco2-patch`` (net functions), ``make case-trig-mask-nets``,
       sign-off's equivalence checks on the fixed layout.
   * - DR-46
     - Power: the plan gave about 59.0 mW on unbroken streaming by taking the
       savings at full streaming from the sign-off workload's 69.78 mW, which
       streams only 30.1% of its length.  The pipes' gated flops (2.45 mW at
       a 0.30 clock share) and combinational cells (2.29 mW) scale with the
       streaming share too: about 80.8 mW for release 1.1 and about 70 mW
       for the revision on unbroken streaming, 10 mW over 60.0 mW.
     - serious
     - The plan states that the 60.0 mW target is judged, as the
       specification says, on the bench's sustained workload (about 51.5 mW
       estimated), and that the estimate is about 43.5 + 26.5 d mW at a
       streaming share d, so 60.0 mW holds up to d of about 0.62 and not on
       unbroken streaming; a chip that streams without a break needs a
       measure on the pipes' own power, which this revision does not take.
       Listed as an open point.
     - Sign-off power on the revision's layout (run r41: 51.47 mW); the
       streaming figure is an estimate and stays open.
   * - DR-47
     - Timing: the plan named ``ICGx1`` to ``ICGx4`` and a gate delay within
       10 ps of a ``BUFx6f``'s.  At SS with a 40 ps input slew and 25 fF the
       RTL's ``ICGx1_ASAP7_75t_R`` takes 183.6 ps with a 357 ps output slew
       (over the 320 ps limit) and ``ICGx4_ASAP7_75t_L`` 58.5 ps, against
       44.7 ps for the ``BUFx6f``; an ``ICGx1`` would put the macro pin 100 to
       140 ps late, past the 80 ps skew target.
     - minor
     - The plan names the sizes that the clock-tree completion gives each
       macro clock gate (the kit's ``ICGx5p33DC``, ``ICGx6p67DC`` and
       ``ICGx8DC`` LVT gates, 36 to 43 ps at this load) and the rule.
     - ``make clock-report-lp`` (gated macro pins counted as ``core_clk``
       sinks; run r41: within 17.0 ps of the register mean) and sign-off's
       slew and clock checks on the revision.
   * - DR-48
     - Power: the plan credited 0.12 mW for the idle switching of all ten
       macro clock buffers' wires, where only eight clocks are gated and
       these still switch on enabled cycles: about 0.08 mW.
     - minor
     - The plan's figure is corrected; the total is unchanged at about
       51.5 mW.
     - Sign-off power on the revision's layout (run r41: clock tree power
       0.15 mW below 1.1's).
   * - DR-49
     - Timing: the plan said the read enables come from reset registers and
       lose about 30 ps of setup at the gate.  ``lane_read`` is combinational
       from the write-pointer synchronizers (no reset) through the Gray
       compare and the four-lane condition; the gate closes about one leaf
       buffer (about 45 ps) ahead of the registers, and its setup is 57 to
       66 ps against the macro's 50 ps, so about 55 to 60 ps are lost and
       release 1.1's +270 ps becomes about +210 ps.  The enable is still 0
       from the first reset edge, because ``ready`` and the search state are
       reset registers.
     - minor
     - The plan's text and figures are corrected, and the gate enables'
       slack is taken from the revision's own timing.
     - ``make path-classes-lp`` (macro clock gate enable class; run r41:
       +281.2 ps setup at SS, +104.9 ps hold at FF) and sign-off's gating
       slack on the revision.
   * - DR-50
     - Power: the plan's total, 71.76 - 5.64 - 2.69 - 0.7 - 0.6 = 62.1 mW,
       misses 60.0 mW by 2.1 mW with no measure named for the rest.  With
       the pipe registers kept where timing needs them (DR-52) the two
       register measures save about 0.43 mW each; recovery at 5% of the
       cells' 21.2 mW is 1.06 mW, not 0.5; and after the reuse measure the
       delay-0 read skip is worth 0.67 mW, not 1.35.
     - major
     - The plan gives about 61.5 mW with recovery as the estimate, and
       lists the remaining gap as open until the first layout measures it.
     - Sign-off power over the window on the revision's layout.
   * - DR-51
     - Timing: the phase-index compare on ``phase_next`` in the entry cycle
       feeds the coefficient RAM's clock-gate enable.  The gate's clock pin
       is about one gate delay ahead of the macro pin and its setup is
       89.9 ps against the pin's 55 ps, so the enable is due about 75 ps
       before the address, which had +50.3 ps (run r12).  With about 40 ps
       for the compare (estimate) the path misses by about 65 ps at SS.
     - major
     - The compare moves out of the entry cycle: in the cycle after a band
       enters, the index of its next accumulator value (``acc + INC``) is
       compared with the held index and registered as a skip flag, which
       alone drives the gate enable beside the command.  A read is forced,
       from registered terms, for the first sample after a release, a
       pending trigger and a recent ``INC_k`` write.  An extra read is
       always exact, because the RAM changes only while stopped.
     - Sign-off setup at SS on the revision (clock-gate enable class of
       ``make path-classes-lp2``); ``make lp2-ports-check`` for exactness.
   * - DR-52
     - Timing: dropping the coefficient registers at the multiplier groups
       puts the coefficient fan-out over half the pipe, the band select and
       the multiplier's first stage in one cycle (about -0.9 ns), where
       release 1.1 gives the fan-out (+33.1 ps) and the multiplier
       (+23.9 ps) a cycle each.  The ring's 6:1 select would land in the
       image multipliers' cycle in the same way.
     - major
     - The registers at the multiplier groups stay, fed through a 2:1
       select at the held words; only the capture register at the RAM pins
       is replaced by the held words.  The ring, if taken, registers its
       selected word one cycle before the image multipliers.
     - Sign-off setup at SS on the revision; ``make path-classes-lp2``.
   * - DR-53
     - Function: the held words' valid bits on the held words' own gated
       clocks can never clear, because those gates open only on a load.
       With ``INC_0`` = ``OFFSET_0`` = 0, a held word valid at index 0, a
       stop, a ``COEF_CMD`` write to word 0 and a restart, every band-0
       entry matches the held index and the stream keeps the old taps where
       release 1.1 uses the new word.  A core reset fails the same way.
     - major
     - The valid bits (and the skip flags) are on the ungated clock with
       the core reset; only the word and index bits are on the held words'
       gates.
     - ``make lp2-ports-check`` scenario runs (coefficient write while
       stopped and restart; core reset in mid-stream); the case with the
       command invalidation removed must fail.
   * - DR-54
     - Function: at odd delays the reused word of read A lies across the
       slot's write, so the reuse relies on the macro output holding across
       an enabled write edge.  The project's macro model holds it, but the
       kit's view states no function, and a memory that shows the addressed
       word on a write would send the written word in every slot at every
       odd delay.  Release 1.5 relied only on the output holding across
       cycles without an enabled edge.
     - major
     - The delay line keeps its own copy of the half of read B's word that
       the next slot's read A needs (20 sample bits and the marker), so no
       reuse crosses a write; even delays reuse read A for read B, with no
       write between them.
     - ``make lp2-ports-check`` (odd and even delays, delay changes while
       running) and ``make lp2-gating-check`` (reads skipped).
