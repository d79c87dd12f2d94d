.. ==========================================================================
.. bank_equivalence.rst
.. Equivalence of the bank netlists against the RTL
.. ==========================================================================

=================
Bank equivalence
=================

1. Result
=========

The placed netlist of the bank (``3_place.v``, scan chains stitched) is
proved equal to the RTL of 0a91f1a by ``make bank-equivalence``. The whole
rule takes 4.5 s on four threads, of which the search takes 3.4 s and
300 MB. The bank is proved whole, so no split by unit is needed. The
checker's own lines for the runs below are kept among the tools' log
excerpts, which the tools' README lists.

The proof holds under the conditions below.

====================  =====================================================
Condition             Meaning
====================  =====================================================
Start                 Both designs start after ``rst_n`` has been low for
                      two clock edges. No register that the reset leaves
                      open is chosen to suit the proof.
Unknown values        An x of the reference must be matched, not chosen.
``scan_en``           Held at 0, so the scan path of every flop stays
                      unselected. ``scan_mode`` and ``scan_in`` are free.
``scan_out``          Taken off the reference and off a copy of the
                      netlist, because the chains are stitched after
                      synthesis.
Macros                The five SRAMs are compared at their pins. Every pin
                      that drives them must match in every cycle.
Clocks                ``clk`` only, so no crossing is involved.
====================  =====================================================

2. Runs
=======

Tries 1 to 4 used the RTL of eac3045 and ended without an answer. Tries 5 on
used four threads and the synthesis stages as hints unless stated. Each
netlist is named by the RTL that it was built from. The terms of the job
column are:

- one way: every start of the netlist must act as some start of the
  reference,
- from reset: both designs start after the reset,
- x passes: an x of the reference may take any value,
- open chosen: registers that the reset leaves open are chosen after it.

The runs are listed below.

===  ========================  =========  ==================================  ==============  ======
Try  Netlist                   Reference  Job                                 Verdict         Time
===  ========================  =========  ==================================  ==============  ======
1    placed, eac3045           eac3045    one way, no reset                   no answer
2    placed, eac3045           eac3045    one way, reset for 2 cycles         no answer       836 s
3    synthesized, eac3045      eac3045    as 2, open chosen                   stopped
4    synthesized, eac3045      eac3045    as 3, x passes                      no answer       495 s
5    synthesized, c71d614      c71d614    as 4                                equal           4 s
6    placed, eac3045           c71d614    as 4                                equal           3 s
7    placed, eac3045           c71d614    as 6, x kept                        no answer       840 s
8    placed, eac3045           c71d614    as 6, none chosen                   equal           5 s
9    placed, eac3045           c71d614    as 6, no hints                      equal           19 s
10   placed, eac3045           c71d614    as 6, from reset                    equal           4 s
11   synthesized, 0a91f1a      0a91f1a    from reset, x kept, none chosen     equal           3 s
12   as 11, one cell changed   0a91f1a    as 11                               not equal       16 s
13   placed, c71d614           0a91f1a    as 11                               no answer       838 s
14   placed, 0a91f1a           0a91f1a    as 11, through make                 equal           4.5 s
15   as 14, one cell changed   0a91f1a    as 14                               not equal       17 s
16   placed, 0a91f1a           c71d614    as 14                               refused         1 s
17   routed, c71d614           c71d614    as 11, x passes, no hints           equal           54 s
===  ========================  =========  ==================================  ==============  ======

The netlists of tries 1 to 4 came from an earlier working state (section
3.2). Tries 6 to 10 also show that the write strobe assembly of c71d614 is
equal to that of eac3045. Try 13 kept the x out of the reference but not out
of the netlist, whose head read was built with entries 48 to 63 free, and the
search found no invariant that keeps the pointer below 48. Try 17 compared
the routed and filled netlist (``6_final.v``, with clock tree, hold buffers,
tap and fill cells) with the RTL that it was built from, and let the x pass
because that RTL still had it.

3. Causes
=========

3.1 Head read of the header queue
---------------------------------

The queue read its head as ``entry[read_pointer]`` with a 6-bit pointer and
48 entries. The reference w  rites the read of entries 48 to 63 as an x, and
synthesis takes those values as free. Tries 1 and 2 kept the x, so every path
from the head to the write buffer's read port differed once the pointer was
free to pass 47. The checker named 99 points at the macros' pins, first
``B_ADDR``, with ``u_header_queue.read_pointer`` at 59 among the leaves. Try
7 shows the same on a later netlist. The 26 reference registers without a
partner were not a cause. The checker marks them dead: they are bits of the
scheduler's stage registers and of ``u_datapath.decode_address`` that
nothing reads, which synthesis drops.

The head is now selected by one compare for each entry, so that pointer
values past the last entry read zero. The reference then holds no x, and the
job no longer lets one pass. Synthesis of both versions gives the figures
below.

=======  ======  ==========  ==========  =============
RTL      Cells   Area (um2)  Slack (ns)  Reference's x
=======  ======  ==========  ==========  =============
c71d614  14,813  838,682     +0.009      one
0a91f1a  14,854  838,372     +0.002      none
=======  ======  ==========  ==========  =============

The slack is the synthesis estimate, whose latest path runs from the
scheduler's capture stage to the forwarding registers in both versions. The
placed bank of 0a91f1a meets timing with +0.442 ns, set by ``rst_n``
recovery at the BIST failure registers.

3.2 Netlists of tries 1 to 4
----------------------------

The netlists of tries 1 to 4 came from an earlier working state, and
synthesis of the committed RTL did not reproduce them. In them the data of
``u_bist.expect_issue`` is ``NOR3(element[2], element[0], ~element[1])``,
which expects 0 in element 4 (descending read of ones) where the RTL expects
1, so March C- would have failed every good macro there. A SAT check of that
cone in Yosys confirmed it. The checker named that cell as a suspect in tries
2 and 4. The BIST reaches element 4 only about 3,600 cycles after its start,
so the search found no trace and ended without an answer instead of with a
difference. This is why only a proof counts as a pass.

4. Changes
==========

The job now starts both designs from the reset, keeps every x of the
reference, and chooses no register that the reset leaves open. Its budget is
300 s, since a pass of the   bank takes seconds and a miss should not hold up
CI. The reference step stops when the reference names an x, a z or an
undriven net, and the run passes only with exit 0 and the equal verdict in
its log. The rule writes to ``build/equivalence/mfe_bank`` and resolves the
real path of the build folder when it runs.

5. Checks of the check
======================

Tries 12 and 15 changed one AND2 into an OR2 in the logic of the scheduler's
capture stage. Both failed with exit 1 and named the changed cell as the
suspect. Try 16 gave the rule the header queue of c71d614, and the reference
step stopped on the x of the head read before any search.

6. Not covered
==============

The proof says nothing about the scan path (``scan_en`` at 1), which the scan
shift simulation covers, nor about the contents or timing of the macros. The
clock tree and routed netlists are outside CI. Try 17 shows that a routed
netlist can be proved by the same job in under a minute, but only against
the RTL of c71d614, so the routed netlist of 0a91f1a is still to be run.
