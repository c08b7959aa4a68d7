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
along the north edge and 112,518 placed logic instances (run r10). The core
clock ``clk`` runs at 1.06 GHz (943 ps) and the front-end clock ``fe_clk``
at 65.536 MHz (15.258 ns), asynchronous to it. Function, ports and packets
are given in *Siskin-ACQ interface*, and floorplan and clocking in
*Siskin-ACQ specification*, sections 2 and 11.

Five builds are delivered. The frozen build is the routed layout of run r10
with the views of kit release 1.0. Its own reports give +30.1 ps setup at SS
and +12.5 ps hold in the flow's constraints. The ECO build is the same
layout brought to kit release 1.1 (runs r11 and r12, section 10) and carries that
release's Liberty and extraction. Both builds are signed off at release 1.0
(run r13). Release 1.1 adds the functional ECO build, which mends the
overflow flag of an early ABORT in metal (section 11), and signs off all
three builds again (run r16). Revision B is a new layout of the mended RTL
on kit release 1.1 with three further mends (section 12, run r20). The
mended ECO build carries revision B's RTL on the frozen routed database,
with the frozen pins, and is the build to integrate (section 13, run r22).
Figures in sections 2 to 9 are the frozen build's
unless they name another build. Figures taken from the views name
them, and other figures name the sign-off run. A figure that rests on the
SRAMs' Liberty view, which exists for the typical corner only, is marked as
an estimate.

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
west   13       ``fe_rst_n``                                     M6      99.920
west   14       ``fe_valid``                                     M4      101.580
west   15-23    ``fe_data[7:0]``, ``fe_clk`` (order 18)          M4, M6  104.144 to 107.728
west   24-27    ``scan_in[0]``, ``scan_in[10:12]``               M4, M6  146.988 to 147.152
east   1-16     ``scan_out[15:0]``                               M4, M6  41.196 to 44.240
east   17-80    ``m_axis_tdata[63:0]``, bit 63 first             M4      45.900 to 51.948
east   81       ``m_axis_tready``                                M4      52.908
east   82       ``m_axis_tlast``                                 M4      53.196
east   83       ``s_axis_tvalid``                                M6      56.144
east   84-150   ``s_axis_tdata[63:0]``, bit 63 first, with       M4, M6  56.528 to 63.468
                ``s_axis_tlast`` (84), ``m_axis_tvalid`` (102)
                and ``s_axis_tready`` (111) on M6
east   151      ``clk``                                          M4      70.476
east   152      ``scan_en``                                      M4      78.732
east   153      ``rst_n``                                        M4      99.756
east   154      ``test_mode``                                    M6      100.176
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
``clk``     265.3 to 311.9 (est.)  323.2 to 379.9         423.8 to 501.6 (est.)
``fe_clk``  117.4 to 123.6         144.6 to 151.4         190.0 to 198.3
==========  =====================  =====================  =====================

The SRAM macros' clock pins hang on the same tree as the registers, and
their load comes from the typical view at every corner, so the ``clk``
latencies at FF and SS are estimates. The registers on port paths stand
within 18 ps of their mean arrival in both modes and at every corner
(sign-off run r10, limit 47 ps in mode func).

Because ``clk`` reaches the port registers about half a period after the
pin, the pin-referred setup of the stream inputs is negative and their hold
requirement large (section 6.2). The top's tree must reach the ``clk`` pin
early by about the block's latency, or the top pays for the difference
with hold delay on every stream input.

The models also give the minimum period of each clock inside the block:
587.8, 654.3 and 912.9 ps for ``clk`` and 263.9, 339.4 and 489.1 ps for
``fe_clk`` at FF, TT and SS. These count the memory read paths, so they
are estimates at every corner. The minimum pulse width at SS is 156.7 ps
on ``clk`` and 96.8 ps on ``fe_clk``.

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
``m_axis_tvalid`` as a combinational arc from ``rst_n`` (at most 213, 274
and 382 ps at FF, TT and SS). In test mode the synchronizers are bypassed
and the tester drives both resets as data on the shift clocks (section 7).
The models also carry hold arcs on both resets. These are the removal
checks of mode shift, which the layout's constraints keep, and they are
pessimistic in mode func, which has no hold check on the resets.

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
stream inputs to ``clk``             setup      -52            -54            -40
(``s_axis_t*``, ``m_axis_tready``)   hold       222            278            381
stream outputs from ``clk``          clock to   433 (347)      541 (433)      727 (579)
(``m_axis_t*``, ``s_axis_tready``)   output
``fe_data``, ``fe_valid`` to         setup      7              28             67
``fe_clk``                           hold       88             106            129
``scan_in[0:14]`` to ``clk``         setup      -145           -161           -183
                                     hold       228            270            341
