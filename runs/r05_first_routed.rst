.. ===========================================================================
.. r05_first_routed.rst : first routed layout and its sign-off
.. ===========================================================================

==================================
r05 First routed layout
==================================

1 Run
=====

The RTL of r04 and the flow of commit 8adaa81 were taken through clock tree
synthesis, global and detailed routing, repair on extracted wires, fill and
the GDS (``make final``). The whole sign-off was then started on that GDS
with four jobs and stopped after 48 minutes, once the slack check had shown
a miss that needed a new layout. The design rule check had reached 20 of its
189 windows by then.

The first attempts of the flow failed before the layout was routed. The
table below lists each one with its cause and fix.

=========================  ========================================  ==========================================
Attempt                    Failure                                   Fix
=========================  ========================================  ==========================================
tree, first                setup repair undid itself (WNS -59.9 ps,  the flow's own mode no longer times setup
                           7,258 ends at SE pins)                    from scan_en and test_mode, which both
                                                                     sign-off modes hold constant
global route, first        overflow up to 155% in the channels of    channels widened from 20 to 24 um, with a
                           the spec_l and work memory pairs,         soft placement blockage above a 16.2 um
                           filled with cells to their top            mouth
fill                       no filler for the LVT and SLVT implants   fill and decap cells of all three flavors
=========================  ========================================  ==========================================

2 Layout
========

The figures below come from ``build/flow/reports`` and
``make layout-figures``.

==========================  ==============================
Figure                      r05
==========================  ==============================
setup WNS at SS, tree       +14.7 ps
setup WNS at SS, routed     +17.4 ps (flow's extraction)
hold WNS, SS and FF         +10.9 ps
global route overflow       458 tracks (2.9% of the die
                            over 100%, at most 109%)
router violations           0
logic instances             124,857
hold buffers                15,908
clock tree buffers          757
fill and decap cells        217,063
utilization                 50.1% without fill
SLVT share of logic cells   8.5%
==========================  ==============================

3 Sign-off
==========

Lock, size, design, structure, placement, grid, coverage, LVS, crossings,
bench, equivalence, macros, electrical, parasitics, corners and power passed.
Mode func met setup and hold at every corner, as the table below shows, and
the slack check failed in mode shift only.

=========  ==========  ==========  ==========
Mode       Corner      Setup (ns)  Hold (ns)
=========  ==========  ==========  ==========
func       SS          +0.0808     +0.0329
func       TT          +0.1846     +0.0192
func       FF          +0.2407     +0.0106
shift      SS          +5.9925     -0.0984
shift      TT          +6.2265     -0.1078
shift      FF          +6.3588     -0.1084
=========  ==========  ==========  ==========

::

    FAIL  slack        39 of 45 items passed, 2719 s
      fail removal/shift/FF: -0.1084 ns (at least 0), fe_rst_n to
        u_capture.u_read_reset_sync.stage2_q$_DFF_PN0_/RESETN; 2 of 8 endpoints miss
      fail hold/shift/FF: -0.072547 ns (at least 0), fe_rst_n to
        u_capture.u_write_ready_sync.stage2_q$_DFF_P_/D; 300 of 34567 endpoints miss

In mode shift ``test_mode`` bypasses the reset synchronizers, so
``fe_rst_n`` reaches the core side of the FIFO as data. Its input delay counts
from the fe_clk tree (66 ps at FF) and the registers it reaches sit on the clk
tree (344 ps), so their removal and hold checks see 280 ps of skew. The
flow's own mode had cut the hold checks of both raw resets, as mode func does,
so the flow never repaired these paths.

4 Fix
=====

The flow's own mode now gives both raw resets a minimum input delay of 0 on
their clocks and keeps their hold checks, while mode func still cuts them.
Run r06 is the layout with this fix.

5 Not run
=========

The sign-off was stopped before mutants, gatesim, rtl, routing, ir, drc,
clocks, sdc, constrained, exceptions, goals and record had reported. The own
checks (scan shift, four-state, layout figures) ran on r06 only.
