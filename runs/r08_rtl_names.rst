.. ===========================================================================
.. r08_rtl_names.rst : register names for the RTL check
.. ===========================================================================

====================================
r08 Register names for the RTL check
====================================

1 Cause
=======

The rtl check of the sign-off command proves each register of the final
netlist against the register of the same name in the RTL, as its own reader
names it. In run r07 it left 1,164 of 15,811 registers unproved. The layout
of r07 was rebuilt from commit 079d8fa and the check was run alone on it
(``signoff run signoff/siskin_acq.toml --only rtl --out build/so_rtl_r07``,
28 minutes). Its list of unproved points falls into three groups.

=========================================  ========  ==============================
Registers                                  Bits      Verdict
=========================================  ========  ==============================
``term_re``, ``term_im``                   384       only in the RTL, and the same
                                                     number only in the netlist
``swap``, ``negate_re``, ``negate_im``,    192       next state differs
``opposed``
``sum_re``, ``sum_im``                     972       unmatched over random cycles
=========================================  ========  ==============================

The report names the bits of the term arrays differently on the two sides:

.. code-block:: text

   note: 384 registers of the RTL have no partner: u_corr.term_im[2][62], ...
   note: 384 registers of the final netlist have no partner: u_corr.term_im[0][0][0], ...

The RTL reader names an unpacked array's bits by first index and bit within
the row (``term_im[2][62]`` for ``[3][16]`` elements of 4 bits), and
synthesis named them by element (``term_im[0][0][0]``). The accumulators
``sum_re`` and ``sum_im`` add the term bits, so with the terms unpaired their
next states could only be compared over random cycles, which differ.

The one-bit arrays carry the same names on both sides (``swap[0][1]``), so
their fault had to be found in what they read. The cone of ``swap[0][1]`` in
the synthesized netlist of r07 was traced by hand back to registers. It reads
12 bits of ``lane_step[1]``, 13 bits of ``phase_base[0]`` and ``third[1]``,
which is what the RTL's next state reads (``phase[0]`` from ``phase_base[0]``,
``lane_step[1]`` and ``third``). The RTL declares ``lane_step [1:15]``, an
array with constant indexes, which the RTL reader joins into one row of 192
bits. The same cone in the netlist of r08, named by first index and bit,
reads ``lane_step[0][168]`` to ``lane_step[0][179]`` for element 1. In r07
the netlist's ``lane_step[i][b]`` had no bit of that name in the RTL, so their
pairing was not by name, and the inputs of every ``swap``, ``negate`` and
``opposed`` register were paired with other elements of ``lane_step``. Their
next states therefore differed, although the r07 netlist computes the RTL's
function: the equivalence step had proved it equal to the RTL. This is a
naming fault of the netlist, not a fault of the check.

2 Fix
=====

Synthesis now reads the RTL with ``-arrays bits`` (``tools/synth.tcl``), so
that it names the bits of unpacked arrays as the RTL reader does. The layout
built from it (``make FLOW_DIR=build/flow2 final``) was judged by the rtl
check alone. All term, ``swap``, ``negate``, ``opposed``, ``lane_step`` and
sum registers were then proved or passed the random runs. It left 100
registers:

.. code-block:: text

   fail registers: 100 of 16223 registers' next states differ from the RTL:
     u_corr.square_im[1][0], u_corr.square_im[1][10], ... and 95 more
   note: 64 registers of the final netlist have no partner:
     u_corr.square_im[0][32], ...

Synthesis had joined rows 0 and 1 of ``square_re`` and ``square_im``
(``[14]`` words of 32 bits, read only at constant indexes) into one row of 64
bits, where the RTL reader keeps row 1 apart. Its warning on these arrays
says that how such rows are joined depends on the other reader, and that a
packed vector avoids it. No setting of synthesis names them as the RTL
reader does without a list of that reader's names, which the project does not
have. The declaration in ``acq_corr`` was therefore changed to packed words
(``logic [13:0][31:0]``), which leaves every read and write as written. This
is the one RTL change after the freeze, and this run is its reason. The
layout built from it (``make FLOW_DIR=build/flow3 final``) was judged by the
rtl check alone.

3 Results
=========

The table below gives the rtl check on the three layouts.

=============================  ===========  ============  ==============
Figure                         r07 layout   bits naming   packed squares
=============================  ===========  ============  ==============
registers of the netlist       15,811       16,223        16,080
registers without a partner    768          64            0
next states proved             not given    not given     13,044
registers not proved           1,164        100           0
undecided, on random runs      2,058        2,912         3,036
check time                     1,675 s      886 s         1,125 s
verdict                        fail         fail          pass
=============================  ===========  ============  ==============

On the last layout the check's items read as follows:

.. code-block:: text

   registers: 13044 of 16080 registers' next states proved equal to the RTL
   random: 0 differences from the RTL in 64 random runs of 20000 cycles
   note: not a full proof: 3036 of 50764 compare points rest on 20000 random
         cycles (u_corr.level_delay[0][0], ...)

The points that rest on random runs lie behind the squarers and the
power comparisons of the correlator, where synthesis restructures the
products. The check passes them on the 64 random runs, as it does for a
restructured multiplier, and says so in its note.

Not run here: the other checks of the sign-off, which run in the whole
sign-off of the closing layout.
