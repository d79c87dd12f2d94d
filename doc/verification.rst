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
``kittiwake_mfe`` alone, with the four banks as RTL and the kit's SRAM
models, and drives it only through its ports. It contains the parts listed
below.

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
                   behind it is in reset, that no output is unknown after
                   reset, that a first beat is accepted only while at most 12
                   response beats are held, that no more than 16 are held,
                   and that no bank is sent more than ``HDR_DEPTH`` pieces
                   without a response
Watchdog           Fails the run after 3,000 cycles without a response beat
                   while anything is owed, and after 150,000 cycles in all
=================  ===========================================================

A run is chosen with ``+test=NAME`` and seeded with ``+seed=N``. Each case
prints ``CASE NAME PASS`` when the next one starts, or ``CASE NAME FAIL``
followed by ``BENCH FAIL`` with the cycle and cause of the first mismatch,
which ends the run. A run passes only with the last line ``BENCH PASS``. The
sign-off command runs every run in its own simulator, on the RTL and on both
netlists, so the testbench uses only forms that it accepts. It does not
reach inside the design, write files or use foreign functions. Errors are
injected through the ``INJ_`` registers, and the supply is driven through
the ``pwr_`` ports.

``make tb-verilator`` and ``make tb-simulator`` run the list of runs in
Verilator and in the four-state simulator. On the RTL of 0952b4f, with one
thread, the eight runs took the times listed below. Verilator's build of the
bench took 208 s. The runs together stay well within the 40 s that
gate-level runs and mutants allow.

=====================  =========  =============  ==============  ===========
Run                    Cycles     Verilator (s)  Simulator (s)   Result
=====================  =========  =============  ==============  ===========
``workload``           1,857      0.06           0.69            pass
``stream``             2,148      0.06           0.64            pass
``resets``             7,138      0.17           0.77            pass
``power``              105,097    2.39           2.10            fail
``safety``             5,391      0.15           0.70            pass
``edges``              6,459      0.22           0.74            pass
``random`` seed 1      11,655     0.30           0.80            pass
``random`` seed 2      12,276     0.35           1.07            pass
All                               3.84           7.65            fail
=====================  =========  =============  ==============  ===========

The cycle counts are Verilator's, and for ``power`` the cycle of its
failure. The simulator's counts differ by up to 5% in the runs with random
traffic. ``power`` stops at its last case (``mt5_cut_write_late``, section
2) in both simulators alike.

2. Runs and cases
=================

Every run starts with the case ``bring_up`` (both resets, then the on
sequence) and then runs the cases listed below in order. The design review
cites them as ``run/case``. The result is that of the RTL of 0952b4f in both
simulators.

============  ===============================  ============================================  ======
Run           Case                             Checks                                        Result
============  ===============================  ============================================  ======
``workload``  ``workload``                     Single-beat byte stores (RMW) spread over     pass
                                               the four banks with ``rsp_ready`` high. Its
                                               activity gives the power
``stream``    ``idle_read``                    A single read to an idle bank of each window  pass
``stream``    ``read_spread``                  Four-beat reads, one bank after another       pass
``stream``    ``word_stores``                  Byte stores to one word of one bank           pass
``resets``    ``reset_values``                 Register map after reset, unlisted bits and   pass
                                               ignored address bits
``resets``    ``core_mid_traffic``             ``rst_n`` alone with writes in flight, then   pass
                                               the memory contents
``resets``    ``core_with_supply_on``          ``req_ready`` low until the on sequence ends  pass
``resets``    ``first_access``                 A request and an APB transfer in the first    pass
                                               cycle after the core reset, then six more
                                               core resets at random points
``resets``    ``apb_mid_traffic``              ``apb_presetn`` alone in mid-transfer, with   pass
                                               request traffic going on
``resets``    ``apb_first_access``             An APB read and write right after the APB     pass
                                               reset
``resets``    ``apb_first_write``              APB writes in the first three cycles after    pass
                                               ``apb_presetn`` rises
``resets``    ``core_while_off``               ``rst_n`` alone while VDD_SW is off           pass
``power``     ``planned_off``                  Off sequence with traffic, requests accepted  pass
                                               before it are completed
``power``     ``closed_window``                DECERR on the flash-cache window while off,   pass
                                               RAM traffic going on
``power``     ``planned_on``                   On sequence, then BIST of both flash-cache    pass
                                               banks with RAM traffic
``power``     ``loss_mid_traffic``             Supply loss with pieces owed by a switched    pass
                                               bank
``power``     ``loss_flag``                    Window closed after the on sequence, flag     pass
                                               clear refused before BIST and accepted after
``power``     ``loss_during_drain``            Supply loss during the planned drain          pass
``power``     ``bist_with_requests``           BIST of every bank with requests to its       pass
                                               channel meanwhile
