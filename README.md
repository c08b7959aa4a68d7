# Siskin-ACQ

Siskin-ACQ is the Galileo E1 snapshot acquisition engine of an asset-tracker
GNSS SoC. It captures 4 ms of 2-bit I/Q at 4.096 Msps, splits the snapshot into
its two BOC(1,1) sidebands, searches every 250 Hz Doppler bin with a
memory-based radix-4 FFT engine, refines the best cell with 27 time-domain
correlators, and returns the result over 64-bit AXI4-Stream. The block
`siskin_acq` is flat, on ASAP7 at 1.06 GHz, with ten SRAM macros.

![Routed layout of the mended ECO build, run r22](runs/siskin_acq_eco3_routed.png)

**The mended ECO build is the build to integrate.** It is an ECO of the
frozen routed database on kit release 1.1, made on the functional ECO
build: macros, pins, pin order, outline and every placed cell stay, and 940
cells are added in free sites, 946 of the budget of 4,500 with the kit
release 1.1 ECO's. It carries all four mends: the early-ABORT overflow
flag, a request right behind an ABORT refused BUSY instead of served late,
a capture armed only once the front end has left its reset, and the read
side's FIFO reset taken through one register, so that a front-end reset
always ends a capture with exactly one capture error (specification,
section 16). Its whole sign-off passed and wrote its record in run r22.
Revision B carries the same RTL in a new layout whose pins moved.

**Release 1.3** is commit a04c191. `make signoff SIGNOFF_FLAGS=--release`,
from a clean checkout of it with the locked limits beside it, an empty
build folder and an empty `HOME`, rebuilt the frozen layout, the kit
release 1.1 ECO on it and revision B from RTL to GDS, and gave SIGNOFF PASS
at `siskin_acq`, `siskin_acq_eco` and `siskin_acq_revb` with the release
bars. Every own check passed (run r21, 136 minutes). The functional ECO
build keeps its verdict of release 1.2 (run r19). The three earlier builds
each keep the faults listed under *What is closed and what is open*.

## Targets and results

Each figure names the run that made it (`runs/README.rst` lists the runs).
The frozen, ECO and revision B columns come from run r21, the release run
of release 1.3, the functional ECO build's from run r19, the release run
of release 1.2, and the mended ECO build's from run r22, its whole
sign-off, unless a cell names another run. Every figure of r21
equals that of r19 for the frozen and the ECO build and that of r20 for
revision B. The frozen build is timed with kit release 1.0, the other four
with kit release 1.1 (raised wire capacitance, banned cells). The functional ECO build mends the
early-ABORT overflow flag by spare gates rewired in metal, revision B
carries that fix and three more in a new layout, and the mended ECO build
carries all four on the frozen routed database.

