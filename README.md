# Mantova-BRC band recombiner

Mantova-BRC is the band recombiner of a sampling-downconverter oscilloscope
ASIC. It takes four 250 MHz source-synchronous lanes from the digitizers,
aligns them through two-clock elastic buffers and a deskew unit, delays each
band by a coarse and a fractional amount, removes each band's image from its
conjugate partner in two pair pipes with 40 multipliers, and streams two
corrected complex samples per 1.0 GHz cycle to the synthesis filter. It is
built flat as the level `mbrc` in ASAP7, with ten SRAM macros and an
AXI4-Lite register port. The chip carries two copies.

The tree builds seven configurations, each laid out anew from its patched
RTL: release 1.0's function (`mbrc_fix`), release 1.1's with the band mute
register (`mbrc_eco1_fix`), its 1.1 GHz grade (`mbrc_1100mhz_fix`), the
compact derivative for the four-channel part's slot of 146.61 x 97.74 um
(`mbrc_compact_fix`), the derivative with the trigger mask
(`mbrc_compact_eco2_fix`) and two low-power revisions for the acquisition
ASIC's power budget (`mbrc_lp_fix`, `mbrc_lp2_fix`). Each carries the
repair of three RTL faults that releases 1.0 to 1.6 still carry (a DELAY
change while streaming, coefficient commands during a core reset, and a
register reset during a coefficient write); [doc/releases.rst](doc/releases.rst)
lists them.

<img src="doc/images/layout_eco1.png" alt="Routed layout of mbrc_eco1_fix" width="480">

The routed layout of release 1.1's function with the repair
(`mbrc_eco1_fix`, run r50) has the four register files at the west edge,
the delay RAMs in the next column and the two coefficient RAMs at the
middle.

## Targets and results

| Target (specification) | Limit | 1.1's function (`mbrc_eco1_fix`) | 1.1 GHz grade (`mbrc_1100mhz_fix`) | Derivative with the trigger mask (`mbrc_compact_eco2_fix`) | Second low-power revision (`mbrc_lp2_fix`) |
|---|---|---|---|---|---|
| Clocks: core, axi, lanes | - | 1.0, 2.0, 4.0 ns | 0.909, 1.818, 3.636 ns | 1.0, 2.0, 4.0 ns | 1.0, 2.0, 4.0 ns |
| Setup, func and shift, SS | met | +31.0 ps func, +284.9 ps shift | +16.2 ps func, +401.2 ps shift | +25.8 ps func, +389.5 ps shift | +22.9 ps func, +352.2 ps shift |
| Hold, func and shift, SS and FF | met | +13.2 ps (FF), +33.9 ps (SS) | +12.7 ps (FF), +33.3 ps (SS) | +11.6 ps (FF), +34.5 ps (SS) | +12.7 ps (FF), +34.5 ps (SS) |
| core_clk insertion and skew, SS | <= 350 ps, <= 80 ps | 270.4 ps, 66.9 ps | 251.6 ps, 49.1 ps | 252.8 ps, 56.1 ps | 276.9 ps, 62.2 ps, with the ten macro clock pins |
| rx_clk insertion and skew, SS | <= 350 ps, <= 80 ps | 99.9 ps or less, 5.4 ps or less | 88.7 ps or less, 5.2 ps or less | 79.5 ps or less, 4.5 ps or less | 76.4 ps or less, 1.6 ps or less |
| axi_clk mean against core_clk | within 25 ps | -4.1 ps (SS), -6.1 ps (FF) | 7.8 ps (SS), 0.6 ps (FF) | -1.8 ps (SS), -4.0 ps (FF) | -3.5 ps (SS), -3.8 ps (FF) |
| Gray buses, delay and spread, SS and FF | <= 800 ps, <= 200 ps | 393.3 ps, 85.0 ps (worst, SS) | 406.4 ps, 86.1 ps (worst, SS) | 388.0 ps, 98.0 ps (worst, SS) | 416.3 ps, 93.6 ps (worst, SS) |
| SLVT share | <= 35% of cells | 7.1% | 9.5% | 5.8% | 4.1% |
| Static IR drop per rail, SS | <= 2.5% | 2.15% (13.5 mV) | 2.36% (14.9 mV) | 1.89% (11.9 mV) | 1.32% (8.3 mV) while streaming |
| Power on the workload, SS (leakage) | - | 69.90 mW (1.58 mW) | 76.69 mW (1.64 mW) | 69.60 mW (1.54 mW) | 45.07 mW (1.51 mW), `make power-whole-lp2` |
| Power at SS while streaming (10,700 to 14,650 ns of the workload run), mW | at most 60.0 (second low-power revision) | 82.75, `make power-stream-eco1`; release 1.1: 82.39 (r43) | - | - | 62.18, open (`signoff/pending`); release 1.6: 62.67 |
| Throughput | 2 samples per cycle | 2.000 | 2.000 | 2.000 | 2.000 |
| Marker-word latency from the buffer read | <= 20 core cycles | 20 | 20 | 20 | 20 |
| Outline | 3:2 at 50% utilization, frozen; the derivative: the slot, <= 14,329.7 um2 | 1.0's, 173.34 x 115.56 um (20,031.2 um2), frozen against `mbrc_fix` | 1.1's (frozen check against `mbrc_eco1_fix`) | the slot, 146.61 x 97.74 um (14,329.7 um2), frozen against `mbrc_compact_fix` | 1.1's (frozen check against `mbrc_eco1_fix`) |
| Size | about 48,000 instances | 37,520 placed cells | 37,795 placed cells | 37,496 placed cells, 385 of them spare cells, all tied | 40,127 placed cells |
| Coverage | >= 90% lines and branches | 99.7% lines, 99.1% branches | 99.7% lines, 99.1% branches | 99.7% lines, 99.1% branches | 99.5% lines, 98.9% branches |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 27 of 30, 17 of 20 |
| Routing and DRC | clean | 0 router violations, 0 DRC violations | 0 router violations, 0 DRC violations | 0 router violations, 0 DRC violations | 0 router violations, 0 DRC violations |

