# Siskin-ACQ

Siskin-ACQ is the Galileo E1 snapshot acquisition engine of an asset-tracker
GNSS SoC. It captures 4 ms of 2-bit I/Q at 4.096 Msps, splits the snapshot into
its two BOC(1,1) sidebands, searches every 250 Hz Doppler bin with a
memory-based radix-4 FFT engine, refines the best cell with 27 time-domain
correlators, and returns the result over 64-bit AXI4-Stream. The block
`siskin_acq` is flat, on ASAP7 at 1.06 GHz, with ten SRAM macros.

![Routed layout of run r10](runs/siskin_acq_routed.png)

The frozen build is **signed off**. `make signoff` from a clean checkout of
commit d4492de, with an empty build folder, rebuilt the design from RTL to
GDS and gave SIGNOFF PASS at `siskin_acq`, and every own check passed (run
r10, 89 minutes). The kit release 1.1 ECO (run r11) is built on that
layout and passed the sign-off checks that were run on it (frozen, slack,
electrical, clocks, corners, routing and the budget goal), but its whole
sign-off and release 1.0 have not been run, so the ECO'd block is not yet
signed off.

## Targets and results

Each figure names the run that made it (`runs/README.rst` lists the runs).
The figures of r10 come from commit d4492de, those of r11 from commit
2083149.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, func, SS / TT / FF | 0 or better | +36.7 / +173.3 / +234.4 ps | r10 sign-off |
| Hold slack, func, SS / TT / FF | 0 or better | +36.3 / +21.7 / +11.7 ps | r10 sign-off |
| Setup and hold slack, shift, worst corner | 0 or better | +427.6 ps and +11.7 ps | r10 sign-off |
| Static IR drop per rail | 3% | 1.30% (VDD), 1.17% (VSS) | r10 sign-off |
| DRC beyond the stock blocks' rules | none | 0 on 189 of 944 windows | r10 sign-off |
| LVS (pins traced through the GDS) | clean | 0 opens, 0 shorts | r10 sign-off |
| Clock slew, port register skew | 60 ps, 47 ps | 27.8 ps, 16.1 ps | r10 sign-off |
| Cycles per bin times LANES | at most 54,000 | 50,752 | r10 bench |
| Correlator result after the last snapshot read | at most 13 cycles | 13 | r10 bench |
| SLVT share of cells | at most 35% | 10.0% routed | r10 |
| Utilization without fill | 50% | 48.9% | r10 |
| Outline | about 4:1, die 88,680 to 88,690 um2 | core 582.228 x 146.88 um, die 88,686.1 um2 | r10 |
| Instances | first estimate 50,000 | 96,794 synthesized, 112,518 routed (without fill and taps) | r10 |
| Bench runs on RTL, synthesized and routed netlist | all pass | 11 of 11 on RTL, 22 of 22 on the netlists | r10 sign-off |
| Line and branch coverage | at least 90% | 99.4% and 98.9% | r10 sign-off |
| Mutants caught | 85% of 30, 70% of 20 control | 28 of 30 and 20 of 20 | r10 sign-off |
| Power at TT, workload | none | 82.3 mW, 58.1 mW of it in the memories (estimate) | r10 sign-off |
| ECO: banned cells | none | 0 | r11 |
| ECO: cells added, removed and moved | at most 4,500 (4%) | 6 added, 0 removed, 0 moved | r11 |
| ECO: setup at SS and hold at FF under kit 1.1, worst mode | 0 or better | +31.4 ps and +11.9 ps | r11 sign-off checks |

The memories have a typical timing view only, so every path through them,
their power and the IR drop are estimates.

## RTL freeze

The RTL was frozen at commit 5299dfe. One change followed, at commit
2a6f60c: the correlator's squares became packed words, because the sign-off
rtl check could not pair the rows of that array that each reader joined
differently (run r08). The change leaves every read and write as written.

For this netlist, 50% utilization (standard cells, taps and macros over the
core, without fill) and an outline of about 4:1 gave the outline below,
which the locked limits now hold as a goal on the die area. Exactly 50% at
4:1 would ask for 583.2 x 145.8 um, whose height leaves the row and track
grid (specification, section 11.3). The block has a margin of 2.16 um from
the core to the die on every side.

| Item | Size | Area |
|---|---|---|
| Core | 582.228 x 146.88 um | 85,517.6 um2 |
| Die | 586.548 x 151.20 um | 88,686.1 um2 |
| Standard cells, taps and macros | | 41,829 um2 (48.9% of the core, r10) |

## What is closed and what is open

Closed in this checkout: the specification (`doc/plan.rst`,
`doc/interface.rst`), the review table with the review of the ECO plan
(`doc/design_review.rst`), the test plan (`doc/test_plan.rst`), the
bit-exact model, the RTL, the self-checking bench with eleven runs,
constraints for modes func and shift, the flow from RTL to a filled, routed
GDS, the whole sign-off of the frozen build from a clean checkout (r10),
kit release 1.1 built by script and the ECO stage with its own sign-off
configuration (r11), the hand-off views of both builds and the integration
notes (`doc/integration.rst`).

