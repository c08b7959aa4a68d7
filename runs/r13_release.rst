.. ===========================================================================
.. r13_release.rst : release 1.0, both builds from one clean checkout
.. ===========================================================================

==================================
r13 Release 1.0
==================================

1 Run
=====

Release 1.0 is commit c4a252a. ``make signoff SIGNOFF_FLAGS=--release``
ran in a clean checkout of it, whose ``build/`` was a fresh link to an
empty folder, with an empty ``HOME``. It built the frozen layout from RTL
to GDS and the ECO on it, judged each build with a whole sign-off and the
release bars, one after the other at ``-j 8``, and ran the own checks. It
took 153 minutes: 8 for both builds, 69 for the frozen build's sign-off,
71 for the ECO build's and 5 for the own checks. The
two sign-offs ended as follows.

.. code-block:: text

   SIGNOFF PASS siskin_acq: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS siskin_acq_eco: 30 passed; not applicable: lock, antenna,
   rebuilt, levels

Lock was not applicable because the checkout had no locked limits beside
it to compare with. The same check passes in the repository's own folder
and in CI. The kit has no antenna rules, and neither configuration lists a
rebuilt view or holds a hardened block. The frozen build's configuration
freezes nothing and plants no fault.

2 Record
========

A release compares each build's main figures with ``runs/signoff.csv``.
Every figure of both builds lay on its recorded value: the 15 figures of
the frozen build against the rows of run r10, and the 16 of the ECO build
against those of run r12. The lines below are from the frozen build's
record check.

.. code-block:: text

   setup_slack_ns   0.036661, recorded as 0.036661 (within 0.0189)
   hold_slack_ns    0.01168, recorded as 0.01168 (within 0.0189)
   power_mw         82.263, recorded as 82.263 (within 1.65)
   wire_length_um   1.3392e+06, recorded as 1.3392e+06 (within 2.68e+04)

The builds of this run equal those of runs r10 and r12, figure for figure,
because the flow runs at a fixed thread count.

3 Figures
=========

The table below gives the main figures of both builds, each timed with its
own kit release.

==============================  ==========================  ==========================
Figure                          Frozen build, kit 1.0       ECO build, kit 1.1
==============================  ==========================  ==========================
setup, func, SS / TT / FF       +36.7 / +173.3 / +234.4 ps  +31.4 / +164.4 / +219.1 ps
hold, func, SS / TT / FF        +36.3 / +21.7 / +11.7 ps    +36.6 / +21.6 / +11.9 ps
setup, shift, SS                +427.6 ps                   +414.8 ps
worst slew, SS                  295.5 ps                    299.1 ps
port skew and clock slew, func  16.1 ps, 27.8 ps            18.0 ps, 29.0 ps
IR drop, VDD and VSS            1.30%, 1.17%                1.30%, 1.17%
DRC, LVS                        0 on 189 of 944 windows,    0 on 189 of 944 windows,
                                0 opens and shorts          0 opens and shorts
power at TT                     82.3 mW                     82.7 mW
logic instances                 112,518                     112,524
ECO cells added, removed,       n/a                         6, 0, 0 (1 swapped)
moved
==============================  ==========================  ==========================

4 Own checks
============

``make signoff`` at c4a252a ran the scan shift, the four-state checks and
the layout figures on the frozen build and the banned-cell count on both.
All passed: 16 of 16 chains, three responses with no unknown bit on the RTL
and the synthesized netlist, 48.9% utilization, an aspect ratio of 3.96:1,
pins on their edges, 10.0% SLVT and 0 banned cells. The scan shift and the
layout figures of the ECO build were run by hand in the same checkout, with
``NETLIST`` and ``DEF`` set to the ECO build. Both passed: 16 of 16
chains, 48.9% utilization, 3.96:1, pins on their edges and 10.0% SLVT.
Later commits add them to ``make signoff``.

5 Not judged
============

What the sign-offs leave out is the same as in runs r10 and r12. The rtl
check rests 3,038 of its compare points on random cycles, crossings judge
structure only and skip mode shift, DRC ran on 189 of the die's 944
windows, the memories' figures are estimates from a typical view, and
no device was extracted for LVS. The hand-off views were not built in this
checkout. They were built and checked in the clean checkout of run r12,
from the same layouts.
