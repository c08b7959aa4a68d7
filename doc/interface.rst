.. ===========================================================================
.. interface.rst : ports, packets and reset behaviour of Siskin-ACQ
.. ===========================================================================

=================================
Siskin-ACQ interface
=================================

Siskin-ACQ is controlled over one 64-bit AXI4-Stream input and returns its
answers over one 64-bit AXI4-Stream output. Samples arrive on a separate
front-end bus in their own clock domain. This document gives everything that
can be observed at the ports, so that a testbench can be written from it
alone. Processing and arithmetic are given in the specification
(*Siskin-ACQ specification*, sections 3 to 6).

1 Ports
=======

The block has the ports below. Every input of the core domain is sampled on
the rising edge of ``clk``, and every input of the front-end domain on the
rising edge of ``fe_clk``.

==================  =====  =====  ==========  ===================================
Port                Dir    Width  Clock       Function
==================  =====  =====  ==========  ===================================
``clk``             in     1      n/a         core clock, 1.06 GHz
``rst_n``           in     1      async       core reset, active low
``fe_clk``          in     1      n/a         front-end clock, 65.536 MHz
``fe_rst_n``        in     1      async       front-end reset, active low
``fe_data``         in     8      fe_clk      two samples, earlier in bits 3:0
``fe_valid``        in     1      fe_clk      ``fe_data`` holds a byte
``s_axis_tdata``    in     64     clk         request beat
``s_axis_tvalid``   in     1      clk         request beat valid
``s_axis_tlast``    in     1      clk         last beat of a request packet
``s_axis_tready``   out    1      clk         request beat accepted
``m_axis_tdata``    out    64     clk         response beat
``m_axis_tvalid``   out    1      clk         response beat valid
``m_axis_tlast``    out    1      clk         last beat of a response packet
``m_axis_tready``   in     1      clk         response beat taken
``scan_en``         in     1      static      scan shift enable
``test_mode``       in     1      static      reset and clock bypass for test
``scan_in``         in     16     shift       scan chain inputs
``scan_out``        out    16     shift       scan chain outputs
==================  =====  =====  ==========  ===================================

In functional use ``scan_en`` and ``test_mode`` are held low. ``scan_out`` is
driven low in the RTL and carries the chains only in the netlist after scan
stitching.

A beat transfers in a cycle in which both ``tvalid`` and ``tready`` are high.
``m_axis_tdata`` and ``m_axis_tlast`` hold their value while ``m_axis_tvalid``
is high and ``m_axis_tready`` is low, and ``m_axis_tvalid`` never falls
before its beat transfers, except on a core reset.

2 Samples
=========

Each ``fe_data`` byte carries two consecutive samples. The earlier sample is
in bits 3 to 0 and the later one in bits 7 to 4. A sample holds a 2-bit I and
a 2-bit Q value in sign and magnitude form.

=====  ===================  =====================================
Bit    Field                Value
=====  ===================  =====================================
0      I sign               0 positive, 1 negative
1      I magnitude          0 gives 1, 1 gives 3
2      Q sign               0 positive, 1 negative
3      Q magnitude          0 gives 1, 1 gives 3
=====  ===================  =====================================

A capture takes the first 8,192 bytes offered with ``fe_valid`` high once
capture is armed, which gives 16,384 samples (4 ms at 4.096 Msps). The unit
accepts a byte in every ``fe_clk`` cycle. Capture is armed in the front-end
domain no later than the eighth rising edge of ``fe_clk`` after the START
packet's last beat transfers, so a source that starts sending on that edge or
later loses no byte. For a START whose arming waits for a front-end reset
(section 5), the deadline is the later of that edge and the fifth rising
edge of ``fe_clk`` after ``fe_rst_n`` rises, while the ``fe_clk`` period is
at least three ``clk`` periods. Bytes offered while capture is not armed,
while either reset is asserted, or after the 8,192nd byte of the capture,
are dropped.
A byte offered on or before the first rising edge of ``fe_clk`` after that
transfer never enters the snapshot. This rule and the deadline of the eighth
edge also hold for a START that follows an ABORT or a front-end reset at once.

``fe_clk`` may stop between bytes. A capture and its arming wait for it, and
ABORT and ``fe_rst_n`` act while it is stopped. Capture loses no byte while the
``fe_clk`` period is at least the ``clk`` period. At the rated clocks the
ratio is 16.2, and the front end never finds more than two of the FIFO's
eight bytes in use.

3 Packets
=========

Every packet on either stream is a whole number of 64-bit beats, and its last
beat has ``tlast`` high. The first beat is the header, laid out as below. A
core reset ends the packets in flight on both streams, and the next beat on
either stream is a header (section 6.1).

==========  =====================================
Bits        Field
==========  =====================================
63:56       opcode
55:48       tag, returned in the response
47:0        fields of the opcode
==========  =====================================

