.. ===========================================================================
.. design_review.rst : plan review findings and their coverage
.. ===========================================================================

=============================
Siskin-ACQ plan review
=============================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below was
shown with a failing case, and the plan was corrected before the RTL was
written. The last column names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A causal 16-tap sideband filter delays every output by 1.9 chips, so
       the correlator's nine delays miss the true peak and all 27 powers are
       noise.
     - serious
     - Filters are centred and their taps wrap around the snapshot. Output
       *m* is centred on raw sample 4\ *m*, and the correlator centres on
       four times the coarse delay.
     - bench run ``test=detect``: refined delay against the injected delay,
       including delays near both ends of the code period
   * - R2
     - Throughput and latency taken from the design's own counters pass when
       a counter starts one register late.
     - serious
     - Phase lengths are exact formulas. bin_lane_cycles comes from two
       acquisitions that differ only in bin count, and corr_latency_cycles
       from the observed result cycle. An assertion in ``acq_corr`` checks
       the 13-cycle bound.
     - bench run ``test=workload`` (FIGURE lines from port timing, result
       counters compared with them)
   * - R3
     - A core reset pulse shorter than one ``fe_clk`` period resets the read
       pointer but not the write pointer, and stale bytes start the next
       snapshot.
     - serious
     - Each side's FIFO reset synchronizer is cleared asynchronously by both
       raw resets and released on its own clock.
     - bench run ``test=review``: a core reset pulse between two ``clk``
       edges after 300 bytes of a capture, and pulses after a START with
       bytes arriving, each followed by a full capture checked against the
       model (test plan, section 6.4). The 5 ns pulse of run ``test=reset``
       meant for this case falls while the capture is still arming, because
       its wait for the 300th byte reads the count of the capture before
       (test plan, section 6.5).
   * - R4
     - Bytes that arrive after the 8,192nd byte stay in the FIFO and start
       the next snapshot.
     - serious
     - The front end returns its synchronized arm level. The core discards
       bytes until it is low and the FIFO is empty, and a start waits for
       that.
     - bench run ``test=overrun``: bytes on every ``fe_clk`` cycle past the
       end of a capture and through an abort, then a second capture checked
       against the model
   * - R5
     - After a core reset, or after a code load cut short, a start searches
       random or mixed code memory.
     - serious
     - A load clears its slot's valid flag at the header and sets it only
       after exactly 64 beats. A start on an invalid slot is refused with its
       own error kind and leaves capture unarmed.
     - bench run ``test=errors``: start after reset, short and long code
       loads, then a valid start
   * - R6
     - Unit clock gates close during reset, so flip-flops behind them keep
       unknown values.
     - serious
     - Each unit's registered reset is ORed into its clock gate's enable.
     - the four-state check of the project (``make four-state`` on the RTL
       and the synthesized netlist); the bench on the synthesized and the
       routed netlist from all ones and three random starts (sign-off
       gatesim, run r06)
   * - R7
     - Hold repair at the 2,467 macro input pins adds 5,000 to 12,000 cells
       that the cell plan left out.
     - serious
     - Hold and tree buffers are counted in the core size, LANES is set from
       the synthesis count, and the macro clock pins join the register tree
       after clock tree synthesis.
     - routed runs r05 to r07, which record the hold and tree buffers and
       the final instance count (specification, section 11.3)
   * - R8
     - The kit's fakeram model ORs writes and drives X after a cycle without
       an enabled read, so a read register that loads every cycle passes X.
     - minor
     - Wrappers instantiate the macro, read registers load only after an
       enabled read, and simulation uses an overwriting model.
     - every bench run on RTL, and on the synthesized and routed netlists
       (sign-off gatesim, run r06)
   * - R9
     - 27 correlators with powers and a 27-way maximum need about 12,000
       cells, not 8,000.
     - minor
     - The correlator is planned at 12,000 cells and the FFT engine at
       22,000.
     - first synthesis, cells per unit in the specification, section 12
       (the correlator measured 34,304 cells, so the finding stood)
   * - R10
     - The plan said the macros take three quarters of the area. They take
       35% of the core and 71% of the placed area.
     - minor
     - Text corrected.
     - none needed

