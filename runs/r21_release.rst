.. ===========================================================================
.. r21_release.rst : release 1.3, three builds from one clean checkout
.. ===========================================================================

==================================
r21 Release 1.3
==================================

1 Run
=====

Release 1.3 is commit a04c191. It was cloned into a folder whose parent
held the locked limits, its ``build/`` was a fresh link to an empty folder,
and ``HOME`` was empty. One ``make signoff SIGNOFF_FLAGS=--release`` there
built the frozen layout from RTL to GDS, the kit release 1.1 ECO on it and
revision B, judged each build with a whole sign-off and the release bars,
one after the other at ``-j 8``, and ran the own checks. The whole run took
136 minutes. Two CI runs shared the machine for 34 of them.

The three sign-offs ended as follows.

.. code-block:: text

   SIGNOFF PASS siskin_acq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS siskin_acq_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS siskin_acq_revb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lock check passed in all three. The kit has no antenna rules, and no
configuration lists a rebuilt view or holds a hardened block. The frozen
build's configuration freezes nothing and plants no fault, and revision B's
freezes nothing.

2 Record
========

A release compares each build's main figures with ``runs/signoff.csv``.
Revision B's rows come from run r20, the frozen and ECO builds' from the
earlier runs that release 1.2 used. Every figure lay on its row: 17 items
of the frozen build's record check, 18 of the ECO build's and 17 of
revision B's. Revision B's figures as the release printed them:

.. code-block:: text

   figures: bench_bin_lane_cycles=50752 bench_corr_latency_cycles=13 synth_cells=99716 die_area_um2=88686 core_area_um2=85518 cell_area_um2=16791 wire_length_um=1.4e+06 power_mw=83.066 period_ns=0.943 setup_slack_ns=0.021563 hold_slack_ns=0.013434 timed_endpoints=69324 exceptions=12 excepted_endpoints=1114 max_delays_ns=0.943

3 Figures
=========

Every figure of the frozen and the ECO build equals that of release run
r19, and every figure of revision B equals that of run r20 (sections 3 and
4 of its record). The layouts were rebuilt with the layout scripts that
read ``LAYER_RC_FILE`` and ``RCX_RULES_FILE``, which the frozen and ECO
builds leave unset, so they take the platform's files as before. The
sign-off command's sum of the runs' RTL simulation times was 23.6, 19.0 and
20.8 s.

==============================  ======================  ======================  ======================
Figure                          Frozen, kit 1.0         ECO, kit 1.1            Revision B, kit 1.1
==============================  ======================  ======================  ======================
checks passed                   29                      31                      30
setup, func, SS / TT / FF (ps)  +36.7 / +173.3 /        +31.4 / +164.4 /        +21.6 / +162.9 /
                                +234.4                  +219.1                  +231.9
hold, func, SS / TT / FF (ps)   +36.3 / +21.7 / +11.7   +36.6 / +21.6 / +11.9   +31.8 / +21.6 / +13.4
setup, shift, SS (ps)           +427.6                  +414.8                  +451.8
worst slew, SS (ps)             295.5                   299.1                   314.6
mutants, all / control          28 of 30 / 20 of 20     28 of 30 / 20 of 20     28 of 30 / 19 of 20
power at TT                     82.3 mW                 82.7 mW                 83.1 mW
faults caught                   none listed             1 of 1                  5 of 5
==============================  ======================  ======================  ======================

4 Own checks
============

Each own check passed in the same checkout: the scan shift (16 of 16
chains), layout figures and banned cells (0) on all three builds,
four-state on the frozen RTL and netlist, the early-ABORT run (71 flag
misses on the frozen RTL, the mended RTL passes), the monitor fault on both
faulty copies, the bench's derived timing (9 of 9 pairs), and revision B's
cases against the unmended RTL, whose lines are below.

.. code-block:: text

   build/revb/checks/eco2_src/design.json fails the early ABORT run on 20 lines of 8 cases
   build/revb/checks/late_src/design.json fails the early ABORT run on 8 lines of 4 cases
   build/revb/checks/arming_src/design.json fails the early ABORT run on 12 lines of 4 cases
   the ECO RTL hangs with error_q held, revision B gives the capture error with either register held

5 What went unchecked
=====================

The functional ECO build is outside ``make signoff`` since revision B, so
this release did not judge it. Its verdict is that of release 1.2 (run
r19). Mutant 99 survives on revision B (run r20, section 5). The DRC deck
ran on 189 of 944 windows in each build. The SRAMs are black boxes, and
their paths, power and IR drop are estimates.
