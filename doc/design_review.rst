.. ==========================================================================
.. design_review.rst
.. Review findings, fixes and their coverage
.. ==========================================================================

=============================
Kittiwake-MFE Design Review
=============================

1. Findings on the plan
=======================

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it. They worked concrete cases through ordinary
operation, through limits, errors and mode changes, and through the budgets.
Each finding is listed below with its failing case, its severity, the fix
now in Kittiwake-MFE Specification, the test or run that covers it and its
status.

Testbench cases are named as ``run/case``, as the testbench prints them in
its ``CASE`` lines. Every case marked passed ran and passed in Verilator and
in the four-state simulator on the frozen RTL (204f1f2) with the testbench
of 1fa4867, where all eight runs pass, and in the sign-off command's bench
check at both levels in the record runs of Release 1.1 (run record Release
1.1). Flow runs are named as in the run table (``runs/runs.csv``):
``bank_route_4`` and ``top_route_6`` are the layouts of Release 1.1, and
``bank_route_3`` and ``top_route_5`` those of Release 1.0. The netlist
simulations and the other own checks were run on the final netlists of
both levels of Release 1.1 (``make signoff-checks``). Every status below is
that of Release 1.1.

=====  ========  ==================================  ==================================  ====================================  ====================
ID     Severity  Failing case                        Fix                                 Covered by                            Status
=====  ========  ==================================  ==================================  ====================================  ====================
DR-1   serious   VDD_SW fails with no off request    On a supply loss the power          ``power/loss_mid_traffic``.           passed
                 while one ROB entry waits on        controller completes every entry    Message model, power scope
                 ``u_bank0`` and the rest hold RAM   owed by a switched bank with
                 reads. The clamped return never     DECERR over the local port,
                 fills that entry, retirement        refills both switched banks'
                 stops, the ROB fills and            credits, sets the loss flag and
                 ``req_ready`` stays low until       closes the flash-cache window.
                 ``rst_n``. Credits spent on the     Each ROB entry records its bank.
                 switched banks never return.
DR-2   serious   A row-parity bit kept outside the   One Hsiao code of eight check bits  ``safety/single_flips`` (each         passed
                 SEC-DED code made an upset of that  covers the 32 data bits and         of the 40 stored bits),
                 bit uncorrectable (1 in 40 single   channel address bits 13:2, which    ``safety/double_flips``,
                 upsets), refused later byte stores  are not stored. Every single        ``safety/address_error``
                 to the granule, and let a two-bit   stored-bit error is corrected, and
                 row error with equal parity pass    an address-column syndrome is
                 as clean.                           uncorrectable.
DR-3   serious   A free hash mask (bank from bit 6   The bank is bit 5 XOR the parity    ``edges/hash_busy``,                  passed
                 alone) mapped offsets 0x000 and     of bits 13:6 under a mask of bits   ``edges/hash_busy_slots``,
                 0x020 onto one word, and a mask     13:6 only, one to one for every     ``edges/hash_map``,
                 change with a write queued sent a   mask. A mask write is refused       ``edges/hash_change``,
                 later read of that address to the   while its channel holds traffic.    ``safety/wrong_hash``
                 other bank. Both returned wrong     Data written under another mask
                 data with clean ECC.                reads as uncorrectable.
DR-4   serious   In ``scan_shift`` the isolation     ``scan_mode`` forces the isolation  Scan shift simulation of the          passed, final
                 flop shifted with its chain. While  off and makes ``rst_n`` the only    top with its banks: all 29            netlists
                 it held the isolating value the     reset of the switched banks. The    chains, with the eight
                 clamps forced the switched banks'   ``scan_shift`` case analysis holds  isolation and bank reset flops
                 scan outputs to 0, and the          ``scan_mode``.                      holding the isolating value
                 controller's bank reset could
                 clear about 6,600 bank flops in
                 mid-shift.
DR-5   serious   The kit's SRAM model gives unknown  Capture flops load only in the      Four-state reset simulation.          passed, final
                 data until its first read. Capture  cycle after a read, through a       Isolation simulation, with            netlists
                 flops that loaded in every cycle    clock gate. The decoder comparison  ``u_bank3`` idle
                 carried it through both decoders    and error events are qualified by
                 to the comparator and out on        a read-valid bit that resets to 0.
                 ``saf_bank_mismatch`` and ``evt_``
                 of every idle bank.