2 Second review
===============

A second reading of the plan gave the four cases below. Each held for the
plan as written, and each was run as a directed test on the RTL as it stood.
The RTL already avoided R11 and R12, so no design change was made. R13 and
R14 were settled in *Siskin-ACQ interface*, sections 5 and 6.1, and in the
reference model. Where a test names a changed copy of the design, that copy
was built once to see the test fail and is not part of the project.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - An ABORT five cycles after START leaves a 4.7 ns arm pulse that one
       ``fe_clk`` edge samples. The drain ends before the synchronized pulse
       writes a byte, which then starts the next snapshot and shifts it by
       two samples. An ABORT in mid-capture does the same if the falling
       acknowledgement reaches the core a cycle before the last write
       pointer.
     - serious
     - None needed. The arm level falls only after the acknowledgement has
       been seen high, and the acknowledgement trails the synchronized arm
       level by one ``fe_clk`` edge. The plan's capture section now says so.
     - bench run ``test=review``: ABORT five cycles after START at five
       ``fe_clk`` phases and in mid-capture at three, each followed at once
       by a capture checked against the model. A copy with the old hand-over
       fails at phase 10, two quarter chips off. The mid-capture race needs
       two synchronizers that resolve a cycle apart, which RTL simulation
       never shows.
   * - R12
     - A 5 ns ``fe_rst_n`` pulse in mid-capture clears the read pointer at
       once and the write pointer only on a later ``fe_clk`` edge. The core
       reads stale bytes, and if the acknowledgement falls first, a waiting
       START takes 11 of them into its snapshot.
     - serious
     - None needed. The read side stays in reset until a synchronizer shows
       that the write side, which clears its pointer first, has left its own
       reset. The interface gives the cycle in which a START stops meeting
       a low ``fe_rst_n``.
     - bench run ``test=review``: pulses at two places between ``fe_clk``
       edges with the pointers away from 0, capture error, then a START
       while the write side is still in reset, checked against the model,
       and START with ``fe_rst_n`` rising one and two cycles later. A copy
       that clears the write pointer one edge late and does not wait for it
       fails both captures.
   * - R13
     - The reply to an ABORT was not defined, nor whether the RESULT of an
       acquisition that ends as the ABORT arrives can follow its ACK.
     - minor
     - Specified. Every ABORT gets one ACK with its own tag. A RESULT with the
       aborted flag precedes it only when the ABORT stopped an acquisition,
       which it does up to cycle *c*\ :sub:`0` + 1,047, and no response of
       the acquisition follows the ACK.
     - bench run ``test=review``: ABORT with tag 8 in each of seven cycles
       around the end of a tag-7 acquisition, one RESULT, the ACK, then no
       response for 200 cycles. A copy that also aborts in the last cycle
       fails. Model test ``test_abort_responses``.
   * - R14
     - A core reset in mid-packet leaves both streams without a packet
       boundary. A sender that is not reset sends the last CODE_LOAD data
       beat, which the parser takes as a header, and a RESULT cut after two
       beats has no ``tlast``.
     - minor
     - Integration rule: both stream partners return to a packet boundary
       whenever ``rst_n`` is asserted, and the first beat after it is a
       header. The testbench's driver and monitor keep it, and a port check
       fails any beat that breaks it.
     - bench run ``test=review``: ``rst_n`` after 63 of 64 data beats and
       after two RESULT beats, a header offered in the first cycle after
       each reset and answered. Every run checks the rule at the request
       port. Model test ``test_request_packets_after_reset``.

3 Changes after the review
==========================

The changes below alter the reviewed plan. They were reviewed together with
the ECO plan, and section 4 gives the findings.

