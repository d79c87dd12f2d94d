.. ==========================================================================
.. specification.rst
.. Architecture, floorplan, clocking and budgets
.. ==========================================================================

============================
Kittiwake-MFE Specification
============================

1. Design
=========

Kittiwake-MFE (top module ``kittiwake_mfe``) is the memory front end of the
microcontroller, built on IHP SG13G2 for a core clock of 115 MHz. Request
beats enter on the west edge, each one passes through exactly one of four
identical bank partitions (``mfe_bank``), and the responses leave in request
order on the east edge. ``u_bank0`` and ``u_bank1`` hold the flash-cache
channel and sit on the switched supply VDD_SW. ``u_bank2`` and ``u_bank3``
hold the RAM channel and sit on VDD with the top. The bank is hardened once
and placed four times, so the design is signed off at two levels.

The behaviour at the ports and registers is given in Kittiwake-MFE
Interface, which this document cites rather than repeats. Where the two
differ, the interface specification holds.

The units are listed below by level. Every unit is built at full size.

=====================  =====  =====  =========================================
Unit                   Level  Count  Function
=====================  =====  =====  =========================================
Request skid buffer    top    1      Registers the request channel, so that
                                     ``req_ready`` comes from a flop
Decode                 top    2      Window check, channel select, bank hash,
                                     split at 32-byte boundaries and ROB
                                     allocation (``u_decode_a``,
                                     ``u_decode_b``)
Decode comparator      top    1      Compares both decode copies in every
                                     cycle
Dispatch               top    1      Credit counter for each bank and a
                                     dispatch register beside each bank's
                                     west pins
Response merge         top    1      16-entry reorder buffer (ROB) with a
                                     write port for each bank and one local
                                     port for error responses, head
                                     retirement and output register
APB bridge             top    1      ``apb_pclk`` side and a request and
                                     acknowledge handshake into the core
                                     domain
Register file          top    1      Hash masks, error injection, syndromes,
                                     BIST and power status
BIST controller        top    1      Starts the bank BIST engines and
                                     collects their results
Power controller       top    1      VDD_SW sequences, isolation, reset of
                                     the switched banks, completion of
                                     entries that they owe
Isolation clamps       top    4      AND gates on every output of
                                     ``u_bank0`` and ``u_bank1``, in a west
                                     and an east group for each bank, each
                                     group with its own isolation flop
Status stage           top    1      Registers the events, BIST status and
                                     decoder mismatch of every bank in the
                                     east column, after the clamps
Header queue           bank   1      ``HDR_DEPTH`` entries in flops, in order
Write buffer           bank   1      Two 256x32 two-port macros, 256 beats
                                     of 64 bits, circular
Bank scheduler         bank   1      Schedules reads, full writes and
                                     read-modify-writes to the data and check
                                     macros
ECC                    bank   1      SEC-DED encoder and two decoder copies,
                                     compared on every read beat
BIST engine            bank   1      March C- on the bank's five macros
                                     through their BIST ports
=====================  =====  =====  =========================================

Every bank output is active high and driven by a flop, so a clamp to zero
gives the idle value.

2. Pipeline
===========

2.1 Reads
---------

The read pipeline to an idle bank is listed below. Each stage is one
register. Edge 0 is the rising edge of ``clk`` at which the request beat is
accepted, and the latency is counted to the edge at which the response beat
is taken.

====  ================================================  ======================
Edge  Register                                          Place
====  ================================================  ======================
0     Request skid buffer                               West column
1     Decode result and dispatch register               West column, beside
                                                        the bank
2     Bank input register                               Bank, west edge
3     Address and enables sampled by the data and       Bank, macro row
      check macros
4     Read data capture flops                           Bank, at the macro
                                                        pins
5     ECC decode and correction                         Bank, below the check
                                                        macro
6     Bank return register                              Bank, east edge
7     ROB entry                                         East column
8     Output register                                   East column, east
                                                        edge
9     Response beat taken                               Response port
====  ================================================  ======================

The idle read latency is therefore 9 cycles against the specification's
limit of 11, and the testbench measures 9 in both windows (run ``stream``,
RTL 0952b4f). The two spare cycles are kept for repeater registers on the
long wires between the columns and the banks. Note that a repeater stage on
the return path costs throughput as well as latency (section 8.2). The bank
starts at most one access to its macros in each cycle, and each such cycle
is an access slot. A read beat started in slot ``s``
reaches the bank return register at edge ``s + 3``.

2.2 Writes
----------

Write data passes through the write buffer. The buffer's read port is used
no earlier than one edge after its write port took the beat, because the
two-port macro does not return a word in the cycle that writes it. A write
completion then passes through the same three stages as a read beat started
in the write's last slot, so read beats and write completions leave the bank
one a cycle in slot order and never compete for the return port. The write
pipeline of a single beat to an idle bank is listed below.

====  ===================================  ===================================
Edge  Full write                           Partial write (RMW)
====  ===================================  ===================================
0     Request skid buffer                  Request skid buffer
1     Decode and dispatch register         Decode and dispatch register
2     Bank input register                  Bank input register
3     Beat into the write buffer, header   Beat into the write buffer, header
      into the queue                       into the queue
4     Write buffer read port takes the     Write buffer read, and the data and
      address                              check macros take the read of the
                                           old granule (slot ``t``)
5     Write data captured at the buffer's  Write data, old granule and check
      pins                                 byte captured (``t + 1``)
6     Data and check macros take the       Macros take the corrected, merged
      encoded beat (last slot)             and encoded granule (``t + 2``)
9     Completion in the bank return        Completion in the bank return
      register                             register
10    ROB entry                            ROB entry
11    Output register                      Output register
12    Response beat taken                  Response beat taken
====  ===================================  ===================================

A single-beat write therefore reaches the bank return register three cycles
later than a read accepted at the same edge, and its response beat is taken
at edge 12 against 9 for the read. The testbench trace of run ``edges`` (cases ``mt1_read_write_order``
and ``rmw_then_full``, RTL 0952b4f) shows 12 for both kinds of single-beat
write.

A header leaves the queue, and its credit returns to the dispatch, after
the last write buffer read of its piece. A read piece leaves the queue when
its last beat is started.

2.3 Read-modify-write
---------------------

A granule with some but not all of its strobes set is written by a
read-modify-write (RMW). The old granule and its check byte are read in slot
``t`` and captured at ``t + 1``. In the next cycle the old granule is
corrected, the strobed bytes are merged in and a new check byte is encoded,
and the result is written in slot ``t + 2``. The RMW therefore takes two of
the bank's access slots, and slot ``t + 1`` takes the next access in the
queue. Because every write is bit-masked, a hazard exists only between two
accesses to the same 32-bit granule, that is, the same bank row, data macro
and half. A granule whose old data is uncorrectable is written back with its
own code word, unchanged, and the write returns the UNCORRECTABLE status. At
the ports this is the same as leaving the granule unwritten. The bit mask of
the write is then set from the issue register alone, because a mask that
waited for the decode would miss the macro's setup.

An access to the same granule in slot ``t + 1`` would read the macro
before the RMW has written it. It is handled as follows.

======================  =============  =======================================
Access at ``t + 1``     Old granule    Handling
======================  =============  =======================================
Read or partial write   correctable    Takes the merged granule and check byte
                                       forwarded from the pending write. The
                                       forwarded granule is a new code word,
                                       so the access sees no error and logs no
                                       event. With injection armed, the
                                       forwarded granule carries the injected
                                       bits, as the stored one does.
Read or partial write   uncorrectable  Takes the old code word, which the RMW
                                       writes back unchanged, decodes it and
                                       reports UNCORRECTABLE too. A merge
                                       under a fresh check byte would have
                                       made corrupt data a valid code word.
Full write              either         Written in slot ``t + 1`` as usual. The
                                       granule is then masked out of the RMW's
                                       write in slot ``t + 2``, so the younger
                                       data stands. The RMW still returns its
                                       response with the status of its old
                                       granule.
======================  =============  =======================================

A stream of partial writes to one granule thus costs two slots each (the
reads of two RMWs in ``t`` and ``t + 1``, their writes in ``t + 2`` and
``t + 3``), and no access ever waits for a granule.

2.4 Throughput
--------------

The block accepts one request beat in every cycle when the traffic is
spread over the four banks. Each bank then receives a quarter of a beat per
cycle on average. The use of a bank's access slots at that rate is given
below for each kind of beat.

=======================  =============  =========================
Beat                     Slots a beat   Share of the bank's slots
=======================  =============  =========================
Read                     1              25%
Full write               1              25%
Partial write (RMW)      2              50%
=======================  =============  =========================

No bank needs more than half of its slots, RMW included, and the rest
absorbs short runs of beats that the hash sends to one bank. The write
buffer ports, the ROB write ports and the response port each move at most
one beat a cycle and are not limiting. Byte stores to one granule of one
bank run at one every two cycles, the rate of that bank.

The testbench measures 1,000 request beats in 1,000 cycles for byte stores
spread over the four banks (run ``workload``), 1,000 read beats in 1,000
cycles for four-beat reads (run ``stream``) and 2.00 cycles for each byte
store to one word (run ``stream``), on the RTL of 0952b4f.

2.5 Stages added since the plan
-------------------------------

The stages listed below were added to the top after its first placements.
None of them adds a register to the path of a request or a response beat,
so the read latency stays as derived.

==========================  ==================================================
Stage                       Effect
==========================  ==================================================
Status stage                Every bank's events, BIST status and decoder
                            mismatch are registered in the east column beside
                            the bank, after the clamps. The run to the
                            register file and the BIST controller in the south
                            band then starts from a flop. Error pulses,
                            ``ECC_LOG`` and ``BIST_STATUS`` follow the bank's
                            outputs by one more cycle. Event fields load
                            only with their valid bit, to keep an unread
                            macro's unknowns out.
Isolation copies            Each clamp group has its own isolation flop,
                            loaded from the power controller's next state and
                            reset with it, so it never differs from the
                            controller's flop. No isolation net fans out to
                            all 234 clamps.
Channel status              The ROB registers the busy status of each channel
                            (``u_rob/channel_busy_q``), and the skid buffer
                            holds a request busy for its hand-over cycle. A
                            hash write or a BIST start can therefore be
                            refused for one cycle after its channel empties.
