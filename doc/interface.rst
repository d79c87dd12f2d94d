.. ==========================================================================
.. interface.rst
.. Ports, registers and behaviour seen at the boundary
.. ==========================================================================

==============================
Kittiwake-MFE Interface
==============================

1. Block
========

Kittiwake-MFE (top module ``kittiwake_mfe``) accepts read and write
requests on one 64-bit valid/ready channel and returns responses in request
order on a second one. Two address windows are served. The flash-cache
window is held by the banks ``u_bank0`` and ``u_bank1`` on the switched
supply VDD_SW, the RAM window by ``u_bank2`` and ``u_bank3`` on VDD. Every
32-bit granule is protected by a SEC-DED code. An APB slave gives access to
the configuration and status registers. Everything in this document is
visible at the ports of ``kittiwake_mfe`` unless a section names the bank
partition ``mfe_bank``.

All request, response, safety and power ports are synchronous to ``clk``.
The APB ports are synchronous to ``apb_pclk``, which is asynchronous to
``clk``. Signals are sampled on the rising edge.

2. Ports
========

2.1 Request channel
-------------------

The request channel is on the west edge. A transfer takes place on a rising
edge of ``clk`` at which ``req_valid`` and ``req_ready`` are both high.

=================  =====  =====  ============================================
Port               Dir    Width  Description
=================  =====  =====  ============================================
``req_valid``      in     1      Request beat valid
``req_ready``      out    1      Request beat accepted; driven by a flop
``req_addr``       in     32     Byte address of the request (first beat)
``req_write``      in     1      1 for a write, 0 for a read (first beat)
``req_len``        in     2      Number of beats minus one (first beat)
``req_tag``        in     4      Requester tag, returned with the response
``req_strb``       in     8      Byte strobes of this beat (writes)
``req_wdata``      in     64     Write data of this beat
``req_last``       in     1      Last beat of the request
=================  =====  =====  ============================================

2.2 Response channel
--------------------

The response channel is on the east edge. A response beat is taken on a
rising edge at which ``rsp_valid`` and ``rsp_ready`` are both high.

=================  =====  =====  ============================================
Port               Dir    Width  Description
=================  =====  =====  ============================================
``rsp_valid``      out    1      Response beat valid
``rsp_ready``      in     1      Response beat taken
``rsp_data``       out    64     Read data
``rsp_tag``        out    4      Tag of the request
``rsp_status``     out    2      Status of this beat (section 3.5)
``rsp_last``       out    1      Last response beat of the request
``rsp_write``      out    1      1 on the single response beat of a write
=================  =====  =====  ============================================

2.3 APB slave
-------------

The APB slave is on the south edge and follows the AMBA APB protocol with
wait states and error response.

=================  =====  =====  ============================================
Port               Dir    Width  Description
=================  =====  =====  ============================================
``apb_pclk``       in     1      APB clock, 40 MHz, asynchronous to ``clk``
``apb_presetn``    in     1      APB reset, active low, asynchronous assert
``apb_psel``       in     1      Select
``apb_penable``    in     1      Access phase
``apb_pwrite``     in     1      1 for a write
``apb_paddr``      in     12     Byte address; bits 1:0 are ignored
``apb_pwdata``     in     32     Write data
``apb_prdata``     out    32     Read data, valid with ``apb_pready``
``apb_pready``     out    1      Transfer complete
``apb_pslverr``    out    1      Transfer refused, valid with ``apb_pready``
=================  =====  =====  ============================================

2.4 Safety, power and clock ports
---------------------------------

The safety and power ports are on the south edge, with the clocks, resets
and test ports. Every output of this group is driven by a flop.

=========================  =====  =====  ====================================
Port                       Dir    Width  Description
=========================  =====  =====  ====================================
``clk``                    in     1      Core clock, 115 MHz
``rst_n``                  in     1      Core reset, active low, asynchronous
                                         assert
``saf_decode_mismatch``    out    1      The two decode copies disagreed
                                         (one cycle for each cycle of
                                         disagreement)
``saf_bank_mismatch``      out    4      The two ECC decoder copies of bank
                                         ``b`` disagreed on a read (bit ``b``,
                                         one cycle for each read, section 6)
