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
now in Kittiwake-MFE Specification and the test or run that covers it.
Testbench runs are named by their ``+test`` value and case. A status of
planned means that the covering test or run has not yet passed.

=====  ========  ==================================  ==================================  ==========================  =======
ID     Severity  Failing case                        Fix                                 Covered by                  Status
=====  ========  ==================================  ==================================  ==========================  =======
DR-1   serious   VDD_SW fails with no off request    On a supply loss the power          ``power``, case             planned
                 while one ROB entry waits on        controller completes every entry    ``loss_mid_traffic``. The
                 ``u_bank0`` and the rest hold RAM   owed by a switched bank with        message model
                 reads. The clamped return never     DECERR over the local port,
                 fills that entry, retirement        refills both switched banks'
                 stops, the ROB fills and            credits, sets the loss flag and
                 ``req_ready`` stays low until       closes the flash-cache window.
                 ``rst_n``. Credits spent on the     Each ROB entry records its bank.
                 switched banks never return.
DR-2   serious   A row-parity bit kept outside the   One Hsiao code of eight check bits  ``safety``, cases           planned
                 SEC-DED code made an upset of that  covers the 32 data bits and         ``single_flips`` (each of
                 bit uncorrectable (1 in 40 single   channel address bits 13:2, which    the 40 stored bits),
                 upsets), refused later byte stores  are not stored. Every single        ``double_flips`` and
                 to the granule, and let a two-bit   stored-bit error is corrected, and  ``address_error``
                 row error with equal parity pass    an address-column syndrome is
                 as clean.                           uncorrectable.
DR-3   serious   A free hash mask (bank from bit 6   The bank is bit 5 XOR the parity    ``edges``, cases            planned
                 alone) mapped offsets 0x000 and     of bits 13:6 under a mask of bits   ``hash_busy``,
                 0x020 onto one word, and a mask     13:6 only, one to one for every     ``hash_map`` (every mask
                 change with a write queued sent a   mask. A mask write is refused       one to one) and
                 later read of that address to the   while its channel holds traffic.    ``hash_change``
                 other bank. Both returned wrong     Data written under another mask
                 data with clean ECC.                reads as uncorrectable.
DR-4   serious   In ``scan_shift`` the isolation     ``scan_mode`` forces the isolation  Scan shift simulation       planned
                 flop shifted with its chain. While  off and makes ``rst_n`` the only    through every chain, with
                 it held the isolating value the     reset of the switched banks. The    the power controller's
                 clamps forced the switched banks'   ``scan_shift`` case analysis holds  flops loaded with the
                 scan outputs to 0, and the          ``scan_mode``.                      isolating value
                 controller's bank reset could
                 clear about 6,600 bank flops in
                 mid-shift.
DR-5   serious   The kit's SRAM model gives unknown  Capture flops load only in the      Four-state reset            planned
                 data until its first read. Capture  cycle after a read, through a       simulation. Isolation
                 flops that loaded in every cycle    clock gate. The decoder comparison  simulation with one RAM
                 carried it through both decoders    and error events are qualified by   bank idle
                 to the comparator and out on        a read-valid bit that resets to 0.
                 ``saf_bank_mismatch`` and ``evt_``
                 of every idle bank.
DR-6   serious   A same-row hazard rule made byte    The hazard is limited to one        ``stream``, case            planned
                 stores to one word cost three       32-bit granule, and the merged      ``word_stores``
                 slots each, and a four-beat         granule is forwarded to a           (``rmw_bank_cycles`` at
                 partial-write burst took 10 slots   same-granule access in the slot     most 2). ``workload``
                 and held its ROB entry for 17 to    between read and write. The ROB     (``rmw_beats_per_kcycle``
                 18 cycles.                          round trip is derived for each      at least 1,000).
                                                     request kind.                       ``edges``, case
                                                                                         ``partial_burst``. The ROB
                                                                                         pipeline model
DR-7   serious   An east column of 180 um had to     The east column is 300 um wide,     Global route of the top,    planned
                 hold the ROB (about 0.19 mm2) and   and the outline is derived again    with no overflow in the
                 about 465 vertical nets at its      (about 4,360 by 2,180 um).          east column and the
                 middle against about 450 usable                                         congestion map kept with
                 tracks.                                                                 the run record
DR-8   serious   Scan counts left no headroom.       Chains are planned at 700 flops or  Floorplan and scan check    planned
                 Three top chains would hold 2,400   fewer, six a bank on shared inputs  in CI (at most 800 flops,
                 flops against about 2,350 counted,  and four core chains and one APB    one clock and one power
                 and five bank chains reach 833      chain at the top, so 11 scan        domain a chain). Scan
                 flops each at a header queue depth  inputs and 29 outputs. The trial    shift simulation
                 of 64.                              synthesis sets the counts.