DR-6   serious   A same-row hazard rule made byte    The hazard is limited to one        ``stream/word_stores``                passed
                 stores to one word cost three       32-bit granule, and the merged      (``rmw_bank_cycles`` 2.00),
                 slots each, and a four-beat         granule is forwarded to a           ``workload/workload``
                 partial-write burst took 10 slots   same-granule access in the slot     (``rmw_beats_per_kcycle``
                 and held its ROB entry for 17 to    between read and write. The ROB     1,000),
                 18 cycles.                          round trip is derived for each      ``edges/partial_burst``. ROB
                                                     request kind.                       pipeline model
DR-7   serious   An east column of 180 um had to     The east column is 300 um wide,     Global route of the top, no           failed, ``top_grt_4``
                 hold the ROB (about 0.19 mm2) and   and the outline is derived again.   overflow in the east column.          (10 edges over the
                 about 465 vertical nets at its                                          The detailed route and sign-off's     adjusted capacity by
                 middle against about 450 usable                                         routing check                         14 tracks, most in
                 tracks.                                                                                                       the east column at
                                                                                                                               its south end; best
                                                                                                                               of three tries 3
                                                                                                                               edges, ``top_grt_3``).
                                                                                                                               Detailed route passed,
                                                                                                                               no marker
DR-8   serious   Scan counts left no headroom.       Chains are planned at 700 flops or  Floorplan and scan check of both      passed, ``top_route_6``
                 Three top chains would hold 2,400   fewer, six a bank on shared inputs  levels. Scan shift simulation of      and final netlists
                 flops against about 2,350 counted,  and four core chains and one APB    the final netlists (chains of
                 and five bank chains reach 833      chain at the top, so 11 scan        546, 547, 636, 637 and 82 flops)
                 flops each at a header queue depth  inputs and 29 outputs.
                 of 64.
DR-9   serious   VDD_SW reached ``u_bank1`` through  A top strap of the same net runs    Supply check of the top's             passed, ``top_route_6``
                 the straps of ``u_bank0``, which    above every bank supply strap and   grid (392 bank straps, 0              (top 0.61%, bank
                 carried both banks' current.        feeds it along its length. The      faults). Static IR at both            0.06%)
                 Neither level's IR analysis sees    VDD_SW straps over both switched    levels, the top fed at its
                 that series drop, so the split of   banks hang from a north bar that    taps only
                 0.8% and 0.8% understated the real  joins the four taps, and no bank's
                 drop.                               grid carries another's current.
DR-10  minor     A core reset with VDD_SW off put    The controller works from the       ``resets/core_while_off``             passed
                 the power controller back into its  levels of its inputs, and its
                 on state. With an off sequence      reset state is isolated with the
                 started by an edge, the clamps      switched banks in reset.
                 could open onto an unpowered
                 domain.
DR-11  minor     After power returned, the           While a bank runs BIST, requests    ``power/bist_with_requests``,         passed
                 flash-cache window reopened while   to its channel get DECERR.          ``power/planned_on``
                 BIST ran on its banks, and a
                 request during BIST was lost
                 because the BIST enable takes the
                 macros' functional port away.
DR-12  minor     A four-beat read at RAM base plus   The window is checked for each      ``edges/window_end``                  passed
                 0x3FF0 split into two pieces, and   piece, and a piece outside it gets
                 the second wrapped to row 0 with    DECERR.
                 OKAY status.
DR-13  minor     An asynchronous ``rst_n`` edge      The flops that drive the macro      ``resets/core_mid_traffic``           passed
                 inside a macro's enable setup       enables reset synchronously.        (writes in flight, contents
                 window (0.3 to 0.5 ns at the slow                                       checked afterwards)
                 corner) could corrupt the row
                 being written, although a reset
                 must keep the memory contents.
DR-14  minor     DECERR for a four-beat write        The error entry becomes ready only  ``edges/write_gaps``,                 passed
                 outside both windows could return   after the decode has taken the      ``edges/mt2_unmapped_write_gap``
                 before the requester had sent       burst's last beat.
                 beats 1 to 3.
DR-15  minor     The 25-bit error event had no       ``evt_`` carries the kind           ``safety/single_flips``,              passed
                 data-macro bit and no               (corrected, uncorrectable,          ``safety/address_error``, with
                 address-error kind, so errors at    address), row, data macro, half     ``ECC_LOG`` read back for
                 offsets 0x000 and 0x008 logged      and syndrome.                       every event
                 alike.
DR-16  minor     Two figures were wrong. The macro   Figures corrected, and the hold     Floorplan and scan check of           macro row passed;
                 row is 3,511 um long, not 3,400,    repair is budgeted.                 the placed bank (macro row).          hold over budget,
                 and the SRAM data and mask inputs                                       Hold repair of the routed bank,       869 cells of 500
                 need about 1.0 ns of hold at the                                        listed by ``make hold-cells``         planned
                 slow corner, which costs about 500                                                                            (``bank_route_4``)
                 delay cells a bank.
=====  ========  ==================================  ==================================  ====================================  ====================

DR-7 had three attempts at its cause after the wider east column of the
fix: the channels' mouths kept free of repair buffers (``top_grt_2``, 66
edges), the via stacks of the stripe beside the banks taken out of the
column (a trial in the run record Top routing, ECO and sign-off, 20 edges),
and the bank's return pins spread over its east edge with the clamps moved
beyond that stripe (``top_grt_3``, 3 edges over by 3 tracks). The Release
1.0 build, whose bank views changed with the crosstalk repair, left 13
edges over by 19 tracks at the south end of the east column, where the
status nets turn into the south band, and the Release 1.1 build
(``top_grt_4``) 10 edges by 14 tracks there and beside ``u_bank0``. The detailed
route closes every one of them without a marker. DR-16's macro row holds,
but its hold budget does not. The budget counted one delay cell for each
macro data and mask input at the slow corner. The bank has 635 data, mask
and address inputs on its macros, each needs about one hold cell, and the
macros' BIST inputs and the registers need about 220 more. The Release 1.1
bank holds 869 (``bank_route_4``, 791 in Release 1.0), of which 653 sit on
the macros' data, mask and address inputs and 447 were added by the ECO
under the fast side of the crosstalk bound. Clocking the macros 0.5 to
0.7 ns ahead of the registers took the count down to 229 and 330, but the
read-modify-write path into the macros lost that time and the bank missed
the crosstalk bound by 0.29 to 0.61 ns in four builds, so the macros stay on
the register tree (run record Release 1.1, section 3).