Work of this pass, each in a run record:

- The rtl check passes. Synthesis names array bits as the check's reader
  does, and the squares are packed (r08).
- Hold buffers fell from 12,077 (r07) to 6,190 (r10). The chains are ordered
  by clock leaf once the tree is built, which took the buffers on scan paths
  from 5,300 to 135 (r09).
- Mutants 24 and 99 are caught by new bench cases. Mutants 9 and 17 survive,
  and the test plan gives the reasons why they change no output.
- The specification gives the measured size (section 12) and the ECO
  (section 13).

Open:

- The whole sign-off of the ECO (`signoff/siskin_acq_eco.toml`) and
  release 1.0 (`--release`, both configurations from one clean checkout)
  have not been run. Run r11 ran the checks slack, electrical, clocks,
  frozen, goals, faults, placement, routing, parasitics and corners on the
  ECO. All passed but goals, whose two bench goals ended in error because
  the bench was not part of that run.
- `make signoff` now also builds the ECO and runs its whole sign-off after
  that of the frozen build, one at a time. In that form it has not been run:
  run r10 ran it at commit d4492de, when it judged the frozen build alone.
  A whole sign-off of the ECO alone was started once and stopped when the
  machine ran out of memory, so no figure of it is given.
- A trial that hangs each memory's clock buffer one level higher cut hold
  buffers to 4,091 and raised setup slack at SS to +90.5 ps, but its clocks
  check did not finish, so it is not in the frozen build (r09, section 5).
- Without a core reset, an ABORT one cycle after a START reports the
  previous capture's overflow flag (test plan, section 6). The frozen RTL
  keeps this, and no bench run covers it.
- The SRAMs are black boxes in the GDS. The integrator merges their
  layouts, and their figures are estimates.

## Own checks

The sign-off command does not trace scan chains, look for unknown values
after reset, hold the layout to its floorplan targets or count the cells
that kit release 1.1 bans. Short scripts of the project do that
(`make own-checks`, also run by `make signoff`); each is seen to fail on
bad inputs in `tests/own_checks`.

| Check | Target | Result on r10 |
|---|---|---|
| `scan-shift` | every chain shifts a pattern through in its recorded length | 16 of 16 chains (1,064 to 1,065 flops on clk, 94 on fe_clk) |
| `four-state` | no control output unknown after reset, RTL (review R6) | pass |
| `four-state-netlist` | the same on the synthesized netlist | pass |
| `layout-figures` | utilization, aspect ratio, pin sides, SLVT share | 48.9%, 3.96:1, pins on their edges, 10.0% |
| `banned-cells` | no cell that kit release 1.1 bans | 0 (frozen build r10, ECO build r11) |

`make handoff` checks its own views (pins on their edges, M9 straps, every
port with arcs, clock latency rising from FF to SS), and `make
test-handoff` shows that check failing on bad views. The block is flat, so
there is no hierarchy to time flat.

## Test command

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage
checks, the flow through global placement (which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an open
supply), an equivalence proof of that netlist against the RTL, the early
sign-off on the placed design, the floorplan and scan check, and the tests of
the flow's checks and of the own checks. `.ci/run` installs what it needs and
calls it. On a clean checkout of commit f0979f5 it took 19 minutes and passed.

## Main targets

| Target | Result |
|---|---|
| `make synth` | synthesized netlist |
| `make place` | scan, placement, timing reports in both modes, picture |
| `make cts` | clock trees with the memories on the register tree, scan chains ordered by leaf, repair at SS and FF |
| `make route` | global route, repair, detailed route |
| `make final` | repair on extracted wires, fill, DEF, netlist, SPEF, GDS and picture in `build/flow` |
| `make signoff` | `make final` and `make eco`, then the whole sign-off of each build and the own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `--release` applies the release bars) |
| `make own-checks` | scan shift, four-state, layout figures and banned cells on the final layout |
| `make worst-paths` | the worst setup and hold paths with cell, wire and layer shares |
| `make kit11` | kit release 1.1 copies in `build/kit11` |
| `make eco-before` | the frozen layout timed under kit release 1.1 |
| `make eco` | the ECO on the frozen layout in `build/eco` |
| `make handoff`, `make handoff-eco` | hand-off views of the frozen and the ECO build in `build/handoff` |
| `make picture-units` | the placement with each unit in its own colour |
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
| `signoff/` | sign-off configurations of both builds, locked limits, open items |
| `doc/` | specification, interface, numerics, review table, test plan, integration notes |
| `runs/` | run table and run records |
| `sim/cells/` | simulation models of the clock gate and the code macro |
