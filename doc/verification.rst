.. ==========================================================================
.. verification.rst
.. Test plan for the RTL, netlists and layout
.. ==========================================================================

=========================
Kittiwake-MFE Test Plan
=========================

1. Testbench
============

The top-level testbench is self-checking and is written from Kittiwake-MFE
Interface by an engineer other than the author of the RTL. It instantiates
``kittiwake_mfe`` alone, with the four banks as RTL, and drives it only
through its ports. It contains the parts listed below.

=================  ===========================================================
Part               Function
=================  ===========================================================
Reference model    Written from the interface specification before the RTL.
                   It holds the stored code word of every granule, predicts
                   every response beat, register value and safety pulse, and
                   keeps the set of allowed outcomes where the order is free
Request driver     Sends reads and writes of one to four beats with random
                   strobes, gaps between write beats and random values in
                   the fields that the specification ignores
Response sink      Drives ``rsp_ready`` high, at random, or held low for long
                   stretches, as each case selects
APB master         Runs transfers on ``apb_pclk`` and checks each against the
                   model
Checker            Compares every response beat, in order, with the model.
                   Checks that no port accepts a transfer while the logic
                   behind it is in reset and that no output is unknown after
                   reset
Watchdog           Fails the run after 3,000 cycles without progress while
                   anything is owed, and after 60,000 cycles in all
=================  ===========================================================

A run is chosen with ``+test=NAME`` and seeded with ``+seed=N``. It ends
with the line ``BENCH PASS``, or with ``BENCH FAIL`` and the cycle and cause
of the first mismatch. The sign-off command runs every run in its own
simulator, on the RTL and on both netlists, so the testbench uses only forms
that it accepts. It does not reach inside the design, write files or use
foreign functions. Errors are injected through the ``INJ_`` registers, and
the supply is driven through the ``pwr_`` ports. The runs together must
finish in 40 seconds, because gate-level runs and mutants repeat them many
times.

2. Runs
=======

The testbench has the seven runs listed below. Each run is a sequence of
directed cases, named here so that the design review can cite them.

============  =========================  ============================================
Run           Case                       Checks
============  =========================  ============================================
``workload``  (one case)                 Single-beat byte stores (RMW) spread over
                                         the four banks with ``rsp_ready`` high. Its
                                         activity gives the power
``stream``    ``idle_read``              A single read to each idle bank
``stream``    ``read_spread``            Four-beat reads, one bank after another
``stream``    ``word_stores``            Byte stores to one word of one bank
``resets``    ``reset_values``           Register map after reset
``resets``    ``core_mid_traffic``       ``rst_n`` alone with writes in flight, then
                                         the memory contents
``resets``    ``apb_mid_traffic``        ``apb_presetn`` alone in mid-transfer, with
                                         request traffic going on
``resets``    ``first_access``           A request and an APB transfer in the first
                                         cycle after each reset ends
``resets``    ``core_while_off``         ``rst_n`` alone while VDD_SW is off
``resets``    ``core_with_supply_on``    ``rst_n`` with VDD_SW on and no off request,
                                         ``req_ready`` low until the on sequence ends
``power``     ``planned_off``            Off sequence with traffic, requests accepted
                                         before it are completed
``power``     ``closed_window``          DECERR on the flash-cache window while off,
                                         RAM traffic going on
``power``     ``planned_on``             On sequence, then BIST of both flash-cache
                                         banks with RAM traffic
``power``     ``loss_mid_traffic``       Supply loss with pieces owed by a switched
                                         bank. Owed beats get DECERR and RAM traffic
                                         stays in order
``power``     ``loss_flag``              Window closed after the on sequence, flag
                                         clear refused before BIST of both banks and
                                         accepted after
``power``     ``loss_during_drain``      Supply loss during the planned drain
``power``     ``bist_with_requests``     BIST of every bank with requests to its
                                         channel meanwhile
``power``     ``later_cycle``            A later planned off and on sequence
                                         completes
``safety``    ``single_flips``           One flip in each of the 40 stored bits,
                                         corrected, with ``ECC_LOG`` read back
``safety``    ``rmw_corrected``          A byte store to a granule with one flip
                                         writes it back corrected
``safety``    ``double_flips``           Two flips, uncorrectable
``safety``    ``address_error``          Check byte computed with address bit 6
                                         inverted, read as an address error
``safety``    ``wrong_hash``             Data read back under another hash mask,
                                         uncorrectable
``safety``    ``decode_mismatch``        ``INJ_CTRL.DECODE`` pulses
                                         ``saf_decode_mismatch``
``safety``    ``decoder_mismatch``       ``INJ_CTRL.DECODER`` pulses each bit of
                                         ``saf_bank_mismatch``
``edges``     ``window_end``             Bursts across a granule boundary and past
                                         the end of each window
``edges``     ``unmapped``               Reads and writes outside both windows
``edges``     ``write_gaps``             Write bursts with gaps between beats, to
                                         both windows and to unmapped addresses
``edges``     ``hash_busy``              Hash writes refused while the channel holds
                                         traffic
``edges``     ``hash_map``               Every mask maps the channel one to one
``edges``     ``hash_change``            Two pieces of one request in one bank, and
                                         old data under a new mask
``edges``     ``full_rob``               Full ROB, then long stretches with
                                         ``rsp_ready`` low
