.. ===========================================================================
.. plan.rst : Siskin-ACQ specification, floorplan and clocking
.. ===========================================================================

===============================
Siskin-ACQ specification
===============================

1 Design
========

Siskin-ACQ acquires the Galileo E1 pilot from one 4 ms snapshot of 2-bit I/Q
samples taken at 4.096 Msps. It captures the snapshot, splits it into its two
BOC(1,1) sidebands, searches every Doppler bin of the configured span with
FFT-based circular correlation, and refines the best cell with a bank of 27
time-domain correlators. The approach follows *Fast Acquisition Unit for
GPS/GALILEO Receivers in Space Environment*, section V, with one coherent
period and no non-coherent integration.

The block ``siskin_acq`` is flat, built on ASAP7, and holds ten single-port
SRAM macros. The core clock ``clk`` runs at 1.06 GHz (943 ps) and the
front-end clock ``fe_clk`` at 65.536 MHz (15.258 ns), asynchronous to it.
Ports, packets and reset outcomes are given in *Siskin-ACQ interface*.

1.1 Processing sequence
-----------------------

An acquisition runs the phases below in order, one at a time. The exact length
of each phase is given in *Siskin-ACQ interface*, section 4.1.

==========  =======================  =========================  =======================
Phase       Reads                    Writes                     Unit
==========  =======================  =========================  =======================
CAPTURE     sample bus               snapshot                   ``acq_capture``
FILTER      snapshot                 sideband banks (time)      ``acq_sideband``
REPLICA     code slot                work banks (time)          ``acq_replica``
FORWARD     own bank, work           replica, sideband banks    ``acq_fft``
SEARCH      sideband banks, replica  work, delay power          ``acq_fft``, ``acq_peak``
CORRELATE   snapshot, code slot      none                       ``acq_corr``
==========  =======================  =========================  =======================

The sequencer ``acq_seq`` parses requests, holds the configuration and code
slot flags, starts each phase and builds the response packets.

1.2 Units
---------

The RTL is divided into the units below, one module per file.

=====================  =========  ==============================================
Module                 Clock      Content
=====================  =========  ==============================================
``acq_capture``        both       sample register, asynchronous FIFO, packing
``acq_sideband``       clk        two centred FIR filters with decimation by 4
``acq_replica``        clk        code reader and chip-to-sample expansion
``acq_fft``            clk        radix-4 engine: addresses, butterfly, twiddles
``acq_peak``           clk        running maximum, bin sums
``acq_corr``           clk        3 carrier NCOs, 27 correlators, 27-way maximum
``acq_seq``            clk        stream parser, configuration, phases, packets
``acq_sram_256x256``   clk        macro wrapper with request and read registers
``acq_sram_128x64``    clk        macro wrapper with request and read registers
``acq_icg``            both       clock gate cell
``acq_sync``           both       two-flop synchronizer
``acq_reset_sync``     both       reset synchronizer with test bypass
=====================  =========  ==============================================

Constants shared by the units (LANES, shifts, opcodes and phase lengths) are
in ``acq_pkg``. Two sizes set the timing at the ports: LANES, the number of
FFT lanes (2, 4 or 8), and S, the snapshot samples the correlator takes in
a cycle (4, 8 or 16). The block is built with LANES = 4 and S = 16, and
*Siskin-ACQ interface*, section 4.1, gives every phase length and result
counter in these two. The testbench takes both as defines (``ACQ_LANES``
and ``ACQ_CORR_SAMPLES``) with these values as defaults, so a build with
other values is judged by the same bench.

2 Clocks, resets and modes
==========================

The clocks and modes keep the names below in every file.

==========  ===============  =================================================
Name        Kind             Value
==========  ===============  =================================================
``clk``     core clock       943 ps in mode func, 10 ns in mode shift
``fe_clk``  front-end clock  15.258 ns in mode func, 10 ns in mode shift
``func``    mode             ``scan_en`` = 0, ``test_mode`` = 0
``shift``   mode             ``scan_en`` = 1, ``test_mode`` = 1
==========  ===============  =================================================

Each domain has its own active-low reset, asserted asynchronously and
released through ``acq_reset_sync`` after two edges of its clock. Functional
flip-flops reset synchronously, because no ASAP7 scan flip-flop has an
asynchronous reset, so only the reset synchronizers hold asynchronous-reset
cells. ``test_mode`` bypasses them so that scan controls every reset. The
synchronized reset passes through one register in each unit before it fans
out, because a single net to every flip-flop cannot cross the 582 um core in
one cycle.

Each unit owns one clock gate, ``acq_icg``, whose enable is the unit's busy
state ORed with its registered reset, so that every gated flip-flop is clocked
while its reset is asserted. The test enable of every gate is ``scan_en``.

The clock-domain crossings are listed below. Each is bounded by one core
period with its hold check cut (section 10).

================================  ===========  =====================================
Signal                            Direction    Scheme
================================  ===========  =====================================
FIFO write pointer (Gray)         fe to core   two-flop synchronizer
FIFO read pointer (Gray)          core to fe   two-flop synchronizer
FIFO data words                   fe to core   qualified by the synchronized pointer
capture arm level                 core to fe   two-flop synchronizer
arm acknowledgement               fe to core   two-flop synchronizer
sample overflow flag              fe to core   two-flop synchronizer
FIFO write side out of reset      fe to core   two-flop synchronizer
raw ``rst_n``, ``fe_rst_n``       both         asynchronous clear of the FIFO resets
================================  ===========  =====================================

3 Memories
==========

Every memory is a single-port macro behind a wrapper that registers the
request (enable, write enable, address, write data) beside the macro and
holds the read data in a register that loads only in the cycle after an
enabled read. A read requested by a unit in cycle *t* reaches the macro in
*t* + 1 and its data is available to the unit in cycle *t* + 3. A write
requested in cycle *t* is stored at the end of cycle *t* + 1.

==================  =================  ===========================================
Instance            Macro              Content and word
==================  =================  ===========================================
``u_snapshot``      fakeram7_256x256   samples 64\ *w* to 64\ *w* + 63, sample *j*
                                       in bits 4\ *j* + 3 : 4\ *j*
``u_spec_u0, u1``   fakeram7_256x256   upper sideband, 8 points of 16-bit I and Q
``u_spec_l0, l1``   fakeram7_256x256   lower sideband, 8 points of 16-bit I and Q
``u_work0, u1``     fakeram7_256x256   transform in progress, 8 points
``u_replica``       fakeram7_256x256   conjugate replica spectrum, 16 points of
                                       8-bit I and Q