Slot reservation            The skid buffer counts the response beats held
                            and accepts a first beat only while at most 12 are
                            held (Kittiwake-MFE Interface, section 3.4). A
                            slot is freed in the cycle in which its beat is
                            taken.
==========================  ==================================================

3. Memories
===========

Each bank holds the five macros listed below, so the block holds 20. The
clock-to-output figures are those of the kit's slow timing views (1.08 V,
125 C).

===============================  ========  =================  ===============  =======
Macro                            Per bank  Use                Size (um)        Access
===============================  ========  =================  ===============  =======
RM_IHPSG13_2P_256x32_c2_bm_bist  2         Write buffer,      702.83 x 136.97  5.28 ns
                                           bits 31:0 and
                                           63:32
RM_IHPSG13_1P_512x64_c2_bm_bist  2         Data, selected by  784.48 x 191.34  6.45 ns
                                           address bit 3
RM_IHPSG13_1P_512x32_c2_bm_bist  1         Check bytes, four  416.64 x 191.34  6.40 ns
                                           to each 128-bit
                                           row
===============================  ========  =================  ===============  =======

A bank holds 8 KB as 512 rows of 128 bits. The address map, the hash and the
code are given in Kittiwake-MFE Interface, sections 4.1 to 4.3. All macro
pins lie on the bottom edge of the macro on Metal2, and ``A_DLY`` and
``B_DLY`` are tied high.

The margin left for a read data bit between the data macro and its capture
flop is derived below at the slow corner with the specification's 5%
derate.

===================================  ============  =========================
Item                                 Value         Derivation
===================================  ============  =========================
Clock period                         8.695 ns      115 MHz
Data macro access, derated           6.77 ns       6.45 ns x 1.05
Setup uncertainty                    0.26 ns
Left for wire and capture setup      1.66 ns       8.695 - 6.77 - 0.26
Left for the wire                    about 1.5 ns  after the capture flop's
                                                   setup time
===================================  ============  =========================

No logic fits into that margin. Every read data bit is therefore captured by
a flop placed at its macro pin, with nothing in between. The check macro
(6.40 ns, 1.71 ns left) is treated alike. The capture flops load only in the
cycle after a read, through a clock gate, and the decoder comparison and the
error events are qualified by a read-valid bit that resets to 0. The unknown
output of a macro that has not been read thus never reaches an output.

The macros hold their data and mask inputs 1.05 ns after the clock at the
slow corner and 0.41 ns at the fast one, and their address 0.85 and 0.34 ns.
A register beside a macro gives less than 0.5 ns at the slow corner, so
each of the 635 data, mask and address inputs of a bank's macros needs
about one hold cell. Repair adds them in three rounds: after the clock tree
on the placement's estimates, on the global routes, and in the ECO under
the fast side of the crosstalk bound, where every coupling is left out. The
macros' BIST inputs and the registers take about 200 more, so a bank holds
about 850 hold cells (869 in run ``bank_route_4``). Clocking the macros ahead of the
registers would take most of them away, but the read-modify-write path into
the macros loses the same time, and it then misses the crosstalk bound (run
record Release 1.1, section 3).
BIST leaves every bit
at 0, which most granules read as an error, so the memories must be
initialized by software after BIST (Kittiwake-MFE Interface, section 4.4).

3.1 BIST run length
-------------------

A BIST run takes exactly 5,128 cycles of the core clock: it holds the running
bit of ``BIST_STATUS`` set for 5,128 cycles from the edge at which the
``BIST_CTRL`` write takes effect in the core domain. Requests to the channel
accepted from that edge to 5,127 edges later get DECERR, and one accepted
5,128 edges later is served. March C- makes ten accesses to every word (w0;
r0 w1 and r1 w0 ascending; r0 w1 and r1 w0 descending; r0), one a cycle, on
macros of 512 words with one port, which takes 5,120 cycles. The five macros of a bank run
in step, and the write buffer's 256 words are tested in the lower half of the
same sweep. The other eight cycles are registers, listed below in the order
of the run.

=======  ===========================================  =====================================
Cycles   Step                                         Register
=======  ===========================================  =====================================
1        Start taken and held pending, so that the    ``u_bist.pending_q``
         macros switch to their BIST ports first
1        Start pulse to the bank                      ``u_bist.start_q``
1        Start registered in the bank                 ``u_bist.start_request`` of the bank
5,120    March C-, six elements over 512 addresses    ``u_bist.counter`` of the bank
3        Last read to its compare, then done set and  ``memory_read``, ``capture_memory``
         busy cleared                                 and ``compare_memory`` of the bank
1        Status register in the east column           ``status_bist_busy``,
                                                      ``status_bist_done``
1        Run ended by the controller                  ``u_bist.enable_q``
5,128    In all
=======  ===========================================  =====================================


4. Clocks, modes and resets
===========================

4.1 Clocks
----------

The block has two clocks, listed below. The SDC gives each clock the name of
its port in every mode.

=====  ==============  ==========================  ===========  ===============
Clock  Port            func, func_sw_off and bist  scan_shift   Reaches
=====  ==============  ==========================  ===========  ===============
Core   ``clk``         8.695 ns (115 MHz)          40 ns        Top and all
                                                                banks
APB    ``apb_pclk``    25 ns (40 MHz),             40 ns        APB bridge only
                       asynchronous
=====  ==============  ==========================  ===========  ===============

Setup uncertainty is 0.26 ns and hold uncertainty 0.05 ns for every clock
in every mode. The two clocks meet only in the APB bridge's handshake.

The clock trees, their targets and their built figures are given in
section 4.4.

4.2 Modes
---------

The four modes are listed below. Their names are used in the SDC files and
in the sign-off configuration.

===============  ==============================  ============================
Mode             Meaning                         Held by case analysis
===============  ==============================  ============================
``func``         Both supplies on, traffic on    ``scan_mode`` 0, ``scan_en``
                 both channels                   0, bank ``bist_enable`` 0
``func_sw_off``  VDD_SW off, clamps active, RAM  As ``func``, and the enable
                 traffic only                    pin of every clamp of
                                                 ``u_bank0`` and ``u_bank1``
                                                 at 0
``scan_shift``   Shift through every chain at    ``scan_mode`` 1, ``scan_en``
                 25 MHz                          1, ``rst_n`` 1,
                                                 ``apb_presetn`` 1
``bist``         BIST engines drive the macros'  As ``func``, but bank
                 BIST ports at 115 MHz           ``bist_enable`` 1
===============  ==============================  ============================

The clamp passes its input while its enable is high. The enable is low
while the group's isolation flop holds 1 and ``scan_mode`` is 0.

4.3 Resets
----------

Each clock domain has its own reset, asserted asynchronously and released
through a two-flop synchronizer. ``rst_n`` resets the core domain, the
register file and the banks included, and leaves the memory contents in
place. ``apb_presetn`` resets only the APB side of the bridge, and a
synchronized copy clears the core side of the handshake so that an APB reset
never leaves half a transfer. A copy of the core reset in the APB domain,
asserted with ``rst_n`` and released through two ``apb_pclk`` flops, clears
the bridge's acknowledge synchronizer and ``apb_pready``. A transfer met by
``rst_n`` therefore never completes in the reset, and its request, which
stays held, is served after it. The held address, write data and direction
and the response register have no reset, so that neither reset changes a
field while the other clock domain may still sample it. What each reset does
at the ports is given in Kittiwake-MFE Interface, section 9.

The flops that drive the macro enables are reset synchronously. An
asynchronous reset edge therefore never falls inside a macro's setup window,
and a write in progress completes. The hash registers reset to zero, which
interleaves the banks on address bit 5.

The switched banks take their reset from the power controller as well as
from ``rst_n``. In ``scan_mode`` the core and RAM reset synchronizers are
bypassed by ``rst_n`` and the APB one by ``apb_presetn``, the isolation is
forced off and the reset of the switched banks is ``rst_n`` alone. The power
controller's flops can then shift with their chain without clamping another
chain or clearing a bank.

Both reset ports are bounded like a crossing (one core period, no hold check)
because they are released through the synchronizers. That reason holds only
outside test mode, since the bypass takes each port straight to the reset pins
of its flops. The ``scan_shift`` constraints therefore hold ``rst_n`` and
``apb_presetn`` at 1 by case analysis, as the integration notes require both
to stay high while shifting, and no shift path starts at a reset port. Timing
recovery and removal against the shift clock was the other choice, and it was
not taken because a reset pulse during shift would destroy the pattern in any
case.

The sign-off command counts 2,570 excepted endpoints at the top (record
run of the Release 1.5 layouts), the sum over
the four modes of the endpoints under each of the six exception commands of
the clock constraints (a bound and a hold false path each for the reset ports
and for the two crossing directions). ``make excepted-endpoints`` lists them by
class at the slow corner, and the table below gives the endpoints of each
bound. The reset class holds the six synchronizer flops' reset pins, the first
stage of the APB reset's copy in the core domain, and the six bypass
multiplexers' reset inputs, which case analysis leaves as dead ends outside
``scan_shift``. From ``apb_pclk`` to ``clk`` the bounds reach the registers that
the held address and write data load (register file, BIST and power
controls) and the bridge's response register. From ``clk`` to ``apb_pclk``
they reach ``apb_prdata``, ``apb_pslverr``, the first stage of the
acknowledge synchronizer and the reset pins of the core reset's copy in the
APB domain.

===============  ======  ============  ============  ==========
Mode             Resets  APB to core   Core to APB   Both kinds
===============  ======  ============  ============  ==========
``func``         13      277           36            652
``func_sw_off``  13      277           36            652
``scan_shift``   0       277           34            622
``bist``         13      273           36            644
Total                                                2,570
===============  ======  ============  ============  ==========

Before the case analysis the count was 7,824, because the bounds from the
reset ports reached 2,635 reset pins in ``scan_shift``.

4.4 Clock trees
---------------