==================================  ==============================================
Change                              Reason
==================================  ==============================================
RESULT header 13 cycles after the   the correlator's rotation needed its own
last snapshot read, not 12          pipeline stage to meet 943 ps (run r01)
96,794 synthesized cells, not       the correlator and the FFT engine measured
about 50,000, with LANES kept at 4  35,921 and 34,511 cells (specification,
                                    section 12)
Core of 582.228 x 146.88 um, not    sized from the measured synthesis area at
540 x 135 um                        50% utilization (specification,
                                    section 11.3)
Correlator squares as packed        the rtl check could not pair the rows that
words                               each reader joined differently (run r08)
Scan chains ordered again by        chains stitched before the tree crossed
clock leaf after the tree           leaves on 6,874 links and took 5,300 hold
                                    buffers (run r09)
Kit release 1.1 ECO on the frozen   the kit release after the freeze
layout (specification, section 13)
Functional ECO on spare gates of    the overflow flag of an early ABORT, open at
the kit release 1.1 build           release 1.0 (test plan, section 6)
(specification, section 14)
==================================  ==============================================

4 Review of the ECO plan
========================

The plan of the kit release 1.1 ECO (specification, section 13) and the
changes of section 3 were reviewed apart from their writing, against the
requirements and the specification alone. Each finding below was shown
with a worked case from the kit's Liberty, LEF and layer RC.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - The frozen table keeps the placement, which fails on any moved or
       removed start cell, while the plan allowed moves. Most ASAP7 size
       steps change the width (BUFx2 0.270 um, BUFx3 0.324 um), so a
       resized cell among locked neighbours must move.
     - serious
     - Start cells are swapped only within their footprint, repair removes
       no buffer, and new cells go into free sites with the rest locked.
       Moved and removed cells are 0 by construction (specification,
       section 13.2).
     - frozen check of the ECO's sign-off
   * - R16
     - An HB delay cell swapped for BUFx2 loses 4.5 to 33 ps at FF, so every
       padded hold path that holds one misses, and padding them again can
       use the whole budget.
     - serious
     - The frozen build bars the HB cells in synthesis and layout, and
       ``eco-before`` counts banned cells before the ECO. The plan states
       the delay and the move that such a swap would cost.
     - ``make eco-before`` and the own check ``banned-cells``
   * - R17
     - The sign-off command reports added, removed and moved cells apart, so
       a bound on each allows 12% in all. Fill removed and put back could
       count as cells too.
     - moderate
     - The goal bounds their sum. The frozen count leaves fill out, as its
       count of a trial ECO showed (113 cells added and 43 moved, with the
       fill taken out and put back).
     - goal ``eco_cells_changed`` of the ECO's sign-off
   * - R18
     - The budget and the layout figures came from run r07, which predates
       the frozen RTL and the scan order of run r09.
     - moderate
     - Budget and figures are taken again from the closing layout of the
       frozen build.
     - specification, section 13.4, and the goal's derivation in the ECO's configuration
   * - R19
     - A 200 um read-data net on M4 driven by an SLVT BUFx2 gains 22 ps at SS
       and has no wider cell of the same footprint, so swaps cannot mend it.
     - moderate
     - ``eco-before`` times every mode and corner and lists the ends that
       fail. Buffers in free sites stay allowed within the budget.
     - ``make eco-before`` and the ECO's sign-off
   * - R20
     - A clock leaf at 57 ps of slew at TT reaches 61 ps, over the 60 ps
       limit, with 4% more clock wire capacitance, and the frozen table
       keeps the clock tree.
     - moderate
     - The ECO's sign-off judges clock slew and skew at every corner. A
       clock fault that swaps cannot mend stands as an open item.
     - clocks check of the ECO's sign-off
   * - R21
     - The kit 1.1 table named only LVT, RVT and SLVT, while the kit also
       has SRAM-flavor and multi-bit flip-flop files.
     - minor
     - The specification states that the copies cover every Liberty file
       that the flow reads, and that those files are read by no step.
     - specification, section 13.2
   * - R22
     - Section 2 still spoke of a 540 um block.
     - minor
     - Text corrected to the 582 um core.
     - none needed
