.. ===========================================================================
.. r19_release.rst : release 1.2, three builds from one clean checkout
.. ===========================================================================

==================================
r19 Release 1.2
==================================

1 Run
=====

Release 1.2 is commit 2279d1e. It was cloned into a folder whose parent
held the locked limits, its ``build/`` was a fresh link to an empty folder,
and ``HOME`` was empty. One ``make signoff SIGNOFF_FLAGS=--release`` there
built the frozen layout from RTL to GDS, the kit release 1.1 ECO on it and
the functional ECO on that in 16 minutes, then judged each build with a
whole sign-off and the release bars, one after the other at ``-j 8``, and
ran the own checks. The whole run took 255 minutes, of which the
three sign-offs took 76, 74 and 82. The bench-check runs of r18
and a CI run shared the machine during the first two sign-offs.

The three sign-offs ended as follows.

.. code-block:: text

   SIGNOFF PASS siskin_acq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS siskin_acq_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS siskin_acq_eco2: 31 passed; not applicable: antenna, rebuilt, levels

The lock check passed in all three. The kit has no antenna rules, and no
configuration lists a rebuilt view or holds a hardened block. The frozen
build's configuration freezes nothing and plants no fault.

2 Record
========

A release compares each build's main figures with ``runs/signoff.csv``,
whose bench rows run r18 renewed with this bench and left at their values.
Every figure lay on its recorded value: 17 items of the frozen build's
record check, 18 of the ECO build's and 20 of the functional ECO
build's passed. The lines below are from the ECO build's record check.

.. code-block:: text

   bench_bin_lane_cycles | 50752, recorded as 50752 (within 1.02e+03)
   bench_corr_latency_cycles | 13, recorded as 13 (within 0.26)
   setup_slack_ns | 0.031374, recorded as 0.031374 (within 0.0189)
   power_mw | 82.738, recorded as 82.738 (within 1.65)

3 Figures
=========

The table below gives each build's main figures from its report. Every
figure equals that of release run r16 except the functional ECO build's
control mutants, where mutant 99 is now caught by the review run's reset
pulses. The one control survivor there is mutant 101, as in run r18. The
sign-off command's sum of the runs' RTL simulation times was 37.7, 35.0 and
33.3 s, with other runs on the machine during the first two.

==============================  ======================  ======================  ======================
Figure                          Frozen, kit 1.0         ECO, kit 1.1            Functional ECO, kit 1.1
==============================  ======================  ======================  ======================
checks passed                   29                      31                      31
setup, func, SS / TT / FF (ps)  +36.7 / +173.3 /        +31.4 / +164.4 /        +30.3 / +162.2 /
                                +234.4                  +219.1                  +217.3
hold, func, SS / TT / FF (ps)   +36.3 / +21.7 / +11.7   +36.6 / +21.6 / +11.9   +36.5 / +21.6 / +11.9
setup, shift, SS (ps)           +427.6                  +414.8                  +414.8
worst slew, SS (ps)             295.5                   299.1                   299.2
port skew, clock slew, func     16.1 ps, 27.8 ps        18.0 ps, 29.0 ps        17.9 ps, 29.0 ps
IR drop, VDD and VSS            1.30%, 1.17%            1.30%, 1.17%            1.30%, 1.17%
DRC                             0 on 189 of 944         0 on 189 of 944         0 on 189 of 944
                                windows                 windows                 windows
LVS opens and shorts            0 of 122,796 nets, 0    0 of 122,802 nets, 0    0 of 122,817 nets, 0
bench runs, RTL / netlists      11 / 22                 11 / 22                 12 / 24
coverage, lines / branches      99.4% / 98.9%           99.4% / 98.9%           99.4% / 98.9%
mutants, all / control          28 of 30 / 20 of 20     28 of 30 / 20 of 20     28 of 30 / 19 of 20
power at TT                     82.3 mW                 82.7 mW                 82.7 mW
logic instances                 112,518                 112,524                 112,524
cells added, removed, moved     n/a                     6, 0, 0 (1 swapped)     0, 0, 0 (15 rewired)
faults caught                   none listed             1 of 1                  2 of 2
==============================  ======================  ======================  ======================

4 Own checks
============

After the three sign-offs, ``make signoff`` ran the own checks, and all
passed:

- frozen build: 16 of 16 chains shift; four-state passes on the RTL and on
  the synthesized netlist (three responses, no unknown bit); 48.9%
  utilization, pins on their edges, 10.0% SLVT; 0 banned cells.
- ECO build and functional ECO build: 16 of 16 chains shift on each routed
  netlist; the same layout figures; 0 banned cells.
- ``make early-abort``: the frozen RTL fails the early-ABORT run with 71
  flag misses and no other line, and the mended RTL passes it in 1.1 s.
- ``make monitor-fault``: on the copy whose ``s_axis_tready`` ignores
  ``rst_n``, the port monitor's line is the review run's first fault and
  follows the first pulse between two edges at once. The release commit
  holds this copy only; the second copy (capture error flag) came later
  and passed in CI.

  .. code-block:: text

     BENCH FAIL cycle 879285: s_axis_tready is 1 during core reset, 0.02 ns after rst_n fell
     the port monitor fails the review run on the patched RTL first, and at the first pulse between edges

- ``make test-bench-params``: all nine pairs equal the table, LANES = 3 and
  S = 12 are refused, and the two-lane bench fails the released RTL on its
  counters and port timing alone (9 faults).
- ``make eco2-masks``: 0 cells added, removed, moved or resized, 28 nets
  rewired, 0 outside the changed set, layers M1, V1 to V6 and M2 to M7
  changed.

5 Not judged
============

What the sign-offs leave out is the same as in run r16. The rtl check
rests about 3,000 of its next states on random cycles, crossings judge
structure only and skip mode shift, DRC ran on 189 of the die's 944
windows, the memories' figures are estimates from a typical view, and no
device was extracted for LVS. The bench's own weaknesses are in the test
plan, section 6.5. The hand-off views and ``make eco2-equivalence`` were
not run in this checkout.
