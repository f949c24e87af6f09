# Mantova-BRC band recombiner

Mantova-BRC is the band recombiner of a sampling-downconverter oscilloscope
ASIC. It takes four 250 MHz source-synchronous lanes from the digitizers,
aligns them through two-clock elastic buffers and a deskew unit, delays each
band by a coarse and a fractional amount, removes each band's image from its
conjugate partner in two pair pipes with 40 multipliers, and streams two
corrected complex samples per 1.0 GHz cycle to the synthesis filter. It is
built flat as the level `mbrc` in ASAP7, with ten SRAM macros and an
AXI4-Lite register port.

![Placed layout](doc/images/layout.png)

The picture shows the placed design of run r02 (commit 2e7cbf5): the four
register files at the west edge, the delay RAMs in the next column, the two
coefficient RAMs at the middle, and the three reserved M7 bands shaded.

## Targets and results

| Target (specification) | Limit | Result | Run, commit |
|---|---|---|---|
| Throughput | >= 1.99 samples per cycle | 2.000 | bench run workload, 92ab1b4 |
| Marker-word latency | <= 20 cycles after the read | 22.88 cycles from the lane write, bound 24 (read within 4) | bench run latency, 92ab1b4 |
| core_clk setup, SS, placed | WNS >= -50 ps at placement | +28.4 ps (ideal clocks) | r02, 2e7cbf5 |
| Other clocks setup, SS, placed | met | axi_clk +494.3 ps, rx_clk +1884.5 ps or more | r02, 2e7cbf5 |
| Setup and hold, both modes, SS and FF, routed | met | open | |
| core_clk insertion and skew | <= 350 ps, <= 80 ps | open | |
| rx_clk insertion and skew | <= 350 ps, <= 80 ps | open | |
| Gray buses, spread and delay | <= 200 ps, <= 800 ps | open | |
| SLVT share | <= 35% of cells | open | |
| Static IR drop per rail | <= 2.5% | open | |
| Outline | 3:2 at 50% utilization | 173.34 x 115.56 um, 49.7% | r02, 2e7cbf5 |
| Size | about 48,000 instances | 37,811 placed (FD_TAPS 6, the largest accepted) | r01, r02, 2e7cbf5 |
| Coverage | >= 90% lines and branches | 99.7% lines, 98.7% branches | sign-off coverage, 92ab1b4 |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 16 of 20 | sign-off mutants, 92ab1b4 |

Figures marked with a run come from that run's record in `runs/`. Figures
that rest on the macros' timing views are estimates, because the kit ships
only typical views for them.

## Status

Closed:

- the specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the
  integration notes and the review table (`doc/design_review.rst`)
- the bit-accurate reference model and the self-checking testbench, eleven
  runs that pass in the simulator and in Verilator
- the full RTL at FD_TAPS = 6, placed at 1.0 GHz with +28.4 ps of setup slack
  at SS before the clock tree
- constraints for the modes `func` and `shift`, the floorplan, pin, macro,
  power-grid and scan scripts, and the early sign-off (SIGNOFF PARTIAL with
  lock, placement, constrained, exceptions and sdc passing)
- equivalence of the placed netlist and the RTL

Open:

- clock trees, routing, GDS, the ECO stage and the whole sign-off run
- the Gray report, clock report, SLVT share, scan shift and four-state
  reset figures on the routed design
- `make signoff`, the hand-off views and the RTL freeze

The design is not signed off.

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
checks that need only the sources (lock, design, bench, coverage, mutants),
the flow through placement, the floorplan and scan check with its failing
case, the placed timing report, the early sign-off and the equivalence
check, and ends with a count of passed and failed steps.

| Command | What it does |
|---|---|
| `make synth` | synthesizes the RTL into `build/synth/` |
| `make place` | floorplan, power grid, scan swap, placement and chain stitching in `build/flow/` |
| `make timing-place` | setup and hold per clock at SS and FF on the placed design |
| `make check-floorplan` | holds the floorplan and placed design to the floorplan and scan targets |
| `make test-checks` | runs the project's own checks on their failing cases |
| `make early` | the early sign-off on the placed DEF |
| `make eqcheck` | proves the placed netlist equal to the RTL |

A stage is redone only when the content of its inputs changes. Make
`build/` a link to a folder under `/var/cache` to keep results outside the
checkout.

## Tools

- `signoff`, the installed sign-off command, configured in `signoff/`
- the team's synthesis, place-and-route, simulation and equivalence tools,
  whose versions, calls and scripts are in `tools/` (see `tools/README.rst`)
- OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform
- OpenROAD (for the layout picture), Verilator and Python 3
