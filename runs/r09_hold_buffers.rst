.. ===========================================================================
.. r09_hold_buffers.rst : scan chains ordered by clock tree leaf
.. ===========================================================================

==================================
r09 Hold buffers
==================================

1 Cause
=======

The layout of run r07 carries 12,077 hold buffers, a tenth of its logic
instances. The hold paths were studied on the clock tree step's database
before any repair (``CTS_TREE_ONLY=1``, which stops after the tree is built
and the SDC is read again with the tree in place). At FF 3,243 endpoints
fall below the 10 ps hold margin and at SS 335. The table below groups
them by endpoint.

====================================  ==========  ==========
Endpoints below the margin            FF          SS
====================================  ==========  ==========
scan inputs, from another flop        1,472       10
scan inputs, from a scan_in pin       15          15
memory data and address inputs        1,439       10
flop data inputs, from fe_rst_n       300         290
flop data inputs, other               15          8
reset pins, from fe_rst_n             2           2
====================================  ==========  ==========

Every scan link below the margin crosses from one leaf of the tree to
another, and none joins two flops of one leaf. The chains were stitched by
location after the first global placement, before the tree existed, so
6,874 of the 16,067 links crossed leaves. On such a link at FF the capture
clock, taken late, trails the launch clock, taken early, by 30.0 to 50.7 ps
(median 40.7 ps). Reconvergence gives back a median 17.0 ps, so the 5%
derates on the parted clock paths and the real skew leave about 24 ps. The
capture flop's hold time (median 6.4 ps), the 8 ps uncertainty and the
10 ps margin add to that, against a launch path of clock to QN and wire of
29 to 51 ps (median 40.1 ps).

The memory inputs fail for another reason. The macros' typical view has a
50 ps hold time, and each memory's clock pin, behind its own buffer and 25
to 45 um of wire, sees the clock 45 to 73 ps after the registers that write
it. The paths from fe_rst_n are the removal checks of mode shift that the
flow keeps: the port is timed at the mean arrival of the short fe_clk tree
(76 ps at FF) and reaches registers of the clk tree (350 ps). Neither group
was changed in this run.

The routed layout of r07 was read the same way, net by net. The table
below gives the endpoints that each hold buffer reaches forward through
logic.

====================================  ==========  ==========
Hold buffers reaching                 r07         r09
====================================  ==========  ==========
scan inputs only                      4,948       131
scan and flop data inputs             287         1
scan and memory inputs                65          3
memory inputs only                    4,618       4,780
flop data inputs only                 2,118       2,275
reset, enable, gate pins and mixes    41          24
total                                 12,077      7,214
====================================  ==========  ==========

The largest functional groups in r07 are the memory inputs (``u_work1``
855, ``u_replica`` 662, ``u_spec_l0`` 638), ``u_sideband.sample_word``
(514) and ``u_capture.word_q`` (405, from fe_rst_n). The scan links of r07
that join two flops of one leaf (8,748) carry no hold buffer, and those
that cross leaves (6,444) carry 5,155.

2 Fix
=====

The clock tree step now orders the chains again once the tree is built and
before any repair (``flow/scan_reorder.tcl``). Each chain keeps the flops
that the stitch gave it, so the chain lengths (1,064 to 1,065 on clk, 94 on
fe_clk) and the scan ports stay. Within a chain the flops are taken leaf by
leaf, and the leaves follow a depth-first walk of the tree whose subtrees go
from west to east. Leaves next to each other in that walk mostly hang on
one parent, so a crossing parts late in the tree. The leaf lying farthest
west opens the chain and the one farthest east closes it, so the port
links stay as short as in the stitch, and a synchronizer's first stage
still never ends a chain. The links cross leaves 1,254 times instead of
6,874. The new order is written to ``4_cts_scan_chains.json``, which the
scan shift check now reads with the routed netlist. The stitch's
``scan_chains.json`` still describes the global placement, which the
floorplan check reads.

On the tree before repair, 18 scan inputs remain below the margin at FF, 15
of them on the links from the scan_in pins. The functional endpoints were
left as they were: the margin, the derates and the memory clocks are
unchanged.

3 Results
=========

Both layouts were built with ``make final`` from the netlist of r07, ahead
of the synthesis change of run r08, and judged with ``signoff run
signoff/siskin_acq.toml --only slack,electrical``. The table below compares
them.

