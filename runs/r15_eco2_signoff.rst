.. ===========================================================================
.. r15_eco2_signoff.rst : functional ECO sign-off with the held-back RESULT
.. ===========================================================================

===============================================================
r15 Functional ECO: the held-back RESULT and its whole sign-off
===============================================================

1 Why the run was repeated
==========================

Run r14 failed on one check, its own fault ``overflow_clear_dropped``: the
mended RTL without the capture unit's clear passed every bench run. Every
early ABORT of that run had its RESULT header formed in the ABORT's cycle,
where the sampled and reported flag are masked, so the clear was never
needed to get the flag right.

The clear is needed when the header is formed after the sequencer is back
in IDLE. The ports allow that. The block lowers ``s_axis_tready`` only from
the cycle after a response enters its output register, so a STATUS request
taken in the cycle before the ABORT has its answer in that register when the
ABORT is parsed. With ``m_axis_tready`` low the RESULT then waits in the
response queue, and its header is formed from the flag registers of the
idle sequencer. Commit b87efed (section 4) adds this as a third way to the early-ABORT
run (test plan, section 6.2): the START waits in FLUSH, a STATUS and the
ABORT go in consecutive cycles at offsets 1 to 110, and the ready stays low
until eight cycles after the ABORT. The RTL, the ECO and the layout are
unchanged.

2 The new case on three RTLs
============================

=================================  ===========================================
RTL                                early-ABORT run (558 ABORTs, 164,832
                                   cycles)
=================================  ===========================================
frozen (``make early-abort``)      fails, 71 flag misses and no other line
mended (``make early-abort``)      passes, 1.4 s
mended without the capture clear   fails, 33 flag misses (offsets 1 to 33 of
                                   the ABORT behind a STATUS) and no other
                                   line
=================================  ===========================================

The third line was run by hand on a copy of the project with the fault's
edit, before the sign-off below, whose fault check then found the same.
``make eco2-bench`` passed all twelve runs in 35.1 s of the 40 s budget.

The frozen RTL's misses in the new way, first and last:

.. code-block:: text

   BENCH FAIL cycle 104780: offset 1, START waiting in FLUSH, ABORT behind a STATUS after a capture with overflow: RESULT flags 0a, expected 02
   BENCH FAIL cycle 122298: offset 33, START waiting in FLUSH, ABORT behind a STATUS after a capture with overflow: RESULT flags 0a, expected 02
   cycle 164832: 558 early ABORTs, 71 flag misses
   BENCH FAIL: 71 errors

3 Sign-off
==========

A clone of commit b87efed was given a copy of the built layouts (frozen,
kit 1.1, kit 1.1 ECO and functional ECO) and an empty ``HOME``.
``make eco2`` there remade only the own timing reports, and the routed DEF
equals that of run r14 byte for byte. Then
``signoff run signoff/siskin_acq_eco2.toml -j 7 --record`` judged it in
99 minutes, and ended as follows.

.. code-block:: text

   PASS  faults       2 of 2 items passed, 223 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS siskin_acq_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

The fault check's line for the capture clear:

.. code-block:: text

   overflow_clear_dropped | caught by bench:run/test=early_abort,case=single_bin: BENCH FAIL cycle 104780: offset 1, START waiting in FLUSH, ABORT behind a STATUS after a capture with overflow: RESULT flags 0a, expected 02

The 18 record rows equal those that run r14 wrote, so ``runs/signoff.csv``
did not change. The figures below come from the run's report.

================  ================================================================
Check             Figure
================  ================================================================
frozen            ports, clock tree, placement, base layers, pins, pin order,
                  outline and layers V7, M8, V8 and M9: 0 changes
goals             cells added, removed and moved 0 each; cycles per bin and lane
                  50,752; correlator latency 13; die 88,686 um2
slack             setup func SS/TT/FF +30.3/+162.2/+217.3 ps, shift SS +414.8 ps;
                  hold SS/TT/FF +36.5/+21.6/+11.9 ps
electrical        worst slew 299.2 ps of 320 ps, worst load 12.3 fF of 23.04 fF,
                  both modes and all corners
clocks            port skew 19.3 ps, clock slew 29.0 ps
ir                1.30% (VDD) and 1.17% (VSS) of 3%
drc, lvs          0 violations on 189 of 944 windows; 0 opens of 122,817 nets,
                  0 shorts
equiv             16,075 of 16,075 registers and 67 of 67 outputs proved equal to
                  the mended RTL's synthesized netlist
rtl               67 of 67 outputs and 13,041 of 16,080 next states proved, the
                  rest on 64 random runs of 20,000 cycles
bench, gatesim    12 of 12 runs on the RTL; 24 of 24 on the synthesized and the
                  routed netlist, each from three random starts and all ones
coverage          99.4% of lines, 98.9% of branches
mutants           28 of 30 and 18 of 20 caught; 101 proved equivalent; 9, 17 and
                  99 survive (test plan, sections 5 and 6.3)
power             82.7 mW at TT on the workload, 58.2 mW of it in the memories
                  (estimate)
faults            the planted SLVT flip-flop fails the banned-cell count, and
                  the mended RTL without the capture clear fails the bench
================  ================================================================

The changed paths, from the stage's own timing in the same checkout, met
setup by 28.8 ps at SS and 439.9 ps at FF in mode func, and hold by
290.2 ps at SS and 143.8 ps at FF, with no slew, load or fanout limit
broken on a changed net.

4 The commit that was judged
============================

Commit b87efed did not land. The machine that held it was shut down before
the commit was handed in, and its change landed again as commit 8989698
from the recovered working tree. The bench patch of that commit gives the
same early-ABORT run as above: on the frozen RTL, 71 flag misses in 558
ABORTs and 164,832 cycles, with the third way's first and last miss at
cycles 104,780 and 122,298. The RTL, the ECO and the layout scripts are the
same as in run r14. Release 1.1 (run r16) judged the functional ECO build
again on commit 8989698, and its record check compared the figures with the
rows written here.

5 Not checked or open
=====================

- lock was not applicable, because the clone had no locked limits beside
  it. rebuilt lists no view, antenna has no rules in the kit, and levels has
  no hardened block.
- The rtl check proves 13,041 of 16,080 next states; mode shift is not
  searched by crossings; memory paths, power and IR drop are estimates from
  a typical-only view (the report's notes).
- ``make eco2-equivalence`` is still inconclusive. A second attempt, with
  the frozen build's synthesis hints, which name the registers as the
  routed netlist does, and a 1,500 s budget, ended after 15 minutes without
  a proof, again with 821 registers without a partner. The sign-off's equiv
  and rtl checks above are the proofs of the function.
- Mutant 99 survives on the mended RTL (test plan, section 6.3).
