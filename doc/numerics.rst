.. ===========================================================================
.. numerics.rst : fixed-point scaling and detection margin of Siskin-ACQ
.. ===========================================================================

==========================
Siskin-ACQ numerics
==========================

1 Datapath scaling
==================

The search datapath carries 16-bit I/Q words from the sideband filters to the
last inverse stage, 8-bit I/Q words for the replica spectrum, and 16-bit
unsigned delay powers. Every transform stage adds four points, multiplies by a
12-bit twiddle and drops 12 + *h* bits, so with *h* = 1 the rms of
uncorrelated noise is the same at the output of a stage as at its input (the
sum doubles it and the shift halves it). A coherent signal doubles at each
stage instead, which is where the headroom goes. The arithmetic is given in
*Siskin-ACQ specification*, sections 5 to 7. The shifts are set in
``acq_pkg`` and read from there by the reference model.

The values below were checked with the model and left as they were. The
sampled input is assumed to be quantized with the magnitude threshold at one
standard deviation, which gives a mean square of 3.54 per component.

The table below gives the derived noise rms at each point, the largest
magnitude seen over 20 snapshots at 50 dB-Hz (before clamping) and the margin
to the clamp.

=========================  ======  ==============  =========  ========  ========  ======
Point                      Word    Scaling         Noise rms  Largest   Margin    Clamps
                                                   (derived)  50 dB-Hz  dB
=========================  ======  ==============  =========  ========  ========  ======
sideband filter output     16 bit  exact           213        834 (a)   31.9      never
sideband stages 0 to 5     16 bit  shift 1 each    213        1,073     29.7      0
replica time samples       16 bit  amplitude 64    64         64 (a)    54.2      never
replica stages 0 to 5      16 bit  1 1 1 1 2 2     64 to 16   240       42.7      0
replica spectrum           8 bit   sat to 127      11.3       51        7.9       0
product                    16 bit  shift 4         213        2,403     22.7      0
inverse stages 0 to 4      16 bit  shift 1 each    213        1,983     24.4      0
power of one sideband      16 bit  shift 13        44 (mean)  5,396     10.8      0
power sum                  16 bit  clamp           88 (mean)  9,941     8.2       0
=========================  ======  ==============  =========  ========  ========  ======

Values marked (a) are bounds of the arithmetic rather than observations. The
margins of the 16-bit words are in dB of amplitude and those of the power
words in dB of power.

1.1 Sideband filters and forward transforms
-------------------------------------------

The taps sum to 278 in magnitude, so an output component is at most 834, and
their squares sum to 12,774, which gives a noise rms of 213 per component.
The forward transforms keep that rms. The largest component seen on noise
alone was 1,295 over 1,000 snapshots, 28 dB below the clamp. A signal does
not raise the spectrum, because its power is spread over all bins by the
code. The margin is used only by a narrowband interferer. A tone gathers into
one bin with a gain of 64, so a tone above 512 in amplitude at the filter
output clamps its own bin, and no flag reports that.

1.2 Replica
-----------

The replica samples are +64 or -64, so the spectrum has an rms magnitude of
64 x 64 = 4,096 before scaling and 16 after the eight bits of stage shift,
or 11.3 per component. The largest stored component over 60 codes was 55 of
127. Rounding to 8 bits leaves a noise of 1/12 per component, 31.9 dB below
the replica, which costs nothing measurable. One bit less of shift would
double the largest component to about 110 and leave a code with a stronger
spectral line at the clamp. One bit more would cost 6 dB of replica
precision.

1.3 Product and inverse transforms
----------------------------------

The product of a spectrum point (rms 213 per component) and a replica point
(rms 16) has an rms of 3,408 per component, and the shift of 4 brings it
back to 213. The inverse stages keep that rms on noise, while the correlation
peak doubles at each stage. Stage 5 writes the power from its exact sums,
whose noise rms is 426 per component, so the power of one sideband has a
mean of 2 x 426\ :sup:`2` / 2\ :sup:`13` = 44 and the sum of both a mean of
88. Note that the last value of ``SHIFT_INVERSE`` has no effect, because
stage 5 of an inverse transform stores no rounded point.

2 Delay power
=============

The power array must resolve the noise floor finely enough for a
peak-to-mean test. Over 1,000 noise-only snapshots of 41 bins the floor had a
mean of 87.4 (88.6 derived), a median of 73.2, 72 distinct values from 0 to
the median, and 0.05% of cells at 0. The truncation of the shift by 13 bits
lowers the mean by about half a unit per sideband, which raises the
peak-to-mean ratio by 0.04 dB against exact arithmetic.

