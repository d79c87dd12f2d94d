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
                   or a window may open or close around a supply event
Request driver     Sends reads and writes of one to four beats with random
                   strobes, gaps between write beats and random values in
                   the fields that the specification ignores
Response sink      Drives ``rsp_ready`` high, at random, or held low for long
                   stretches, as each case selects
APB master         Runs transfers on ``apb_pclk``, takes ``apb_pready`` just
                   before each rising edge and checks each transfer against
                   the model
Checker            Compares every response beat, in order, with the model.
                   Checks that no port accepts a transfer while the logic
                   behind it is in reset, that ``apb_pready`` is low at every
                   rising edge of ``apb_pclk`` from the fall of ``rst_n`` to
                   the second ``clk`` edge after its release, that every APB
                   transfer completes with the ``apb_pslverr`` that the
                   register map gives (refused writes aside) and with the
                   read data of ``ID``, the hash and injection registers and
                   the write-only registers, that no control output is
                   unknown after reset, that a first beat is accepted only
                   while at most 12 response beats are held, that no more
                   than 16 are held, and that no bank is sent more than
                   ``HDR_DEPTH`` (48) pieces without a response. It also
                   holds the on sequence to exactly 22 cycles where its
                   inputs were set just after a clock edge, holds the BIST
                   run of each bank to its exact length (section 3), and
                   fails on a mismatch output without an injection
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

Macro faults are the exception. The top ``mfe_bist_fault_tb`` places the
testbench as ``u_bench`` and forces the read data of data macro 1 in
``u_bank0`` and ``u_bank3`` while the run ``+test=bist_fault`` asks for it.
It runs on the RTL alone, in both simulators, because the sign-off command
refuses any reference into the design and its mutant and netlist builds
flatten the macro instance names. The run is listed in
``tb/fault_runs.txt``, outside the sign-off command's list. ``make
tb-fault-verilator`` and ``make tb-fault-simulator`` run it.

The ten runs are listed in ``tb/runs.txt``, and the design description
gives the sign-off command the same list. The run ``log`` came with Release
1.4, and its figures stand in section 2.1. The run ``apb_core_reset`` came
after it, and its figures stand in section 2.5. ``make tb-verilator`` and
``make tb-simulator`` run them in Verilator and in the four-state simulator,
the latter with its seed 1. On the frozen RTL (204f1f2), with the testbench that
adds the cases ``core_short_pulse``, ``bank_event_after_reset``,
``high_rows`` and ``bist_repeat``, every run passed in both, with the cycle
counts and wall-clock times listed below. Verilator built the bench in 149 s
with four compile jobs and ran it on one thread. The runs together stay well
within the 40 s that gate-level runs and mutants allow.

=====================  ===========  ===========  =============  =============
Run                    Cycles,      Cycles,      Verilator (s)  Simulator (s)
                       Verilator    simulator
=====================  ===========  ===========  =============  =============
``workload``           1,857        1,857        0.05           0.47
``stream``             2,148        2,148        0.03           0.30
``resets``             8,169        8,062        0.19           0.52
``power``              105,054      104,778      1.00           1.28
``safety``             6,862        6,862        0.08           0.31
``edges``              17,005       17,074       0.22           0.63
``random`` seed 1      11,655       12,259       0.18           0.41
``random`` seed 2      12,276       12,213       0.14           0.60
All                                              2.00           4.65
=====================  ===========  ===========  =============  =============

The counts of the two simulators differ by up to 5.2%, and only in the runs
with random traffic. The ``power`` run uses 70% of the watchdog's 150,000
cycles.

2. Runs and cases
=================

Every run starts with the case ``bring_up`` (both resets, then the on
sequence) and then runs the cases listed below in order. The design review
cites them as ``run/case``. All 58 cases passed in both simulators on the
frozen RTL with the testbench of section 1. The three cases of the fault
run, the last rows below, passed in both simulators on the same RTL with the
testbench of fceee31.

==================  ===============================  =============================================
Run                 Case                             Checks
==================  ===============================  =============================================
``workload``        ``workload``                     Single-beat byte stores (RMW) spread over the
                                                     four banks with ``rsp_ready`` high. Its
                                                     activity gives the power
``stream``          ``idle_read``                    A single read to an idle bank of each window
``stream``          ``read_spread``                  Four-beat reads, one bank after another
``stream``          ``word_stores``                  Byte stores to one word of one bank
``resets``          ``reset_values``                 Register map after reset, write-only
                                                     registers read as zero, unmapped offsets and
                                                     ignored address bits
``resets``          ``core_mid_traffic``             ``rst_n`` alone with writes in flight, then
                                                     the memory contents
``resets``          ``core_with_supply_on``          ``req_ready`` low until the on sequence ends
``resets``          ``first_access``                 A request and an APB transfer in the first
                                                     cycle after the core reset, then six more
                                                     core resets at random points
``resets``          ``core_short_pulse``             ``rst_n`` low for a quarter of a cycle
                                                     between two edges, while write bursts to
                                                     ``u_bank2`` keep its dispatch register
                                                     loaded, then the memory contents
``resets``          ``bank_event_after_reset``       Corrected events of ``u_bank0``, in data
                                                     macro 1 before ``rst_n`` and in data macro
                                                     0 in the first access after the on
                                                     sequence, with ``ECC_LOG0`` and
                                                     ``ECC_COUNT`` read back
``resets``          ``apb_mid_traffic``              ``apb_presetn`` alone in mid-transfer, with
                                                     request traffic going on
``resets``          ``apb_first_access``             An APB read and write right after the APB
                                                     reset
``resets``          ``apb_first_write``              APB writes in the first three cycles after
                                                     ``apb_presetn`` rises
``resets``          ``apb_abandoned_write``          ``apb_presetn`` at each eighth of an APB
                                                     period through a write to ``INJ_DATA``,
                                                     with the bus changed at once. The
                                                     register holds its old value or the value
                                                     written, and the value written after a
                                                     completed write
``resets``          ``core_while_off``               ``rst_n`` alone while VDD_SW is off, then the
                                                     exact on sequence when the supply returns
``power``           ``planned_off``                  Off sequence with traffic, requests accepted
                                                     before it are completed
``power``           ``closed_window``                DECERR on the flash-cache window while off,
                                                     RAM traffic going on
``power``           ``planned_on``                   On sequence of exactly 22 cycles, then BIST
                                                     of both flash-cache banks with RAM traffic
``power``           ``loss_mid_traffic``             Supply loss with pieces owed by a switched
                                                     bank
``power``           ``loss_flag``                    Window closed after the on sequence, flag
                                                     clear refused before BIST and accepted after
``power``           ``loss_during_drain``            Supply loss during the planned drain
``power``           ``bist_with_requests``           BIST of every bank with requests to its
                                                     channel meanwhile
``power``           ``later_cycle``                  A later planned off and on sequence
``power``           ``on_interrupted``               Supply drop within the on sequence, no loss
                                                     flag, and the BIST passed bits of every bank
                                                     cleared by the next on sequence
``power``           ``off_withdrawn``                Off request withdrawn during the drain
``power``           ``mt6_read_before_off``          MT6 of the ordering models
``power``           ``mt7_read_behind_queue``        MT7
``power``           ``mt10_off_between_beats``       MT10
``power``           ``mt3_loss_split_write``         MT3
``power``           ``mt8_one_cycle_loss``           MT8
``power``           ``mt5_cut_write``                MT5, second beat while isolated
``power``           ``mt4_loss_offsets``             MT4, a loss in each of 12 cycles
``power``           ``mt5_cut_write_late``           MT5, second beat after the on sequence, which
                                                     is dropped so that ``u_bank0`` serves the
                                                     next write and read
``safety``          ``single_flips``                 One flip in each of the 40 stored bits,
                                                     corrected, with ``ECC_LOG`` read back
``safety``          ``rmw_corrected``                A byte store to a granule with one flip
                                                     writes it back corrected
``safety``          ``double_flips``                 Two flips, uncorrectable
``safety``          ``address_error``                Check byte computed with address bit 6
                                                     inverted, read as an address error
``safety``          ``wrong_hash``                   Data read back under another hash mask
``safety``          ``decode_mismatch``              ``INJ_CTRL.DECODE`` pulses
                                                     ``saf_decode_mismatch`` on every decoded
                                                     beat, write bursts included
``safety``          ``decoder_mismatch``             ``INJ_CTRL.DECODER`` pulses each bit of
                                                     ``saf_bank_mismatch``
``safety``          ``high_rows``                    Corrected events in rows 0x1FF, 0x155 and
                                                     0x0AA of every bank, both data macros and
                                                     both halves, with the row of each
                                                     ``ECC_LOG`` read back
