# Mantova-BRC band recombiner

Mantova-BRC is the band recombiner of a sampling-downconverter oscilloscope
ASIC. It takes four 250 MHz source-synchronous lanes from the digitizers,
aligns them through two-clock elastic buffers and a deskew unit, delays each
band by a coarse and a fractional amount, removes each band's image from its
conjugate partner in two pair pipes with 40 multipliers, and streams two
corrected complex samples per 1.0 GHz cycle to the synthesis filter. It is
built flat as the level `mbrc` in ASAP7, with ten SRAM macros and an
AXI4-Lite register port. The chip carries two copies. A 1.1 GHz grade of
the same function, for lanes of 275 MHz, fits the same slot, and a compact
derivative at 1.0 GHz fits the four-channel part's smaller slot of
146.61 x 97.74 um. Release 1.4 adds a trigger mask to the derivative as a
metal-only fix from its spare cells.

![Routed layout](doc/images/layout.png)

The picture shows the routed layout of release 1.0 (run r15): the four
register files at the west edge, the delay RAMs in the next column and the
two coefficient RAMs at the middle. The three reserved M7 bands are the wide
gaps between the vertical M7 supply straps, one east of the register files
and two in the east third. Release 1.1 adds 109 cells to this layout and
moves none; `doc/images/eco1_layout.png` marks them. The 1.1 GHz grade's
layout is `doc/images/layout_1100mhz.png`, and the compact derivative's
`doc/images/layout_compact.png`: there the register files stand at the
west edge, the delay RAMs in the next column facing west, and the two
coefficient RAMs one per half at the north and south edges, facing west,
with the three bands over the macro columns. `doc/images/layout_compact_eco2.png`
marks the 12 spare cells (red) and the 27 rerouted nets (yellow) of the
trigger-mask fix on the derivative's layout.

## Releases

Releases are named by the commit that they were built and signed off from.

| Release | Commit | Contents | Sign-off |
|---|---|---|---|
| 1.0 | 174d91f | the block as specified | SIGNOFF PASS and every own check, run r15 (`runs/release_1.0.rst`) |
| 1.1 | 0cf4df8 | 1.0 with the `MUTE` register, as a functional ECO on the routed 1.0 database | SIGNOFF PASS on both configurations and every own check on each layout, run r19; the release run of the ECO configuration passed (`runs/release_1.1.rst`) |
| 1.2 | 6bb44cd | 1.0 and 1.1 unchanged, and the 1.1 GHz grade `mbrc_1100mhz`: 1.1's RTL laid out anew at 0.909 ns | SIGNOFF PASS on all three configurations and every own check on each layout, run r26; the release run of the grade passed (`runs/release_1.2.rst`) |
| 1.3 | e1ef2fb | 1.0, 1.1 and the grade unchanged, and the compact derivative `mbrc_compact`: 1.1's RTL laid out anew in the four-channel part's slot, with spare cells | SIGNOFF PASS on all four configurations and every own check on each layout, run r33; the release run of the derivative passed (`runs/release_1.3.rst`) |
| 1.4 | 1a2d012 | 1.0 to 1.3 unchanged, and the trigger-mask fix `mbrc_compact_eco2` of the derivative, on metal only from its spare cells | SIGNOFF PASS on all five configurations and every own check on each layout, run r39; the release run of the fix passed (`runs/release_1.4.rst`) |

Release 1.1 adds the `MUTE` register at offset 0x14 (RW, reset 0, bit *k*
mutes band *k*), which the synthesis filter's calibration uses to measure
each band alone. A muted band's samples leave with I, Q and the saturation
bit at 0, while their tags, sample order and `out_valid` are as without the
mute. A write takes effect at the `core_clk` edge that follows the
`axi_clk` edge at which `s_axi_bvalid` rises for it (`doc/interface.rst`,
band mute). Throughput stays at 2.000 samples per cycle and the latency at
20 cycles.