``saf_ecc_corrected``      out    1      A corrected error was logged (one
                                         cycle for each event)
``saf_ecc_uncorrectable``  out    1      An uncorrectable or address error
                                         was logged (one cycle for each event)
``saf_power_loss``         out    1      The loss flag is set (section 7.3)
``pwr_sw_off_req``         in     1      Request to remove VDD_SW (level)
``pwr_sw_good``            in     1      VDD_SW is within its limits (level)
``pwr_sw_off_ack``         out    1      VDD_SW may be removed
``scan_mode``              in     1      Test mode, 0 in operation
``scan_en``                in     1      Scan shift enable, 0 in operation
``scan_in``                in     11     Scan chain inputs
``scan_out``               out    29     Scan chain outputs
=========================  =====  =====  ====================================

``pwr_sw_off_req`` and ``pwr_sw_good`` are synchronous to ``clk`` and are
sampled by a flop before use. ``scan_mode`` and ``scan_en`` must be 0 in
operation.

3. Requests and responses
=========================

3.1 Address map
---------------

The block decodes two windows of 16 KB each. Every other address is
unmapped.

===============  ===========================  =========  ====================
Window           Addresses                    Channel    Banks
===============  ===========================  =========  ====================
Flash cache      0x1000_0000 to 0x1000_3FFF   0          ``u_bank0``,
                                                         ``u_bank1``
RAM              0x2000_0000 to 0x2000_3FFF   1          ``u_bank2``,
                                                         ``u_bank3``
===============  ===========================  =========  ====================

Address bits 2:0 of ``req_addr`` are ignored, so every beat covers one
aligned 64-bit double word, and ``req_strb`` bit ``n`` selects byte ``n`` of
it. Beat ``k`` of a request has the byte address ``req_addr + 8k`` with bits
2:0 cleared, with no wrap.

3.2 Request beats
-----------------

A read is one request beat with ``req_last`` high. A write is ``req_len + 1``
request beats, and ``req_last`` is high on the last one. The first beat's
``req_addr``, ``req_write``, ``req_len`` and ``req_tag`` bind the whole
request, and these fields are ignored on later beats. The beats of a write may
be separated by idle cycles, and no other request may start until its last
beat has been sent. A request beat whose ``req_last`` disagrees with
``req_len`` is outside this specification.

Once ``req_valid`` is high it must stay high, with its fields unchanged,
until the beat is accepted. ``req_ready`` may fall while ``req_valid`` is
low.

3.3 Split pieces
----------------

A request is cut into pieces at every 32-byte boundary of the address, so
it has one or two pieces. Each piece goes to exactly one bank (section 4.2).
The window is checked for each piece, so a request that runs past the end of
a window gets the error status on the beats of the pieces outside it, while
the pieces inside are carried out.

3.4 Responses and order
-----------------------

Responses return in the order in which the requests were accepted. A read
of ``n`` beats returns ``n`` response beats, in address order, with
``rsp_last`` high on the last. A write returns exactly one response beat,
with ``rsp_write`` and ``rsp_last`` high and ``rsp_data`` zero, once every
one of its pieces has been written or refused. The response to a write is
never returned before its last request beat has been accepted.

A read that follows a write to the same address, in request order, returns
the written data. This holds across banks, pieces and bursts, because every
bank carries out its accesses in the order in which they were dispatched.

Up to 16 response beats can be outstanding. A read of ``n`` beats takes
``n`` of them and a write takes one. Because ``req_ready`` is driven by a
flop, the first beat of a request is accepted only while at most 12 of them
are held, so a four-beat read always finds room.

3.5 Status
----------

Each response beat carries one status. A write's status is the most severe
of the statuses of its pieces and granules, in the order DECERR,
UNCORRECTABLE, CORRECTED, OKAY.

=======  ===============  =====================================================
Code     Name             Meaning
=======  ===============  =====================================================
2'b00    OKAY             Done with no error
2'b01    CORRECTED        Done; a single-bit error in the granule's code word
                          was corrected (in the returned read data, or in the
                          old data merged by a partial write)
2'b10    UNCORRECTABLE    A read granule had an uncorrectable or address
                          syndrome, or a partial write found its old granule
                          uncorrectable and left it unwritten