``clk`` enters at the south edge, 2,671 um from the west edge. The top's
tree runs from there into the east column and north through it, and a
branch crosses each channel to the bank's ``clk`` pin in the middle of that
bank's south edge. Each bank has a tree of its own, and the top balances its
registers against the bank's own insertion delay, which the bank's timing
model states as ``max_clock_tree_path``. Since Release 1.3 the bank's tree
also feeds the header queue's 49 clock gates, each a point of the tree with
its entry's flops on a branch of two levels below it (section 4.5). The
bank's clusters span up to 200 um for that, and the bank's insertion delay
is 1.42 ns at the lowest load point of its model (1.51 ns in Release 1.2). Inside the bank the five macros are
clocked from leaves of the register tree, balanced with the bank's registers
like any other sink. This holds for every build since Release 1.1
(``bank_route_4``, and the Release 1.2 layouts, whose routing is unchanged).
A branch of their own about 0.7 ns ahead of the registers would suit the
macros' 1.05 ns hold on their data and mask inputs at the slow corner
(section 3), and it took the hold cells from 791 to between 229 and about 340 in
four trial builds, but the read-modify-write path into the macros then missed the
crosstalk bound by 0.29 to 0.61 ns, so it was not kept (run record
Release 1.1, section 3).

The targets of the top's tree are derived below at the slow corner, as the
sign-off command measures them. The insertion delay is the mean clock
arrival at the top's port registers.

=========================  ========  ==============================================
Target                     Value     Derivation
=========================  ========  ==============================================
Latency at a bank's        1.75 ns   The farthest pin (``u_bank0``, 2,035 um east
``clk`` pin                          and 1,615 um north of the port) lies about
                                     4.7 mm of wire away through the east column.
                                     The port stage takes 0.4 ns and the buffered
                                     wire about 0.25 ns/mm, so 1.6 ns, and 0.15 ns
                                     is left for the tree's own balancing.
Insertion delay            3.1 ns    1.6 ns to the farthest bank pin, the bank's
                                     own 1.4 ns and 0.1 ns that routing added in
                                     the built trees
Skew among the top's       0.55 ns   The tree's bound of 0.15 ns and the 0.34 to
registers                            0.42 ns that the tree builder keeps back for
                                     routing, 6% of the period
Port registers from their  0.30 ns   Port budgets count from the mean arrival, so
mean                                 a register that far off moves its path by as
                                     much. 0.3 ns takes about the share of the
                                     4.09 ns inside that the 0.26 ns setup
                                     uncertainty takes, and at the fast corner it
                                     scales to at most 0.16 ns, below the 0.19 ns
                                     hold slack of the shortest port paths.
=========================  ========  ==============================================

The flow's clock tree stage stops when a bank pin is later than 1.75 ns or
the mean of the top's registers later than 3.1 ns, on the placement's
estimates, which routing moved by -0.13 to +0.1 ns in the built trees. The
tree is built from 8 and 16-strength buffers only. The tree builder
leaves the 1.5 to 2 mm wires across the channels without repeaters, and
2-strength buffers on two of them made those bank pins up to 0.5 ns late,
which every other branch then waited for. That raised the insertion delay
of Release 1.0 from 2.78 to 3.33 ns (run record Release 1.1, section 2).
In Release 1.2 the bank's decap cells changed its timing views by a few
picoseconds, the top's tree took another shape, and 4-strength buffers on
two channel wires left three bank pins at 1.91 to 2.03 ns and the mean at
3.15 ns, which the stage stopped on. Without them the same placement gave
1.57 to 1.70 ns and 2.93 ns (run record Release 1.2, section 2).
In Release 1.3 the tree builder asked for 0.3 to 0.4 ns of room for skew
that legalizing and routing may add, and at its bound of 0.15 ns it led
the bank pins through detours to 1.68 to 1.92 ns. The bound is 0.25 ns,
within the skew target, and the pins came at 1.04 to 1.40 ns at the stage
(run record Release 1.3, section 3).