3.1 Requests
------------

The block accepts the requests below. Any other opcode is refused.

======  ==========  ======  ==================================================
Code    Name        Beats   Fields of the header
======  ==========  ======  ==================================================
0x01    CODE_LOAD   65      bit 0: slot. The header is followed by 64 data beats
0x02    CONFIG      1       bit 0: code slot; 15:8: first bin (signed);
                            23:16: bin count; 39:24: threshold (Q8.8)
0x03    START       1       bit 0: reuse the held snapshot (no capture)
0x04    STATUS      1       none
0x05    ABORT       1       none
======  ==========  ======  ==================================================

Data beat *i* of a CODE_LOAD (*i* from 0 to 63) carries chips 64\ *i* to
64\ *i* + 63 of the pilot code, chip 64\ *i* + *j* in bit *j*. A chip bit of 0
stands for +1 and a bit of 1 for -1. Chips 4,092 to 4,095 are loaded like the
rest and are never used.

Bits of a header that no field uses are ignored. The threshold is the
peak-to-mean power ratio that declares a detection, in units of 1/256.

3.2 Responses
-------------

Every request gets exactly one response packet, sent after its last beat has
transferred. START gets its response when the acquisition ends. ACK, STATUS
and ERROR carry the tag of their own request, and RESULT the tag of its START.
The response opcodes are below.

======  ==========  ======  ======================================
Code    Name        Beats   Sent for
======  ==========  ======  ======================================
0x80    ACK         1       CODE_LOAD, CONFIG, ABORT that succeed
0x81    RESULT      5       START, when its acquisition ends
0x82    STATUS      1       STATUS
0x83    ERROR       1       every refused request
======  ==========  ======  ======================================

ACK and ERROR carry the request's opcode in bits 47:40. ERROR carries the
error kind in bits 7:0, from the table below. Bits not listed in any
response are 0. A refused request changes nothing in the block, except that
a CODE_LOAD refused LENGTH leaves its slot invalid.

=====  ==============  =====================================================
Kind   Name            Cause
=====  ==============  =====================================================
1      UNKNOWN         opcode not in the request table
2      LENGTH          ``tlast`` not on the packet's last beat
3      BUSY            CODE_LOAD, CONFIG or START while an acquisition runs
4      SLOT_INVALID    START whose configured code slot holds no valid code
5      BAD_CONFIG      CONFIG with a bin count of 0
6      NO_SNAPSHOT     START with reuse set while no snapshot is held
=====  ==============  =====================================================

A packet whose ``tlast`` comes early is refused at that beat. A packet that
runs past its length is read to its ``tlast`` and then refused. Where a
packet has more than one fault, the lowest kind number in the table is
returned, with one exception: a CODE_LOAD whose slot is busy is refused as
BUSY whatever its length.

The STATUS response has the fields below. STATUS reports the state of the
cycle before its header is offered.

=======  ====================================================
Bits     Field
=======  ====================================================
47:44    phase (table in section 4)
43:40    LANES
39       slot 1 holds a valid code
38       slot 0 holds a valid code
37       a snapshot is held
36       code slot of the configuration
35:28    first bin of the configuration (signed)
27:20    bin count of the configuration
15:0     threshold of the configuration
=======  ====================================================

The RESULT packet has five beats. Its header carries the START's tag.

=====  ========  =====================================================
Beat   Bits      Field
=====  ========  =====================================================
0      63:56     0x81
0      55:48     tag of the START
0      0         detected: peak x 2\ :sup:`20` >= threshold x bin sum
0      1         aborted by ABORT
0      2         capture error: front-end reset while capture was armed
0      3         sample overflow: a byte found the sample FIFO full
0      4         delay power saturated in some cell of some bin
1      7:0       best bin (signed)
1      19:8      coarse delay, decimated samples (0 to 4,095)
1      33:20     refined delay, quarter chips (0 to 16,383)
1      35:34     Doppler offset: 1 (+1/3 bin), 0, or 3 (-1/3 bin)
2      15:0      peak delay power
2      43:16     sum of the best bin's delay power array
3      23:0      search cycles
3      47:24     preparation cycles
3      63:48     correlation cycles
4      39:0      refined correlator power
=====  ========  =====================================================

The cycle counters count the phases that ran (section 4). After ABORT or a
capture error only beat 0 is meaningful, and beats 1 to 4 are 0. Detected is
0 in a RESULT with aborted or capture error set. In an aborted RESULT, bit 4
covers the bins searched up to the ABORT, the one in progress included. Bit
3 reports a core clock too slow for the byte rate (section 2).

4 Operation
===========