2'b11    DECERR           Not carried out: unmapped address, or a window that
                          is closed (section 3.6)
=======  ===============  =====================================================

The read data of an OKAY or CORRECTED beat is the stored data, corrected.
The read data of a DECERR beat is zero. The read data of an UNCORRECTABLE
beat is not specified. A read beat covers two granules and carries the more
severe of their statuses.

3.6 Closed windows
------------------

A window is closed in the cases below, and every piece that is decoded into a
closed window gets DECERR without reaching a bank. The decision is taken when
the piece is decoded, one cycle after the request beat is accepted, except for
``pwr_sw_off_req``, which is sampled with the request's first beat, and for a
write, whose window is decided by its first beat for all its pieces.
``saf_decode_mismatch`` compares the decode of every request beat.

=========================================================  =================
Case                                                       Window
=========================================================  =================
VDD_SW is not in the on state of section 7                 Flash cache
``pwr_sw_off_req`` sampled high with the request's first   Flash cache
beat
The loss flag is set (section 7.3)                         Flash cache
BIST has been started on one of the window's banks and     That window
has not ended                                              
=========================================================  =================

3.7 Latency and throughput
--------------------------

A read of one beat to an idle bank returns its response beat 9 cycles after
the edge at which it was accepted, with ``rsp_ready`` high. The limit is 11
cycles. With requests spread over the four banks the block accepts one
request beat in every cycle. A partial write of one granule takes two of its
bank's issue slots, and a stream of partial writes to one granule takes two
slots each.

4. Memory organization and code
===============================

4.1 Bank row
------------

A bank holds 512 rows of 128 bits in two data macros of 64 bits. Within a
window the channel address is bits 13:0 of the byte address.

=============================  ==============================================
Channel address bits           Use
=============================  ==============================================
13:6 and 4                     Bank row (bit 4 is the row's least significant
                               bit)
5                              Bank, through the hash (section 4.2)
3                              Data macro
2                              Granule half within the 64-bit beat
1:0                            Byte within the granule
=============================  ==============================================

4.2 Hash
--------

Each channel has a hash mask of bits 13:6 (registers ``HASH_FLASH`` and
``HASH_RAM``). The bank within the channel is::

    bank = addr[5] ^ ^(addr[13:6] & mask[13:6])

Bank 0 of the flash-cache channel is ``u_bank0`` and bank 1 is ``u_bank1``.
Bank 0 of the RAM channel is ``u_bank2`` and bank 1 is ``u_bank3``. For every
mask the map from channel addresses to bank locations is one to one. The masks
reset to zero, which interleaves the banks on bit 5. Data written under one
mask and read under another is read from another location, so it reads as
UNCORRECTABLE through its address check (section 4.3).

4.3 SEC-DED code
----------------

Each 32-bit granule has a check byte of eight check bits, computed over the
32 data bits and over channel address bits 13:2, which are not stored. The
code is given by one 8-bit column for each covered bit. The check byte is the
exclusive OR of the columns of all bits that are 1. The columns are the
8-bit values of weight three in increasing order, as listed below, so the code
is a Hsiao code.

=====================  ======================================================
Bits                   Columns, in hexadecimal
=====================  ======================================================
data 0 to 15           07 0B 0D 0E 13 15 16 19 1A 1C 23 25 26 29 2A 2C
data 16 to 31          31 32 34 38 43 45 46 49 4A 4C 51 52 54 58 61 62
address 2 to 13        64 68 70 83 85 86 89 8A 8C 91 92 94
check bit ``j``        the value with bit ``j`` alone set
=====================  ======================================================

On a read, the syndrome is the stored check byte XOR the check byte computed
over the stored data and the address of the access. The syndrome is decoded
as follows.

===========================================  ================================
Syndrome                                     Outcome
===========================================  ================================
zero                                         OKAY
a data column or a check bit's column        CORRECTED (the bit is inverted
                                             in the returned data)
an address column                            UNCORRECTABLE, address error
any other value                              UNCORRECTABLE
===========================================  ================================

Every bank has two copies of the decoder, compared on every read beat
(``saf_bank_mismatch``). The returned data and status come from the first.

4.4 Writes
----------