``power``     ``later_cycle``                  A later planned off and on sequence           pass
``power``     ``on_interrupted``               Supply drop within the on sequence, no loss   pass
                                               flag
``power``     ``off_withdrawn``                Off request withdrawn during the drain        pass
``power``     ``mt6_read_before_off``          MT6 of the ordering models                    pass
``power``     ``mt7_read_behind_queue``        MT7                                           pass
``power``     ``mt10_off_between_beats``       MT10                                          pass
``power``     ``mt3_loss_split_write``         MT3                                           pass
``power``     ``mt8_one_cycle_loss``           MT8                                           pass
``power``     ``mt5_cut_write``                MT5, second beat while isolated               pass
``power``     ``mt4_loss_offsets``             MT4, a loss in each of 12 cycles              pass
``power``     ``mt5_cut_write_late``           MT5, second beat after the on sequence        fail
``safety``    ``single_flips``                 One flip in each of the 40 stored bits,       pass
                                               corrected, with ``ECC_LOG`` read back
``safety``    ``rmw_corrected``                A byte store to a granule with one flip       pass
                                               writes it back corrected
``safety``    ``double_flips``                 Two flips, uncorrectable                      pass
``safety``    ``address_error``                Check byte computed with address bit 6        pass
                                               inverted, read as an address error
``safety``    ``wrong_hash``                   Data read back under another hash mask        pass
``safety``    ``decode_mismatch``              ``INJ_CTRL.DECODE`` pulses                    pass
                                               ``saf_decode_mismatch``
``safety``    ``decoder_mismatch``             ``INJ_CTRL.DECODER`` pulses each bit of       pass
                                               ``saf_bank_mismatch``
``edges``     ``window_end``                   Bursts across a granule boundary and past     pass
                                               the end of each window
``edges``     ``unmapped``                     Reads and writes outside both windows         pass
``edges``     ``write_gaps``                   Write bursts with gaps between beats          pass
``edges``     ``hash_busy``                    Hash writes refused while the channel holds   pass
                                               traffic, accepted beside the other channel's
``edges``     ``hash_busy_slots``              Hash write refused with the held request in   pass
                                               each of the 16 ROB slots
``edges``     ``hash_map``                     Every mask maps the channel one to one        pass
``edges``     ``hash_change``                  Old data under a new mask                     pass
``edges``     ``full_rob``                     Full ROB, then long stretches with            pass
                                               ``rsp_ready`` low
``edges``     ``rmw_then_full``                Byte store, then a full write of the same     pass
                                               granule in the next slot
``edges``     ``rmw_forward``                  Byte stores to one word back to back on       pass
                                               every bank, with reads at once
``edges``     ``rmw_uncorrectable``            Byte store to a granule with a double error,  pass
                                               then accesses to it
``edges``     ``partial_burst``                Four-beat partial-write bursts                pass
``edges``     ``mt1_read_write_order``         MT1                                           pass
``edges``     ``mt2_unmapped_write_gap``       MT2                                           pass
``edges``     ``mt9_split_write_completions``  MT9                                           pass
``random``    ``random``                       Random mix over both windows with random      pass
                                               back-pressure, hash and injection writes
============  ===============================  ============================================  ======

``mt5_cut_write_late`` fails on the RTL. A write whose piece in ``u_bank0``
was cut by a supply loss after its first beat gets its second beat after the
on sequence has ended. Its DECERR response is correct, but the decode drops
the rest of a cut write only while the switched banks are isolated, so the
beat reaches ``u_bank0``, and a later write and read of that bank get no
response. The miss stands in the testbench's pending list.

3. Figures
==========

The runs print the figures listed below as ``FIGURE NAME VALUE`` lines. The
sign-off command reads them as ``bench_NAME`` and holds each to its goal.
The measured values are those of the RTL of 0952b4f, the same in both
simulators.

============================  ==========  ========  ========  ==========================
Figure                        Run         Goal      Measured  Measured as
============================  ==========  ========  ========  ==========================
``rmw_beats_per_kcycle``      workload    >= 1,000  1,000     Request beats accepted in
                                                              1,000 cycles of steady
                                                              state
``read_beats_per_kcycle``     stream      >= 1,000  1,000     Read beats returned in
                                                              1,000 cycles of steady
                                                              state
``idle_read_latency_cycles``  stream      <= 11     9         Edges from the acceptance
                                                              of a single read to an
                                                              idle bank to the taking
                                                              of its response, the
                                                              larger of the two windows
``rmw_bank_cycles``           stream      <= 2      2.00      Cycles for each byte store
                                                              to one word of one bank,
                                                              in steady state
============================  ==========  ========  ========  ==========================

The bank's own bench (``tests/bank``, ``make bank-test``) holds the bank
alone to exact figures, and it passes on the RTL of 0952b4f with all three:
4 edges from its input register to a read's return (``bank_read_edges``), 12
cycles for six byte stores to one word (``bank_rmw_cycles`` 2) and 5,124
cycles for each of two BIST runs (``bank_bist_cycles``).