``u_power``         fakeram7_256x256   delay power, 16 values of 16 bits
``u_code``          fakeram7_128x64    slot *s* chips 64\ *i* to 64\ *i* + 63 at
                                       word 64\ *s* + *i*
==================  =================  ===========================================

3.1 Point arrays
----------------

The sideband and work memories each hold a 4,096-point array as 512 words of
8 points, split over a pair of macros. Array word *W* (0 to 511) holds points
8\ *W* to 8\ *W* + 7, point 8\ *W* + *i* in bits 32\ *i* + 31 : 32\ *i* with the
real part in the low 16 bits. The word is stored in bank *b* = parity(*W*) at
address *a* = *W* >> 1. Any four words that differ only in two adjacent
address bits then fall two in each bank.

The replica array holds point 16\ *a* + *i* of its 4,096 points in bits
16\ *i* + 15 : 16\ *i* of address *a*, real part in the low byte.

The delay power array holds the 4,096 delay powers of one bin. Value *i*
(bits 16\ *i* + 15 : 16\ *i*) of address *a* is the power of delay
8 x (*a* >> 1) + (*i* mod 8) + 1,024 x (2 x (*a* mod 2) + *i* div 8).

4 Capture
=========

The front-end side registers ``fe_data`` and ``fe_valid``, and writes each
valid byte into an asynchronous FIFO of eight bytes while its synchronized
copy of the arm level is high. The core side reads the FIFO, packs 32 bytes
into one snapshot word (byte *k* of the word in bits 8\ *k* + 7 : 8\ *k*) and
writes words 0 to 255 in order. After the 8,192nd byte, or on an abort, the
arm level falls, but only once the front end has acknowledged it. The
acknowledgement is the front end's synchronized arm level one ``fe_clk`` edge
later, so it falls a whole ``fe_clk`` period after the last possible FIFO
write, and the write pointer always reaches the core first. The core reads
and discards bytes until the acknowledgement is low and the FIFO is empty, and
the next capture waits for that state. A START that is aborted at once still
completes the handshake, so no byte of one capture enters the next.

Each side's FIFO reset synchronizer is cleared asynchronously by both raw
resets and released on its own clock, so that even a reset shorter than one
``fe_clk`` period clears both pointers. The write side clears its pointer on
the first ``fe_clk`` edge of its reset, and the read side stays in reset until
a synchronizer shows that the write side has left its own. The core compares
its cleared read pointer with the write pointer at once, but reads nothing
until then. A byte that finds the FIFO full is dropped and sets the sample
overflow flag of the result.

The front end counts a byte as unread until the read pointer's synchronizer
shows it read. That takes the write pointer's synchronizer, one read and the
read pointer's synchronizer, at most three ``clk`` periods and two ``fe_clk``
edges, so at most 2 + floor(3 T\ :sub:`clk` / T\ :sub:`fe`) bytes look in
use, two at the rated clocks. The eight bytes fill only when the core,
which reads one byte a cycle, falls behind, which needs an ``fe_clk`` period
shorter than the ``clk`` period.

The write side's FIFO reset alone holds the front end's arm synchronizer and
acknowledgement, and a flush ends only once the write side has left that
reset and the read side its own. A capture therefore never arms into a front
end that cannot yet see the arm level, and after any reset the next capture
arms when the front end is ready (*Siskin-ACQ interface*, section 4.1). The
read side's FIFO reset falls at any moment of the ``clk`` period, so one
register takes it, and the end of the capture, the capture error, the arm
level and the read pointer all follow that register. A front-end reset that
falls during a capture therefore always ends it with exactly one capture
error. In the ``fe_clk`` domain the write side's reset only clears registers
that hold state, and it stays low at the edge after any edge that takes its
fall late, so they need no such register.

5 Sideband filters
==================

Let *x*\ [*n*] (*n* from 0 to 16,383) be the snapshot's complex samples, with
components from {-3, -1, 1, 3}. The upper and lower sideband outputs for *m*
from 0 to 4,095 are

    *U*\ [*m*] = sum over *t* = -7..7 of *h*\ [*t*] (-j)\ :sup:`t` *x*\ [(4\ *m* + *t*) mod 16,384]

    *L*\ [*m*] = sum over *t* = -7..7 of *h*\ [*t*] (+j)\ :sup:`t` *x*\ [(4\ *m* + *t*) mod 16,384]

with the symmetric taps below. Multiplying by (-j)\ :sup:`n` moves the
snapshot down by fs/4 (1.024 MHz), so the upper BOC lobe lands 1 kHz below
baseband and the lower lobe 1 kHz above it. Because (-j)\ :sup:`4m` = 1, the
rotation depends only on the tap. Each output is centred on raw sample 4\ *m*
and the taps wrap around the snapshot, so the code period stays circular and
the decimated delay is the raw delay divided by four with no filter delay.

====================  ==================================================
*t*                   -7  -6  -5  -4  -3  -2  -1   0   1   2   3   4   5   6   7
*h*\ [*t*]            -1  -2  -3   0  12  34  55  64  55  34  12   0  -3  -2  -1
====================  ==================================================

Each component is at most 834 in magnitude and is stored exactly as a 16-bit
value. *U* goes to the upper sideband array and *L* to the lower one, point
*m* at array position *m*.

6 Replica generation
====================

The replica generator expands the configured code slot into 4,096 time
samples at 1.024 Msps. Sample *n* takes chip *c* = floor(*n* x 4,092 / 4,096)
and has the real value +64 for a chip bit of 0 and -64 for a bit of 1, with
an imaginary part of 0. The samples are written into the work array at
position *n*.

7 Transforms
============

7.1 Radix-4 stages
------------------

Every transform has 4,096 points and six radix-4 decimation-in-frequency
stages, *s* = 0 to 5. In stage *s* of the algorithm, with stride
*S* = 4\ :sup:`5-s`, a butterfly takes the points at natural indices
*b* + *kS* (*k* = 0 to 3), where *b* mod 4\ *S* < *S*, and writes its
outputs *y*\ :sub:`k` back to the same indices. With *r* = *b* mod *S*, the
outputs are

    *a*\ :sub:`k` = sum over *q* = 0..3 of *x*\ :sub:`q` w\ :sup:`qk`,  with w = -j (forward) or +j (inverse)

    *y*\ :sub:`k` = sat\ :sub:`16`\ ( rnd( *a*\ :sub:`k` x *T*\ (*e*\ :sub:`k`), 12 + *h*\ :sub:`s` ) ),  *e*\ :sub:`k` = (*r* x *k* x 4\ :sup:`s`) mod 4,096

