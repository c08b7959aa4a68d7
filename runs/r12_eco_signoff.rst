.. ===========================================================================
.. r12_eco_signoff.rst : whole sign-off of the ECO build, with its record
.. ===========================================================================

==========================================
r12 Whole sign-off of the ECO build
==========================================

1 Run
=====

A clean checkout of commit 37f13b3, whose ``build/`` was a fresh link to an
empty folder, was built with an empty ``HOME``. The first command was
``make signoff SIGNOFF_FLAGS="--record --release"``. It built the frozen
layout from RTL and the ECO on it in 8 minutes, and then both sign-offs
stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release compares each configuration's main figures with
``runs/signoff.csv``, which held rows of the frozen build only (run r10).
In the same checkout, with the build left as made,
``signoff run signoff/siskin_acq_eco.toml -j 8 --record`` then judged the
ECO build in 70 minutes and wrote its 16 rows. They were committed as
c4a252a, and release 1.0 was run from that commit (run r13).

2 ECO build
===========

``make eco`` in this checkout gave the same change as in run r11: six
buffers added on input port nets and one hold buffer swapped for its SLVT
twin, nothing removed or moved, 12 nets routed again. The picture is
``siskin_acq_eco_routed.png``, reduced as the frozen build's.

3 Sign-off
==========

The run ended as follows.

.. code-block:: text

   SIGNOFF PASS siskin_acq_eco: 29 passed; not applicable: lock, antenna,
   rebuilt, levels, record

Lock was not applicable because the checkout had no locked limits beside it
to compare with. Record was not compared because this run wrote it. The kit
has no antenna rules, no rebuilt view is listed, and the block holds no
hardened block. The figures below come from the run's report.

================  ================================================================
Check             Figure
================  ================================================================
frozen            ports, logic, clock tree, placement, pins, pin order and outline:
                  0 changes; 6 cells added, 0 removed, 1 resized, 0 moved
goals             ECO budget 6 of 4,500; cycles per bin and lane 50,752 (54,000);
                  correlator latency 13 (13); die 88,686 um2
faults            the planted SLVT flip-flop makes the banned-cell count exit 1
electrical        worst slew 299.1 ps at SS (320 ps), worst load 12.27 fF (23.04)
clocks            port skew 19.3 ps (shift, SS), 18.0 ps (func, SS, limit 47.15);
                  clock slew 29.0 ps (60)
ir                1.30% (VDD), 1.17% (VSS) of 3%
drc               0 on 189 of 944 windows, 258 rules
lvs               0 opens in 122,802 nets, 0 shorts, 183 port labels
rtl               67 of 67 outputs and 13,042 of 16,080 next states proved; 0
                  differences in 64 random runs of 20,000 cycles
equiv             16,075 of 16,075 registers proved equal to the synthesized netlist
bench             11 of 11 runs on the RTL
gatesim           22 of 22 runs on the synthesized and the routed netlist
coverage          99.4% of lines, 98.9% of branches
mutants           28 of 30 and 20 of 20 caught
power             82.7 mW at TT on the workload, 58.2 mW of it in the memories
================  ================================================================

The slacks under kit 1.1, the same as in run r11, were:

==========  ==============  ==============  ============
Corner      setup, func     setup, shift    hold
==========  ==============  ==============  ============
SS          +31.4 ps        +414.8 ps       +36.6 ps
TT          +164.4 ps       +598.3 ps       +21.6 ps
FF          +219.1 ps       +697.3 ps       +11.9 ps
==========  ==============  ==============  ============

4 Hand-off views
================

In the same checkout, after the sign-off, ``make handoff`` and ``make
handoff-eco`` built the views of both builds, and their check passed on
each: 181 signal pins on their planned edges and layers, 27 straps a
supply on M9, arcs on every port, and latency and clock-to-output rising
from FF to SS. The ECO views give a ``clk`` latency of 327.3, 399.2 and
528.4 ps at FF, TT and SS, against 311.9, 379.9 and 501.6 ps for the frozen
views. ``make test-handoff`` passed its nine tests, seven of which show the
check failing on a bad view.

5 Not judged
============

- The rtl check proves 13,042 of 16,080 next states. The other 3,038
  compare points, in the correlator's level delay line among others, rest
  on 64 random runs of 20,000 cycles.
- Crossings do not search mode shift, and judge the synchronizers' structure
  only. The reset input is listed with its reason and not verified.
- DRC ran on 189 of the die's 944 windows. 101,081 markers lie in 16 rules
  that the stock cells break too, and are not judged.
- The memories have a typical timing view only: paths through them, their
  power and the IR drop are estimates. They are black boxes in the GDS.
- The kit has no LVS deck: the GDS's metal and vias were traced to the
  cells' pins, and no device was extracted.