4. Ordering models
==================

The ordering rules of the request path are checked by two Murphi models,
described in Kittiwake-MFE Ordering Models. Both models pass in ``make
model``, in 223 s and 173 s for the two scopes of the message model and 115 s
for the ROB pipeline model, and each catches the broken rules planted in it.
Every counterexample is a case of the testbench (section 2), and
Kittiwake-MFE Design Review lists them with their status.

5. Own checks
=============

The sign-off command does not judge flat timing across the hierarchy, the
UPF, the isolation or the behaviour with a domain off. The project's own
checks listed below cover these and the targets that the command does not
measure. Each fails when it cannot run, and each that has run has been seen
to fail on its broken input.

===========================  ================================================  =============================================
Check                        Passes when                                       State
===========================  ================================================  =============================================
Scan shift simulation        Every scan output repeats its own scan input      Passed on the placed netlists of the bank and
                             after exactly its chain's length, with every      of the top with its banks, and with the routed
                             isolation and bank reset flop at its isolating    bank (netlist simulation record, 0003d61).
                             value                                             29 chains of 546, 547, 635 and 82 flops
Four-state reset simulation  No control output is unknown from the second      Passed on the placed netlists (0003d61)
                             cycle of reset through 64 idle cycles
Isolation simulation         With the switched banks' outputs, flops and       Passed on the placed netlists (0003d61): 527
                             macros unknown under isolation while RAM traffic  cycles off, 9,184 always-on flops, 160 RAM
                             runs, no always-on flop and no block output is    beats OKAY, 80 flash beats DECERR
                             unknown
BIST simulation              After power returns, BIST passes on ``u_bank0``   Passed on the placed netlists (0003d61),
                             and ``u_bank1``                                   ``BIST_STATUS`` 0x03000300 after 5,244 cycles
Equivalence                  The bank's netlist is proved equal to the RTL     The placed bank of 0a91f1a is proved equal in
                             from reset, with no unknown of the RTL let pass   4.5 s (run ``bank_equivalence_3``), and a
                                                                               changed cell fails. The routed bank is proved
                                                                               only against the RTL of c71d614. The top is
                                                                               not yet checked
Grid check                   Every bank supply strap has a top strap of the    Passed on the top's grid (RTL 8b32ddd, runs
                             same net above it, joined by vias along its       ``top_place_4`` and later): 392 straps, 0
                             length, and every tap is in place                 faults
Floorplan and scan check     Utilization, keep-outs, channel widths, outline   Bank passed all 48 items (``bank_place_4``).
                             aspect, pin sides, macro order and orientation,   The top's check (ef9a22f) has no recorded run
                             routing layers, and chains of at most 800 flops   yet
                             within one clock and one power domain
Flat timing                  The top's final netlist with each bank's netlist  Not run, since the top is not routed
                             and parasitics meets setup and hold in every
                             mode at the slow and fast corners
Combined IR drop             The two levels' static drops, added and scaled    Not run at either level
                             to 1.25 times the workload's power, are at
                             most 2.0%
===========================  ================================================  =============================================

The netlist simulations carry no timing, their SRAM results rest on the kit's
behavioural models, and each ran with one seed. The isolation simulation
covers the planned off sequence, not a supply loss. None of them has run on a
routed top.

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

The groups that have run so far are listed below. Nothing is signed off.

===============================  ============  ============================================
Check                            Level         Result
===============================  ============  ============================================
Mutants                          bank          Passed with the bank's own bench as an extra
                                               bench (RTL c71d614). The top-level testbench
                                               alone kills 93.3% of all mutants and 65.0%
                                               of the control mutants
Mutants                          top           Passed, 27 of 30 and 16 of 20 control
                                               mutants killed (commit 1893a22)
Early check (sdc, constrained,   bank          Passed on the placed DEF in all three modes
exceptions)                                    (``bank_place_4``)
Early check (sdc, constrained,   top           Passed on the synthesized netlist in all four
exceptions)                                    modes (``top_synthesis``), and in CI with
                                               the placed bank's views (41e530b)
Coverage                         both          Not run, since it starts at RTL freeze
===============================  ============  ============================================

The testbench group will fail at both levels until ``mt5_cut_write_late``
passes, because the ``power`` run fails on the RTL.

CI runs on every landing and aims at 20 minutes. It runs the sign-off
command on the lock, design and testbench checks, with mutants once a
landing has a passing testbench and coverage once the RTL is frozen. It then
takes the bank through global placement, proves that netlist equal to the
RTL, runs the command's early check on every level and runs the floorplan
and scan check. ``make signoff`` rebuilds every level from a clean checkout
to GDS and runs the command and the own checks. It runs outside CI. Every
check that fails stands in ``signoff/pending`` or the testbench's pending
list with its figure until it passes.