The change was made as a chip team changes a block after hand-off. The ECO
left the 1.0 sources (`rtl/`, `tb/`, `model/`, `constraints/`, `flow/`)
unchanged, so `make final` still rebuilds the 1.0 database. The RTL, model and bench
changes are the patch `eco/mute.patch`, which the build applies to a copy
in `build/eco1/src`. The ECO script `eco/mute_eco.tcl` adds the cells that
the patched RTL needs to the routed 1.0 database, found by name: the four
register flops as scan flops on the `axi_clk` chain, the register slave's
decode, and gates on the output register's inputs, where the path classes
leave the most margin (+710.7 ps at SS). It places them in free sites
without moving a 1.0 cell, reroutes only the nets it touched, refills the
rows and writes the DEF, GDS and views. The patched RTL is synthesized only
as the reference of the equivalence checks. Its configuration is
`signoff/mbrc_eco1.toml`, with the same limits, a `[frozen]` table from the
1.0 final DEF and the ECO's own goals.

Release 1.2 adds the 1.1 GHz grade for the digitizers' faster part, which
delivers 2.2 GS/s. It has release 1.1's RTL, testbench and model, unchanged,
with `core_clk` at 0.909 ns, `axi_clk` at 1.818 ns (still divided by two and
edge-aligned) and the lane clocks at 3.636 ns, the same latency of 20 core
cycles, and the same outline, pin shapes, pin order and M7 bands, so either
grade fits the same slot (sign-off's `[frozen]` check against 1.1's DEF).
It is built by the 1.0 flow scripts and settings with two parameters whose
defaults leave 1.0 and 1.1 as they were (run r23): the core period in the
constraints (`MBRC_CORE_PERIOD`) and the row count of the outline
(`CORE_ROWS`). Synthesis at the faster clock and the setup repair after
placement closed every path class that a 10% faster clock would have
missed on the 1.0 layout (runs r22 and r24). Its configuration is
`signoff/mbrc_1100mhz.toml`, with the locked limits of the grade.

Release 1.3 adds the compact derivative for the four-channel part, which
carries four copies of the block in slots of 146.61 x 97.74 um (28.5% less
area than 1.1's outline). It is release 1.1's RTL at the 1.0 GHz clocks,
with every target of the specification, the lanes on the west, the output
on the east and trigger and AXI on the north, each edge in 1.1's pin order
(sign-off's `[frozen]` check against 1.1's DEF). The column plan of 1.0
does not fit the slot, so the macros are arranged anew (`doc/plan.rst`, the
compact derivative, reviewed before the first placement as DR-33 to DR-39):
the register files flush with the west edge with each lane's pins entering
between them, the delay RAMs facing the west channel that holds the lane,
buffer, deskew and delay-line logic, the coefficient RAMs one per half
facing the fractional-delay multipliers and accumulators, and the image
cancellers and outputs on the east. The bands lie over the macro columns,
so the logic keeps its M7. The same scripts build it with the parameters
`CORE_ROWS`, `MBRC_FLOORPLAN=compact` and `MBRC_SPARES=1`, whose defaults
leave 1.0, 1.1 and the grade as they were. It carries 35 groups of spare
cells (385 cells, 1.07% of the design's cells, `runs/spares_compact.txt`).
Its configuration is `signoff/mbrc_compact.toml`.

Release 1.4 adds `CTRL.TRIG_MASK` (bit 1 of offset 0x04, RW, reset 0) to
the compact derivative, so that the four-channel part can keep one copy
from taking triggers from the shared trigger bus while its stream goes on.
A masked `trig_valid` marks no sample, loads no phase and replaces no
pending trigger; `trig_valid` sampled at the `core_clk` edge at which
`s_axi_bvalid` rises for the write, or earlier, is judged by the old value,
and later by the new one (`doc/interface.rst`, trigger mask). Releases 1.0
to 1.3 read the bit as 0 and ignore writes to it. The fix was made as after
hand-off, with only the metal masks free to change: the RTL, model and
bench changes are `eco/trig_mask.patch`, applied after `eco/mute.patch` to
a copy in `build/eco2/src`; `eco/trig_mask_nets.py` checks the functions of
the released nets that the fix joins, and of the registers whose outputs it
joins; `eco/trig_mask_eco.tcl` connects 12
spare cells of groups 17, 24 and 30 on release 1.3's routed database (no
cell added, removed, moved or resized, no fill touched); and
`eco/held_wiring.py` with `eco/held_route.tcl` routes the 27 changed nets
on M1 to M4 in a scratch layout where every other net is held as special
wiring, then splices them into the DEF. Sign-off's frozen check found V4
and M5 to M7 unchanged (run r35), so only M1 to M4 and V1 to V3 change.
The plan (`doc/plan.rst`, trigger mask from spare cells) was reviewed as
DR-40 to DR-45. Its configuration is `signoff/mbrc_compact_eco2.toml`,
with the derivative's locked limits, a `[frozen]` table from release 1.3's
DEF and the fix's own goals (no cell added, removed, moved or resized, at
most 54 nets rerouted).