The built trees are listed below, as the sign-off command's clock check
measured them at the slow corner, with the bank pins' late arrival on the
flow's extraction. For Release 1.2 (release run of c08d4c7) the insertion
delay and the port registers come from the sign-off command's clock check;
the bank pins and the skew were read with OpenSTA from the hand-off set of
the same run (the ``func`` constraints with sign-off's driver on ``clk``,
the hand-off parasitics), the skew as the spread of the late arrival over
the top's 2,560 registers on ``clk`` (2.595 to 2.926 ns). For Release 1.3 the
insertion delay, the port registers and the skew are the sign-off command's
clock check on the working checkout's layouts, and the bank pins are read on
the final layout with the flow's extraction. For Release 1.5 the insertion
delay and the port registers come from the sign-off command's clock check,
and the bank pins and the skew (the spread of the late arrival over the
top's 2,560 registers on ``clk``, 2.728 to 3.044 ns) were read with OpenSTA
on sign-off's database and slow parasitics.

=========================  ========  ==================  ==================  ==================  ==================  ==================
Figure                     Target    Release 1.0         Release 1.1         Release 1.2         Release 1.3         Release 1.5
                                     (``top_route_5``)   (``top_route_6``)   (release run)       (working            (working
                                                                                                 checkout)           checkout)
=========================  ========  ==================  ==================  ==================  ==================  ==================
Bank pins, late arrival    1.75 ns   1.83 to 2.44 ns     1.37 to 1.55 ns     1.41 to 1.67 ns     1.05 to 1.25 ns     1.29 to 1.38 ns
Insertion delay            3.1 ns    3.33 ns             3.04 ns             2.68 ns             2.46 ns             2.71 ns
Skew among the registers   0.55 ns   0.62 ns             0.43 ns             0.33 ns             0.41 ns             0.32 ns
Port registers from mean   0.30 ns   0.33 ns             0.29 ns             0.11 ns             0.18 ns             0.18 ns
=========================  ========  ==================  ==================  ==================  ==================  ==================

4.5 Clock gating
----------------

Release 1.3 gates the clock of the bank's register groups that hold their
values over idle cycles. Function, ports, latencies and throughput are those
of Release 1.2. The reason for the change is the workload power of Release
1.2 (29.49 mW a bank, 145.11 mW the block, typical corner), of which the
bank's header queue drew 11.3 mW and the bank's clock tree 5.4 mW, while
the queue loads at most one of its 48 entries in four cycles.

Every gate is the wrapper ``mfe_clock_gate`` (``sg13g2_slgcp_1``: a latch
that is open while the clock is low, and an AND of the latched enable with
the clock). Its test enable is the level's ``scan_en``, so every gate is
open in ``scan_shift``, and in capture (``scan_en`` low) each gate follows
its functional enable. A gated register has no hold multiplexer: it loads
whenever its gate passes an edge. Every enable is a function of registers
and ports that are timed in the mode, and it must meet the latch's setup
against the gate's clock, which arrives ahead of the gated registers' clock
by the delay of the gated branch.

The gated groups and their enables are listed below. A group holds only
registers that change on its enable alone, so a flag that is cleared without
a load (a valid bit, a count, a status that a return or an error moves) stays
on the free clock.

====================  ==========  ======  ===========================================
Group                 Unit        Gates   Enable
====================  ==========  ======  ===========================================
Header queue entry    bank queue  48      ``push`` and the write pointer equal to the
``e`` (50 flops)                  a bank  entry's index; ``push`` is ``dsp_valid``,
                                          ``dsp_last`` and not ``bypass_done``
Strobe assembly       bank queue  1       ``dsp_valid``
(34 flops)
Macro capture         bank        4       unchanged since Release 1.0 (section 3)
registers             datapath
====================  ==========  ======  ===========================================

The groups below stay on the free clock, for the reason given. The figures
are each unit's power in the Release 1.2 release run.

====================  ===============================================================
Group                 Reason
====================  ===============================================================
ROB entries (data     Gated in three trial builds of this release (one gate an
and allocation        entry's data, four gates an entry's data, and one gate an
fields, 1,152 flops)  entry's allocation fields, with the dispatch payload below).
and dispatch          The top's own cells then drew 16.05 mW against 27.16 mW. But
payload (368 flops)   an entry's data lies along 1.3 mm of the return columns, so
                      each gated branch took 0.6 to 1.0 ns, the tree balanced every
                      sink to those branches (bank pins up to 2.55 ns against their
                      limit of 1.75 ns), and in the build that met the tree's
                      targets the placement drew the ROB's allocation registers
                      into a bank channel and the routed top missed setup by 1.9 ns
                      before its ECO. Without them the block's power goal is met
                      with room (section 8.9). ROB 7.84 mW, dispatch 3.43 mW.
ROB ``seen_q``,       Returns, errors, ``seen`` and the isolation of the flash banks
``status_q``,         change them without an allocation.
``outstanding_q``
ROB output and head   They lie in the retirement loop (section 8.6).
registers
Skid head and spare   They are the ``req_`` port registers. Behind a gate they would
                      stand one gate and branch late against the mean that the port
                      budgets count from (section 7), and at one beat a cycle they
                      load in every cycle, so a gate saves nothing. Skid 2.04 mW.
Decode registers      At the sustained workload a request is allocated in every
                      cycle, so their gate would never close. Their loads also differ
                      register by register (first step, every step). 1.38 mW.
Dispatch ``valid_q``  It is rewritten in every cycle.
Register file         Its words are written from the APB side's held address and
                      data. A gate there would take its enable across the clock
                      crossing, and the group holds about 60 flops. 1.24 mW.
Bank pipeline and     They load on most accesses (the macro, capture, decode and
return registers      return stages), or change in most cycles (pointers, counts,
                      state machines).
====================  ===============================================================

The tree builder takes each gate as a point of the tree and balances the
gated flops against the free ones, so each gate's clock arrives ahead of the
mean by the delay of its branch. Each enable therefore has that much less of
the cycle than its flops' data had, and it is read at placement at the slow
corner with the derates and uncertainty. The header queue's ``push`` comes
from the bank's input pins within the 4.35 ns input budget (section 7), and
a missed setup there would be repaired by placing the gates beside the
pins' logic and buffering ``push``, never by moving the entry write by a
cycle, which would break a two-beat read whose first beat issues by bypass
from an empty queue. At placement the queue's enables met the latch's setup
by 1.96 ns on ideal clocks, and the gated branches of the built tree are
given in section 4.4.

The gates change the reset, power and test behaviour as follows.

- Reset: gated registers keep their reset where they had one. The gate's
  latch has no reset; it is transparent while the clock is low, so it holds
  the enable's value from the first low phase after reset or power-on. The
  queue's entries have no reset and are read only below the count, as in
  Release 1.2.
- VDD_SW: the switched banks' gates lose their state with the supply and are
  rewritten in the first low clock phase after the supply returns. The
  bank's reset from the power controller holds the pointers and count at
  zero, so no entry is read before it is written again.
- Scan: every gate is open in shift, so each gated flop shifts on every
  clock. Chains stay at most 800 flops and within one clock and one power
  domain, and the gates are not scan cells. Chains are stitched by place, so
  a gated flop can follow a free one, and the skew between them is held in
  ``scan_shift`` at the fast corner like any hold path. In capture each gate
  takes its enable from the functional logic.
- BIST: the BIST engines use the macros' BIST ports and do not pass
  through the gated groups; the datapath's four gates (section 3) are
  unchanged.
- Clock trees: each gate stands beside its flops and is a sink of the
  level's tree; the gated flops hang on a short local tree below it. The
  hold of the gated branches is checked at both corners like any other.

5. Power domains and power control
==================================

5.1 Domains
-----------

The UPF has the two domains listed below.

==========  ========  ========================================================
Domain      Supply    Contents
==========  ========  ========================================================
``PD_AON``  VDD       The top, ``u_bank2`` and ``u_bank3``
``PD_SW``   VDD_SW    ``u_bank0`` and ``u_bank1``
==========  ========  ========================================================

Every output of a switched bank passes through an AND gate in the top,
placed beside that bank's pins and instantiated through the clamp wrapper so
that synthesis keeps it. The clamps of each bank form a west group (the
credit return) and an east group (every other output), and each group takes
its enable from an isolation flop of its own beside it. That flop is a copy
of the power controller's isolation flop, with the same next state and
reset. The kit has no power switch cell, and VDD_SW is switched by the
board regulator.

The UPF describes the clamps as the four isolation strategies of ``PD_SW``
listed below, one for each clamp group. Each strategy pairs every AND gate
of its group with the bank output that the gate clamps (``-instance`` of
UPF 2.1), so a power-aware tool takes the gates as the isolation and adds no
cell. The isolation signal is the group's ``enable`` net (for example
``u_clamp0_east/enable``), and every strategy clamps to 0 while it is low,
at location parent, on VDD and VSS.

==================  =================  =========================================
Strategy            Clamp group        Outputs
==================  =================  =========================================
``iso_bank0_west``  ``u_clamp0_west``  ``crd_return`` of ``u_bank0``
``iso_bank0_east``  ``u_clamp0_east``  The other 116 outputs of ``u_bank0``
``iso_bank1_west``  ``u_clamp1_west``  ``crd_return`` of ``u_bank1``
``iso_bank1_east``  ``u_clamp1_east``  The other 116 outputs of ``u_bank1``
==================  =================  =========================================

5.2 Controller states
---------------------

The power controller works from the levels of ``pwr_sw_off_req`` and
``pwr_sw_good``, each sampled by a flop. Its reset state is Off. The states
are listed below.

===============  =========  ===========  =======  ===========================
State            Isolation  Bank reset   Ack      Leaves for
===============  =========  ===========  =======  ===========================
Off              on         asserted     high     Reset hold, when
                                                  ``pwr_sw_good`` is high and
                                                  ``pwr_sw_off_req`` low
Reset hold       on         asserted     high     Isolation hold after 16
                                                  cycles, Off if the supply
                                                  falls or off is requested
Isolation hold   on         released     high     On after 4 cycles, Off if
                                                  the supply falls or off is
                                                  requested
On               off        released     low      Drain on an off request,
                                                  Off on a supply loss
Drain            off        released     low      Isolate when nothing is
                                                  owed, On if the request is
                                                  withdrawn, Off on a supply
                                                  loss
Isolate          on         released     low      Bank reset after one cycle
Bank reset       on         asserted     low      Off after one cycle
===============  =========  ===========  =======  ===========================

The flash-cache window is open only in On, while the loss flag is clear,
``pwr_sw_off_req`` is low and no BIST runs on ``u_bank0`` or ``u_bank1``.
An off request, or ``pwr_sw_good`` falling, during Reset hold or Isolation
hold returns the controller to Off without setting the loss flag, because
the banks are still isolated and nothing can be owed.

5.3 Off and on sequences
------------------------

The off sequence starts when ``pwr_sw_off_req`` is high in On. Which
flash-cache requests then get DECERR is given in Kittiwake-MFE Interface,
section 3.6. In Drain the controller waits until both switched banks have
returned all their credits and no ROB entry waits on them. It then asserts the isolation, the banks'
reset and ``pwr_sw_off_ack`` in three successive cycles. The regulator may
remove VDD_SW only after that.

The on sequence starts in Off when ``pwr_sw_good`` is high and
``pwr_sw_off_req`` is low. The controller holds the banks' reset for 16
cycles, releases it, releases the isolation 4 cycles later and lowers
``pwr_sw_off_ack``. Software then runs BIST on both flash-cache banks before
it refills them.

5.4 Supply loss
---------------

The loss sequence starts whenever ``pwr_sw_good`` is low while the switched
banks are not isolated, whatever the level of the off request. It therefore
also covers a loss during the planned drain. In the next cycle the
controller returns to Off, which asserts the isolation, the banks' reset and
``pwr_sw_off_ack`` at once, and sets the loss flag (``saf_power_loss``).
Beats that a switched bank returned before the isolation keep their status.
While the switched banks are isolated, every response beat still owed by
them, including pieces held in the request path, is completed with DECERR
by the response merge. Each ROB entry records its bank for this purpose.
The credit counters of both switched banks are refilled, so RAM traffic
never waits behind a lost response.

When ``pwr_sw_good`` returns, the on sequence runs as usual, but the loss
flag keeps the flash-cache window closed after it ends. Software must run
BIST on ``u_bank0`` and ``u_bank1``, and the flag can be cleared through
``PWR_CTRL`` only after both have passed since the on sequence ended
(Kittiwake-MFE Interface, section 5.1). This keeps the flash controller
from filling lines into banks that may have lost their contents or failed.

5.5 After a core reset
----------------------

After ``rst_n`` the controller is in Off with the switched banks in reset.
When VDD_SW is on and no off request is pending, it runs the on sequence at
once, and ``req_ready`` stays low until the sequence ends, so that no
flash-cache request reaches a bank that is still in reset. If the sequence
returns to Off instead, ``req_ready`` rises then, with the flash-cache window
closed. In every other case ``req_ready`` rises within 4 cycles.

6. Floorplan
============

6.1 Regions
-----------

The outline is a rectangle twice as wide as tall. Data flows west to east
through exactly one bank, so the four banks are stacked north to south as
strips that span the width between a west column and an east column. The
regions as built (runs ``top_place_4`` to ``top_place_11``, RTL 7b8fad0 and
later) are listed below.

==================  =================  =========================================
Region              Size               Contents
==================  =================  =========================================
West column         180 um, full       Request pins, skid buffer, both decodes,
                    height             dispatch registers, credit counters,
                                       west clamp groups
Flash-cache banks   two northern       ``u_bank0`` and ``u_bank1`` on VDD_SW,
                    strips             ``u_bank0`` under the north margin
RAM banks           two southern       ``u_bank2`` and ``u_bank3`` on VDD
                    strips
Channels            24 um (limit 40)   Clock branches, reset, scan enable, ROB
                                       credit return and the local error port
North margin        19.04 um (40.64    VDD_SW bar joining the four taps
                    um in Release
                    1.3)
East column         300 um, full       East clamp groups, status stage,
                    height             response merge and ROB, response pins
South band          160 um, full       APB bridge, register file, BIST and power
                    width              controllers, safety outputs, scan and
                                       test pins, ``clk`` and ``rst_n``
==================  =================  =========================================

The channels were planned at 30 um. The outline is set by its width and must
be exactly twice as tall, which leaves 2,095.68 um of height. The south band,
four banks and three channels of 30 um would then leave a north margin of
1.04 um, too little for the VDD_SW bar, so the channels are 24 um and the
margin is 19.04 um.

The east column carries the four return buses of about 75 bits and the error
events south to the register file, about 470 vertical nets at its middle.
Kittiwake-MFE Design Review (DR-7) counted about 450 usable vertical tracks
in 180 um, so 300 um gives about 750 and the nets take under two thirds of
them. The first global route of the top (run ``top_grt_1``, RTL 950c940)
leaves 28 gcell edges of the east column over the capacity that the layer
adjustment of 0.3 allows, and none over the real track count. The route's
congested edges gather where the channel between ``u_bank2`` and ``u_bank3``
opens into the column, and beside the return pins of ``u_bank0`` and
``u_bank1``, where each switched bank's 117 clamps and their status
registers stand.

6.2 Bank strip
--------------

Each bank keeps its five macros in one row along its north edge, in R0, so
that their pins face the logic below. From west to east the row holds write
buffer 0, write buffer 1, data macro 0, the check macro and data macro 1.
The ECC decoders then sit below the check macro, between the three macros
that they read. The header queue lies under the write buffer and the return
registers at the east end. The length of the row is derived below.

==============================  ===============================  =============
Part                            Derivation                       Length
==============================  ===============================  =============
Write buffer macros             2 x 702.83 um                    1,405.66 um
Data macros                     2 x 784.48 um                    1,568.96 um
Check macro                     416.64 um                        416.64 um
Gaps                            4 x 30 um                        120.00 um
Macro row                                                        3,511.26 um
==============================  ===============================  =============

The row is 191.34 um tall, set by the data and check macros.

6.3 Pins
--------

Every bank uses one placement of pins. Dispatch, credit, configuration, BIST
control and scan inputs lie on its west edge. Return, error events, BIST
status and scan outputs lie on its east edge. ``clk`` lies at the middle of
its south edge. The top's pins lie on the edges that section 7 gives for
each interface.

6.4 Size
--------

The macros of one bank take 0.572 mm2. Utilization is counted as standard
cells and macros over the core area and is held at 53%. With the bank's
cell area ``A_cells``, its core area, width ``w`` and height ``h`` follow
from the outline, whose width ``W = w + 480 um`` (both columns) is twice its
height ``H = 4h + 3c + 160 um + m``, with channels of width ``c`` and a north
margin ``m``. The plan's estimates and the figures as built are listed
below.

=================  =====================================  ==================  ========================  ========================
Figure             Formula                                Plan estimate       Built to Release 1.2      Release 1.3
=================  =====================================  ==================  ========================  ========================
Bank cell area     ``A_cells``, after clock tree and      0.42 mm2 (15,000    0.266 mm2 synthesized,    0.268 mm2 synthesized,
                   repair                                 cells, 3,300 scan   before scan and repair    with scan flops
                                                          flops at 69 um2)    (``bank_depth_48``)
Bank core area     ``A_core = (A_cells + 0.572) / 0.53``  1.87 mm2            1.711 mm2, 53.9% used     1.620 mm2
                                                                              after placement
                                                                              (``bank_place_4``)
Bank core width    ``w = 10 + sqrt(100 + 8 A_core)``      3,880 um            3,709.44 um               3,631.68 um, set by the
                   (um)                                                                                 macro row
Bank core height   ``h = A_core / w``                     482 um              461.16 um                 446.04 um
Bank outline       abstract placed in the top                                 3,711.36 x 461.16 um      3,633.60 x 446.04 um
Outline            ``W = w + 480``, ``H = W / 2``         4,360 x 2,180 um    4,191.36 x 2,095.68 um    4,113.60 x 2,056.80 um
                                                                              (``top_place_4``)
Outline area       ``W x H``                              9.5 mm2             8.78 mm2                  8.46 mm2
Channels           ``c``                                  30 um               24 um                     24 um
North margin       ``m = H - 4h - 3c - 160``              0                   19.04 um                  40.64 um
=================  =====================================  ==================  ========================  ========================

The synthesized area of the bank at ``HDR_DEPTH`` 48 is 838,682 um2 with the
five macros (RTL eac3045). The cell area above is that less the macros, so
scan, the clock tree and repair still add to it. The outline of the top is
derived from the bank's size at every build. In Release 1.3 the header
queue's entries lost their hold multiplexers to the clock gates (section
4.5), so the bank's cells took 268,344 um2 at the floorplan against 313,681
um2 in Release 1.2, both with scan flops. The core width then follows from
the macro row with its margins rather than from the 2:1 outline, and the
outline of the block shrank by 3.6%. The macro row leaves 198 um of the
bank core's width free in Release 1.2, and 270 um of rows lie below it for
the logic.