A granule whose four strobes are all set is written whole with a new check
byte. A granule with no strobe set is left unchanged. A granule with some but
not all strobes set is written by a read-modify-write (RMW): the old granule
is read and corrected, the strobed bytes are merged in and the granule is
written with a new check byte. If the old granule is uncorrectable it is not
written (its stored code word is left as it was), and the write's status is
UNCORRECTABLE. If it had a single-bit
error, the status is CORRECTED and the granule is written back corrected.

A BIST run that completes writes 0 last to every bit of the bank's five
macros (Kittiwake-MFE Specification, section 3.1). A granule read afterwards
has data 0 and check byte 0, so its syndrome is the exclusive OR of the
columns of its own address bits 13:2 (section 4.3). Counted over that table,
64 of the 4,096 granule addresses of a channel then read as OKAY, 192 as
CORRECTED, 768 as address errors and 3,072 as other uncorrectable errors.
Software writes every granule of the RAM window with full 32-bit writes after
BIST, and refills the flash cache with full lines.

5. Registers
============

The registers lie in the core clock domain and are reached through the APB
bridge. Every register is 32 bits wide, and bits not listed read as zero and
ignore writes. An access to an offset that is not listed completes with
``apb_pslverr`` high and has no effect. A write to a read-only register is
ignored and completes with ``apb_pslverr`` low. Registers reset with
``rst_n``; ``apb_presetn`` resets none of them.

=======  ==================  ====  ==========================================
Offset   Name                Type  Content
=======  ==================  ====  ==========================================
0x000    ``ID``              RO    0x4B57_0100
0x004    ``HASH_FLASH``      RW    Bits 13:6, hash mask of the flash-cache
                                   channel
0x008    ``HASH_RAM``        RW    Bits 13:6, hash mask of the RAM channel
0x00C    ``INJ_CTRL``        RW    Bits 3:0 ``ARM`` for each bank, bit 4
                                   ``ADDR``, bit 5 ``DECODER``, bit 6
                                   ``DECODE``
0x010    ``INJ_DATA``        RW    Bits 31:0, data bits to invert
0x014    ``INJ_CHECK``       RW    Bits 7:0, check bits to invert
0x018    ``SAFETY``          W1C   Bits 3:0 bank decoder mismatch seen, bit 4
                                   decode mismatch seen, bit 5 corrected
                                   error seen, bit 6 uncorrectable error seen
0x020    ``ECC_LOG0``        RC    Logged error event of ``u_bank0``:
                                   the first uncorrectable or address
                                   error since the last clear, else the
                                   last corrected one (section 6.1)
0x024    ``ECC_LOG1``        RC    Logged error event of ``u_bank1``:
                                   the first uncorrectable or address
                                   error since the last clear, else the
                                   last corrected one (section 6.1)
0x028    ``ECC_LOG2``        RC    Logged error event of ``u_bank2``:
                                   the first uncorrectable or address
                                   error since the last clear, else the
                                   last corrected one (section 6.1)
0x02C    ``ECC_LOG3``        RC    Logged error event of ``u_bank3``:
                                   the first uncorrectable or address
                                   error since the last clear, else the
                                   last corrected one (section 6.1)
0x030    ``ECC_COUNT``       RC    Bits 15:0 corrected events, bits 31:16
                                   uncorrectable events, each saturating
0x040    ``BIST_CTRL``       WO    Bits 3:0, write 1 to start BIST on a bank
0x044    ``BIST_STATUS``     RO    Bits 3:0 running, bits 11:8 done, bits
                                   19:16 failed, bits 27:24 passed since the
                                   last on sequence of VDD_SW
0x048    ``BIST_FAIL0``      RO    First failure of ``u_bank0``
0x04C    ``BIST_FAIL1``      RO    First failure of ``u_bank1``
0x050    ``BIST_FAIL2``      RO    First failure of ``u_bank2``
0x054    ``BIST_FAIL3``      RO    First failure of ``u_bank3``
0x060    ``PWR_STATUS``      RO    Bit 0 ``pwr_sw_good``, bit 1
                                   ``pwr_sw_off_req``, bit 2
                                   ``pwr_sw_off_ack``, bit 3 isolated, bit 4
                                   switched banks in reset, bit 5 loss flag,
                                   bit 6 flash-cache window open
