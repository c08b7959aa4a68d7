.. ===========================================================================
.. r10_signoff.rst : whole sign-off of the frozen build from a clean checkout
.. ===========================================================================

==================================
r10 Whole sign-off, clean checkout
==================================

1 Run
=====

The frozen build was made and judged by one command,
``make signoff SIGNOFF_FLAGS=--record``, in a clean checkout of commit
d4492de whose ``build/`` was a fresh link to an empty folder, with an empty
``HOME``. It took 89 minutes: 10 for the flow from RTL to GDS, 78 for the
whole sign-off at ``-j 8`` and one for the own checks. The sign-off ended as
follows.

.. code-block:: text

   SIGNOFF PASS siskin_acq: 27 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

Lock was not applicable because the checkout had no locked limits beside
it to compare with, and the same check passes in the repository's own
folder and in CI. Record was not compared because the run wrote
``runs/signoff.csv``. The kit has no antenna rules, and the configuration
freezes nothing, lists no rebuilt view and no fault, and holds no hardened
block.

A first closing run from commit ba6c85b failed the electrical check:

.. code-block:: text

   fail port_buffers: 3 ports meet logic with no buffer or pad between:
        m_axis_tready, s_axis_tdata[58], s_axis_tdata[60]

Timing repair at placement had removed the buffers of these ports and hung
logic straight on them. The placement step now holds every port net once
``buffer_ports`` has run (commit d4492de), and that run was stopped.

2 Layout
========

The table below gives the layout's own figures, from the flow's reports
and the own check ``layout-figures``, beside those of r07.

==========================  ==================  ==================
Figure                      r07                 r10
==========================  ==================  ==================
synthesized cells           98,183              96,794
setup WNS at SS, routed     +19.8 ps            +30.1 ps
hold WNS, SS and FF         +11.0 ps            +12.5 ps
global route overflow       560 tracks          588 tracks
router violations           0                   0
logic instances             120,913             112,518
hold buffers                12,077              6,190
clock tree buffers          767                 821
utilization without fill    49.7%               48.9%
SLVT share of logic cells   7.6%                10.0%
==========================  ==================  ==================

3 Sign-off
==========

The checks and their main figures are listed below.

==============  ========  ===============================================
Check           Verdict   Figure
==============  ========  ===============================================
design, size    pass      96,794 synthesized cells
bench           pass      11 runs, 29.4 s
coverage        pass      99.4% of lines, 98.9% of branches
mutants         pass      28 of 30, 20 of 20 in control logic
gatesim         pass      22 of 22, synthesized and routed netlist
equiv           pass      routed against synthesized netlist
rtl             pass      13,042 of 16,080 next states proved, 0
                          differences in 64 random runs
structure       pass
crossings       pass      11 listed crossings
placement       pass      48.9% utilization
macros, grid    pass
routing         pass      0 violations
power           pass      82.3 mW at TT, 58.1 mW of it in the memories
ir              pass      1.30% on VDD, 1.17% on VSS
drc             pass      0 beyond the stock rules, 189 of 944 windows
lvs             pass      0 opens and 0 shorts on 122,796 nets
corners         pass
parasitics      pass
slack           pass      45 of 45 items
clocks          pass      port skew 16.1 ps, clock slew 27.8 ps
electrical      pass      worst slew 295.5 ps against 320 ps
sdc             pass
constrained     pass
exceptions      pass      12 exceptions
goals           pass      4 goals
==============  ========  ===============================================

The slacks of each mode and corner are given below.

=====================  ==========  ==========  ==========
Slack                  SS          TT          FF
=====================  ==========  ==========  ==========
setup, func            +36.7 ps    +173.3 ps   +234.4 ps
hold, func             +36.3 ps    +21.7 ps    +11.7 ps
setup, shift           +427.6 ps   +606.0 ps   +701.9 ps
hold, shift            +36.3 ps    +21.7 ps    +11.7 ps
=====================  ==========  ==========  ==========

4 Worst paths
=============

``make worst-paths`` timed the routed layout again on the sign-off run's
extraction of each corner and split the three worst setup paths of mode
func at SS and the worst hold path at FF into cell and wire delay, with the
routed length of their nets on each layer. Its slacks lie within 0.3 ps of
the sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 22 24 9 6 10 8 21

   * - Start
     - End
     - Slack
     - Cells
     - Cell delay
     - Wire delay
     - Routed length
   * - ``u_corr.square_re[161]``
     - ``u_corr.level_value[2][32]``
     - +36.4 ps
     - 28
     - 836.3 ps
     - 2.7 ps
     - 24 um: M2 15, M3 9
   * - ``u_fft.u_twiddle.twiddle_re[16]``
     - ``u_fft.g_cmul[2].u_cmul.im_re[15]``
     - +36.9 ps
     - 19
     - 834.2 ps
     - 2.9 ps
     - 77 um: M2 13, M3 36, M4 6, M5 4, M6 10, M7 9
   * - ``u_fft.u_twiddle.twiddle_re[16]``
     - ``u_fft.g_cmul[2].u_cmul.im_re[18]``
     - +39.1 ps
     - 20
     - 833.6 ps
     - 3.1 ps
     - 83 um: M2 14, M3 40, M4 6, M5 4, M6 10, M7 9
   * - ``u_corr.best_value[1]``
     - ``u_corr.square_im[287]``, scan input, hold at FF
     - +11.7 ps
     - 1
     - 32.2 ps
     - 0.3 ps
     - 8 um: M2 3, M3 4

The setup paths are logic, not wire. The correlator's path runs through
28 cells of the power sum and its first comparison on 24 um of M2 and M3,
and the twiddle paths through the complex multiplier's adder tree. Cell
delay includes the load of each net, so the wire's share shows mainly in
the cells. Each path is launched about 480 ps into the clock tree and
captured about 420 to 436 ps in, and clock reconvergence gives back 52 to
54 ps. The worst hold path is a scan link from one correlator register to
the next at FF, with one cell and 8 um of wire.

5 Not run or not judged
=======================

The DRC deck ran on 189 of the die's 944 windows, as the sign-off command
draws them, and 101,060 markers in 16 rules that stock blocks also break
were not judged. The memories are black boxes in DRC and LVS, their power
rests on their Liberty view, and every path through them rests on their
typical view only, so those figures are estimates. LVS traced the GDS's
metal to the cells' pins and extracted no device, since the kit has no LVS
deck. Crossings were not searched in mode shift. Glitch power is left out.
The rtl check rests 3,038 of 50,764 compare points on 64 random runs of
20,000 cycles, behind the correlator's squarers.