``scan_in[15]`` to ``fe_clk``        setup      -42            -45            -51
                                     hold       79             93             115
``scan_out[0:14]`` from ``clk``      clock to   428 (343)      549 (428)      759 (573)
                                     output
``scan_out[15]`` from ``fe_clk``     clock to   401 (386)      528 (510)      758 (715)
                                     output
``scan_en`` to ``clk``               hold       212            244            302
``rst_n`` to ``clk``                 setup      208            270            393
                                     hold       199            239            301
``fe_rst_n`` to ``fe_clk``           setup      290            360            494
                                     hold       57             75             101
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
project's own checks (run r10).

=============  ==========  =======  =================================
Chains         Clock       Length   Pattern at ``scan_out``
=============  ==========  =======  =================================
0, 10          ``clk``     1,064    as shifted in
1-9, 11-14     ``clk``     1,065    inverted
15             ``fe_clk``  94       as shifted in
=============  ==========  =======  =================================

ASAP7's scan flip-flop has only an inverting output, so every stage inverts
and a chain of odd length returns its pattern inverted.

The mended ECO build adds one flip-flop, ``u_capture.read_run_q``, to chain
0 behind ``u_capture.flushed``, so there chain 0 holds 1,065 flip-flops and
returns its pattern inverted. Its own chain record gives the order, and
every chain shifted through in full (run r22).

``test_mode`` bypasses the reset synchronizers, so that scan controls every
reset, and ``scan_en`` is the test enable of every clock gate. Both are
static. In mode func they are held low, and in mode shift both are high.
Capture cycles, with ``test_mode`` high and ``scan_en`` low, are no mode
of their own. Their function paths are timed by mode func at its shorter
period and the reset bypass by mode shift. ``scan_en`` reaches 16,041 sinks
through a tree of 1,331 buffers inside the block (frozen build), and its
pin load is 3.45 fF at TT.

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

The static IR drop inside the block, fed at its M9 pins, was 1.30% of the
supply (9.1 mV) on ``VDD`` and 1.17% (8.2 mV) on ``VSS`` in sign-off run
r10, at TT in mode func and 82.3 mW. Of the 3% allowed from the supply to
the cells, 1.70% (11.9 mV at 0.70 V) is left for the SoC grid down to the
block's M9 pins. Both figures are estimates, because 58.1 mW of that power
is the memories', which rests on their typical view and on the power that
the sign-off configuration assumes for them. The average current at that
power is about 118 mA.

9 Views
=======

Each build has its own set of views, written by its own make target into
its own folder. The table below gives the source of each set.

==========  =====  ===========  ===========  ==================================
Build       Run    Stage        Kit release  Target and folder
==========  =====  ===========  ===========  ==================================
frozen      r10    ``6_final``  1.0          ``make handoff``,
                                             ``build/handoff/frozen``
ECO         r12    ``6_eco``    1.1          ``make handoff-eco``,
                                             ``build/handoff/eco``
==========  =====  ===========  ===========  ==================================

In the clean checkout of run r12, ``make handoff`` and ``make
handoff-eco`` built both sets again and their check passed on each, with
the latencies and clock-to-output times given below, and ``make
test-handoff`` passed its nine tests, seven of which show that check failing
on a bad view.

The frozen views are timed with the Liberty of kit release 1.0 and carry
its extraction. The ECO views are timed with the Liberty of kit release
1.1, which marks the banned cells ``dont_use`` and leaves every cell's
timing as it was, and carry an extraction with the release's raised wire
capacitance (section 10). An SoC built on kit release 1.1 must therefore
take the ECO build's views. The files of each set are listed below with the
corner of each, its size in both builds and what it leaves out.
``SHA256SUMS`` in each folder holds the checksums of its set. Times are in
ps and capacitances in fF.