where *h*\ :sub:`s` is the stage's shift, rnd(*v*, *n*) = floor((*v* +
2\ :sup:`n-1`) / 2\ :sup:`n`), and sat\ :sub:`16` clamps each component to
-32,767 .. 32,767. The sums *a*\ :sub:`k` are exact. The complex product is
formed exactly before rounding, and the real and imaginary parts are rounded
and clamped on their own.

The twiddle *T*\ (*e*) has real part round(4,096 cos(2\ pi\ *e*/4,096)) and
imaginary part -round(4,096 sin(2\ pi\ *e*/4,096)) in the forward direction,
and +round(...) in the inverse direction, rounding halves away from zero.
*T*\ (0) = 4,096 exactly, so output *k* = 0 and every output of stage 5 are
only rounded and clamped.

A forward transform takes its input in natural order and leaves the spectrum
with bin *f* at array position rev\ :sub:`4`\ (*f*), the base-4 digit
reversal of *f* over six digits. An inverse transform takes its input at
digit-reversed positions and leaves its output in natural order. In physical
positions the stage strides are therefore 1,024, 256, 64, 16, 4 and 1 in a
forward transform and 1, 4, 16, 64, 256 and 1,024 in an inverse one.

7.2 Stage schedule
------------------

A stage handles 128 groups of four array words, 32 points and 8 butterflies
each, at one butterfly per cycle for LANES = 4. For a physical stride *P* of 8
or more, group *g* is the words *W* + *kP*/8 (*k* = 0 to 3), where *W* runs
through the word indices with the two bits at *P*/8 and 2\ *P*/8 clear, in
ascending order, and butterfly *i* takes point *i* of each word. For *P* = 4
and *P* = 1 group *g* is words 4\ *g* to 4\ *g* + 3, and butterfly *i* takes
points 16 x (*i* div 4) + (*i* mod 4) + 4\ *k* or 4\ *i* + *k* of the group.
Butterflies are processed in ascending *i* within ascending *g*. A stage
starts only when every write of the previous one has been made, and it takes
exactly T\ :sub:`S` = 4,096 / LANES + 32 cycles.

Stage 0 reads the transform's source and stages 1 to 5 read the work array.
Stages 0 to 4 write the work array, and stage 5 writes the destination.

=============================  ==================  =============================
Transform                      Source              Destination
=============================  ==================  =============================
replica, forward               work (replica)      replica array, conjugated
upper sideband, forward        upper array         upper array
lower sideband, forward        lower array         lower array
upper sideband, inverse        upper x replica     delay power, written
lower sideband, inverse        lower x replica     delay power, added
=============================  ==================  =============================

7.3 Scaling
-----------

The stage shifts and conversions are below. The values are set in ``acq_pkg``
and the model reads the same numbers.

=============================  =================================================
Transform                      Shifts *h*\ :sub:`0` .. *h*\ :sub:`5` and output
=============================  =================================================
sideband, forward              1 1 1 1 1 1
replica, forward               1 1 1 1 2 2, then stage 5 stores
                               (sat\ :sub:`8`\ (re), sat\ :sub:`8`\ (-im))
inverse                        1 1 1 1 1 1 after the product of stage 0
=============================  =================================================

sat\ :sub:`8` clamps to -127 .. 127, and the conjugate's imaginary part is
negated after clamping. Stage 0 of an inverse transform first forms, for each
input point, *x* = sat\ :sub:`16`\ (rnd(*X* x *C*, 4)), where *X* is the
sideband spectrum point and *C* the stored conjugate replica point.

7.4 Doppler search
------------------

Search pass *i* (0 to N - 1) covers Doppler bin *k* = first bin + *i*,
wrapped to the signed range -128 .. 127, so a span that passes bin 127 goes on
at bin -128. For bin *k* the inverse transforms use the replica rotated by whole bins: spectrum bin *f* is
multiplied by replica bin (*f* - *k* + 4) mod 4,096 for the upper sideband and
(*f* - *k* - 4) mod 4,096 for the lower. The four bins of the sideband offset
undo the 1 kHz shift of section 5, so both products peak at the same delay
and bin. A bin runs the upper inverse transform, then the lower one, and
takes exactly T\ :sub:`B` = 12 x T\ :sub:`S` + 16 cycles.

Stage 5 of the upper transform writes, for every delay *d*,

    *p*\ :sub:`U`\ [*d*] = min(65,535, (re(*a*)\ :sup:`2` + im(*a*)\ :sup:`2`) >> 13)

from the exact sums *a* of the last stage, into the delay power array. Stage 5
of the lower transform reads each power word back, forms
*p*\ [*d*] = min(65,535, *p*\ :sub:`U`\ [*d*] + *p*\ :sub:`L`\ [*d*]) and writes it.
A cell in which either minimum clamps sets the power saturation flag.

7.5 Peak tracker
----------------

The peak tracker watches the sums *p*\ [*d*] of each bin as they are written.
It keeps the bin's largest value, its delay (ties as in *Siskin-ACQ
interface*, section 4.2) and the sum of all 4,096 values. At the end of the
bin, the first bin, or a bin whose maximum is strictly larger than the best,
becomes the best.

8 Correlator
============

The correlator re-correlates the raw snapshot against the full BOC(1,1)
replica at nine delays and three Doppler offsets around the best cell. The
raw replica sample is

    *r*\ [*n*] = (1 - 2 *code*\ [floor(*n* x 4,092 / 16,384)]) x (1 - 2 (floor(*n* x 8,184 / 16,384) mod 2))

the code chip times a square subcarrier that is +1 in the first half of each
chip. With coarse delay *τ* and best bin *k*, delay *d* (0 to 8) is
*D*\ :sub:`d` = (4\ *τ* + *d* - 4) mod 16,384 and Doppler offset *o* (-1, 0,
+1) has the phase step Δ\ :sub:`o` = (*k* x 2\ :sup:`18` + *o* x 87,381) mod
2\ :sup:`32` per raw sample. The carrier phase of sample *n* is
φ = (*n* x Δ\ :sub:`o`) mod 2\ :sup:`32`, and its top three bits *q* select

====  ===  ===  ===  ===  ===  ===  ===  ===
*q*   0    1    2    3    4    5    6    7
cos   2    1    -1   -2   -2   -1   1    2
sin   1    2    2    1    -1   -2   -2   -1
====  ===  ===  ===  ===  ===  ===  ===  ===

