.. ==========================================================================
.. integration.rst
.. Supplies, sequencing, software duties and hand-off views
.. ==========================================================================

================================
Kittiwake-MFE Integration Notes
================================

1. Block
========

Kittiwake-MFE (``kittiwake_mfe``) is a hard block with the request channel
on its west edge, the response channel on its east edge, and APB, safety,
power, clock, reset and scan ports on its south edge. It contains four
instances of the hardened bank ``mfe_bank``. Two of them (``u_bank0`` and
``u_bank1``, the flash cache) run from the switched supply VDD_SW, and the
rest of the block runs from VDD. Ports, registers and behaviour are given in
Kittiwake-MFE Interface, and the implementation and budgets in Kittiwake-MFE
Specification.

2. Supplies and taps
====================

The block is fed at TopMetal2 taps, listed below. The ground is shared by
both domains and joined in metal inside the block.

=========  =====  ============================================================
Net        Taps   Place
=========  =====  ============================================================
VDD        6      The four corners and the middle of the north and south
                  edges
VSS        6      The four corners and the middle of the north and south
                  edges
VDD_SW     4      North edge, at 1/8, 3/8, 5/8 and 7/8 of the width
=========  =====  ============================================================

The chip top must bring VDD_SW to the north edge, where a bar inside the
block joins the four taps. The block routes signals up to TopMetal1 and
uses TopMetal2 for its rails, so chip wiring must pass around it. The
static drop inside the block is held to 0.8% of the supply on each rail at
the workload's power, which leaves the chip grid its own share of the
specification's limit.

The UPF of the block has the domains ``PD_AON`` (VDD) and ``PD_SW``
(VDD_SW). The isolation clamps are ordinary AND gates inside the always-on
top and clamp every output of the switched banks low. The UPF names each of
these gates in the isolation strategy of its group, so the chip's
power-aware tools find the isolation in place and insert none (section 8).
The chip needs no isolation cells or level shifters of its own at the
block's ports, because every port is on VDD.

3. Clocks and resets
====================

The block needs the clocks and resets listed below.

=================  ===========================================================
Port               Requirement
=================  ===========================================================
``clk``            115 MHz (8.695 ns) in operation and BIST, 25 MHz in scan
                   shift. One clock for the whole block, banks included
``apb_pclk``       40 MHz, asynchronous to ``clk``, 25 MHz in scan shift
``rst_n``          Active low. May be asserted at any time without a clock,
                   and released asynchronously, because the block
                   synchronizes the release with two flops. ``clk`` must run
                   for the release to take effect
``apb_presetn``    As ``rst_n``, in the ``apb_pclk`` domain
=================  ===========================================================

The two resets are independent, and either may be asserted alone. A core
reset keeps the memory contents. While the core domain is in reset, APB
transfers wait with ``apb_pready`` low. The port budgets are given in
Kittiwake-MFE Specification, section 7. Inputs should come from flops near
the block's edge, because the request channel's budget allows only 3.9 ns
outside the block.

The clock trees of the hand-off layout at the slow corner are listed below,
as sign-off's clock check measured them on the top of Release 1.5 (run
record Release 1.5, section 6); the skew among all registers was read with
OpenSTA on sign-off's database and parasitics. The top is timed with the
bank's views, so these are estimates of that kind. The targets and their
derivation are given in Kittiwake-MFE Specification, section 4.4.

======================================  =====================================
Figure                                  Value
======================================  =====================================
``clk`` insertion delay, from the pin   2.71 ns
to the mean arrival at the port
registers
Port registers from that mean           184 ps
Skew among all registers on ``clk``     316 ps
``apb_pclk`` insertion delay, to the    0.60 ns
mean arrival at the port registers
======================================  =====================================

The block's Liberty carries the insertion delay as ``max_clock_tree_path``
and ``min_clock_tree_path`` on ``clk``. The port budgets count from the
clock at the block's port registers, so the chip's clock tree must treat
the ``clk`` pin as a sink with that insertion delay, and deliver the clock
to the chip's own flops on the request, response and control paths that
much later than it reaches the pin. A clock tree builder that reads the
Liberty's clock tree paths does this by itself. The same rule covers the
APB flops with the insertion delay of ``apb_pclk``.

