.. ===========================================================================
.. r22_eco3_signoff.rst : mended ECO build, layout ECO and whole sign-off
.. ===========================================================================

=============================================
r22 Mended ECO build: ECO and whole sign-off
=============================================

1 Cause and fix
===============

Every build with the frozen pins kept three faults that revision B mends:
a request right behind an ABORT was served late, a capture could arm into a
front end still in reset, and a front-end reset taken at two edges by the
capture unit could leave an acquisition in CAPTURE. Revision B moved the
pins, so a top laid out against the frozen build could not take it. The
mended ECO build carries revision B's RTL on the functional ECO build's
routed database (specification, section 16).

The capture unit's mends and the request register's are a hand-made patch
of 27 pin changes, one new scan flop (``u_capture.read_run_q``), three new
gates and one spare inverter. With the request register mended, a request
can meet a held response, and 100 registers of the response queue change
in function. A pin-level patch of the held-beat term cannot carry that,
since the queue's ordering logic was built on the rule that a parsed
request always finds the queue empty. Those registers' cones are taken
from the mended synthesis.

Four ways of placing the cones were tried in the working tree on the way
to this run, the first three with one round of repair. Each setup figure is
the stage's own at SS on extracted wires.

==========================================  ===============  ==============
Cones                                       Cells of cones   Setup, SS
==========================================  ===============  ==============
Gates copied, start nets read directly      295              -263.7 ps
Gates copied back to registers only         627              -781.8 ps
Gates copied, each start net buffered       690              -94.7 ps
Mapped again against border times, each     718              +14.5 ps
start net buffered beside its driver,
repair rounds
==========================================  ===============  ==============

Read directly, the start nets took the new loads on paths that had 37 ps
to spare. The copied gates came from a synthesis that never saw the
layout, with ``m_axis_tready`` early in deep cones. Mapped again as a module
whose inputs arrive as their start nets do, the cones put the late inputs
last. Each round of repair on extracted wires sizes and buffers the new
cells alone, with every start cell held, and is then routed and extracted
again.

2 Run
=====

Commit 4d1ca1c was cloned into a folder whose parent held the locked
limits, its ``build/`` was a fresh link to an empty folder, and ``HOME``
was empty. There ``make eco3`` built the frozen layout, the kit release 1.1
ECO, the functional ECO and the mended ECO build from RTL in 7 minutes, and
its DEF equalled that of the working tree byte for byte. Then ``signoff run
signoff/siskin_acq_eco3.toml -j 8 --record`` judged it in 42 minutes and
ended as below.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 313 s
   PASS  slack        45 of 45 items passed, 408 s
   PASS  rtl          7 of 7 items passed, 1102 s
   PASS  gatesim      24 of 24 items passed, 1611 s
   PASS  mutants      2 of 2 items passed, 2251 s
   PASS  drc          3 of 3 items passed, 2326 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 186 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS siskin_acq_eco3: 30 passed; not applicable: antenna, rebuilt, levels, record

In the same checkout ``make eco3-equivalence`` proved the routed netlist
equal to the mended RTL (exit 0, 43 s), and ``scan-shift``,
``layout-figures``, ``banned-cells``, ``revb-mends``, ``revb-unmended``,
``fe-reset-split``, ``eco3-mends``, ``eco3-split-synth``,
``eco3-split-netlist`` and ``handoff-eco3`` passed. ``scripts/eco_masks.py``
then compared the DEF with the functional ECO build's.

3 Figures
=========

The table below compares the mended ECO build with the functional ECO
build of run r19, both timed with kit release 1.1.

===================================  =====================  =====================
Figure                               Functional ECO (r19)   Mended ECO (r22)
===================================  =====================  =====================
Setup, func, SS / TT / FF            +30.3 / +162.2 /       +6.9 / +137.0 /
                                     +217.3 ps              +206.4 ps
Hold, func, SS / TT / FF             +36.5 / +21.6 /        +36.5 / +21.6 /
                                     +11.9 ps               +11.9 ps
Setup and hold, shift, worst         +414.8 and +11.9 ps    +414.7 and +11.9 ps
Worst slew, worst load               299.2 ps, 12.3 fF      297.7 ps, 12.3 fF
Clock slew, port skew in func        29.0 ps, 17.9 ps       29.1 ps, 18.5 ps
Static IR drop, VDD and VSS          1.30%, 1.17%           1.30%, 1.17%
DRC, LVS                             0, 0 opens and shorts  0, 0 opens and shorts
Cells added, removed, moved          0, 0, 0                946 with the kit ECO's
                                                            6, 0, 0
Placed logic instances               112,524                113,464
Utilization without fill             48.9%                  49.0%
Coverage, lines and branches         99.4%, 98.9%           99.4%, 98.9%
Mutants, all and control             28 of 30, 19 of 20     28 of 30, 19 of 20
Bench runs on RTL, on netlists       12 of 12, 24 of 24     12 of 12, 24 of 24
Power at TT, workload (estimate)     82.7 mW                82.8 mW
===================================  =====================  =====================

The worst setup path runs from ``m_axis_tready`` to ``m_axis_tdata[53]``
through the new cone. The stage's own timing, one corner a session, read
+14.5 ps there. The DRC deck ran on 189 of the die's 944 windows. The mask
comparison found new wiring on M2 to M7 and V1 to V6 on 2,198 nets, M1
changed in via enclosures, and V7, M8, V8 and M9 unchanged.

4 Faults
========

============================  ================================================================
Fault                         Caught by
============================  ================================================================
``late_request``              early-ABORT run: ``START with reuse right behind an ABORT in
                              SEARCH: no response within 64``
``arming_in_reset``           review run: ``fe_rst_n rising in cycle t_s + 2: RESULT beat 0
                              is 81fc000000000004``
``split_reset``               split-reset top with ``error_q`` held: ``capture error: no
                              response within``
``overflow_clear_dropped``    early-ABORT run, an ABORT behind a STATUS after a capture
``banned_slvt_flop``          ``banned           1``
============================  ================================================================

The split-reset top also hangs on the functional ECO build's synthesized
and routed netlists with ``error_q`` held, and gives one capture error on
the mended ECO build's with ``error_q`` or ``read_run_q`` held.

5 What went unchecked
=====================

Setup at SS keeps 6.9 ps. Mutant 99 survives, as on revision B (test plan,
section 7.8). The rtl check leaves 3,040 of 50,765 compare points to 20,000
random cycles. The patch's changed registers were found by random vectors,
hashing, a SAT sweep and SAT on the patched start netlist. The routed
netlist's proof against the mended RTL covers the whole block. The mask
comparison was run by hand and fails by design on any ECO that adds cells.
Its layer counts are the figures used. Crossings are judged by structure
only, and the SRAMs' paths, power and IR drop are estimates.