``safety``          ``address_columns``              BIST of ``u_bank2`` and ``u_bank3``, then
                                                     a read at every channel address with one
                                                     bit set, bit 5 added in ``u_bank3``. Each
                                                     logs the columns of its address bits as
                                                     its syndrome (section 2.6)
``edges``           ``window_end``                   Bursts across a granule boundary and past
                                                     the end of each window
``edges``           ``unmapped``                     Reads and writes outside both windows
``edges``           ``write_gaps``                   Write bursts with gaps between beats
``edges``           ``hash_busy``                    Hash writes refused while the channel holds
                                                     traffic, accepted beside the other channel's
``edges``           ``hash_busy_slots``              Hash write refused with the held request in
                                                     each of the 16 ROB slots
``edges``           ``hash_map``                     Every mask maps the channel one to one
``edges``           ``hash_change``                  Old data under a new mask
``edges``           ``full_rob``                     Full ROB, then long stretches with
                                                     ``rsp_ready`` low
``edges``           ``rmw_then_full``                Byte store, then a full write of the same
                                                     granule in the next slot
``edges``           ``rmw_forward``                  Byte stores to one word back to back on
                                                     every bank, with reads at once
``edges``           ``rmw_uncorrectable``            Byte store to a granule with a double error,
                                                     then accesses to it
``edges``           ``partial_burst``                Four-beat partial-write bursts
``edges``           ``mt1_read_write_order``         MT1
``edges``           ``mt2_unmapped_write_gap``       MT2
``edges``           ``mt9_split_write_completions``  MT9
``edges``           ``below_window``                 Requests of every length and direction
                                                     whose first beat lies in the last 32 bytes
                                                     below each window, held at the response
                                                     port while both hash registers are written,
                                                     with controls around each window (section
                                                     2.3). Then ``BIST_CTRL`` starts ``u_bank2``
                                                     beside a held read at 0x1FFF_FFF8
``edges``           ``bist_window``                  BIST of ``u_bank2`` alone with a read to
                                                     ``u_bank3`` in every cycle: every read
                                                     after the start gets DECERR until the
                                                     window reopens once, and the closure is
                                                     held to the run's length (section 3)
``edges``           ``bist_repeat``                  A second BIST run of ``u_bank2``, with
                                                     ``u_bank3``: done from the first run is
                                                     clear while it runs, then full writes
                                                     and reads of the RAM window
``random``          ``random``                       Random mix over both windows with random
                                                     back-pressure, hash and injection writes
``apb_core_reset``  ``read_reset_8``                 ``rst_n`` for 8 cycles at each eighth of an
                                                     APB period through a read of ``ID`` and a
                                                     read of 0x01C back to back (section 2.2)
``apb_core_reset``  ``read_reset_2``                 As ``read_reset_8``, with ``rst_n`` held
                                                     for 2 cycles
``apb_core_reset``  ``write_reset_8``                As ``read_reset_8``, with a write to
                                                     ``INJ_DATA`` first
``apb_core_reset``  ``write_reset_2``                As ``write_reset_8``, with ``rst_n`` held
                                                     for 2 cycles
``apb_core_reset``  ``traffic_after``                Full writes and reads of both windows
``bist_fault``      ``bist_fault``                   BIST of ``u_bank0`` and ``u_bank3`` with
                                                     bit 5 of data macro 1 stuck at 1 in
                                                     ``u_bank3`` and in word 0x0A5 alone in
                                                     ``u_bank0``. Both banks end failed and not
                                                     passed, with ``BIST_FAIL0`` 0x8000_30A5 and
                                                     ``BIST_FAIL3`` 0x8000_3000
``bist_fault``      ``bist_after_fault``             A second run without faults passes and
                                                     clears the failed bits and both
                                                     ``BIST_FAIL`` registers
``bist_fault``      ``traffic_after_fault``          Full writes and reads of both windows
==================  ===============================  =============================================

``mt5_cut_write_late`` has passed since the decode keeps a flash-cache
request that a supply loss cut as cut until its last beat (commit 204f1f2).

2.1 Error-log cases of Release 1.4
----------------------------------

The run ``log`` checks the error-log rule of Kittiwake-MFE Interface,
section 6.1, in each of the four banks. Every event is made by error
injection. After full writes of 24 blocks of each bank, single granules are
written again with ``INJ_CTRL.ARM`` set for the bank and one of the settings
below, so that a read of the double word raises one event of a known kind,
row, macro, half and syndrome. Beat 0 of a block carries its bad granule in
the lower half and beat 1 in the upper half.

========  ===============  =============  =================  ==============  ========
Setting   ``INJ_DATA``     ``INJ_CHECK``  ``INJ_CTRL.ADDR``  Event           Syndrome
========  ===============  =============  =================  ==============  ========
C1        0x0000_0008      0x00           0                  Corrected       0x0E
C2        0x0000_0000      0x20           0                  Corrected       0x20
U1        0x0000_0201      0x00           0                  Uncorrectable   0x1B
U2        0x0010_0000      0x02           0                  Uncorrectable   0x41
A         0x0000_0000      0x00           1                  Address error   0x85
========  ===============  =============  =================  ==============  ========

Each case compares ``ECC_LOG`` with the reference model after every event
and every clear, and then ``ECC_COUNT`` and ``SAFETY``. The pulses of
``saf_ecc_corrected`` and ``saf_ecc_uncorrectable`` are counted against the
model's events, so events that are not logged must still be counted. Before
each comparison the testbench also checks the model's log against the value
that the rule gives for the case, so that a fault of the model does not pass
as a fault of the RTL. ``+case=NAME`` runs one case alone and ``+bank=N``
restricts the per-bank cases to one bank. The run takes 38,095 cycles.

An event in the cycle of a clear needs the cycle at which the APB write
takes effect in the core domain. The bridge's synchronizers fix it for a
given start of the transfer, but no port shows it for an ``ECC_LOG`` write.
The testbench therefore marks the access edge of every transfer, the first
rising edge of ``clk`` after the first ``apb_pclk`` edge of its access phase,
and times one write exactly in the case ``bist``. There ``u_bank2`` runs
BIST with a read to ``u_bank3`` in every cycle, and the first read served
after the run is accepted exactly 5,128 cycles after the edge at which the
``BIST_CTRL`` write took effect (Kittiwake-MFE Specification, section 3.1).
The write took effect two edges after its access edge, in both simulators,
and the testbench applies this offset to every register write. An event's
edge is the edge before the first cycle in which its pulse is seen.

The cases ``clear_cycle`` and ``clear_after_held`` start a clear and place a
read at six offsets from it, so that the distance ``d`` from the clear's edge
to the event's edge runs from -4 or -3 to +2. Each trial is judged by its
measured ``d``, and a case fails unless both ``d = -1`` and ``d = 0``
occurred in every bank.

The cases are listed below. They run in each bank unless the row says
otherwise, and every one passed on the Release 1.4 register file.

========================  ====================================================
Case                      Checks
========================  ====================================================
Nine orders               The nine orders of two events of one bank, in the
                          cases ``c_then_c``, ``c_then_u``, ``c_then_a``,
                          ``u_then_c``, ``a_then_c``, ``u_then_u``,
                          ``a_then_a``, ``u_then_a`` and ``a_then_u``. The
                          log is read after each event
``consecutive``           The same nine orders as the two beats of one
                          burst, with the pulses in consecutive cycles
``clear_alone``           Clears with no event of an empty, a corrected and
                          a held log, then an event into the cleared log
``other_writes``          Writes to the other three logs, ``ECC_COUNT`` and
                          ``SAFETY`` leave a held entry
``read_then_u``           The handler reads a log that holds a C, and in a
                          second window an empty log, with bit 30 clear. A U
                          of another row follows the read, and the handler
                          leaves the log (Kittiwake-MFE Integration Notes,
                          section 5). The log must then hold the U, and
                          ``ECC_COUNT`` must have grown by exactly one
                          uncorrectable event since the read
``read_then_clear``       The same two windows, but the handler clears the
                          log after the U although it read bit 30 clear.
                          The log reads 0, while ``ECC_COUNT`` and
                          ``SAFETY`` bit 6 still show the U. This is the
                          loss of which Kittiwake-MFE Interface, section
                          6.1, warns
``bist``                  All four logs, two of them held, keep their
                          entries across BIST of ``u_bank2``. Afterwards a C
                          and a U in ``u_bank2`` leave its held A in place
``clear_cycle``           A held U, then a U and a C in consecutive cycles
                          around the clear. At ``d = -1`` the C falls in the
                          clear's cycle and is logged in place of the held
                          U. At ``d = 0`` the U is logged and the C does not
                          replace it
``clear_after_held``      A U event and a clear at every distance, then a C.
                          At ``d = -1`` the clear empties the log in the cycle
                          after the held event, and the C is logged
