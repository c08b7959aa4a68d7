.. ===========================================================================
.. test_plan.rst : testbench runs and mutation results of Siskin-ACQ
.. ===========================================================================

==========================
Siskin-ACQ test plan
==========================

1 Testbench
===========

Siskin-ACQ is verified at its ports by the self-checking testbench
``tb_siskin_acq``, which holds the design once and selects one test per run
with ``+test``. Every RESULT is compared beat for beat with the reference
model's expected packet, every other response with the packet rules of
*Siskin-ACQ interface*, and the RESULT's offer cycle with the phase lengths
of section 4.1 of that document. The port rules are checked in every cycle:
a waiting beat holds its value, ``s_axis_tready`` falls only for a waiting
response, and both handshake outputs are low during a core reset. A run ends
with BENCH PASS only if no check failed, and a watchdog ends a run that
overruns its cycle budget.

The acquisition cases (snapshot, code, CONFIG header and expected RESULT) are
generated from fixed seeds by the case generator, which takes the expected
results from the reference model and checks each case against its intent.

The bench is built for the block's two sizes, LANES and the correlator's
samples per cycle S, given as the defines ``ACQ_LANES`` and
``ACQ_CORR_SAMPLES`` (4 and 16 by default). Every phase length, time-out,
expected result counter and bin limit follows from them by the formulas of
*Siskin-ACQ interface*, section 4.1, and the bench stops at time 0 on a
value that section does not allow. The expected RESULTs of the cases carry
the model's counters, and the model reads LANES and the correlator's read
step from the RTL package, so a build with other sizes needs its cases
generated again. ``make test-bench-params`` elaborates the bench package
for all nine allowed pairs and compares the derived values with a table
worked out by hand, checks that LANES = 3 and S = 12 are refused, and runs
the workload run of a two-lane bench against the released RTL, which must
fail on its counters and port timing alone (9 faults). With one wrong
table entry the target fails.

2 Runs
======

The sign-off bench consists of the runs below. Every run uses the 943 ps core
clock. The front-end clock is 4 ns, except where a run sets its own period.

================  ===============================================  ==========================
Run               Checks                                           Section
================  ===============================================  ==========================
workload          capture and 2-bin search at 15.258 ns, then      interface 4.1, 4.2
                  reuse searches of 6 and 2 bins, bin cost and
                  correlator latency from port timing
detect 1          delays 5, 1, 16,383 and 16,381 at the ends of    specification 8,
                  the code period, then ``code_word_edge`` twice   interface 4.2
                  (capture, then CODE_LOAD and reuse)
detect 2          negative bin from slot 1, span across bin 127,   specification 7.3, 7.4, 8
                  Doppler offsets of +1 and -1, replica clamp
detect 3          threshold, noise alone, 50 dB-Hz, power          specification 7.4, 7.5,
                  saturation, transform clamps from a tone         interface 4.2
errors            every error kind and its priority, BUSY during   interface 3.1, 3.2, 5
                  capture, slots cleared by cut loads
backpressure      a waiting response stalls requests, bursts       interface 1, 4, 5
                  under random back-pressure, STATUS phase in
                  every phase of an acquisition
reset             core and front-end resets in every phase,        interface 6,
                  resets shorter than a clock period, capture      specification 4
                  error
overrun           bytes after the 8,192nd, ABORT in FORWARD and    interface 2, 5,
                  in capture, ABORT soon after START with bytes    specification 4
                  arriving
random 1, 2       4,000 random requests (valid, cut, too long,     interface 3, 5, 6
                  unknown opcode) with resets and back-pressure,
                  against a reference of the packet rules
review            sample overflow, core reset after an overflow,   interface 2, 3.2, 5, 6,
                  short arming pulses, ABORT at phases of          6.1, specification 4
                  ``fe_clk``, 5 ns front-end resets, ABORT
                  around the end of an acquisition, stream
                  resets, core reset pulses between two ``clk``
                  edges after START and in every phase
================  ===============================================  ==========================

Each detect run also checks that the refined delay lies within one quarter
chip of the injected one and that a noise-only snapshot is not detected. The
workload run also checks that the result's cycle counters agree with the port
timing, and prints the figures ``bin_lane_cycles`` and
``corr_latency_cycles``.

3 Sign-off figures
==================

The sign-off command runs the bench, its coverage and its mutation check. The
bench budget is 40 s for all runs together. The table below gives the
figures before and after the tests of section 4. Coverage was not measured
before them, and the bench time is the simulator's run time summed over the
runs.

=========================================  ==========  ==========  ==========  ==========  ==========
Figure                                     Bar         Before      After       Run r10     Run r18
=========================================  ==========  ==========  ==========  ==========  ==========
mutants caught, drawn over all modules     26 of 30    27          28          28          28
mutants caught, control logic              14 of 20    18          19          20          20
line coverage                              90%         n/a         99.4%       99.4%       99.4%
branch coverage                            90%         n/a         98.9%       98.9%       98.9%
bench time, all runs                       40 s        25.8 s      28.4 s      29.4 s      35.7 s
=========================================  ==========  ==========  ==========  ==========  ==========

The last column is the whole sign-off of the frozen build, after the RTL
change of run r08. In its control draw the sign-off command proved mutant
101 equivalent, as section 5.3 argues, and drew another in its place, and
all 20 were caught.
Mutants 9 and 17 survived as before. The column of run r18 judges the bench
of release 1.2 (section 6.4) on the frozen RTL with ``--only`` for the
bench's checks, on a shared machine; the ECO build, with the same RTL and
bench, gave the same counts.