0x064    ``PWR_CTRL``        WO    Bit 0, write 1 to clear the loss flag
=======  ==================  ====  ==========================================

Type RC means that a read returns the register and a write of any value
clears it. W1C means that a 1 written to a bit clears it. An event in the
cycle of a clear of ``ECC_COUNT`` or ``SAFETY`` counts after the clear. A
write-only (WO) register reads as zero. The passed bits of ``BIST_STATUS``
are cleared for every bank when an on sequence of VDD_SW ends, and set by
each passing run. The done and failed bits of a bank and its ``BIST_FAIL``
register are cleared by ``rst_n``, by the bank's next start and, for
``u_bank0`` and ``u_bank1``, by their reset in the power sequences. Those of
``u_bank0`` and ``u_bank1`` read 0 while the banks are isolated.

The error log registers have the fields below.

=======  =====================================================================
Bits     Field
=======  =====================================================================
31       Valid
30:29    Kind: 01 corrected, 10 uncorrectable, 11 address error
28       Data macro (address bit 3)
27       Half (address bit 2)
24:16    Bank row
7:0      Syndrome
=======  =====================================================================

The BIST failure registers hold bit 31 valid, bits 14:12 the macro (0 and 1
write buffer, 2 data macro 0, 3 data macro 1, 4 check macro) and bits 8:0
the macro address.

5.1 Refused writes
------------------

The register writes below change shared state and are refused, with
``apb_pslverr`` high and no effect, unless the stated condition holds when
the write reaches the core domain.

==============================  =============================================
Write                           Accepted only if
==============================  =============================================
``HASH_FLASH``, ``HASH_RAM``    The channel is empty: no request to it lies
                                between the request port and the acceptance
                                of its last response beat
``BIST_CTRL``                   Each bank named has an empty channel, is not
                                running BIST, and is not isolated
``PWR_CTRL`` bit 0              The loss flag is set, the on sequence has
                                ended, and both ``u_bank0`` and ``u_bank1``
                                have passed BIST since it ended
==============================  =============================================

A request accepted in or after the cycle in which a hash write takes effect
uses the new mask. A request accepted before that cycle makes the channel
busy, so the write is refused. The empty status is seen up to one core cycle
after the last response beat is accepted, so a write that reaches the core
domain in that cycle is refused and may be repeated.

6. Error injection and safety
=============================

While ``INJ_CTRL.ARM`` bit ``b`` is set, every granule that bank ``b``
writes has the bits of ``INJ_DATA`` and ``INJ_CHECK`` inverted in its stored
code word. With ``INJ_CTRL.ADDR`` also set, the check byte of those granules
is computed with address bit 6 inverted, so a later read of the granule gives
an address error. While ``INJ_CTRL.DECODER`` is set, the second decoder copy
of every bank sees its syndrome bit 0 inverted, so that bank's
``saf_bank_mismatch`` bit is high for one cycle on every read beat and on the
old-data read of each partial write, while the returned data stays correct.
While ``INJ_CTRL.DECODE`` is set, the second decode copy inverts its bank
select, and the request is carried out as the first copy decoded it.
``saf_decode_mismatch`` is then high for one cycle for each write beat and
each read piece that the decode passes on, so two for a read of two pieces,
and none while a beat waits for a credit.

Each bank reports at most one error event for each read beat. When both
granules of a beat have errors, the event of the more severe is reported, and
the lower half where they are equal. An address error ranks above an
uncorrectable error. Events from a partial write's old data are reported
too, by the same rule. Each event updates the bank's ``ECC_LOG`` register
as section 6.1 says, ``ECC_COUNT`` and the ``SAFETY`` bits, and pulses ``saf_ecc_corrected`` or
``saf_ecc_uncorrectable`` for one cycle. Pulses of several banks in one cycle
appear as one.

6.1 Error log
-------------

Each bank has one ``ECC_LOG`` register. Its content follows one rule:

- An uncorrectable or address-error event stays in its bank's log until
  software clears it. Later events of that bank still count in
  ``ECC_COUNT``, set the ``SAFETY`` bits and pulse the safety outputs, but
  do not overwrite it.
- A corrected event in the log is replaced by any later event of its bank,
  and an empty log takes any event.