| Target | Limit | Frozen build | ECO build | Functional ECO build | Revision B | Mended ECO build (r22) |
|---|---|---|---|---|---|---|
| Sign-off verdict with the release bars | SIGNOFF PASS | PASS, 29 checks | PASS, 31 checks | PASS, 31 checks (r19) | PASS, 30 checks | PASS, 30 checks, without the release bars (r22) |
| Setup slack, func, SS / TT / FF | 0 or better | +36.7 / +173.3 / +234.4 ps | +31.4 / +164.4 / +219.1 ps | +30.3 / +162.2 / +217.3 ps | +21.6 / +162.9 / +231.9 ps | +6.9 / +137.0 / +206.4 ps |
| Hold slack, func, SS / TT / FF | 0 or better | +36.3 / +21.7 / +11.7 ps | +36.6 / +21.6 / +11.9 ps | +36.5 / +21.6 / +11.9 ps | +31.8 / +21.6 / +13.4 ps | +36.5 / +21.6 / +11.9 ps |
| Setup and hold slack, shift, worst corner | 0 or better | +427.6 and +11.7 ps | +414.8 and +11.9 ps | +414.8 and +11.9 ps | +451.8 and +13.4 ps | +414.7 and +11.9 ps |
| Worst slew, worst load | 320 ps, 23.04 fF | 295.5 ps, 12.0 fF | 299.1 ps, 12.3 fF | 299.2 ps, 12.3 fF | 314.6 ps, 9.2 fF | 297.7 ps, 12.3 fF |
| Clock slew, port register skew in func | 60 ps, 47 ps | 27.8 ps, 16.1 ps | 29.0 ps, 18.0 ps | 29.0 ps, 17.9 ps | 27.2 ps, 13.2 ps | 29.1 ps, 18.5 ps |
| Static IR drop per rail | 3% | 1.30% (VDD), 1.17% (VSS) | 1.30%, 1.17% | 1.30%, 1.17% | 1.30%, 1.17% | 1.30%, 1.17% |
| DRC beyond the stock blocks' rules | none | 0 on 189 of 944 windows | 0 on 189 of 944 windows | 0 on 189 of 944 windows | 0 on 189 of 944 windows | 0 on 189 of 944 windows |
| LVS (pins traced through the GDS) | clean | 0 opens, 0 shorts | 0 opens, 0 shorts | 0 opens, 0 shorts | 0 opens, 0 shorts | 0 opens, 0 shorts |
| Cycles per bin times LANES | at most 54,000 | 50,752 | 50,752 | 50,752 | 50,752 | 50,752 |
| Correlator result after the last snapshot read | at most 13 cycles | 13 | 13 | 13 | 13 | 13 |
| SLVT share of cells | at most 35% | 10.0% routed | 10.0% | 10.0% | 8.6% | 10.2% |
| Utilization without fill | 50% | 48.9% | 48.9% | 48.9% | 49.7% | 49.0% |
| Outline | about 4:1, die 88,680 to 88,690 um2 | core 582.228 x 146.88 um, die 88,686.1 um2 | unchanged | unchanged | the same | unchanged |
| Instances | first estimate 50,000 | 96,794 synthesized, 112,518 routed (without fill and taps) | 112,524 | 112,524 | 99,716 synthesized, 119,885 routed | 101,820 synthesized (mended RTL), 113,464 routed |
| Bench runs on RTL, synthesized and routed netlist | all pass | 11 of 11 on RTL, 22 of 22 on the netlists | the same | 12 of 12 on RTL, 24 of 24 on the netlists | 12 of 12, 24 of 24 | 12 of 12, 24 of 24 |
| Early ABORT after a capture with overflow: flags 0x02 | interface, section 3.2 | 71 misses (`make early-abort`) | the same RTL | passes | passes | passes |
| Request right behind an ABORT refused BUSY, arming after a front-end reset and an early ABORT, one capture error for a split reset | interface, sections 2, 4.1, 5 and 6 | not met (frozen RTL) | not met | not met (20 misses in `make revb-mends`, hang in `make fe-reset-split`) | passes (`make revb-mends`, `revb-unmended`, `fe-reset-split`) | passes (`make eco3-mends`, `eco3-split-synth`, `eco3-split-netlist`, and the bench on both netlists) |
| Line and branch coverage | at least 90% | 99.4% and 98.9% | the same | 99.4% and 98.9% | 99.4% and 98.9% | 99.4% and 98.9% |
| Core reset pulses between two clock edges, after START and in every phase | interface, section 6 | pass on RTL and on both netlists | pass | pass | pass | pass |
| Mutants caught | 85% of 30, 70% of 20 control | 28 of 30 and 20 of 20 | the same | 28 of 30 and 19 of 20 (mutant 99 caught) | 28 of 30 and 19 of 20 (mutant 99 survives) | 28 of 30 and 19 of 20 (mutant 99 survives) |
| Power at TT, workload | none | 82.3 mW, 58.1 mW of it in the memories (estimate) | 82.7 mW, 58.2 mW (estimate) | 82.7 mW, 58.2 mW (estimate) | 83.1 mW, 58.2 mW (estimate) | 82.8 mW (estimate) |
| Banned cells of kit release 1.1 | none in the kit release 1.1 builds | 0 | 0 | 0 | 0 | 0 |
| Cells added, removed and moved by the ECO | at most 4,500 (4%); 0 for the functional ECO | | 6 added, 0 removed, 0 moved (1 swapped in place) | 0, 0 and 0 (15 spare gates rewired, 28 nets rerouted) | new layout | 946 added with the ECO build's 6, 0 removed, 0 moved (940 of its own, 1 spare gate used) |
| Frozen items: ports, logic, clock tree, placement, pins, pin order, outline | unchanged | | 0 changes | 0 changes, base layers and V7 to M9 too | new layout, same outline and pin edges | 0 changes but logic; the new flop is the one new clock sink |
| Faults of its own configuration caught | all | none listed | 1 of 1 | 2 of 2 | 5 of 5 | 5 of 5 |

