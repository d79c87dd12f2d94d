.. ==========================================================================
.. models.rst
.. Model checking of the request path ordering rules
.. ==========================================================================

===========================================
Kittiwake-MFE Ordering Models
===========================================

1. Models
=========

The request path keeps responses in request order while pieces of one request
spread over banks, credits and the reorder buffer (ROB), and while VDD_SW can
be switched off or lost. Its rules are checked in two Murphi models, which
``make model`` builds with rumur and runs outside CI. The message model
(``model/messages.m``) follows requests as messages between decode, dispatch,
the banks, the ROB and the power controller. The pipeline model
(``model/rob_pipeline.m``) follows the ROB cycle by cycle with its tables,
write ports and retirement loop. The generated verifiers are compiled with
``-O2 -mcx16``, run with four threads and stop with a failure after five
minutes.

The runs and their results are listed below. Times are wall-clock on four
threads and include the liveness pass.

==================  ============================  ===========  ========  ======
Run                 Size                          States       Time      Result
==================  ============================  ===========  ========  ======
``messages``,       2 requests, ROB 3, header     5,363,640    223 s     pass
traffic             queue 2, every request kind
``messages``,       2 requests, ROB 3, header     4,756,608    173 s     pass
power               queue 1, 3 request kinds,
                    power events
``rob_pipeline``    ROB 4, 2 banks and the local  531,848      115 s     pass
                    port, 10 request kinds
==================  ============================  ===========  ========  ======

2. Message model
================

2.1 Size
--------

The model is cut to the smallest size at which requests meet on a bank, a
credit, a ROB entry and the supply. Its address space is listed below. A line
stands for a 32-byte granule and holds two beats in the model.

=======  ===========  ================  =====================================
Beats    Line         Bank              Use
=======  ===========  ================  =====================================
0, 1     flash 0      ``u_bank0``       Crossing from bank 0 to bank 1
2, 3     flash 1      ``u_bank1``       Crossing within bank 1
4, 5     flash 2      ``u_bank1``       Overrun past the window end
6        unmapped                       Start below the RAM window
7, 8     RAM 0        ``u_bank2``       RAM traffic
9        unmapped                       Overrun past the RAM window
=======  ===========  ================  =====================================

Flash lines 1 and 2 share a bank as under a flash hash mask of bit 6
(``HASH_FLASH`` = 0x40), so the two pieces of one request can meet in one
bank. At most two requests are open, the ROB has 3 entries and each request
has one or two beats. Write data is the request's sequence number plus one,
so two writes to one word differ.

The model runs in two scopes from the same file. In the traffic scope VDD_SW
stays on, every request kind is offered and the header queues have 2 entries.
In the power scope the supply, the off request, BIST and the loss flag move,
only a two-beat piece in ``u_bank0``, a request from beat 1 (crossing into
``u_bank1`` when two beats long) and a one-beat RAM request are offered, and
the header queues have 1 entry.

2.2 Rules modelled
------------------

The decode accepts a request only while the ROB has room for it. A read of
``n`` beats takes ``n`` entries and a write takes one. Requests are split at
line boundaries. A write's window is decided by its first beat for all its
pieces (Kittiwake-MFE Interface, section 3.6), so a write whose first beat
meets a closed window writes neither piece, and only a supply loss cuts a
later piece (D4). The message model differs here (section 2.4). The pieces
leave the decode in request order, each spending a credit of its bank, and
the decode stalls on a piece whose bank has no credit. A bank serves its
header queue in order and returns one answer for each read beat (ROB index
``dsp_rob + k``) and one for each write piece. A write piece is served only
when all its beats have arrived. The header leaves the queue with its last
access and its credit travels back to the counter on its own. Pieces in a
closed or unmapped window are completed by the local port. The ROB retires
its head entry once every piece of it is complete.

