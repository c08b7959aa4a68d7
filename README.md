# Siskin-ACQ

Siskin-ACQ is the Galileo E1 snapshot acquisition engine of an asset-tracker
GNSS SoC. It captures 4 ms of 2-bit I/Q at 4.096 Msps, splits the snapshot into
its two BOC(1,1) sidebands, searches every 250 Hz Doppler bin with a
memory-based radix-4 FFT engine, refines the best cell with 27 time-domain
correlators, and returns the result over 64-bit AXI4-Stream. The block
`siskin_acq` is flat, on ASAP7 at 1.06 GHz, with ten SRAM macros.

![Routed layout of run r07](runs/siskin_acq_routed.png)

The design is **not signed off**. This checkout takes the full design from
RTL to a routed, filled GDS (`make final`), and `make signoff` runs the whole
sign-off and the project's own checks on it. The whole sign-off of run r07
passed 27 checks in both modes at SS, TT and FF and failed one, the RTL
check, which is listed in `signoff/pending` and below.

## Targets and results

Each figure names the run that made it (`runs/README.rst` lists the runs).
The layout and sign-off figures of r07 come from commit 7f3bac8.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, func, SS / TT / FF | 0 or better | +26.5 / +140.0 / +196.3 ps | r07 sign-off |
| Hold slack, func, SS / TT / FF | 0 or better | +32.7 / +19.6 / +10.8 ps | r07 sign-off |
| Setup and hold slack, shift, worst corner | 0 or better | +458.7 ps and +10.8 ps | r07 sign-off |
| Static IR drop per rail | 3% | 1.31% | r07 sign-off |
| DRC beyond the stock blocks' rules | none | 0 on 189 of 944 windows | r07 sign-off |
| LVS (pins traced through the GDS) | clean | pass | r07 sign-off |
| Cycles per bin times LANES | at most 54,000 | 50,752 | bench workload |
| Correlator result after the last snapshot read | at most 13 cycles | 13 | bench workload |
| SLVT share of cells | at most 35% | 7.6% routed, 11.3% synthesized | r07 |
| Utilization without fill | 50% | 49.7% | r07 |
| Outline | about 4:1 | core 582.228 x 146.88 um (3.96:1) | r07 |
| Instances | about 50,000 | 98,183 synthesized, 120,913 routed (without fill and taps) | r07 |
| Bench runs on RTL, synthesized and routed netlist | all pass | 11 of 11 on RTL, 22 of 22 on the netlists | r07 sign-off |
| Line and branch coverage | at least 90% | 99.4% and 98.9% | r07 sign-off |
| Mutants caught | 85% of 30, 70% of 20 control | 27 of 30 and 18 of 20 | r07 sign-off |

## RTL freeze

The RTL is frozen at commit 5299dfe, the last change to `rtl/`. Later RTL
changes need a reason from a report, a review or a failing test, and are
listed with it in `runs/`.

For this netlist, 50% utilization (standard cells, taps and macros over the
core, without fill) and an outline of about 4:1 give the outline below,
measured on the routed run r07. Exactly 50% at 4:1 would ask for
583.2 x 145.8 um, whose height leaves the row and track grid (specification,
section 11.3). The block has a margin of 2.16 um from the
core to the die on every side.

| Item | Size | Area |
|---|---|---|
| Core | 582.228 x 146.88 um | 85,517.6 um2 |
| Die | 586.548 x 151.20 um | 88,686.1 um2 |
| Standard cells, taps and macros | | 42,521 um2 (49.7% of the core) |

## What is closed and what is open

Closed in this checkout: the specification (`doc/plan.rst`,
`doc/interface.rst`), the review table (`doc/design_review.rst`, with the
cases of the second review), the bit-exact model (`model/`), the RTL of every
unit, the self-checking bench with eleven runs, constraints for modes func and
shift, and the flow from RTL to a filled, routed GDS with scan, clock trees,
hold repair at SS and FF and repair on extracted wires.

Open items, in `signoff/pending`, `doc/plan.rst` and `doc/design_review.rst`:

- The size is 98,183 synthesized cells against the planned 50,000. LANES
  stays 4 because the engine is written for four lanes, and two lanes would
  save only about 7,500 cells (specification, section 12).
- The sign-off RTL check leaves 1,164 of 15,811 registers unproved. The
  RTL reader and synthesis name the bits of the correlator's two-level
  arrays differently, so those bits have no partner and what they feed is
  left free. The project's equivalence step proves the stitched netlist equal
  to the RTL, and the sign-off equiv check proves the routed netlist equal to
  the synthesized one (run r07).
- Three mutants of 30 and two of the 20 in control logic survive, which the
  limits allow.
- `make signoff` has not been run as one command from a clean checkout. A
  clean checkout rebuilt the judged layout byte for byte with `make final`,
  and the whole sign-off ran on that layout (run r07).
- The hand-off views (LEF, Liberty and SDC of the block) are not built yet.

## Own checks

The sign-off command does not trace scan chains, look for unknown values
after reset, or hold the layout to its floorplan targets. Short scripts of the
project do that (`make own-checks`, also run by `make signoff`); each is seen
to fail on bad inputs in `tests/own_checks`.

| Check | Target | Result on r07 |
|---|---|---|
| `scan-shift` | every chain shifts a pattern through in its recorded length | 16 of 16 chains (1,064 to 1,065 flops on clk, 94 on fe_clk) |
| `four-state` | no control output unknown after reset, RTL (review R6) | pass |
| `four-state-netlist` | the same on the synthesized netlist | pass |
| `layout-figures` | utilization, aspect ratio, pin sides, SLVT share | 49.7%, 3.96:1, pins on their edges, 7.6% |

The block is flat, so there is no hierarchy to time flat, and static IR drop
is the sign-off command's own check under the 3% limit.

## Test command

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage
checks, the flow through global placement (which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an open
supply), an equivalence proof of that netlist against the RTL, the early
sign-off on the placed design, the floorplan and scan check, and the tests of
the flow's checks and of the own checks. `.ci/run` installs what it needs and
calls it. On a clean checkout of this work it took 21 minutes and passed.

## Main targets

| Target | Result |
|---|---|
| `make synth` | synthesized netlist |
| `make place` | scan, placement, timing reports in both modes, picture |
| `make cts` | clock trees with the memories on the register tree, repair at SS and FF |
| `make route` | global route, repair, detailed route |
| `make final` | repair on extracted wires, fill, DEF, netlist, SPEF, GDS and picture in `build/flow` |
| `make signoff` | `make final`, then the whole sign-off and the own checks |
| `make own-checks` | scan shift, four-state and layout figures on the final layout |
| `python3 scripts/run_bench.py` | the bench alone |

## Required tools

The sign-off command `signoff` is the project's sign-off and must be
installed. Synthesis, layout, simulation and equivalence use the tools named
in `tools/README.rst`, which also lists their versions and which one runs
each step. KLayout streams the GDS and OpenROAD draws the pictures. The ASAP7
platform of the installed flow scripts (`$FLOW_HOME`) is the only kit used.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `siskin_acq` |
| `tb/` | self-checking top-level bench |
| `model/` | bit-exact reference model and its tests |
| `tests/` | generated acquisition cases, benches and tests of the own checks |
| `constraints/` | SDC of modes func and shift |
| `flow/`, `Makefile` | floorplan, grid, scan, placement, clock tree, routing, fill, GDS and their settings |
| `scripts/` | own checks, bench runner and build helpers |
| `tools/` | synthesis script, tool hooks and notes |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, numerics, review table |
| `runs/` | run table and run records |
| `sim/cells/` | simulation models of the clock gate and the code macro |