The memories have a typical timing view only, so every path through them,
their power and the IR drop are estimates. The functional ECO build's and
revision B's sign-offs prove their netlists against the mended RTL's
synthesized netlist; the frozen and the ECO build keep the frozen function,
early-ABORT flag included.

## Release 1.3

Release 1.3 is commit a04c191. Its figures come from run r21
(`runs/r21_release.rst`): in a clean checkout of that commit, whose
`build/` was a fresh link to an empty folder and whose parent held the
locked limits, with an empty `HOME`, one `make signoff
SIGNOFF_FLAGS=--release` built the frozen layout, the kit release 1.1 ECO
and revision B and judged them. The three sign-offs ended with these lines:

    SIGNOFF PASS siskin_acq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS siskin_acq_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS siskin_acq_revb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lock check passed in all three, and every main figure lay on its row
of `runs/signoff.csv`, revision B's from run r20. The own checks passed:
scan shift, layout figures and banned cells on the three builds, four-state,
the early-ABORT run, the monitor fault, the bench's derived timing and
revision B's three cases against the unmended RTL. The commits after
a04c191 up to 96f3651 change the documents, the run records and the CI
target, and the later ones add the mended ECO build (run r22).

What changed since release 1.2:

- Revision B (`make revb`, specification section 15) is new and was the
  release's build to integrate. It replaced the functional ECO build in
  `make signoff`, and the functional ECO's stages ran by hand.
- The bench checks revision B's interface under `ACQ_REVB`: the review
  run's boundaries of a front-end reset against START, and the early-ABORT
  run's cases of a request right behind an ABORT and of a START after a
  short front-end reset and an early ABORT (test plan, section 7). Without
  the define every run's log is as in release 1.2.
- The interface states revision B's arming, its capture-error boundary, the
  outcome of a request right behind an ABORT, and outcomes it left open
  before (when STATUS samples, a stopped `fe_clk`, the clock range without
  byte loss, the flags of an ended acquisition).
- The frozen build and the ECO build, their layouts and figures are
  unchanged. Synthesis and the layout scripts read the kit release 1.1
  layer RC and extraction rules from `LAYER_RC_FILE` and `RCX_RULES_FILE`
  when these are set, and the platform's otherwise.

## Release 1.2

Release 1.2 is commit 2279d1e. Its figures come from run r19
(`runs/r19_release.rst`): in a clean checkout of that commit, whose
`build/` was a fresh link to an empty folder and whose parent held the
locked limits, with an empty `HOME`, one `make signoff
SIGNOFF_FLAGS=--release` built the three layouts from RTL and judged them.
The three sign-offs ended with these lines:

    SIGNOFF PASS siskin_acq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS siskin_acq_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS siskin_acq_eco2: 31 passed; not applicable: antenna, rebuilt, levels

