.. ===========================================================================
.. r18_bench_release12.rst : reset pulses, port monitor, bench sizes, views
.. ===========================================================================

==========================================================
r18 Bench of release 1.2 and the model comparison
==========================================================

1 Cause
=======

Release 1.1 left two gaps in the bench (test plan, section 6.3). Mutant 99
survived on the mended RTL although a probe had found a case that kills it,
a core reset pulse between the edge that takes a START and the next edge.
The port monitor sampled ``rst_n`` only at rising edges of ``clk``, so it
missed such a pulse and then reported ``s_axis_tready`` low falsely. The
bench also wrote the block's timing for four lanes and 16 correlator
samples a cycle, with the last snapshot read as the constant 1,037, and
the Liberty models of the two ECO builds had been compared by a script run
once outside the repository (run r16, section 5).

2 Changes
=========

The changes below are in the bench, the model and the make targets. The
RTL, the layouts and their limits are unchanged.

===========================  ===============================================
Change                       Content
===========================  ===============================================
early-ABORT test in the      the test stands in ``tb/``, and
bench                        ``make eco2-sources`` adds only its run entry;
                             the patched bench of the functional ECO build
                             is the same file as before
derived timing               defines ``ACQ_LANES`` and ``ACQ_CORR_SAMPLES``
                             (4 and 16); every phase length, time-out,
                             result counter and the late-ABORT cycle follow
                             *Siskin-ACQ interface*, section 4.1
reset pulses                 12 START cases, a STATUS after an idle pulse,
                             and a pulse in each phase, at the end of the
                             review run (test plan, section 6.4)
port monitor                 falls of ``rst_n`` and ``fe_rst_n`` counted as
                             events, outputs read 0.02 ns after the fall,
                             reset window opened from a pulse between edges
model                        the correlation counter follows the
                             correlator's read step in the RTL package
``make monitor-fault``       the monitor fails first on two faulty copies
``make test-bench-params``   derived values of all nine allowed pairs
``make handoff-compare``     the two ECO builds' Liberty models, value by
                             value
===========================  ===============================================

3 Bench on the RTL
==================

The bench was run with ``python3 scripts/run_bench.py`` on the frozen RTL
(eleven runs) and the mended RTL (twelve runs) before and after each step,
and the logs were compared with ``scripts/compare_bench_logs.py``, which
leaves out only the simulator's closing lines.

=======================================  ====================================
Step                                     Logs
=======================================  ====================================
early-ABORT test moved into the bench    the patched bench file is byte for
                                         byte the earlier one
derived timing                           23 of 23 logs the same
reset pulses and port monitor            22 of 23 the same, the review run
                                         grown by 34 lines at its end, on
                                         each RTL
=======================================  ====================================

Both RTLs pass every run. On a quiet machine the eleven frozen runs took
27.3 s together and the twelve mended runs 27.9 s, with 10.0 and 10.2 s in
the review run, against 6.6 s for the review run in run r16.

``make test-bench-params`` passed. The line of the released pair and the
refusals were:

.. code-block:: text

   ok   LANES 4 S 16 T_S 1056 T_B 12688 preparation 23680 search_3 38064 T_L 1037 correlation 1050 abort_late 1048
   ok   ACQ_LANES=3 refused: %Error-USERFATAL: /work/main/tb/tb_siskin_acq.sv:2169:5: ACQ_LANES is 3, allowed are 2, 4 and 8
   ok   two-lane bench fails the released RTL on counters and RESULT timing alone (9 faults)

Mutant 99, swapped into the mended RTL, fails the review run on the 0.10
and 0.40 ns START cases, with and without bytes:

.. code-block:: text

   BENCH FAIL cycle 932328: 0.10 ns pulse in cycle t_s + 1, no bytes, next capture: no response within 52676 cycles

With the monitor of release 1.1, the new cases failed on the mended RTL with
23 lines, 19 of them the false report below, which the new monitor no
longer gives:

.. code-block:: text

   BENCH FAIL cycle 879289: s_axis_tready low for 4 cycles with no response offered

``make monitor-fault`` passed. On a copy whose ``s_axis_tready`` ignores
``rst_n`` the monitor's line is the review run's first fault and follows
the first pulse between two edges at once, and on a copy whose ABORT also
sets the capture error flag it is the errors run's first fault, four
cycles ahead of the run's own RESULT check:

.. code-block:: text

   BENCH FAIL cycle 879285: s_axis_tready is 1 during core reset, 0.02 ns after rst_n fell
   BENCH FAIL cycle 99487: RESULT 8114000000000006 reports a capture error with no fe_rst_n fall since the previous RESULT

4 Model comparison
==================