Each correlator sums, exactly,

    *Z*\ :sub:`o,d` = sum over *n* of (*x*\ [*n*] x (cos - j sin)) x *r*\ [(*n* - *D*\ :sub:`d`) mod 16,384]

and its power is re(*Z*)\ :sup:`2` + im(*Z*)\ :sup:`2`, a 37-bit value. The
largest of the 27 powers is the main peak, ties going to the lowest index
9 x (*o* + 1) + *d*. Its delay *D*\ :sub:`d` is the refined delay in quarter
chips and *o* the Doppler offset. The array takes S = 16 samples a cycle, so
one 64-sample snapshot word lasts 64 / S = 4 cycles and each accumulator adds
16 terms in one cycle. Word *w* is read in cycle 17 + *w* x 64 / S of
CORRELATE and the last in cycle T\ :sub:`L` = 17 + 255 x 64 / S = 1,037
(*Siskin-ACQ interface*, section 4.1).

9 Test
======

Every functional flip-flop is a scan flip-flop on one of 16 chains at 100 MHz.
Chains 0 to 14 hold the clk domain and are balanced to within one flip-flop,
and chain 15 holds the fe_clk domain. No chain mixes domains or ends on a
synchronizer's first stage. The chains are stitched by location after the
first global placement and ordered again, each within its own flip-flops,
leaf by leaf once the clock tree is built, so that a link between two
flip-flops mostly stays on one clock leaf and needs no hold buffer. ASAP7's
scan flip-flop gives only QN, so every chain inverts at each stage. ``test_mode`` bypasses the reset synchronizers and
``scan_en`` is the test enable of every clock gate.

10 Timing budgets
=================

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C),
with 5% OCV on cells and nets and 10% on the macros, whose views are typical
only. Uncertainty is 28 ps for setup and 8 ps for hold.

Of the 943 ps period, 28 ps go to uncertainty, about 45 ps to derating and
20 ps to setup, which leaves about 850 ps for clock-to-output, logic and wire.
A 16-bit multiplier therefore takes two pipeline stages. The macro's read is
218 ps after its clock, 240 ps with derating, so read data is registered
beside the macro and used one cycle later.

The ports have the budgets below, counted from the mean clock arrival at the
port registers, so every port is registered next to its pin.

============================  =====  =========================================
Ports                         Mode   Outside delay
============================  =====  =========================================
``s_axis_*``, ``m_axis_*``    func   425 ps input and output, minimum 0
``fe_data``, ``fe_valid``     func   6.1 ns input, minimum 0
``scan_*``, ``test_mode``     func   30% of the clock's period
all data ports                shift  3.0 ns input and output
============================  =====  =========================================

Every input is driven by BUFx4_ASAP7_75t_R and every output drives 10 fF.

11 Floorplan
============

The block is one flat core of 582.228 x 146.88 um (3.96:1). The ten macros
stand unrotated in one wall along the north edge, and the standard cells fill
the strip of about 60 um below it and the two ends. The north and south edges
carry no pins, because the block sits between the tracking-channel array and
the application cluster.

11.1 Macro wall
---------------

From west to east the wall holds the macros below. A pair faces its pin edges
across a channel of 24 um, and the backs of neighbouring pairs stand 2 um
apart. A channel carries the pins of two memories, over a thousand nets, so
cells are placed only in its mouth, the lowest 16.2 um, where the request and
read registers and their hold buffers stand. Above the mouth a soft
placement blockage keeps global placement out, because the taps of the
channel rows lie under it. With 20 um channels filled to their top, global
routing overflowed by up to 55% (run r05).

=================================  ===========  ==========================
Macros                             Orientation  Pins face
=================================  ===========  ==========================
``u_snapshot``                     R0           west cell area
``u_spec_u0``, ``u_spec_u1``       MY, R0       shared channel
``u_work0``, ``u_work1``           MY, R0       shared channel
``u_spec_l0``, ``u_spec_l1``       MY, R0       shared channel
``u_replica``, ``u_power``         MY, R0       shared channel
``u_code``                         MY           west cell area
=================================  ===========  ==========================

The snapshot faces the west end, where capture, filters and correlator are
placed, and the code memory stands at the west end of the wall for the same
reason. The FFT engine sits under the sideband and work pairs, and the
sequencer and the stream registers at the east end.

11.2 Pins and grid
------------------

The sample bus, ``fe_clk``, ``fe_rst_n`` and ``scan_in`` enter on the west
edge. Both streams, ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and
``scan_out`` sit on the east edge. Pins are on M4 and M6, and every port
register is placed in a band of 12 um along its edge. Signals route on M2 to
M7. The grid has M1 and M2 rails, M5 and M6 straps, M7 straps for the via
arrays, and an M8 and M9 mesh whose M9 straps are the supply pins. Each
macro's M4 supply pins are joined by M5 straps across the macro.

11.3 Core size
--------------

The core is sized for 50% utilization (standard cells, taps and macros over
the core) from the synthesis of run r03. The table below gives the
derivation.

======================================================  ===========
Item                                                    Area (um2)
======================================================  ===========
standard cells after synthesis                          12,916
scan flip-flops, 16,067 x 0.0729                        1,171
growth through placement, tree and repair, 15%          2,113
hold buffers at 2,467 macro inputs, 5 x BUFx2 each      899
taps                                                    232
macros                                                  25,498
total                                                   42,830
core at 50%                                             85,660
======================================================  ===========

The height is 84.24 + *n* x 2.16 um, so that the lower edge of the wall lies
on the row and M4 track grid, which gives 146.88 um and a width of
582.228 um. The routed runs replaced the estimates by measurement. Run
r07 held 16,794 um2 of standard cells in 120,913 instances, with 767 tree
buffers and 12,077 hold buffers, about 5,300 of them on scan paths and
4,600 at memory inputs (run r09), which gave 49.7% utilization without
fill. With the chains ordered by clock leaf, the frozen build of run r10
holds 16,102 um2 in 112,518 instances, with 821 tree buffers and 6,190 hold
buffers, which gives 48.9%. Exactly 50% at 4:1 would ask for
583.2 x 145.8 um, whose height leaves the row and track grid, so the core
stays as derived.

12 Size
=======

The first estimate was 50,000 cells, with LANES to be set from the first
synthesis count to the value nearest that size which meets the bin budget.
The full RTL is about twice that. Synthesis of the frozen RTL gives 96,794
cells as the sign-off command counts them, and the routed layout holds
112,518 logic instances once scan flops, clock trees and hold buffers are in
(both run r10). The planned size is therefore the measured count, 96,794
cells, within the sign-off ceiling of 100,000.