=========================  ========  =======  =======  =====================================
File                       Corner    Frozen   ECO      Content
=========================  ========  =======  =======  =====================================
``siskin_acq.gds``         any       173 MB   173 MB   Routed and filled layout, a copy of
                                                       the build's GDS. The SRAM macros are
                                                       empty cells, whose layout the
                                                       integrator merges.
``siskin_acq.v``           any       24 MB    24 MB    Routed netlist with fill, decap and
                                                       tap cells, without supply
                                                       connections.
``siskin_acq.spef``        SS, TT,   192 MB   198 MB   Parasitics of the routed layout.
                           FF                          Each kit release has one set of
                                                       extraction rules, so one extraction
                                                       serves every corner.
``siskin_acq.lef``         any       33 kB    33 kB    Abstract with the die size, 181
                                                       signal pins, the M9 supply straps
                                                       and obstructions over the whole die
                                                       on M1 to M9, without antenna data.
``siskin_acq_func.sdc``    any       2.0 MB   2.0 MB   Constraints of mode func as the
                                                       timer holds them, written out plain
                                                       with every list expanded. Port
                                                       delays refer to a register's clock
                                                       pin near the mean arrival.
``siskin_acq_shift.sdc``   any       2.0 MB   2.0 MB   The same for mode shift.
``siskin_acq_SS.lib``      SS        0.49 MB  0.49 MB  Timing model with setup and hold at
``siskin_acq_TT.lib``      TT        0.50 MB  0.50 MB  the inputs, clock-to-output, clock
``siskin_acq_FF.lib``      FF        0.50 MB  0.50 MB  tree paths, minimum period and pulse
                                                       width, without power. The SRAMs come
                                                       from their typical view (estimates
                                                       as marked in sections 3 and 8).
``siskin_acq_pins.csv``    any       14 kB    14 kB    Pin order (section 2.2).
=========================  ========  =======  =======  =====================================

The abstract and the pin order file are the same in both builds, byte for
byte. The constraints differ only in the register clock pin that each port
delay refers to, which follows each build's own clock arrival.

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
leave the constraints as they stand. The models leave out the constraints'
path exceptions given with ``-through`` or ``-to``. These are the crossing
bounds, which lie inside the block, and the cut between ``clk`` and
``fe_clk`` through ``scan_en`` and ``test_mode``, so those two pins carry
hold arcs to both clocks. The model's area (41,213 um2, and 0.47 um2 more
in the ECO build) is that of the placed cells and macros, and the footprint
is the LEF's.

Both SDC files of the frozen build read back without a warning and give
the same slack at SS as the constraints they were written from (+30.11 ps
setup and +36.77 ps hold in mode func, +406.04 ps and +36.77 ps in mode
shift). Those of the ECO build do the same with the kit 1.1 views
(+20.44 ps and +37.03 ps in mode func, +391.78 ps and +37.03 ps in mode
shift). ``make handoff`` checks the views before it ends: the abstract's
pins against the planned edges and layers, the supply straps on M9, the pin
order against the abstract, arcs to ``clk`` or ``fe_clk`` at every port of
each model, and a clock latency and clock-to-output that rise from FF to TT
to SS. Every check passes on both builds.

10 ECO
======

Kit release 1.1 came after the RTL freeze. It bans inverters and buffers
below x1 drive and every SLVT flip-flop, latch and clock gate, and raises
wire capacitance per unit length by 10% on M1 to M3 and by 15% on M4 to M7,
in the layer RC and in the extraction rules alike. Cell timing, the macros'
views and the DRC and LVS decks are unchanged (*Siskin-ACQ specification*,
section 13). The ECO build of run r11 brings the frozen layout of run r10
to this release, and run r12 built it again from a clean checkout, with
the same changes, and signed it off. Every figure in this section is from
run r11 unless it names another.

10.1 Frozen layout under kit 1.1
--------------------------------

The frozen layout was extracted with the kit 1.1 rules and timed with its
Liberty, one mode and corner a session. None of its 337,799 standard cells
is banned, and it meets setup and hold in both modes at every corner. The
table below gives its worst slacks.

