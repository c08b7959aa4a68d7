.. ===========================================================================
.. r04_placed_target_met.rst : placement that meets the trial target
.. ===========================================================================

=======================================
r04 Placement that meets the target
=======================================

1 Run
=====

The RTL of this run registers its response data behind the ready select and
is synthesized with an aim of 823 ps. Synthesis gave 98,183 cells with 16,081
registers, 11.3% of them SLVT. Placement with scan gave 110,115 standard cells
and 7,965 taps at 48.4% utilization, with SLVT at 6.9% of the cells.

The table below compares the run with r03.

==================  ==============  ==============
Figure              r03             r04
==================  ==============  ==============
synthesized cells   88,778          98,183
placed cells        101,587         110,115
setup WNS (func)    -174.4 ps       -12.8 ps
setup TNS (func)    -8.7 ns         -0.046 ns
failing endpoints   240             7
setup WNS (shift)   -2,681 ps       +463.7 ps
==================  ==============  ==============

2 Remaining paths
=================

Seven endpoints remain, all above the -47 ps target of the trial netlist.

::

    slack_ps cells logic start                           end
    -12.8    27    22    u_fft.u_twiddle.twiddle_re[15]  u_fft.g_cmul[2].u_cmul.re_re[27]
    -12.3    25    21    u_fft.u_twiddle.twiddle_re[15]  u_fft.g_cmul[2].u_cmul.re_re[25]
    -2.5     27    22    u_corr.sum_im[12][2]            u_corr.square_im[12][31]

Both are the first stage of a multiplier whose operand register drives many
gates. Timing repair after the clock tree and buffering of those operand
registers are expected to close them, and the first routed run will show it.

3 Not run
=========

Hold, congestion, clock tree, routing and every sign-off check beyond
``--early`` have not run on this layout. The area growth from tree and hold
buffers at the 2,467 macro inputs is an estimate in the outline (section 12
of the specification), not a measurement.