``same_cycle``            Four-beat reads to the four banks in consecutive
                          cycles put one bad beat of each bank in one cycle:
                          a C on a held U (``u_bank0``), a U on a C
                          (``u_bank1``), an A on an empty log (``u_bank2``)
                          and a U on a held A (``u_bank3``). Exactly one
                          pulse of each safety output, and ``ECC_COUNT``
                          adds all four
``supply``                Loss of VDD_SW with the flash-cache logs held,
                          reads to the closed window, the on sequence, BIST
                          of ``u_bank0`` and ``u_bank1`` and the clear of the
                          loss flag, then a planned off and on sequence. No
                          log changes, and later events of ``u_bank0`` and
                          ``u_bank1`` keep their held entries
``reset``                 ``rst_n`` empties every log, and the next event is
                          logged
========================  ====================================================

The ``safety`` run clears the logs ahead of ``address_error``,
``wrong_hash`` and ``high_rows``, and ahead of every read of
``address_columns``, because a held entry from the case or read before would
keep their new events out of the log.

On the Release 1.4 RTL (0ba6643), with the cases ``read_then_u`` and
``read_then_clear``, every run of ``tb/runs.txt`` passed in Verilator
(``make tb-verilator``) and in the four-state simulator with seed 1 (``make
tb-simulator``), as listed below. Verilator built the bench in 1,088 s with
four compile jobs while other work loaded the machine. The fault run of
section 1 was not run again, since its bench did not change.

=====================  ===========  ===========  =============  =============
Run                    Cycles,      Cycles,      Verilator (s)  Simulator (s)
                       Verilator    simulator
=====================  ===========  ===========  =============  =============
``workload``           1,857        1,857        0.05           0.37
``stream``             2,148        2,148        0.06           0.46
``resets``             8,169        8,606        0.21           0.54
``power``              105,054      104,847      2.38           0.99
``safety``             7,130        7,130        0.15           0.53
``edges``              17,005       17,212       0.43           0.67
``random`` seed 1      11,655       13,084       0.31           0.90
``random`` seed 2      12,276       11,945       0.32           0.82
``log``                38,095       38,095       0.87           1.28
All                                              4.94           6.72
=====================  ===========  ===========  =============  =============

The ``log`` run gave the same cycle of every event and clear in both
simulators. The sign-off command's testbench check, which builds the bench
in Verilator on its own, passed all nine runs on the same tree.

Each case was run alone on the Release 1.3 register file (tree of 506101a)
in the four-state simulator with seed 1, bank by bank where the case runs per
bank. Verilator ran the same cases with a build of the testbench that
differed only in the case ``bist``, and every case that does not time the
clear gave the same lines. The results are listed below. A case that stops at its first
failure names the first bank that differs.

========================  ==========  ==============================================
Case                      Banks       Result on the Release 1.3 register file
========================  ==========  ==============================================
``c_then_c``              0 to 3      Passes. The later event replaces the log in
                                      both releases
``c_then_u``              0 to 3      Passes, as above
``c_then_a``              0 to 3      Passes, as above
``u_then_c``              0 to 3      ``register 0x020 reads 0xb806000e, expected
                                      0xc006001b`` (``0x024``, ``0x028``, ``0x02c``
                                      for banks 1 to 3, same values)
``a_then_c``              0 to 3      ``reads 0xb808000e, expected 0xe0080085``
``u_then_u``              0 to 3      ``reads 0xd80a0041, expected 0xc00a001b``
``a_then_a``              0 to 3      ``reads 0xf80c0085, expected 0xe00c0085``
``u_then_a``              0 to 3      ``reads 0xf80e0085, expected 0xc00e001b``
``a_then_u``              0 to 3      ``reads 0xd8100041, expected 0xe0100085``
``consecutive``           0 to 3      ``reads 0xb806000e, expected 0xc006001b``, at
                                      the first order that differs (U then C)
``clear_alone``           0 to 3      Passes. A clear without an event acts alike
                                      in both
``other_writes``          0 to 3      Passes. Both releases decode the clear of each
                                      log alone
``read_then_u``           0 to 3      Passes. Release 1.3 also logs the U over the
                                      C or the empty log, and no later event
                                      comes before the handler reads again
``read_then_clear``       0 to 3      Passes. The clear empties the log in both
                                      releases
``bist``                  2           ``register 0x028 reads 0xa000000e, expected
                                      0xe0080085``: the C after the run replaced
                                      the held A. The logs themselves were kept
                                      across the run
``clear_cycle``           0 to 3      ``reads 0xb8120020, expected 0xc012001b`` at
                                      ``d = 0``: the U was logged in the clear's
                                      cycle and the C one cycle later replaced it.
                                      At ``d = -1`` both releases log the C
``clear_after_held``      0 to 3      ``reads 0xb814000e, expected 0xc0140041`` at
                                      ``d = 0``. At ``d = -1`` both releases
                                      empty the log and take the C
``same_cycle``            0           ``register 0x020 reads 0xb817000e, expected
                                      0xc0140041``: the C replaced the held U
``supply``                0           ``register 0x020 reads 0xa000000e, expected
                                      0xc0140041``, at the first event after the
                                      loss flag was cleared. The logs were kept
                                      across the loss, the BIST run and the on
                                      sequence
``reset``                 All         Passes. ``rst_n`` empties the logs in both
========================  ==========  ==============================================

Release 1.3 already logs an event that comes in the cycle of a clear, so the
clear's cycle alone cannot tell the releases apart. ``clear_cycle`` and
``clear_after_held`` fail on Release 1.3 through the event that follows in
the same trial.

The cases ``read_then_u`` and ``read_then_clear`` were run in the simulator
alone on the Release 1.3 register file of db8b42f, with the rest of the RTL
of 0ba6643, which is the same. They pass there as on Release 1.4, because
both releases log a U that follows a corrected entry or an empty log, and a
clear empties the log in both. They hold the block to the handler's window
of Kittiwake-MFE Interface, section 6.1, rather than to the change of
Release 1.4. Two changes to copies of the Release 1.4 register file, kept
outside the repository, show that they catch a fault of the log, as listed
below.

==================================  ==========================================  ==========================================
Change                              ``read_then_u``                             ``read_then_clear``
==================================  ==========================================  ==========================================
The held bit is the valid bit 31    ``register 0x020 reads 0xa000000e,          Passes
                                    expected 0xc0140041`` in bank 0
A held entry survives its clear     ``ECC_LOG0 reads 0xc0140041 before the U,   ``register 0x020 reads 0xc0140041,
                                    expected 0x00000000`` in bank 0             expected 0x00000000`` in bank 0
==================================  ==========================================  ==========================================

No mutant of the sign-off command's draw falls in the new load of the logs
(section 6). Five changes to copies of the Release 1.4 register file, kept
outside the repository, were therefore run once with the whole ``log`` run
in the simulator, and each failed as listed below. A sixth change, in which
the clear wins over every event in its cycle, failed ``clear_cycle`` and
``clear_after_held`` of ``u_bank2`` when each was run alone, with
``ECC_LOG2`` reading 0x0000_0000 where the event was due.

==========================================  ===================================================
Change                                      First failure
==========================================  ===================================================
A held log drops an event at its clear      ``clear_cycle_bank0``: ``register 0x020 reads
                                            0x00000000, expected 0xb8120020``
The held bit is bit 29 of the entry         ``c_then_c_bank0``: ``reads 0xa000000e, expected
                                            0xb8000020``
The held bit is the valid bit 31            ``c_then_c_bank0``, as above
No entry is held (the Release 1.3 load)     ``u_then_c_bank0``: ``reads 0xb806000e, expected
                                            0xc006001b``
Every log's clear decodes ``ECC_LOG0``      ``consecutive_bank1``: ``register 0x024 reads
                                            0xd802001b, expected 0xf8040085``
==========================================  ===================================================

2.2 APB transfers met by a core reset
-------------------------------------

The run ``apb_core_reset`` checks the rule of Kittiwake-MFE Interface,
sections 9 and 10, that an APB transfer waits with ``apb_pready`` low while
the core domain is in reset and completes once the domain has left it. In
this run ``apb_pclk`` is locked to three core periods (26.1 ns) and rises
3/16 of a core period after a rising edge of ``clk``, so that every trial
meets the same phase. No request traffic runs, and ``apb_presetn`` stays
high.