## Targets and results

| Target (specification) | Limit | 1.0 (r15, 174d91f) | 1.1 (r19, 0cf4df8) | 1.1 GHz grade (r26, 6bb44cd) | Compact derivative (r33, e1ef2fb) | Trigger-mask fix (r39, 1a2d012) |
|---|---|---|---|---|---|---|
| Clocks: core, axi, lanes | - | 1.0, 2.0, 4.0 ns | 1.0, 2.0, 4.0 ns | 0.909, 1.818, 3.636 ns | 1.0, 2.0, 4.0 ns | 1.0, 2.0, 4.0 ns |
| Setup, func and shift, SS | met | +24.2 ps func, +354.1 ps shift | +24.2 ps func, +354.0 ps shift | +18.3 ps func, +405.0 ps shift | +21.1 ps func, +602.0 ps shift | +21.1 ps func, +602.0 ps shift; the fix's paths +181.9 ps |
| Hold, func and shift, SS and FF | met | +13.5 ps (FF), +35.2 ps (SS) | +13.5 ps (FF), +35.2 ps (SS) | +5.7 ps (FF), +34.1 ps (SS) | +12.9 ps (FF), +32.7 ps (SS) | +12.9 ps (FF), +32.7 ps (SS); the fix's paths +37.3 ps (FF) |
| core_clk insertion and skew, SS | <= 350 ps, <= 80 ps | 256.6 ps, 56.6 ps | 256.6 ps, 56.7 ps | 266.0 ps, 68.0 ps | 254.8 ps, 56.0 ps | 254.8 ps, 56.0 ps |
| rx_clk insertion and skew, SS | <= 350 ps, <= 80 ps | 68.2 ps or less, 6.0 ps or less | 68.2 ps or less, 6.0 ps or less | 67.0 ps or less, 4.8 ps or less | 63.8 ps or less, 4.7 ps or less | 63.8 ps or less, 4.7 ps or less |
| axi_clk mean against core_clk | within 25 ps | 10.4 ps (SS), 1.0 ps (FF) | 10.5 ps (SS), 1.1 ps (FF) | 2.6 ps (SS), -2.6 ps (FF) | 17.1 ps (SS), 7.1 ps (FF) | 17.2 ps (SS), 7.1 ps (FF), 571 sinks |
| Gray buses, delay and spread, SS and FF | <= 800 ps, <= 200 ps | 408.7 ps, 114.9 ps (worst, SS) | 408.7 ps, 114.9 ps (worst, SS) | 413.9 ps, 92.4 ps (worst, SS) | 387.1 ps, 87.3 ps (worst, SS) | 387.1 ps, 87.3 ps (worst, SS) |
| SLVT share | <= 35% of cells | 7.7% | 7.7% | 8.7% | 6.3% | 6.3% |
| Static IR drop per rail, SS | <= 2.5% | 2.15% (13.5 mV, r21) | 2.15% (13.5 mV, r21) | 2.35% (14.8 mV) | 1.89% (11.9 mV) | 1.89% (11.9 mV) |
| Power on the workload, SS (leakage) | - | 69.76 mW (1.56 mW), r21 | 69.78 mW (1.56 mW), r21 | 76.60 mW (1.62 mW) | 69.57 mW (1.54 mW) | 69.57 mW (1.54 mW) |
| Throughput | 2 samples per cycle | 2.000 | 2.000 | 2.000 | 2.000 | 2.000 |
| Marker-word latency from the buffer read | <= 20 core cycles | 20 | 20 | 20 | 20 | 20 |
| Outline | 3:2 at 50% utilization, frozen; the derivative: the slot, <= 14,329.7 um2 | 173.34 x 115.56 um (20,031.2 um2, r02, 2e7cbf5), 49.7% by the die-size measure | unchanged | unchanged (frozen check against 1.1) | 146.61 x 97.74 um (14,329.7 um2, the slot), 69.3% by the die-size measure | the derivative's, unchanged (frozen check against 1.3) |
| Size | about 48,000 instances | 37,300 placed cells (FD_TAPS 6, the largest accepted) | 37,409 placed cells | 37,843 placed cells | 36,169 placed cells of the design and 385 spare cells (36,554 in all) | as the derivative; 12 of its 385 spare cells in use |
| Coverage | >= 90% lines and branches | 99.7% lines, 99.0% branches | 99.7% lines, 99.1% branches | 99.7% lines, 99.1% branches | 99.7% lines, 99.1% branches | 99.7% lines, 99.1% branches |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Routing and DRC | clean | 0 router violations, 0 DRC violations | 0 router violations, 0 DRC violations | 0 router violations, 0 DRC violations, no overflow | 0 router violations, 0 DRC violations, no overflow | 0 router violations, 0 DRC violations |
| ECO: cells added, removed, moved | <= 250, 0, 0 (twice the estimate) | - | 109, 0, 0 (none resized) | - | - | - |
| ECO: nets rerouted | <= 460 (twice the estimate) | - | 271 | - | - | - |
| Metal-only fix: cells added, removed, moved, resized | 0, 0, 0, 0 | - | - | - | - | 0, 0, 0, 0 |
| Metal-only fix: nets rerouted | <= 54 (twice the estimate of 27) | - | - | - | - | 27 |
| Metal-only fix: masks changed | none above M4 (V4, M5 to M7 unchanged) | - | - | - | - | M1 to M4 and V1 to V3 only |

