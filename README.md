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
metal-only fix from its spare cells, and release 1.5 a low-power revision
of the block for the acquisition ASIC's power budget, in the same slot.

<img src="doc/images/eco1_layout.png" alt="Routed layout of release 1.1" width="480">

The block's routed layout (release 1.1, run r17) has the four register
files at the west edge, the delay RAMs in the next column and the two
coefficient RAMs at the middle. The 109 cells of its ECO are marked red.

## Targets and results

| Target (specification) | Limit | 1.1, the block (`mbrc_eco1`, r19, 0cf4df8) | 1.2, 1.1 GHz grade (`mbrc_1100mhz`, r26, 6bb44cd) | 1.4, derivative with the fix (`mbrc_compact_eco2`, r39, 1a2d012) | 1.5, low-power revision (`mbrc_lp`, r42, ce4c2ee) |
|---|---|---|---|---|---|
| Clocks: core, axi, lanes | - | 1.0, 2.0, 4.0 ns | 0.909, 1.818, 3.636 ns | 1.0, 2.0, 4.0 ns | 1.0, 2.0, 4.0 ns |
| Setup, func and shift, SS | met | +24.2 ps func, +354.0 ps shift | +18.3 ps func, +405.0 ps shift | +21.1 ps func, +602.0 ps shift; the fix's paths +181.9 ps | +30.9 ps func, +371 ps shift; gate enables +281.2 ps |
| Hold, func and shift, SS and FF | met | +13.5 ps (FF), +35.2 ps (SS) | +5.7 ps (FF), +34.1 ps (SS) | +12.9 ps (FF), +32.7 ps (SS); the fix's paths +37.3 ps (FF) | +12.1 ps (FF), +34 ps (SS); gate enables +104.9 ps (FF) |
| core_clk insertion and skew, SS | <= 350 ps, <= 80 ps | 256.6 ps, 56.7 ps | 266.0 ps, 68.0 ps | 254.8 ps, 56.0 ps | 259.1 ps, 62.1 ps, with the ten macro clock pins |
| rx_clk insertion and skew, SS | <= 350 ps, <= 80 ps | 68.2 ps or less, 6.0 ps or less | 67.0 ps or less, 4.8 ps or less | 63.8 ps or less, 4.7 ps or less | 89.3 ps or less, 5.0 ps or less, with the write clock pins |
| axi_clk mean against core_clk | within 25 ps | 10.5 ps (SS), 1.1 ps (FF) | 2.6 ps (SS), -2.6 ps (FF) | 17.2 ps (SS), 7.1 ps (FF), 571 sinks | 5.5 ps (SS), -0.4 ps (FF) |
| Gray buses, delay and spread, SS and FF | <= 800 ps, <= 200 ps | 408.7 ps, 114.9 ps (worst, SS) | 413.9 ps, 92.4 ps (worst, SS) | 387.1 ps, 87.3 ps (worst, SS) | 371.4 ps, 73.6 ps (worst, SS) |
| SLVT share | <= 35% of cells | 7.7% | 8.7% | 6.3% | 7.2% |
| Static IR drop per rail, SS | <= 2.5% | 2.15% (13.5 mV, r21) | 2.35% (14.8 mV) | 1.89% (11.9 mV) | 1.09% (6.9 mV) |
| Power on the workload, SS (leakage) | - | 69.78 mW (1.56 mW), r21 | 76.60 mW (1.62 mW) | 69.57 mW (1.54 mW) | 51.47 mW (1.56 mW) |
| Power on the workload at SS, mW | at most 60.0 (low-power revision) | - | - | - | 51.47 |
| Throughput | 2 samples per cycle | 2.000 | 2.000 | 2.000 | 2.000 |
| Marker-word latency from the buffer read | <= 20 core cycles | 20 | 20 | 20 | 20 |
| Outline | 3:2 at 50% utilization, frozen; the derivative: the slot, <= 14,329.7 um2 | 1.0's, 173.34 x 115.56 um (20,031.2 um2, r02, 2e7cbf5), 49.7% by the die-size measure | 1.1's (frozen check against 1.1) | 1.3's, 146.61 x 97.74 um (14,329.7 um2, the slot), 69.3% by the die-size measure (frozen check against 1.3) | 1.1's (frozen check against 1.1) |
| Size | about 48,000 instances | 37,409 placed cells | 37,843 placed cells | 36,169 placed cells of the design and 385 spare cells (36,554 in all), 12 of the spare cells in use | 37,064 placed cells |
| Coverage | >= 90% lines and branches | 99.7% lines, 99.1% branches | 99.7% lines, 99.1% branches | 99.7% lines, 99.1% branches | 99.7% lines, 99.1% branches |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Routing and DRC | clean | 0 router violations, 0 DRC violations | 0 router violations, 0 DRC violations, no overflow | 0 router violations, 0 DRC violations | 0 router violations, 0 DRC violations, no overflow |
| ECO: cells added, removed, moved | <= 250, 0, 0 (twice the estimate) | 109, 0, 0 (none resized) | - | - | - |
| ECO: nets rerouted | <= 460 (twice the estimate) | 271 | - | - | - |
| Metal-only fix: cells added, removed, moved, resized | 0, 0, 0, 0 | - | - | 0, 0, 0, 0 | - |
| Metal-only fix: nets rerouted | <= 54 (twice the estimate of 27) | - | - | 27 | - |
| Metal-only fix: masks changed | none above M4 (V4, M5 to M7 unchanged) | - | - | M1 to M4 and V1 to V3 only | - |