Each trial starts a transfer, a read of ``ID`` or a write to ``INJ_DATA``,
and a read of the unlisted offset 0x01C follows it back to back. ``rst_n``
is asserted k/8 + 1/32 of an APB period after the setup phase began, for
every k from 0 to 104, so the trials run from the first setup phase to past
the end of the second transfer. The added 1/32 keeps every assertion off the
edges of both clocks. ``rst_n`` is held for 8 core cycles, or 2 in the cases
``read_reset_2`` and ``write_reset_2``, and released 3/8 of a cycle after a
rising edge of ``clk``. The checks of section 1 judge every trial.
``apb_pready`` must be low at each ``apb_pclk`` edge until the second ``clk``
edge after the release, the read of ``ID`` must return 0x4B57_0100 with
``apb_pslverr`` low, and the read of 0x01C must end with ``apb_pslverr``
high. The interface gives no read data for a refused transfer, so the data of
that read is not checked. After a write, ``INJ_DATA`` must read the value
written or zero, since a write that reached the register before the reset is
cleared by it. It must read zero where the write completed before ``rst_n``
fell. ``+case=NAME`` runs one case alone.

On the RTL of 9d4c93d every case met the first transfer in 44 trials and
the second in 48 of 105, and ``INJ_DATA`` held the value written after all 44
writes that the reset met. On the Release 1.4 RTL (44eb323) each case fails
at k = 20, 2.5 periods after the setup phase began, with the lines below,
which were the same in both simulators. The whole run stops at the first.

===================  ========================================================
Case                 First failure on the Release 1.4 RTL
===================  ========================================================
``read_reset_8``     ``APB read of 0x000 gave 0x00000000, expected
                     0x4b570100``
``read_reset_2``     ``APB read of 0x000 gave 0x00000000, expected
                     0x4b570100``
``write_reset_8``    ``apb_pready 1 at an apb_pclk edge while the core domain
                     is in reset (rst_n 1)``
``write_reset_2``    ``APB read of unlisted offset 0x01c completed without
                     pslverr (prdata 0x00000000)``
===================  ========================================================

2.3 Requests below a window
---------------------------

The case ``edges/below_window`` checks the refused writes of Kittiwake-MFE
Interface, section 5.1, for requests that lie wholly outside both windows
and so have no piece in either channel (sections 3.1 and 3.3). Both windows
are open. Each request is held at the response port with ``rsp_ready`` low
while zero is written to ``HASH_FLASH`` and to ``HASH_RAM``, and a write
must be refused exactly when a beat of the held request lies in that
channel's window. The first beats are the double words from 0x0FFF_FFE0 to
0x0FFF_FFF8 and from 0x1FFF_FFE0 to 0x1FFF_FFF8, with random values in
address bits 2:0, and each is sent as a read and a write of every length. A
request that starts at 0x0FFF_FFF8 with two or more beats reaches the
flash-cache window, so its ``HASH_FLASH`` write must be refused. The same
requests are sent 0x40 below each window, at the last double word of each
window and at its end, and at 0x3000_0000. Last, a read at 0x1FFF_FFF8 is
held while ``BIST_CTRL`` is written with 0x4, which must start BIST on
``u_bank2``.

The case passes on the RTL of 9d4c93d. On the Release 1.4 RTL it fails at
its first request in both simulators, with ``HASH_FLASH write with a 1-beat
read at 0x0fffffe5 held: pslverr 1, expected 0`` in the four-state simulator
(0x0fffffe3 in Verilator, which draws other random address bits). Two
copies of the testbench, kept outside the repository, were run once in the
four-state simulator. One sent only the requests below the RAM window and
failed with ``HASH_RAM write with a 1-beat read at 0x1fffffe5 held: pslverr
1, expected 0``. The other left out the requests below both windows, passed
every control and failed at the start of BIST with ``APB write 0x00000004 to
0x040: pslverr 1, expected 0``.

2.4 APB bridge unit bench
-------------------------

The APB reset abandons a transfer, and its register write may or may not
take effect (Kittiwake-MFE Interface, section 9). The synchronized copy of
the reset that clears the core side of the handshake must not leave half a
transfer (Kittiwake-MFE Specification, section 4.3), so the core side must
take the whole transfer or none of it. In a zero-delay simulation of the top,
a core side that samples fields already cleared by the APB reset takes a read
of ``ID``, which shows at no port. The bench ``tests/top/bridge_tb.sv``
therefore places ``mfe_apb_bridge`` alone, with a model of the top's two
reset synchronizers, a stand-in register file that refuses words from 0x100
up, and clocks of 8.695 ns and 25 ns.

At every core-side access edge the bench checks that ``access_write``,
``access_word`` and, for a write, ``access_wdata`` are exactly those of the
oldest APB transfer that has had no access yet. Abandoned transfers may be
passed over, because their access is free, but no transfer gets a second
one, and every completed transfer must have had exactly one access and
return its data and error. Each trial starts a transfer, asserts
``apb_presetn`` for two APB periods and then reads a word, which must
complete normally. With the assertion the master drops ``apb_psel`` and
inverts the address, direction and write data on the bus, as a master in
reset may. In 48 trials the assertion falls 1/16 to 23/16 of a
core period after ``access_valid`` rises, in steps of 1/8, and the first
eight steps lie within the cycle before the access edge. The first trial
writes 1 to ``PWR_CTRL`` (word 0x019). In 384 more it falls at each sixteenth of an APB period over the six
periods after the access phase began. The bench fails if no access meets
``apb_presetn``. ``make -f tests/top/top.mk bridge-test`` runs it in
Verilator, CI runs it with the unit benches, and ``BRIDGE_RTL`` names another
copy of ``rtl/``.

On the bridge of 9d4c93d the 432 trials gave 819 accesses, 75 of them with
``apb_presetn`` low at the access edge, and the bench printed ``BRIDGE
PASS``. On the bridge of the Release 1.4 RTL each of those 75 accesses failed,
the first in the first trial with the line below. The four-state simulator,
run once by hand, gave the same counts on both bridges.

::

    ERROR cycle 90: core-side access with write 0 word 0x000 wdata 0x00000000,
      which no APB transfer waiting for one carried (last transfer write 1
      word 0x019 wdata 0x00000001)

2.5 Results
-----------

Every run of ``tb/runs.txt`` passed on the RTL of 9d4c93d in Verilator
(``make tb-verilator``) and in the four-state simulator with seed 1 (``make
tb-simulator``), as listed below. The last column gives the outcome of the
same testbench on the Release 1.4 RTL, built from a copy of its ``rtl/``
with the file list of the design replaced (``TB_DESIGN``). Both simulators
gave the same outcomes and lines there, apart from the random address bits
of section 2.3. The case ``resets/apb_abandoned_write`` came after the
Verilator build of the Release 1.4 RTL, so on that RTL it ran in the
four-state simulator alone. Verilator built the bench in about 40 minutes
with three compile jobs, beside other work on the machine. The fault run of
section 1 passed again in the four-state simulator.

=====================  ==========  ==========  =========  =========  ====================
Run                    Cycles,     Cycles,     Verilator  Simulator  Release 1.4 RTL
                       Verilator   simulator   (s)        (s)
=====================  ==========  ==========  =========  =========  ====================
``workload``           1,857       1,857       0.08       0.62       Passes
``stream``             2,148       2,148       0.08       0.49       Passes
``resets``             12,231      12,674      0.42       0.80       Passes
``power``              105,054     104,847     2.38       1.37       Passes
``safety``             7,130       7,130       0.16       0.40       Passes
``edges``              27,714      27,921      0.63       0.63       Fails in
                                                                     ``below_window``
``random`` seed 1      11,655      13,084      0.28       0.60       Passes
``random`` seed 2      12,276      11,945      0.29       0.53       Passes
``log``                38,095      38,095      0.81       1.11       Passes
``apb_core_reset``     28,841      28,841      0.64       0.62       Fails in
                                                                     ``read_reset_8``
All                                            5.92       7.31
=====================  ==========  ==========  =========  =========  ====================

The case ``below_window`` adds 10,695 cycles to ``edges`` in Verilator and
10,715 in the simulator, of which its BIST run takes about 5,300, and
``apb_abandoned_write`` adds about 4,060 to ``resets``. The bridge's unit
bench builds in about 7 s and runs in under 0.1 s. The general checks of
section 1 found nothing else on either RTL, since the eight other runs pass
on both. The case ``safety/address_columns`` came after these runs, and its
results stand in section 2.6.

2.6 Address columns after BIST
------------------------------

The check byte of a granule covers channel address bits 13:2, which are not
stored (Kittiwake-MFE Interface, section 4.3). The write encoder and the read
decoder of a bank take their columns from one table, so a granule written and
read at one address cancels its address term, and ordinary traffic never
decodes an address column. Before this case a read could meet only two of
them, 0x83 of bit 5 where data is read under another hash mask and 0x85 of
bit 6 from ``INJ_CTRL.ADDR``. A copy of the RTL whose column of bit 10 was
changed from 0x8C to 0x8D in the bank's code table passed every run.