The release compares each build's main figures with `runs/signoff.csv`,
whose bench rows run r18 renewed with the bench of this release (`--record`
with `--only` for the bench's checks, which wrote the same values), and
every figure lay on its row.
The lock check passed in all three. The own checks passed on each build:
scan shift, layout figures and banned cells on all three, four-state on
the frozen RTL and netlist, the early-ABORT run, the monitor fault, the
bench's derived timing and the functional ECO's mask check. Every layout
figure equals that of release 1.1 (run r16). The commits after 2279d1e
change the documents, the run records, the log comparison script and the
monitor fault target, which gained a second faulty copy, and no input of
the builds or the sign-offs.

What changed since release 1.1, all in the bench and its checks; the RTL,
the three layouts and their limits are unchanged:

- The review run ends with core reset pulses between two `clk` edges: 12
  after a START (between its edge and the next, across the next, one and
  two cycles later, with bytes arriving and without), each followed by a
  capture checked against the model, and one in every phase of an
  acquisition (test plan, section 6.4). Every build passes them on its RTL
  and on both its netlists (run r18, section 5). Mutant 99 is caught on the
  mended RTL, so the functional ECO build's control mutants are 19 of 20.
- The port monitor takes every fall of `rst_n` and `fe_rst_n` as an event,
  checks both handshake outputs low right after the fall, and opens the
  reset window from a pulse between edges. `make monitor-fault` shows it
  failing first on two faulty RTL copies. The false report of release
  1.1's monitor after such a pulse is gone.
- The bench takes the lane count and the correlator's samples per cycle as
  `ACQ_LANES` and `ACQ_CORR_SAMPLES` (4 and 16), and every phase length,
  time-out, result counter and limit follows from them by the formulas of
  the interface, section 4.1, which now gives them in both. `make
  test-bench-params` checks all nine allowed pairs. The logs of every run
  are the same as before apart from the review run's new lines, on the RTL
  and on every netlist of the three builds (run r18, section 5).
- The early-ABORT test is part of the bench; `make eco2-sources` adds its
  run entry for the functional ECO build only.
- `make handoff-compare` compares the two ECO builds' Liberty models value
  by value and fails past 5 ps or 2 fF (run r18, section 4; integration
  notes, section 11).

## Release 1.1

Release 1.1 is commit 8989698. Its figures come from run r16
(`runs/r16_release.rst`): in a clean checkout of that commit, whose `build/`
was a fresh link to an empty folder and whose parent held the locked
limits, with an empty `HOME`, one `make signoff SIGNOFF_FLAGS=--release`
built the three layouts from RTL and judged them. The three sign-offs ended
with these lines:

    SIGNOFF PASS siskin_acq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS siskin_acq_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS siskin_acq_eco2: 31 passed; not applicable: antenna, rebuilt, levels

The lock check passed in all three. The release compares each build's main
figures with `runs/signoff.csv`: the frozen build's rows come from run r10,
the ECO build's from run r12 and the functional ECO build's from runs r14
and r15, which wrote the same rows, and every figure lay on its row. The own
checks passed on each build: scan shift, layout figures and banned cells on
all three, four-state on the frozen RTL and netlist, the early-ABORT run on
the frozen and the mended RTL, and the functional ECO's mask check. The
commits after 8989698 change the documents, the run records and the own
equivalence target (run r17), and no input of the builds or the
sign-offs.

Hand-off views: `make handoff handoff-eco handoff-eco2`, run on a copy of
the release run's layouts, built the three view sets, and their check
passed on each (run r16, section 5).

What changed since release 1.0:

- The functional ECO build (`make eco2`, specification section 14) is new.
  It mends the overflow flag of an early ABORT: after a capture that ended
  in overflow, an acquisition aborted before it takes a byte now returns
  flags 0x02, as the interface gives, where the earlier builds could return
  0x0A. It rewires 15 spare gates of the kit release 1.1 build and reroutes
  28 nets; no cell is added, removed or moved, and only the masks M1 to M7
  and V1 to V6 change (integration notes, section 11).
- The new bench run `test=early_abort` (test plan, section 6) belongs to the
  functional ECO build's bench. It fails on the frozen RTL with 71 flag
  misses and passes on the mended RTL and on its netlists.
- `make handoff-eco2` gives the new build's views. Their clock latencies
  equal the ECO build's to 0.1 ps, input setup and hold differ by up to
  2.4 ps, and `s_axis_tdata[31]` gains 1.08 fF of input capacitance (run
  r16, section 5; integration notes, section 11).
- The frozen build, the ECO build and their views are unchanged; `make
  signoff` now also judges the functional ECO build.

What stays open after release 1.1 is listed under *What is closed and what
is open* below: the early-ABORT flag in the frozen and the ECO build,
mutant 99 on the mended RTL with the reset-pulse case and the monitor
weakness that a probe found, the memory clock trial, the rtl check's random
part and the SRAM estimates. The own equivalence run of the functional ECO,
inconclusive at the release, proves it since run r17, which changed the
equivalence target and no input of the builds or the sign-offs.

## Release 1.0

Release 1.0 is commit c4a252a. Its figures come from run r13
(`runs/r13_release.rst`): `make signoff SIGNOFF_FLAGS=--release` in a clean
checkout of that commit, whose `build/` was a fresh link to an empty
folder, with an empty `HOME`. The run ended with these lines:

    SIGNOFF PASS siskin_acq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS siskin_acq_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels

Lock was not applicable only because the clean checkout had no locked
limits beside it; the lock check passes in the repository's own folder and
in CI. The release compares each build's main figures with
`runs/signoff.csv` (the record check): the frozen build's rows come from
run r10 and the ECO build's from run r12, each a whole sign-off with
`--record`. The own checks (scan shift, four-state on RTL and netlist,
layout figures, banned cells) passed on the frozen build, and the banned
cells count passed on the ECO build. The scan shift and the layout figures
of the ECO build passed when run by hand in the same checkout (run r13,
section 4), and later commits add them to `make signoff`. The other commits
after c4a252a change the documents, the run records, the ECO picture and the
unit picture's default title, and no build input.

Hand-off views: `make handoff` and `make handoff-eco` built and checked
both sets in the clean checkout of run r12, which holds the same layouts
(`doc/integration.rst`, section 9).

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
bit-exact model, the RTL, the self-checking bench with eleven runs and the
functional ECO's twelfth, sized by the lane count and the correlator's
samples per cycle and checking revision B's interface under `ACQ_REVB`,
constraints for modes func and shift, the flow from RTL to a filled, routed
GDS, kit release 1.1 built by script, the ECO stage, the functional ECO
stage, revision B's layout on kit release 1.1, the mended ECO stage on
the functional ECO's layout with its whole sign-off (r22), the whole
sign-off of the builds with the release bars from one clean checkout (r19
for release 1.2, r21 for release 1.3 with revision B), the hand-off views
of all five builds and the integration notes (`doc/integration.rst`). The
signoff pending list is empty.

Work of the last passes, each in a run record:

- The rtl check passes. Synthesis names array bits as the check's reader
  does, and the squares are packed (r08).
- Hold buffers fell from 12,077 (r07) to 6,190 (r10). The chains are ordered
  by clock leaf once the tree is built, which took the buffers on scan paths
  from 5,300 to 135 (r09).
- Mutants 24 and 99 are caught by new bench cases. Mutants 9 and 17 survive,
  and the test plan gives the reasons why they change no output.
- The ECO build's whole sign-off passed and wrote its record (r12), and
  release 1.0 judged both builds (r13).
- The early-ABORT overflow flag is mended by the functional ECO in metal
  (r14). Its first whole sign-off failed on its own fault, which needed a
  RESULT held back by the response stream. With that case in the bench the
  sign-off passed and wrote its record (r15, on a commit that was lost
  before it landed), and release 1.1 judged all three builds again on the
  landed commit (r16).
- `make eco2-equivalence` now proves the functional ECO's routed netlist
  equal to the mended RTL in two minutes (r17). It had ended without a
  proof in r14 and r15, because one register kept by the ECO carries
  another name in the mended synthesis's tables than in the netlist.
- The bench of release 1.2 puts core reset pulses between two clock edges
  into the review run, which catches mutant 99 on the mended RTL, its port
  monitor sees such pulses, and it derives its timing from the lane count
  and the correlator's samples per cycle. Every build passes it on its RTL
  and netlists, and every other log is unchanged (r18); release 1.2 judged
  the three builds with it (r19).
- Revision B mends a request served late behind an ABORT, a capture armed
  into a front end still in reset, and a front-end reset that the capture
  unit took at two edges (`revb/rtl_fix.patch`, specification section 15).
  Its tests fail on the functional ECO build's RTL and pass on revision B
  (`make revb-mends`, `revb-unmended`, `fe-reset-split`; test plan,
  section 7), and its whole sign-off passed (r20). The interface now states
  the arming bound, the boundary of a front-end reset against START and
  the outcome of a request right behind an ABORT.
- The mended ECO build carries revision B's mends on the frozen routed
  database (specification, section 16). The capture unit's and the
  request register's mends are a hand-made netlist patch with one new scan
  flop and one spare gate. The response queue's 100 registers, whose
  function the sequencer's mend changes, get their cones from the mended
  synthesis, mapped again against the start layout's border times and
  placed in free sites. Repair rounds on the new cells alone closed timing,
  the routed netlist is proven equal to the mended RTL, and the whole
  sign-off passed and wrote its record (r22).

Open:

- The frozen build and the kit release 1.1 ECO build keep the fault that
  the functional ECO build mends: without a core reset, an ABORT soon after
  a START reports the previous capture's overflow flag (test plan, section
  6), flags 0x0A where the interface gives 0x02. The run `test=early_abort`
  fails on their RTL with 71 flag misses (`make early-abort`). A host on
  either build should ignore bit 3 of an aborted RESULT.