- A write of any value to the bank's ``ECC_LOG`` clears it. An event in the
  cycle of that write is logged into the cleared log, whatever its kind, so
  no event is lost between a read and its clear.

The kind field tells a held entry from a replaceable one: bit 30 set (kinds
10 and 11) is held. No register bit is added. The cases where events and the
clear meet are listed below, for one bank unless the row says otherwise;
C stands for a corrected event, U for an uncorrectable one and A for an
address error.

==============================================  ============================
Case                                            The log afterwards
==============================================  ============================
C, then C                                       The second C
C, then U or A                                  The U or A
U or A, then C                                  The first event, unchanged
U, then U; A, then A; U, then A; A, then U      The first event, unchanged
Two events of one bank in consecutive cycles    As the two rows above
A clear, with no event in its cycle             Empty (reads 0)
An event in the cycle of a clear                That event, whatever the
                                                log held before
A clear in the cycle after a held event         Empty; the next event is
                                                logged. The handler clears
                                                only a held entry that it
                                                has read (see below)
Events of several banks in one cycle            Each bank's log by its own
                                                rule; ``ECC_COUNT`` adds them
                                                all, the pulses appear as one
A write to another bank's ``ECC_LOG``           No effect on this log
A write to ``ECC_COUNT`` or ``SAFETY``          No effect on the logs
``rst_n``                                       Every log empty
VDD_SW lost, or switched off and on again       The logs are in the always-on
                                                top and keep their content;
                                                while ``u_bank0`` and
                                                ``u_bank1`` are isolated they
                                                report no events, so their
                                                logs stay as they were
Error injection (section 6)                     Injected errors raise events
                                                like any other, under the
                                                same rule
BIST (section 8)                                A BIST run raises no error
                                                events and leaves the logs as
                                                they were; reads after it
                                                follow the rule
==============================================  ============================

Kinds 10 and 11 are held alike, so an address error that follows a held
uncorrectable event of the same bank shows only in ``ECC_COUNT``, which
counts both kinds as uncorrectable.

The handler must clear a bank's ``ECC_LOG`` only after it has read that
log with bit 30 set, and it must leave a log that held a corrected event or
nothing. A clear based on an older read can wipe an uncorrectable event
that replaced a corrected entry after the read, and that event's location
would then be lost. A corrected entry needs no clear, since any later event
replaces it. When ``ECC_COUNT`` has grown since the handler read the logs,
it reads them again.

7. Power control
================

7.1 States
----------

The power controller works from the levels of ``pwr_sw_off_req`` and
``pwr_sw_good``. After ``rst_n`` it is isolated, with the switched banks in
reset and ``pwr_sw_off_ack`` high.

7.2 On and off sequences
------------------------

The on sequence starts when ``pwr_sw_good`` is high and ``pwr_sw_off_req`` is
low. Both inputs are sampled by a flop. The controller holds the switched
banks in reset for 16 cycles, releases the reset, releases the isolation 4
cycles later and lowers ``pwr_sw_off_ack``. The on sequence has then ended and the flash-cache window
opens: the first flash-cache request served is one accepted 21 edges after
the first edge at which ``pwr_sw_good`` is sampled high.

The off sequence starts when ``pwr_sw_off_req`` is high. A request to the
flash-cache window gets DECERR when ``pwr_sw_off_req`` is sampled high with
the request's first beat. The controller waits until no piece is owed by the
switched banks, then asserts the isolation, then the switched banks' reset,
and then raises ``pwr_sw_off_ack``, one cycle apart. VDD_SW may be removed only while ``pwr_sw_off_ack`` is high. A write
whose first beat was accepted before ``pwr_sw_off_req`` rose is carried out
whole, and the drain waits for it. If ``pwr_sw_off_req`` falls before the
isolation is asserted, the off sequence is abandoned and the window reopens.
Once the isolation is asserted, the sequence completes, and the on sequence
follows as soon as its condition holds. The switched banks' reset keeps the
macro contents, as ``rst_n`` does.

7.3 Supply loss
---------------