==========================  ==================  ==================
Figure                      r07                 r09
==========================  ==================  ==================
setup WNS at SS, tree       -32.2 ps            -37.7 ps
setup WNS at SS, global     +4.8 ps             -0.8 ps
setup WNS at SS, routed     +19.8 ps            +12.8 ps
hold WNS, flow summary      +11.0 ps            +10.8 ps
hold buffers                12,077              7,214
hold buffers, tree step     6,303               4,294
hold buffers, route step    5,085               2,675
logic instances             120,913             116,832
global route overflow       560 tracks          349 tracks
router violations           0                   0
wire length                 1,371,697 um        1,388,650 um
==========================  ==================  ==================

Both sign-off runs passed all 45 slack items and all 13 electrical items,
and their slacks are given below. In both the worst hold path is a scan
link at FF, into ``u_fft.u_input.second_bank1`` in r07 and within ``u_seq``
in r09.

==========================  ==================  ==================
Sign-off figure             r07                 r09
==========================  ==================  ==================
setup, func, SS             +0.0265 ns          +0.0254 ns
hold, func, SS              +0.0327 ns          +0.0335 ns
hold, func, FF              +0.0108 ns          +0.0107 ns
hold, shift, FF             +0.0108 ns          +0.0107 ns
electrical                  13 of 13 passed     13 of 13 passed
==========================  ==================  ==================

``make scan-shift`` passes on the routed netlist of r09: all 16 chains
shift the pattern through in their recorded length.

4 Open points
=============

Setup at SS lost 7 ps in the flow's routed summary and 1.1 ps at sign-off.
On the tree before repair the worst path starts at a flop whose QN now
drives a scan link of 80 um (``u_sideband.taps[15]`` to
``u_sideband.upper_q[171]``). The clock-gated
subtrees of ``u_sideband`` and ``u_fft`` span most of the core, so the
walk jumps across them: 122 links are longer than 40 um, against 33 in the
stitch. Buffering such links at their launching flop, or ordering the
leaves by distance as well as by tree, is untried.

The memory inputs now hold two thirds of the hold buffers. Section 5
gives a trial that hangs each memory's clock buffer one level higher in the
tree. The clocks check was not run on the layout of section 3, and its whole
sign-off is run r10.

5 Trial: memory clocks one level up
===================================