The cells of each unit are given below. They come from a synthesis that keeps
the units' borders (``make unit-counts``, 91,001 cells in all, run r08),
and add up to less than the flat count.

==================  ========  ===============
Unit                Cells     First estimate
==================  ========  ===============
``acq_corr``        35,921    12,000
``acq_fft``         34,511    22,000
memory wrappers     10,118    6,000
``acq_sideband``    4,080     3,000
``acq_peak``        1,645     1,500
``acq_seq``         1,656     4,000
``acq_capture``     1,333     2,000
``acq_replica``     444       600
top level           1,293     n/a
total               91,001    51,100
==================  ========  ===============

The three largest units are larger than estimated for these reasons:

* The correlator reads 16 snapshot samples a cycle into 27 complex
  accumulators (three Doppler offsets by nine delays, section 8). Each
  accumulator adds 16 rotated terms a cycle, and 14 time-shared squarers give
  the result within 13 cycles of the last snapshot read. This rate fixes its
  size, which does not depend on LANES.
* The FFT engine holds, for each of its four lanes, a radix-4 butterfly, a
  twiddle multiplier, a premultiplier and a power squarer, with the reorder
  and scale logic between the memories and the lanes (section 7).
* Each of the nine 256x256 memory wrappers registers the request and the
  read data of its macro (two 256-bit words), 1,092 cells each, and the code
  memory's wrapper 290.

Two lanes would halve the engine's arithmetic, about 15,000 of its cells,
and so save about 7,500 cells, which still leaves about 83,500 in the unit
build. The cost is acquisition time. With T\ :sub:`S` = 4,096 / LANES + 32
cycles and T\ :sub:`B` = 12 x T\ :sub:`S` + 16 cycles (section 7), the
cycles per bin are as follows.

=====  ===============  =====================  ==================
LANES  Cycles per bin   Cycles times LANES     Time per bin
=====  ===============  =====================  ==================
4      12,688           50,752                 12.0 us
2      24,976           49,952                 23.6 us
=====  ===============  =====================  ==================

Both meet the bin budget of 54,000 lane cycles, but two lanes double the
time of every Doppler search, and the engine's address generator and memory
schedule are written for four lanes only. LANES stays 4, the planned value.
The figure at LANES = 4 is the one measured by the bench's workload run
(50,752, sign-off run r10).

13 Kit release 1.1 ECO
======================

13.1 Kit release 1.1
--------------------

Kit release 1.1 arrives after the freeze. It bans inverters and buffers
below x1 drive and every SLVT flip-flop, latch and clock gate, and raises wire
capacitance per unit length by 10% on M1 to M3 and 15% on M4 to M7. The
release is built by script at build time (``make kit11``) from the installed
kit into ``build/kit11``, and none of its files is committed. The table
below lists what the script changes.

=======================  ====================================================
Kit file                 Change
=======================  ====================================================
Liberty, SS, TT and FF,  ``dont_use`` on INVxp33, INVxp67 and HB1xp67 to
LVT, RVT and SLVT        HB4xp67 of every flavor, and on every SLVT flip-flop,
                         scan flop, latch and clock gate (each gate holds a
                         latch). The cells stay in the files, so the frozen
                         layout still reads and times.
Layer RC                 capacitance per unit length x 1.10 on M1 to M3 and
                         x 1.15 on M4 to M7, resistance and vias unchanged
Extraction rules         coupling and fringe capacitance of a wire on M1 to
                         M3 x 1.10 and on M4 to M7 x 1.15, whatever layers lie
                         above and below it, resistance unchanged
Macro views, DRC and     unchanged
LVS decks
=======================  ====================================================

13.2 Changes allowed
--------------------

The ECO starts from the frozen routed database, which ``make final``
rebuilds from the frozen commit's RTL and scripts, and neither is edited.
A change of RTL or testbench would be a patch that make applies to a copy.
The ECO needs none, so the project has no such patch. The requirement allows at most 4% of the
frozen layout's logic instances, its standard cells without fill, decap and
taps, to be added, removed or moved in all, and every cell that
legalization moves counts as moved. Macros, pins, pin order and the outline
stay as they are.

The ECO keeps tighter rules than that, so that no start cell ever moves.
In ASAP7 most size steps change a cell's width (BUFx2 is 0.270 um wide and
BUFx3 0.324 um), and a wider cell would push its neighbours. A start cell is
therefore only swapped for a cell of the same footprint, which in this kit
is another flavor of the same size. Timing repair removes no buffer, and new
cells go into free sites with every unchanged cell locked. Added cells are
then the only change against the budget, with removed and moved cells at 0.
Fill that the new cells displace is taken out and put back around them, and
the sign-off count leaves fill out. The budget follows from the frozen
layout's logic instances, which section 13.4 gives for the frozen build.

Synthesis and every layout step of the frozen build already bar the cells
that kit 1.1 bans (the xp cells and every SLVT sequential cell), so the
frozen layout is expected to hold none, and ``eco-before`` counts them. A
banned cell would be swapped for its allowed twin (SLVT sequential cells for
LVT, INVxp for INVx1, HB delay cells for BUFx2 of the same flavor). INVxp and
SLVT sequential cells have the width of their twins. An HB cell is narrower
than BUFx2 and loses 4.5 to 33 ps of delay at FF, so each would move and its
hold path would need padding. The kit 1.1 copies cover every Liberty file
that the flow reads. The SRAM-flavor and multi-bit flip-flop files of the
kit are read by no step, so they are not copied.

13.3 Stages
-----------

The ECO runs as the stages below, each a make target on the output of the
one before.

==================  ==========================================================
Target              Work
==================  ==========================================================
``kit11``           the kit 1.1 copies, and one layer's capacitance and one
                    net's extracted capacitance before and after
``eco-before``      the frozen layout extracted with the kit 1.1 rules and
                    timed in modes func and shift at SS, TT and FF, one mode
                    and corner a session, and its banned instances counted
``eco``             banned cells swapped for their allowed twins (SLVT
                    sequential cells for LVT, INVxp for INVx1, HB delay cells
                    for BUFx2), design rules and timing repaired by in-place
                    swaps, then, only if faults remain, by new cells with
                    every unchanged cell locked during legalization, touched
                    nets routed again, fill, extraction with the kit 1.1
                    rules, DEF, netlist, SPEF, GDS and picture
``banned-cells``    the banned instances of a DEF or netlist counted, a
                    failure if there is one
==================  ==========================================================

Timing repair of the ECO moves no unchanged cell and pads only hold ends
that miss the margin, so that the change stays small.

13.4 Sign-off
-------------