=====  ======  ==========  ==========  ===========
Mode   Corner  Setup WNS   Hold WNS    Slew misses
=====  ======  ==========  ==========  ===========
func   SS      +20.4 ps    +37.0 ps    2
func   TT      +172.3 ps   +22.5 ps    0
func   FF      +209.6 ps   +12.9 ps    0
shift  SS      +391.8 ps   +37.0 ps    2
shift  TT      +584.4 ps   +22.5 ps    0
shift  FF      +687.3 ps   +12.9 ps    0
=====  ======  ==========  ==========  ===========

Under kit release 1.0 the same timing gives +30.1 ps of setup at SS in
mode func, so the raised capacitance costs 9.7 ps there. The only misses
are two slew limits at SS, at the port buffers of ``s_axis_tdata[36]`` and
``s_axis_tdata[37]``. Their port nets run 272 and 250 um from the east
edge into the core, and with the raised capacitance the buffers' inputs see
transitions of 325.6 and 322.4 ps against a limit of 320 ps. No
capacitance or fanout limit is missed.

10.2 Changes
------------

The ECO repairs slew with 10% of each limit in hand, because the
sign-off's extraction can read a transition a few ps higher than the ECO's
own timing. It swapped one hold buffer (BUFx2_ASAP7_75t_R) for its SLVT
twin of the same footprint, and put one buffer on each of six input port
nets (``s_axis_tdata`` bits 26, 29, 33, 36, 37 and 38), between the pin and
its port buffer, in free sites with every other cell locked. The table
below counts the changes against the budget of 4,500, which is 4% of the
frozen layout's 112,518 logic instances.

==============================  ======
Change                          Cells
==============================  ======
banned cells swapped            0
other cells swapped in place    1
cells added                     6
cells removed                   0
cells moved                     0
added, removed and moved        6
==============================  ======

The new buffers are two BUFx3 and four BUFx2, and none is banned. They
displaced 9 of the 217,431 fill cells of the frozen layout, and 13 fill
cells were placed around them. Twelve nets were routed again, with no
router violation left. After the ECO no slew, capacitance or fanout limit
is missed in the ECO's own timing. The worst slacks are those of the table
in section 10.1, except setup at TT in mode func (+172.1 ps) and at FF in
mode func (+209.7 ps).

The ECO build's whole sign-off (run r12) judged it with the kit 1.1
Liberty and extraction and gave SIGNOFF PASS at ``siskin_acq_eco``. Its
frozen check compares the layout with the frozen DEF of run r10 and finds
no change of ports, logic, clock tree, placement, pins, pin order or
outline, and the ten macros stand where they stood. The table below gives
the main checks.

============  ================  ==============================================
Check         Result            Figures
============  ================  ==============================================
frozen        7 of 7 passed     0 changes; 6 added, 0 removed, 0 moved
slack         45 of 45 passed   setup +31.4 ps at SS, hold +11.9 ps at FF
electrical    13 of 13 passed   worst slew 299.1 ps at SS (limit 320 ps)
clocks        16 of 16 passed   port registers within 18.0 ps (func) and
                                19.3 ps (shift) of their mean arrival,
                                clock slew 29.0 ps at TT
ir            2 of 2 passed     1.30% on VDD, 1.17% on VSS (estimate)
drc, lvs      passed            0 violations on 189 of 944 windows; 0 opens,
                                0 shorts
rtl, equiv    passed            the synthesized netlist against the RTL,
                                the ECO's routed netlist against the
                                synthesized netlist
bench         passed            11 of 11 runs on the RTL, 22 of 22 on the
                                netlists
faults        1 of 1 passed     a planted SLVT flip-flop fails the
                                banned-cell count
goals         5 of 5 passed     6 cells changed (at most 4,500), die area,
                                cycles per bin, correlator latency
============  ================  ==============================================

10.3 Views of the ECO build
---------------------------

The ECO build's views differ from the frozen build's mainly through the
kit 1.1 extraction, because the cells' timing is unchanged and the new
buffers lie on data nets only. The raised wire capacitance slows the clock
tree and the port paths, so the clock arrives later at the port registers.
The clock-to-output delays grow by about as much as the latency, the
pin-referred setup of the inputs falls and their hold requirement grows.
The table below compares some figures of the two SS models.