In the layout of section 3 each memory's clock pin arrives well after the
registers that write it. The table below gives, at FF, the clock arrival of
the launching registers (early, median over the memory's input paths) and
of the memory's clock pin as its hold check takes it (late).

==========  ============  ============  ============
Memory      Registers     Memory pin    Memory later
==========  ============  ============  ============
u_code      283.9 ps      329.0 ps      45.1 ps
u_power     297.1 ps      342.5 ps      45.4 ps
u_replica   299.1 ps      342.9 ps      43.8 ps
u_snapshot  293.9 ps      335.4 ps      41.5 ps
u_spec_l0   299.2 ps      357.3 ps      58.1 ps
u_spec_l1   298.7 ps      356.3 ps      57.6 ps
u_spec_u0   299.1 ps      336.1 ps      37.0 ps
u_spec_u1   299.0 ps      335.4 ps      36.4 ps
u_work0     299.7 ps      360.3 ps      60.6 ps
u_work1     299.3 ps      362.0 ps      62.7 ps
==========  ============  ============  ============

A request path into ``u_work1`` at FF shows it::

       0.86  290.22 ^ u_work1.addr_q[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      13.69  362.02 ^ u_work1.u_macro/clk (fakeram7_256x256)
     -16.48  353.55   clock reconvergence pessimism
      50.00  403.55   library hold time
            -462.58   data arrival time
              59.04   slack (MET)

The memory's own buffer sat on the input net of its nearest leaf, so the
memory pin was one buffer and 25 to 45 um of wire behind that net while
the registers were one leaf buffer behind it. With the derates at FF and
the 50 ps hold time the request paths needed added delay, and the path
above carries six hold buffers. At SS the same paths had 252 to 591 ps of
setup slack into the memory (484 ps on the path above), and the read paths
220 to 585 ps, so the memory clock could be moved ahead.

A trial of the clock tree step hung each memory's buffer on the input net of the
leaf's driver, one level up. The buffer is the largest tree buffer
(BUFx12) and stands a quarter of the way from the memory's clock pin, so
the tree buffer above drives most of the wire and the memory's 25 fF pin
sits on a short one. On the tree before repair, with placement parasitics,
the memory input pins below the 10 ps hold margin at FF fell from 1,274 to
159, while the flop data inputs with negative hold slack stayed at 308.
Other placements were tried on the same tree. Two levels up with the
buffer near the pin cleared the memory pins, but loaded the upper nets so
much that the registers below them moved later: the flop data inputs with
negative hold slack rose to 313 and 318, and their summed shortfall from
12,516 ps to 20,915 and 23,706 ps. With the buffer halfway or at the
branch, 365 to 1,548 memory pins stayed below the margin.

The table below gives the routed layout with the change, measured as in
the first table of this section.

=====================  ============  ============  ============
Memory                 Registers     Memory pin    Memory later
=====================  ============  ============  ============
u_code                 300.4 ps      323.2 ps      22.8 ps
u_power, u_replica     303.6 ps      328.2 ps      22.7 to 24.7 ps
u_snapshot             300.3 ps      318.9 ps      18.6 ps
u_spec_u0, u_spec_u1   306.5 ps      328.5 ps      21.9 to 22.0 ps
u_spec_l0, u_spec_l1   304.5 ps      343.1 ps      38.1 to 39.7 ps
u_work0, u_work1       307.5 ps      347.1 ps      39.5 to 40.1 ps
=====================  ============  ============  ============

Both layouts were built with ``make final`` from the same synthesized
netlist and the same placement (the placed DEF is equal byte for byte),
and the hold buffers were sorted by the endpoints they reach, as in
section 1. The table below compares them.

==================================  ==================  ==================
Figure                              r09 (section 3)     memory clocks up
==================================  ==================  ==================
hold buffers                        7,214               4,091
memory inputs only                  4,780               995
flop data inputs only               2,275               2,941
scan inputs only                    131                 128
other endpoints and mixes           28                  27
hold buffers, tree step             4,294               835
hold buffers, route step            2,675               3,256
hold buffers, routed repair         224                 0
setup WNS at SS, routed             +12.8 ps            +18.7 ps
hold WNS, flow summary              +10.8 ps            +5.1 ps
worst setup into a memory, SS       +252.1 ps           +262.0 ps
worst read path, SS                 +220.2 ps           +278.6 ps
global route overflow               349 tracks          515 tracks
router violations                   0                   0
wire length                         1,388,650 um        1,383,901 um
==================================  ==================  ==================

The repair's own counts for the layout of section 3 add up to 7,193, 21
fewer than the buffers found in its netlist. The memory buffers left (995,
most of them at ``u_work1``, ``u_replica``, ``u_spec_l0`` and ``u_work0``)
sit where the memory clock is still about 40 ps behind. The flop data
inputs gained 666 buffers, 474 of them on ``u_capture.word_q``, whose clock
arrives 6 ps later at FF than in section 3. On the tree before repair the
flop data inputs with negative hold slack were unchanged, so this was not
traced further.

The layout was judged with ``signoff run signoff/siskin_acq.toml --only
slack,electrical,clocks``. Slack passed all 45 items and electrical all 13.
The table below gives the slacks beside those of section 3.

==========================  ==================  ==================
Sign-off figure             r09 (section 3)     memory clocks up
==========================  ==================  ==================
setup, func, SS             +0.0254 ns          +0.0905 ns
hold, func, SS              +0.0335 ns          +0.0338 ns
hold, func, FF              +0.0107 ns          +0.0055 ns
hold, shift, FF             +0.0107 ns          +0.0456 ns
electrical                  13 of 13 passed     13 of 13 passed
clocks                      not run             not finished
==========================  ==================  ==================

The worst setup path at SS now runs from ``rst_n`` to ``s_axis_tready``.
The worst hold path at FF ends at a memory input (``u_work0.wdata_q[132]``
into ``u_work0.u_macro``), 0.5 ps above the 5 ps margin of the routed
repair. Global route overflow rose from 349 to 515 tracks. The clocks
check had not finished 45 minutes after slack and electrical had passed,
so the skew at the port registers and the clock slew of this layout are
unchecked, and the whole sign-off was not run on it.

The trial was not taken into the frozen layout. Its clocks check had not
finished when the closing sign-off of run r10 started from the scan order of
section 2 alone, and the hold margin at FF had fallen to 5.5 ps. It is the
first candidate for a later pass, once its clocks check has run.