The top's first full placement (run ``top_place_11``, RTL 950c940) holds
31,524 instances with 2,622 registers and 8,281 buffers added by repair, on
438,952 um2 of cells. That is 27% of the core that the banks leave free.

6.5 Supply grid
---------------

Banks route Metal1 to Metal5 and carry their grid on Metal5 and TopMetal1,
with Metal5 straps across the macros' Metal4 supply pins. Their supply pins
are TopMetal1 straps that reach the bank's north and south edges. The top
routes to TopMetal1 and keeps TopMetal2 for its rails. The supply taps as
built (RTL 8b32ddd, run ``top_place_4`` and later) are listed below.

=========  =====  ===========================================================
Net        Taps   Place, on TopMetal2
=========  =====  ===========================================================
VDD        6      The north-west and south-west corner straps, the middle
                  trunk at the north and south edges, and the north-east and
                  south-east corner straps
VSS        6      As VDD, on the neighbouring VSS straps
VDD_SW     4      On the north bar, at 1/8, 3/8, 5/8 and 7/8 of the width
=========  =====  ===========================================================

The top's TopMetal2 straps run north to south directly above the banks'
TopMetal1 supply straps of the same net and join them with via arrays along
their whole length. Every strap is 10 um wide and lies on the banks' lattice
of 75.6 um, with VDD and VSS 37.8 um apart. Over the switched banks these
straps are VDD_SW, fed from a north bar of 15 um on TopMetal2 over
TopMetal1 that joins the four taps. Over the RAM banks they are VDD, fed
from the south edge, where VDD and VSS bars of 23.5 um run on TopMetal1
below the rows. Each bank is thereby fed as in its own IR analysis, and no
bank's grid carries another bank's current.

The grid has 861 via arrays between TopMetal1 and TopMetal2, and each of
VDD, VSS and VDD_SW is in one piece. The project's supply check finds a
same-net strap above each of the 392 bank supply straps and all taps in
place. Note that the rows of the channel between ``u_bank0`` and ``u_bank1``
lie under VDD_SW straps only. Their VDD comes from one more TopMetal1 stripe
of VDD under the VDD trunk, which joins the rails of every channel to the
trunk at the middle, since along the Metal1 rails from the columns alone the
drop reached 3.58% there. The sign-off's static IR drop is 0.63% at the top
and 0.05% in the bank.

6.6 Outline at RTL freeze
-------------------------

The outline below is fixed with the RTL freeze (section 11) and joins the
specification's limits. It follows from section 6.4 with the routed bank
and the regions of section 6.1, and it is the die of every top layout from
run ``top_place_4`` on.

====================  =====================================  ===============
Figure                Derivation                             Value
====================  =====================================  ===============
Bank outline          abstract, 53.6% used after placement   3,711.36 x
                                                             461.16 um
West column           request side                           180 um
East column           return buses, DR-7                     300 um
South band            APB, controllers, test pins            160 um
Channels              three, at most 40 um                   24 um
North margin          VDD_SW bar                             19.04 um
Die width             ``180 + 3,711.36 + 300``               4,191.36 um
Die height            ``W / 2``                              2,095.68 um
Die area              ``W x H``                              8,783,749 um2
====================  =====================================  ===============

The specification's limits hold the die area at most at that figure. The
gated bank of Release 1.3 (RTL f748cee) is smaller, 3,633.60 x 446.04 um,
and the outline follows it by the same derivation: 4,113.60 x 2,056.80 um
(8,460,852 um2), with the same columns, band and channels and a north
margin of 40.64 um.

6.7 Spare cells
---------------

Both levels carry clusters of spare cells in their base layers, so that a
late logic fix can be wired from them with new metal masks alone. Each
level's placement script creates them after its last global placement and
before repair, and legalization puts them on the rows about their places.
Every name starts with ``spare_`` and gives the region, the cluster and the
cell (``spare_datapath3_nand2_1_0``, ``spare_west1_tie_low``), so that an
ECO script finds them by pattern. The mix of one cluster is listed below.

===================  ======  ===========  ==================================
Cell                 Count   Area (um2)   Inputs tied
===================  ======  ===========  ==================================
``sg13g2_inv_2``     2       14.52        2
``sg13g2_nand2_1``   2       14.52        4
``sg13g2_nor2_1``    1       7.26         2
``sg13g2_mux2_1``    1       18.14        3
``sg13g2_xor2_1``    1       14.52        2
``sg13g2_buf_2``     1       9.07         1
``sg13g2_dfrbpq_1``  1       48.99        2 (``D`` low, ``RESET_B`` high)
``sg13g2_tiehi``,    2       14.52        none, they drive the 16 above
``sg13g2_tielo``
Cluster              11      141.52       16
===================  ======  ===========  ==================================

One tie pair ties every input of its cluster, with eight inputs on each tie
cell. Eight is the fanout limit of the kit's Liberty, which bounds a
cluster at 16 tied inputs and so sets the mix. The flop's ``CLK`` is on the
level's ``clk``.

The clusters of a region are spread along its longer side over the span of
the region's cells, with 5% of those cells left out at each end. The span
is cut into equal lengths, and each cluster stands at the median cell of
its length. In the bank only registers keep their module's name, so they
stand for its logic. The regions as built are listed below (runs
``spares_bank_1`` and ``spares_top_1``, commit b8ebee9).

=======  ==============  ===================================  ========  ===============================
Level    Region          Spanned by the cells of              Clusters  Places of the clusters
=======  ==============  ===================================  ========  ===============================
Bank     Scheduler rows  ``u_header_queue``, ``u_scheduler``  6         x = 899 to 2,096 um, about
                         (registers)                                    240 um apart
Bank     Datapath rows   ``u_datapath``, ``u_bist``           6         x = 2,304 to 3,015 um, 113 to
                         (registers)                                    173 um apart
Top      West column     ``u_skid``, ``u_decode_a``,          4         y = 723 to 1,719 um, 265 to
                         ``u_decode_b``, ``u_compare``,                 400 um apart
                         ``u_dispatch``
Top      East column     ``u_rob``                            7         y = 217 to 1,685 um, about
                                                                        245 um apart
Top      South band      ``u_apb``, ``u_regs``, ``u_bist``,   3         x = 1,859 to 2,523 um
                         ``u_power``, ``u_rst_core``,
                         ``u_rst_apb``
=======  ==============  ===================================  ========  ===============================

The places move with the outline and the logic. In the Release 1.3 top the
south band's clusters stand at x = 671, 1,764 and 2,152 um, and only the
last two lie within 1,000 um of the register file's error logs (section
6.7.1).

A level has about one cluster for 1,200 of its logic cells, with at least
three in a region and four in the west column for its length. Note that the
west column's units gather beside the two middle banks, so the dispatch
registers beside ``u_bank3``, below y = 620 um, lie up to 500 um from the
nearest cluster. A typical small fix, such as an inverted condition, a missing qualifier on an
enable, a changed select or one more pipeline register, takes one to five
gates and at most one flop, which one cluster holds. A fix of up to about
20 gates can draw on the neighbouring clusters of its region. The count and
area of each level are listed below.

=======  ========  ======  ====  ===========  ===============================
Level    Clusters  Spares  Ties  Area (um2)   Spares per synthesized cell
=======  ========  ======  ====  ===========  ===============================
Bank     12        108     24    1,698.28     0.73% of 14,849
Top      14        126     28    1,981.32     0.80% of 15,706
=======  ========  ======  ====  ===========  ===============================

Utilization is counted as in sign-off, as standard and antenna cells and
macros (at the top, the banks) over the core, fill left out. The figures
with and without spares are listed below. The run without spares
(``spares_base``) is a rebuild of the Release 1.0 record's commit 95abf32,
whose routed cell areas equal those of the release sign-off.

=======  ==========  ================  =============  ==================
Level    Stage       Without spares    With spares    Spares' own share
=======  ==========  ================  =============  ==================
Bank     Placement   53.67%            53.77%         0.10%
Bank     Routed      55.39%            55.43%         0.10%
Top      Placement   84.45%            84.49%         0.02%
Top      Routed      85.03%            85.04%         0.02%
=======  ==========  ================  =============  ==================

