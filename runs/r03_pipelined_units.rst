.. ===========================================================================
.. r03_pipelined_units.rst : placement after pipelining the units
.. ===========================================================================

========================================
r03 Placement after pipelining the units
========================================

1 Run
=====

The pipelined FFT engine and correlator of r01 were synthesized at 943 ps and
placed on the final outline of 582.228 x 146.88 um. Synthesis gave 88,778
cells with 16,075 registers and 902 inferred clock gates, and placement
101,587 standard cells at 47.7% utilization.

==================  ==============
Figure              Value
==================  ==============
setup WNS (func)    -174.4 ps
setup TNS (func)    -8.7 ns
failing endpoints   240
setup WNS (shift)   -2,681 ps
==================  ==============

2 Paths
=======

The worst path per unit is below, from the placed report in mode func.

::

    unit       failing slack_ps logic start                   end
    ports      38      -174.4   7     m_axis_tready           u_seq.m_data_q[0]
    u_corr     124     -110.8   16    u_corr.term_im[1][3][1] u_corr.sum_im[16][17]
    u_fft      45      -61.1    18    u_fft.u_twiddle.twiddle_im[3] u_fft.g_cmul[1].u_cmul.re_im[30]
    u_seq      13      -46.5    20    u_seq.threshold_q[2]    u_peak.detected
    u_peak     14      -35.4    21    u_peak.power_q[16]      u_peak.bin_sum[25]

``m_axis_tready`` reached the response data through seven levels of queue
logic after its 425 ps outside delay. The unit paths had shortened, but
synthesis aimed at the full period and left each with a few ps to spare, so
placement wires took them below zero again. The shift figure came from the
crossing bound of r01, which was not yet changed in this run.

3 Fix
=====

Every response register of the sequencer now computes its next value for a
taken and a held beat, and ``m_axis_tready`` selects between them at the last
multiplexer. Synthesis aims at 823 ps of the 943 ps period. Run r04 gives the
figures after both changes.