DR-9   serious   VDD_SW reached ``u_bank1`` through  A top strap of the same net runs    Static IR at both levels,   planned
                 the straps of ``u_bank0``, which    above every bank supply strap and   with the top fed at its
                 carried both banks' current.        feeds it along its length. The      taps only. Grid check (a
                 Neither level's IR analysis sees    VDD_SW straps over both switched    same-net strap with vias
                 that series drop, so the split of   banks hang from a north bar that    above every bank supply
                 0.8% and 0.8% understated the real  joins the four taps, and no bank's  strap)
                 drop.                               grid carries another's current.
DR-10  minor     A core reset with VDD_SW off put    The controller works from the       ``resets``, case            planned
                 the power controller back into its  levels of its inputs, and its       ``core_while_off``
                 on state. With an off sequence      reset state is isolated with the
                 started by an edge, the clamps      switched banks in reset.
                 could open onto an unpowered
                 domain.
DR-11  minor     After power returned, the           While a bank runs BIST, requests    ``power``, case             planned
                 flash-cache window reopened while   to its channel get DECERR.          ``bist_with_requests``
                 BIST ran on its banks, and a
                 request during BIST was lost
                 because the BIST enable takes the
                 macros' functional port away.
DR-12  minor     A four-beat read at RAM base plus   The window is checked for each      ``edges``, case             planned
                 0x3FF0 split into two pieces, and   piece, and a piece outside it gets  ``window_end``
                 the second wrapped to row 0 with    DECERR.
                 OKAY status.
DR-13  minor     An asynchronous ``rst_n`` edge      The flops that drive the macro      ``resets``, case            planned
                 inside a macro's enable setup       enables reset synchronously.        ``core_mid_traffic``
                 window (0.3 to 0.5 ns at the slow                                       (writes in flight,
                 corner) could corrupt the row                                           contents checked
                 being written, although a reset                                         afterwards)
                 must keep the memory contents.
DR-14  minor     DECERR for a four-beat write        The error entry becomes ready only  ``edges``, case             planned
                 outside both windows could return   after the decode has taken the      ``write_gaps``
                 before the requester had sent       burst's last beat.
                 beats 1 to 3.
DR-15  minor     The 25-bit error event had no       ``evt_`` carries the kind           ``safety``, cases           planned
                 data-macro bit and no               (corrected, uncorrectable,          ``single_flips`` and
                 address-error kind, so errors at    address), row, data macro, half     ``address_error``, with
                 offsets 0x000 and 0x008 logged      and syndrome.                       ``ECC_LOG`` read back for
                 alike.                                                                  every event
DR-16  minor     Two figures were wrong. The macro   Figures corrected, and the hold     Trial placement (macro      planned
                 row is 3,511 um long, not 3,400,    repair is budgeted.                 row, floorplan and scan
                 and the SRAM data and mask inputs                                       check). The first full
                 need about 1.0 ns of hold at the                                        pass (hold repair)
                 slow corner, which costs about 500
                 delay cells a bank.
=====  ========  ==================================  ==================================  ==========================  =======

2. Later findings
=================

Later changes to the architecture were reviewed in the same way. The cases
that they brought are listed below.

=====  ========  ==================================  ==================================  ==========================  =======
ID     Severity  Failing case                        Fix                                 Covered by                  Status
=====  ========  ==================================  ==================================  ==========================  =======
R2-1   serious   An RMW reads a granule in slot      The granule is masked out of the    ``edges``, case             planned
                 ``t``, and a younger full write of  RMW's write in slot ``t + 2``. The  ``rmw_then_full``
                 the same granule takes slot         RMW still returns its response.
                 ``t + 1``. The RMW's write in
                 ``t + 2`` puts the older merge
                 back over the younger data.
R2-2   serious   Forwarding from an RMW whose old    Forward only when the old granule   ``edges``, case             planned
                 granule is uncorrectable would      was correctable. Otherwise the      ``rmw_uncorrectable``
                 merge corrupt data under a fresh    next access reads the unwritten
                 check byte, and the next access     granule and reports UNCORRECTABLE.
                 would read it as a valid code
                 word.
R2-3   serious   After a core reset with VDD_SW on,  While the supply is good and no     ``resets``, case            planned
                 ``req_ready`` rose within a few     off request is pending,             ``core_with_supply_on``
                 cycles, and flash-cache requests    ``req_ready`` stays low after a
                 were accepted while the on          core reset until the on sequence
                 sequence still held the switched    ends.
                 banks in reset.
R2-4   serious   VDD_SW fails during the planned     The loss sequence starts whenever   ``power``, case             planned
                 drain. The controller waits for     ``pwr_sw_good`` is low while the    ``loss_during_drain``. The
                 returns that an unpowered bank      switched banks are not isolated,    message model
                 never sends, so it neither          whatever the off request.
                 isolates the banks nor finishes
                 the drain, and the block hangs.
R2-5   serious   After an unplanned loss the         A loss flag keeps the window        ``power``, case             planned
                 flash-cache window reopened when    closed after the on sequence.       ``loss_flag``
                 the on sequence ended, before BIST  Software clears it through
                 had run on the switched banks or    ``PWR_CTRL``, which is accepted
                 the cache had been refilled.        only after both flash-cache banks
                                                     have passed BIST.
=====  ========  ==================================  ==================================  ==========================  =======