BIST gives every address a known content. March C- ends with r1,w0
descending and r0, and the five macros of a bank run in step (Kittiwake-MFE
Specification, section 3.1), so a passing run leaves data 0 and check byte 0
in every granule. A granule read afterwards has as its syndrome the check
byte of data 0 at its own address, which is the exclusive OR of the columns
of its address bits that are 1 (Kittiwake-MFE Interface, section 4.4). The
reference model
now holds data 0 and check byte 0 in every granule of a bank whose run passes
in ``run_bist``, where it held the contents as unknown before, and a failing
bank stays unknown.

The case ``safety/address_columns`` runs BIST on ``u_bank2`` and ``u_bank3``
and checks that ``ECC_LOG2`` and ``ECC_LOG3`` kept their entries. It then
reads one beat at every channel address with one bit of 13:3 set, and at 0x0,
with the bank's log cleared after each read. Under the reset hash bit 5
selects ``u_bank3``, so its reads carry bit 5 as well. Each log must hold the
kind and syndrome that the table of Interface, section 4.3, gives for the
logged granule, and every beat must return UNCORRECTABLE. The reads are listed
below.

===========  ======================================  =========  ==============
Bank         Channel addresses                       Granule    Kind logged
                                                     logged
===========  ======================================  =========  ==============
``u_bank2``  0x0000 (the upper granule has bit 2)    Upper      Address error
``u_bank2``  0x0008 to 0x2000, one bit of 13:3       Lower      Address error
             other than bit 5
``u_bank3``  0x0020                                  Lower      Address error
``u_bank3``  0x0028 to 0x2020, bit 5 and one more    Lower      Uncorrectable
             bit of 13:3
===========  ======================================  =========  ==============

At every address but 0x0 the lower granule is logged, because the upper one
adds column 0x64 of bit 2 and its syndrome is uncorrectable or corrected,
which ranks below or equal to the lower one's. ``ECC_COUNT`` and ``SAFETY``
are then read and cleared. Last, the case writes the 64 blocks that the run
had written at its start and the 22 beats it read, all with full strobes, and
reads the beats back with OKAY.

Under the reset hash column 0x83 alone reaches only ``u_bank3`` and columns
0x64, 0x68 and 0x70 alone only ``u_bank2``, so each of the 12 columns is
logged alone in one of the two banks, which are instances of one module. The
flash-cache banks are not read this way. The bank's own bench
(``tests/bank/mfe_bank_tb.sv``) is a file that the specification fixes, so
the case stands only in the top-level testbench, which is also the bank's
sign-off testbench.

The testbench passes on the RTL of f1f5aee (last changed in df1e46f) in
Verilator and in the four-state simulator. The case adds 7,048 cycles to
``safety`` in both, of which BIST takes about 5,300. Every other run of ``tb/runs.txt`` passes with the
model's new content after BIST and keeps its cycle count. The run times of
the testbench before and after the case are listed below, from one pair of
runs on an idle machine. Repeated runs of all ten spread by up to 1 s in
Verilator and 2 s in the simulator.

=====================  ===========  =============  =============
Run                    Cycles       Verilator (s)  Simulator (s)
=====================  ===========  =============  =============
``safety`` before      7,130        0.12           0.46
``safety``             14,178       0.24           0.56
All ten runs before                 5.70           6.82
All ten runs                        5.52           6.84
=====================  ===========  =============  =============

The sign-off command's testbench check passed every run at both levels, and
its simulation time, which is held to 40 s, is listed below.

=====================  ==========  =================
Level                  Before (s)  With the case (s)
=====================  ==========  =================
Top, ten runs          5.07        5.40
Bank, eight runs       3.68        4.21
=====================  ==========  =================

These times spread by about 15% from run to run. In the bank's whole
sign-off run on a2292c2 the eight runs took 3.68 s with the case.

Two changes to copies of ``rtl/``, kept outside the repository, fail the
case as listed below, with the same line at the same cycle in Verilator and
in the four-state simulator. Every other run passes on both copies, as did
every run before this case. The decoder matches the syndrome against the same
changed table, so the read is still logged as an address error and its status
stays UNCORRECTABLE. Only the logged syndrome differs.

========================  ==============================================
Column changed            First failing line of ``safety``
========================  ==============================================
Bit 10, 0x8C to 0x8D      ``case address_columns cycle 12911: register
                          0x028 reads 0xe020008d, expected 0xe020008c``
Bit 4, 0x70 to 0x71       ``case address_columns cycle 12623: register
                          0x028 reads 0xe0010071, expected 0xe0010070``
========================  ==============================================

The model picks the logged granule of a beat by status alone, the lower one
where both are UNCORRECTABLE, while the interface ranks an address error
above an uncorrectable error. A beat with an uncorrectable lower granule and
an address error in the upper one would therefore fail the testbench on a
correct design. No case makes that beat, and the model is not changed.

3. Figures
==========

The runs print the figures listed below as ``FIGURE NAME VALUE`` lines. The
sign-off command reads them as ``bench_NAME`` and holds each to its goal.
The measured values are those of the RTL of 84a56d6, the same in both
simulators.

============================  ==========  ========  ========  ==========================
Figure                        Run         Goal      Measured  Measured as
============================  ==========  ========  ========  ==========================
``rmw_beats_per_kcycle``      workload    >= 1,000  1,000     Request beats accepted in
                                                              1,000 cycles of steady
                                                              state, once 300 of 1,500
                                                              byte stores to the four
                                                              banks in turn are taken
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

Every run also prints ``FIGURE cycles``, which the sign-off command takes
from the workload run as ``bench_cycles``. The sign-off command takes the
activity for power from the workload run as well.

The bank's own bench (``tests/bank``, ``make bank-test``) holds the bank
alone to exact figures. On the RTL of 84a56d6 it passed with all three: 4
edges from its input register to a read's return (``bank_read_edges``), 12
cycles for six byte stores to one word (``bank_rmw_cycles`` 2) and 5,124
cycles for each of two BIST runs (``bank_bist_cycles``). Ahead of these two
runs it cuts a third one short, which the first full run must clear (section
6).

A BIST run holds the running bit of ``BIST_STATUS`` set, and its channel's
window closed, for exactly 5,128 cycles from the edge at which the
``BIST_CTRL`` write takes effect in the core domain: 5,120 for March C- and
eight register cycles, derived in Kittiwake-MFE Specification, section 3.1.

The bank alone takes 5,124 of these cycles, from the edge at which it takes
``bist_start`` to the edge at which ``bist_done`` rises, as its own bench
measures. The top adds the controller's two start registers ahead of the bank
and the status register and the controller's enable behind it. The done bit
of ``BIST_STATUS`` is set one cycle before the running bit clears, 5,127
cycles after the start. A print on the controller's enable register, added
once to a copy of the RTL, gave 5,128 cycles for both runs of ``u_bank2`` in
the ``edges`` run in Verilator. No script is kept for it.

The start write takes effect in an unknown cycle of its APB transfer, and each
``BIST_STATUS`` read samples the status in an unknown cycle of its own. The
testbench therefore brackets every run by the two figures listed below, and
a run passes only if its bracket holds 5,128 cycles. The width of the bracket
is the only tolerance: the poll interval and both transfers for the polls,
and the write transfer alone for ``bist_window``.

=====================  ===============================================  ========
Figure                 Counted from, to                                 Limit
=====================  ===============================================  ========
Longest, polled        Setup phase of the ``BIST_CTRL`` write, end of   >= 5,128
                       the first ``BIST_STATUS`` read showing the bank
                       not running
Shortest, polled       End of the ``BIST_CTRL`` write, setup phase of   <= 5,128
                       the last read showing it running
Longest, window        Setup phase of the ``BIST_CTRL`` write,          >= 5,128
(``bist_window``)      acceptance of the first read served after the
                       closure
Shortest, window       End of the ``BIST_CTRL`` write, acceptance of    <= 5,128
(``bist_window``)      the last read with DECERR, and one cycle
=====================  ===============================================  ========

The reads of ``bist_window`` start only after the write has ended, because
the write is refused while the RAM channel holds a request, but they go on in
every cycle past the reopening. In both simulators the first read served was
accepted in the cycle after the last read with DECERR, so the end of the
closure is seen to the cycle.

On the frozen RTL with the testbench of section 1, every run of every bank
gave 5,089 to 5,109 cycles as the shortest polled figure and 5,149 to 5,169
as the longest in Verilator (5,089 to 5,106 and 5,149 to 5,166 in the
simulator), and ``bist_window`` gave 5,118 and 5,135 in both. The window
case thus fails a run that is 8 cycles short or 11 cycles long, and the polls
one that is 22 to 42 cycles short or 20 to 40 cycles long, as their timing
falls. The former limits of at least 5,120 and at most 5,460 cycles let
``bist_window`` pass any run from 5,112 to 5,471 cycles.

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
checks in this section cover these and the targets that the command does
not measure. Each fails when it cannot run, and each script has a broken
input on which it must fail.