``pwr_sw_off_req`` and ``pwr_sw_good`` are synchronous to ``clk``. A
regulator's power-good signal must therefore be synchronized to ``clk`` at
the chip level before it reaches ``pwr_sw_good``.

4. Power sequence
=================

The board regulator switches VDD_SW. The chip's power manager drives
``pwr_sw_off_req`` and passes the regulator's power-good signal to
``pwr_sw_good``. The planned off sequence is listed below.

====  ========================================================================
Step  Action
====  ========================================================================
1     Raise ``pwr_sw_off_req`` and keep it high while VDD_SW is off. A
      flash-cache request gets DECERR when ``pwr_sw_off_req`` is sampled
      high with the request's first beat, and requests accepted before
      are completed.
2     Wait until ``pwr_sw_off_ack`` is high. The switched banks are then
      isolated and in reset.
3     Cut VDD_SW. ``pwr_sw_good`` may fall at any time from here on.
====  ========================================================================

The on sequence is listed below.

====  ========================================================================
Step  Action
====  ========================================================================
1     With ``pwr_sw_off_req`` still high, restore VDD_SW and raise
      ``pwr_sw_good`` once the supply is within its limits.
2     Lower ``pwr_sw_off_req``. The block holds the switched banks in reset
      for 16 cycles and releases the isolation 4 cycles later.
3     Wait until ``pwr_sw_off_ack`` is low. The flash-cache window is then
      open.
4     Run BIST on ``u_bank0`` and ``u_bank1`` and refill the flash cache
      (section 5).
====  ========================================================================

VDD_SW must never be cut while ``pwr_sw_off_ack`` is low. If
``pwr_sw_good`` falls while the switched banks are not isolated, which
includes the drain of step 1, the block takes it as a supply loss. It
isolates the switched banks at once, raises ``saf_power_loss``, and completes every flash-cache response that it owed
with DECERR, while RAM traffic goes on in order. The flash-cache window then
stays closed, even after VDD_SW returns, until software has cleared the loss
flag.

5. Software duties
==================

The block leaves several steps to software, because after power-up, BIST or
a supply loss the memories do not hold the code words of written data. They
are listed below.

=======================  =====================================================
Event                    Software must
=======================  =====================================================
After ``rst_n``          Write ``HASH_FLASH`` and ``HASH_RAM`` before the
                         first access to their channel. A hash write is
                         refused while its channel holds traffic, and data
                         written under another mask reads as
                         UNCORRECTABLE. Treat the flash cache as empty and
                         refill it with full lines. The loss flag does not
                         survive ``rst_n``, so a loss before the reset
                         leaves no trace in the block.
After power-up           Optionally run BIST, then write every granule of the
                         RAM window with full 32-bit writes (all four strobes
                         of each granule set) before any read or partial
                         write of it.
After BIST               Check ``BIST_STATUS`` and ``BIST_FAIL``. Write every
                         granule of a RAM bank that ran BIST with full 32-bit
                         writes, and refill the flash cache with full lines
                         (every strobe set).
After VDD_SW returns     Run BIST on ``u_bank0`` and ``u_bank1``
                         (``BIST_CTRL`` bits 0 and 1), check that both passed
                         and refill the flash cache with full lines.
After a supply loss      Wait until VDD_SW has returned and the on sequence
                         has ended (``PWR_STATUS``). Run BIST on ``u_bank0``
                         and ``u_bank1``, check that both passed, clear the
                         loss flag with a 1 to ``PWR_CTRL`` bit 0, and refill
                         the flash cache with full lines. The clear is
                         refused before both banks have passed.
=======================  =====================================================

A hash write or a BIST start can be refused for one cycle after its channel
has emptied, because the channel's busy status is registered (RTL a4706b5).
Software should read ``apb_pslverr`` and repeat a refused write.

A partial write to a granule that holds no code word returns UNCORRECTABLE
and leaves the granule unwritten. This is why the first write of every
granule after one of these events must be a full one.