The ECO has its own sign-off configuration, ``siskin_acq_eco``. It includes
the same locked limits as the frozen build and gives every corner the
kit 1.1 Liberty and extraction rules. Its frozen table starts from the frozen
routed DEF and keeps ports, logic, clock tree, placement, pins, pin order and
outline. A goal holds the cells added, removed and moved to 4% of the frozen
layout's logic instances, and a planted SLVT flip-flop in a copy of the
ECO's DEF must fail the banned-cell count. The frozen layout of run r10
holds 112,518 logic instances, so the budget is 4,500 cells.

14 Functional ECO
=================

14.1 The change
---------------

The functional ECO mends the overflow flag of an early ABORT (test plan,
section 6) in the routed kit release 1.1 build, in metal only, and is handed
off as release 1.1. The frozen build and the kit release 1.1 build stay as
they were released.

In the frozen RTL the capture unit clears its sample overflow flag only when
its capture starts, which is two cycles after the sequencer accepts a START,
or later when the START waits in FLUSH for the previous capture's arming
round trip, and never when an ABORT comes first. The sequencer samples that
flag every cycle, and a RESULT header can be formed in the cycle of the
ABORT, so an acquisition aborted before the clear reports the previous
capture's flag.

The fix keeps the flag's meaning: a START with reuse reports the flag of the
capture that made the snapshot, and a START without reuse reports only what
its own capture saw. The table below gives the new signals and next states.
No register is added.

============================  ================================================
Signal or register            Value or next state
============================  ================================================
``capture_clear``             ``step_q == STEP_FLUSH``
``overflow_stale``            ``capture_start_q | capture_clear``
``u_capture.overflow_q``      0 on reset, ``start`` or ``clear``, else set by
                              an overflow seen during capture, else held
``u_seq.overflow_q``          ``capture_overflow & ~overflow_stale``
RESULT flag bit 3             ``overflow_q & ~overflow_stale``
============================  ================================================

While a START waits in FLUSH, the capture unit clears its flag, and the
capture's start clears it again. The sampled and the reported flag read 0 in
the two cycles before that clear shows. All terms come from registers. The
accepted START itself was tried first as the clear, but it is decoded late
from the request parser, 430 um from the flag registers, and missed setup at
SS by 315 ps with spare buffers on the way (run r14).

The RTL change is the patch ``eco/rtl_fix.patch``. The bench's new run,
``test=early_abort``, is part of the bench, and ``make eco2-sources`` adds
its entry to the runs of a patched copy, so the frozen RTL and its runs are
unchanged.

14.2 Cone of the change
-----------------------

Synthesis of the mended RTL and the patch finder (``scripts/eco_patch.py``)
compare every register's next state with the kit release 1.1 layout's by
random vectors, structural hashing, a SAT sweep and SAT. Three registers
change, and the other 16,072 are proven equal. In the layout the change
enters each of them through the nets below.

=============================  ==============================================
Register                       Change in the layout
=============================  ==============================================
``u_capture.overflow``         both enable pins of its next-state gate (an
                               AO32) take reset and ``~overflow_stale``
                               instead of reset and ``~capture_start_q``
``u_seq.overflow_q``           D takes ``capture_overflow & ~overflow_stale``
``u_seq.m_axis_tdata[3]``      the header's flag input takes
                               ``~(overflow_q & ~overflow_stale)`` at the end
                               of the repeater chain from ``u_seq.overflow_q``
=============================  ==============================================

The patch reads ``~(step_q == FLUSH)`` and ``capture_start_q`` where the
sequencer already decodes them (about x = 390 and 290 um, y = 60 um), the
capture unit's reset copy and flag at x = 139 um, y = 136 um, and the
flag's repeater chain at x = 499 um. On the patched layout netlist each
changed register's next state is proven equal to the mended netlist's by
SAT, and every other register matches on 4,096 vectors. The patch finder's
own search gave a
patch of four gates on the old next-state nets, which missed setup at SS by
up to 150 ps, because those nets arrive late and each detour to a spare row
adds about 200 um of wire. The committed map ``eco/spare_map.json`` is
placed by hand on early register outputs, and the finder proves it.

14.3 Spare gates
----------------

The frozen build placed 24 groups of spare gates in three rows south of the
memory wall, at y = 12, 33 and 54 um and 73 um apart in x. Each group holds
two NAND2x1, two NOR2x1, an INVx2, a BUFx4, an AO22x1 and an OAI21x1, with
their inputs tied low. There is no spare flip-flop. The flag registers lie
82 um above the top row, so every path of the patch climbs at least that
far, and the mask ``overflow_stale`` crosses 280 um west and 160 um east from
the sequencer. The table below lists the 15 gates used, all in the top row.

=========  ==========================  ========================================
Group      Gates                       Work
=========  ==========================  ========================================
21         BUFx4, INVx2                ``~FLUSH`` buffered west, ``FLUSH``
19         BUFx4, NAND2x1, INVx2       ``overflow_stale`` for the west,
                                       ``capture_start_q``
20         BUFx4                       ``capture_start_q`` buffered east
17         2 NOR2x1, 2 NAND2x1,        enable of the capture flag's gate,
           BUFx4, INVx2                next state of ``u_seq.overflow_q``
22         NOR2x1, NAND2x1, BUFx4      the masked header flag
=========  ==========================  ========================================

Each long net of the patch is driven by a BUFx4 or an INVx2 of its group, so
that no slew passes 320 ps at SS. The map was timed by the stage itself
before sign-off, and the worst changed path met setup at SS by 28.8 ps.

14.4 Masks
----------

No cell is added, removed, moved or resized, and fill stays, so the base
layers are those of the kit release 1.1 build. Only the 28 nets whose pins
change are routed again, on M2 to M6, while every other net is held as a
fixed shape. M1 changes only in via enclosures. The header's old net keeps
no load, and its wire is taken out, which removes one M7 segment and two V6
vias. The masks that change are therefore M1, V1 to V6 and M2 to M7, and
V7, M8, V8 and M9 stay. ``make eco2-masks`` compares the DEFs and fails on
any changed cell or any rewired net outside the changed set.

14.5 Stages
-----------

The functional ECO runs as the stages below.

======================  ======================================================
Target                  Work
======================  ======================================================
``eco2-sources``        patched copies of the RTL and bench, and of the bench
                        on the frozen RTL
``early-abort``         the early-ABORT run, which must fail on the frozen RTL
                        on flag misses alone and pass on the mended RTL