5.1 Netlist simulations
-----------------------

The netlist simulations run in four states with the kit's cell models and
the behavioural models of its SRAMs, without timing. A full-chip netlist is
the top's netlist with the bank's netlist as ``mfe_bank``. The netlists and
the flow's scan chain reports are make variables, so the same checks run on
placed and routed netlists. ``make netlist-sims`` runs the checks and ``make
netlist-cases`` runs each on its broken input. A run passes only on the
bench's own verdict line with no error line, and a compile error, a crash, a
missing verdict or a time-out fails it. The checks and their broken inputs
are listed below.

=================  ================================================  ==============================================
Check              Passes when                                       Broken input, which must fail
=================  ================================================  ==============================================
Scan shift         Every scan output of the bank and of the full     A header queue flop of the bank shifts in a
                   chip repeats its own scan input after exactly     constant, which cuts its chain. In the top,
                   its chain's length, over twice the longest chain  one clamp of ``u_bank0``'s scan outputs
                   plus 64 shifts, and at the top every isolation    follows its isolation flop alone, and in
                   and bank reset flop holds its isolating value in  another netlist ``u_bank0`` takes the power
                   at least 100 shifts                               controller's bank reset in scan mode
Four-state reset   After 4 cycles from the unknown state, both       The loss flag ``u_power.loss_q`` loses its
                   resets are held low for 8 core cycles and 64      reset
                   idle cycles follow. No control output is unknown
                   from the second cycle of reset on,
                   ``req_ready``, ``rsp_valid`` and ``apb_pready``
                   stay low while the core domain is in reset, and
                   the on sequence ends
Isolation          VDD_SW is cut after the planned off sequence,     The clamp on ``ret_valid`` of ``u_bank0`` is
                   with the outputs of ``u_bank0`` and ``u_bank1``   held open
                   forced unknown ahead of their clamps and their
                   flops and macros unknown. No always-on flop and
                   no block output is unknown in any cycle while
                   240 requests and APB reads run. RAM beats return
                   OKAY with their data and flash beats DECERR
BIST               After VDD_SW returns, BIST of ``u_bank0`` and     Bit 5 of the BIST write data of data macro 0
                   ``u_bank1`` ends with both passed and no failure  in the bank is tied to 0
                   recorded, and eight flash-window writes and
                   reads then return OKAY
=================  ================================================  ==============================================

The last recorded results are those of Netlist simulations, section 3, as
updated in commit 2131420. The netlists were the placed bank and the placed
top with core chains of 636 flops. Every check passed, and each failed on its
broken input, as listed below.

=================  ======  ==================================================
Check              Result  Figures
=================  ======  ==================================================
Scan shift, bank   PASS    6 chains (546, then 547 x 5 flops)
Scan shift, top    PASS    29 chains (24 of the banks, 4 core chains of 636
                           and one APB chain of 82), isolating values held in
                           721 to 823 of about 1,336 shifts
Four-state reset   PASS    No unknown control output from the second cycle of
                           reset on
Isolation          PASS    527 cycles off, 9,188 always-on flops and 146
                           output bits checked, 160 RAM beats OKAY and 80
                           flash beats DECERR
BIST               PASS    ``BIST_STATUS`` 0x03000300 after 5,244 cycles,
                           both banks passed
=================  ======  ==================================================

The same record lists two earlier full-chip runs with the routed bank
netlist (commits 0003d61 and 423cdf1). The bank scan and the four top checks passed with the
placed top, and the four top checks passed with the top after its clock
tree and global route. No check has run on a routed top, nor on a full chip
whose bank and top come from one run of the flow. The simulations carry no
timing, their SRAM results rest on the kit's behavioural models, and each ran
with one seed. The isolation simulation covers the planned off sequence, not
a supply loss.

5.2 Supply grid check
---------------------

The supply check of the top answers DR-9 of Kittiwake-MFE Design Review. It
reads the top's grid with the bank's abstract and passes when every
TopMetal1 supply strap of every bank has a TopMetal2 strap of the same net
above its whole length, joined by vias with no stretch of more than 4 um
between them. VDD and VSS must each have exactly six TopMetal2 taps (within
80 um of the four corners and 30 um of the middle of the north and south
edges), and VDD_SW exactly four on the north edge at 1/8, 3/8, 5/8 and 7/8 of
the width, within 1 um. ``make top-check-supply`` runs it, and ``make
top-check-supply-case`` runs it on a broken grid, in which the first VSS
strap over ``u_bank2`` is removed with the vias of the first VDD strap over
it and one VDD_SW tap.

The last recorded result is in Top placement with its own supply grid,
section 1 (commit c60a666), on the grid of 8b32ddd used by runs
``top_place_4`` and later. The check passed with 392 straps checked and 0
faults, and the broken grid failed with the lines below.

::

    FAIL bank straps: 392 straps checked, 5 faults, first: u_bank0 VSS strap
         at x 194.56: no VSS strap above part of it
    FAIL VDD_SW taps: 3 taps, missing at 1/8 of the width

The check reads the grid as the floorplan stage writes it. No run on a
routed top has been recorded.

5.3 Other own checks
--------------------

The remaining own checks are listed below with their last recorded results.

===========================  ================================================  =============================================
Check                        Passes when                                       Last recorded result
===========================  ================================================  =============================================
Equivalence                  The bank's placed netlist is proved equal to the  The placed bank of 0a91f1a is proved equal in
                             RTL from reset, with no unknown of the RTL let    4.5 s (run ``bank_equivalence_3``), and a
                             pass. A changed cell must fail                    changed cell fails. The routed bank is proved
                                                                               only against the RTL of c71d614
                                                                               (``bank_equivalence_4``). The top is not
                                                                               checked this way
Floorplan and scan check     Utilization, keep-outs, channel widths, outline   Bank passed all 48 items (``bank_place_4``).
                             aspect, pin sides, macro order and orientation,   The top's check (ef9a22f) has no recorded
                             routing layers, and chains of at most 800 flops   run
                             within one clock and one power domain. A broken
                             floorplan must fail
Combined IR drop             The two levels' static drops, added and scaled    No script is committed yet, and no result
                             to 1.25 times the workload's power, are at        is recorded
                             most 2.0%
Supply current density       No wire piece, via cut or tap of either level's   Release 1.1 layouts: at most 39.5% of the
                             grid is over the technology LEF's DC current      limit, at the top's middle south VSS strap
                             density at 1.25 times the workload's power. The   (``build/current_density``). The narrowed
                             top with each strap of a south tap narrowed to    straps fail with 2 pieces at 165%, and the
                             2 um, a line cut short, a net without rows and a  cut results fail on each of the three
                             missing file must each fail                       faults (``build/current_density/case``)
Power intent read            Every command of the block's UPF is read and      Synthesized and routed netlists of the
                             every name resolves in the netlist or the RTL.    Release 1.3 and Release 1.4 tops: 4
                             Each output of ``u_bank0`` and ``u_bank1`` is     strategies, 234 of 234 outputs clamped
                             clamped by exactly one strategy through a gate    (``make handoff-upf``). All nine broken
                             that it names, which the isolation signal         inputs fail for their reason on both routed
                             reaches past buffers and which holds 0 while      netlists (``make handoff-upf-case``)
                             the signal is low. Nine broken inputs must fail
===========================  ================================================  =============================================

Flat timing across the hierarchy, in which the top's final netlist is timed
with the netlist and parasitics of every bank, is an own check as well, and
its results stand in its own run record.

The stricter antenna deck (``make antenna-strict``) runs outside the
sign-off command on the block's GDS. Its broken case (``make
antenna-strict-case``) draws a gate of 0.13 um2 on 200 um2 of Metal1 whose
diode joins it only on Metal2, and fails unless the deck gives markers. The
stricter deck gave 7 markers on it (``Ant.b`` on every metal layer) and the
kit's own deck none (run record Release 1.1, section 6).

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

At the bank level the sign-off command runs the top-level testbench with the
top's RTL around the bank, and the bank's own bench as an extra bench. The
results known so far are listed below.

================================  =====  =========  ============================================
Check                             Level  Commit     Result
================================  =====  =========  ============================================
Structure, crossings,             bank   84a56d6    Passed in the bank's whole run
antennas, placement, supply
grid, equivalence, testbench,
electrical, slack
Coverage                          bank   84a56d6    Passed in the same run, 97.3% of lines
                                                    and 98.0% of branches (limit 90%)
Coverage                          top    84a56d6    98.4% of lines (900 of 915) and 97.7% of
                                                    branches (384 of 393), limit 90%
