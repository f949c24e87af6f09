# Mantova-BRC band recombiner

Mantova-BRC is the band recombiner of a sampling-downconverter oscilloscope
ASIC. It takes four 250 MHz source-synchronous lanes from the digitizers,
aligns them through two-clock elastic buffers and a deskew unit, delays each
band by a coarse and a fractional amount, removes each band's image from its
conjugate partner in two pair pipes with 40 multipliers, and streams two
corrected complex samples per 1.0 GHz cycle to the synthesis filter. It is
built flat as the level `mbrc` in ASAP7, with ten SRAM macros and an
AXI4-Lite register port. The chip carries two copies.

![Routed layout](doc/images/layout.png)

The picture shows the released layout (release 1.0, whose DEF equals that of
run r13 at commit f1508eb): the four register files at the west edge, the
delay RAMs in the next column and the two coefficient RAMs at the middle.
The three reserved M7 bands are the wide gaps between the vertical M7 supply
straps, one east of the register files and two in the east third.

Release 1.0 is commit 174d91f (tag `1.0`), and the block is signed off:
from a clean checkout of that commit, `make signoff` gave SIGNOFF PASS with
29 checks and every own check passed (run r15), and `signoff run
signoff/mbrc.toml --release` on the same build passed too
(`runs/release_1.0.rst`).

## Targets and results

| Target (specification) | Limit | Result | Run, commit |
|---|---|---|---|
| Setup, func and shift, SS | met | +24.2 ps func, +354.1 ps shift | r15, 174d91f |
| Hold, func and shift, SS and FF | met | +13.5 ps (FF), +35.2 ps (SS) | r15, 174d91f |
| core_clk insertion and skew, SS | <= 350 ps, <= 80 ps | 256.6 ps, 56.6 ps | r15, 174d91f |
| rx_clk insertion and skew, SS | <= 350 ps, <= 80 ps | 68.2 ps or less, 6.0 ps or less | r15, 174d91f |
| axi_clk mean against core_clk | within 25 ps | 10.4 ps (SS), 1.0 ps (FF) | r15, 174d91f |
| Gray buses, delay and spread, SS and FF | <= 800 ps, <= 200 ps | 408.7 ps, 114.9 ps (worst, SS) | r15, 174d91f |
| SLVT share | <= 35% of cells | 7.7% | r15, 174d91f |
| Static IR drop per rail | <= 2.5% | 1.74% (12.2 mV) | r15, 174d91f |
| Throughput | 2 samples per cycle | 2.000 | r15 (bench run workload) |
| Marker-word latency from the buffer read | <= 20 core cycles | 20 | r15 (bench run latency) |
| Outline | 3:2 at 50% utilization, frozen | 173.34 x 115.56 um (20,031.2 um2) | r02, 2e7cbf5 |
| Size | about 48,000 instances | 37,300 placed cells (FD_TAPS 6, the largest accepted) | r15, 174d91f |
| Coverage | >= 90% lines and branches | 99.7% lines, 99.0% branches | r15 |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | r15 |
| Routing and DRC | clean | 0 router violations, 0 DRC violations | r15, 174d91f |

Each figure comes from the record of its run in `runs/`. Figures that rest
on the macros' timing views and power are estimates, because the kit ships
only typical views for them. The per-bit Gray report is
`runs/gray_report.txt`.

## Status

The RTL is frozen at commit 82fe8e6 (its last RTL change is d8b5a60), with
the outline of 173.340 x 115.560 um (20,031.2 um2) that 50% utilization gave.

Closed:

- the specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the
  integration notes (`doc/integration.rst`) and the review table
  (`doc/design_review.rst`, DR-1 to DR-20)
- the bit-accurate reference model and the self-checking testbench, eleven
  runs that pass in the simulator and in Verilator, with the latency counted
  from the release's buffer read and the buffer read rule checked on the
  register file model's access log in every run
- the full RTL at FD_TAPS = 6, with constraints for the modes `func` and
  `shift`
- floorplan, power grid, scan, setup repair after placement, clock trees,
  routing, the timing ECO, the GDS and the hand-off views (`make views`),
  checked as an integrator uses them (`make views-check`)
- the whole sign-off from a clean checkout and the release run (r15,
  `runs/release_1.0.rst`), SIGNOFF PASS
- the project's own checks (Gray report, clock report, SLVT share, scan
  shift simulation, four-state reset simulation, the floorplan check, the
  placed-design gate, the views check and the bench cases), each seen to
  fail on its bad input (`make test-checks`)
- the worst paths by class (`make path-classes`, run r12): no class holds
  less than 15 ps of setup margin

Open, and known weaknesses:

- the design is smaller than the planned 48,000 instances, because FD_TAPS
  is already 6; no logic was added to reach the size
- the rtl check proves 20,632 of 21,894 compare points and runs the rest,
  inside the multipliers, for 20,000 random cycles (r15)
- the macros' timing and power are estimates, and the kit has no LVS deck
  beyond tracing metal to the cells' pins (r15)
- the Liberty models' clock-to-output arcs carry no derate, so the chip must
  time the block with the block's 5% derates (`runs/views_check.rst`)

## Hand-off

| View | File | Make target |
|---|---|---|
| GDS | `build/flow/final/mbrc.gds` | `make final` |
| LEF abstract | `build/views/mbrc.lef` | `make views` |
| Liberty, SS and FF | `build/views/mbrc_slow.lib`, `build/views/mbrc_fast.lib` | `make views` |
| Netlist | `build/views/mbrc.v` | `make views` |
| SPEF | `build/views/mbrc.spef` | `make views` |
| Constraints, func and shift | `build/views/mbrc_func.sdc`, `build/views/mbrc_shift.sdc`, sources in `constraints/` | `make views` |
| Gray report | `runs/gray_report.txt` | `make gray-report-file GRAY_RUN=...` |

The integration notes (`doc/integration.rst`) give the pins, bands, clocks,
resets, scan chains, power and what rests on estimates.

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
checks that need only the sources (lock, design, bench, coverage, mutants),
the own checks on their failing cases, the flow through placement, the
placed-design gate, the placed timing report, the floorplan and scan check,
the early sign-off and the equivalence check, and ends with a count of
passed and failed steps. On a clean clone of commit e9ab6ff with an empty
HOME it took 12.7 minutes, with 8 steps passed and none failed.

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
| `make signoff` | rebuilds to GDS and the views, runs the sign-off command and the own checks |
| `make gray-report clock-report vt-share scan-sim reset-x` | the own checks on the latest layout |

A stage is redone only when the content of its inputs changes. Make
`build/` a link to a folder under `/var/cache` to keep results outside the
checkout.

## Tools

- `signoff`, the installed sign-off command, configured in `signoff/`
- the team's synthesis, place-and-route, simulation and equivalence tools,
  whose versions, calls and scripts are in `tools/` (see `tools/README.rst`)
- OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform
- OpenROAD (layout picture and views check), Verilator and Python 3
