.. ===========================================================================
.. r01_trial_placement.rst : first placement of the full RTL
.. ===========================================================================

=====================================
r01 First placement of the full RTL
=====================================

1 Run
=====

The first full RTL, before any timing work, was synthesized at 943 ps and
placed on the planned floorplan with scan flip-flops and 16 chains. Synthesis
gave 83,127 cells with 14,266 registers, and placement 94,106 standard cells.
Placed timing at SS missed the -47 ps target by far.

==================  ==============
Figure              Value
==================  ==============
setup WNS (func)    -158.6 ps
setup TNS (func)    -82.5 ns
setup WNS (shift)   -3,016 ps
==================  ==============

2 Paths
=======

The worst paths in mode func were deep arithmetic inside one stage, as the
lines below from the placed timing report show.

::

    slack_ps cells logic start                        end
    -158.6   21    18    u_fft.u_butterfly.sum[78]    u_fft.g_cmul[2].u_cmul.product_re[19]
    -148.9   26    20    u_fft.u_twiddle.twiddle_re[19] u_fft.g_cmul[2].u_cmul.product_re[28]
    -142.0    6    -1    s_axis_tdata[41]             u_seq.beat_data_q[41]
    -137.2   28    20    u_corr.swap[1][15]           u_corr.sum_im[11][7]
    -128.6   27    22    u_corr.sum_im[8][0]          u_corr.quarter_power[8][31]

The twiddle multiplier formed its products and their sum in one stage. The
correlator rotated its samples in the same cycle as the 16-term adder tree and
accumulate, and squared its sums in one stage. In mode shift the ten worst
paths ran from ``rst_n`` and ``fe_rst_n`` into the synchronizers' first stages,
which the 943 ps crossing bound covered although the resets carry a 3.0 ns
input delay in that mode.

3 Fix
=====

The twiddle and replica multipliers and the squarers of the FFT engine now
register their partial products, and the butterfly and the twiddle lookup take
two stages (four cycles inside the fixed 1,056-cycle stage). The correlator
registers its rotated terms and splits its squares, and its result moves from
11 to 12 cycles after the last snapshot read, so the RESULT header leaves at
the 13-cycle limit. The crossing bounds now start at registers. Run r03 gives
the figures after these changes.
