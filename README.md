# Siskin-ACQ

Siskin-ACQ is the Galileo E1 snapshot acquisition engine of an asset-tracker
GNSS SoC. It captures 4 ms of 2-bit I/Q at 4.096 Msps, splits the snapshot into
its two BOC(1,1) sidebands, searches every 250 Hz Doppler bin with a
memory-based radix-4 FFT engine, refines the best cell with 27 time-domain
correlators, and returns the result over 64-bit AXI4-Stream. The block
`siskin_acq` is flat, on ASAP7 at 1.06 GHz, with ten SRAM macros.

![Placed layout of run r04](runs/siskin_acq_placed.png)

The design is **not signed off**. This checkout holds the trial netlist: full
RTL, its bench and model, constraints for both modes, and the flow through
placement. Clock tree, routing, GDS and the whole sign-off run are the next
work.

## Targets and results

Each figure names the run that made it (`runs/README.rst` lists the runs).
The layout figures of r04 come from the RTL and flow of commit 4f3adcc.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Placed setup slack at SS, func (trial netlist) | -47 ps or better | -12.8 ps (TNS -0.046 ns, 7 endpoints) | r04 |
| Placed setup slack at SS, shift | 0 or better | +463.7 ps | r04 |
| Core clock 1.06 GHz at SS, hold at SS and FF, routed | sign-off | not run | none |
| Cycles per bin times LANES | at most 54,000 | 50,752 | bench workload |
| Correlator result after the last snapshot read | at most 13 cycles | 13 | bench workload |
| SLVT share of cells | at most 35% | 6.9% placed, 11.3% synthesized | r04 |
| Utilization | 50% | 48.4% before tree and hold repair | r04 |
| Outline | about 4:1 | 582.228 x 146.88 um, 3.96:1 | r03 |
| Instances | about 50,000 | 98,183 synthesized, 110,115 placed | r04 |
| Static IR drop per rail | 3% | not run | none |
| Bench runs on RTL | all pass | 10 of 10, 19.2 s | bench |
| Mutants caught | 85% of 30, 70% of 20 control | 87% (26 of 30) and 90% (18 of 20) | mutants |

## What is closed and what is open

Closed in this checkout: the specification (`doc/plan.rst`,
`doc/interface.rst`), the review table (`doc/design_review.rst`), the
bit-exact model (`model/`), the RTL of every unit, the self-checking bench
with ten runs, constraints for modes func and shift, and the flow through
placement with its CI checks. Placed setup slack at SS meets the -47 ps
target of the trial netlist.

Open items, in `signoff/pending`, `doc/plan.rst` and `doc/design_review.rst`:

- The size is 98,183 synthesized cells against the planned 50,000. LANES
  stays 4 because the engine is written for four lanes, and two lanes would
  save only about 7,500 cells (specification, section 12).
- Four mutants of 30 and two of the 20 in control logic survive, which the
  limits allow. Two of them (a bit of a square that only a saturated power
  can set, and a memory enable stuck high during idle reads) change no output
  that was found, and the others still need directed tests.
- Clock tree, routing, hold, IR drop, DRC, LVS, power and the gate-level
  bench have not run.

## Test command

    make ci

On a clean checkout of this work it took 23 minutes and passed. It runs the sign-off command's lock, design,
bench and mutants checks, the
flow through global placement (which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an open supply), an
equivalence proof of that netlist against the RTL, the early sign-off on the
placed design, and the floorplan and scan check. `.ci/run` installs what it
needs and calls it. `make place` takes the flow through placement with
timing reports, and `python3 scripts/run_bench.py` runs the bench alone.

## Required tools

The sign-off command `signoff` is the project's sign-off and must be
installed. Synthesis, layout, simulation and equivalence use the tools named
in `tools/README.rst`, which also lists their versions and which one runs
each step. The ASAP7 platform of the installed flow scripts (`$FLOW_HOME`) is
the only kit used.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `siskin_acq` |
| `tb/` | self-checking top-level bench |
| `model/` | bit-exact reference model and its tests |
| `tests/cases/` | generated acquisition cases and their generator |
| `constraints/` | SDC of modes func and shift |
| `flow/`, `Makefile` | floorplan, grid, scan, placement and their settings |
| `tools/` | synthesis script, tool hooks and notes |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, numerics, review table |
| `runs/` | run table and run records |
| `sim/cells/` | simulation models of the clock gate and the code macro |