2. Later findings
=================

Later changes to the architecture were reviewed in the same way. The cases
that they brought are listed below.

=====  ========  ==================================  ==================================  ====================================  =======
ID     Severity  Failing case                        Fix                                 Covered by                            Status
=====  ========  ==================================  ==================================  ====================================  =======
R2-1   serious   An RMW reads a granule in slot      The granule is masked out of the    ``edges/rmw_then_full``               passed
                 ``t``, and a younger full write of  RMW's write in slot ``t + 2``. The
                 the same granule takes slot         RMW still returns its response.
                 ``t + 1``. The RMW's write in
                 ``t + 2`` puts the older merge
                 back over the younger data.
R2-2   serious   Forwarding from an RMW whose old    An RMW that finds its old granule   ``edges/rmw_uncorrectable``           passed
                 granule is uncorrectable would      uncorrectable writes it back with
                 merge corrupt data under a fresh    its own code word, unchanged, so
                 check byte, and the next access     the stored granule stays as it
                 would read it as a valid code       was. That same word is forwarded,
                 word.                               so a same-granule access in the
                                                     next slot decodes it and reports
                                                     UNCORRECTABLE. No valid code word
                                                     is ever made over corrupt data.
R2-3   serious   After a core reset with VDD_SW on,  While the supply is good and no     ``resets/core_with_supply_on``        passed
                 ``req_ready`` rose within a few     off request is pending,
                 cycles, and flash-cache requests    ``req_ready`` stays low after a
                 were accepted while the on          core reset until the on sequence
                 sequence still held the switched    ends.
                 banks in reset.
R2-4   serious   VDD_SW fails during the planned     The loss sequence starts whenever   ``power/loss_during_drain``.          passed
                 drain. The controller waits for     ``pwr_sw_good`` is low while the    Message model, power scope
                 returns that an unpowered bank      switched banks are not isolated,
                 never sends, so it neither          whatever the off request.
                 isolates the banks nor finishes
                 the drain, and the block hangs.