===================================  ==============  ==============  ============
Figure at SS (ps)                    Frozen          ECO             Change
===================================  ==============  ==============  ============
``clk`` latency (est.)               423.8 to 501.6  446.6 to 528.4  +22.8, +26.8
``fe_clk`` latency                   190.0 to 198.3  197.0 to 205.6  +7.0, +7.3
``m_axis_tvalid`` clock-to-output    724.6           756.2           +31.6
``scan_out[0]`` clock-to-output      663.3           693.4           +30.1
``s_axis_tvalid`` setup              -108.0          -124.6          -16.6
``s_axis_tvalid`` hold               243.2           262.7           +19.6
``fe_data[0]`` setup                 -64.0           -70.1           -6.1
``clk`` minimum period (est.)        912.9           922.6           +9.7
===================================  ==============  ==============  ============

Across the rows of section 6.2 the ECO build's SS figures differ from the
frozen build's by at most 42 ps, the largest change being the
clock-to-output of ``scan_out``. A top that was closed with the frozen views
must be timed again with the ECO views and its own kit 1.1 extraction. The
early arrival that its ``clk`` tree needs at the pin (section 3.1) grows
by about 27 ps at SS.

11 Functional ECO
=================

The functional ECO build (release 1.1) mends the overflow flag of an early
ABORT in the kit release 1.1 build, by spare gates rewired in metal
(specification, section 14). It was the build to integrate from release
1.1 until revision B (section 12). Its whole sign-off passed and wrote its record in run r15, and release
1.1 judged it again with the other two builds on the released commit (run
r16). The frozen build and the kit release 1.1 build
stay as released, and both still report the previous capture's flag after
an early ABORT.

11.1 Behaviour at the ports
---------------------------

Only the RESULT header's sample overflow flag (bit 3) changes, and only for
an acquisition started without reuse. From the cycle after such a START is
accepted, the flag reads 0 until the acquisition's own capture finds the
FIFO full. An acquisition aborted before it takes a byte therefore returns
flags 0x02 wherever the ABORT falls, also when its RESULT waits behind
another response, where the earlier builds could return 0x0A after a
capture with overflow. A START with reuse still reports the
flag of the capture that made the held snapshot. Every other field, the
response order and the handshake timing are unchanged, and a host that
ignored bit 3 after an ABORT needs no change.

11.2 Masks
----------

No cell is added, removed, moved or resized, and fill is unchanged, so the
base layers, M8, M9 and the vias V7 and V8 equal those of the kit release 1.1
build. M1 changes in via enclosures only. V1 to V5 and M2 to M6 carry the
28 rerouted nets, and M7 and V6 lose one wire and two vias of a net that the
patch leaves without a load. A mask shop that holds the kit release 1.1 set
needs new masks for M1 to M7 and V1 to V6 alone.

11.3 Views
----------

``make handoff-eco2`` writes the views of the new build into
``build/handoff/eco2``, from stage ``6_eco2`` with the kit release 1.1
Liberty, and its check passed on them. The set has the same files as the ECO
build's (section 9), and every file is new: the GDS, netlist and SPEF carry
the patch, and the LEF, SDC, pin order and Liberty are written again from
it. The abstract, pin order and supply straps are those of the ECO build.
The interface timing of the models follows the ECO build's closely.
``make handoff-compare`` compares the two builds' models corner by corner,
value by value over every table, pin capacitance and limit, and writes its
report to ``build/handoff/compare/eco_eco2.txt``. Tables with different
indexes are both interpolated onto the union of the indexes. The target
fails where a port, arc or table stands in one model only, where a timing
value moves by more than 5 ps, about 1% of the stream ports' outside budget
(section 6.1), and where a capacitance moves by more than 2 fF, which slows
the budgets' input driver by about 3 ps at SS. Both limits are about twice
the largest change found. The target passes on these views, with the
largest changes below.