``eco2-bench``          all twelve runs on the mended RTL
``eco2-synth``          synthesis of the mended RTL with the frozen settings
``eco2-patch``          the changed registers and the proof of the spare map
``eco2``                spare gates rewired on the routed kit release 1.1
                        layout, the changed nets routed alone, rule check,
                        extraction, GDS, picture, timing in both modes at SS,
                        TT and FF, and the changed paths at SS and FF
``eco2-masks``          cells and wires against the start layout
``eco2-equivalence``    the routed netlist against the mended RTL
``handoff-eco2``        the integration views of the new build
======================  ======================================================

14.6 Sign-off
-------------

The functional ECO has its own configuration, ``siskin_acq_eco2``. It
includes the same locked limits and the kit release 1.1 corners. Its design
and bench are the patched copies, and its synthesized netlist is that of the
mended RTL, so equivalence and the rtl check judge the new function. Its
frozen table starts from the kit release 1.1 build's routed DEF and keeps
ports, clock tree, placement, base layers, pins, pin order and outline, and
the layers V7, M8, V8 and M9. Goals hold the cells added, removed and moved
to 0. A planted SLVT flip-flop must fail the banned-cell count, and a copy
of the mended RTL without the capture unit's clear must fail the bench.
That fault needs a RESULT whose header is formed after the sequencer is back
in IDLE, which the early-ABORT run makes by an ABORT right behind a STATUS
with the response stream held (test plan, section 6.2). Run r14, before that
case, failed on the fault; run r15 passed every check.

15 Revision B
=============

15.1 The change
---------------

Revision B is a new layout of the mended RTL. Its RTL is the frozen RTL
with the functional ECO's fix (section 14.1) and three further mends, given
in the table below. No metal-only change can carry them, since one adds a
register and the spare rows hold no flip-flop. The mended ECO build
(section 16) carries the same RTL on the frozen routed database with added
cells, and is the build to integrate. The frozen build and the kit release
1.1 build keep the frozen RTL, and the functional ECO build keeps the RTL of
section 14.

=====================  =============================  ===========================================
Unit                   Released RTL                   Revision B
=====================  =============================  ===========================================
``acq_seq``            a beat that transfers as two   every beat is parsed in the cycle after it
                       responses become ready waits   transfers, so a request right behind an
                       in the input register until    ABORT that stops an acquisition meets the
                       the queue is empty             owed RESULT and is refused BUSY
``acq_capture``        a flush ends when the FIFO is  a flush also waits for ``write_ready``, and
                       empty and the arm level and    its output for ``read_run_q``; the front
                       its acknowledgement are low    end's arm synchronizer and acknowledgement
                                                      are held by the write side's FIFO reset
                                                      alone
``acq_capture``        the read side's FIFO reset     one register, ``read_run_q``, takes that
                       feeds the capture's end, its   reset, and everything else follows it
                       error, the arm level and the
                       read pointer directly
=====================  =============================  ===========================================

In the released RTL a START behind such an ABORT was served only after the
RESULT and the ACK had left, late by five cycles with reuse and by as long
as the response stream was held without it. A capture could arm while the
front end was still in reset, so an ABORT's arming round trip grew by the
reset's release and a START right behind it missed the eighth edge. A
front-end reset whose fall reached the capture's end and its error at
different edges left the acquisition in CAPTURE. The queue still needs two
entries: ``s_axis_tready`` is high only in a cycle that begins with no
response held and falls after any cycle that makes one, and from such a
cycle on at most two replies and one RESULT become ready before it falls.

The RTL change is the patch ``revb/rtl_fix.patch``, applied after
``eco/rtl_fix.patch``. The bench checks revision B's interface where it
differs, built with the define ``ACQ_REVB``, and adds the early-ABORT run,
which carries the cases of the three mends (test plan, section 7).

15.2 Layout
-----------

The layout runs the frozen build's stages and scripts with their settings
on the mended RTL: floorplan, macro wall, pins, grid, scan, spares, clock
tree, routing and fill are made the same way, and only the kit changes.
Synthesis, placement, the tree, routing and extraction read kit release
1.1 (section 13.1), its Liberty at every corner, its layer RC and its
extraction rules. Every mask is new. The table below compares the result
with the frozen layout (runs r10 and r20).

=============================  =====================  =====================
Figure                         Frozen build           Revision B
=============================  =====================  =====================
Synthesized cells              96,794                 99,716
Placed logic instances         112,518                119,885
Hold buffers                   6,190                  8,447
Utilization without fill       48.9%                  49.7%
SLVT share of logic cells      10.0%                  8.6%
Setup at SS, hold at FF        +36.7 and +11.7 ps     +21.6 and +13.4 ps
Worst slew at SS               295.5 ps               314.6 ps
=============================  =====================  =====================

The frozen build is timed with kit release 1.0 and revision B with 1.1,
whose wire capacitance is higher.

15.3 Stages
-----------

Revision B runs as the stages below.

======================  ======================================================
Target                  Work
======================  ======================================================
``revb-sources``        patched copies of the RTL and bench
``revb``                synthesis to filled GDS on kit release 1.1, in
                        ``build/revb/flow``, with a banned-cell count
``revb-equivalence``    the stitched netlist against the mended RTL
``revb-mends``          the early-ABORT run with the revision B bench, which
                        must fail on the RTL of section 14 on the new cases
                        alone and pass on revision B
``revb-unmended``       one mend taken out of a copy at a time, each failing
                        its own cases
``fe-reset-split``      the split-reset top (test plan, section 7.4)
``handoff-revb``        the integration views in ``build/handoff/revb``
======================  ======================================================

15.4 Sign-off
-------------

Revision B has its own configuration, ``siskin_acq_revb``. It includes the
same locked limits and the kit release 1.1 corners. Its design and bench are
the patched copies, and it has no frozen table. Five faults must be caught:
a planted SLVT flip-flop, the early-ABORT clear dropped, and each of the
three mends taken out. Its sign-off and hand-off views run by hand,
outside ``make signoff`` and ``make ci``.

16 Mended ECO build
===================

16.1 The change
---------------

The mended ECO build carries the RTL of revision B (section 15.1) on the
routed database of the functional ECO build, so pins, pin order, macros,
outline and every placed cell of the frozen layout stay. It is the build to
integrate. The change is made in three parts, each proven against the
mended RTL by the stage that follows it.

==========================  ==================================================
Part                        Netlist change
==========================  ==================================================
Request input register      ``beat_valid_q`` takes ``s_axis_tvalid &
                            tready_q`` and the parse flag is the beat flag:
                            three pins of two gates take a second pin's net
                            of the same term in place of the held-beat term