``edges``     ``rmw_then_full``          Byte store, then a full write of the same
                                         granule in the next slot
``edges``     ``rmw_forward``            Byte stores to one word back to back, with
                                         reads at once
``edges``     ``rmw_uncorrectable``      Byte store to a granule with a double error,
                                         then accesses to it
``edges``     ``partial_burst``          Four-beat partial-write bursts, in one bank
                                         and split over two
``random``    (one case)                 Random mix of reads, writes, strobes and
                                         bursts over both windows, with random
                                         back-pressure, hash and injection writes
============  =========================  ============================================

3. Figures
==========

The runs print the figures listed below as ``FIGURE NAME VALUE`` lines. The
sign-off command reads them as ``bench_NAME`` and holds each to its goal.

============================  ==========  ========  ==========================
Figure                        Run         Goal      Measured as
============================  ==========  ========  ==========================
``rmw_beats_per_kcycle``      workload    >= 1,000  Request beats accepted in
                                                    1,000 cycles of steady
                                                    state
``read_beats_per_kcycle``     stream      >= 1,000  Read beats returned in
                                                    1,000 cycles of steady
                                                    state
``idle_read_latency_cycles``  stream      <= 11     Edges from the acceptance
                                                    of a single read to an
                                                    idle bank to the taking
                                                    of its response, the
                                                    larger of the two windows
``rmw_bank_cycles``           stream      <= 2      Cycles for each byte store
                                                    to one word of one bank,
                                                    in steady state
============================  ==========  ========  ==========================

The planned values are 1,000, 1,000, 9 and 2.

4. Ordering models
==================

The ordering rules of the request path are checked by two Murphi models
before the decode, dispatch and merge RTL is written. The message model
covers split pieces, bank queues, ROB fills, credits, the power-off drain and
a supply loss, and treats a message that a state does not expect as an error.
The ROB pipeline model follows the ROB cycle by cycle with the stalls and
bypasses of Kittiwake-MFE Specification. Both check ownership, data, order
and deadlock. They run with ``make model``, outside CI, and each must finish
within five minutes. Every counterexample that they give becomes a directed
case of the testbench.

5. Own checks
=============

The sign-off command does not judge flat timing across the hierarchy, the
UPF, the isolation or the behaviour with a domain off. The project's own
checks listed below cover these and the targets that the command does not
measure. None of them has run yet. Each must fail when it cannot run, and
each must be seen to fail once on a bad input before its pass is trusted.

===========================  ==================================================  ============
Check                        Passes when                                         Runs in
===========================  ==================================================  ============
Scan shift simulation        A pattern shifted in at 25 MHz leaves every chain   make signoff
                             at its own output after its length, with the power
                             controller's flops loaded with the isolating value
Four-state reset simulation  On the final netlist, started with every flop       make signoff
                             unknown, no control output is unknown after reset,
                             with one RAM bank idle
Isolation simulation         On the final netlist, with the switched banks'      make signoff
                             outputs forced unknown under isolation while RAM
                             traffic runs, no always-on flop and no block
                             output is unknown
BIST simulation              On the final netlist, after power returns, BIST     make signoff
                             passes on ``u_bank0`` and ``u_bank1``
Flat timing                  The top's final netlist with each bank's netlist    make signoff
                             and parasitics meets setup and hold in every mode
                             at the slow and fast corners
Combined IR drop             The two levels' static drops, added and scaled to   make signoff
                             1.25 times the workload's power, are at most 2.0%
Grid check                   Every bank supply strap has a top strap of the      make signoff
                             same net above it, joined by vias along its length
Floorplan and scan check     Utilization, keep-outs, channel widths, outline     CI
                             aspect, pin sides, macro order and orientation,
                             routing layers, and chains of at most 800 flops
                             within one clock and one power domain
Ordering models              Both models finish with no error                    make model
===========================  ==================================================  ============

6. Sign-off command
===================

The sign-off command runs at both levels, the bank and the top, with the
specification's limits. It covers the groups listed below.

=========  ===================================================================
Group      Checks
=========  ===================================================================
function   Testbench runs on the RTL and on both netlists, line and branch
           coverage, mutants
logic      Size against the plan, equivalence of the netlists with each other
           and with the RTL, structure, clock-domain crossings
timing     Setup, hold, recovery and removal slack in every mode at the slow
           and fast corners with extracted parasitics and 5% OCV, clock tree
           and skew at port registers, port budgets, slew, capacitance and
           fanout, exceptions
layout     Placement, macros, supply grid, routing, antennas, power on the
           workload, static IR drop
decks      DRC and LVS with the kit's decks and no waiver
project    Locked limits, goals on the figures, the hardened level's pass,
           planted faults, the run record
=========  ===================================================================

CI runs on every landing and aims at 20 minutes. It runs the sign-off
command on the lock, design and testbench checks, with mutants once a
landing has a passing testbench and coverage once the RTL is frozen. It then
takes the bank through global placement, proves that netlist equal to the
RTL, runs the command's early check on every level and runs the floorplan
and scan check. ``make signoff`` rebuilds every level from a clean checkout
to GDS and runs the command and the own checks. It runs outside CI. Every
check that fails stands in ``signoff/pending`` with its figure until it
passes.
