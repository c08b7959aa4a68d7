.. ===========================================================================
.. r02_bank_parity.rst : bank mismatch found by the top-level bench
.. ===========================================================================

=========================================
r02 Bank mismatch found by the bench
=========================================

1 Failure
=========

The first run of the top-level bench on the full RTL detected the right bin
and delay in every case but reported a lower peak power than the model.

::

    BENCH FAIL cycle 99125: delay_low after refused starts: RESULT beat 2 is
      0000000591e806dc, expected 00000005a2a40940
    got      ... peak 1756 sum 365032 ...
    expected ... peak 2368 sum 369316 ...

2 Diagnosis
===========

A debug simulation dumped the ten memories at the end of each phase and
compared them with the model's memory images. Half of the words of the
sideband and work arrays differed, always at addresses of odd parity. The
filters and the replica generator chose the bank of array word *W* by its low
bit, while the specification (section 3.1) and the FFT engine use the parity
of the whole index. The FFT engine therefore read half of each input array
from swapped positions, and the loss of correlation lowered the peak.

3 Fix
=====

Both units now take the parity of the word index. Every array (time samples,
spectra, replica spectrum, delay power) then matches the model bit for bit,
and all bench runs pass.