Arming                      the front end's arm synchronizer, acknowledgement
                            and overflow register lose ``fe_rst_n_q``: five
                            pins of four gates take a second pin's net
Read side's FIFO reset      a new scan flop ``u_capture.read_run_q`` (SDFHx2)
                            takes ``read_rst_n`` through the INVx2 of spare
                            group 18, and its
                            QN, ``~read_run_q``, takes every load of
                            ``~read_rst_n``; the flush register's D gains
                            ``& write_ready`` (INVx1, AND2x2) and its output
                            ``& read_run_q`` (OR2x2 on the inverted nets)
Response queue              100 registers of ``u_seq`` (``queue_q[0]``,
                            ``queue_count_q``, ``m_axis_tdata[57:20]`` and
                            ``[15:0]``,
                            ``m_axis_tlast``, ``m_result_q``) change in
                            function, since a request can now meet a held
                            response; their new logic is added beside the old
==========================  ==================================================

The first three parts are written by hand in ``eco/mend_patch.txt``. The
new flop joins scan chain 0 behind ``u_capture.flushed`` on that flop's
clock leaf, and takes its scan enable from the same net. The start netlist
names the flush register ``u_capture.flushed``, where the mended synthesis
names it ``u_capture.flushed_q``.

Spare gates serve only where their detour fits. The spare rows lie at
y = 12, 33 and 54 um, while the capture unit's flush register and the new
flop stand near x = 140 um, y = 125 to 147 um. The inverter ahead of the
new flop is driven from x = 231 um, y = 62 um, 40 um from group 18, and has
about 270 ps of slack at SS, so that group's INVx2 takes it. The flush
register's new gates lie on paths with about 165 ps (into its D pin) and
57 ps (its output into the sequencer). A spare pair for either would add
two detours of 80 to 90 um each way, and section 14.2 found about 200 um of
wire a detour and a miss of up to 150 ps for such a patch, so they are new
cells beside the register. No spare is a flip-flop. The response queue's
logic needs AND, OR and complex cells that the groups lack, more of them
than the 176 free spares, on paths with about 20 ps to spare.

The response queue's next-state functions are found by comparison. The
patched start netlist and the synthesis of the mended RTL (frozen
settings) are compared register by register with random vectors,
structural hashing, a SAT sweep and SAT, as in section 14.2. Exactly 100
registers differ, all in ``u_seq``. Their cones in the mended netlist are
walked back to nets that a start net equals, each equality proven by the
solver, which gives 295 gates over 395 start nets. That logic is
synthesized again as a module of its own, with every input arriving when
its start net does in the start layout plus 35 ps and every output due when
its register needs it, which maps it to 323 cells. Each start net that the
module reads gets a BUFx2 of its own beside its driver, so that the start
paths keep their load. The registers' old logic stays in place, driving
nothing.

16.2 Layout
-----------

The stage starts from the functional ECO build's routed database. Fill is
taken out and put back after the change where no new cell stands, and
every start cell is locked while the new cells are legalized. Each new
cell starts at the mean place of the cells on its nets, and each buffer of
a start net beside that net's driver. The nets whose pins change are
routed again, and the layout is extracted with the kit release 1.1 rules.
Repair then sizes and buffers the new cells alone, with every start cell
held, and each round is placed, routed and extracted again, for at most
six rounds, until setup at SS is 20 ps or better, hold at FF 5 ps or
better and every slew 10% inside its limit, or a round gains less than
1 ps. The table below gives the stage's own timing in run r22.

==========================  ==========  =========  ======
Step                        Setup, SS   Hold, FF   Slews
                            (ps)        (ps)       over
==========================  ==========  =========  ======
Patched and routed          -420.7      +12.8      105
Round 1                     -43.3       +12.8      5
Round 2                     -4.0        +12.8      2
Round 3                     +19.2       +12.8      1
Round 4                     +19.9       +12.8      0
==========================  ==========  =========  ======

Timed one corner a session after the stage, as sign-off times them, setup
in mode func is +14.5 ps at SS and hold +12.9 ps at FF. In all, 940 cells
are added (4 by hand, 323 of the queue's logic, 395 buffers of start nets,
218 by repair) and none is removed or moved. With the kit release 1.1
ECO's 6, 946 of the frozen layout's budget of 4,500 are used. A repair
round can move a start cell. The next legalization puts it back in its
place before the new cells are placed around it, which happened once in
run r22.

Every mask changes, since the base layers carry the new cells. M8, M9 and
the supply straps keep their shapes.

16.3 Stages
-----------

==========================  ==================================================
Target                      Work
==========================  ==================================================
``eco3-sources``            patched copies of the RTL and bench, as for
                            revision B
``eco3-synth``              synthesis of the mended RTL with the frozen
                            settings
``eco3-patch``              the hand-made patch resolved on the start
                            netlist, the changed registers, their cones, the
                            border times, the cones' synthesis and the patch
                            lines, with the new scan chain record
``eco3``                    new cells placed, nets routed, repair rounds,
                            fill, extraction, GDS, picture and timing in both
                            modes at SS, TT and FF
``eco3-equivalence``        the routed netlist against the mended RTL
``eco3-mends``              the early-ABORT run with revision B's cases on the
                            build's sources
``eco3-split-synth``,       the split-reset top on the synthesized and the
``eco3-split-netlist``      routed netlist, each failing on the functional
                            ECO build's netlist of the same kind
``handoff-eco3``            the integration views in ``build/handoff/eco3``
==========================  ==================================================

16.4 Sign-off
-------------

The mended ECO build has its own configuration, ``siskin_acq_eco3``. It
includes the same locked limits and the kit release 1.1 corners, and its
design and bench are the patched copies of revision B. Its frozen table
starts from the frozen build's routed DEF and keeps ports, clock tree,
placement, pins, pin order and outline, with ``u_capture.read_run_q`` as
the one new sink of the clock tree. A goal holds the cells added, removed
and moved by both ECOs to 4,500. The faults to be caught are those of
revision B (section 15.4). ``make signoff`` judges the frozen build, the
kit release 1.1 build and the mended ECO build. The functional ECO build's
own sign-off and views, and revision B's, run by hand.

17 Limitations
==============

A single 4 ms snapshot can straddle a transition of the pilot's secondary
code, which splits the correlation and lowers the peak by up to the full
signal for a transition at mid-snapshot. This is a property of single-period
acquisition and is not corrected.

The search covers bins of 250 Hz, so a signal between two bins loses up to
0.9 dB in the FFT search. The correlator's offsets of one third of a bin
recover most of it in the refined power.