- The frozen build, the kit release 1.1 ECO build and the functional ECO
  build keep the three faults that revision B and the mended ECO build
  mend (integration notes, section 12.1): a CODE_LOAD, CONFIG or START
  right behind an ABORT that stops an acquisition is served late, a START
  after a short front-end reset and an early ABORT can lose its first
  bytes, and a front-end reset taken at two edges by the capture unit can
  leave an acquisition in CAPTURE until an ABORT or a core reset. `make
  revb-mends` shows the first two on the functional ECO build's RTL (20
  misses), and `make fe-reset-split` and `eco3-split-netlist` the third on
  its RTL and on its routed netlist.
- The functional ECO build's layout is the mended ECO build's start, so
  `make eco3` builds it. Its own sign-off (`signoff/siskin_acq_eco2.toml`),
  `eco2-masks`, `eco2-equivalence`, `handoff-eco2` and `handoff-compare`
  run by hand; release 1.2, commit 2279d1e, is the last whose sign-off
  judged them (r19). Revision B's sign-off (`signoff/siskin_acq_revb.toml`)
  and `handoff-revb` also run by hand since the mended ECO build took its
  place in `make signoff`; release 1.3, commit a04c191, is the last that
  judged it (r21).
- The mended ECO build: its setup slack at SS, +6.9 ps from
  `m_axis_tready` to `m_axis_tdata[53]`, is the smallest of the builds,
  and the stage's own timing read +14.5 ps where it aimed at 20 (run r22).
  The response queue's old logic stays in the layout and drives nothing.
  The repair rounds react to small changes of the patch: moving one
  inverter to a spare gate took the added cells from 955 to 940 and moved
  one start cell, which the stage put back. Its views' stream handshake
  outputs leave about 15 ps later than the ECO build's (integration notes,
  section 13.2). Mutant 99 survives on its RTL, as on revision B.