The routed figures differ by less than the spares' own share, because the
hold and timing repairs of two runs differ by about as much. At the top the
banks take 6.85 mm2 of the core, and the spares take 0.12% of the 1.63 mm2
that they leave free.

The spares stay out of the test, repair and power flows as listed below.

=================  ==========================================================
Concern            Treatment
=================  ==========================================================
Scan chains        The chains are stitched after the first global placement,
                   before the spares exist, and the spare flop has no scan
                   pins. The floorplan checks of both levels fail on any flop
                   without scan pins whose name is not ``spare_*``.
Repair             The combinational spares, the tie cells and the tie nets
                   are dont_touch. The spare flops are left free, because the
                   tree builder moves their clock pins onto leaf nets and
                   stops on a dont_touch flop (ODB-0370). With a constant
                   ``D`` and an open ``Q`` no path runs through them.
Clock tree         Each spare flop is a sink of ``clk``'s tree. Its constant
                   ``D`` is no timed endpoint, so the bank's sign-off times
                   22,933 endpoints with or without spares, and none is
                   unconstrained.
Power              Every input is constant, so the combinational spares and
                   ties count leakage alone. The spare flops' clock pins
                   toggle with ``clk``, the cost of keeping them sinks of the
                   tree. In the sign-off power runs they take 72.7 uW in
                   the bank (0.25% of 29.45 mW) and 85.1 uW at the top
                   (0.06% of 140.7 mW), and all spares of a level leak
                   about 20 nW.
=================  ==========================================================

The project's own checks and the sign-off treat the spares as listed below
(runs ``spares_bank_1`` and ``spares_top_1``).

=====================  ======================================================
Check                  With the spares
=====================  ======================================================
Floorplan checks       Every flop without scan pins must be a spare by name.
                       The bank has 12 such flops and the top 14, and each
                       broken case with a stray plain flop fails.
Stage gates            Unchanged. The spares leave no unconstrained endpoint,
                       and ``global_connect`` puts every spare on the supply.
Equivalence of the     The placed bank with its spares is proved equal to the
placed bank            RTL. The spare flops reach no output.
Netlist simulations    Unchanged. The chains follow the stitching report,
                       which has no spare. The spare flops are among the
                       always-on flops that the isolation run watches, and
                       they load their tied 0 at the first clock edge.
Sign-off               No entry. The structure check reads the open spare
                       outputs and tied inputs as neither unread inputs nor
                       constant outputs, and equiv proves the final netlists
                       with the spare flops in them. The spares moved the
                       top's worst setup slack from +0.288 to +0.095 ns, so
                       its record of figures was renewed (Spare-cell builds,
                       section 4).
=====================  ======================================================

An ECO clears dont_touch on a spare and on its tie net before it moves the
spare's inputs onto logic. A spare flop taken into use is outside the scan
chains and stays so, which the fix must accept or stitch itself.

6.7.1 Error-log fix of Release 1.4
----------------------------------

Release 1.4 changes the load of the four ``ECC_LOG`` registers (Kittiwake-MFE
Interface, section 6.1). It was planned as a metal-only change of the
Release 1.3 top on its spare cells, with the bank unchanged. In the Release
1.3 netlist each log bit is an AND-OR of its hold term and
``status_evt_valid[b]`` with its data, and a long tree of repeaters carries
``status_evt_valid[b]`` from the east column to the register file in the
south band. The tree also feeds the two gates that count the bank's
corrected and uncorrectable events. The fix of each bank needs the
two-input gates listed below.

==========================================  ===============================
Part of the fix                             Two-input spares
==========================================  ===============================
Held condition ``~ecc_log_q[32b+30]`` or    One where the log's hold gate
``clear``, from the clear decode at the     takes the inverted clear
hold gate                                   (``u_bank1``), two elsewhere
Gate in the lowest tree net that feeds      One
every log bit
Own gated term for log bit 29, whose data   One
gate also counts corrected events
==========================================  ===============================

The four banks need 15 such gates. A spare must stand within about
1,000 um of the register file, since a longer wire exceeds the 0.3 pF that
the kit's Liberty allows the single-strength spares and the log's flops to
drive (0.29 fF/um on the Release 1.3 routes at the slow corner). Only the
clusters ``spare_south1`` and ``spare_south2`` lie within that distance,
with 8 two-input gates, and ``spare_south0`` stands 1,338 um away
(``scripts/log_cone.py`` on the Release 1.3 netlist and DEF). The spares in
reach therefore cannot carry the rule, and Release 1.4 is an all-layer
revision of the top from the changed RTL. It keeps the Release 1.3 ports,
pins, pin order and outline, which sign-off's frozen check holds against
the Release 1.3 top rebuilt from the committed flow.

For the next base the south band's spares are revised as listed below,
to give a fix of this size room beside the register file.

=====================  ======================  ================================
Item                   Release 1.3 base        Next base
=====================  ======================  ================================
South-band clusters    3, over the span of     6, over the span of
                       the band's cells        ``u_regs`` alone
Cluster mix            As listed above         ``sg13g2_xor2_1`` replaced by a
                                               third ``sg13g2_nand2_1``, still
                                               16 tied inputs
Two-input gates in     8                       30
1,000 um of the
register file
=====================  ======================  ================================

6.8 Metal fill and density
--------------------------

Both levels are filled after the final GDS is streamed, and the fill lies
in each level's own top cell on the kit's fill datatype (22). The rows are
filled with decap cells ahead of plain fill cells (``decap_8``, ``decap_4``,
then ``fill_2`` and ``fill_1``), which raises the bank's active area from
33.3% to 37.2% before any fill. The GDS fill then runs in two passes.

1. The kit's fill generator, run from the kit unchanged, fills every layer
   with a density rule: Activ and GatPoly, Metal1 to Metal5 and TopMetal1
   and TopMetal2. It fills only inside a seal ring and runs flat, so the
   stage clips the design into tiles of at most 400 um with 10 um of
   context and gives each a temporary ring whose opening stops 1.6 um
   short of the tile's edge. Fill of neighbouring tiles thus keeps 3.2 um
   apart, more than the widest fill spacing (3 um on the top metals).
2. A second pass fills what the generator left on Activ and Metal1 to
   Metal5, and in the bank on TopMetal2, at the rules' spacings: at least 0.43 um
   to metal and 0.42 um between fill on the lower metals, 3 um on the top
   metals. It uses squares of 1 to 4 um and bars along each layer's routing
   direction, all on the kit's 5 nm grid, and replaces the generator's
   Metal2, Metal3 and (in the bank) TopMetal2 fill.

The generator keeps 1.5 to 2 um from metal and places one fixed grid of
shapes, which left the routed bank under the kit's global minimum of 35%
on Activ (34.0%) and on every metal from Metal1 to Metal5 (24.3 to 28.6%),
and its 5 um columns on an 8.05 um grid fit only two between the top's
TopMetal2 straps over the bank (14.8% against 25%). The second pass closes
these.

Fill keeps off the following areas.

======================  =====================================================
Area                    Layers left unfilled
======================  =====================================================
Any cell                Activ and GatPoly, so that no device layer lies over
                        a cell
The SRAMs               Metal1 to Metal4, which their abstracts block
A 3 um band inside      Every layer, so that the level above keeps its
each outline            spacing to the fill
The top's straps over   TopMetal2 in the bank keeps 3 um from the top's 10 um
the bank                straps above each bank strap (37.8 um apart from
                        9.56 um) and from the VDD trunk at 1,918.46 um, which
                        the top's floorplan places there
The banks, at the top   Every layer. Each bank's own fill covers its area,
                        TopMetal2 between the top's straps included
======================  =====================================================

The kit's density rules run in both levels' sign-off (``decks.density``).
Their limits are a global density of 35 to 55% on Activ, at least 15% on
GatPoly, 35 to 60% on Metal1 to Metal5 and 25 to 70% on the top metals,
and in every 800 um window (stepping 400 um) 25 to 65% on Activ and 25 to
75% on Metal1 to Metal5. The table gives each layer's figures in percent on
the Release 1.2 layouts (``make density-windows`` in the release run of
af12e3f, windows on 100 um tiles). The kit's rules judge
windows on Activ and Metal1 to Metal5 only.

==========  ======================  =====================  ====================
Layer       Limit, global (window)  Bank: global, window   Top: global, window
                                    lowest to highest      lowest to highest
==========  ======================  =====================  ====================
Activ       35 to 55 (25 to 65) %   38.3, 37.2 to 39.7     38.3, 35.9 to 40.1
GatPoly     at least 15 %           25.3, 21.1 to 30.5     25.4, 20.2 to 32.3
Metal1      35 to 60 (25 to 75) %   40.0, 38.9 to 41.5     40.5, 38.6 to 42.6
Metal2      35 to 60 (25 to 75) %   42.7, 35.6 to 58.0     44.8, 36.3 to 60.2
Metal3      35 to 60 (25 to 75) %   40.0, 34.6 to 48.7     42.8, 34.7 to 53.5
Metal4      35 to 60 (25 to 75) %   39.5, 32.3 to 43.2     38.4, 25.9 to 43.1
Metal5      35 to 60 (25 to 75) %   41.8, 36.3 to 47.2     40.6, 28.0 to 48.2
TopMetal1   25 to 70 %              29.0, 24.2 to 30.7     30.2, 24.6 to 33.7
TopMetal2   25 to 70 %              32.0, 25.5 to 35.0     54.8, 42.9 to 61.1
==========  ======================  =====================  ====================

The chip's fill must keep out of the block's outline. The block's abstract
obstructs Metal1 to TopMetal2 over the whole outline, and the hand-off
check fails if a filled layer is left open there. The bank's abstract does
not obstruct TopMetal2, since the top's straps run over it; the top's DRC
and LVS check the straps against the bank's TopMetal2 fill.

7. Port budgets
===============

The top's ports are timed by interface. The external delay of each
interface and the time left inside the block are listed below. The time left
is the period less the external delay and the setup uncertainty. Every input
is driven by ``sg13g2_buf_4``, and every output drives 20 fF.