Mutants                           top    fceee31    Passed, 28 of 30 mutants (93.3%, at least
                                                    85%) and 18 of 20 control mutants (90.0%,
                                                    at least 70%) caught, in 274 s with four
                                                    jobs. One mutant of each draw was proved
                                                    equivalent and replaced. The same four
                                                    survivors as on 84a56d6, and again with
                                                    the testbench that adds the fault run,
                                                    in 285 s, since no sign-off run forces a
                                                    fault
Mutants                           bank   fceee31    Passed, 29 of 30 and 17 of 20 control
                                                    mutants caught with the bank's own bench
                                                    as an extra bench, in 103 s with four
                                                    jobs. The top-level testbench alone
                                                    catches 93.3% and 70.0%. The same figures
                                                    and survivors (8, 95, 97, 104) with the
                                                    testbench that adds the fault run, in
                                                    107 s
Coverage and mutants              bank   1e7ab7a    Passed in ``mut_plain``, 100% of lines
                                                    and branches, 29 of 30 and 18 of 20
                                                    control mutants caught (survivors 8, 95,
                                                    97). The top-level testbench alone
                                                    reaches 97.3% and 98.0% and catches
                                                    96.7% and 75.0%
Whole run with ``--release``      bank   73f721e    SIGNOFF PASS, 29 checks, in the release run;
                                                    coverage 97.3% of lines and 98.0% of
                                                    branches, mutants 29 of 30 and 15 of 20
                                                    control on the main testbench alone
Whole run with ``--release``      top    73f721e    SIGNOFF PASS, 30 checks, in the release run;
                                                    coverage 98.4% and 97.7%, mutants 28 of 30
                                                    and 18 of 20 control
Early check (sdc, constrained,    bank   eac3045    Passed on the placed DEF in all three modes
exceptions)                                         (``bank_place_4``)
Early check (sdc, constrained,    top    eac3045    Passed on the synthesized netlist in all
exceptions)                                         four modes (``top_synthesis``), and in CI
                                                    with the placed bank's views (41e530b)
================================  =====  =========  ============================================

The whole runs of both levels on the frozen RTL and the routed layouts of
the flow of 7f34137 gave ``SIGNOFF PASS`` at both levels, with every group
above run. The runs are described in section 5 of the run records Bank
clock tree, routing and sign-off and Top routing, ECO and sign-off.

The top's mutant runs on 84a56d6 and fceee31 left the four survivors listed
below. None of them changes a port of ``kittiwake_mfe`` in any cycle under
Kittiwake-MFE Interface with the kit's SRAM models, so no test of the top can
catch them. The reason is given with each.

=======  ============================  ========================  ======================================
Draw     Place                         Change                    Why no port shows it
=======  ============================  ========================  ======================================
all      ``u_bank0.u_data1.u_macro``   BIST address bit 2        The BIST addresses of one macro are
                                       inverted at the macro's   permuted. Every March C- element still
                                       ``A_BIST_ADDR`` pin       reads and writes each word once, so a
                                                                 run on fault-free macros passes, and
                                                                 the interface does not fix what a run
                                                                 leaves in the macros
all      ``u_bank0.u_datapath``        ``evt_macro`` never       The bank loads the field with
                                       reset                     ``evt_valid``, and the top takes it
                                                                 only with ``evt_valid``, so the field
                                                                 differs only while unread. At the bank
                                                                 level the same mutant (99) is caught
                                                                 by the bank's own bench, which checks
                                                                 every output during a reset that
                                                                 follows an event in data macro 1
control  ``u_dispatch.g_bank[2]``      ``valid_q`` never reset   The flop reloads from the issue path
                                                                 at every edge, and that path is idle
                                                                 while the core is in reset. It can
                                                                 hold a beat only until the first edge
                                                                 after ``rst_n`` falls, and ``u_bank2``
                                                                 is held in reset from the same fall
control  ``u_bank3.u_bist``            Bit 1 of ``first_macro``  The failing macro is loaded only when
                                       stuck at 0                a BIST compare fails, and no run can
                                                                 fail in simulation (below)
=======  ============================  ========================  ======================================

On the Release 1.3 RTL (f748cee, gated header queue) the top's mutant run of
the working checkout caught 93.3% of all and 85.0% of the control mutants
(limits 85% and 70%). The four survivors above stand as 23, 25, 94 and 110
in its numbering, and one is new, listed in ``tb/pending`` with its cause.

=======  ============================  ========================  ======================================
Draw     Place                         Change                    Why no port shows it
=======  ============================  ========================  ======================================
control  ``u_bank3.u_header_queue``,   ``push`` held at 1 in     The entry at the write pointer is
         entry 17's load               the entry's load          free, so it loads an unused header.
                                                                 The queue never fills, because the
                                                                 ROB holds 16 beats and the queue 48
                                                                 headers, so that entry is always
                                                                 pushed again before it is read
=======  ============================  ========================  ======================================

The bank's run on the same RTL caught 96.7% of all and 90.0% of the control
mutants, and its survivors are those of Release 1.2 (8, 96 and 98 in this
numbering).

With the Release 1.4 register file and the run ``log``, the top's function
checks (lock, design, testbench, coverage and mutants, on four jobs) passed.
Coverage reached 98.4% of lines (898 of 913) and 97.7% of branches (380 of
389). The mutant run caught 28 of 30 mutants (93.3%) and 17 of 20 control
mutants (85.0%), with one more control mutant proved equivalent, in 422 s.
The survivors are 23, 25, 92, 94 and 110, the five of Release 1.3 above, so
no new survivor needs a cause. No mutant of this draw falls in the new load
of the logs, which section 2.1 covers with changes made by hand instead.
The same checks passed again on three jobs once the cases ``read_then_u``
and ``read_then_clear`` were added, with the same figures and survivors and
a mutant check of 531 s.

On the RTL of 9d4c93d, with the testbench of sections 2.2 to 2.4 but
without the case ``resets/apb_abandoned_write``, the same checks passed on
four jobs in 544 s (testbench 332 s, coverage 337 s and mutants 543 s, run
side by side). Coverage reached 98.4% of lines (896 of 911) and 97.7% of
branches (379 of 388). The mutant run caught 28 of 30 mutants (93.3%) and
17 of 20 control mutants (85.0%), with control mutant 107 proved equivalent.
Its survivors were 23, 25, 92 and 94 of the tables above, and the control
mutant 95 below, which is new with the bridge of 9d4c93d. The earlier
survivor 110 (bit 1 of ``first_macro`` in ``u_bank3.u_bist``) is not in
this draw, whose mutant 110 is another one and was caught.

=======  ============================  ========================  ======================================
Draw     Place                         Change                    Caught by
=======  ============================  ========================  ======================================
control  ``u_apb``, load of            ``start`` inverted, so    ``resets/apb_abandoned_write``, added
         ``hold_wdata_q``              the held write data       after the run. A master in reset may
                                       follow ``apb_pwdata``     change the bus at once, and the core
                                       while no transfer starts  side can still take the abandoned
                                                                 write, which must then carry its own
                                                                 data (section 2)
=======  ============================  ========================  ======================================

The sign-off command was not run again. The sign-off's own build of the
mutated design (its file list with the new testbench, compiled by hand)
failed the run ``resets`` with mutant 95 on, with ``INJ_DATA reads
0xa5c3eefc after a write of 0x5a3c1103 over 0x5a3c10cd that apb_presetn
abandoned``, and passed it with no mutant on. By that run the figure would be
18 of 20 control mutants, with 23, 25, 92 and 94 the survivors, whose reasons
stand above. The bridge's unit bench, which changes the bus at the reset in
the same way, failed on a copy of the bridge with the change at 14 accesses.

Directed cases were added to the testbench for the survivors that were
judged unobservable by reading, and for the two that only the bank's
release runs leave, where the bank's own bench does not count:

==============================  ============================================
Case                            Aimed at
==============================  ============================================
``resets/core_short_pulse``     Top 93: ``rst_n`` low for a quarter of a
                                cycle between two edges while write bursts
                                keep the dispatch register of ``u_bank2``
                                loaded, then the memory contents read back
``resets/bank_event_after_``    Top 25: a corrected event in data macro 1 of
``reset``                       ``u_bank0`` before ``rst_n`` and one in data
                                macro 0 in the first access after the on
                                sequence, with ``ECC_LOG0`` read back
``safety/high_rows``            Bank 0 of the release run
                                (``decode_address[10]`` stuck at 0):
                                corrected events in rows 0x1FF, 0x155 and
                                0x0AA of every bank, with every logged row
                                read back
``edges/bist_repeat``           Bank 91 of the release run (a start that
                                does not clear done): a second BIST run of
                                ``u_bank2``, whose done bit from the first
                                run must be clear while it runs