From Release 1.4 an uncorrectable or address-error event stays in its
bank's ``ECC_LOG`` until software clears it, and later events of the bank
only count (Kittiwake-MFE Interface, section 6.1). The error handler
should work as listed below.

=======================  =====================================================
Step                     Software must
=======================  =====================================================
On a safety pulse or     Read ``SAFETY`` and ``ECC_COUNT``, then the
an interrupt from it     ``ECC_LOG`` of each bank. A log with kind 10 or 11
                         gives the row, macro and half of the first
                         uncorrectable or address error since its last
                         clear. A log with kind 01 gives the last corrected
                         event.
After acting on a log    Clear the log with a write of any value, but only a
                         log that was read with bit 30 set (kind 10 or 11).
                         Leave a log that held a corrected event or nothing,
                         because an uncorrectable event may have replaced it
                         since the read and a clear would wipe it. Clear the
                         ``SAFETY`` bits with a write of ones. Read
                         ``ECC_COUNT`` again and, if it grew, read the logs
                         once more.
=======================  =====================================================

A Release 1.3 handler that read a log after every pulse keeps working, but
it may now find the first uncorrectable event where it found the last
corrected one. Nothing else in the register map changed.

6. Safety outputs
=================

The ``saf_`` outputs are driven by flops in the ``clk`` domain and pulse for
one cycle for each event, except ``saf_power_loss``, which follows the loss
flag. The chip's safety monitor must sample them with ``clk``. Their meaning
is given in Kittiwake-MFE Interface, sections 2.4 and 6.

7. Scan
=======

The block has full scan with chains of at most 800 flops, each within one
clock domain and one power domain. The four banks are identical, so their
chains share scan inputs as a scan tree (Reducing Scan Shifts Using
Configurations of Compatible and Folding Scan Trees, Section 2). Each bank
chain is observed at its own output. The connection of the hand-off layout
is listed below, with the length of every chain as the placement stitched
it and the shift cycles of one load.

=====================  =================================================  ============
Ports                  Chains                                             Flops
=====================  =================================================  ============
``scan_in[5:0]``       Chains 0 to 5 of every bank, shared by the four    546, then
                       banks                                              547 x 5
``scan_in[9:6]``       Core chains 0 to 3 of the top                      636, 637,
                                                                          636, 637
``scan_in[10]``        APB chain of the top                               84
``scan_out[23:0]``     Chain ``c`` of ``u_bank<b>`` at bit ``6b + c``
``scan_out[27:24]``    Core chains 0 to 3 of the top
``scan_out[28]``       APB chain of the top
All chains             One load, in shift cycles (the longest chain)      637
=====================  =================================================  ============

Test patterns must load the same values into the four banks' chains, since
they share inputs, and each bank's responses are compared at its own
outputs. Shift runs at 25 MHz with ``scan_mode`` and ``scan_en`` high. The
scan shift simulation of the placed netlists passes through all 29 chains
(netlist simulation record, 0003d61).

The test-mode rules are listed below.

=====================  ======================================================
Signal                 Rule
=====================  ======================================================
``scan_mode``          1 for the whole test. It forces the isolation off and
                       bypasses every reset synchronizer, so VDD_SW must be on
                       during scan test. 0 in operation and BIST
``scan_en``            1 while shifting, 0 for capture. 0 in operation
``rst_n``              Reaches the reset pin of every core and bank flop
                       directly in test mode. Must stay high while shifting.
                       The shift constraints hold it at 1
``apb_presetn``        As ``rst_n``, for the flops of the APB domain
``clk``, ``apb_pclk``  25 MHz for shift and capture. Capture
                       (``scan_mode`` 1, ``scan_en`` 0) has no mode of its
                       own in the constraints. Its paths are those of
                       ``func`` apart from the reset bypass and the clamps'
                       enables
=====================  ======================================================


8. Hand-off views
=================