R2-5   serious   After an unplanned loss the         A loss flag keeps the window        ``power/loss_flag``                   passed
                 flash-cache window reopened when    closed after the on sequence.
                 the on sequence ended, before BIST  Software clears it through
                 had run on the switched banks or    ``PWR_CTRL``, which is accepted
                 the cache had been refilled.        only after both flash-cache banks
                                                     have passed BIST.
=====  ========  ==================================  ==================================  ====================================  =======

3. Ordering model findings
==========================

The counterexamples of the ordering models (Kittiwake-MFE Ordering Models,
section 6) are directed cases of the testbench. Each is listed below with the
rule that it breaks, its case and its status on the frozen RTL (204f1f2).

=====  ==========================================  ======================================  =======
Test   Finding                                     Case                                    Status
=====  ==========================================  ======================================  =======
MT1    A bank that serves any queued piece lets a  ``edges/mt1_read_write_order``          passed
       read overtake an older write to the same
       address.
MT2    A local error response to a write returns   ``edges/mt2_unmapped_write_gap``        passed
       before its last request beat.
MT3    A supply loss drops the answer owed by a    ``power/mt3_loss_split_write``          passed
       switched bank, so retirement stops.
MT4    The loss refill keeps credits still in      ``power/mt4_loss_offsets``              passed
       flight, and a counter passes
       ``HDR_DEPTH``.
MT5    The later beats of a write piece cut by a   ``power/mt5_cut_write``                 passed
       loss reach a switched bank.
MT5    As above, with the later beat sent after    ``power/mt5_cut_write_late``            passed
       the on sequence has ended.
MT6    A drain that waits for credits alone        ``power/mt6_read_before_off``           passed
       misses a piece not yet dispatched.
MT7    As MT6, with the piece waiting in the       ``power/mt7_read_behind_queue``         passed
       decode behind a backlog in ``u_bank0``.
MT8    A one-cycle loss must be seen, and the      ``power/mt8_one_cycle_loss``            passed
       read in flight returns DECERR.
MT9    Two ports that complete pieces of one       ``edges/mt9_split_write_completions``   passed
       write in one cycle lose one completion.
MT10   An off request between the beats of a       ``power/mt10_off_between_beats``        passed
       write whose pieces straddle the closing
       of the window.
=====  ==========================================  ======================================  =======

``power/mt5_cut_write_late`` failed on the RTL of 0952b4f. A two-beat write
to 0x1000_0010 lost its piece in ``u_bank0`` to a supply loss after its
first beat, and its second beat was taken after the on sequence had ended.
The decode dropped the rest of a cut write only while the switched banks
were isolated, so that beat reached ``u_bank0`` and the traffic behind it
never drained::

    BENCH FAIL test power case mt5_cut_write_late cycle 105097: traffic not
    drained after 500 cycles: 0 queued, 5 beats outstanding

Since 204f1f2 the decode keeps a cut request cut until its last beat, and
the case passes in both simulators.
MT7 cannot fill the header queue of ``u_bank0`` from the ports, because the
ROB holds 16 beats, so its read waits behind six queued reads instead.

4. Clock-gating change
======================

The clock gating of Release 1.3 (Kittiwake-MFE Specification, section 4.5)
was reviewed before its RTL was written, by a reviewer who had no part in
the change and read only the specification with the change and the Release
1.2 RTL. The cases that it found are listed below, with the fix now in
section 4.5 and the run that covers each. Testbench runs are those of the
locked testbench on the gated RTL, in Verilator and in the four-state
simulator, and sign-off runs are the whole runs of both levels on the
working checkout of Release 1.3 (run record Release 1.3, section 9). CG-2's
fix was built in three trial builds of the top, whose gated ROB and
dispatch were not kept (run record Release 1.3, section 2), and CG-7 left
172 scan-shift hold cells in the bank (section 5 there).

=====  ========  ==================================  ==================================  ====================================  ====================
ID     Severity  Failing case                        Fix                                 Covered by                            Status
=====  ========  ==================================  ==================================  ====================================  ====================
CG-1   serious   The decode's registers that load    The decoders stay on the free       ``stream``, ``edges`` and             passed
                 at a request's first step           clock. At the sustained workload a  ``workload`` runs of the locked
                 (``piece0_*``, ``piece1_*``,        request is allocated in every       testbench
                 ``len_q``, ``tail_q`` and others)   cycle, so their gate would never
                 gated on ``step`` reload on every   close (Specification, section
                 later step. ``tail_q`` then moves   4.5).
                 twice for a four-beat read in two
                 pieces, and ROB entries between
                 head and tail keep stale state.