``make handoff-compare`` compared the views of the ECO and the functional
ECO build (run r16's layouts) and passed. Its summary for SS is below; TT
and FF are in ``build/handoff/compare/eco_eco2.txt``, and the largest
changes of all three corners are in the integration notes, section 11.

.. code-block:: text

   corner  figure               compared    largest  at
   SS      clock tree path        4 arcs    0.03 ps  fe_clk, min_clock_tree_path positive_unate cell_fall at (10), 214.46 / 214.49 ps
   SS      clock to output      166 arcs    0.10 ps  scan_out[12] from clk, rising_edge cell_rise at (0, 92.16), 960.80 / 960.90 ps
   SS      setup                 96 arcs    2.00 ps  s_axis_tdata[31] from clk, setup_rising fall_constraint at (0, 0), -282.87 / -280.87 ps
   SS      hold                 100 arcs    1.81 ps  s_axis_tdata[31] from clk, hold_rising fall_constraint at (0, 5), 392.07 / 390.26 ps
   SS      pin capacitance      181 pins   1.080 fF  s_axis_tdata[31], capacitance, 46.192 / 47.272 fF
   PASS  0 faults, report in build/handoff/compare/eco_eco2.txt

With one setup arc of ``fe_valid`` moved by 6 ps in a copy of the
functional ECO build's SS model, the target failed on that arc alone:

.. code-block:: text

   FAIL  SS: setup differs by 6.00 ps, more than 5.0 ps, at fe_valid from fe_clk, setup_rising fall_constraint at (80, 316.947): 122.74 / 128.74 ps

Its tests (``tests/handoff/test_compare_views.py``, 10 tests on small models
written by the tests) pass, and fail when the script compares only the
first value of each table.

5 Record of the bench checks
============================

The bench is an input of every build's sign-off, so its checks were run
with ``--record`` on commit 2279d1e, whose bench is the one of release 1.2.
The layouts were those of release run r16, whose figures the bench cannot
move. Each build had its own output folder:

.. code-block:: text

   signoff run signoff/NAME.toml --only design,bench,coverage,mutants,gatesim,faults --record -j 2 --out build/signoff_rec/NAME

The three ran side by side, beside the first part of the release run r19,
and each ended SIGNOFF PARTIAL, as a run with ``--only`` must, with every
check it ran passed.

==============================  ======================  ======================  ======================
Check                           Frozen build            ECO build               Functional ECO build
==============================  ======================  ======================  ======================
bench, runs on RTL              11 of 11                11 of 11                12 of 12
gatesim, synthesized and        22 of 22, each from     22 of 22                24 of 24
routed netlist                  three random starts
                                and all ones
coverage, lines / branches      99.4% / 98.9%           99.4% / 98.9%           99.4% / 98.9%
mutants, all                    28 of 30 (1 proved      28 of 30 (1 proved      28 of 30 (1 proved
                                equivalent)             equivalent)             equivalent)
mutants, control                20 of 20 (1 proved      20 of 20 (1 proved      19 of 20
                                equivalent)             equivalent)
faults                          none listed             1 of 1                  2 of 2
time of the slowest check       mutants, 4,959 s        mutants, 4,977 s        mutants, 5,042 s
==============================  ======================  ======================  ======================

Mutant 99, the capture unit's reset copy stuck at 1, is caught on the
mended RTL by the review run. In run r16 it survived there, with control
at 18 of 20. The functional ECO build's one control survivor is mutant
101, which the sign-off command proved equivalent in the other two builds
and left undecided in this one, as in run r16 (test plan, section 5.3).
Mutants 9 and 17 survive in every build, and mutant 23 is proved
equivalent in each.

The record check wrote the same two rows of each build that
``runs/signoff.csv`` held, 50,752 lane cycles per bin and a correlator
latency of 13 cycles, so the file is unchanged:

.. code-block:: text

   N/A   record       2 figures were written to runs/signoff.csv, not compared
   figures: bench_bin_lane_cycles=50752 bench_corr_latency_cycles=13

``scripts/compare_bench_logs.py`` compared every bench and gatesim log of
these runs with those of the release 1.1 sign-offs (run r16). The review
run was allowed to grow before its verdict, and the sign-off command's
counts of clock edges after the verdict were left out for it.

==============================  ======================  ======================  ======================
Logs                            Frozen build            ECO build               Functional ECO build
==============================  ======================  ======================  ======================
bench, the same                 10 of 11                10 of 11                11 of 12
gatesim, the same               80 of 88                80 of 88                88 of 96
review run, grown by 34 lines   1 and 8                 1 and 8                 1 and 8
==============================  ======================  ======================  ======================

The runs on the netlists take the new cases in full: the review run's
gate-level runs took about 230 s each, against about 150 s in run r16. With
one changed line in one log the comparison fails.

6 Not judged
============

The reset run's short core reset meant for mid-capture falls while the
capture arms, the phase pulses have no checked acquisition of their own,
and the derived timing runs only at the released sizes (test plan, section
6.5). The comparison of views ran on the views of run r16's layouts, and
was not repeated on those of run r19.