Each figure comes from the record of its run in `runs/`. The power and IR
drop of release 1.1 were taken at SS in run r21 on the layout of run r19.
The fix's figures equal those of run r36, whose path classes give the fix's
own paths. The grade's limits are the specification's at the faster clocks,
with the macro power for IR drop scaled by 1.1. Figures that rest on the
macros' timing views and power are estimates, because the kit ships only
typical views for them. The power target of 60.0 mW holds for the low-power
revision only; its column comes from the release run r42, whose layout and
figures equal those of run r41. The revision's power holds on the bench's sustained
workload, which streams for 30% of its length, and is estimated at about
70 mW on unbroken streaming (DR-46). The columns
of release 1.0 and of the derivative without the fix (release 1.3) are in
[doc/releases.rst](doc/releases.rst).

## Status

Releases 1.0 to 1.5 are closed. In brief, these are done:

- the specification, the plan, the integration notes and the review table
  (DR-1 to DR-54)
- the reference model, the self-checking testbench and the RTL at
  FD_TAPS = 6
- `make signoff` from a clean checkout for all six configurations (run
  r42, 73 of 73 steps, every released DEF md5 kept), and the release runs
  r15, r19, r26, r33, r39 and r42
- release 1.5, the low-power revision `mbrc_lp`: release 1.1's function
  with gated macro clocks in 1.1's slot, at 51.47 mW against 60.0 on the
  workload (1.1: 69.78 mW), signed off with `--release` (r42)
- the project's own checks, each seen to fail on its bad input

Open, and the main known weaknesses:

- the revision's 60.0 mW holds on the bench's workload, not on unbroken
  streaming: sign-off power over the workload's stream (10,700 to
  14,650 ns) gives 71.76 mW for release 1.5 and 82.39 mW for release 1.1
  (run r43, commit a47edb4)
- the second low-power revision `mbrc_lp2` (release 1.6) for 60.0 mW on
  the stream: its limits are locked, its configuration, power analysis
  (r43), plan and review (DR-50 to DR-54, about 61.5 mW estimated), first
  RTL patch, ports, scenario and gating checks (in CI with the flow through
  placement) have landed. Its first layout (run r45, commit a53e754) draws
  63.21 mW over the stream and is not signed off: power misses 60.0 mW,
  and its outline, configuration and clock-tree faults are fixed for the
  next layout. Open: the RTL fixes of DR-51 and DR-54 (the patch still
  decides a coefficient read in the entry cycle and reuses the delay RAM's
  output across a write), a further power measure, sign-off, `make
  signoff` for seven configurations and release 1.6
- the rtl check leaves 1,266 of 21,906 compare points of release 1.1 to
  20,000 random cycles, and the macros' timing and power are estimates
- the grade's hold margin is +5.7 ps at FF, and its static drop of 2.35%
  leaves 0.15% to the chip's grid
- the fix's mask flop is on no scan chain (DR-41), and its net and layer
  checks run in `make signoff` and not in CI

[doc/releases.rst](doc/releases.rst) describes each release and gives the
full lists of what is closed and of the open points and known weaknesses.

## Hand-off

[doc/handoff.rst](doc/handoff.rst) lists the views, files and make targets
of every release. For the block, `make eco-final` writes the GDS and DEF
into `build/eco1/final/` and `make eco-views` writes the views into
`build/eco1/views/`; for the low-power revision, `make lp-final` and
`make lp-views` write them into `build/lp/flow/final/` and `build/lp/views/`.
The integration notes
([doc/integration.rst](doc/integration.rst)) give the pins, bands, clocks,
resets, scan chains, power and what rests on estimates.

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
checks that need only the sources (1.0's, the patched copies' benches and
the low-power revision's lock, design, bench, coverage and mutants), the
revision's ports and gating checks, the own checks on their failing cases,
and the flows of 1.0, the grade, the derivative and the low-power revision
through placement with their placed-design gates and early sign-offs, and
it ends with a count of passed and failed steps. On a clean clone of commit
d1c1633 with an empty HOME it took 16.1 minutes, with 20 steps passed and
none failed, and 14.0 minutes at 4307594, the release records (11.5 minutes
and 15 steps at 7b7142f, before the revision).

| Command | What it does |
|---|---|
| `make ci` | the test command |
| `make signoff` | builds all six configurations to GDS and views and signs each off with the own checks |
| `make final views` | release 1.0's GDS, DEF and views |
| `make eco-final eco-views` | release 1.1's |
| `make grade-final grade-views` | the 1.1 GHz grade's |
| `make eco2-final eco2-views` | the trigger-mask fix's |
| `make lp-final lp-views` | the low-power revision's |
| `make lp-ports-check lp-gating-check` | the revision's ports against 1.1's, and its gated macro clocks against their accesses |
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