4 Survivors and added tests
===========================

The five mutants that survived the earlier bench are listed below. A mutant
that no input sequence can tell from the design stays counted as a survivor,
and its argument is given in section 5.

======  ==========================  ==============================  =======================
Mutant  Place                       Change                          Outcome
======  ==========================  ==============================  =======================
9       ``acq_fft_power``, line 52  bit 29 of a lane 3 square       equivalent (5.1)
                                    stuck at 0
17      ``siskin_acq``, line 364    enable of ``u_spec_u0`` stuck   equivalent (5.2)
                                    at 1
24      ``acq_corr``, line 164      end of the replica window       caught by detect 1
                                    moved from cycle 1,042 to
                                    1,170
99      ``acq_capture``, line 187   the unit's reset copy stuck     caught by review, on the
                                    at 1                            mended RTL by its reset
                                                                    pulses (6.4)
101     ``acq_fft``, line 204       reset and abort no longer hold  equivalent (5.3)
                                    the command register
======  ==========================  ==============================  =======================

4.1 Correlator replica window
-----------------------------

Mutant 24 keeps the correlator's replica running until the unit stops, seven
cycles past the last chunk. When the replica reaches a new code word in the
last of those cycles, the request for the next word is left in the unit's
code request register, which stops with the unit's clock gate. That address
is then ORed into every code memory request until the next CORRELATE, so the
next REPLICA phase reads wrong chips. This happens for about one coarse delay
in 16, and for none of the other cases.

The case ``code_word_edge`` has a coarse delay of 152, at which the held
address is word 63 of slot 0. The first detect run acquires it from a capture
and then again with reuse after a CODE_LOAD, and both RESULTs must equal the
model's. The mutant passes the first and fails the second (refined delay
15,746 instead of 608).

4.2 Overflow flag after a core reset
------------------------------------

Mutant 99 holds the capture unit's reset copy high, so a core reset no longer
clears the sample overflow flag, which then stays set until the next capture
starts. The review run now follows its overflow capture with a core reset, a
CODE_LOAD and CONFIG, and a START and ABORT in consecutive cycles. That
acquisition takes no byte, so its RESULT must carry the aborted flag alone
(*Siskin-ACQ interface*, section 3.2). The mutant also sets the overflow flag.

5 Equivalent mutants
====================

5.1 Power square bit
--------------------

In ``acq_fft_power`` the constant LARGEST_PART is 23,170, the largest part
whose square is below 2\ :sup:`29` (23,170\ :sup:`2` = 536,848,900 and
23,171\ :sup:`2` = 536,895,241). The register ``part_over`` is loaded in the
same cycle as the squares and is set whenever either 18-bit part exceeds
23,170 in magnitude. While it is clear, the 16-bit part equals the 18-bit one,
its square is below 2\ :sup:`29`, and bit 29 is 0 in the design as well.
While it is set, the next stage sets ``over``, and the clamp stage outputs
0xFFFF with ``clamped`` high whatever the square held. Bit 29 of the square
therefore reaches neither ``power`` nor ``clamped`` in any cycle, from the
all-zero start or after the first clock from any other.

5.2 Upper sideband bank enable
------------------------------

Both units that write ``u_spec_u0`` raise its enable whenever they raise its
write enable, so mutant 17 makes no write that the design does not, and the
memory contents are the same in every cycle. The only change is a read in
every cycle without a request, which loads the bank's read register where the
design keeps the last word read.

That register feeds only the FFT engine's input capture, through the upper
band's source select, which is set only in stage 0 of the upper forward
transform and of each upper inverse transform. In those stages the engine
decides a read of both banks in stage cycle *c* and captures the read
register in cycle *c* + 4, when it holds the data of that read in both
designs. Reads are decided in stage cycles 0 to 1,023, so the captures
without a matching read are those in stage cycles 0 to 3 and from 1,028 on.
None of them is used. The lanes of group *g* run in stage cycles 8\ *g* + 6
to 8\ *g* + 13 and take their points from the captures in cycles 8\ *g* + 4
and 8\ *g* + 5 (wide strides, half 0), 8\ *g* + 8 and 8\ *g* + 9 (half 1), or
8\ *g* + 5 and 8\ *g* + 9 (strides 4 and 1), and each capture is replaced
only after its last use. This is the kind of mutant that the mutation check
sets aside for kit memories when its analysis finishes in time.

5.3 Engine command register
---------------------------

Mutant 101 removes reset and abort from the load condition of ``command``
alone. The register then also loads ``cmd`` in a cycle in which the state is
IDLE, ``start`` is high and a reset or abort keeps the state in IDLE. In
every other cycle both designs load it alike, and neither loads it outside
IDLE. The register is read only in the RUN and TAIL branches of the sequencer
(the ``done`` and ``peak_bin_end`` conditions and the stage settings). The
state enters RUN only from IDLE with ``start`` and with neither reset nor
abort, in a cycle in which both designs load ``command`` from ``cmd``, and
neither changes it again before the state returns to IDLE. Every read
therefore sees the same value in both designs, and no output differs.

6 Early ABORT and the functional ECO
====================================

6.1 The fault
-------------