CG-2   serious   Groups named by unit held           Each group names its registers,     Every run of the locked testbench,    passed, top ungated
                 registers that change without the   and a flag cleared without a load   ``power/loss_mid_traffic`` among
                 group's load. ROB                   stays on the free clock. The ROB    them, on the trial RTL and the
                 ``outstanding_q`` under the         and the dispatch were gated so in   release RTL; ``make
                 allocation gate never clears on a   three trial builds, and stay on     gating-equivalence`` (ROB against
                 return, so retirement stops. Skid   the free clock in this release      Release 1.2)
                 ``head_valid_q`` stays set after a  (Specification, section 4.5).
                 pop, and dispatch ``valid_q``
                 under ``load`` stays 1 and sends a
                 beat in every cycle.
CG-3   serious   The skid's head and spare           The skid stays on the free clock.   Sign-off ``clocks`` and ``slack`` at  passed
                 registers are the ``req_`` port                                         the top
                 registers. Behind a gate they
                 stand one branch late against the
                 mean that the port budgets count
                 from, over the 0.30 ns limit, and
                 at one beat a cycle they load in
                 every cycle.
CG-4   serious   With three quarters of each         The tree builder balances the       Enable slack at placement; sign-off   passed
                 level's flops behind gates, either  gated flops with the free ones,     ``slack`` and ``clocks`` at both
                 the gated branches arrive late and  with wider clusters in the bank     levels; ``make crosstalk``
                 move the mean that every port       that keep each gated branch to two
                 budget counts from, or the tree     levels, and each enable is read at
                 balances them and each enable       placement at the slow corner. At
                 loses the branch delay.             the top the gated ROB branches
                                                     made the tree miss its targets, so
                                                     the top stays ungated (CG-2).
CG-5   minor     A registered one-hot write pointer  The fallback is dropped. A missed   Enable slack at placement;            passed
                 would remove only the pointer       ``push`` setup is repaired in       ``stream`` two-beat reads to an idle
                 compare, and a ``push`` registered  place, never by moving the entry    bank
                 a cycle ahead would write the       write.
                 entry a cycle late, so a two-beat
                 read from an empty queue would
                 issue its second beat to a stale
                 address.
CG-6   minor     Sign-off's equivalence compares     ``make gating-equivalence`` proves  ``make gating-equivalence``, ``make   passed
                 the Release 1.3 netlist with the    the gated header queue and ROB      gating-equivalence-case``
                 Release 1.3 RTL, so a wrong enable  equal at their ports to their
                 written into the RTL would pass     Release 1.2 RTL, from reset with
                 it.                                 each gate read as an enable, and
                                                     its case plants a wrong enable
                                                     that must be found.
CG-7   minor     Chains stitched by place let a      The skew is held like any hold      Sign-off ``slack`` (hold,             passed, 172 cells
                 gated flop follow a free one, with  path in ``scan_shift`` at the fast  ``scan_shift``, fast corner) at both
                 the gated branch's skew and no      corner, by the flow's hold repair.  levels; ``make hold-cells``;
                 logic between them in                                                   scan-shift simulation of the final
                 ``scan_shift``.                                                         netlists
CG-8   minor     Register-file gates would take      The register file stays on the      Sign-off ``crossings`` and            passed
                 their enables from the APB side's   free clock.                         ``exceptions`` at the top
                 held address and write flag,
                 across the clock crossing, and add
                 endpoints to the crossing's
                 bounds.
=====  ========  ==================================  ==================================  ====================================  ====================

5. Error-log change
===================

The error-log rule of Release 1.4 (Kittiwake-MFE Interface, section 6.1)
and its plan as a metal-only change on the top's spare cells (Kittiwake-MFE
Specification, section 6.7.1, as first written) were reviewed before the
RTL was committed, by a reviewer who had no part in the change. The
reviewer read the specification and interface with the rule, the proposed
register-file change and the Release 1.3 top's netlist, DEF and sign-off
parasitics, and timed the Release 1.3 paths into the logs at both corners
in func, scan_shift and bist (not func_sw_off, and bist only at the fast
corner). No simulation or equivalence run was part of the review. The
findings are listed below.