The table below gives the largest power sum over 20 snapshots at each
C/N0, with the signal at a bin centre and at a delay that is a multiple of
four raw samples, which gives the largest peak the search can see.

=======  ==============  ==========  ========================
C/N0     Largest sum     Margin dB   Saturation flag set
=======  ==============  ==========  ========================
50       9,941           8.2         0 of 20
55       27,878          3.7         0 of 20
60       77,683          -0.7        20 of 20
=======  ==============  ==========  ========================

The power sum therefore starts to clamp between 55 and 60 dB-Hz, and the
saturation flag of the result reports it. No other point clamped at any of
these levels.

3 Detection
===========

3.1 Threshold and false alarm
-----------------------------

On noise each cell of the power sum is the sum of two independent sidebands,
so its ratio *t* to the mean follows a chi-square law of four degrees of
freedom, with P(ratio > *t*) = e\ :sup:`-2t` (1 + 2\ *t*). The table below
compares the measured fraction of cells above each level with that law, over
167,936,000 cells (1,000 snapshots of 41 bins).

=====  ===========  ==========  ==========
Level  Cells above  Measured    Law
=====  ===========  ==========  ==========
4      536,629      3.20e-3     3.02e-3
6      14,730       8.77e-5     7.99e-5
8      342          2.04e-6     1.91e-6
10     6            3.6e-8      4.3e-8
=====  ===========  ==========  ==========

With 41 bins of 4,096 cells the false-alarm probability of one acquisition
follows from the law as below.

=========  ==========================
Threshold  False alarm per acquisition
=========  ==========================
10.0       7.2e-3
11.0       1.1e-3
12.0       1.6e-4
13.0       2.3e-5
=========  ==========================

Of the 1,000 noise-only acquisitions one was detected at 12.0, with a
largest ratio of 12.15, against 0.16 expected. The mean largest ratio was
7.74 and the 99th percentile 9.70. The default threshold of 12.0 is kept.

3.2 Detection probability
-------------------------

The table below gives the detection probability of a 41-bin search
(-5 kHz to +5 kHz) at threshold 12.0, over 200 snapshots per C/N0, each
with its own random code, a random raw delay, a Doppler uniform over
-4.5 kHz to +4.5 kHz and a random carrier phase. A detection counts as
correct when the best bin is within one bin and the coarse delay within one
sample of the injected values. The refined-delay column also requires the
refined delay within two raw samples of the injected delay. The last column
repeats the search with exact arithmetic and no word limits.

=======  ===========  ===========  ==============  ==================
C/N0     Detected     Correct      Refined delay   Exact arithmetic
=======  ===========  ===========  ==============  ==================
38       0.005        0.005        0.005           0.005
40       0.050        0.050        0.050           0.050
42       0.405        0.405        0.405           0.400
44       0.725        0.725        0.725           0.720
46       0.940        0.940        0.940           0.940
48       1.000        1.000        1.000           1.000
50       1.000        1.000        1.000           1.000
=======  ===========  ===========  ==============  ==================

Half of the signals are found at about 42.6 dB-Hz and 90% at about 45.6
dB-Hz. The fixed-point search detects as many snapshots as exact
arithmetic, to within one in 200, so the word widths cost no sensitivity.
The sensitivity is set by the single 4 ms period, the split into sidebands
and the threshold. A threshold of 11.0 would move the curve down by about
0.4 dB (the ratio of the thresholds) for seven times the false alarms.

4 Rounding bias
===============

Every rounding in the transforms goes half up, which leaves a mean error of
about +0.25 LSB per stage on the outputs that carry no twiddle. Over 100
random inputs of full filter range, a forward transform differed from the
exact transform by 1.31 LSB rms, 1.20 LSB rms above bin 15, and by 22.4 LSB
on average at bin 0, where the bias collects. Against a noise rms of 213 this
has no measurable effect on detection.

5 Reproduction
==============

Every figure above was produced by the commands below, run from the project
root with Python 3 and numpy. The study uses two worker processes, and its
first command runs in about 15 minutes.

==============  =============================================================================================
Sections        Command
==============  =============================================================================================
1 to 3          ``python3 model/scaling_study.py --trials 200 --noise 1000 --parts detection noise headroom``
4               ``python3 model/scaling_study.py --parts accuracy``
==============  =============================================================================================

The study writes its report to ``build/model/study/scaling_study.txt``.
