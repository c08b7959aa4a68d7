.. ===========================================================================
.. r14_eco2_signoff.rst : functional ECO, its failing case and its sign-off
.. ===========================================================================

==================================================
r14 Functional ECO and its whole sign-off
==================================================

1 Failing case
==============

``make early-abort`` runs the new bench run ``test=early_abort`` on the
frozen RTL and on the mended RTL (test plan, section 6.2). On the frozen
RTL it fails on flag misses alone, 38 of its 338 ABORTs, all after a capture
with overflow:

.. code-block:: text

   BENCH FAIL cycle 313: offset 0, START straight to CAPTURE after a capture with overflow: RESULT flags 0a, expected 02
   BENCH FAIL cycle 1071: offset 1, START straight to CAPTURE after a capture with overflow: RESULT flags 0a, expected 02
   BENCH FAIL cycle 44113: offset 0, START waiting in FLUSH after a capture with overflow: RESULT flags 0a, expected 02
   ... offsets 1 to 34 of the START waiting in FLUSH alike ...
   BENCH FAIL cycle 63274: offset 35, START waiting in FLUSH after a capture with overflow: RESULT flags 0a, expected 02
   cycle 104721: 338 early ABORTs, 38 flag misses
   BENCH FAIL: 38 errors
   frozen RTL fails the early ABORT run with 38 flag misses

The START that waits in FLUSH meets the stale flag for 36 offsets, not only
the one that the test plan named. On the mended RTL the run passes in
0.8 s, and ``make eco2-bench`` passes all twelve runs in 32.3 s of the
40 s budget.

2 The fix and its timing
========================

The first fix cleared the flag on the accepted START itself. Its patch on
the kit release 1.1 layout needed three spare gates, but the accepted START
is decoded late in the request parser, about 430 um from the flag
registers, and the changed paths missed setup at SS by 315 ps even with
spare buffers on the way. The fix was therefore rewritten to take every
term from registers: the capture unit clears its flag while the START waits
in FLUSH, and the flag reads 0 in the two cycles before that clear shows
(specification, section 14.1). The bench results of section 1 are those of
this fix.

The patch finder proved that three registers change and 16,072 do not, and
found a patch of four gates and four buffers on the old next-state nets.
That patch missed setup at SS by up to 150 ps with extra spare buffers,
because the old next-state nets arrive late and every detour to the top
spare row is about 200 um of wire. The map that was committed reads early
register outputs and buffers each long net. The table below gives the
worst changed path at SS of the trials, each a run of ``make eco2`` of
about five minutes.

==============================================  ===============  ===========
Patch                                           Worst changed    Slew misses
                                                path, SS         in the block
==============================================  ===============  ===========
first fix, finder's 3 gates, 2 spare buffers    -315.1 ps        5
second fix, finder's 4 gates and 4 buffers      -274 ps          11
the same with 4 more spare buffers              -150.3 ps        0
hand map 1, flag inputs from the registers      -255.8 ps        19
hand map 2, buffered mask                       -259.0 ps        7
hand map 3, mask into the gate's enable pins    -291.4 ps        6
hand map 4, mask made near the sequencer        -149.4 ps        1
hand map 5                                      not timed        3 rule
                                                                 violations
hand map 6, another NAND2 of the group          -159.3 ps        6
hand map 7, mask west and east apart            -116.4 ps        2
hand map 8                                      -91.1 ps         1
hand map 9                                      -114.1 ps        7
hand map 10, header masked after its inverter   -19.4 ps         1
hand map 11, ``capture_start_q`` buffered east  +22.1 ps         1
hand map 12, committed (15 gates)               +28.8 ps         0
==============================================  ===============  ===========

Each long BUFx4 hop cost about 100 to 150 ps at the kit release 1.1 wire
capacitance, and a weak driver that gained a long branch broke the slew
limit, so the maps that won used few long hops from strong drivers. Hand
map 5 left three M2 end-of-line violations at one NAND2's pins, and the
next map took the group's other NAND2. The last miss was the capture flag's QN driving 108 um to group 17 at
323.2 ps of slew. The committed map reads the flag's inverted copy there and
inverts it again in the group.

3 ECO build
===========

``make eco2`` on the kit release 1.1 layout rewired 15 spare gates and moved
4 pins. 28 nets were routed again on M2 to M6 and 122,787 were held; the
router's rule check and wiring check of the whole layout found 0 faults, and
no antenna violation. ``make eco2-masks``:

.. code-block:: text

   masks PASS: 0 added, 0 removed, 0 moved, 0 resized, 28 nets rewired, 0 outside the changed set, layers changed M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