=====  ========  ==================================  ==================================  ====================================  ====================
ID     Severity  Failing case                        Fix                                 Covered by                            Status
=====  ========  ==================================  ==================================  ====================================  ====================
DR-17  serious   Release 1.3: every error event      An uncorrectable or address-error   Bench run log in every bank, failing  see run record
                 overwrites its bank's ECC_LOG.      entry stays until software clears   on the Release 1.3 RTL                Release 1.4
                 Bank 2 reads row 5 with two         it, and an event in the clear's     (Verification, section 7); sign-off
                 flipped bits (uncorrectable) and a  cycle is logged (Interface,         equiv of the final netlist with the
                 few cycles later row 9 with one.    section 6.1). Register file         changed RTL; frozen ports, pins and
                 ECC_LOG2 then shows the corrected   changed at RTL 0ba6643. Built as    outline against the rebuilt Release
                 event at row 9, and the location    an all-layer revision of the top    1.3 top
                 of the uncorrectable one is lost    (LR-2).
                 while ECC_COUNT and SAFETY report
                 it.
LR-1   serious   The handler reads a log that holds  The handler clears only a log that  A bench case per bank with a          documented; bench
                 a corrected event or nothing. An    it read with bit 30 set, and        corrected entry read, an              cases read_then_u
                 uncorrectable event then replaces   leaves a corrected or empty log,    uncorrectable event before the        and read_then_clear
                 it, and the handler's clear, based  which any later event replaces      handler's decision and the rule       pass
                 on its read, wipes it. The          (Interface, section 6.1;            applied
                 location is lost as in DR-17.       Integration notes, section 5). The
                                                     rule itself is unchanged.
LR-2   serious   The spares cannot carry the fix     Release 1.4 is an all-layer         scripts/log_cone.py on the Release    accepted, metal-only
                 within the kit's limits. Three of   revision of the top from the        1.3 netlist and DEF (15 needed, 8 in  not built
                 the four banks' cones can use only  changed RTL, with the Release 1.3   reach); sign-off frozen check
                 spare_south1 and spare_south2 (8    ports, pins, pin order and outline
                 two-input gates). spare_south0      held by sign-off's frozen check.
                 stands 1,338 um from the logs and   The south band's spare mix is
                 the others about 1,960 um, so       revised for the next base
                 their wires exceed the 0.3 pF that  (Specification, section 6.7.1).
                 a single-strength spare or the
                 log's flop may drive.
LR-3   serious   A uniform recipe does not fit the   No gate-level patch was built       Equivalence of the final netlist      closed by LR-2
                 netlist. Bank 0's cut net carries   (LR-2). The cone script counts      with the changed RTL at sign-off
                 the inverted valid, so an AND with  each bank's gates from its own
                 its free input on the low tie       hold-gate form.
                 would load the log in every cycle
                 while it holds an entry. The clear
                 decode has three forms, and the
                 counting gates and the bit-29 term
                 differ per bank.
LR-4   moderate  The plan quoted hold only at the    The rebuilt top is timed at both    Sign-off slack and make crosstalk on  see run record
                 slow corner. At the fast corner     corners in every mode and under     the Release 1.4 top                   Release 1.4
                 the log's D pins have 0.23 ns and   the crosstalk bound.
                 the counters 0.26 ns in Release
                 1.3.
LR-5   minor     A timing probe named the macros'    Probe only, not in the project.     none needed                           closed
                 fast Liberty by the cells' corner   Sign-off and the flow name the
                 (m40C), so only the slow corner     macros' corners themselves.
                 ran.
LR-6   minor     A pattern spare_* also matches the  The cone script takes spares by a   scripts/log_cone.py lists 14          closed
                 skid buffer's registers             top-level name spare_REGION_CELL_N  clusters of 11 cells
                 u_skid/spare_q, which are logic.    alone.
LR-7   minor     Kinds 10 and 11 are held alike, so  Stated in Interface, section 6.1.   Bench case U then A in each bank      documented
                 an address error after a held       No register bit may be added.       (log unchanged, count grows)
                 uncorrectable event of the same
                 bank leaves no sign of its kind.
LR-8   minor     Spares taken into use would need    Not applicable to the all-layer     Scan-shift netlist simulation on the  closed by LR-2
                 the scan test of the changed        revision, whose spares stay         Release 1.4 netlist
                 netlist rerun, and a mux input      unused.
                 left on a tie adds untestable
                 faults.
=====  ========  ==================================  ==================================  ====================================  ====================
