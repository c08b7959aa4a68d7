.. ===========================================================================
.. r20_revb_signoff.rst : revision B, new layout and whole sign-off
.. ===========================================================================

==========================================
r20 Revision B: layout and whole sign-off
==========================================

1 Cause and fix
===============

Three faults of the released RTL break *Siskin-ACQ interface* under legal
input. A request beat that transferred as two responses became ready was
held until the second one had left the queue, so a START right behind an
ABORT was served late. A capture could arm while the front end's FIFO write
side was still in reset, which lengthened the arming round trip of an ABORT
behind it, and the START after that lost its first bytes. The read side's
FIFO reset, which falls at any moment of the ``clk`` period, was taken by
the capture's end and its error separately, and a split between them left
the acquisition in CAPTURE. ``revb/rtl_fix.patch`` mends all three
(specification, section 15.1). Two of the mends add and move registers,
and the spare rows hold no flip-flop, so the mended RTL was laid out anew
on kit release 1.1 with the frozen build's scripts and settings.

2 Run
=====

Commit 528a475 was cloned into a folder whose parent held the locked
limits, its ``build/`` was a fresh link to an empty folder, and ``HOME``
was empty. There ``make revb`` built the kit release 1.1 copies, the
patched sources and the layout from synthesis to GDS in 4 minutes, and
``signoff run signoff/siskin_acq_revb.toml -j 8 --record`` judged it in 46
minutes. It ended as below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2476 s
   PASS  drc          3 of 3 items passed, 2611 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 117 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS siskin_acq_revb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The own checks then ran in the same checkout: ``scan-shift``,
``layout-figures`` and ``banned-cells`` on revision B, ``revb-mends``,
``revb-unmended``, ``fe-reset-split`` and ``handoff-revb``. Each passed.

3 Figures
=========

The table below compares revision B with the functional ECO build of run
r19, both timed with kit release 1.1.

===================================  =====================  =====================
Figure                               Functional ECO (r19)   Revision B (r20)
===================================  =====================  =====================
Setup, func, SS / TT / FF            +30.3 / +162.2 /       +21.6 / +162.9 /
                                     +217.3 ps              +231.9 ps
Hold, func, SS / TT / FF             +36.5 / +21.6 /        +31.8 / +21.6 /
                                     +11.9 ps               +13.4 ps
Setup and hold, shift, worst         +414.8 and +11.9 ps    +451.8 and +13.4 ps
Worst slew, worst load               299.2 ps, 12.3 fF      314.6 ps, 9.23 fF
Clock slew, port skew in func        29.0 ps, 17.9 ps       27.2 ps, 13.2 ps
Static IR drop, VDD and VSS          1.30%, 1.17%           1.30%, 1.17%
DRC, LVS                             0, 0 opens and shorts  0, 0 opens and shorts
Synthesized cells                    96,301                 99,716
Placed logic instances               112,524                119,885
Utilization without fill             48.9%                  49.7%
Coverage, lines and branches         99.4%, 98.9%           99.4%, 98.9%
Mutants, all and control             28 of 30, 19 of 20     28 of 30, 19 of 20
Bench runs on RTL, on netlists       12 of 12, 24 of 24     12 of 12, 24 of 24
Power at TT, workload (estimate)     82.7 mW                83.1 mW
===================================  =====================  =====================

The DRC deck ran on 189 of the die's 944 windows. The worst slew at SS is
a hold buffer's output, 5.4 ps inside the limit.

4 Faults
========

Each fault takes one mend out of a copy, or damages a built file, and the
check named below caught it.

============================  ================================================================
Fault                         Caught by
============================  ================================================================
``late_request``              early-ABORT run: ``START with reuse right behind an ABORT in
                              SEARCH: no response within 64 cycles``
``arming_in_reset``           review run: ``fe_rst_n rising in cycle t_s + 2: RESULT beat 0
                              is 81fc000000000004, expected 81fc000000000001``
``split_reset``               split-reset top with ``error_q`` held: ``capture error: no
                              response within``
``overflow_clear_dropped``    early-ABORT run, flags 0a where 02 is expected
``banned_slvt_flop``          ``banned           1``
============================  ================================================================

5 What went unchecked
=====================

Mutant 99 (``u_capture.rst_n_q`` stuck at 1) survives, where the review
run catches it on the functional ECO build. In revision B a core reset also
clears the read side's FIFO reset, and ``read_run_q`` then ends a capture
that the mutant left running and drops its arm level within the
sequencer's own reset, so the mutant may change no output. This is an
argument, and the sign-off found no proof within its minute (test plan,
section 7.8). The rtl check leaves 3,042 of 50,768 compare points to
20,000 random cycles. Crossings are judged by structure only, and mode
shift is not searched. The SRAMs are black boxes, and paths through them,
their power and the IR drop are estimates.
