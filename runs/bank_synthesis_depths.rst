.. ==========================================================================
.. bank_synthesis_depths.rst
.. Trial synthesis of the bank over header depths
.. ==========================================================================

===================================
Bank trial synthesis by queue depth
===================================

The bank was synthesized at the slow corner (1.08 V, 125 C) with its
functional constraints at 8.695 ns, at the three header queue depths that the
plan allows. Registers were kept as written, and both decoder copies were
kept as modules. The RTL was the bank as committed in eac3045, run with
``make bank-depths``.

The counts below are those of the synthesized netlist, before scan, clock
tree and repair. Cells include the five macros and the four clock gates.

==========  =======  =========  ==============  =====================
HDR_DEPTH   Cells    Registers  Area (um2)      Estimated slack (ns)
==========  =======  =========  ==============  =====================
32          11,193   2,478      773,577         +0.020
48          14,813   3,281      838,682         +0.009
64          18,381   4,081      900,002         +0.002
==========  =======  =========  ==============  =====================

Each entry of the queue costs about 224 cells and 50 registers. Depth 48 is
nearest to the estimate of 15,000 cells a bank (187 cells under it), against
3,807 under at 32 and 3,381 over at 64, so the default stays at 48. At 48 the
six chains hold 546 or 547 flops each, and at 64 they would hold 681, both
within the planned 700.

The synthesis estimate named the path from ``u_scheduler.capture_stage[18]``
to ``u_datapath.forward_data[32]`` as the latest at depth 48::

    Note: [FLOW-040] 14813 cells, 3281 of them registers, area 838682.3; the
    clock of 8.69 ns is met with 0.009 ns to spare

The reference reader warns that a read of the header queue can pass the end
of its 48 entries (``mfe_bank_header_queue.sv`` line 93). The equivalence
check then has to be told that the value there does not matter.