M1 changes in via enclosures only, and M7 and V6 lose one wire and two vias
of the header's old net. The stage's own timing under kit release 1.1:

==========  ==============  ==============  ============
Corner      setup, func     setup, shift    hold
==========  ==============  ==============  ============
SS          +20.4 ps        +391.7 ps       +37.0 ps
TT          +172.0 ps       +584.3 ps       +22.6 ps
FF          +208.1 ps       +687.3 ps       +12.9 ps
==========  ==============  ==============  ============

The changed paths met setup by 28.8 ps at SS and 439.9 ps at FF, and hold by
290.2 ps at SS and 143.8 ps at FF. The own checks on the new build passed:
16 of 16 scan chains shift, utilization 48.9% and SLVT 10.0%, 0 banned
cells. ``make handoff-eco2`` built the views, and their check passed.

``make eco2-equivalence`` did not prove the routed netlist against the mended
RTL: the equivalence tool stopped at its 900 s budget, inconclusive, with
821 registers without a partner. It stands as a miss. The sign-off's equiv
and rtl checks below are the proofs of the function.

4 Sign-off
==========

A clone of commit 22351e7 was given a copy of the built layouts (frozen,
kit 1.1, kit 1.1 ECO and functional ECO, whose stamps matched, so make
rebuilt nothing) and an empty ``HOME``, and
``signoff run signoff/siskin_acq_eco2.toml -j 8 --record`` judged it.
A first run was stopped after three minutes, because its frozen layers
still named M7 and V6. The second ran 90 minutes and ended as follows.

.. code-block:: text

   FAIL  faults       1 of 2 items passed, 235 s
         fail overflow_clear_dropped: no item of bench went from pass to fail
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL siskin_acq_eco2 (not signed off): 28 passed; failed: faults;
   not applicable: lock, antenna, rebuilt, levels, record

The functional ECO build is therefore not signed off. Every other check
passed. The fault ``overflow_clear_dropped`` takes the capture unit's clear
out of the mended RTL, and no bench run failed on it. The clear matters only
when a START aborted in FLUSH has its RESULT header formed after the
sequencer is back in IDLE, which happens when the response stream is held
back at that moment, and the early-ABORT run always lets the header leave at
once. It is not yet known whether such a case exists at the ports: the
block lowers ``s_axis_tready`` while a response waits, so the ABORT itself is
taken only when the response stream is free, and the header may always be
formed in the ABORT's cycle. If so, the clear changes no output, and the
fault must be replaced by one that the bench can catch. The fault was planted for the first fix,
on which the run did fail without the clear (36 misses), and it was not
tried on the second before this run. The 18 record rows that the run wrote
are committed, since they are measured figures of this layout, but they come
from a run that did not pass.

The figures below come from the run's report.

================  ================================================================
Check             Figure
================  ================================================================
frozen            ports, clock tree, placement, base layers, pins, pin order,
                  outline and layers V7, M8, V8 and M9: 0 changes; 0 cells added,
                  removed, resized or moved, 28 nets rerouted
goals             cells added, removed and moved 0 each; cycles per bin and lane
                  50,752; correlator latency 13; die 88,686 um2
slack             setup func SS/TT/FF +30.3/+162.2/+217.3 ps, shift SS +414.8 ps;
                  hold SS/TT/FF +36.5/+21.6/+11.9 ps
clocks            port skew 19.3 ps, clock slew 29.0 ps
ir                1.30% of 3%
drc               0 violations on 189 windows
equiv             16,075 of 16,075 registers and 67 of 67 outputs proved equal to
                  the mended RTL's synthesized netlist
rtl               67 of 67 outputs and 13,041 of 16,080 next states proved, the
                  rest on 64 random runs of 20,000 cycles
bench, gatesim    12 of 12 runs on the RTL; 24 of 24 on the synthesized and the
                  routed netlist, each from three random starts and all ones
coverage          99.4% of lines, 98.9% of branches
mutants           28 of 30 and 18 of 20 caught
power             82.7 mW at TT on the workload, 58.2 mW of it in the memories
faults            the planted SLVT flip-flop fails the banned-cell count; the
                  missing capture clear is not caught (above)
================  ================================================================

5 Not checked or open
=====================

- The sign-off fails on its fault: the bench lacks an early ABORT in FLUSH
  whose RESULT is held back by the response stream.
- ``make eco2-equivalence`` was inconclusive at its 900 s budget.
- Mutant 99 survives on the mended RTL (test plan, section 6.3), and the
  control draw caught 18 of 20 where the kit release 1.1 build's caught 20.
- Release 1.1, the release run of all three builds, was not run.