==========  =====  ==============  ===============  ===========  =============
Prefix      Edge   Clock           External delay   Left inside  Modes
==========  =====  ==============  ===============  ===========  =============
``req_``    West   ``clk``         3.9 ns           4.54 ns      func,
                                                                 func_sw_off,
                                                                 bist
``rsp_``    East   ``clk``         4.35 ns          4.09 ns      as ``req_``
``saf_``    South  ``clk``         4.35 ns (out)    4.09 ns      as ``req_``
``pwr_``    South  ``clk``         4.35 ns          4.09 ns      as ``req_``
``apb_``    South  ``apb_pclk``    12 ns            12.74 ns     as ``req_``
``scan_``   South  ``clk``         12 ns            27.74 ns     scan_shift
==========  =====  ==============  ===============  ===========  =============

Paths from the asynchronous resets and across the APB handshake are bounded
by the specification's maximum delay of 8.695 ns. The bank's ports are
given in Kittiwake-MFE Interface, section 11. Every bank input comes from a
flop beside the bank's pins and every bank output is a flop, so the paths
between the levels carry only wire, repeaters and the clamps.

8. Budgets
==========

8.1 Latency
-----------

The idle read latency is 9 cycles against the limit of 11 (section 2.1), and
the testbench measures 9 (run ``stream``, RTL 0952b4f). Each repeater
register that the layout needs on a west-to-east path adds one cycle, and at
most two can be added within the limit.

8.2 Response slots
------------------

Up to 16 response beats can be outstanding, one for each ROB entry. The skid
buffer counts the beats held and accepts the first beat of a request only
while at most 12 are held, so that a four-beat read always finds room
(Kittiwake-MFE Interface, section 3.4). A slot is held from the edge that
accepts its request to the edge at which its response beat is taken, and it
counts as free from that edge on. The count is kept in the west column, and
``rsp_ready`` selects between the two next values prepared for it.

At one request beat a cycle, the slots held after an edge are those of the
requests whose beats have not yet been taken. A read of ``n`` beats takes
``n`` slots and ``n`` cycles of the response port, and the slots held then
equal the number of cycles from acceptance to its first beat being taken. A
write of ``n`` beats takes one slot and ``n`` cycles of the request port, so
at most ``13 n - 1`` cycles of hold keep it at one beat a cycle. The allowed
hold of each kind of request follows, and the hold on idle banks is listed
below against it.

==============================  =====  =========  =======  ========
Request                         Slots  Allowed    Derived  Measured
                                       (edge)     (edge)   (edge)
==============================  =====  =========  =======  ========
Single-beat read                1      12         9        9
Read burst of 2 beats           2      13         10       10
Read burst of 3 beats           3      14         11       11
Read burst of 4 beats           4      15         12       12
Single-beat full write          1      12         12       12
Single-beat RMW write           1      12         12       12
Full-write burst of 4 beats     1      51         15       16
Partial-write burst of 4 beats  1      51         17       18
Write burst of 4, two banks     1      51         15       15
Partial-write burst of 4, one   1      51         17       17
beat and three
==============================  =====  =========  =======  ========

Each figure is the edge, counted from the acceptance of the first request
beat, at which the last response beat of the request is taken. The derived
figures follow from sections 2.1 and 2.2, with a response beat taken 6
cycles after the slot that produced it. The measured figures come from
requests sent alone to idle banks in the simulator on the RTL of 0952b4f. The
first four-beat full-write burst of run ``workload`` shows the same 16 edges.
A four-beat write piece in one bank thus takes one cycle more than derived,
whether its beats are full or partial, while pieces of up to three beats
take the derived figure. Every kind stays within its allowance.

A read burst is one piece or two, and its beats take consecutive slots
either way. Two pieces in two banks proceed in parallel, and the later piece
waits in the ROB. A partial-write burst of four beats in one bank takes its
slots in the order read 0, read 1, write 0, write 1, read 2, read 3, write 2,
write 3. Idle cycles between write beats lengthen the hold and the port time
alike.

A same-granule access in the slot after an RMW takes the forwarded granule
and waits for nothing (section 2.3), so it keeps the figure of its kind.
Byte stores to one granule of one bank cannot arrive once a cycle, because
that bank serves one every two cycles. The slots then fill and the request
port runs at the bank's rate, so the bank and not the ROB sets the
throughput.

Single-beat writes are held for exactly the 12 cycles allowed. A repeater
stage on the path from a bank to the ROB would add one cycle to them and
limit a stream of single-beat writes to 12 beats in 13 cycles. Reads keep 3
cycles of margin. The two spare stages of section 8.1 are therefore spare
for the latency of reads, not for the throughput of single-beat writes.

8.3 Write buffer
----------------

A header entry holds one piece, and a piece covers at most 32 bytes, which
is four beats. A header leaves the queue only after the last write buffer
read of its piece (section 2.2). The write buffer therefore never holds beats
of more than ``HDR_DEPTH`` pieces, and its 256 beats suffice whenever
``256 >= 4 x HDR_DEPTH``, that is, for ``HDR_DEPTH`` up to 64. The header
credits alone then bound the buffer, which needs no credit of its own.

8.4 Header queue and cells
--------------------------

``HDR_DEPTH`` moves the size of the bank more than any other parameter. The
plan put it at 48, and the trial synthesis sets it within 32 to 64 as the
depth that brings the bank nearest to 15,000 cells. The trial synthesis of
the bank at the slow corner (RTL eac3045) gave the figures below. Cells
include the five macros and the four clock gates, and no scan, clock tree or
repair.

===========  ======  =========  ==========  ==================
HDR_DEPTH    Cells   Registers  Area (um2)  Run
===========  ======  =========  ==========  ==================
32           11,193  2,478      773,577     ``bank_depth_32``
48           14,813  3,281      838,682     ``bank_depth_48``
64           18,381  4,081      900,002     ``bank_depth_64``
===========  ======  =========  ==========  ==================

Each entry costs about 224 cells and 50 registers. Depth 48 comes nearest to
15,000 cells (187 under it), so ``HDR_DEPTH`` is 48. The head read through
one compare for each entry (RTL 0a91f1a) brings the bank to 14,854 cells
(``bank_equivalence_2``).

The top was estimated at 12,500 cells. Its synthesis with the bank as a
hardened block (run ``top_synthesis_2``, RTL 950c940) gives 15,694 cells
besides the four banks, with 2,622 registers. The block then holds about
75,100 cells before scan and repair, against 72,500 planned.

In Release 1.3 the clock gates took the queue entries' hold multiplexers
away, and the bank synthesizes to 9,167 cells (sign-off's count, 53 clock
gates and 3,281 registers among them) against 14,849 in Release 1.2 and the
estimate of 15,000, with the depth at 48 as planned. Placed and repaired,
the bank holds 15,792 cells against 21,176. The top's RTL is that of
Release 1.2, and it synthesizes to 15,680 cells against the estimate of
12,500.

8.5 Static IR drop
------------------

The specification allows 2% static drop on each rail at 1.25 times the
power of the sustained RMW workload. Static drop is the product of currents
and fixed resistances, so it is linear in current and thus in power. Each
level is held to 0.8% of the supply at the workload's power. The drops of
the two levels add, to 1.6%, and at 1.25 times the power the total is
1.25 x 1.6% = 2.0%. The drops add only if every bank is fed as its own
analysis assumes, along the whole length of its supply straps, which the
top's straps above every bank supply strap provide (section 6.5).

8.6 Retirement loop
-------------------

``rsp_ready`` arrives 4.35 ns after the edge, which leaves about 4.0 ns of
the period. It drives the increment of the head pointer and the enable of the
output register, and in the west column it selects the next slot count and
``req_ready`` (section 8.2). The readiness and data of the next head, and
both next values of the slot count, are prepared a cycle ahead, so the loop
of ready check, advance, 16-way select and handshake closes in one cycle.

8.7 Supply-grid current density
-------------------------------

Every wire piece, via cut and tap of both levels' grids is held to the DC
current density of the technology LEF (``DCCURRENTDENSITY AVERAGE``) at 1.25
times the power of the sustained RMW workload. Each instance takes its row
of the sign-off command's power table, and each bank at the top the total of
its own level's table. Each supply net is fed where the sign-off IR run
feeds it, the bank at its TopMetal1 supply pins and the top at its TopMetal2
taps, and every layer has the technology LEF's resistance, as in that run.
The LEF gives one value a layer, with no width table and no temperature. The
kit's SG13G2 Process Specification (section 2.15, Maximum Current Densities)
gives the same values per um of width and per via, for 11 years at 105 C, so
a wire's limit is the density times its drawn width and a via's limit is per
cut. Note that the slow corner's 125 C lies above that temperature, and no
derating is applied. The taps of each net deliver its power at 1.2 V to
within 0.01%.

The worst piece of each layer over all nets is listed below, with the limit
of that piece (``make current-density`` on the Release 1.1 layouts, reports
in ``build/current_density/<level>/report.txt``). A cut's current is its
share of the via group that the grid solver runs as one resistor. No piece
is over its limit.

=======  ====================  ======  ============  ======  ===========================================
Level    Layer                 Share   Current       Limit   Net and place (um)
=======  ====================  ======  ============  ======  ===========================================
Bank     Metal1                3.7%    0.016 mA      0.44    VSS rail of 0.44 um at (2773.96, 234.36)
Bank     Via1 to Via4          2.6%    0.010 mA      0.4     VSS stack of 5 cuts to TopMetal1 at
                                       a cut                 (2509.36, 196.56)
Bank     Metal4 (SRAM pins)    0.1%    0.007 mA      5.62    VDD pin of 2.81 um at (3206.57, 308.38)
Bank     Metal5                0.6%    0.024 mA      4.0     VDD strap of 2.0 um at (1639.89, 278.38)
Bank     TopVia1               1.9%    0.026 mA      1.4     VSS stack at (2509.36, 196.56)
                                       a cut
Bank     TopMetal1             0.0%    0             33.0    Supply pins, fed along their whole length
Top      Metal1                36.1%   0.159 mA      0.44    VSS rail of 0.44 um at (3860.06, 1610.28)
Top      Via1 to Via4          14.8%   0.059 mA      0.4     VSS stack of 5 cuts under the middle strap
                                       a cut                 at (2083.46, 1602.72)