- Revision B and the mended ECO build carry the same RTL. Its arming
  bound of 97 cycles after a START lies 0.08 cycles inside the eighth-edge
  deadline, and the worst measured case (94 cycles) comes from a probe of
  the RTL that no run repeats. Mutant 99 survives on it, by an argument of
  no output difference that is not proven (test plan, section 7.8). The
  other weaknesses of its cases are listed in the test plan, section 7.8.
  Revision B's worst slew is 5.4 ps inside the limit.
- Weaknesses of the bench found while the reset pulses were added (test
  plan, section 6.5): the reset run's short core reset meant for
  mid-capture falls while the capture still arms, the phase pulses are
  followed by a checked acquisition only through the next START case, and
  the derived timing runs only at the released sizes. On a loaded machine
  the runs took 35.7 to 39.0 s together (r18), close to the 40 s that the
  sign-off command advises.
- Mutant 101 stays undecided in the functional ECO build's control draw;
  the sign-off command proves it equivalent in the other builds (the
  mended ECO build's in run r22), and the test plan (section 5.3) gives
  the argument.
- A trial that hangs each memory's clock buffer one level higher cut hold
  buffers to 4,091 and raised setup slack at SS to +90.5 ps, but its clocks
  check did not finish, so it is not in the frozen build (r09, section 5).
  The frozen clock tree cannot change in the ECO builds.
- The rtl check proves 13,042 of the 16,080 next states (13,041 in the
  functional ECO build, 13,039 of 16,079 in the mended ECO build). The
  others rest on 64 random runs of 20,000 cycles. Crossings judge the synchronizers' structure only, and do not
  search mode shift.
- The SRAMs are black boxes in the GDS. The integrator merges their
  layouts, and their figures are estimates (typical timing view only).

## Own checks

The sign-off command does not trace scan chains, look for unknown values
after reset, hold the layout to its floorplan targets, count the cells that
kit release 1.1 bans, run the early-ABORT run on the frozen RTL, show the
bench's port monitor failing on faulty RTL, check the bench's derived
timing, compare the functional ECO's cells and wires with its start, run
revision B's cases on the unmended RTL, or hold a register inside the block
across a reset's fall. Short scripts of the project do that (`make
own-checks`, also run by `make signoff`, which runs the scan shift, the
layout figures and the banned cells on the ECO build and the mended ECO
build too, then `make early-abort monitor-fault test-bench-params
revb-mends revb-unmended fe-reset-split eco3-mends eco3-split-synth
eco3-split-netlist`); each is seen to fail on bad inputs in
`tests/own_checks`, on the frozen RTL for the early-ABORT run, on a wrong
table entry for the derived timing, on the unmended RTL for revision B's
cases, and on the functional ECO build's netlists for the split reset.

| Check | Target | Result |
|---|---|---|
| `scan-shift` | every chain shifts a pattern through in its recorded length | 16 of 16 chains (1,064 to 1,065 flops on clk, 94 on fe_clk), each build (r19, r20, r22); chain 0 holds 1,065 in the mended ECO build |
| `four-state` | no control output unknown after reset, RTL (review R6) | pass (frozen RTL) |
| `four-state-netlist` | the same on the synthesized netlist | pass (frozen synthesized netlist) |
| `layout-figures` | utilization, aspect ratio, pin sides, SLVT share | 48.9%, 3.96:1, pins on their edges, 10.0%, each released build (r19); 49.7%, 3.96:1, pins on their edges, 8.6% on revision B (r20); 49.0%, 3.96:1, pins on their edges, 10.2% on the mended ECO build (r22) |
| `banned-cells` | no cell that kit release 1.1 bans | 0 in each build (r19, r20, r22) |
| `early-abort` | the early-ABORT run fails on the frozen RTL on flag misses alone and passes on the mended RTL | frozen RTL fails with 71 flag misses and no other line; mended RTL passes |
| `eco2-masks` | no cell added, removed, moved or resized, no net rewired outside the changed set | pass: 0 added, removed, moved or resized, 28 nets rewired, 0 outside the changed set (r19; by hand since revision B) |
| `monitor-fault` | the port monitor is the first to fail on a copy whose `s_axis_tready` ignores `rst_n`, right at a pulse between two edges, and on a copy whose ABORT sets the capture error flag | the monitor's line is the review run's first fault, right after the first pulse between edges (cycle 879,285); the capture-flag copy, added after the release commit, passes in CI |
| `test-bench-params` | the bench's derived timing equals a hand-made table for all nine allowed pairs of `ACQ_LANES` and `ACQ_CORR_SAMPLES`, other values are refused, and a two-lane bench fails on the released RTL | 9 of 9 pairs equal the table, LANES = 3 and S = 12 refused, the two-lane bench fails on 9 counter and timing lines alone |
| `revb-mends` | the early-ABORT run with revision B's bench fails on the functional ECO build's RTL on the eight new cases alone and passes on revision B | 20 lines of 8 cases, no other line; revision B passes (r20) |
| `revb-unmended` | a copy of revision B without one mend fails the run on that mend's cases alone | without the sequencer's mend 8 lines of 4 cases, without the arming mend 12 lines of 4 cases (r20) |
| `eco3-mends` | the early-ABORT run with revision B's cases passes on the mended ECO build's sources | pass (r22) |
| `eco3-split-synth`, `eco3-split-netlist` | the split-reset top hangs the functional ECO build's synthesized and routed netlists with `error_q` held, and the mended ECO build's give one capture error with `error_q` or `read_run_q` held | both functional ECO netlists give no response and STATUS phase 1; both mended ECO netlists pass both holds (r22) |
| `fe-reset-split` | with `error_q` held one edge across the reset's fall, the functional ECO build's RTL hangs, and revision B gives one capture error with `error_q` or `read_run_q` held | the functional ECO RTL gives no response and STATUS phase 1; revision B passes both (r20) |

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
the flow's checks and of the own checks, and the early-ABORT run on the
frozen and the mended RTL, the port monitor's fault, the bench's derived
timing, the mended ECO build's design and bench checks, revision B's three
cases failing without their mends (`revb-mends`, `revb-unmended`,
`fe-reset-split`), the early-ABORT run on the mended ECO build's sources,
the split-reset top on both synthesized netlists (`eco3-mends`,
`eco3-split-synth`) and the tests of the model comparison. `.ci/run` installs what it needs and
calls it. On a clean checkout of commit f6a537f, with an empty `HOME`, it
took 16 minutes and passed (4 passed, 0 failed).

## Main targets

| Target | Result |
|---|---|
| `make synth` | synthesized netlist |
| `make place` | scan, placement, timing reports in both modes, picture |
| `make cts` | clock trees with the memories on the register tree, scan chains ordered by leaf, repair at SS and FF |
| `make route` | global route, repair, detailed route |
| `make final` | repair on extracted wires, fill, DEF, netlist, SPEF, GDS and picture in `build/flow` |
| `make signoff` | `make final`, `make eco` and `make eco3`, then the whole sign-off of the frozen build, the ECO build and the mended ECO build and the own checks (`SIGNOFF_FLAGS=--release` applies the release bars and compares the main figures with `runs/signoff.csv`; `--record` renews that file, and the sign-off command takes it only in a run without `--release`) |
| `make own-checks` | scan shift, four-state, layout figures and banned cells on the final layout |
| `make worst-paths` | the worst setup and hold paths with cell, wire and layer shares |
| `make kit11` | kit release 1.1 copies in `build/kit11` |
| `make eco-before` | the frozen layout timed under kit release 1.1 |
| `make eco` | the ECO on the frozen layout in `build/eco` |
| `make early-abort` | the early-ABORT run failing on the frozen RTL and passing on the mended RTL |
| `make eco2-bench` | all twelve bench runs on the mended RTL |
| `make eco2-patch` | the changed registers and the proof of the spare map `eco/spare_map.json` |
| `make eco2` | by hand: the functional ECO on the kit release 1.1 layout in `build/eco2`: spares rewired, changed nets routed alone, views, timing, changed paths |
| `make eco2-masks` | cells and wires of the functional ECO against its start |
| `make handoff`, `make handoff-eco`, `make handoff-eco2` | hand-off views of the frozen, the ECO and the functional ECO build in `build/handoff` |
| `make handoff-compare` | the Liberty models of the ECO and the functional ECO build compared value by value, report in `build/handoff/compare` |
| `make picture-units` | the placement with each unit in its own colour |
| `make test-bench-params` | the bench's derived timing for every allowed `ACQ_LANES` and `ACQ_CORR_SAMPLES`, a refused value, and the released RTL failing a two-lane bench |
| `make monitor-fault` | the port monitor failing first on two faulty RTL copies |
| `make revb` | revision B from synthesis to filled GDS on kit release 1.1 in `build/revb/flow`; `make revb-synth` to `revb-final` run single stages |
| `make eco3-patch` | the mended ECO build's netlist patch: the hand-made part, the changed registers' cones mapped again, the new chain record |
| `make eco3` | the mended ECO build on the functional ECO's layout in `build/eco3`: new cells placed and routed, repair rounds, fill, GDS, picture, timing per mode and corner |
| `make eco3-equivalence` | the mended ECO build's routed netlist against the mended RTL (`ECO3_PROVE_NETLIST=FILE` proves another netlist) |
| `make eco3-mends`, `make eco3-split-synth`, `make eco3-split-netlist` | the early-ABORT run on the build's sources, and the split-reset top on its synthesized and routed netlists |
| `make handoff-eco3` | hand-off views of the mended ECO build in `build/handoff/eco3` |
| `make revb-equivalence` | revision B's stitched netlist against the mended RTL |
| `make revb-mends`, `make revb-unmended`, `make fe-reset-split` | revision B's cases failing without their mends |
| `make handoff-revb` | hand-off views of revision B in `build/handoff/revb` |
| `python3 scripts/compare_bench_logs.py OLD NEW --grows test=review` | the bench logs of two runs compared line by line |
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
| `eco/` | the functional ECO's RTL fix as a patch, its spare map, and the mended ECO build's hand-made netlist patch |
| `revb/` | revision B's three mends as a patch on the functional ECO's |
| `signoff/` | sign-off configurations of the five builds, locked limits, open items |
| `doc/` | specification, interface, numerics, review table, test plan, integration notes |
| `runs/` | run table and run records |
| `sim/cells/` | simulation models of the clock gate and the code macro |