``make handoff`` builds the set from the final layouts, views and sign-off
reports, in ``build/handoff/mfe_bank`` and ``build/handoff/kittiwake_mfe``.
The set is never committed. Each folder holds the files listed below, where
``LEVEL`` is ``mfe_bank`` or ``kittiwake_mfe``, ``CORNER`` is
``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C``, and ``MODE``
is ``func``, ``scan_shift`` or ``bist``, and also ``func_sw_off`` for the
block. ``MANIFEST.txt`` lists every file with its size and SHA-256, and
``README.txt`` says how to read the set. The chip needs only the block's
folder. The bank's serves timing of the block across its hierarchy. The
last column of ``MANIFEST.txt`` names the modes that each timing model and
constraint file serves.

The bank's timing models were written with ``scan_mode``, ``scan_en`` and
``bist_enable`` left free, so one model at each corner serves every mode of
the block: ``func``, ``func_sw_off``, ``scan_shift`` and ``bist``. The
block's case analysis on those bank pins turns off the arcs that start at
them, and the other arcs give the worst of all modes.

The block has one model for each mode and corner, because the model writer
keeps no condition on an arc and ``func_sw_off`` and ``bist`` are set by
case analysis on pins inside the block, which the chip cannot reach through
the ports. The models serve the modes listed below.

=================================  ==========================================
Model                              Modes
=================================  ==========================================
``mfe_bank_all_modes_CORNER.lib``  ``func``, ``func_sw_off``, ``scan_shift``
                                   and ``bist`` of the block
``kittiwake_mfe_MODE_CORNER.lib``  ``MODE`` alone. The ``func_sw_off`` model
                                   lacks the scan outputs of ``u_bank0`` and
                                   ``u_bank1``, which the clamps hold low
=================================  ==========================================

With a model, the port delays of a mode count from the clock at the block's
``clk`` or ``apb_pclk`` pin rather than from the register that the
constraint file names with ``-reference_pin``. The set therefore holds the
constraints of each mode and corner a second time for model use
(``kittiwake_mfe_MODE_CORNER_model.sdc``). Each port delay is moved by that
register's latency from the pin. The clock pins are driven ideally
instead of by sign-off's driving cell, because the model lumps the clock
port's net into its pin, and the rest of the register's arrival counts as
the clock's arrival at the pin.
The layout tool writes each model's pins, pin capacitances, arcs and
table points, and the values of its setup, hold and clock-to-output tables
come from OpenSTA on the hand-off netlist, parasitics and constraints of
the mode and corner, at the same table points (run record Block timing
models by mode, section 8). An output pin's capacitance holds the block's
own port wire, which the tables' load points count, as a timer does that
adds it to the chip's load on the port. ``make handoff-read`` times each
mode through its model with these files and the set alone, and compares
every port with the final netlist within 10 ps: every port of every mode
agrees within 5 ps at the slow, typical and fast corners (run record Block
timing models by mode, sections 8 and 9, and Release 1.2 run record,
section 7). Two scan inputs, ``scan_in[8]`` and ``scan_in[10]``, start on
a repeater at their pins, since their first cells stand over 700 um inside
the block.

============================  ===============================================
File                          Content
============================  ===============================================
``LEVEL.gds``                 Final layout with its metal and active fill
                              in its own top cell. The block's holds the
                              bank's filled layout, merged
``LEVEL.lef``                 Abstract with pins and supply taps. The bank's
                              keeps its real shapes within 2 um of its
                              edges and blocks the rest up to TopMetal1,
                              the block's blocks Metal1 to TopMetal2 over
                              its whole outline
``LEVEL_MODES_CORNER.lib``    Timing model, written without a driver on the
                              inputs. The bank's (``MODES`` is
                              ``all_modes``) holds the arcs of every mode,
                              each of the block's those of the mode in its
                              name. Each carries the clock's insertion
                              delay (section 3)
``LEVEL_synth.v``             Synthesized netlist
``LEVEL_final.v``             Final netlist of the routed layout, scan
                              included
``LEVEL_CORNER.spef``         Parasitics of the final layout, extracted as
                              sign-off extracts them, with the capacitance
                              scaled by 1.12, 1.0 and 0.88 at the slow,
                              typical and fast corners
``LEVEL_MODE_CORNER.sdc``     Constraints of each mode at each corner,
                              written from the timer session with the
                              final netlist, its parasitics and the mode's
                              constraints. Port delays are numbers counted
                              from the propagated clock at one register
                              (``-reference_pin``), so each corner has its
                              own file. No file sources another or names a
                              path of the build machine