Every figure comes from run r50 (`make signoff SIGNOFF_FLAGS=--record` at
commit 3de61b9, `runs/r50_repaired_signoff.rst`), whose final DEFs the
release run of 1.7 (run r51) rebuilt unchanged: the sign-off command's
report of each configuration and the own checks on its layout. The two
power figures that name a target come from that target's power check on
the r50 layouts. The grade's
limits are the specification's at the faster clocks, with the macro power
for IR drop scaled by 1.1. Figures that rest on the macros' timing views
and power are estimates, because the kit ships only typical views for them.
The power target of 60.0 mW holds for the low-power revisions only: the
second revision's is taken over the workload run's unbroken stream, 10,700
to 14,650 ns. It misses that target by 2.18 mW, which `signoff/pending`
lists; release 1.6 listed 62.67 mW. The other three configurations'
columns, and those of releases 1.0 to 1.6, are in
[doc/releases.rst](doc/releases.rst).

## Status

Release 1.7 (commit 4d76ac7) is closed: the seven repaired configurations.
Its release run (`runs/release_1.7.rst`) was `make signoff` on a clean
clone of 4d76ac7 (run r51, 85 of 85 steps in 89 minutes), which rebuilt
every final DEF of run r50 unchanged and gave SIGNOFF PASS on six
configurations and SIGNOFF OPEN on `mbrc_lp2_fix`, whose power goal alone
is open and listed in `signoff/pending`. Every own check passes on every
layout. The release bars (`signoff run --release`) passed on the six and
failed on that goal alone on the second revision, which is therefore not
signed off. Releases 1.0 to 1.6 are closed too, and each still carries the
three RTL faults that 1.7 repairs. In brief, these are done:

- the specification, the plan, the integration notes and the review table
  (DR-1 to DR-54)
- the reference model, the self-checking testbench and the RTL at
  FD_TAPS = 6
- the repair (`eco/repair.patch`, applied after each configuration's own
  patches): the delay line picks bypass or prefetched samples by the delay
  that the slot's reads used; coefficient commands run through a core
  reset; and the fields that a command takes into the core are cleared one
  `axi_clk` cycle after the rest of the register reset, so a started
  command always writes its own data
- the repair's bench tests (`eco/repair_bench*.patch`), which fail on the
  unrepaired RTL of every tree and pass on the repaired one: a DELAY write
  from 0 and from 1 to 2, 255 and 256 at each of the four slot cycles,
  commands wholly inside a core reset and with the reset falling and rising
  across them, and a register reset swept across a WRITE in 0.25 ns steps
  (`make case-repair-delay case-repair-core-reset case-repair-axi-reset`)
- the seven configurations laid out anew, 1.1's function and the
  derivative with the trigger mask included (their ECO and metal-only fix
  scripts stay in `eco/` and run at release 1.6, commit f123f2b), each
  frozen against the abstract that it replaces, with every own check
