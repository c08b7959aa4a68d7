.. ===========================================================================
.. r07_memory_clocks.rst : memory clock buffers and the whole sign-off
.. ===========================================================================

==================================
r07 Memory clock buffers
==================================

1 Run
=====

Run r06 failed the clock slew limit at 18 registers of one leaf, which also
carried the clock pin of ``u_work0``. The flow of commit f3a47f2 gives each
memory its own copy of the nearest leaf buffer, on that leaf's input net, so
the memory keeps the registers' latency and the leaf keeps its load. The
sign-off configuration of commit 7f3bac8 also lists the correlator's term
arrays as renamed registers for the rtl check (run r06, section 3). The
layout was built with ``make final`` and judged by the whole sign-off with
``--record`` (``signoff run signoff/siskin_acq.toml -j 8 --record``), which
took 88 minutes.

The table below compares the layout with r06.

==========================  ==================  ==================
Figure                      r06                 r07
==========================  ==================  ==================
setup WNS at SS, tree       -34.3 ps            -32.2 ps
setup WNS at SS, global     +11.4 ps            +4.8 ps
setup WNS at SS, routed     +22.7 ps            +19.8 ps
hold WNS, SS and FF         +10.4 ps            +11.0 ps
global route overflow       561 tracks          560 tracks
router violations           0                   0
logic instances             124,741             120,913
hold buffers                16,034              12,077
clock tree buffers          757                 767
standard-cell area          17,113 um2          16,794 um2
utilization without fill    50.1%               49.7%
SLVT share of logic cells   7.1%                7.6%
==========================  ==================  ==================

2 Sign-off
==========

The run ended in SIGNOFF FAIL with 27 checks passed and rtl failed, so the
only miss is the one listed in ``signoff/pending``. The clock slew of r06 is
gone (26.5 ps at TT, limit 60 ps), and the figures below come from its
``report.json``.

=========  ==========  ==========  ==========
Mode       Corner      Setup (ns)  Hold (ns)
=========  ==========  ==========  ==========
func       SS          +0.0265     +0.0327
func       TT          +0.1400     +0.0196
func       FF          +0.1963     +0.0108
shift      SS          +0.4587     +0.0327
shift      TT          +0.6203     +0.0196
shift      FF          +0.7058     +0.0108
=========  ==========  ==========  ==========

==================  ===========================================================
Check               Figure
==================  ===========================================================
clocks              latency 532 ps, skew 58 ps, port registers 21 ps, slew 26.5 ps
ir                  1.31% (9.2 mV), limit 3%
power               82.5 mW at TT, 58.1 mW of it in the memories
drc                 0 beyond the stock rules, on 189 of 944 windows
                    (100,745 stock markers)
routing             0 violations
coverage            99.4% of lines, 98.9% of branches
mutants             27 of 30, 18 of 20 in control logic
gatesim             22 of 22 runs, synthesized and routed netlist
goals               50,752 cycles a bin and lane, latency 13
record              15 figures written to ``runs/signoff.csv``
==================  ===========================================================

::

    FAIL  rtl          5 of 6 items passed, 5224 s
      fail registers: 1164 of 15811 registers' next states differ from the RTL:
        u_corr.negate_im[0][0], ... and 1159 more
      note: 384 registers of the RTL have no partner: u_corr.term_im[2][62], ...

The ``[[retimed]]`` entry for the term arrays changed nothing: the bits were
still unpaired and the same 1,164 registers failed. The check's points list
gives 192 registers of the one-bit arrays ``swap``, ``negate_re``,
``negate_im`` and ``opposed`` as different and the rest as unmatched or
undecided. The entry was taken out again. The project's equivalence step
proves the stitched netlist equal to the RTL and the equiv check proves the
routed netlist equal to the synthesized one, so the miss is thought to lie in
the pairing of names, which is not yet shown for the one-bit arrays. Writing
these arrays one level deep is the planned fix, after RTL freeze, with this
report as its reason.

The layout judged here equals a rebuild from a clean checkout of commit
893a493: ``make final`` there took 7 minutes and gave the same DEF, routed
netlist and synthesized netlist, byte for byte. ``make signoff`` itself was
not run as one command from a clean checkout.

3 Own checks
============

``make own-checks`` passed on this layout: all 16 scan chains shift a
pattern through in their recorded length (1,064 to 1,065 flops on clk, 94 on
fe_clk), no control output is unknown after reset in the RTL or the
synthesized netlist, and utilization (49.7%), aspect ratio (3.96:1), pin
sides and SLVT share (7.6%) are within the floorplan targets.
