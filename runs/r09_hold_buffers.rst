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
memory data and address inputs       1,439       10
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

The memory inputs now hold two thirds of the hold buffers. Hanging each
memory's clock buffer one level higher in the tree would move its clock
ahead by about one buffer stage, at the cost of setup into the memory and
hold out of it; that was not tried. The clocks check and the whole
sign-off were not run on this layout.