- the second low-power revision reads no delay RAM in a slot at delay 0
  or 1 (`eco/repair_lp2.patch`), so that the repair leaves its listed power
  miss smaller (62.18 mW against 1.6's 62.67)
- the project's own checks, each seen to fail on its bad input

Open, and the main known weaknesses:

- the second revision misses 60.0 mW over the stream by 2.18 mW
  (`signoff/pending`). Of its 62.18 mW, 41.8 mW are the specification's
  macro power and the kit's views of the register-file and delay-RAM
  accesses that every sample needs
- the layout of the second revision moves its power by up to 0.6 mW from
  one netlist to the next (62.18 to 63.02 mW over five layouts of the
  repair, `runs/r50_repaired_signoff.rst`), so its figure holds for this
  netlist only
- one control mutant survives in each configuration but the second
  revision: bit 0 of the read pointer's core-reset value in an elastic
  buffer. Every core reset is followed by the flush handshake, which sets the pointer to 0 before the
  lane is ready, so no port shows it; this rests on reading the RTL, not
  on a proof
- the second revision's mutants: 27 of 30 and 17 of 20 caught (the bars are
  26 and 14), all six survivors in its held-word logic as in release 1.6
  (band B's held-word valid bit stuck at 1 among them, which no check
  catches); its scenario run `scan_shift` counts errors in the scenario
  bench's model monitor where 1.1's function counts none, while the ports
  match cycle by cycle; the cause is not yet found
- the repair's tests leave out a DELAY write landing exactly at the
  release, changes between other delays, WRITE-and-READ commands under a
  core reset, reset pulses shorter than a cycle and a register reset on
  the accepting edge itself
- the threshold recovery may leave a path up to 2 ps below its 15 ps
  margin through no swapped cell
- the rtl check leaves some compare points inside the multipliers to
  20,000 random cycles, and the macros' timing and power are estimates
- the grade's static drop of 2.36% leaves 0.14% to the chip's grid

[doc/releases.rst](doc/releases.rst) describes each release and gives the
full lists of what is closed and of the open points and known weaknesses.

## Hand-off

[doc/handoff.rst](doc/handoff.rst) lists the views, files and make targets
of each configuration, and the commits of releases 1.0 to 1.7, each of
which builds its own configurations with the targets of its commit. For
1.1's function, `make eco-final` writes the GDS and DEF into
`build/eco1/flow/final/` and `make eco-views` writes the views into
`build/eco1/views/`; every other configuration has its own `*-final` and
`*-views` targets, in the table below. The integration notes
([doc/integration.rst](doc/integration.rst)) give the pins, bands, clocks,
resets, scan chains, power and what rests on estimates.

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
checks that need only the sources (1.0's function, the patched copies'
benches and the two low-power revisions' lock, design, bench, coverage and
mutants), the revisions' ports, gating and scenario checks, the own checks
on their failing cases (the repair's three cases among them), and the
flows of all seven configurations through placement with their
placed-design gates and early sign-offs, and it ends with a count of
passed and failed steps. On a clean clone of commit 1a2cce1 with an empty
HOME it took 16.2 minutes, with 29 steps passed and none failed.

| Command | What it does |
|---|---|
| `make ci` | the test command |
| `make signoff` | builds the seven configurations to GDS and views and signs each off with the own checks (`SIGNOFF_FLAGS=--record` records new figures) |
| `make final views` | 1.0's function (`mbrc_fix`): GDS, DEF and views |
| `make eco-final eco-views` | 1.1's function (`mbrc_eco1_fix`) |
| `make grade-final grade-views` | the 1.1 GHz grade (`mbrc_1100mhz_fix`) |
| `make compact-final compact-views` | the compact derivative (`mbrc_compact_fix`) |
| `make eco2-final eco2-views` | the derivative with the trigger mask (`mbrc_compact_eco2_fix`) |
| `make lp-final lp-views` | the low-power revision (`mbrc_lp_fix`) |
| `make lp2-final lp2-views` | the second low-power revision (`mbrc_lp2_fix`) |
| `make lp-ports-check lp-gating-check` | the revision's ports against 1.1's function, and its gated macro clocks against their accesses |
| `make lp2-ports-check lp2-gating-check` | the second revision's ports against 1.1's function on the bench and scenario runs, and its macro clocks and reads against what they bring |
| `make power-whole-lp2 power-stream-eco1` | the second revision's power over the whole workload run, and 1.1's function's over the stream |
| `make case-repair-delay case-repair-core-reset case-repair-axi-reset` | the repair's tests on the unrepaired 1.1 RTL, each of which must fail |
| `make test-checks` | the project's own checks on their failing cases |

[doc/handoff.rst](doc/handoff.rst) gives the full list of targets. A stage
is redone only when the content of its inputs changes. Make `build/` a link
to a folder under `/var/cache` to keep results outside the checkout.

## Tools

- `signoff`, the installed sign-off command, configured in `signoff/`
- the team's synthesis, place-and-route, simulation and equivalence tools,
  whose versions, calls and scripts are in `tools/` (see `tools/README.rst`)
- OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform
- OpenROAD (layout picture and views check), Verilator and Python 3