If ``pwr_sw_good`` is low while the switched banks are not isolated, whatever
the level of ``pwr_sw_off_req``, the controller asserts the isolation in the
next cycle, sets the loss flag (``saf_power_loss`` high) and puts the switched
banks in reset. Every response beat still owed by a switched bank is completed
with DECERR, in order, and the switched banks' credits are restored, so RAM
traffic never waits behind a lost response. When ``pwr_sw_good`` returns, the
on sequence runs as usual, but the flash-cache window stays closed while the
loss flag is set. Software runs BIST on ``u_bank0`` and ``u_bank1``, clears
the flag through ``PWR_CTRL`` (section 5.1) and refills the flash cache.

The details of a loss are listed below.

=============================================  ==============================
Item                                           Outcome
=============================================  ==============================
``pwr_sw_off_ack``                             Rises with the isolation
Pieces for a switched bank not yet dispatched  Dropped; their response beats
                                               get DECERR
Later beats of a write whose piece was cut     Accepted and dropped; the
                                               single DECERR response follows
                                               the last beat
Credit returns of the switched banks in        Discarded; the credit counters
flight                                         are refilled
Granules of a write cut by the loss            Not specified, since the bank
                                               lost its supply
``pwr_sw_good`` falling during the on          Not a loss, because the
sequence                                       isolation is still asserted:
                                               the controller returns to the
                                               off state. A low level sampled
                                               at the edge that releases the
                                               isolation is a loss
=============================================  ==============================

8. BIST
=======

A write of 1 to ``BIST_CTRL`` bit ``b`` starts March C- on all five macros of
bank ``b`` through their BIST ports. The bank's channel is closed from then
until the run ends (section 3.6). A run takes 5,128 cycles of the core clock
from the start (Kittiwake-MFE Specification, section 3.1). At its end
``BIST_STATUS`` shows done, and failed where any read disagreed, with the
first failure in ``BIST_FAIL``. An isolation of ``u_bank0`` or ``u_bank1``
ends its run at once, without done or passed. A run that completes leaves
every bit of the bank's macros written to 0, which most granules read as an
error (section 4.4).

9. Resets
=========

Each clock domain has its own reset. Both are asserted asynchronously and
released through a two-flop synchronizer.

``rst_n`` alone clears the whole core domain: every request and response in
flight is dropped without a response, and the registers take their reset
values. The contents of the macros are kept, including a write in progress,
because the flops that drive the macro enables are reset synchronously.
While the core domain is in reset, ``req_ready``, ``rsp_valid`` and
``apb_pready`` are low, and an APB transfer waits until the core domain has
left reset. A transfer whose register access the core domain had already
made when the reset came is made again after it, and completes with the data
and error of that second access. After ``rst_n`` is released, ``req_ready`` rises within 4 cycles,
except when ``pwr_sw_good`` is high and ``pwr_sw_off_req`` is low: then it
rises when the on sequence has ended, so that no flash-cache request can reach
a bank in reset.

``apb_presetn`` alone resets the APB side of the bridge, and a synchronized
copy clears the core side of the handshake. A transfer in progress is
abandoned, and its register write may or may not have taken effect. Requests
and responses are not affected. The first transfer after the reset ends
completes normally.

No port accepts a transfer while the logic behind it is in reset.

10. Where requests meet
=======================

The outcome of requests that meet on one address or resource is given below.

=========================================  ==================================
Case                                       Outcome
=========================================  ==================================
Read and write of one granule              Request order: a read sees every
                                           earlier write and no later one
Partial write followed by a write of the   Both are carried out in order. The
same granule in the next issue slot        later write's data stands, whole
                                           or merged
Partial write followed by a read of the    The read returns the merged data
same granule in the next issue slot
Partial write with uncorrectable old       Granule not written. A read or
data followed by an access to the same     partial write of it in the next
granule                                    slot reports UNCORRECTABLE too
Two pieces of one request in one bank      Carried out one after the other in
                                           address order
Hash write with traffic in the channel     Refused (section 5.1)
BIST start with traffic, or traffic        BIST start refused with traffic;
during BIST                                traffic during BIST gets DECERR
Power off request with traffic             Requests accepted before the
                                           request rose are completed;
                                           later flash-cache requests get
                                           DECERR
Supply loss with traffic                   Flash-cache responses owed get
                                           DECERR; RAM traffic continues in
                                           order