========================  ========  ========  ========
Largest change            FF        TT        SS
========================  ========  ========  ========
Clock tree path           0.03 ps   0.03 ps   0.03 ps
Clock-to-output           0.05 ps   0.07 ps   0.10 ps
Minimum period            0.47 ps   0.00 ps   0.01 ps
Input setup               2.35 ps   1.94 ps   2.00 ps
Input hold                1.70 ps   1.75 ps   1.81 ps
Input capacitance         1.080 fF  1.080 fF  1.080 fF
========================  ========  ========  ========

Setup and hold change most at ``s_axis_tdata[31]``, and setup at FF at
``m_axis_tready``. The input capacitance of ``s_axis_tdata[31]`` rises by
1.08 fF (46.19 to 47.27 fF at SS) and that of ``s_axis_tdata[27]`` by
0.22 fF, while every other port changes by less than 0.02 fF. The wires of
these ports are unchanged (mask check), so the difference comes from the
extraction of the rerouted nets beside them. A top that drives these two
ports must use the functional ECO build's models. The table below gives the
SS figures that section 10.3 lists for the ECO build.

===================================  ==============  ==============
Figure at SS (ps)                    ECO             Functional ECO
===================================  ==============  ==============
``clk`` latency (est.)               446.6 to 528.4  446.6 to 528.4
``fe_clk`` latency                   197.0 to 205.6  197.0 to 205.6
``m_axis_tvalid`` clock-to-output    756.2           756.2
``scan_out[0]`` clock-to-output      693.4           693.4
``s_axis_tvalid`` setup              -124.6          -124.6
``s_axis_tvalid`` hold               262.7           262.7
``fe_data[0]`` setup                 -70.1           -70.1
===================================  ==============  ==============

A top already timed with the ECO build's views keeps its timing, and takes
the new GDS, netlist and SPEF.

12 Revision B
=============

Revision B is a new layout of the mended RTL on kit release 1.1
(*Siskin-ACQ specification*, section 15). It carries the functional ECO's
fix of the early-ABORT flag and three further mends that the earlier builds
lack. Its pins differ from the frozen build's (section 12.2), so a top laid
out against the frozen pins takes the mended ECO build instead (section 13). Its whole sign-off passed and
wrote its record in run r20, and release 1.3 judged it again with the
frozen and the ECO build, with the release bars (run r21). The three
earlier builds stay as released, and each keeps the faults below.

12.1 Behaviour at the ports
---------------------------

*Siskin-ACQ interface* gives revision B's behaviour, which the mended ECO
build shares. The table below lists where the earlier builds differ from
it.

=========================================  ==================================  ==================================
Case                                       Revision B                          Earlier builds
=========================================  ==================================  ==================================
CODE_LOAD, CONFIG or START right behind    refused BUSY                        served after the RESULT and the
an ABORT that stops an acquisition                                             ACK have left, late by at least
                                                                               five cycles
START after a short ``fe_rst_n`` pulse,    every byte from the eighth          the next START can arm late and
an early ABORT, then START                 ``fe_clk`` edge on is captured      lose bytes
START while ``fe_rst_n`` is low            arms once the front end is out of   capture error when ``fe_rst_n``
                                           reset, captured as usual            rises in *t*\ :sub:`s` + 2 or later
Front-end reset falling in *t*\ :sub:`s`   captured as usual                   capture error
Front-end reset pulse that falls and ends  capture error                       captured as usual
within *t*\ :sub:`s` + 1
Front-end reset during a capture           capture-error RESULT header three   two cycles after; a fall taken at
                                           cycles after the fall, always       different edges can leave the
                                                                               acquisition in CAPTURE for good
ABORT before the capture takes a byte,     flags 0x02                          0x0A in the frozen and kit
after a capture with overflow                                                  release 1.1 builds
=========================================  ==================================  ==================================

Revision B arms a capture at most 97 cycles after its START, and at most 37
cycles after a reset rises (interface, section 4.1). A host that sends a
START at once after a reset sees phase CAPTURE for that long before bytes
are taken, with the eighth-edge deadline unchanged. Every other field, the
response order and the handshake timing are those of the functional ECO
build.

12.2 Layout and masks
---------------------