``*_model.sdc``               The block's constraints of each mode and
                              corner for use with its timing model
                              (``kittiwake_mfe_MODE_CORNER_model.sdc``),
                              with port delays counted from the clock pins
``kittiwake_mfe.upf``         Power intent of the block in UPF 2.1: domains
                              ``PD_AON`` (VDD) and ``PD_SW`` (VDD_SW,
                              ``u_bank0`` and ``u_bank1``), supplies, one
                              isolation strategy for each clamp group with
                              its gates, and the power states
============================  ===============================================

The UPF names objects of the RTL hierarchy, with ``/`` between levels. In
the hand-off netlists the clamp groups are flattened, and a flattened path
is one escaped name with ``.`` between its levels. Units that a netlist
keeps as modules of their own are entered level by level by the same rule.
The names of the UPF map as in the examples below.

==========================================  ===========================================
UPF name                                    Netlist object
==========================================  ===========================================
``u_bank0``                                 Instance ``u_bank0``
``u_bank0/ret_data[5]``                     Pin ``ret_data[5]`` of ``u_bank0``
``u_clamp0_east/g_bit[5]/u_clamp/u_clamp``  ``\u_clamp0_east.g_bit[5].u_clamp.u_clamp``
``u_clamp0_east/enable``                    Net ``\u_clamp0_east.enable``
==========================================  ===========================================

The RTL keeps each clamp group's ``enable`` net, so it stands by name in
both netlists. In the final netlist it drives the enable pins of its gates
through the buffers that layout added.

``make handoff`` builds the block's folder only when its UPF passes the read
against the final netlist, and ``make handoff-read`` reads it against both
netlists of the set. The read takes every command and fails on an unknown
command or option, a name that neither the netlist nor the RTL holds, an
output of ``PD_SW`` that is not clamped by exactly one strategy through a
gate that the strategy names, an isolation signal that does not reach a
gate's enable pin past buffers and inverters, and a gate whose Liberty
function would not hold 0 while the signal is low. A net that the netlist
does not name must be declared in the RTL of its scope and connected there
to the enable pin of each of the strategy's gates, and it is taken as the
one net that reaches all those pins and is driven from that scope. ``make handoff-upf`` reads ``UPF_FILE`` against
``UPF_NETLIST`` without a set, and ``make handoff-upf-case`` runs broken
copies of the UPF and netlist, each of which must fail for its own reason.
The UPF passes on the synthesized and routed netlists of the Release 1.5
top, with all 234 outputs of ``u_bank0`` and ``u_bank1``
clamped by their own gates.

Sign-off timed the standard cells with the cell Liberty that the flow's
platform carries (revision 0.1.3). The kit holds revision 0.1.4, with which
the block reads a few tens of picoseconds less slack. The record of the
integrator-style read lists both (run record Hand-off set and integrator
read).

9. Figures
==========

The figures that the chip needs are listed below, from the whole sign-off
runs of both levels on the Release 1.5 layouts of the working checkout
(run record Release 1.5, section 7; the bank is that of Release 1.3), and
the project's own checks on the same layouts. Figures of the top that rest on the bank's
timing views are marked as estimates; the flat timing of both final
netlists is the figure without that estimate.

=======================  ====================================================
Figure                   Value
=======================  ====================================================
Outline                  4,113.60 um by 2,056.80 um (8.46 mm2); 4,191.36 um
                         by 2,095.68 um up to Release 1.2
Cells                    15,792 placed in each bank and 29,448 at the top,
                         fill left out, spare cells included
Spare cells              132 in each bank and 154 at the top (Kittiwake-MFE
                         Specification, section 6.7)
Scan                     11 inputs and 29 outputs, 6 chains a bank. Chain
                         lengths and shift cycles in section 7
Power                    87.5 mW on the sustained RMW workload, 15.3 mW a
                         bank (estimate: each bank counts with the power of
                         its own run)
