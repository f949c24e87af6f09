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
Release 1.6 adds a second low-power revision for that budget while the
block streams without a break.

<img src="doc/images/eco1_layout.png" alt="Routed layout of release 1.1" width="480">

The block's routed layout (release 1.1, run r17) has the four register
files at the west edge, the delay RAMs in the next column and the two
coefficient RAMs at the middle. The 109 cells of its ECO are marked red.

## Targets and results

| Target (specification) | Limit | 1.1, the block (`mbrc_eco1`, r19, 0cf4df8) | 1.2, 1.1 GHz grade (`mbrc_1100mhz`, r26, 6bb44cd) | 1.4, derivative with the fix (`mbrc_compact_eco2`, r39, 1a2d012) | 1.6, second low-power revision (`mbrc_lp2`, r48, c389a92) |
|---|---|---|---|---|---|
| Clocks: core, axi, lanes | - | 1.0, 2.0, 4.0 ns | 0.909, 1.818, 3.636 ns | 1.0, 2.0, 4.0 ns | 1.0, 2.0, 4.0 ns |
| Setup, func and shift, SS | met | +24.2 ps func, +354.0 ps shift | +18.3 ps func, +405.0 ps shift | +21.1 ps func, +602.0 ps shift; the fix's paths +181.9 ps | +17.3 ps func, +586.9 ps shift; new paths +41.1 ps (skip flags) or more |
| Hold, func and shift, SS and FF | met | +13.5 ps (FF), +35.2 ps (SS) | +5.7 ps (FF), +34.1 ps (SS) | +12.9 ps (FF), +32.7 ps (SS); the fix's paths +37.3 ps (FF) | +12.0 ps (FF), +36.3 ps (SS); new paths +34.3 ps (FF) or more |
| core_clk insertion and skew, SS | <= 350 ps, <= 80 ps | 256.6 ps, 56.7 ps | 266.0 ps, 68.0 ps | 254.8 ps, 56.0 ps | 263.8 ps, 52.7 ps, with the ten macro clock pins |
| rx_clk insertion and skew, SS | <= 350 ps, <= 80 ps | 68.2 ps or less, 6.0 ps or less | 67.0 ps or less, 4.8 ps or less | 63.8 ps or less, 4.7 ps or less | 75.6 ps or less, 1.6 ps or less |
| axi_clk mean against core_clk | within 25 ps | 10.5 ps (SS), 1.1 ps (FF) | 2.6 ps (SS), -2.6 ps (FF) | 17.2 ps (SS), 7.1 ps (FF), 571 sinks | -7.3 ps (SS), -7.9 ps (FF) |
| Gray buses, delay and spread, SS and FF | <= 800 ps, <= 200 ps | 408.7 ps, 114.9 ps (worst, SS) | 413.9 ps, 92.4 ps (worst, SS) | 387.1 ps, 87.3 ps (worst, SS) | 417.3 ps, 92.3 ps (worst, SS) |
| SLVT share | <= 35% of cells | 7.7% | 8.7% | 6.3% | 4.1% |
| Static IR drop per rail, SS | <= 2.5% | 2.15% (13.5 mV, r21) | 2.35% (14.8 mV) | 1.89% (11.9 mV) | 1.33% (8.3 mV) while streaming |
| Power on the workload, SS (leakage) | - | 69.78 mW (1.56 mW), r21 | 76.60 mW (1.62 mW) | 69.57 mW (1.54 mW) | 45.13 mW (1.50 mW) |
| Power at SS while streaming (10,700 to 14,650 ns of the workload run), mW | at most 60.0 (second low-power revision) | 82.39 (r43) | - | - | 62.67, open (`signoff/pending`) |
| Throughput | 2 samples per cycle | 2.000 | 2.000 | 2.000 | 2.000 |
| Marker-word latency from the buffer read | <= 20 core cycles | 20 | 20 | 20 | 20 |
| Outline | 3:2 at 50% utilization, frozen; the derivative: the slot, <= 14,329.7 um2 | 1.0's, 173.34 x 115.56 um (20,031.2 um2, r02, 2e7cbf5), 49.7% by the die-size measure | 1.1's (frozen check against 1.1) | 1.3's, 146.61 x 97.74 um (14,329.7 um2, the slot), 69.3% by the die-size measure (frozen check against 1.3) | 1.1's (frozen check against 1.1) |
| Size | about 48,000 instances | 37,409 placed cells | 37,843 placed cells | 36,169 placed cells of the design and 385 spare cells (36,554 in all), 12 of the spare cells in use | 39,343 placed cells |
| Coverage | >= 90% lines and branches | 99.7% lines, 99.1% branches | 99.7% lines, 99.1% branches | 99.7% lines, 99.1% branches | 99.5% lines, 98.9% branches |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 27 of 30, 16 of 20 |
| Routing and DRC | clean | 0 router violations, 0 DRC violations | 0 router violations, 0 DRC violations, no overflow | 0 router violations, 0 DRC violations | 0 router violations, 0 DRC violations |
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
typical views for them. The power target of 60.0 mW holds for the
low-power revisions only: the second revision's is taken over the workload
run's unbroken stream, 10,700 to 14,650 ns, where release 1.1 draws
82.39 mW and release 1.5 71.76 mW (run r43). The revision's column comes
from run r48 (its recorded sign-off), its own checks run on that layout,
and its whole-run power from `make power-whole-lp2` on it; it misses the
power target by 2.67 mW, which `signoff/pending` lists. The columns of
release 1.0, of the derivative without the fix (release 1.3) and of the
first low-power revision (release 1.5) are in
[doc/releases.rst](doc/releases.rst).