Without a core reset, the frozen RTL reports the overflow flag of the
previous capture in the RESULT of an acquisition that is aborted before its
capture has cleared the flag (flags 0x0A where *Siskin-ACQ interface*,
section 3.2, gives 0x02). The capture unit cleared the flag only when the
new capture started, two cycles after the START, or later when the START
waited in FLUSH for the previous capture's arming round trip, and never when
the ABORT came first. The sign-off bench of the frozen build has no run for
it, because every run there must pass on the frozen RTL, and the review run
checks an ABORT five cycles after START instead. The fault stays open in
the frozen build and the kit release 1.1 ECO build. The functional ECO
mends it: the capture unit clears the flag while a START waits in FLUSH, and
the sampled and reported flag read 0 in the two cycles before the clear
shows (specification, section 14.1).

6.2 Early ABORT run
-------------------

The run ``test=early_abort,case=single_bin`` belongs to the bench of the
functional ECO build. Its test is part of the bench's sources, and
``make eco2-sources`` adds its entry to the runs of the mended RTL's copy
only, since the frozen RTL fails it. It aborts an acquisition at every cycle offset after
its START, each once after a capture that overflowed (bytes every 0.5 ns,
its own RESULT checked for flags 0x0A) and once after a capture that did
not (flags 0x02). The table below gives the three ways the START meets the
flag. Offset 0 is the ABORT's beat in the cycle after the START's. The
arming round trip ends by cycle 53 after the START at the 15.258 ns
front-end clock, and a START in FLUSH waits up to 53 cycles more, so the
offsets run four cycles past each bound.

==========================  ==========  =========================================
START                       Offsets     Previous capture
==========================  ==========  =========================================
straight to CAPTURE         0 to 57     aborted and flushed long before
waiting in FLUSH            0 to 110    aborted just before, arming not finished
waiting in FLUSH, ABORT     1 to 110    aborted just before, arming not finished
behind a STATUS
==========================  ==========  =========================================

In the third way a STATUS request goes in the cycle before the ABORT, and
``m_axis_tready`` stays low from before the START until eight cycles after
the ABORT. The STATUS answer then holds the output register when the ABORT
is parsed, so the RESULT waits in the response queue, and its header is
formed only after the sequencer is back in IDLE, from the flag registers
alone. The run checks that no response leaves while the ready is low, and
then takes the STATUS answer, the RESULT and the ACK in that order.

The aborted acquisition receives bytes only from the eighth front-end edge
on, slower than the core reads them, so it takes no byte and cannot
overflow. Every RESULT is compared in full with section 3.2 of the
interface. The run makes 558 ABORTs in 164,832 cycles and takes under two
seconds. A flag miss is printed for every offset rather than stopping after
25 errors.

``make early-abort`` runs it on the frozen RTL, where it must fail on flag
misses alone, and on the mended RTL, where it must pass. On the frozen RTL
it gives 71 misses, each after a capture with overflow: offsets 0 and 1 of
the START straight to CAPTURE, offsets 0 to 35 of the START in FLUSH, and
offsets 1 to 33 of the ABORT behind a STATUS. In the last way the flush
ended by offset 34, and a header formed after the capture has started reads
the cleared flag. Its first and last lines of each way are below.

::

    BENCH FAIL cycle 313: offset 0, START straight to CAPTURE after a capture with overflow: RESULT flags 0a, expected 02
    BENCH FAIL cycle 1071: offset 1, START straight to CAPTURE after a capture with overflow: RESULT flags 0a, expected 02
    BENCH FAIL cycle 44113: offset 0, START waiting in FLUSH after a capture with overflow: RESULT flags 0a, expected 02
    BENCH FAIL cycle 63274: offset 35, START waiting in FLUSH after a capture with overflow: RESULT flags 0a, expected 02
    BENCH FAIL cycle 104780: offset 1, START waiting in FLUSH, ABORT behind a STATUS after a capture with overflow: RESULT flags 0a, expected 02
    BENCH FAIL cycle 122298: offset 33, START waiting in FLUSH, ABORT behind a STATUS after a capture with overflow: RESULT flags 0a, expected 02
    cycle 164832: 558 early ABORTs, 71 flag misses
    BENCH FAIL: 71 errors

Every case after a capture without overflow passes on the frozen RTL. The
other eleven runs are unchanged, and their logs on the patched bench equal
those of the frozen bench apart from the simulator's timing lines.

6.3 Bench figures of the mended RTL
-----------------------------------

The table below gives the function checks of the sign-off command on the
mended RTL and its twelve runs. Run r15 is the whole sign-off of release
1.1, with the bench time of ``make eco2-bench`` in the same checkout. Run
r18 judged the bench of release 1.2, with the reset-pulse cases of section
6.4, with ``--only`` for the bench's checks, while other runs shared the
machine, and its bench time is the sign-off command's sum of the runs'
simulation times.

=========================================  ==========  ==============  ==============
Figure                                     Bar         Run r15         Run r18
=========================================  ==========  ==============  ==============
mutants caught, drawn over all modules     26 of 30    28              28
mutants caught, control logic              14 of 20    18              19
line coverage                              90%         99.4%           99.4%
branch coverage                            90%         98.9%           98.9%
bench time, all runs                       40 s        35.1 s          39.0 s
=========================================  ==========  ==============  ==============