Each figure comes from the record of its run in `runs/`. The 1.1 column
is that of the ECO configuration in run r19, the grade's column that of
`mbrc_1100mhz` in run r26, the derivative's that of `mbrc_compact` in
run r33, whose layout and figures equal run r31's, and the fix's that of
`mbrc_compact_eco2` in run r39, whose layout and figures equal run r36's;
the fix's own paths come from the path classes of run r36. The grade's limits are the specification's at the
faster clocks, with the macro power for IR drop scaled by 1.1. Its bench
runs at 0.908 ns and not at 0.909 ns, because the bench draws its clocks on
a 1 ps step (run r22). Power and IR drop were taken at the typical corner
in r15 and r19 (71.6 mW, 1.74%); the limits now set SS, where the
specification's targets hold, and run r21 took both again at SS on the
unchanged layouts. Figures that rest on the macros' timing views and power
are estimates, because the kit ships only typical views for them. The per-bit Gray report of release 1.1 is
`runs/gray_report.txt`, that of the grade `runs/gray_report_1100mhz.txt`
and that of the derivative `runs/gray_report_compact.txt`.

## Status

The RTL of release 1.0 is frozen at commit 82fe8e6, with the outline of
173.340 x 115.560 um (20,031.2 um2) that 50% utilization gave. Release 1.1
changes it only through `eco/mute.patch`, the 1.1 GHz grade of release
1.2 lays out that patched RTL anew in the same outline, and the compact
derivative of release 1.3 lays it out anew in the four-channel part's slot.
Release 1.4 changes the derivative through `eco/trig_mask.patch` and a
metal-only fix on its routed database.

Closed:

- the specification (`doc/interface.rst`, with `MUTE`, `TRIG_MASK` and
  both grades), the plan (`doc/plan.rst`, with the ECO, the grade, the
  derivative and its fix), the integration notes (`doc/integration.rst`)
  and the review table (`doc/design_review.rst`, DR-1 to DR-45, with DR-25
  to DR-32 from the review of the grade's budgets, DR-33 to DR-39 from that
  of the derivative's plan, made before its first placement, and DR-40 to
  DR-45 from that of the fix's plan)
- the bit-accurate reference model and the self-checking testbench, twelve
  runs in release 1.1 (eleven in 1.0) that pass in the simulator and in
  Verilator
- the full RTL at FD_TAPS = 6, with constraints for the modes `func` and
  `shift`
- floorplan, power grid, scan, setup repair after placement, clock trees,
  routing, the timing ECO, the GDS and the hand-off views of release 1.0
- the band mute ECO on the routed 1.0 database, its views and its sign-off
  configuration (runs r16 to r18)
- power and static IR drop at SS on the 1.0 and 1.1 layouts (run r21)
- the 1.1 GHz grade: its plan and budgets, its layout from the 1.0 scripts
  with the period and outline parameters, its sign-off configuration and
  every own check on its layout (runs r22 to r24)
- the compact derivative: its plan and review, the second macro arrangement
  in the floorplan, pin, band, grid and clock-tree scripts, the spare cells
  and their report, its sign-off configuration and every own check on its
  layout (runs r27 to r31); `make final`, `make eco-final` and `make
  grade-final` rebuilt the released DEFs with the scripts of this work and
  gave the same md5s (1.0 c2fd968d, its database cc12e776, 1.1 313403e7,
  grade cbb7f2d9; run r32, and again from the clean checkout in run r33)
- `make signoff` from a clean checkout for all five configurations (run
  r39, 59 of 59 steps, 93 minutes, every final DEF with its released md5),
  and the release runs (r15 for 1.0, r19 and `runs/release_1.1.rst` for
  1.1, r26 and `runs/release_1.2.rst` for 1.2, r33 and
  `runs/release_1.3.rst` for 1.3, r39 and `runs/release_1.4.rst` for 1.4)
- the trigger-mask fix of the derivative: its specification, the patched
  RTL, model and bench (`eco/trig_mask.patch`), its plan and review
  (DR-40 to DR-45), the functional check of the joined nets, the spare
  connection and held-wiring route stages, its sign-off configuration with
  the mask aim met (V4 and M5 to M7 unchanged) and every own check on its
  layout (runs r34 to r36)
- the project's own checks (Gray report, clock report, SLVT share, scan
  shift simulation, four-state reset simulation, the floorplan check, the
  placed-design gate, the views check, the spare report, the path classes
  and the bench cases), each seen to fail on its bad input (`make
  test-checks`, and for the fix's net and layer checks `make
  case-trig-mask-nets case-held-layers`), on all three layouts of release
  1.2, on the derivative's and on the fix's

Open, and known weaknesses:

- the design is smaller than the planned 48,000 instances, because FD_TAPS
  is already 6; no logic was added to reach the size
- the rtl check proves all but 1,266 of 21,906 compare points of release
  1.1 (1,262 of 21,894 in 1.0, 1,264 of 21,909 in the fix), and runs those,
  inside the multipliers, for 20,000 random cycles
- the macros' timing and power are estimates, and the kit has no LVS deck
  beyond tracing metal to the cells' pins
- the Liberty models' clock-to-output arcs carry no derate, so the chip must
  time the block with the block's 5% derates (`runs/views_check.rst`)
- a second draw of mutants (`--seed 3`) left 10 survivors in logic that
  1.0 already had; the patched bench now catches 6 of them (28 of 30 and
  18 of 20), and the other 4 change nothing that the specification
  constrains at the ports (run r20). The 1.0 bench in `tb/` stays as it
  is, so it still misses them
- the four-state reset simulation checks the control outputs only, so it
  does not reach `MUTE`'s reset, which the bench's `registers` and `mute`
  runs check; on the fix it ends with a read of `CTRL`, which shows that
  `TRIG_MASK` is reset
- the grade's bench runs at 0.908 ns with lanes at 3.632 ns, not at
  0.909 ns: the locked bench draws its clocks on a 1 ps step, and at
  0.909 ns it ran the core at 0.910 ns beside 3.636 ns lanes, a frequency
  offset that the specification excludes, which failed the deskew run
  (run r22). The grade's timing is signed off at 0.909 ns
- the grade's hold margin is +5.7 ps at FF (a scan input path), against
  +13.5 ps in 1.1, with the 10 ps hold uncertainty taken off before it
- the grade's static drop (2.35%) leaves 0.15% of the 2.5% to the chip's
  grid, against 0.35% for 1.0 and 1.1
- the grade's review (DR-25 to DR-32) was made after its first trial
  layout (r22), not before it; that layout was kept, since it met every
  budget the review questioned
- the derivative's first sign-off (run r30) failed IR with a drop of 111%
  at the delay RAMs, whose grid joined no M7 under band 2; the placed-design
  gate's supply check (`check_power_grid`) passed that layout, so it does
  not see a macro grid cut off from the straps. The floorplan check traces
  each macro's own grid from its M4 pins up to its M6 straps and fails
  unless every strap joins M7; on a rebuild of that floorplan it fails all
  four delay RAMs (delay RAM 3 had 1 of its 8 straps joined). The failing
  cases in CI remove vias from the good floorplan, so they fail the old
  count too; only the rebuilt r30 floorplan, which CI cannot make, tells
  the two apart. A macro grid with one strap unjoined now fails the check
  even where the drop would pass
- the derivative's hold margin is +12.9 ps at FF (a scan input path), its
  setup margin +21.1 ps (a multiplier); the two coefficient RAMs stand 2.88
  um apart at the middle of the die, inside both keep-outs, with wires only
  between them
- the derivative's spare share is counted two ways: 1.07% of the spare
  report's design cells (35,855, logic, flops and buffers without tie
  cells) and 385 of the 36,554 placed cells
- the fix's mask flop is a spare `DFFHQNx1` on no chain, clocked by
  `axi_clk` in shift too, so scan does not observe it or its four gates,
  and the pattern generator must model it (DR-41); the bench and a register
  test in the test program cover it
- two release runs of 1.4 came before the one that passed: r37 stopped on
  a race between the two streams of `make signoff` (the derivative's
  sign-off before 1.1's DEF existed), and in r38 every step passed but the
  target's count failed; both are fixed and recorded
- the fix's trial route (run r34) ran once before its plan was reviewed,
  though the review should come before the first ECO run; its layout was
  not used, and the review changed the mapping before the first sign-off
- the bench has one run for `trigger` and `trig_mask` together
  (`+test=trigger,trig_mask`), because the sign-off command's design check
  allows at most 12 runs and release 1.1 has 12; both tests run in it
- the whole leaf net `clknet_leaf_10_axi_clk_root_out` was routed again to
  add the mask flop, so its 21 flops' clock arrival moved (the `axi_clk`
  mean by 0.1 ps)
- the sign-off command's mutant draw on the fix's copy put no mutant on the
  trigger gate and two on the `TRIG_MASK` write, which the `registers` and
  `mute` runs caught; that the `trig_mask` test catches faults of the mask
  rests on its two failing cases and on faults tried by hand during its
  writing (DR-42)
- the `trig_mask` test sends no trigger around an `axi_rst_n` (the
  specification gives no edge there, since the register reset also stops
  the stream) and no `CTRL` write during a core reset
- the fix's net and layer checks (`make case-trig-mask-nets
  case-held-layers`) need the derivative's final DEF, so they run in `make
  signoff` and not in CI

## Hand-off

Release 1.4, the trigger-mask fix of the compact derivative (the masks
from V4 up are release 1.3's, and the LEF has 1.3's pins, shapes and
obstructions, with the supply pins listed first):

| View | File | Make target |
|---|---|---|
| GDS, DEF | `build/eco2/final/mbrc.gds`, `build/eco2/final/mbrc.def` | `make eco2-final` |
| LEF abstract | `build/eco2/views/mbrc.lef` | `make eco2-views` |
| Liberty, SS and FF | `build/eco2/views/mbrc_slow.lib`, `build/eco2/views/mbrc_fast.lib` | `make eco2-views` |
| Netlist | `build/eco2/views/mbrc.v` | `make eco2-views` |
| SPEF | `build/eco2/views/mbrc.spef` | `make eco2-views` |
| Constraints, func and shift | `build/eco2/views/mbrc_func.sdc`, `build/eco2/views/mbrc_shift.sdc` | `make eco2-views` |
| RTL, model and bench with `TRIG_MASK` | `build/eco2/src/` (from `eco/mute.patch` and `eco/trig_mask.patch`) | `make eco2-source` |
| Gray report | `runs/gray_report_compact_eco2.txt` | `make gray-report-file-eco2 GRAY_RUN=...` |
| Spare cell report | `runs/spares_compact_eco2.txt` | `make spares-report-file-eco2 SPARES_RUN=...` |

Release 1.3, the compact derivative:

| View | File | Make target |
|---|---|---|
| GDS, DEF | `build/compact/flow/final/mbrc.gds`, `build/compact/flow/final/mbrc.def` | `make compact-final` |
| LEF abstract | `build/compact/views/mbrc.lef` | `make compact-views` |
| Liberty, SS and FF | `build/compact/views/mbrc_slow.lib`, `build/compact/views/mbrc_fast.lib` | `make compact-views` |
| Netlist | `build/compact/views/mbrc.v` | `make compact-views` |
| SPEF | `build/compact/views/mbrc.spef` | `make compact-views` |
| Constraints, func and shift | `build/compact/views/mbrc_func.sdc`, `build/compact/views/mbrc_shift.sdc` | `make compact-views` |
| RTL, model and bench (release 1.1's) | `build/eco1/src/` (from `eco/mute.patch`) | `make eco-source` |
| Gray report | `runs/gray_report_compact.txt` | `make gray-report-file-compact GRAY_RUN=...` |
| Spare cell report | `runs/spares_compact.txt` | `make spares-report-file-compact SPARES_RUN=...` |

Release 1.2, the 1.1 GHz grade:

| View | File | Make target |
|---|---|---|
| GDS, DEF | `build/g1100/flow/final/mbrc.gds`, `build/g1100/flow/final/mbrc.def` | `make grade-final` |
| LEF abstract | `build/g1100/views/mbrc.lef` | `make grade-views` |
| Liberty, SS and FF | `build/g1100/views/mbrc_slow.lib`, `build/g1100/views/mbrc_fast.lib` | `make grade-views` |
| Netlist | `build/g1100/views/mbrc.v` | `make grade-views` |
| SPEF | `build/g1100/views/mbrc.spef` | `make grade-views` |
| Constraints, func and shift, at 0.909 ns | `build/g1100/views/mbrc_func.sdc`, `build/g1100/views/mbrc_shift.sdc` | `make grade-views` |
| RTL, model and bench (release 1.1's) | `build/eco1/src/` (from `eco/mute.patch`) | `make eco-source` |
| Design description at the grade's clocks | `build/g1100/design.json` | `make grade-design` |
| Gray report | `runs/gray_report_1100mhz.txt` | `make gray-report-file-grade GRAY_RUN=...` |

Release 1.1:

| View | File | Make target |
|---|---|---|
| GDS, DEF | `build/eco1/final/mbrc.gds`, `build/eco1/final/mbrc.def` | `make eco-final` |
| LEF abstract | `build/eco1/views/mbrc.lef` | `make eco-views` |
| Liberty, SS and FF | `build/eco1/views/mbrc_slow.lib`, `build/eco1/views/mbrc_fast.lib` | `make eco-views` |
| Netlist | `build/eco1/views/mbrc.v` | `make eco-views` |
| SPEF | `build/eco1/views/mbrc.spef` | `make eco-views` |
| Constraints, func and shift | `build/eco1/views/mbrc_func.sdc`, `build/eco1/views/mbrc_shift.sdc` | `make eco-views` |
| Patched RTL, model and bench | `build/eco1/src/` (from `eco/mute.patch`) | `make eco-source` |
| Scan chain lengths | `build/eco1/scan_chains.txt` | `make eco-layout` |

The per-bit Gray report is `runs/gray_report.txt` (`make gray-report-file
FLOW_VARIANT=eco1 SCRIPTS_OUT=build/eco1/scripts GRAY_RUN=...`). Release 1.0
stays buildable: `make final` and `make views` write its GDS, DEF and views
into `build/flow/final/` and `build/views/`. The integration notes
(`doc/integration.rst`) give the pins, bands, clocks, resets, scan chains,
power and what rests on estimates.

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
checks that need only the sources (lock, design, bench, coverage, mutants),
the patched copies' benches on the ECO configuration, on the grade's
configuration at its clocks (lock, design, bench each) and on the fix's
configuration (lock, design, bench, coverage, mutants), the own checks on
their failing cases, the 1.0 flow through placement, the placed-design
gate, the placed timing report, the floorplan and scan check, the early
sign-off and the equivalence check, and the grade's and the compact
derivative's flows through placement, each with its placed-design gate and
its early sign-off. It ends with a count of passed and failed steps. The
source checks run in the background while the flows run in two streams
beside them, each at the flow's pinned 8 threads, the 1.0 flow with its
checks, views and failing cases in one and the derivative's and the grade's
in the other; no stage is built by two streams. On a clean clone of commit
8cab2f0 with an empty HOME it took 11.0 minutes, with 15 steps passed and
none failed, and 11.5 minutes at 7b7142f (20.4 minutes at f3e6516, with
the steps one after another).

| Command | What it does |
|---|---|
| `make synth` | synthesizes the RTL into `build/synth/` |
| `make place` | floorplan, power grid, scan swap, placement with setup repair and chain stitching in `build/flow/` |
| `make timing-place` | setup and hold per clock at SS and FF on the placed design |
| `make check-floorplan` | holds the floorplan and placed design to the floorplan and scan targets |
| `make check-placed` | fails on constraints that name nothing, unconstrained endpoints, illegal placement or unconnected supplies |
| `make test-checks` | runs the project's own checks on their failing cases |
| `make early` | the early sign-off on the placed DEF |
| `make equivalence` | proves the placed netlist equal to the RTL |
| `make cts route eco final` | clock trees, routing, the timing ECO, GDS and final DEF |
| `make views views-check` | hand-off views in `build/views/`, and their check against the flat block |
| `make path-classes` | worst setup and hold paths by class, each mode and corner |
| `make signoff` | rebuilds 1.0 to GDS and the views and signs it off with the own checks, then applies the ECO and does the same for 1.1, then builds the 1.1 GHz grade and does the same; beside them, in a second stream, builds the compact derivative and its trigger-mask fix and does the same for each; the sign-off command runs for one configuration at a time |
| `make gray-report clock-report vt-share scan-sim reset-x` | the own checks on the 1.0 layout |
| `make eco-source eco-synth` | the patched copy of the sources and its synthesis (equivalence reference) |
| `make eco-layout eco-final eco-views` | the ECO on the routed 1.0 database, its GDS and DEF, and its views |
| `make signoff-run-eco1` | the sign-off command on the ECO configuration |
| `make eco-bench` | the patched copy's bench on the ECO configuration (lock, design, bench) |
| `make check-floorplan-eco1 gray-report-eco1 clock-report-eco1 vt-share-eco1 scan-sim-eco1 reset-x-eco1 views-check-eco1` | the own checks on the ECO layout |
| `make eco-paths eco-image` | worst paths through the ECO cells, and the layout picture with them marked |
| `make grade-synth grade-place grade-final grade-views` | the 1.1 GHz grade's synthesis, placement, GDS and DEF, and views in `build/g1100/` |
| `make grade-bench grade-check-placed grade-early grade-timing-place` | the grade's bench at its clocks, placed-design gate, early sign-off and placed timing |
| `make signoff-run-grade` | the sign-off command on the grade's configuration |
| `make check-floorplan-grade gray-report-grade clock-report-grade vt-share-grade scan-sim-grade reset-x-grade views-check-grade path-classes-grade` | the own checks on the grade's layout |
| `make grade-image` | the grade's layout picture |
| `make compact-synth compact-floorplan compact-place compact-final compact-views` | the compact derivative's synthesis, floorplan, placement, GDS and DEF, and views in `build/compact/` |
| `make compact-check-placed compact-early compact-timing-place` | the derivative's placed-design gate, early sign-off and placed timing |
| `make signoff-run-compact` | the sign-off command on the derivative's configuration |
| `make check-floorplan-compact gray-report-compact clock-report-compact vt-share-compact scan-sim-compact reset-x-compact views-check-compact path-classes-compact spares-report-compact` | the own checks on the derivative's layout |
| `make compact-image` | the derivative's layout picture |
| `make eco2-source eco2-synth eco2-bench` | the fix's patched copy of the sources, its synthesis (equivalence reference) and its sign-off on the sources (lock, design, bench, coverage, mutants) |
| `make eco2-patch eco2-route eco2-final eco2-views` | the fix on the derivative's routed database: the net check and the spare connections, the held-wiring route of the changed nets, the GDS and DEF, and the views in `build/eco2/` |
| `make signoff-run-eco2` | the sign-off command on the fix's configuration |
| `make check-floorplan-eco2 gray-report-eco2 clock-report-eco2 vt-share-eco2 scan-sim-eco2 reset-x-eco2 views-check-eco2 path-classes-eco2 spares-report-eco2` | the own checks on the fix's layout |
| `make case-trig-mask-nets case-held-layers` | the fix's net and layer checks on their failing cases (they need the derivative's final DEF) |
| `make eco2-image` | the layout picture with the fix's cells and wires marked |

A stage is redone only when the content of its inputs changes. Make
`build/` a link to a folder under `/var/cache` to keep results outside the
checkout.

## Tools

- `signoff`, the installed sign-off command, configured in `signoff/`
- the team's synthesis, place-and-route, simulation and equivalence tools,
  whose versions, calls and scripts are in `tools/` (see `tools/README.rst`)
- OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform
- OpenROAD (layout picture and views check), Verilator and Python 3