After reset both code slots are empty, no snapshot is held, and the
configuration holds its defaults: code slot 0, first bin -20, bin count 41
and threshold 0x0C00 (12.0). A host loads a code, configures the search and
sends START. Capture then takes 8,192 bytes, the engine computes, and the
RESULT packet follows. START with the reuse bit set searches the snapshot that
is already held, which lets a second code or span be tried on the same
samples.

The phases of an acquisition are numbered as below, and STATUS reports the
current one.

=====  ===========  ===================================================
Phase  Name         Activity
=====  ===========  ===================================================
0      IDLE         none
1      CAPTURE      sample capture, then flush of the sample FIFO
2      FILTER       sideband filters
3      REPLICA      replica generation
4      FORWARD      forward transforms of replica, upper and lower band
5      SEARCH       Doppler search, one pass per bin
6      CORRELATE    correlator refinement
=====  ===========  ===================================================

From the cycle after its RESULT is ready, an acquisition reports IDLE,
although CODE_LOAD, CONFIG and START stay refused BUSY until that RESULT's
last beat is taken.

4.1 Acquisition timing
----------------------

Let *t*\ :sub:`s` be the cycle in which the START packet's last beat
transfers. With reuse set, FILTER begins in cycle *t*\ :sub:`s` + 2. Without
reuse, capture is armed in cycle *t*\ :sub:`s` + 2 when the previous
capture's flush has ended, and otherwise in the cycle after it ends. Arming
then follows *t*\ :sub:`s` by at most 97 cycles, the flush of a capture that
an ABORT stopped right after its arming, and the rise of ``rst_n`` or
``fe_rst_n`` by at most 37 cycles, the time the front end takes to leave its
reset. FILTER begins two cycles after the last snapshot word is written. From
FILTER on every phase has the exact length below. N is the bin count, LANES
the number of FFT lanes and S the number of snapshot samples the correlator
takes in a cycle. This RTL builds only LANES = 4 and S = 16, and the
formulas give the timing in LANES and S.

==========  ==============================  =========================
Phase       Length in cycles                LANES = 4, S = 16
==========  ==============================  =========================
FILTER      T\ :sub:`F` = 4,096 + 32         4,128
REPLICA     T\ :sub:`R` = 512 + 32           544
FORWARD     18 x T\ :sub:`S`                 19,008
SEARCH      N x T\ :sub:`B`                  N x 12,688
CORRELATE   T\ :sub:`L` + 13                 1,050
==========  ==============================  =========================

The terms are given below.

=================  ==================================  ===========  ==================
Term               Formula                             LANES = 4,   Meaning
                                                       S = 16
=================  ==================================  ===========  ==================
T\ :sub:`S`        4,096 / LANES + 32                  1,056        one transform stage
T\ :sub:`B`        12 x T\ :sub:`S` + 16               12,688       one bin
T\ :sub:`L`        17 + 255 x 64 / S                   1,037        last snapshot read
                                                                    in CORRELATE
=================  ==================================  ===========  ==================

CORRELATE begins right after SEARCH, in cycle *c*\ :sub:`0`. A snapshot word
holds 64 samples, so it lasts 64 / S cycles in the correlator, which reads
word *w* (0 to 255) at the memory in cycle *c*\ :sub:`0` + 17 + *w* x 64 / S.
The last snapshot read is therefore in cycle *c*\ :sub:`0` + T\ :sub:`L`. The
RESULT header is offered on ``m_axis`` exactly 13 cycles after that read,
when the output is free. This latency is the correlator latency, and the
limit on it is 13 cycles whatever S is. A bin must take at most 54,000 /
LANES cycles, so T\ :sub:`B` x LANES is at most 54,000 (50,752 at LANES = 4).

The result's cycle counters hold FILTER to the end of FORWARD (preparation),
SEARCH, and CORRELATE up to the RESULT header (correlation), so
preparation = T\ :sub:`F` + T\ :sub:`R` + 18 x T\ :sub:`S`, search =
N x T\ :sub:`B` and correlation = T\ :sub:`L` + 13.

4.2 Detection and results
-------------------------

The search keeps, over all bins, the largest delay power with its delay and
bin, and the sum of that bin's whole array. A bin replaces the best only if
its maximum is strictly larger, so the first bin in search order wins a tie.
Within a bin, ties go to the smallest delay modulo 1,024, then to the smallest
delay. The result is detected when peak x 2\ :sup:`20` >= threshold x sum.
The correlator then refines delay and Doppler around the best cell whether or
not it was detected.

5 Requests that meet
====================

Requests and events can meet on one resource. The outcome of each case is
below.

