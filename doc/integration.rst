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
top and clamp every output of the switched banks low. The chip needs no
isolation cells or level shifters of its own at the block's ports, because
every port is on VDD.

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
1     Raise ``pwr_sw_off_req`` and keep it high while VDD_SW is off. New
      flash-cache requests get DECERR from the next cycle, and requests
      already accepted are completed.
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
``pwr_sw_good`` falls then, during the drain of step 1 included, the block
takes it as a supply loss. It isolates the switched banks at once, raises
``saf_power_loss``, and completes every flash-cache response that it owed
with DECERR, while RAM traffic goes on in order. The flash-cache window then
stays closed, even after VDD_SW returns, until software has cleared the loss
flag.

5. Software duties
==================

The block leaves several steps to software, because the memory contents are
not code words after power-up, BIST or a supply loss. They are listed below.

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
chain is observed at its own output. The connection as built, with the
chain lengths of the placed bank (run ``bank_place_4``) and the placed top
(run ``top_place_11``), is listed below.

=====================  =================================================  =========
Ports                  Chains                                             Flops
=====================  =================================================  =========
``scan_in[5:0]``       Chains 0 to 5 of every bank, shared by the four    546, then
                       banks                                              547 x 5
``scan_in[9:6]``       Core chains 0 to 3 of the top                      635 each
``scan_in[10]``        APB chain of the top                               82
``scan_out[23:0]``     Chain ``c`` of ``u_bank<b>`` at bit ``6b + c``
``scan_out[27:24]``    Core chains 0 to 3 of the top
``scan_out[28]``       APB chain of the top
=====================  =================================================  =========

Test patterns must load the same values into the four banks' chains, since
they share inputs, and each bank's responses are compared at its own
outputs. Shift runs at 25 MHz with ``scan_mode`` and ``scan_en`` high, and a
load takes 636 shift cycles. The scan shift simulation of the placed netlists
passes through all 29 chains (netlist simulation record, 0003d61). ``scan_mode`` forces the isolation off
and makes ``rst_n`` the only reset, so VDD_SW must be on during scan test
and ``rst_n`` must stay high while shifting. In operation ``scan_mode`` and
``scan_en`` must be 0.

8. Hand-off views
=================

The Makefile builds the views listed below for the bank and for the block.
The chip needs only the block's views, and the bank's serve timing across
the hierarchy.

===========================  ==============  ===============================
View                         Levels          Content
===========================  ==============  ===============================
GDS                          bank, block     Layout, the bank merged into
                                             the block
LEF                          bank, block     Abstract with pins and supply
                                             taps. The bank's keeps its
                                             real shapes within 2 um of its
                                             edges and blocks the rest, the
                                             block's blocks every layer it
                                             uses
Liberty                      bank, block     Timing models at the slow,
                                             typical and fast corners,
                                             written without a driver on
                                             the inputs
Netlist, synthesized         bank, block     Gate-level Verilog before
                                             layout
Netlist, final               bank, block     Gate-level Verilog of the
                                             routed layout, scan included
SPEF                         bank, block     Extracted parasitics, with the
                                             capacitance scaled by 1.12 at
                                             the slow corner and 0.88 at
                                             the fast one (the bank's also
                                             at the typical corner)
SDC                          bank, block     One file for each mode: func,
                                             func_sw_off, scan_shift, bist
UPF                          block           Domains ``PD_AON`` and
                                             ``PD_SW``, isolation on the
                                             switched banks' outputs
===========================  ==============  ===============================

9. Figures
==========

The figures that the chip needs are listed below, from the sign-off runs of
both levels on the frozen RTL (204f1f2) in the last ``make signoff`` run
(commit 3ea941e).

=======================  ====================================================
Figure                   Value
=======================  ====================================================
Outline                  4,191.36 um by 2,095.68 um (8.78 mm2)
Cells                    19,854 placed in each bank and 24,168 at the top,
                         fill left out
Scan                     11 inputs and 29 outputs, 6 chains a bank, longest
                         chain 637 flops
Power                    139.8 mW on the sustained RMW workload, 117.3 mW of
                         it in the 20 macros
Static IR drop           0.63% on VDD at the top, 0.05% in the bank
Read latency             9 cycles to an idle bank (testbench run
                         ``stream``)
Slack                    +0.315 ns setup at the slow corner and +0.126 ns
                         hold at the fast corner at the top, timed with the
                         bank's views. Flat across both levels, +0.158 ns
                         and +0.110 ns
Clock                    2.78 ns of latency at the slow corner, 183 ps
                         between the port registers and their mean
=======================  ====================================================
