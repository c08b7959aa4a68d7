.. ===========================================================================
.. README.rst : run table of siskin_acq
.. ===========================================================================

==================
Siskin-ACQ runs
==================

1 Run table
===========

Every run that decided something is listed below, failed ones too, with the
record that explains it. Slacks are at the SS corner with 5% OCV, 10% on the
macros and 28 ps setup uncertainty, in mode func unless noted. Up to r04 they
come from the flow's placement reports. From r05 on they come from the
sign-off command's extraction and timing, and hold is the worst of SS, TT
and FF in both modes. Overflow is that of global routing and DRC counts the
router's violations. Cell area is that of the standard cells without taps
and fill.

.. list-table::
   :header-rows: 1
   :widths: 6 14 10 10 10 10 9 12 19

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - placement
     - -158.6
     - -82.5
     - not run
     - not run
     - not run
     - not recorded
     - `r01 <r01_trial_placement.rst>`_
   * - r02
     - bench on RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r02 <r02_bank_parity.rst>`_
   * - r03
     - placement
     - -174.4
     - -8.7
     - not run
     - not run
     - not run
     - 15,019
     - `r03 <r03_pipelined_units.rst>`_
   * - r04
     - placement
     - -12.8
     - -0.046
     - not run
     - not run
     - not run
     - 15,694
     - `r04 <r04_placed_target_met.rst>`_
   * - r05
     - routed, sign-off stopped
     - +80.8
     - 0
     - -108.4 (shift)
     - 458 tracks
     - 0
     - not recorded
     - `r05 <r05_first_routed.rst>`_
   * - r06
     - whole sign-off
     - +30.9
     - 0
     - +10.0
     - 561 tracks
     - 0
     - 17,113
     - `r06 <r06_signoff.rst>`_
   * - r07
     - whole sign-off
     - +26.5
     - 0
     - +10.8
     - 560 tracks
     - 0
     - 16,794
     - `r07 <r07_memory_clocks.rst>`_
   * - r08
     - rtl check alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not recorded
     - `r08 <r08_rtl_names.rst>`_
   * - r09
     - slack and electrical checks
     - +25.4
     - 0
     - +10.7
     - 349 tracks
     - 0
     - not recorded
     - `r09 <r09_hold_buffers.rst>`_
   * - r10
     - whole sign-off
     - +36.7
     - 0
     - +11.7
     - 588 tracks
     - 0
     - 16,102
     - `r10 <r10_signoff.rst>`_
   * - r11
     - ECO, sign-off checks in part
     - +31.4
     - 0
     - +11.9
     - n/a
     - 0
     - 16,103
     - `r11 <r11_eco.rst>`_
   * - r12
     - ECO, whole sign-off
     - +31.4
     - 0
     - +11.9
     - n/a
     - 0
     - 16,103
     - `r12 <r12_eco_signoff.rst>`_
   * - r13
     - release 1.0, both builds
     - +36.7, ECO +31.4
     - 0
     - +11.7, ECO +11.9
     - 588 tracks
     - 0
     - 16,102, ECO 16,103
     - `r13 <r13_release.rst>`_
   * - r14
     - functional ECO, whole sign-off FAIL (faults)
     - +30.3
     - 0
     - +11.9
     - not run
     - 0
     - 16,103
     - `r14 <r14_eco2_signoff.rst>`_
   * - r15
     - functional ECO with the held-back RESULT case, whole sign-off PASS
     - +30.3
     - 0
     - +11.9
     - not run
     - 0
     - 16,103
     - `r15 <r15_eco2_signoff.rst>`_
   * - r16
     - release 1.1: all three builds, SIGNOFF PASS with the release bars
     - +30.3
     - 0
     - +11.9
     - not run
     - 0
     - 16,103
     - `r16 <r16_release.rst>`_
   * - r17
     - functional ECO netlist proved equal to the mended RTL (own target)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r17 <r17_eco2_equivalence.rst>`_
   * - r18
     - bench of release 1.2 on RTL and every netlist of the three builds,
       record of the bench checks, model comparison
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r18 <r18_bench_release12.rst>`_
   * - r19
     - release 1.2: all three builds, SIGNOFF PASS with the release bars
     - +30.3
     - 0
     - +11.9
     - not run
     - 0
     - 16,103
     - `r19 <r19_release.rst>`_
   * - r20
     - revision B: new layout of the mended RTL, SIGNOFF PASS
     - +21.6
     - 0
     - +13.4
     - 838
     - 0
     - 16,791
     - `r20 <r20_revb_signoff.rst>`_
   * - r21
     - release 1.3: frozen, ECO and revision B, SIGNOFF PASS with the release bars
     - +21.6
     - 0
     - +11.7
     - not run
     - 0
     - 16,791
     - `r21 <r21_release.rst>`_
   * - r22
     - mended ECO build: revision B's mends on the frozen routed database, SIGNOFF PASS
     - +6.9
     - 0
     - +11.9
     - not recorded
     - 0
     - 16,196
     - `r22 <r22_eco3_signoff.rst>`_

2 Pictures
==========

``siskin_acq_routed.png`` shows the routed layout of the frozen build (run
r10), ``siskin_acq_eco_routed.png`` that of the ECO build (run r12),
``siskin_acq_eco2_routed.png`` that of the functional ECO build (run r14),
``siskin_acq_revb_routed.png`` that of revision B (run r20) and
``siskin_acq_eco3_routed.png`` that of the mended ECO build (run r22).
They are the pictures that ``make final`` and ``make eco`` draw
(``flow/picture.tcl``), reduced to 1,200 pixels and 64 colours with
ImageMagick (``convert -resize 1200x -colors 64``) to keep them small.

``siskin_acq_units.png`` shows the logic cells of the frozen build (run
r10) with each unit in its own colour and its share of the cell area in
the legend. It is generated from the routed DEF by
``scripts/unit_picture.py`` (``make picture-units UNITS_TITLE="siskin_acq,
frozen build (run r10): logic cells by unit"``). Registers and other
named cells belong to the unit that their name begins with. Synthesis
leaves the logic between them unnamed, so each such cell is given the unit
of the nearest named cell that it drives, and the borders between units
are approximate where logic is shared. Clock and ``scan_en`` trees and
spare cells count as top level.