Static IR drop           0.64% on VDD at the top, 0.08% in the bank
Current density          Worst share of the technology LEF's limit at 1.25
                         times the workload's power: 21.7% at the top
                         (TopMetal2, middle south VSS strap, 34.77 mA), under
                         4% in the bank
Read latency             9 cycles to an idle bank (testbench run
                         ``stream``)
Slack, sign-off          +0.662 ns setup at the slow corner and
                         +0.128 ns hold at the fast corner at the top
                         (estimates, timed with the bank's views); the bank
                         alone +0.697 ns and +0.068 ns
Slack, flat              +0.591 ns setup at the slow corner and +0.098 ns
                         hold at the fast corner, both levels' final
                         netlists with their own parasitics
Crosstalk bound          Met in every mode at both corners: flat +0.146 ns
                         setup and +0.076 ns hold, bank +0.380 ns and
                         +0.091 ns
Clock                    Insertion delay and skew of the hand-off layout
                         in section 3
=======================  ====================================================

The power of Release 1.3 comes from the clock gates of the banks' header
queues (Kittiwake-MFE Specification, section 4.5). The workload keeps each
queue mostly idle, so a workload that pushes a header in more cycles draws
more: each push clocks one entry's 50 flops and its gate.

10. Not analysed or left out
============================

The items below were not analysed for this release, or were left out of
the sign-off runs, with the reason for each. The chip's own sign-off must
cover them.

===============================  =============================================
Item                             State and reason
===============================  =============================================
The kit's extra DRC rules        Left out of the release runs, since both
                                 levels have over 10,000 cells. They run on
                                 the same filled GDS in ``make drc-full``
                                 (the sign-off command's DRC check without
                                 the release bars), whose result is in the
                                 README's release section
Metal fill over the block        The block is filled on Activ, GatPoly,
                                 Metal1 to Metal5, TopMetal1 and TopMetal2,
                                 and passes the kit's density rules alone
                                 (Kittiwake-MFE Specification, section 6.8).
                                 The chip's fill must keep out of its
                                 outline, as its LEF obstructions state.
                                 Sign-off extraction holds no fill; its
                                 effect on timing was estimated on a sample
                                 of the bank (Specification, section 8.8)
RMS current of signal and        Not analysed, since the flow's tools give
clock wires                      no RMS current of a signal wire. The
                                 supply grids' DC current density is
                                 checked (section 9). The IR drop figures
                                 are static, with ideal supplies at the
                                 taps, and no dynamic drop was run
Crosstalk                        The sign-off extraction holds no coupling.
                                 A bound outside the sign-off run (run
                                 record Crosstalk bound) times every
                                 coupling doubled to ground for setup and
                                 left out for hold, and both levels meet
                                 it. Noise and glitches on quiet nets were
                                 not analysed
Glitch power                     Left out: the power figure's activity comes
                                 from a simulation without cell delays
Inside the bank and the SRAMs    The top's DRC and LVS take the bank as a
                                 black box, checked in the bank's own run.
                                 The top's decks report 17 minimum-area
                                 markers inside the bank copies, from the
                                 sign-off command's copy of the layout; none
                                 of them is in the hand-off GDS, by its shapes
                                 and by the kit's deck on windows about each
                                 (run record Release 1.3, section 10).
                                 The SRAM macros are the kit's, taken as
                                 delivered
Antennas across the bank's edge  The sign-off antenna check passes. A
                                 stricter copy of the kit's deck, in which
                                 only a diode protects a gate (``make
                                 antenna-strict``), is run on the block's
                                 GDS outside the sign-off run, and gave 0
                                 markers on the GDS of Release 1.1 (run
                                 record Release 1.1, section 6)
Timing across the hierarchy      The top's sign-off figures rest on the
                                 bank's timing views and are estimates of
                                 that kind. Flat timing of both final
                                 netlists with their own parasitics
                                 (``make flat-timing``) is the figure
                                 without that estimate
Power intent in other tools      OpenROAD's UPF reader takes from this
                                 file only ``create_power_domain PD_SW``, and
                                 no commercial power-aware tool has read it.
                                 The project's own read checks every
                                 command against both netlists (section 8)
===============================  =============================================