The power controller follows section 7 of the interface specification. The
off request closes the flash-cache window, the drain waits until no ROB entry
is owed by a switched bank and every switched credit is home, and then the
banks are isolated, reset and the acknowledge raised. The on sequence needs
``pwr_sw_good`` high and the off request low. A low ``pwr_sw_good`` while the
switched banks are not isolated is a loss, whatever the off request. The loss
isolates the banks at once, sets the loss flag, hands every answer owed by a
switched bank to the local port, refills both switched credit counters and
drops what the decode still holds for those banks. The window stays closed
until BIST of both switched banks has passed after the on sequence and the
flag is cleared. A supply fall makes the flash contents unknown, and so does
BIST.

2.3 Checks
----------

The checks of the message model are listed below. A message that its
receiver does not expect ends the run with an error.

=====================  =====================================================
Check                  Rule
=====================  =====================================================
Ownership              Every answer owed to a ROB entry has exactly one
                       carrier (decode, header queue), and every piece of an
                       entry is owed by a bank, by the local port or is not
                       yet decoded
Unexpected messages    A return for a free entry, for an entry that does not
                       wait on that bank, or of the wrong kind; a credit
                       return beyond the counter's depth; a piece or beat for
                       an isolated bank or for a piece that the bank does not
                       hold; work in a bank that is isolated
Credits                Counter, returns in flight and queued headers of each
                       bank add up to the queue depth
Data                   A read of the followed word returns the last write to
                       it in request order, unless the supply fell
Order and status       Responses come in request order, a write's response
                       never before its last request beat, DECERR only for a
                       piece decoded into a closed or unmapped window or one
                       owed by a switched bank at a loss
Progress               While a request is open some move of the design is
                       enabled without any input change
Liveness               From every state a state with no open request can be
                       reached
=====================  =====================================================

Data is followed at one word, chosen by the start state. In the traffic scope
it is beat 1 (the end of a crossing's first piece), beat 4 (the second piece
of a crossing within one bank) or beat 7 (RAM). In the power scope it is
beat 1.

2.4 Left out
------------

The cuts below keep each run under five minutes. Each leaves the named cases
unchecked by the model.

* The traffic scope has no power events, and the power scope has only three
  request kinds and one-entry header queues. A loss that meets a crossing
  within one bank, an overrun or a burst from an unmapped address is not
  covered.
* Only one word carries data in each run, so a wrong word written by a
  correct order of pieces is left to the testbench.
* Isolation, bank reset and the acknowledge are one step, the two steps of
  the on sequence are one step, and a BIST run is one step. The banks are
  empty in all of these states.
* A bank's return is written to the ROB in the same step as the bank serves
  it. The plan has no queue between the two.
* The ROB pointers return to 0 whenever the ROB is empty, because such states
  differ only by rotation.
* Software holds ``pwr_sw_off_req`` high until ``pwr_sw_off_ack`` rises.
* The model checks the window of a write piece when that piece's first beat
  is decoded, not at the write's first beat. A write whose pieces straddle
  the closing of the window therefore gets DECERR for its second piece in
  the model, while the design writes both. That case is left to the
  testbench (MT10).
* Timing, RMW, the CORRECTED and UNCORRECTABLE statuses, hash changes, BIST
  of the RAM banks, the core reset, APB and tags are not modelled.

3. ROB pipeline model
=====================

3.1 Size and tables
-------------------

