.. ==========================================================================
.. bank_equivalence.rst
.. Equivalence of the bank netlists against the RTL
.. ==========================================================================

=====================
Bank equivalence, open
=====================

The placed netlist of the bank (scan stitched, ``scan_en`` held at 0 and
``scan_out`` taken off both sides) was compared with the reference of the RTL
at depth 48, with the synthesis stages as hints. The synthesized netlist was
then compared alone, to part the scan edits from the rest.

=====  ===========  ===========================================  ============
Try    Netlist      Job settings                                 Verdict
=====  ===========  ===========================================  ============
1      placed       as synthesis suggests, no reset              no answer
2      placed       reset ``rst_n`` = 0 for 2 cycles             no answer
3      synthesized  as 2, registers unset by reset chosen after  stopped
4      synthesized  as 3, an x of the reference may be any value no answer
=====  ===========  ===========================================  ============

Try 3 was stopped by hand once the reference's x was found. The others
ended with exit 2 and no difference found by simulation::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a
    relation used up its share at 495 s; no-proof no relation between the
    registers was found

The checker lists 26 reference registers without a partner (``_2224_[15]``
and more, unnamed words of the RTL) and about 99 points at the macros' pins,
first the write buffer's read address ``B_ADDR``. The header queue's read
past its 48th entry gives an x in the reference, which try 4 covers.

The netlists are therefore not proved equal to the RTL yet. The next step is
to pair the unnamed reference words with their netlist registers, starting
from the write buffer pointers.