========================================================  ==============================================
Case                                                      Outcome
========================================================  ==============================================
CODE_LOAD or CONFIG while an acquisition runs             read to its end, refused BUSY, nothing changes
START while an acquisition runs                           refused BUSY
START with the configured slot not valid                  refused SLOT_INVALID, capture stays unarmed
START with reuse and no snapshot held                     refused NO_SNAPSHOT
CODE_LOAD into the configured slot, then START            the START uses the new code
CODE_LOAD cut short or too long                           refused LENGTH, slot left invalid
STATUS while an acquisition runs                          answered, the acquisition goes on
ABORT while an acquisition runs                           RESULT with aborted set, then ACK
ABORT while idle                                          ACK, nothing else
Two responses ready in one cycle                          RESULT first, then the other
``m_axis_tready`` low while a response waits              ``s_axis_tready`` low until it is taken
CODE_LOAD, CONFIG or START during a RESULT                refused BUSY until its last beat is taken
Request right behind an ABORT that stops an acquisition   CODE_LOAD, CONFIG and START refused BUSY
Request between a capture's front-end reset and RESULT    CODE_LOAD, CONFIG and START refused BUSY
ABORT in cycle *c*\ :sub:`0` + T\ :sub:`L` + 11 or later  the RESULT, not marked aborted, then ACK
Front-end reset from the cycle before arming on           RESULT with capture error set
Front-end reset before that, START waiting or not sent    arming waits for the front end, usual capture
========================================================  ==============================================

Here an ABORT is placed by the cycle in which its last beat transfers, and
*c*\ :sub:`0` is as in section 4.1. A request right behind an ABORT
transfers in the next cycle, which ``s_axis_tready`` still allows, and a
CODE_LOAD counts by its header. A front-end reset is placed by the cycle in
which ``fe_rst_n`` falls, and arming is the cycle given in section 4.1. A
capture is in progress until the core has taken its 8,192nd byte, at most
one ``fe_clk`` period and two ``clk`` cycles after the edge that offered it,
and a front-end reset after that leaves the RESULT as usual. Every ABORT is answered by exactly one ACK with its own
tag. When it stops an acquisition, the RESULT of that acquisition with the
aborted flag set leaves first. A host therefore knows that there was nothing
to abort when no RESULT, or one without the aborted flag, precedes the ACK. No
response of the acquisition follows the ACK. An acquisition that ends in the
cycle in which the ABORT is parsed, by its last cycle or by a capture error,
keeps its own RESULT.

A CODE_LOAD clears its slot's valid flag when its header transfers, if it is
not refused BUSY, and sets it only when exactly 64 data beats end with
``tlast``. The snapshot is held from the end of a capture until a core reset,
the arming of the next capture, or an ABORT of a START without reuse that has
not yet armed its capture. Responses leave in the order in which they become
ready.

``s_axis_tready`` is high whenever the block is out of reset, except while a
response is ready and not yet taken, which includes every cycle in which
``m_axis_tvalid`` is high. A request beat may therefore wait on
``m_axis_tready``, and a host that never takes responses stalls its own
requests.

6 Resets
========

Each clock domain has its own reset, asserted asynchronously. The outcome of
each reset alone is given below.

========================  ===================================================
Reset                     Outcome
========================  ===================================================
``rst_n`` low             ``s_axis_tready`` and ``m_axis_tvalid`` low at once;
                          sequencer idle; configuration at its defaults; both
                          code slots empty; no snapshot held; any packet in
                          flight, in or out, is dropped; the sample FIFO is
                          emptied on both sides
``fe_rst_n`` low          bytes dropped; the sample FIFO is emptied on both
                          sides; a capture in progress ends the acquisition
                          with a capture error RESULT; configuration, code
                          slots and a held snapshot stay
========================  ===================================================

A reset pulse of any length, even one shorter than a period of the other
clock, empties the FIFO on both sides. The core side reads nothing until the
front end has cleared its write pointer, so a START that follows a short
``fe_rst_n`` pulse at once captures no byte written before the pulse. After
``rst_n`` rises, ``s_axis_tready`` stays low for at least the first three
``clk`` cycles and rises by the sixth, and a beat offered in those cycles
simply waits. After ``fe_rst_n`` rises, a byte offered in the first two
``fe_clk`` cycles is dropped.

6.1 Stream partners
-------------------

A core reset drops the packets in flight on both streams, so each partner
must return to a packet boundary whenever ``rst_n`` is asserted. The rules
below apply to the host, or to whatever drives and takes the streams, and a
partner that is not reset with the block must be told of ``rst_n``.

==========  =================================================================
Partner     Rule
==========  =================================================================
sender      abandons a request packet that the reset cut, even with only its
            last beat left, and offers a header as its first beat after the
            reset
receiver    discards a response that the reset cut, which ends without
            ``tlast`` and is not resumed, and takes the next beat as a header
==========  =================================================================

The block takes the first request beat after a core reset as a header. A
sender that breaks the rule therefore has a data beat parsed as a request,
for example the last beat of a cut CODE_LOAD, which is then refused or
obeyed by whatever opcode its top byte happens to hold.
