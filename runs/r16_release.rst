.. ===========================================================================
.. r16_release.rst : release 1.1, three builds from one clean checkout
.. ===========================================================================

==================================
r16 Release 1.1
==================================

1 Run
=====

Release 1.1 is commit 8989698. It was cloned into a folder whose parent
held the locked limits, its ``build/`` was a fresh link to an empty folder,
and ``HOME`` was empty. One ``make signoff SIGNOFF_FLAGS=--release`` there
built the frozen layout from RTL to GDS, the kit release 1.1 ECO on it and
the functional ECO on that in 15 minutes, then judged each build with
a whole sign-off and the release bars, one after the other at ``-j 8``, and
ran the own checks. The whole run took 226 minutes, of which the three
sign-offs took 70, 68 and 70.

The same release was run once before on commit b87efed, which carried the
same change but did not land (run r15, section 4). It gave the same three
verdicts. This run repeats it on the landed commit.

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

A release compares each build's main figures with ``runs/signoff.csv``.
Every figure lay on its recorded value: 15 of the frozen build against the
rows of run r10, 16 of the ECO build against those of run r12, and 18 of
the functional ECO build against those of runs r14 and r15.
The lines below are from the functional ECO build's record check.

.. code-block:: text

   setup_slack_ns   0.030273, recorded as 0.030273 (within 0.0189)
   hold_slack_ns    0.01193, recorded as 0.01193 (within 0.0189)
   power_mw         82.74, recorded as 82.74 (within 1.65)
   eco2_cells_added 0, recorded as 0 (within 0)

3 Figures
=========

The table below gives each build's main figures from its report. Every
figure equals that of the earlier release run on commit b87efed.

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
mutants, all / control          28 of 30 / 20 of 20     28 of 30 / 20 of 20     28 of 30 / 18 of 20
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
  utilization, 3.96:1, pins on their edges, 10.0% SLVT; 0 banned cells.
- ECO build and functional ECO build: 16 of 16 chains shift on each routed
  netlist; 48.9%, 3.96:1, pins on their edges, 10.0% SLVT; 0 banned cells.
- ``make early-abort``: the frozen RTL fails the early-ABORT run with 71
  flag misses and no other line, and the mended RTL passes it in 1.0 s.
- ``make eco2-masks``: 0 cells added, removed, moved or resized, 28 nets
  rewired, 0 outside the changed set, layers M1, V1 to V6 and M2 to M7
  changed.

5 Hand-off views
================

The release checkout's layouts were copied into the repository's own build
folder, where ``make handoff handoff-eco handoff-eco2`` built the three view
sets in 4 minutes, beside the frozen build's sign-off. Their check passed on
each, 24 of 24 lines and 0 faults. The clock latencies of the views at FF,
TT and SS are given below.

==================  ========================  ========================  ========================
Clock               Frozen build (ps)         ECO build (ps)            Functional ECO build (ps)
==================  ========================  ========================  ========================
``clk``             311.9 / 379.9 / 501.6     327.3 / 399.2 / 528.4     327.3 / 399.2 / 528.4
``fe_clk``          123.6 / 151.4 / 198.3     127.8 / 156.7 / 205.6     127.8 / 156.8 / 205.6
==================  ========================  ========================  ========================

The ECO build's ``clk`` figures equal those of its views at release 1.0.
A line-by-line comparison of the two ECO builds' Liberty models, value by
value where the tables share their indexes, found clock-tree paths within
0.03 ps, clock-to-output within 0.1 ps, the minimum period within 0.5 ps,
and input setup and hold within
2.0, 1.9 and 2.4 ps at SS, TT and FF. The largest differences are at
``s_axis_tdata[31]`` and, at FF, ``m_axis_tready``. The input capacitance
of ``s_axis_tdata[31]`` rises by 1.08 fF (46.19 to 47.27 fF) and that of
``s_axis_tdata[27]`` by 0.22 fF. Every other port changes by less than
0.02 fF, which still shifts the first index of some tables. The comparison was a short script run once outside the repository,
so it is not repeatable from committed files.

6 Not judged
============

What the sign-offs leave out is the same as in runs r10, r12 and r15. The
rtl check rests about 3,000 of its next states on random cycles, crossings
judge structure only and skip mode shift, DRC ran on 189 of the die's 944
windows, the memories' figures are estimates from a typical view, and no
device was extracted for LVS. ``make eco2-equivalence`` was not run in this
checkout. On a copy of its layouts it proved the functional ECO's netlist
after the fix of run r17.
