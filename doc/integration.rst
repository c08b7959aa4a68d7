.. ===========================================================================
.. integration.rst : hard block views and rules for the SoC integrator
.. ===========================================================================

===============================
Siskin-ACQ integration
===============================

1 Block
=======

``siskin_acq`` is delivered as a hard block on ASAP7. Its die is
586.548 x 151.2 um (88,686 um2) around a core of 582.228 x 146.88 um, with
a margin of 2.16 um on every side. It holds ten SRAM macros in one wall
along the north edge and 120,913 placed logic instances (run r07). The core
clock ``clk`` runs at 1.06 GHz (943 ps) and the front-end clock ``fe_clk``
at 65.536 MHz (15.258 ns), asynchronous to it. Function, ports and packets
are given in *Siskin-ACQ interface*, and floorplan and clocking in
*Siskin-ACQ specification*, sections 2 and 11.

Every view described here comes from the frozen build, the routed layout
of run r07. Its own reports give the same routed slack as r07 (+19.8 ps
setup and +11.0 ps hold at SS in the flow's constraints). The views are
written by ``make handoff`` into ``build/handoff/frozen``. Figures taken
from the views name them, and other figures name the sign-off run. A figure
that rests on the SRAMs' Liberty view, which exists for the typical corner
only, is marked as an estimate.

2 Pins
======

2.1 Edges and layers
--------------------

Signal pins stand on the west and east edges only, on M4 and M6. The north
and south edges face the tracking-channel array and the application
cluster and carry no pins. The supplies are M9 straps over the whole block
(section 8). The table below lists the pins from south to north along each
edge, as the pin order file of the frozen build gives them.

=====  =======  ===============================================  ======  ==================
Edge   Order    Ports                                            Layers  y (um)
=====  =======  ===============================================  ======  ==================
west   1-12     ``scan_in[1:9]``, ``scan_in[13:15]``             M4, M6  4.044 to 4.620
west   13       ``fe_rst_n``                                     M6      102.480
west   14       ``fe_valid``                                     M6      104.784
west   15-23    ``fe_data[7:0]``, ``fe_clk`` (order 16)          M4, M6  110.700 to 114.000
west   24-27    ``scan_in[0]``, ``scan_in[10:12]``               M4, M6  146.988 to 147.152
east   1-16     ``scan_out[15:0]``                               M4, M6  34.956 to 37.068
east   17-80    ``m_axis_tdata[63:0]``, bit 63 first             M4      44.076 to 50.124
east   81       ``m_axis_tlast``                                 M6      51.920
east   82       ``m_axis_tready``                                M4      52.428
east   83       ``s_axis_tvalid``                                M4      56.556
east   84-150   ``s_axis_tdata[63:0]``, bit 63 first, with       M4, M6  57.420 to 63.468
                ``s_axis_tlast`` (85), ``m_axis_tvalid`` (108)
                and ``s_axis_tready`` (131) on M6
east   151      ``clk``                                          M4      70.092
east   152      ``scan_en``                                      M4      78.636
east   153      ``rst_n``                                        M6      102.096
east   154      ``test_mode``                                    M6      102.608
=====  =======  ===============================================  ======  ==================

The west pins stand at x = 0 and the east pins at x = 586.548 um. An M4 pin
is 0.084 x 0.024 um and an M6 pin 0.069 x 0.032 um.

2.2 Pin order file
------------------

``siskin_acq_pins.csv`` holds one row for every pin with its edge, order
along the edge, name, direction, layer, centre and shape size in um. It is
written from the routed DEF by ``scripts/pin_order.py``. Each M9 supply
strap is one row on the edge ``face``, ordered from west to east.

3 Clocks
========

The block has two clocks, each entering on its own pin, with a tree of its
own inside the block. Their periods in each mode are below.

==========  ============  ==============  =================================
Clock       Mode func     Mode shift      Registers
==========  ============  ==============  =================================
``clk``     943 ps        10 ns           every unit, the SRAM macros
``fe_clk``  15.258 ns     10 ns           front-end side of the capture unit
==========  ============  ==============  =================================

The clocks are asynchronous. Every crossing passes a two-flop synchronizer
or is qualified by a synchronized pointer, and is bounded by one core period
with its hold check cut (*Siskin-ACQ specification*, section 2). The top
must treat ``clk`` and ``fe_clk`` as unrelated.

3.1 Latency at the pins
-----------------------

The latency from each clock pin to the block's registers at each corner is
below, as the Liberty models of the frozen build give it (clock tree paths
at a transition of 20 ps on the clock pin, without derates).

==========  =====================  =====================  =====================
Clock       FF (ps)                TT (ps)                SS (ps)
==========  =====================  =====================  =====================
``clk``     298.6 to 346.7 (est.)  368.3 to 432.1         487.5 to 579.4 (est.)
``fe_clk``  58.8 to 64.7           71.6 to 78.4           92.5 to 101.4
==========  =====================  =====================  =====================

The SRAM macros' clock pins hang on the same tree as the registers, and
their load comes from the typical view at every corner, so the ``clk``
latencies at FF and SS are estimates. The registers on port paths stand
within 21 ps of their mean arrival (sign-off run r07, limit 30 ps).

Because ``clk`` reaches the port registers about half a period after the
pin, the pin-referred setup of the stream inputs is negative and their hold
requirement large (section 6.2). The top's tree must reach the ``clk`` pin
early by about the block's latency, or the top pays for the difference
with hold delay on every stream input.

The models also give the minimum period of each clock inside the block:
608.7, 658.7 and 923.2 ps for ``clk`` and 373.9, 493.3 and 714.4 ps for
``fe_clk`` at FF, TT and SS. These count the memory read paths, so they
are estimates at every corner. The minimum pulse width at SS is 164.6 ps
on ``clk`` and 75.4 ps on ``fe_clk``.

4 Resets
========

Each clock domain has its own active-low reset, asserted asynchronously and
released through a reset synchronizer after two edges of its own clock
(*Siskin-ACQ specification*, section 2). Functional registers reset
synchronously, so only the synchronizers hold asynchronous-reset cells.
Each reset can be asserted alone. Its outcome is given in *Siskin-ACQ
interface*, section 6, and summarized below.

==============  ==========  =============================================================
Reset           Domain      Outcome when asserted alone
==============  ==========  =============================================================
``rst_n``       ``clk``     ``s_axis_tready`` and ``m_axis_tvalid`` fall at once, packets
                            in flight are dropped, configuration and code slots are
                            cleared, no snapshot is held, the FIFO is emptied on both sides
``fe_rst_n``    ``fe_clk``  bytes are dropped, the FIFO is emptied on both sides, a capture
                            in progress ends with a capture error, configuration, code
                            slots and a held snapshot stay
==============  ==========  =============================================================

A pulse of any length clears the FIFO on both sides, even one shorter than a
period of the other clock. After ``rst_n`` rises, ``s_axis_tready`` stays
low for at least the first three ``clk`` cycles and rises by the sixth.
After ``fe_rst_n`` rises, bytes offered in the first two ``fe_clk`` cycles
are dropped.

In mode func the raw resets are bounded by one core period (943 ps) from the
pin, with no hold check, because the synchronizers retime their release.
The models give this bound as setup arcs on ``rst_n`` and ``fe_rst_n`` to
both clocks, and give the asynchronous clear of ``s_axis_tready`` and
``m_axis_tvalid`` as a combinational arc from ``rst_n`` (at most 218, 262
and 342 ps at FF, TT and SS). In test mode the synchronizers are bypassed
and the tester drives both resets as data on the shift clocks (section 7).

5 Stream packet rule
====================

Requests enter on ``s_axis`` and responses leave on ``m_axis``, both 64-bit
AXI4-Stream. Every packet is a whole number of beats, its first beat is a
header and its last beat has ``tlast`` high (*Siskin-ACQ interface*,
section 3). Every request gets exactly one response.

A core reset drops the packets in flight on both streams, and the block
takes the first request beat after it as a header. A partner that is not
reset with the block must therefore be told of ``rst_n``. The sender must
abandon a request that the reset cut and start again with a header, and the
receiver must discard a response that the reset cut, which ends without
``tlast`` (*Siskin-ACQ interface*, section 6.1).

``s_axis_tready`` stays low while a response is ready and not yet taken, so
a host that never takes responses stalls its own requests. ``m_axis_tdata``
and ``m_axis_tlast`` hold while ``m_axis_tvalid`` is high and
``m_axis_tready`` is low.

6 Port budgets
==============

6.1 Budgets of the constraints
------------------------------

The block was closed against the outside delays below, counted from the
mean clock arrival at the port registers (*Siskin-ACQ specification*,
section 10, and the sign-off limits). Every port is registered beside its
pin. Every input is driven by BUFx4_ASAP7_75t_R and every output drives
10 fF.

============================  =====  ===================================================
Ports                         Mode   Outside delay, minimum and maximum
============================  =====  ===================================================
``s_axis_*``, ``m_axis_*``    func   0 and 425 ps, inputs and outputs
``fe_data``, ``fe_valid``     func   0 and 6.1 ns, inputs
``scan_*``, ``test_mode``     func   0 and 30% of their clock's period
``rst_n``, ``fe_rst_n``       func   943 ps from the pin, no hold check
every port                    shift  0 and 3.0 ns, inputs and outputs
============================  =====  ===================================================

6.2 Timing at the pins
----------------------

The table below gives the block's timing at its pins, referred to the
clock pin, from the Liberty models of the frozen build, at 20 ps
transition and 10 fF. Setup and hold are the largest constraints at the
input pins of each row. Clock-to-output is the largest late delay of the
row's outputs, with the smallest early delay in parentheses. Setup and
hold include the block's derates, and the delays do not (section 9).

===================================  =========  =============  =============  =============
Ports                                Figure     FF (ps)        TT (ps)        SS (ps)
===================================  =========  =============  =============  =============
stream inputs to ``clk``             setup      -55            -81            -114
(``s_axis_t*``, ``m_axis_tready``)   hold       232            288            388
stream outputs from ``clk``          clock to   507 (379)      620 (479)      827 (649)
(``m_axis_t*``, ``s_axis_tready``)   output
``fe_data``, ``fe_valid`` to         setup      52             83             138
``fe_clk``                           hold       32             37             40
``scan_in[0:14]`` to ``clk``         setup      -179           -205           -244
                                     hold       259            305            386
``scan_in[15]`` to ``fe_clk``        setup      -4             0              4
                                     hold       33             38             50
``scan_out[0:14]`` from ``clk``      clock to   466 (377)      602 (477)      839 (649)
                                     output
``scan_out[15]`` from ``fe_clk``     clock to   368 (352)      487 (471)      705 (660)
                                     output
``scan_en`` to ``clk``               hold       236            276            352
``rst_n`` to ``clk``                 setup      203            268            400
``fe_rst_n`` to ``fe_clk``           setup      401            549            808
===================================  =========  =============  =============  =============

No port path passes through an SRAM macro, so none of these figures rests
on the memories' typical view. ``scan_en`` and ``test_mode`` carry hold
arcs only, because both modes hold them constant and the layout's own
constraints leave their setup untimed (section 9).

7 Test mode and scan chains
===========================

Every functional flip-flop is a scan flip-flop on one of 16 chains, shifted
at 100 MHz with ``scan_en`` and ``test_mode`` both high (mode shift). Each
chain starts at ``scan_in[i]`` on the west edge and ends at ``scan_out[i]``
on the east edge. Chains 0 to 14 hold the ``clk`` registers and chain 15 the
``fe_clk`` registers, and no chain mixes domains or ends on a
synchronizer's first stage. The chain lengths below come from the scan
stitch of the frozen build and were shifted through in full by the
project's own checks (run r07).

=============  ==========  =======  =================================
Chains         Clock       Length   Pattern at ``scan_out``
=============  ==========  =======  =================================
0, 10          ``clk``     1,064    as shifted in
1-9, 11-14     ``clk``     1,065    inverted
15             ``fe_clk``  94       as shifted in
=============  ==========  =======  =================================

ASAP7's scan flip-flop has only an inverting output, so every stage inverts
and a chain of odd length returns its pattern inverted.

``test_mode`` bypasses the reset synchronizers, so that scan controls every
reset, and ``scan_en`` is the test enable of every clock gate. Both are
static. In mode func they are held low, and in mode shift both are high.
Capture cycles, with ``test_mode`` high and ``scan_en`` low, are no mode
of their own. Their function paths are timed by mode func at its shorter
period and the reset bypass by mode shift. ``scan_en`` reaches 16,073 sinks
through a tree of 1,245 buffers inside the block (frozen build), and its
pin load is 2.36 fF at TT.

8 Supplies
==========

The block has one supply, ``VDD`` at 0.63, 0.70 and 0.77 V at SS, TT and
FF, and ground ``VSS``. Both are brought out as straps on M9, the top
layer of the block's grid, which are the supply pins of the abstract. Each
net has 27 straps 1.6 um wide at a pitch of 21.6 um, running the full core
height (y = 2.151 to 149.049 um). The table below gives their centres.

=======  =======  ======================================
Net      Straps   Centres x (um)
=======  =======  ======================================
``VSS``  27       7.56 + 21.6 k, k = 0 to 26
``VDD``  27       10.76 + 21.6 k, k = 0 to 26
=======  =======  ======================================

Below the M9 straps, the grid has M8 straps at the same pitch, M7 straps
for the via arrays, M5 and M6 straps at 5.4 um and M1 and M2 rails. Each
macro's M4 supply pins are joined by M5 straps across the macro.

The static IR drop inside the block, fed at its M9 pins, was 1.31% of the
supply (9.2 mV) in sign-off run r07, at TT in mode func and 82.5 mW. Of the
3% allowed from the supply to the cells, 1.69% (11.8 mV at 0.70 V) is left
for the SoC grid down to the block's M9 pins. Both figures are estimates,
because 58.1 mW of that power is the memories', which rests on their
typical view and on the power that the sign-off configuration assumes for
them. The average current at that power is about 118 mA.

9 Views
=======

The views of the frozen build, made by ``make handoff``, are listed below
with the corner of each and what it leaves out. ``SHA256SUMS`` in the same
folder holds their checksums. Times are in ps and capacitances in fF.

=========================  ========  =======  ==============================================
File                       Corner    Size     Content
=========================  ========  =======  ==============================================
``siskin_acq.gds``         any       179 MB   Routed and filled layout, a copy of the
                                              flow's GDS. The SRAM macros are empty cells,
                                              whose layout the integrator merges.
``siskin_acq.v``           any       24 MB    Routed netlist with fill, decap and tap
                                              cells, without supply connections.
``siskin_acq.spef``        SS, TT,   201 MB   Parasitics of the routed layout. The kit has
                           FF                 one set of extraction rules, so one
                                              extraction serves every corner.
``siskin_acq.lef``         any       33 kB    Abstract with the die size, 181 signal pins,
                                              the M9 supply straps and obstructions over
                                              the whole die on M1 to M9, without antenna
                                              data.
``siskin_acq_func.sdc``    any       2.0 MB   Constraints of mode func as the timer holds
                                              them, written out plain with every list
                                              expanded. Port delays refer to a register's
                                              clock pin near the mean arrival.
``siskin_acq_shift.sdc``   any       2.0 MB   The same for mode shift.
``siskin_acq_SS.lib``      SS        0.49 MB  Timing model with setup and hold at the
``siskin_acq_TT.lib``      TT        0.50 MB  inputs, clock-to-output, clock tree paths,
``siskin_acq_FF.lib``      FF        0.50 MB  minimum period and pulse width, without
                                              power. The SRAMs come from their typical
                                              view (estimates as marked in sections 3
                                              and 8).
``siskin_acq_pins.csv``    any       14 kB    Pin order (section 2.2).
=========================  ========  =======  ==============================================

Each Liberty model is written in a session with its own corner's libraries
alone, because with several corners loaded the fast model would take the
slow corner's clock-to-output and hide hold misses at the top. The models
are written from the layout's own constraints, in which ``scan_en`` and
``test_mode`` are free, so one model per corner serves both modes, and the
top's case analysis on those pins selects the mode. The driving cell of the
constraints is left out of the models, because it would be counted into
every arc. The setup and hold constraints of the models include the
block's derates (5% on cells and nets, 10% on the SRAMs). The clock tree
paths and clock-to-output delays come without them, and are the same when
the model is written from constraints without derates (TT, frozen build).
The top should therefore derate the block's delays as its own cells and
leave the constraints as they stand. The models leave out the constraints' path exceptions given with
``-through`` or ``-to``. These are the crossing bounds, which lie inside
the block, and the cut between ``clk`` and ``fe_clk`` through ``scan_en``
and ``test_mode``, so those two pins carry hold arcs to both clocks. The
model's area (41,904 um2) is that of the placed cells and macros, and the
footprint is the LEF's.

Both SDC files read back without a warning on the frozen build and give
the same slack at SS as the constraints they were written from (+19.75 ps
setup and +32.95 ps hold in mode func, +437.18 ps and +32.95 ps in mode
shift). ``make handoff`` checks the views before it ends: the abstract's
pins against the planned edges and layers, the supply straps on M9, the pin
order against the abstract, arcs to ``clk`` or ``fe_clk`` at every port of
each model, and a clock latency and clock-to-output that rise from FF to TT
to SS.

10 ECO
======

The kit 1.1 ECO is described here when it lands.