The pipeline model has a ROB of 4 entries, two bank write ports and the
local port. Every clock edge is one rule, whose inputs (the decode's request,
each bank's return, the last beat of an open write and ``rsp_ready``) are
chosen freely in every cycle. The tables are listed below.

==============================  ============================================
Table or register               Content
==============================  ============================================
Entry valid, filled             Allocated, all pieces complete
Write, owner                    Kind of entry, and for a read its bank or the
                                local port
Pieces outstanding              For a write, pieces not yet complete
Last, last beat in              Last response beat of its request, and for a
                                write whether its last request beat came
Status                          DECERR if a piece came over the local port
Head, allocation pointer        Next entry to retire, next entry to allocate
Output register and valid       Response beat offered at the port
==============================  ============================================

The decode can present ten request kinds: reads of one beat from either bank
or the local port, two-beat reads from one bank, from both banks and from a
bank and the local port, and writes of one piece, of two pieces in two banks,
of a bank piece and a local piece, and of one local piece. A write's second
piece reaches its bank when its last beat is taken. The banks and the local
port answer in the order they were given work, at any cycle.

3.2 Cycle
---------

Every write port and the retirement loop read the registered tables and
update the next ones, so nothing written in a cycle is seen before the next.
The output register loads the head entry when it is filled and the register
is empty or being taken, and the head then advances. A request is accepted
only when enough entries are free at the start of the cycle, so an entry
retired in that cycle is not reused until the next. The local port completes
a write's error only after its last request beat. No other stall or bypass is
modelled.

3.3 Checks and omissions
------------------------

The checks of the pipeline model are listed below.

=====================  =====================================================
Check                  Rule
=====================  =====================================================
Writes                 No write port writes a free entry, a filled entry or
                       an entry of the other kind, and a read beat is written
                       only by its owner
Allocation             No allocation over a valid entry, and the valid
                       entries are exactly those from head to allocation
Ownership              Every outstanding piece is owed by exactly one bank
                       queue, the local queue or the open write burst
Retirement             Each entry leaves exactly once, in order, with the data
                       that filled it and a status that matches its pieces
Liveness               From every state the ROB can drain
=====================  =====================================================

The loss completion is left to the message model, and the ``rsp_last`` and
tag fields are not checked.

4. Decisions
============

The model needed the rules below, which the interface specification does not
state or states less exactly. An integrator is expected to read them as part
of the specification.

======  =====================================================================
Item    Decision
======  =====================================================================
D1      A ROB entry records its pieces outstanding and, for each, the bank
        or the local port that owes it. A write can have pieces in two banks,
        so one bank for each entry is not enough. The two windows are not
        adjacent, so all bank pieces of one request lie in one channel.
D2      A loss hands the answers owed by the switched banks to the local
        port. A write then completes with DECERR only after its last request
        beat, as for any other error.
D3      The loss refill sets both switched credit counters to ``HDR_DEPTH``
        and clears their credit returns still in flight in the same cycle.
D4      On a loss the decode drops the pieces for the switched banks that it
        has not dispatched. A write piece to a switched bank that a loss cut
        stays cut, and its later beats are accepted and dropped even after
        the on sequence has ended.
D5      A write's window is decided by its first beat for all its pieces.
        A write whose first beat meets a closed window writes neither
        piece, and one whose first beat meets an open window writes both,
        unless a supply loss cuts the later one (D4). The message model
        checks each piece at its own first beat (section 2.4).
D6      The drain ends only when no ROB entry is owed by a switched bank and
        every switched credit is home. Credits alone miss a piece that the
        decode has not yet dispatched.
D7      A fall of ``pwr_sw_good`` during the on sequence, with the banks
        still isolated, is not a loss. The controller returns to the off
        state with the acknowledge high and the loss flag unchanged.
D8      After a loss the controller is in the off state (isolated, banks in
        reset, ``pwr_sw_off_ack`` high).
D9      ``pwr_sw_good`` is sampled every cycle, so a low level of one cycle
        is a loss. A shorter glitch is outside the specification.
D10     The decode dispatches pieces in request order and stalls on the first
        piece whose bank has no credit.
D11     The credit of a piece returns when its last access leaves the header
        queue.
D12     A write's pieces outstanding are reduced by the sum of all ports that
        complete one of its pieces in the same cycle.
D13     Software holds ``pwr_sw_off_req`` until the acknowledge. Lowering it
        during the drain is not checked.
======  =====================================================================

5. Broken rules
===============

Each model was run once with a broken rule to show that its checks catch it.
The variants stay in the sources and are selected from make, for example
``make model-messages-traffic MESSAGES_FAULT=1`` or
``make model-rob-pipeline ROB_FAULT=1``. The results are listed below.

=======================  ======  ============================================  =======
Broken rule              Switch  Failure reported                              States
=======================  ======  ============================================  =======
Bank serves any queued   M1      Read did not return the last write in         49,793
piece                            request order (traffic)
Loss completion dropped  M2      Owed answer without a carrier (power)         2,905
Local error ignores the  M3      Write response before its last request beat   982
last beat                        (traffic)
Refill keeps credits in  M4      Credits not conserved (power)                 8,851
flight
Cut piece keeps its      M5      Beat sent to an isolated bank (power)         4,328
beats
Drain waits for credits  M6      Piece sent to an isolated bank (power)        6,355
only
Ports overwrite the      R1      Outstanding piece without an owner            6,537
pieces count
=======================  ======  ============================================  =======

The switch ``Mn`` is ``MESSAGES_FAULT=n`` and ``Rn`` is ``ROB_FAULT=n``.

6. Directed tests
=================

Every counterexample found by the models is a directed test of the top-level
testbench. The addresses below assume ``HASH_FLASH`` = 0x40 and ``HASH_RAM``
= 0, full strobes and ``rsp_ready`` high unless stated. A one-cycle loss is a
low level of ``pwr_sw_good`` for exactly one cycle with ``pwr_sw_off_req``
low. Every test ends with a RAM read and write that must complete in order.

The tests are listed below with their source.

======  ======  ============================================================
Test    Source  Stimulus and expected outcome
======  ======  ============================================================
MT1     M1      Read of 0x2000_0010, then a one-beat write of new data to
                0x2000_0010 in the next cycle, then a read of it. The first
                read returns the old data and the second the new data.
MT2     M3      Two-beat write to 0x3000_0000 with the second beat held back
                for 30 cycles. No response appears before the second beat is
                taken, then one DECERR response with ``rsp_write`` high.
MT3     M2      Two-beat write from 0x1000_0018 (``u_bank0`` then
                ``u_bank1``), then a loss before its response. One DECERR
                write response, ``saf_power_loss`` high, and a RAM read issued
                after the write is answered after it.
MT4     M4      One-beat read of 0x1000_0018, with a loss in each cycle from
                1 to 12 after acceptance in turn. After the on sequence, BIST
                of both switched banks and the flag clear, ``HDR_DEPTH`` + 2
                single-beat writes to ``u_bank0`` and reads back complete. A
                bound assertion holds every credit counter at or below
                ``HDR_DEPTH``.
MT5     M5      Two-beat write to 0x1000_0010 (one piece in ``u_bank0``),
                first beat taken, then a loss, then the second beat. Repeat
                with the second beat sent only after the on sequence has
                ended. Both give one DECERR response after the second beat,
                and ``u_bank0`` receives no dispatch beat meanwhile.
MT6     M6      Two-beat read of 0x1000_0010 accepted in the cycle before
                ``pwr_sw_off_req`` rises. Both beats return with the data,
                then ``pwr_sw_off_ack`` rises, and no dispatch reaches
                ``u_bank0`` while it is isolated.
MT7     M6      As MT6 with ``u_bank0`` holding ``HDR_DEPTH`` queued reads so
                that the new read waits for a credit in the decode when the
                off request rises. The same outcome as MT6.
MT8     run     One-cycle loss while a read of 0x1000_0018 is in flight. The
                loss flag is set and the read returns DECERR, never OKAY with
                stale data. The window stays closed until BIST and the flag
                clear.
MT9     R1      Two-beat write from 0x2000_0018 (``u_bank2`` then
                ``u_bank3``) after 0 to 3 single-beat reads of ``u_bank2`` so
                that the two write completions reach the ROB in one cycle for
                one of the settings. Exactly one OKAY write response in
                every setting, and the following requests complete.
MT10    D5      Two-beat write from 0x1000_0018 with ``pwr_sw_off_req``
                raised between its beats. Both pieces are written, the write
                returns one OKAY response after its second beat, and
                ``pwr_sw_off_ack`` rises only after that response.
======  ======  ============================================================

MT8 comes from the first run of the message model, in which the supply came
back before the controller had seen it fall. The model was then held to
sampling every cycle (D9).