APB transfer during core reset             Held with ``apb_pready`` low until
                                           the core domain leaves reset
Core reset during traffic                  Everything in flight is dropped;
                                           memory contents kept
APB reset during a transfer                Abandoned; its effect is free
Error injection armed during traffic       Every granule written while armed
                                           gets the masks; which writes are
                                           affected follows the APB write's
                                           completion and is free for a write
                                           in flight
=========================================  ==================================

11. Bank partition ``mfe_bank``
===============================

The bank partition is hardened once and placed four times. Its ports are
listed below by group. Every output is active high, so that a clamp to zero
gives the idle value, and every output is driven by a flop.

11.1 Ports
----------

The bank's ports are listed below.

=========================  ===  =====  ======================================
Port                       Dir  Width  Description
=========================  ===  =====  ======================================
``clk``                    in   1      Core clock, middle of the south edge
``rst_n``                  in   1      Bank reset, active low; released
                                       synchronously to ``clk`` by the top
``dsp_valid``              in   1      Dispatch beat valid
``dsp_write``              in   1      Write piece
``dsp_first``              in   1      First beat of the piece
``dsp_last``               in   1      Last beat of the piece
``dsp_addr``               in   11     Channel address bits 13:3 of the
                                       piece's first beat
``dsp_beats``              in   2      Beats of the piece minus one
``dsp_strb``               in   8      Byte strobes of this beat
``dsp_data``               in   64     Write data of this beat
``dsp_rob``                in   4      Response slot of the piece's first
                                       read beat, or of the write
``crd_return``             out  1      One header queue entry freed
``cfg_inject_arm``         in   1      ``INJ_CTRL.ARM`` bit of this bank
``cfg_inject_mask``        in   40     Bits 31:0 ``INJ_DATA``, bits 39:32
                                       ``INJ_CHECK``
``cfg_inject_addr``        in   1      ``INJ_CTRL.ADDR``
``cfg_inject_decoder``     in   1      ``INJ_CTRL.DECODER``
``bist_enable``            in   1      Macros on their BIST ports
``bist_start``             in   1      Start March C- (one cycle)
``bist_busy``              out  1      BIST running
``bist_done``              out  1      BIST ended, until the next start
``bist_fail``              out  1      BIST found a failure
``bist_fail_macro``        out  3      First failing macro
``bist_fail_addr``         out  9      First failing address
``ret_valid``              out  1      Return beat valid
``ret_rob``                out  4      Response slot
``ret_write``              out  1      Write piece completed
``ret_status``             out  2      OKAY, CORRECTED or UNCORRECTABLE
``ret_data``               out  64     Read data, corrected
``evt_valid``              out  1      Error event
``evt_kind``               out  2      01 corrected, 10 uncorrectable, 11
                                       address error
``evt_row``                out  9      Bank row
``evt_macro``              out  1      Data macro
``evt_half``               out  1      Granule half
``evt_syndrome``           out  8      Syndrome of the first decoder copy
``saf_decoder_mismatch``   out  1      Decoder copies disagreed on a read beat
``scan_mode``              in   1      Test mode
``scan_en``                in   1      Scan shift enable
``scan_in``                in   6      Scan chain inputs
``scan_out``               out  6      Scan chain outputs
=========================  ===  =====  ======================================

11.2 Dispatch and return
------------------------

A piece arrives as one dispatch beat for a read and as ``dsp_beats + 1``
beats for a write, each with ``dsp_valid`` high, in consecutive or separated
cycles. Every beat repeats the piece's ``dsp_write``, ``dsp_addr``,
``dsp_beats`` and ``dsp_rob``. A write beat carries its own ``dsp_strb`` and
``dsp_data``, and beat ``k`` of a piece has the channel address
``dsp_addr + k``. The dispatch sends a piece only while it holds a credit for
the bank, and each piece spends one credit. The bank returns a credit with
``crd_return`` when the piece's header leaves its queue. Each bank starts with
``HDR_DEPTH`` credits after reset.

A read piece returns one return beat for each beat, with ``ret_rob`` equal to
``dsp_rob + k`` modulo 16. A write piece returns one return beat with
``ret_write`` high and ``ret_rob`` equal to ``dsp_rob``. The bank has no
back-pressure on its return port.
