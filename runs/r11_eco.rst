.. ===========================================================================
.. r11_eco.rst : kit release 1.1 ECO on the frozen layout
.. ===========================================================================

==================================
r11 Kit release 1.1 ECO
==================================

1 Kit release 1.1
=================

The ECO starts from the frozen layout of run r10. Its build folder was
copied into the ECO's checkout, where ``make final`` found nothing to redo,
and the DEF equals run r10's byte for byte.
``make kit11`` writes the kit 1.1 copies into ``build/kit11``. Of the
Liberty files that the flow reads, the INVBUF files of every flavor and
corner bar six cells each (INVxp33, INVxp67, HB1xp67 to HB4xp67), and the
SEQ files of the SLVT flavor bar every flip-flop, scan flop, latch and clock
gate. The layer RC and the extraction rules are scaled as the lines below
from its log show for one layer of each group.

.. code-block:: text

   layer_rc M3   capacitance 1.53955E-01 -> 1.69351E-01 fF/um (x1.10)
   layer_rc M6   capacitance 1.76146E-01 -> 2.02568E-01 fF/um (x1.15)
   rules    M3    304 rows x1.10   0.018 9.68634e-05 ... -> 0.018 0.00010655 ...
   rules    M6    327 rows x1.15   0.024 0.000143096 ... -> 0.024 0.00016456 ...

The frozen layout extracted once with each set of rules gives these
capacitances for two nets:

.. code-block:: text

   net                        kit 1.0 fF   kit 1.1 fF    ratio
   clknet_0_clk                   16.247       18.682    1.150
   _001001_                        1.852        2.041    1.102

The clock root net runs on M6 and takes the factor of 1.15, and the
signal net on M2 and M3 that of 1.10.

2 Frozen layout under kit 1.1
=============================

``make eco-before`` timed the frozen layout with the kit 1.1 Liberty and
extraction, one mode and corner a session. The layout holds no banned cell,
because synthesis and every layout step bar the xp cells and the SLVT
sequential cells. The table below gives the worst slack of each mode and
corner.

======  =============  =============  ============  ============
Corner  setup, func    setup, shift   hold          slew misses
======  =============  =============  ============  ============
SS      +20.4 ps       +391.8 ps      +37.0 ps      2
TT      +172.3 ps      +584.4 ps      +22.5 ps      0
FF      +209.6 ps      +687.3 ps      +12.9 ps      0
======  =============  =============  ============  ============

No timing endpoint fails. The capacitance increase takes 9.7 ps from the
worst setup path at SS, which the flow's own timing of the frozen layout
gives at +30.1 ps. The two slew misses lie at SS on the first buffers of
``s_axis_tdata[36]`` and ``s_axis_tdata[37]`` (325.6 ps and 322.4 ps
against 320 ps). Their port nets run 272 um and 250 um, mostly on M6 and
M7, from the east edge to buffers that timing repair had placed among the
engine's logic, and each takes the full increase of 15%.

3 ECO
=====

``make eco`` ran on the frozen database. Swaps within each cell's footprint
could not mend the two slew misses, because the frozen flow holds the port
nets. The ECO frees them for its repair with new cells and repairs slew with
10% of each limit in hand (commit 2083149), since a first ECO with no margin
left one port buffer at 321.6 ps in sign-off's extraction and a second with
5% left one at 335 ps after detailed routing. The repair added one buffer
between the pin and the port buffer of ``s_axis_tdata`` 26, 29, 33, 36, 37
and 38, and swapped one hold buffer for its SLVT twin. No cell was removed
or moved, and 12 nets were routed again. Its report:

.. code-block:: text

   logic instances, frozen              112518
   banned cells swapped                      0
   cells swapped in place                    1
   cells added                               6
   cells removed                             0
   cells moved                               0
   added, removed and moved                  6 of 4500
   after ECO                    setup    20.4 ps  hold    12.9 ps  slew 0  cap 0  fanout 0

4 Sign-off
==========

The ECO was judged with ``signoff run signoff/siskin_acq_eco.toml --only
slack,electrical,clocks,frozen,goals,faults,placement,routing,parasitics,corners``
(``-j 4``, 39 minutes). The checks below passed.

==============  ========  ===============================================
Check           Verdict   Figure
==============  ========  ===============================================
frozen          pass      7 of 7: ports, logic, clock tree, placement, pins,
                          pin order and outline unchanged
goals           error     the ECO's budget and the die area pass; the two
                          bench goals need the bench, which was not run
faults          pass      the planted SLVT flip-flop fails the count
slack           pass      45 of 45 items
electrical      pass      worst slew 299.1 ps against 320 ps
clocks          pass      port skew 19.3 ps, clock slew 29.0 ps
corners         pass      17 of 17 items, kit 1.1 Liberty and rules
parasitics      pass
placement       pass
routing         pass      0 violations
==============  ========  ===============================================

The frozen check's figures were 6 cells added, 0 removed, 0 moved and 1
resized, with 12 nets routed again, and the budget goal read 6 of 4,500.
The slacks under kit 1.1 are given below beside those of the frozen build
under kit 1.0 (run r10).

=====================  ==================  ==================
Slack                  r10, kit 1.0        r11, kit 1.1
=====================  ==================  ==================
setup, func, SS        +36.7 ps            +31.4 ps
setup, func, TT        +173.3 ps           +164.4 ps
setup, func, FF        +234.4 ps           +219.1 ps
hold, func, SS         +36.3 ps            +36.6 ps
hold, func, TT         +21.7 ps            +21.6 ps
hold, func and shift,  +11.7 ps            +11.9 ps
FF
setup, shift, SS       +427.6 ps           +414.8 ps
=====================  ==================  ==================

5 Not run
=========

The ECO's whole sign-off was not run. Not judged on the ECO build are the
bench and the goals that rest on it, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, macros, grid, power, IR drop, DRC, LVS,
sdc, constrained, exceptions and record. Release 1.0, with both
configurations and the release bars from one clean checkout, was open at
this run. Run r12 later made the ECO's whole sign-off, and run r13 made
release 1.0.