## Status

Releases 1.0 to 1.5 are closed. Release 1.6 (commit f123f2b) is
recorded with its power target open (`runs/release_1.6.rst`). In brief,
these are done:

- the specification, the plan, the integration notes and the review table
  (DR-1 to DR-54)
- the reference model, the self-checking testbench and the RTL at
  FD_TAPS = 6
- `make signoff` from a clean checkout for six configurations (run r42,
  73 of 73 steps, every released DEF md5 kept), and the release runs r15,
  r19, r26, r33, r39 and r42
- release 1.5, the low-power revision `mbrc_lp`: release 1.1's function
  with gated macro clocks in 1.1's slot, at 51.47 mW against 60.0 on the
  whole workload run (1.1: 69.78 mW), signed off with `--release` (r42)
- the second low-power revision `mbrc_lp2`: release 1.1's function with
  held coefficient words (registered skip flags, DR-51), one delay-RAM read
  per slot with no reuse across a write (DR-54), the macro clock gates of
  release 1.5 and threshold recovery, laid out in 1.1's slot. Run r48
  (commit c389a92): every sign-off check passes but the power goal, and
  all its own checks pass (eight layout checks of `lp2/lp2_checks.mk`,
  ports on 12 bench runs and 8 scenario runs, gating on 21 runs). Power at
  SS over the stream is 62.67 mW (1.1: 82.39, 1.5: 71.76), over the whole
  workload run 45.13 mW. `make signoff` on a clean clone of f123f2b passed
  87 of 87 steps for seven configurations (run r49, SIGNOFF PASS on six,
  OPEN on the revision), and its `--release` run failed on the power goal
  alone
- the project's own checks, each seen to fail on its bad input

Open, and the main known weaknesses:

- the second revision misses 60.0 mW over the stream by 2.67 mW after
  three measures beyond its first layout (runs r45 to r48; `signoff/pending`).
  Of its 62.67 mW, 41.4 mW are the specification's macro power and the
  kit's views of the register-file and delay-RAM accesses that every sample
  needs; the cells draw about 20.2 mW. Release 1.6 is therefore released
  with this target open
- the second revision's mutants: 27 of 30 and 16 of 20 caught (the bars are
  26 and 14); of the survivors in its new logic, five are exact at the
  ports and caught only by `make lp2-gating-check` outside the locked
  bench, and one (band B's held-word valid bit stuck at 1) is caught by no
  check, since the skip flags' clear at a release already forces that read.
  A clock gate on a register whose enable is stuck open would show only in
  the power figure
- the second revision's scenario run `scan_shift` counts 111 errors in the
  model monitor of the scenario bench where release 1.1 counts none, while
  the ports match 1.1 cycle by cycle; the cause is not yet found
- the threshold recovery may leave a path up to 2 ps below its 15 ps
  margin through no swapped cell (run r47); the flow's own power recovery
  after global routing changed no cell and is not used (run r46)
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
`make lp-views` write them into `build/lp/flow/final/` and `build/lp/views/`,
and for the second low-power revision `make lp2-final` and `make lp2-views`
into `build/lp2/flow/final/` and `build/lp2/views/`.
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
it ends with a count of passed and failed steps. The second low-power
revision adds its lock, design, bench, coverage and mutants, its ports,
gating and scenario checks with their failing cases, and its flow through
placement with the placed-design gate and early sign-off. On a clean clone
of commit a9ec4aa with an empty HOME it took 10.1 minutes, with 25 steps
passed and none failed (23.2 minutes at 874bb98 while `make signoff` ran
beside it).

| Command | What it does |
|---|---|
| `make ci` | the test command |
| `make signoff` | builds all seven configurations to GDS and views and signs each off with the own checks |
| `make final views` | release 1.0's GDS, DEF and views |
| `make eco-final eco-views` | release 1.1's |
| `make grade-final grade-views` | the 1.1 GHz grade's |
| `make eco2-final eco2-views` | the trigger-mask fix's |
| `make lp-final lp-views` | the low-power revision's |
| `make lp-ports-check lp-gating-check` | the revision's ports against 1.1's, and its gated macro clocks against their accesses |
| `make lp2-final lp2-views` | the second low-power revision's |
| `make lp2-ports-check lp2-gating-check` | the second revision's ports against 1.1's on the bench and scenario runs, and its macro clocks and reads against what they bring |
| `make power-whole-lp2` | the second revision's power over the whole workload run |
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