Top      TopVia1               10.5%   0.148 mA      1.4     Same stack
                                       a cut
Top      TopMetal1             8.7%    30.6 mA       352.5   VSS south bar of 23.5 um at
                                                             (2046.27, 38.25)
Top      TopMetal1 (bank       2.5%    0.82 mA       33.0    VDD_SW bank strap under the top strap at
         pins)                                               (534.76, 2022.55)
Top      TopVia2               14.8%   1.48 mA       10.0    Middle VSS strap onto the VSS south bar
                                       a cut                 at (2083.09, 41.19)
Top      TopMetal2             39.5%   63.2 mA       160.0   Middle VSS strap of 10 um above its south
                                                             tap, at (2084.56, 15.71)
Top      TopMetal2 tap         39.5%   63.2 mA       160.0   Middle south VSS tap, 10 um wide
=======  ====================  ======  ============  ======  ===========================================

Limits are in mA, per cut for vias. The south taps of VDD and VSS carry most
of the current, because every VDD and VSS strap over the banks starts at a
south bar, and only the column straps and the middle ones reach the north
edge. The four VDD_SW taps carry 12.4 to 17.5 mA each (at most 10.9% of
their limit), and the north bar that joins them at most 12.4 mA (5.2% of its
15 um). The grid therefore needs no change for current density.

On the Release 1.2 layouts, whose rows hold decap cells and whose top was
built again, the same check passes at both levels (``make current-density``
in the release runs of af12e3f and of c08d4c7, with the same figures).
The top's worst pieces are the middle
south VSS tap and strap on TopMetal2 at 40.2% (64.25 mA), a VDD rail on
Metal1 at 36.9% (at (2111.81, 1606.50)), the VSS stack under the middle
strap at 15.9% a cut, TopVia2 at 15.0%, TopVia1 at 11.4%, the VSS south
bar on TopMetal1 at 8.8% and the VDD_SW taps at most 10.9%. Every layer of the bank stays under 4%. The clock
trunk's RMS current was not analysed, since the flow's tools give no RMS
current of a signal wire.

8.8 Metal fill and timing
-------------------------

Release 1.2 adds metal fill to the final GDS of both levels. Sign-off
extracts the database, which holds no fill, so the fill's capacitance is
covered by margin. The fill keeps at least 0.42 um from drawn metal on
Metal1 to Metal5, twice the 0.21 um minimum spacing of Metal2 to Metal5,
and 3 um on the top metals. ``make fill-timing`` adds the fill of a filled
GDS to a copy of the level's database as grounded metal, which bounds the
load of floating fill on each net. It extracts both copies as sign-off and
the crosstalk bound extract them, and times every mode at the slow and fast
corners.

On a sample of the bank's fill (run ``fill_1``, ``build/fill_timing/fill_1``)
the fill adds 25.6 pF (9.9%) to the bank's 259.7 pF of wire capacitance, and
at most 70.4 fF (101%) to one net. The worst slacks of ``func`` and ``bist``
without and with the fill are listed below. ``scan_shift`` keeps over 24.9
ns of setup and the same hold.

===================================  ==================  ==================
Reading                              Setup, slow (ns)    Hold, fast (ns)
===================================  ==================  ==================
Sign-off (couplings grounded once)   +0.632 / +0.583     +0.128 / +0.127
Crosstalk bound                      +0.070 / +0.021     +0.088 / +0.106
===================================  ==================  ==================

The fill takes 0.048 ns of the bank's setup margin at the slow corner and
0.001 ns of its hold margin at the fast one. The crosstalk bound already
counts every coupling once more, 159.5 pF over the bank, which is six times
what the fill adds. On the ten worst paths the fill adds at most 29% of the
bound's extra capacitance, and the bound still holds with the fill. The
bound does not cover a long wire without neighbours, whose capacitance the
fill can double. The largest such delay increase, +0.533 ns to the output
``evt_row[7]``, leaves 2.41 ns of slack. The top has not been timed with
fill.

8.9 Workload power
------------------

The specification's limits set goals on the power of the sustained
read-modify-write workload at the typical corner, as the sign-off command's
power check measures it from a simulation of the workload: at most 22.0 mW
for a bank and 110.0 mW for the block, where each bank counts with the power
of its own run. The figures of Release 1.2 and of the Release 1.3 working
checkout are listed below by kind of cell (run record Release 1.3, section
6, where the table by unit and the macros' enable shares stand too).

=========================  ===========  ===========  ===========  ===========
Kind                       Bank 1.2     Bank 1.3     Block 1.2    Block 1.3
                           (mW)         (mW)         (mW)         (mW)
=========================  ===========  ===========  ===========  ===========
Registers                  15.37        4.17         13.03        13.04
Clock tree                 5.39         2.25         10.16        9.78
Clock gates                0.02         0.11         0            0
Logic and repeaters        2.82         2.91         3.93         4.04
Macros (banks in the       5.85         5.86         117.95       61.31
block)
Total                      29.49        15.33        145.11       88.21
=========================  ===========  ===========  ===========  ===========

The header queue's gates (section 4.5) take the bank from 29.49 to 15.33 mW,
and with it the block from 145.11 to 88.21 mW. The static drop of section
8.5 and the current density of section 8.7 are judged at 1.25 times these
figures.

9. Scan
=======

Scan is full scan with chains of at most 800 flops, and no chain crosses a
clock domain or a power domain. Chains are planned at 700 flops or fewer, so
that the header queue depth and repeater registers can still move them.
Since the four banks are identical, their chains share scan inputs as a scan
tree (Reducing Scan Shifts Using Configurations of Compatible and Folding
Scan Trees, Section 2). Every bank chain receives the same pattern, and each
is observed at a scan output of its own. The counts are derived below with
the plan's estimates. The chains as built, with their lengths and the shift
cycles of one load, are listed in Kittiwake-MFE Integration Notes, section
7.

=================  =====================================  ==============
Figure             Formula                                Plan estimate
=================  =====================================  ==============
Bank flops         ``F_bank``                             3,300 to 4,200
Bank chains        ``C_bank = ceil(F_bank / 700)``        6
Top core flops     ``F_top``                              2,300 to 2,700
Top core chains    ``C_top = ceil(F_top / 700)``          4
APB chains         1                                      1
Scan inputs        ``C_bank + C_top + 1``                 11
Scan outputs       ``4 C_bank + C_top + 1``               29
Shift cycles of    longest chain, at most 800             800
one load
=================  =====================================  ==============

Every chain of the switched banks lies in ``PD_SW`` and every core chain of
the top in ``PD_AON``. The APB chain is the only chain on ``apb_pclk``. The
scan shift simulation of the placed netlists (commit 0cf1a73) shifts a
pattern through all 29 chains.

The scan ports of each chain are listed below. Bank chain ``k`` of every
bank shares ``scan_in[k]`` with the other three banks and leaves on an
output of its own.

=========================  ====================  ========================
Chain                      Scan input            Scan output
=========================  ====================  ========================
Chain ``k`` of bank ``b``  ``scan_in[k]``,       ``scan_out[6b + k]``
                           ``k`` = 0 to 5
Top core chain ``j``       ``scan_in[6 + j]``,   ``scan_out[24 + j]``
                           ``j`` = 0 to 3
Top APB chain              ``scan_in[10]``       ``scan_out[28]``
=========================  ====================  ========================

10. Measured and estimated figures
==================================

The figures on which this document was built are collected below with their
present state. A figure marked as an estimate rests on the bank's abstract or
on typical data, or has not been measured yet.

=====================  ==========================  ==============================  ===========
Figure                 Plan estimate               Now (run, RTL)                  Section
=====================  ==========================  ==============================  ===========
Cells a bank           15,000                      9,167 synthesized (sign-off     8.4
                                                   of the Release 1.3 working
                                                   checkout, f748cee)
Cells at the top       12,500                      15,680 synthesized (same run)   8.4
``HDR_DEPTH``          48                          48                              8.4
Bank core              1.87 mm2, 3,880 x 482 um    1.620 mm2, 3,631.68 x 446.04    6.4
                                                   um, 56.3% used (same run)
Outline                4,360 x 2,180 um, 9.5 mm2   4,113.60 x 2,056.80 um,         6.4
                                                   8.46 mm2 (same run)
Channels               30 um                       24 um                           6.1
Scan chains            6 a bank, 4 core and 1 APB  Kittiwake-MFE Integration       9
                       at the top                  Notes, section 7
Scan ports             11 inputs, 29 outputs       11 inputs, 29 outputs           9
Idle read latency      9 cycles                    9 (run ``stream``, 0952b4f)     2.1
Hold repair            about 500 delay cells a     1,007 cells in the routed bank  3
                       bank                        (Release 1.3 working checkout,
                                                   ``make hold-cells``), over the
                                                   budget of DR-16
Static IR drop         0.8% a level                bank 0.08%, top 0.57%           8.5
                                                   (sign-off of the Release 1.3
                                                   working checkout)
Workload power         none                        15.33 mW a bank, 88.21 mW the   8.9
                                                   block (same run); goals 22.0
                                                   and 110.0 mW
Current density        at most the technology      39.5% of the limit, middle      8.7
                       LEF's                       south VSS strap at the top
                                                   (``current-density``, Release
                                                   1.1 layouts)
Metal fill, bank       none                        setup -0.048 ns, hold -0.001    8.8
                                                   ns on sign-off's reading
                                                   (``fill_1``, sample fill)
=====================  ==========================  ==============================  ===========

11. RTL freeze
==============

The RTL of both levels is frozen at commit 0ba6643 for Release 1.4, the last
change to ``rtl/``. It differs from the Release 1.3 freeze (f748cee) in the
register file alone, whose error logs hold an uncorrectable or
address-error entry until it is cleared (Kittiwake-MFE Interface, section
6.1), for review finding DR-17. The Release 1.3 freeze differs from that of
Releases 1.0 to 1.2 (204f1f2) in the bank's header queue alone, whose
entries and strobe assembly are clock-gated (section 4.5), for the power
report of Release 1.2.
Routing, sign-off and the project's own checks on the final netlists were
run on that RTL. From the freeze on, an RTL change needs a
reason from a report, a review or a failing test, and a record in the run
records. CI runs the coverage check with the function checks from the
freeze on, and the outline of section 6.6 joins the limits.