==============================  ============================================

Top 25 and 93 survived the sign-off run with these cases (the ``--record``
runs of the release commit), as the reasoning above expects: the event
fields are loaded together with their valid bit, and the short pulse resets
``u_bank2`` in the same instant as the dispatch register. This remains a
reading of the RTL, not a proof. No directed case was written for the
bank's survivor 95, whose extra reads load data that is never used (below).

At a release the sign-off command counts the main testbench alone. The
bank's own bench is an extra bench of the bank's sign-off configuration and
does not count there, and a run without ``--release`` prints the figure that
would bind (``control: 75.0% by the design's own bench alone, which is what
binds at a release``). The main testbench reaches the bank only through the
ports of the top, as ``dut.u_bank2``. In the release runs of 73f721e and of
the release commit, ``safety/high_rows`` caught the bank's mutant 0 and
``edges/bist_repeat`` its mutant 91, and 29 of 30 mutants and 15 of 20
control mutants were caught (limits 85% and 70%). The survivors were 8, 95,
97, 99, 104 and 105.

Mutants 97, 99, 104 and 105 survived the first release run (945f350) as
well. The draw follows the RTL, which has not changed since 204f1f2, and a
function run with the testbench of 945f350 (``old945_plain``, run record
Bank mutant survivors at a release) drew the same 50 mutants. By the main
testbench alone it caught 28 of 30 and 14 of 20 control mutants, and left 0
and 8 and the control mutants 91, 95, 97, 99, 104 and 105, as the figures
of fceee31 in the table above (93.3% and 70.0%) also show. The first
release run thus passed at the control limit of 70% exactly. Its run record
(Release sign-off runs, section 1) lists only 0, 8, 91 and 95, two survivors
of each draw, and 97, 99, 104 and 105 are missing from that list. They were
never caught at a release.

No run or proof of these four timed out or was cut short in the runs that
kept their data. In both release runs each of them ran all eight runs of the
main testbench, the last being ``power``, which ended with ``BENCH PASS`` in
7.6 to 11.3 s. Each proof found a difference at the bank's ports from a
start of zeros (in cycle 5 for 99, 12 for 105, 518 for 97 and 521 for 104),
so none was replaced as equivalent or set aside. The table below gives for
each the bench that catches it in a run without ``--release`` and the reason
why no port of the top shows it, by a reading of the RTL and not by a proof.

=======  =========================  =======================  ====================================
Mutant   Change                     Caught without           Why no port of the top shows it
                                    ``--release``
=======  =========================  =======================  ====================================
97       Failure flag never set     No                       The flag rises only on a failing
         (``|failing`` stuck at 0                            compare. With fault-free models no
         in ``bist_fail``)                                   compare fails in a run of
                                                             ``u_bank2`` under the top (below)
99       ``evt_macro`` never reset  By the bank's own        The top loads the event fields only
                                    bench, which checks      with ``evt_valid``, and the bank
                                    every output during a    loads them with the same event, so
                                    reset that follows an    the field differs only while unread
                                    event in data macro 1    (the top's mutant 25)
104      Failure flag not cleared   By the bank's own        A start clears the flag only after a
         at a start                 bench, since its cut     failure, which no run of ``u_bank2``
                                    BIST run (below)         under the top records
105      ``ret_write`` low on       By the bank's own        The reorder buffer reads
         every write return         bench, which checks      ``ret_write`` only to load the
         (``decode_returns``        the write flag of        returned data into the entry. A
         inverted)                  every return             write return carries zero data, and
                                                             a write's response carries zero data
                                                             in any case (Kittiwake-MFE
                                                             Interface, section 3.4)
=======  =========================  =======================  ====================================

Every one of the four thus shows at a port of the bank, and none at a port of
the top. No test of the main testbench can catch them, and none was added.
They remain survivors of the bank's release runs with these reasons, and both
release figures stay above their limits.

With fault-free models a BIST run records a failure only when it is cut
short at the bank's ports. The bank's own bench drops ``bist_enable`` 1,536
cycles after the start, where the r0,w1 element hands over to r1,w0. The
reads still in flight then meet macros that are back on their functional
ports, and the bank records a failure in data macro 0 at address 0 (``BIST
cut after 1536 cycles: busy 0 done 0 fail 1 macro 0 address 0`` in ``make
bank-test``). The first of the two full runs that follow must clear it,
which catches 104. The bank's interface does not say what a cut run records,
so the bench prints the failure without checking it, and 97 survives every
run. The top cannot cut a run of ``u_bank2``, because its BIST controller
drops ``bist_enable`` of the RAM banks only when the run has ended, and
``rst_n`` clears the failure flag together with the engine.

Apart from such a cut run, a BIST run can fail only on a faulty macro. The
kit's SRAM models hold no fault, and no port can plant one, because the bank
alone drives the macros' BIST ports, the injection registers act only on the
code words of writes, and requests to a window get DECERR while BIST runs on
one of its banks. The sign-off runs therefore check the failed bits of
``BIST_STATUS`` and the valid bit of ``BIST_FAIL`` only after passing runs.
The bank's survivor 8 (BIST address bit 4 of data macro 1) is of the same
kind. By a reading, not a run, a cut run would also show 8 at the bank's
ports, because data macro 1 then holds the partial pattern in other rows
than data macro 0 and the check macro. Under the top only ``rst_n`` can end
a run of ``u_bank2`` early, and the interface fixes the macros' contents only
after a run that completes (Kittiwake-MFE Interface, section 8), so no test
of the top expects a value from them.

The fault run (section 1) checks the failure report with forced macro
faults. The sign-off command does not run it, so its mutant figures keep
these survivors. The fault run was tried once, by hand, on a copy of the
RTL for each of them, with the change made in every bank, and every copy
failed as listed below. No script for this is kept, since mutants are the
sign-off command's check. The top's mutant 109 sits in ``u_bank3`` alone, where
``BIST_FAIL3`` would read 0x8000_1000 instead of 0x8000_3000.

==========  ======================  ======================  =========================
Survivor    Copy                    Failing case            Read instead
==========  ======================  ======================  =========================
top 23      ``address_bit2``        ``bist_fault``          ``BIST_FAIL0`` 0x8000_30A1
bank 8      ``address_bit4``        ``bist_fault``          ``BIST_FAIL0`` 0x8000_30B5
top 109     ``first_macro_bit1``    ``bist_fault``          ``BIST_FAIL0`` 0x8000_10A5
bank 97     ``fail_never_set``      ``bist_fault``          ``BIST_STATUS`` 0x0900_0900
bank 104    ``fail_never_cleared``  ``bist_after_fault``    ``BIST_STATUS`` 0x0009_0900
==========  ======================  ======================  =========================

Counting these in the sign-off figures needs an SRAM model with a fault
that a run can switch on, supplied through the sign-off configuration.

The bank's survivor 95 (the write buffer's read enable stuck at 1) adds
reads of the buffer's read port only while no unread beat waits there, and
while BIST has the macros, which then serve their BIST ports. A write beat
takes the buffer data only after a prefetch or a reread, whose reads the
mutant leaves in place, so the data that the extra reads load is never
used. This rests on a reading of the scheduler, not on a proof, and no
macro fault makes the mutant visible.

7. Continuous integration
=========================

CI runs on every landing and aims at 20 minutes. Its entry point installs
make, Python and git from the distribution where they are missing and runs
``make ci``, whose steps are listed below.

==================  ==========================================================
Step                Content
==================  ==========================================================
Function checks     The sign-off command on the bank and then on the top,
                    with the lock, design, testbench, coverage and mutant
                    checks, on eight jobs
Unit benches        The bank's own bench, the top's smoke bench and the APB
                    bridge's bench (section 2.4) in Verilator, and the fault
                    run in the four-state simulator
Bank layout         The bank through placement with its stage gates, which
                    fail on an unconstrained endpoint, a constraint that
                    matches nothing, an illegal macro or an unconnected
                    supply. Then the floorplan and scan check, the broken
                    cases of that check, of the gates and of the router's
                    marker count, and the early sign-off on the placed DEF
Equivalence         The placed bank's netlist proved equal to the RTL
Top early check     The top's own synthesis and the early sign-off on its
                    netlist with the placed bank's views
==================  ==========================================================

The equivalence step runs under its key in the pending list
(``signoff/pending``), so that a listed miss would not stop CI. No pending
list is committed at present. CI neither places the top nor runs the top's
floorplan and scan check.

``make signoff`` rebuilds both levels
from a clean checkout to GDS and views, runs the sign-off command on the bank
and then on the top, and runs the own checks of section 5 on the final
netlists and layouts. It runs outside CI, and its failures are the next
work.