Mutant 99, the capture unit's reset copy stuck at 1, survived on the
mended RTL in run r15 and is caught by the review run in run r18. The one
control survivor of run r18 is mutant 101, which the sign-off command
proved equivalent on the frozen RTL and left undecided here (section 5.3).
Mutants 9 and 17 survive as in the frozen RTL. On a quiet machine the
twelve runs took 27.9 s together (``python3 scripts/run_bench.py`` with the
mended RTL's design description, run r18, section 3). The sign-off command
sets no bar on this time, but gate-level runs and mutants repeat it.

Before run r18 the argument below stood for mutant 99. The only capture
state that outlives a core reset under the mutant is the overflow flag,
which the review run used to catch. The mended RTL clears that flag on
every START without reuse, and a START with reuse is refused after a core
reset, since the reset drops the snapshot. The other registers under that
reset copy are also cleared by the FIFO's read-side reset or loaded again
before the first request can be parsed. The sign-off command's own
analysis did not decide the mutant within its time.

A probe on a copy of the mended RTL found one case that this argument
misses. A core reset pulse that falls and rises between
the edge that takes a START and the next edge, with ``fe_rst_n`` high, is
allowed by the interface (section 6, a reset pulse of any length). The
sequencer's reset copy misses the pulse, so its capture start is still
registered at the next edge, while the asynchronous reset of the FIFO's
read side is already released again. The mended RTL holds the capture unit
in reset at the edge after that, through its reset copy. The mutant arms a
capture that no acquisition owns, and nothing clears it. The next START then
waits in FLUSH while that capture takes the first 8,192 bytes, and its
RESULT comes more than 172,000 cycles after the START:

::

    BENCH FAIL cycle 526562: pulse 0 cycles after the START's edge, no bytes, next capture: no response within 172428 cycles

On the mended RTL the same case returns its RESULT after 170,101 cycles and
passes. Pulses of 0.10 and 0.40 ns kill the mutant. Pulses that contain the
next edge (0.42 and 0.80 ns), and pulses one or two cycles later, do not.
The review run now holds these cases (section 6.4). The sign-off of the
functional ECO build and release 1.1 were run on the bench before them, and
release 1.2 (run r19) judged all three builds with them.

The same probe showed a weakness of the bench. Its port monitor sampled
``rst_n`` only at rising edges of ``clk``, so it missed a pulse between two
edges and then reported ``s_axis_tready`` low for four cycles with no
response offered, although that lies inside the reset window of the
interface (section 6). Section 6.4 gives the mended monitor.

The sign-off's own fault that takes the capture unit's clear out of the
mended RTL was not caught in run r14, whose early-ABORT run formed every
RESULT header in the ABORT's cycle, where the sampled and reported flag are
masked. The clear matters when the header is formed after the sequencer is
back in IDLE. The ports allow that: the block lowers ``s_axis_tready`` only
from the cycle after a response enters the output register, so a request
taken in the cycle before the ABORT leaves its answer in that register when
the ABORT is parsed, and with ``m_axis_tready`` low the RESULT waits in the
queue. The third way of the run does exactly this, and the mended RTL
without the clear fails it with 33 flag misses, offsets 1 to 33 of the
ABORT behind a STATUS, and no other line (a copy of the project with the
fault's edit, run by hand before run r15). The clear is therefore needed,
and the fault check of run r15 catches it.

6.4 Core reset pulses between clock edges
-----------------------------------------

Before these cases no run placed a core reset pulse between two rising
edges of ``clk``. The shortest core pulse was the 5 ns one of the reset
run, which spans five edges. The review run now ends with such pulses.
Each falls 0.06 ns after a falling edge of ``clk``, with ``fe_rst_n`` held
high, and the bench fails a pulse that does not miss or contain the next
rising edge as intended.

The first group places the pulse right after the edge that takes a START
without reuse, in cycle *t*\ :sub:`s` + 1 or later, at the widths below.
Every placement runs twice, once with bytes offered every 1.5 ns through
the pulse and once with no bytes.

==========  ==========================  ===============================
Width       Cycle                       Next rising edge
==========  ==========================  ===============================
0.10 ns     *t*\ :sub:`s` + 1           missed
0.40 ns     *t*\ :sub:`s` + 1           missed
0.42 ns     *t*\ :sub:`s` + 1           contained
0.80 ns     *t*\ :sub:`s` + 1           contained
0.30 ns     *t*\ :sub:`s` + 2           missed
0.30 ns     *t*\ :sub:`s` + 3           missed
==========  ==========================  ===============================

After each pulse no response may follow for 200 cycles, and STATUS must
report the reset state (idle, no snapshot, both slots empty, default
configuration). The bench then loads the code and configuration again and
starts a capture with bytes every 1.5 ns, whose RESULT is compared with
the model's in full.

The second group puts one pulse between two edges into each phase of
another acquisition. STATUS confirms the phase just before the pulse, and
after it the block must stay quiet and report the reset state. From FILTER
on, the acquisition is a START with reuse of the snapshot just captured.
The table below gives where each pulse falls, give or take the few cycles
of that STATUS. Each pulse follows one of the first eight START cases, so
the next acquisition to finish after it is the capture of the following
START case, which is checked against the model.

====================  ========================================================
Phase                 Pulse
====================  ========================================================
CAPTURE, FLUSH        START waiting for the arming round trip of a capture
                      aborted just before, with ``fe_clk`` at 15.258 ns, at
                      most 34 cycles after the ABORT
CAPTURE, arming       the START cases of the first group
CAPTURE, bytes        after 300 bytes of a capture at 1.5 ns
FILTER                T\ :sub:`F` / 2 after FILTER begins
REPLICA               T\ :sub:`F` + T\ :sub:`R` / 2 after FILTER begins
FORWARD               T\ :sub:`F` + T\ :sub:`R` + T\ :sub:`S` / 2 after FILTER
                      begins
SEARCH                preparation + T\ :sub:`B` / 2 after FILTER begins
CORRELATE             T\ :sub:`L` / 2 after CORRELATE begins
RESULT leaving        an aborted RESULT held by ``m_axis_tready`` after two
                      of its five beats
IDLE                  STATUS offered at the first, second or third falling
                      edge after the pulse, which must be taken in cycle 4
                      to 6 after ``rst_n`` rose and report the reset state
====================  ========================================================

The port monitor now counts falls of ``rst_n`` and ``fe_rst_n`` as events,
so it sees a pulse of any length. It checks 0.02 ns after every fall of
``rst_n`` that ``s_axis_tready`` and ``m_axis_tvalid`` are low. The first
rising edge after a pulse that fell and rose since the previous edge is
taken as cycle 1 after ``rst_n`` rose. The reset window of the interface
(low in cycles 1 to 3, high by cycle 6) then applies to it, and the
packets in flight are ended there. The monitor also fails a RESULT with
the capture error flag when ``fe_rst_n`` has not fallen since the previous
RESULT. With the earlier monitor the new cases fail on 23 lines on the
mended RTL. Four come from the RESULT cut by a pulse, which that monitor
did not see, and 19 are of the kind below, each inside the reset window:

::

    BENCH FAIL cycle 879289: s_axis_tready low for 4 cycles with no response offered

``make monitor-fault`` shows the monitor failing on its own. It applies
``tests/monitor/tready_reset.patch`` to a copy of the frozen RTL, which
drops the asynchronous clear of ``s_axis_tready``, so that the output stays
high through the pulse until the sequencer's reset copy clears it. The
target passes only if the review run fails and its first fault line is the
monitor's. Its output includes the lines below.

::

    BENCH FAIL cycle 45748: s_axis_tready is 1 during core reset, 0.02 ns after rst_n fell
    BENCH FAIL cycle 879285: s_axis_tready is 1 during core reset, 0.02 ns after rst_n fell

The first line is the long reset after the overflow capture, and the
second the first pulse between two edges.

With mutant 99 swapped into the mended RTL (``--swap`` of
``scripts/run_bench.py``), the review run fails on the 0.10 and 0.40 ns
START cases, with and without bytes, and on nothing before them. The first
lines are:

::

    BENCH FAIL cycle 932328: 0.10 ns pulse in cycle t_s + 1, no bytes, next capture: no response within 52676 cycles
    BENCH FAIL cycle 932328: 0.10 ns pulse in cycle t_s + 1, no bytes, next capture: expected RESULT, got 0000000000000000 (0 beats)

The following lines, 14 errors in all, are the same for the other three
cases or follow from the capture that never finished. The frozen RTL
(eleven runs) and the mended RTL (twelve runs) pass the whole bench, and
every log other than the review run's is unchanged. The review run's log
gains 34 lines at its end and is otherwise unchanged.

The table below gives the cost. Cycles are read from the review run's log.
Times are the simulator's wall time on a shared machine, from
``python3 scripts/run_bench.py``, with ``--design
build/eco2/src/design.json`` for the mended RTL, and from repeated runs of
the same bench builds. Each range is the lowest and highest of several
runs.

=========================================  ==================  ==================
Figure                                     Before              After
=========================================  ==================  ==================
review run, cycles                         879,300             1,569,800
review run, time                           5.0 to 9.2 s        9.1 to 15.1 s
mended RTL, twelve runs                    22.0 to 28.8 s      26.2 to 38.1 s
frozen RTL, eleven runs                    20.7 to 27.2 s      25.8 to 37.5 s
=========================================  ==================  ==================

Each START case costs about 50,800 cycles, almost all of it in its
capture and one-bin search, and the pulses into phases add 81,000 cycles,
most of them in reaching SEARCH and CORRELATE. Measured back to back on
the quietest runs, the review run grew from 5.0 to 9.1 s.

6.5 Known weaknesses of the bench
---------------------------------

The points below were found while the reset-pulse cases were written, and
are left as they are, since changing them would change the logs of runs
that release 1.2 judges.

* In the reset run, the case "R3 short core reset in mid-capture" waits
  for the 300th byte with ``bus.fe_index``, which still holds the count of
  the capture before it. The wait therefore ends at once, and its 5 ns core
  reset falls while the capture is still arming instead of while bytes are
  taken. A short core reset while bytes are taken is covered by the review
  run's pulse after 300 bytes (section 6.4), at 1.5 ns bytes and a 0.30 ns
  pulse, not at the front end's own rate.
* The phase pulses of section 6.4 are each checked by a quiet output and
  STATUS in the reset state. The next acquisition checked against the model
  after each is the capture of the following START case, whose own START
  is cut by a pulse first, not an acquisition of its own.
* The port monitor reads both handshake outputs 0.02 ns after ``rst_n``
  falls. The netlists are simulated without delays, so this tests the
  asynchronous clear, not its delay.
* The derived timing of section 1 is run only against the released sizes.
  Other pairs are judged by the table of ``make test-bench-params`` and by
  the two-lane bench failing on the released RTL.

7 Revision B
============

Revision B carries the mended RTL of the functional ECO and three further
mends of the sequencer and the capture unit. Its bench is the shared bench
built with the define ``ACQ_REVB``, and it adds the early-ABORT run to the
eleven runs of the frozen build. Without the define the bench is unchanged,
and the logs of the frozen and ECO builds equal those of release 1.2 line
for line. With it, three runs check the behaviour that revision B changes.
The mended ECO build carries the same RTL and bench (specification,
section 16), so every case of this section holds for it as written for
revision B, and ``make eco3-mends`` runs the early-ABORT run on its copy of
the sources.

7.1 Front-end reset against START
---------------------------------

Revision B arms a capture only once the front end's FIFO write side has
left its reset, so a START whose transfer finds ``fe_rst_n`` low, or whose
front-end reset fell before it was parsed, waits in FLUSH and is captured as
usual. A front-end reset that falls in cycle *t*\ :sub:`s` + 1 or later
meets the armed capture and ends it with a capture error. The review run
checks both sides of that boundary, each fall or rise placed in its cycle
and checked there.

==============================================================  ================
Case                                                            Outcome
==============================================================  ================
5 ns pulse falling in *t*\ :sub:`s` + 1                         capture error
5 ns pulse falling in *t*\ :sub:`s` + 2                         capture error
``fe_rst_n`` low at the START, rising in *t*\ :sub:`s` + 2      captured, model
``fe_rst_n`` low at the START, rising in *t*\ :sub:`s` + 1      captured, model
5 ns pulse falling in *t*\ :sub:`s`, as the START transfers     captured, model
==============================================================  ================

The random run pulses ``fe_rst_n`` on a running acquisition only from the
eighth ``fe_clk`` edge after its START, the arming deadline of *Siskin-ACQ
interface*, section 2. An earlier pulse can meet a START that still waits
for the front end, which revision B then captures after the reset instead
of ending it with a capture error. The stimulus is otherwise that of the
released bench, but the waits shift the random stream, so the run's
requests differ from those of the released builds.

7.2 Requests behind two responses
---------------------------------

The released RTL held a request beat that transferred in a cycle in which
two responses became ready until the second had left the response queue,
and judged it then. A START behind an ABORT that stopped an acquisition was
served late, as was a CONFIG or CODE_LOAD. Revision B parses every beat in
the cycle after it transfers, so such a request meets the owed RESULT and is
refused BUSY (*Siskin-ACQ interface*, section 5). The early-ABORT run places
each request in the cycle after the one ahead of it and checks that cycle.

===================================================  ==================================
Case                                                 Responses
===================================================  ==================================
START with reuse behind an ABORT in SEARCH           aborted RESULT, ACK, ERROR BUSY
START with reuse behind a STATUS parsed in the       RESULT (model, section 4.1 timing),
cycle in which the acquisition ends                  STATUS, ERROR BUSY
CONFIG behind an ABORT in FILTER                     aborted RESULT, ACK, ERROR BUSY,
                                                     configuration unchanged
START behind an ABORT in CAPTURE, ``m_axis_tready``  aborted RESULT, ACK, ERROR BUSY
low from the cycle before the ABORT for 200 cycles
===================================================  ==================================

Each case must then stay quiet for 200 cycles, and an ABORT after it must
get its ACK alone. The acquisition in the second case is the START that
follows the first, which must show the timing of *Siskin-ACQ interface*,
section 4.1, to the cycle.

7.3 START after a short front-end reset
---------------------------------------

In the released RTL a START that followed a short ``fe_rst_n`` pulse while
idle could arm its capture while the FIFO write side was still in reset,
which lengthened the arming round trip of an ABORT behind it. The next
START then missed the arming deadline, and its snapshot began two bytes
late. The early-ABORT run makes a 0.5 ns pulse with no ``fe_clk`` edge inside
in cycle *p*, a START in *p* + 2, an ABORT, and the next START in the cycle
after the ABORT's ACK, with ``fe_clk`` at 15.258 ns and bytes from its
eighth edge on. Its RESULT must equal the model's. The pulse falls 0.2 ns
after the first ``clk`` edge that follows the given time after an ``fe_clk``
edge, and the table below gives the four placements.

==========  ==========  ==========================================
Pulse       ABORT       RTL of the ECO build
==========  ==========  ==========================================
1.0 ns      *p* + 17    fails, RESULT beats 1, 2 and 4
5.0 ns      *p* + 12    fails, RESULT beats 1, 2 and 4
9.0 ns      *p* + 17    fails, RESULT beats 1, 2 and 4
13.0 ns     *p* + 22    fails, RESULT beats 1, 2 and 4
==========  ==========  ==========================================

7.4 Front-end reset split across the capture registers
------------------------------------------------------

The released capture unit took the asynchronous fall of its read-side FIFO
reset into several registers directly. If the fall comes just before a
``clk`` edge and only some of them take it, the capture ends without a
capture error and the acquisition stays in CAPTURE for good. Revision B
takes that reset through one register, ``read_run_q``. The port bench cannot
reach inside the block, so the top ``tests/fe_reset_split/tb_fe_reset_split.sv``
starts a capture with a byte on every ``fe_clk`` edge, lets ``fe_rst_n`` fall
20 ps before a ``clk`` edge after 300 bytes, and holds one register at its
old value across that edge. It expects one capture-error RESULT within 16
cycles and STATUS phase 0 after 400 quiet cycles.

==================  ==============  ==========================================
RTL                 Register held   Outcome
==================  ==============  ==========================================
ECO                 none            capture error 2 cycles after the fall
ECO                 ``error_q``     no response within 16 cycles, STATUS
                                    phase 1
revision B          ``error_q``     capture error 3 cycles after the fall
revision B          ``read_run_q``  capture error 4 cycles after the fall
==================  ==============  ==========================================

The same top runs on a flat netlist (``make eco3-split-synth``,
``eco3-split-netlist``). Each register is found by its name, or through the
synthesis register table where synthesis named the flip-flop after the port
it drives (``error_q`` is ``u_capture.error``). The byte count is read from
the QN outputs of the ``byte_count_q`` flip-flops. For the edge at which the
RTL run forces the register, the cell's own copy of its data input is forced
to its state and released again, so the flip-flop keeps its old value for
that edge. The D pin itself is not forced, because the simulator merges it
with its net and the force would reach every other load. The runs have no
delays, so the 20 ps split is emulated and not timed. Each netlist gives the
cycles of its RTL, as the table below shows.

=============================  ==============  ===============================
Netlist                        Register held   Outcome
=============================  ==============  ===============================
functional ECO, synthesized    none            capture error 2 cycles after
                                               the fall
functional ECO, synthesized    ``error_q``     no response within 16 cycles,
and routed                                     STATUS phase 1
mended ECO, synthesized and    ``error_q``     capture error 3 cycles after
routed                                         the fall
mended ECO, synthesized and    ``read_run_q``  capture error 4 cycles after
routed                                         the fall
=============================  ==============  ===============================

7.5 Each mend shown failing
---------------------------

``make revb-mends`` runs the early-ABORT run with the revision B bench on
the RTL of the ECO build, which must fail on the eight cases of sections 7.2
and 7.3 and no other line, and then on revision B, which must pass. The ECO
RTL gives 20 lines, the first and last of which are below.

::

    BENCH FAIL cycle 245761: START with reuse right behind an ABORT in SEARCH: no response within 64 cycles
    BENCH FAIL cycle 488072: START after a 0.5 ns fe_rst_n pulse while idle, 13.0 ns after fe_clk, ABORT at p + 22: RESULT beat 4 is 00000000045724a8, expected 0000000004509728
    BENCH FAIL: 20 errors

``make revb-unmended`` takes one mend out of a copy of revision B with the
edits of the sign-off's fault entries, and each copy must fail the run on
its own cases alone. Without the sequencer's mend the run fails the four
cases of section 7.2 on 8 lines. Without the arming mend (the write side's
reset alone on the arm synchronizer, ``write_ready`` in the flush condition
and ``read_run_q`` on the flush output) it fails the four cases of section
7.3 on 12 lines. Of those three edits alone, the first fails the 13.0 ns
case and the second the 1.0 and 5.0 ns cases. The third alone passes the
early-ABORT run and fails the review run's pulse in *t*\ :sub:`s` with a
capture error. ``make fe-reset-split`` runs the four cases of section 7.4.

7.6 Arming of revision B
------------------------

The table below gives the cycle in which the capture unit's start is high,
counted from *t*\ :sub:`s`, measured with ``clk`` at 943 ps and ``fe_clk``
at 15.258 ns on a copy of the bench that reads the RTL, over the phases and
offsets given.

==================================================  ==========  ==========
START                                               Measured    Bound
==================================================  ==========  ==========
idle, long after any reset                          2           2
at once after the ACK of an ABORT of an armed       31 to 94    97
capture, ABORT 0 to 120 cycles after its START
after a 0.5 or 5 ns ``fe_rst_n`` pulse, 0 to 60     2 to 36     37
cycles later
after the 0.5 ns pulse, START and ABORT of          2 to 90     97
section 7.3, ABORT in *p* + 3 to *p* + 40
at once after a capture-error RESULT, 5 ns pulse    18 to 33    37
after a core reset, CODE_LOAD and CONFIG            2           2
==================================================  ==========  ==========

The bounds follow from the crossings. With *c* = ceil(3 x 15.258 / 0.943)
= 49 cycles for a level to reach the front end, be acknowledged and come
back, the arm level of a START in cycle *s* rises at the edge that closes
*s* + 2, falls at most *c* + 2 cycles later, once acknowledged, and the
next capture's start follows at most *c* + 4 cycles after that, in cycle
*s* + 2\ *c* + 8. An ABORT in *s* + 1 is answered by five RESULT beats and
the ACK, so the next START transfers in *s* + 9 at the earliest and arms
at most 2\ *c* - 1 = 97 cycles after its own *t*\ :sub:`s`. After a front-end reset the write side
leaves it on the second ``fe_clk`` edge after ``fe_rst_n`` rises, and
``write_ready``, the flush register and the start register add four
cycles, so the capture arms at most ceil(2 x 15.258 / 0.943) + 4 = 37
cycles after the later of *t*\ :sub:`s` and the rise. A START whose
transfer finds ``fe_rst_n`` low therefore waits for as long as the reset
lasts. The eighth-edge deadline of *Siskin-ACQ interface*, section 2, needs
the arm level up before the seventh ``fe_clk`` edge, which holds for any
phase while the capture arms by 6 x 15.258 / 0.943 = 97.08 cycles after
*t*\ :sub:`s`.

For a START whose arming waits for a front-end reset, let *e*\ :sub:`k` be
the *k*-th ``fe_clk`` edge after ``fe_rst_n`` rises, *T* the ``clk`` period
and *T*\ :sub:`fe` the ``fe_clk`` period. The byte offered on *e*\ :sub:`5`
is written when the arm level is up before *e*\ :sub:`4`, since the arm
synchronizer's first stage then takes it on *e*\ :sub:`4` and its second
stage is high from *e*\ :sub:`5`. The write side leaves its reset on
*e*\ :sub:`2`. The ``write_ready`` synchronizer leaves its own reset with
``read_run_q`` on the third ``clk`` edge after the rise, and takes the
write side's released reset on the first ``clk`` edge after both. The arm
level rises four ``clk`` edges after that one, through the second
synchronizer stage, the flush register, the start register and the arm
register. It is therefore up no later than *e*\ :sub:`2` + 5\ *T* and no
later than 8\ *T* after the rise. As *e*\ :sub:`4` comes
2\ *T*\ :sub:`fe` after *e*\ :sub:`2` and more than 3\ *T*\ :sub:`fe`
after the rise, the deadline holds when 2\ *T*\ :sub:`fe` > 5\ *T* and
3\ *T*\ :sub:`fe` > 8\ *T*. Both hold, each with at least one ``clk``
period to spare, while *T*\ :sub:`fe` is at least 3\ *T*, the limit that
section 2 of the interface gives with the deadline of the fifth edge. At
the rated clocks *T*\ :sub:`fe` is 16.2\ *T*.

A front-end reset that falls in cycle *n* during a capture gives the
capture-error RESULT header in cycle *n* + 3 (54 falls at 18 offsets in the
cycle), one cycle later than the released RTL because of ``read_run_q``.
A capture counts as in progress for a reset that falls up to 16.2 to 16.9
ns after the ``fe_clk`` edge that offers its 8,192nd byte (six phases,
found by bisection to 15 ps). The byte is written on the next ``fe_clk``
edge and crosses in two ``clk`` edges, so the bound is 15.258 + 2 x 0.943
= 17.14 ns.

7.7 Bench figures of revision B
-------------------------------

The table below gives the runs' times from one ``python3
scripts/run_bench.py`` of each build on a shared machine, with the
release 1.2 bench and with the revision B changes.

=========================================  ==========  ==========  ==========
Run                                        Frozen      ECO         Revision B
=========================================  ==========  ==========  ==========
workload                                   1.5 s       1.1 s       1.3 s
detect 1                                   1.7 s       1.8 s       2.0 s
detect 2                                   2.3 s       2.1 s       2.8 s
detect 3                                   2.2 s       2.5 s       2.6 s
errors                                     0.6 s       0.6 s       0.3 s
backpressure                               0.3 s       0.6 s       0.3 s
reset                                      1.2 s       1.5 s       0.8 s
overrun                                    2.0 s       2.3 s       2.0 s
random 1                                   0.5 s       0.4 s       0.3 s
random 2                                   0.3 s       0.4 s       0.3 s
review                                     6.8 s       8.3 s       7.3 s
early_abort                                n/a         0.8 s       2.1 s
all runs                                   19.5 s      22.4 s      22.2 s
=========================================  ==========  ==========  ==========

Times on this machine vary by a third between repeated runs of the same
bench (the frozen build's review run took 9.0 s and 6.8 s). The cycle
counts are exact. The review run grows from 1,569,791 to 1,671,453 cycles
with the two captures of section 7.1, and the early-ABORT run from 164,832
to 487,856 cycles, most of them in the five captures and one-bin searches
of sections 7.2 and 7.3.

7.8 Known weaknesses
--------------------

The points below were found while the cases of revision B were written.

* Every START case that relies on the arming deadline must set the 15.258
  ns front-end clock itself. A checked capture leaves ``fe_clk`` at 1.5 ns,
  where eight edges are shorter than the synchronizers of a capture that
  waits for the front end, and a START case that follows it at that clock
  loses bytes on a correct design.
* The port bench sees the arming only through the model comparison of a
  capture whose bytes begin on the eighth ``fe_clk`` edge. The arming cycles
  of section 7.6 were measured on a copy of the bench that reads the RTL,
  and no run checks the margin of 3 cycles between the measured 94 and the
  limit of 97.08.
* The random run no longer pulses ``fe_rst_n`` while a START waits for the
  front end. That case is covered by the review run's pulse in
  *t*\ :sub:`s` alone, at one phase.
* The split-reset top holds one register at a time across one edge, 20 ps
  after the fall, with the capture in mid-snapshot. It does not hold the
  write pointer synchronizer, ``write_ready`` or the read pointer, which
  follow ``read_run_q`` in revision B, and it runs only on the RTL.
* The third edit of the arming mend alone is caught by the review run
  only, not by the early-ABORT run that ``make revb-unmended`` runs.
* Mutant 99 (``u_capture.rst_n_q`` stuck at 1), which the review run's
  reset pulses catch on the functional ECO build, survives on revision B
  (run r20). A core reset also clears the read side's FIFO reset, and
  ``read_run_q`` then ends any capture that the mutant leaves running and
  drops its arm level while the sequencer is still in its own reset, so
  no output may differ. This is an argument, not a proof, and no case
  kills it.
