.. ===========================================================================
.. r17_eco2_equivalence.rst : the functional ECO's own equivalence proof
.. ===========================================================================

=============================================
r17 Functional ECO: equivalence with the RTL
=============================================

1 Cause
=======

``make eco2-equivalence`` compares the functional ECO's routed netlist with
the mended RTL. It ended without a proof in runs r14 and r15, each time
with 821 registers that found no partner. The job reads the register
tables that the mended RTL's synthesis writes as hints. The ECO keeps the
register instances of the frozen synthesis and only rewires their inputs,
so one register carries a name that the mended synthesis gives otherwise:

=====================  ==================================  ===========================
Register               Routed netlist (frozen synthesis)   Mended synthesis's table
=====================  ==================================  ===========================
``u_seq.overflow_q``   ``u_seq.overflow_q$_DFF_P_``        ``u_seq.overflow_q$_SDFF_PP0_``
=====================  ==================================  ===========================

The mended RTL's new clear term reads as a synchronous reset to synthesis,
which changes the suffix. A verbose run showed every step of the hints
closing except the last one, on the netlist's side, at the data inputs of
``u_seq.overflow_q`` and ``u_seq.m_axis_tdata[3]``. The checker then paired
registers by name alone, which fails for the words of the response queue,
and that left the 821 registers without a partner until the budget ran out.
Hints with the frozen synthesis's names failed at the first step instead,
at ``u_capture.overflow``, because they describe the frozen RTL.

2 Fix
=====

``scripts/register_names.py`` gives a kept register in the copied tables
the netlist's instance name where that instance is missing and exactly one
netlist instance has the same stem (the name before the ``$``). The checker
does not trust the hints, so a wrong name can cost a proof but never give
one. Both equivalence targets call it. The frozen check renames no register.

3 Results
=========

The runs below were made on a copy of the layouts of release run r16, at
four threads. The bad input is the kit release 1.1 ECO build's netlist,
which keeps the frozen function, against the mended RTL.

==============================  ============================  ==========================
Run                             Before (r14, r15)             After
==============================  ============================  ==========================
functional ECO netlist against  inconclusive at 900 s and     EQUIVALENT, exit 0, 88 s
the mended RTL                  1,500 s, 821 registers        of the checker, 1 register
                                without a partner             renamed
ECO build netlist (bad input)   not run                       INCONCLUSIVE, exit 2, at
against the mended RTL                                        its 900 s budget; the
                                                              target fails
==============================  ============================  ==========================

The proof compared 67 outputs and 2,477 memory pins, with 16,188 registers
on the RTL's side and 16,081 in the netlist, free and not paired one to
one, under ``scan_en`` held at 0. The 225,285 netlist instances left out
are the decap, filler and tap cells. The bad input's run named the response
word bits ``u_seq.m_axis_tdata[0]`` and ``[1]`` among its suspects, and the
821 registers stayed without a partner there, since its registers do not
match the mended RTL. It fails as it must, but by its budget, and not by a
difference found.

4 The frozen check
==================

CI on a clean checkout of commit 6f8c05a ran the frozen check with the
renaming on the placed netlist of the frozen build. It renamed no register
and passed:

.. code-block:: text

   register names: 0 renamed to the netlist's
   Verdict: EQUIVALENT (exit 0)

``make signoff`` does not run either equivalence target, since the
sign-off's own equiv check judges every build.
