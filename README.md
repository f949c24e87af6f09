# Mantova-BRC band recombiner

Mantova-BRC is the band recombiner of a sampling-downconverter oscilloscope
ASIC. It takes four 250 MHz source-synchronous lanes from the digitizers,
aligns them through two-clock elastic buffers and a deskew unit, delays each
band by a coarse and a fractional amount, removes each band's image from its
conjugate partner in two pair pipes with 40 multipliers, and streams two
corrected complex samples per 1.0 GHz cycle to the synthesis filter. It is
built flat as the level `mbrc` in ASAP7, with ten SRAM macros and an
AXI4-Lite register port.

![Routed layout](doc/images/layout.png)

The picture shows the routed design of run r10 (commit f4e0c73): the four
register files at the west edge, the delay RAMs in the next column, the two
coefficient RAMs at the middle.  The three reserved M7 bands are the wide
gaps between the vertical M7 supply straps, one east of the register files
and two in the east third.

The block is signed off: `make signoff` from a clean checkout of commit
f4e0c73 gave SIGNOFF PASS (29 checks) and every own check passed (run r10).

## Targets and results

| Target (specification) | Limit | Result | Run, commit |
|---|---|---|---|
| Setup, func and shift, SS | met | +29.0 ps func, +350.9 ps shift | r10, f4e0c73 |
| Hold, func and shift, SS and FF | met | +13.1 ps (FF), +33.4 ps (SS) | r10, f4e0c73 |
| core_clk insertion and skew, SS | <= 350 ps, <= 80 ps | 258.2 ps, 52.4 ps | r10, f4e0c73 |
| rx_clk insertion and skew, SS | <= 350 ps, <= 80 ps | 68.2 ps or less, 6.0 ps or less | r10, f4e0c73 |
| axi_clk mean against core_clk | within 25 ps | 12.6 ps (SS), 4.4 ps (FF) | r10, f4e0c73 |
| Gray buses, delay and spread, SS and FF | <= 800 ps, <= 200 ps | 379.6 ps, 78.2 ps (worst, SS) | r10, f4e0c73 |
| SLVT share | <= 35% of cells | 7.4% | r10, f4e0c73 |
| Static IR drop per rail | <= 2.5% | 1.74% (12.2 mV) | r10, f4e0c73 |
| Throughput | >= 1.99 samples per cycle | 2.000 | r10 (bench run workload), f4e0c73 |
| Marker-word latency | <= 20 cycles after the read | read within 4 cycles of the lane write, 22.88 cycles from it | r10 (bench run latency), f4e0c73 |
| Outline | 3:2 at 50% utilization | 173.34 x 115.56 um, 49.7% at the floorplan | r02, 2e7cbf5 |
| Size | about 48,000 instances | 37,101 placed cells (FD_TAPS 6, the largest accepted) | r10, f4e0c73 |
| Coverage | >= 90% lines and branches | 99.7% lines, 99.0% branches | r10, f4e0c73 |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | r10, f4e0c73 |
| Routing and DRC | clean | 0 router violations, 0 DRC violations | r10, f4e0c73 |

Each figure comes from the record of its run in `runs/`.  Figures that rest
on the macros' timing views and power are estimates, because the kit ships
only typical views for them.  The per-bit Gray report is
`runs/gray_report.txt`.

## Status

The RTL is frozen at commit 82fe8e6 (its last RTL change is d8b5a60), with
the outline of 173.340 x 115.560 um (20,031.2 um2) that 50% utilization gave.
Later RTL changes need a reason from a report, a review or a failing test.

Closed:

- the specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the
  integration notes and the review table (`doc/design_review.rst`)
- the bit-accurate reference model and the self-checking testbench, eleven
  runs that pass in the simulator and in Verilator
- the full RTL at FD_TAPS = 6, with constraints for the modes `func` and
  `shift`
- floorplan, power grid, scan, clock trees, routing, the timing ECO, the GDS
  and the hand-off views (`make views`)
- the project's own checks (Gray report, clock report, SLVT share, scan
  shift simulation, four-state reset simulation, the floorplan check and the
  placed-design gate), each seen to fail on its bad input
  (`make test-checks`)
- the whole sign-off (r09, r10), SIGNOFF PASS

Open, and known weaknesses:

- the design is smaller than the planned 48,000 instances, because FD_TAPS
  is already 6; no logic was added to reach the size
- one control mutant survives (`rtl/mbrc_deskew.sv:94`), with no
  port-visible effect found (r07)
- placement with ideal clocks reads -54.0 ps on one endpoint, 4 ps beyond
  the trial target, which the clock-tree repair recovers (r06)
- the rtl check proves 20,628 of 21,894 compare points and runs the rest,
  inside the multipliers, for 20,000 random cycles (r09)
- the macros' timing and power are estimates, and the kit has no LVS deck
  beyond tracing metal to the cells' pins (r09)

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
checks that need only the sources (lock, design, bench, coverage, mutants),
the flow through placement, the placed-design gate, the own checks on their
failing cases, the floorplan and scan check, the placed timing report, the
early sign-off and the equivalence check, and ends with a count of passed
and failed steps.  It took 8.3 minutes on a clean clone.

| Command | What it does |
|---|---|
| `make synth` | synthesizes the RTL into `build/synth/` |
| `make place` | floorplan, power grid, scan swap, placement and chain stitching in `build/flow/` |
| `make timing-place` | setup and hold per clock at SS and FF on the placed design |
| `make check-floorplan` | holds the floorplan and placed design to the floorplan and scan targets |
| `make check-placed` | fails on constraints that name nothing, unconstrained endpoints, illegal placement or unconnected supplies |
| `make test-checks` | runs the project's own checks on their failing cases |
| `make early` | the early sign-off on the placed DEF |
| `make equivalence` | proves the placed netlist equal to the RTL |
| `make cts route eco final` | clock trees, routing, the timing ECO, GDS and final DEF |
| `make views` | hand-off views in `build/views/`: LEF, Liberty at SS and FF, netlist, SPEF, SDC per mode |
| `make signoff` | rebuilds to GDS and runs the sign-off command and the own checks |
| `make gray-report clock-report vt-share scan-sim reset-x` | the own checks on the latest layout |

A stage is redone only when the content of its inputs changes. Make
`build/` a link to a folder under `/var/cache` to keep results outside the
checkout.

## Tools

- `signoff`, the installed sign-off command, configured in `signoff/`
- the team's synthesis, place-and-route, simulation and equivalence tools,
  whose versions, calls and scripts are in `tools/` (see `tools/README.rst`)
- OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform
- OpenROAD (for the layout picture), Verilator and Python 3