The floorplan, macro wall, pins, grid, scan chains and outline are made by
the same scripts and settings as the frozen build's, so the die, the
supply straps and each pin's edge are the frozen build's. The pin placer
follows the new placement, so the pins' positions, their order along each
edge and their layers (M4 or M6) differ from section 2.1. Revision B's
own pin order file gives them, and a top laid out against an earlier build
must route to them again. The block holds 119,885 placed
logic instances, 8.6% of them SLVT, at 49.7% utilization without fill, and
meets setup at SS by +21.6 ps and hold at FF by +13.4 ps in mode func with
the kit release 1.1 views (run r20). Every mask is new.

12.3 Views
----------

``make handoff-revb`` writes the views into ``build/handoff/revb`` from
stage ``6_final`` of ``build/revb/flow``, with the kit release 1.1 Liberty,
each corner in a session of its own, and its check passed on them (run
r20). The set has the files of section 9. The timing differs from the ECO
build's, since the clock tree and every path are new, so a top timed with
the earlier views must be timed again with these. The table below gives
the figures at SS that section 10.3 lists for the ECO build.

===================================  ==============  ==============
Figure at SS (ps)                    ECO             Revision B
===================================  ==============  ==============
``clk`` latency (est.)               446.6 to 528.4  468.9 to 548.4
``fe_clk`` latency                   197.0 to 205.6  93.8 to 108.6
``m_axis_tvalid`` clock-to-output    756.2           771.4
``scan_out[0]`` clock-to-output      693.4           750.6
``s_axis_tvalid`` setup              -124.6          -193.9
``s_axis_tvalid`` hold               262.7           318.0
``fe_data[0]`` setup                 -70.1           8.8
===================================  ==============  ==============


13 Mended ECO build
===================

The mended ECO build carries revision B's RTL on the routed database of the
functional ECO build (*Siskin-ACQ specification*, section 16), and it is
the build to integrate. Its ports behave as revision B's (section 12.1 and
*Siskin-ACQ interface*), so it carries the four mends that the frozen
build lacks. Its whole sign-off passed and wrote its record in run r22.

13.1 Layout and masks
---------------------

Macros, pins, pin order, outline and supply straps are the frozen build's,
and every cell of the frozen layout keeps its place, so a top laid out
against the frozen build's abstract takes this build without a change of
floorplan. 940 cells are added in free sites (946 with the kit release 1.1
ECO's, of a budget of 4,500), one spare gate is put to use, and no cell is
removed or moved. The block holds 113,464 placed logic instances at 49.0%
utilization without fill, 10.2% of them SLVT, and meets setup at SS by
+6.9 ps and hold at FF by +11.9 ps in mode func with the kit release 1.1
views (run r22).

A comparison of the routed DEF with the functional ECO build's
(``scripts/eco_masks.py``, run by hand in the checkout of run r22) found
new wiring on M2 to M7 and V1 to V6 on 2,198 nets, M1 changed in via
enclosures only, and V7, M8, V8 and M9 unchanged. With the new cells the
base layers change too, so a mask shop needs new masks for the base layers,
M1 to M7 and V1 to V6.

Chain 0 gains ``u_capture.read_run_q`` (section 7), and the tester's
patterns of that chain change with it.

13.2 Views
----------

``make handoff-eco3`` writes the views into ``build/handoff/eco3`` from
stage ``6_eco3``, with the kit release 1.1 Liberty, each corner in a
session of its own, and its check passed on them (run r22). The set has
the files of section 9, and the abstract, pin order and supply straps are
those of the ECO build. The clock tree is the ECO build's with one sink
more, and the figures at SS below differ from the ECO build's by up to
15 ps. The stream handshake outputs leave about 15 ps later and the input
budgets move by as much, so a top timed with the ECO build's views must be
timed again with these.

===================================  ==============  ==============
Figure at SS (ps)                    ECO             Mended ECO
===================================  ==============  ==============
``clk`` latency (est.)               446.6 to 528.4  448.8 to 531.4
``fe_clk`` latency                   197.0 to 205.6  197.0 to 205.6
``m_axis_tvalid`` clock-to-output    756.2           771.4
``scan_out[0]`` clock-to-output      693.4           706.4
``s_axis_tvalid`` setup              -124.6          -112.1
``s_axis_tvalid`` hold               262.7           278.0
``fe_data[0]`` setup                 -70.1           -70.1
===================================  ==============  ==============
