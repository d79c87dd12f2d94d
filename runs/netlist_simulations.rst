.. ==========================================================================
.. netlist_simulations.rst
.. Gate-level simulations of the bank and top netlists
.. ==========================================================================

===================
Netlist simulations
===================

1. Checks
=========

The netlists are simulated in four states with the PDK's cell models and the
behavioural models of its SRAMs, without timing. A full-chip netlist is the
top's netlist with the bank's netlist as ``mfe_bank``. Each check is a bench
under ``sim/netlist`` and a target of ``sim/netlist/netlist.mk``, which takes
the netlists and the scan chain reports as variables (``NETLIST_BANK``,
``NETLIST_TOP``, ``NETLIST_BANK_CHAINS``, ``NETLIST_TOP_CHAINS``), so the
same runs apply to the routed netlists. ``make netlist-sims`` runs the five
checks and ``make netlist-cases`` runs each of them on its broken input from
``tests/cases``, where it must fail. A run passes only on the bench's own
verdict line with no error line. A compile error, a crash, a missing verdict
or a time-out fails it.

The checks are listed below.

=====================  ===================  ===============================================
Target                 Netlists             Passes when
=====================  ===================  ===============================================
``netlist-scan-bank``  bank                 Every scan output repeats its own scan input
                                            after exactly the chain's length
``netlist-scan-top``   top and four banks   The same for all 29 scan outputs, while every
                                            isolation and bank reset flop holds its
                                            isolating value in at least 100 shifts
``netlist-reset``      top and four banks   No control output is unknown from the second
                                            cycle of reset through 64 idle cycles, and
                                            the on sequence ends
``netlist-isolation``  top and four banks   With VDD_SW off no always-on flop and no block
                                            output is ever unknown, RAM beats return OKAY
                                            with their data and flash beats DECERR
``netlist-bist``       top and four banks   After VDD_SW returns, BIST of ``u_bank0`` and
                                            ``u_bank1`` ends with both passed
=====================  ===================  ===============================================

2. Method
=========

2.1 Scan shift
--------------

``scan_mode`` and ``scan_en`` are high and both clocks run at 40 ns in phase.
``rst_n`` is pulsed low before the shift. Each scan input carries its own
pseudo-random stream after eight alternating bits, for twice the longest
chain plus 64 shifts, so a chain that is cut, crossed or of the wrong length
shows which input it follows instead. The expected lengths come from the
flow's chain reports. The interface specification gives only the widths of
``scan_in`` and ``scan_out``, so the map below is the one the flow builds and
the bench checks.

=================  ================  ===================  ==================
Chains             Inputs            Outputs              Flops (placed)
=================  ================  ===================  ==================
``u_bank0``        ``scan_in[5:0]``  ``scan_out[5:0]``    546, then 547 x 5
``u_bank1``        ``scan_in[5:0]``  ``scan_out[11:6]``   as ``u_bank0``
``u_bank2``        ``scan_in[5:0]``  ``scan_out[17:12]``  as ``u_bank0``
``u_bank3``        ``scan_in[5:0]``  ``scan_out[23:18]``  as ``u_bank0``
Top, core clock    ``scan_in[9:6]``  ``scan_out[27:24]``  636 x 4
Top, APB clock     ``scan_in[10]``   ``scan_out[28]``     82
=================  ================  ===================  ==================

The scan-mode reset leaves every isolation flop and bank reset flop at its
isolating value, and the bench counts the shifts in which each still holds
it. The flops are found by name (``*isolate_q*`` and ``*bank_reset_q*``).
In the placed top these are ``u_power.isolate_q``, the four clamp groups'
own copies ``u_clamp0_east.isolate_q`` to ``u_clamp1_west.isolate_q``,
``bank_reset_q[0]``, ``bank_reset_q[1]`` and ``u_power.bank_reset_q``. All
eight hold the value inverted, so 0 isolates.

2.2 Reset
---------

The clocks first run for 4 cycles from the unknown state with both resets
high, and the control outputs are then unknown. ``rst_n`` and
``apb_presetn`` are held low for 8 core cycles with ``pwr_sw_good`` high,
and 64 idle cycles follow. While the core domain is in reset ``req_ready``,
``rsp_valid`` and ``apb_pready`` must also be low. The control outputs are
``req_ready``, ``rsp_valid``, ``rsp_last``, ``rsp_write``, ``rsp_status``,
``apb_pready``, ``apb_pslverr``, the ``saf_`` outputs and
``pwr_sw_off_ack``.

2.3 Isolation
-------------

The datapath flops that have no functional reset (capture registers, queue
entries, reorder buffer data) would stay unknown from the start and hide any
unknown that passes a clamp. The run therefore begins with a scan load of
zeros (1,000 shifts with ``rst_n`` low), then the reset and the on
sequence. Both channels are written and read, and the planned off sequence
runs with RAM reads in flight. Once ``pwr_sw_off_ack`` is high,
``pwr_sw_good`` falls and the switched banks lose their supply: every output
of ``u_bank0`` and ``u_bank1`` is forced unknown ahead of its clamp, the
notifier of each of their 6,570 flops and clock gates is toggled, which makes
its state unknown as a timing violation would, and every word of their 10
macros is set unknown. Then 240 requests run, RAM writes and reads to
``u_bank2`` and flash reads and writes in between, with APB reads of
``ECC_LOG0``, ``BIST_STATUS`` and ``BIST_FAIL0`` alongside. ``u_bank3`` stays
idle. In every cycle the bench checks all 9,188 always-on flops (2,626 of the
top and 3,281 in each of ``u_bank2`` and ``u_bank3``) and all 146 output bits
of the block.

2.4 BIST
--------

The run starts from the unknown state with the supply good, runs the planned
off sequence and cuts VDD_SW for 50 cycles as in 2.3. The outputs are then
released, ``pwr_sw_good`` rises and ``pwr_sw_off_req`` falls, and
``PWR_STATUS`` is polled until bit 3 (isolated) clears. ``BIST_CTRL`` is
written with 0x3, and ``BIST_STATUS`` is polled every 200 cycles until both
done bits are set. Both failed bits must be clear, both passed bits set and
``BIST_FAIL0`` and ``BIST_FAIL1`` without their valid bit. Eight full-beat
writes and reads in the flash window then return OKAY.

3. Results
==========

All five checks passed on the placed netlists (top core chains of 636), and
each failed on its broken input. The runs used three threads and seed 1. The run times include the
compilation of the full chip, which takes most of the isolation run.

===================  ===========  ==========  ==========================================
Check                Result       Time (s)    Figures
===================  ===========  ==========  ==========================================
Scan shift, bank     PASS         1           6 chains, 611 or 612 bits through each
Scan shift, top      PASS         3           29 chains, isolating values held in 721
                                              to 823 of about 1,336 shifts
Reset                PASS         1           Unknown control outputs in 4 cycles
                                              before reset, none from the second
                                              cycle of reset on
Isolation            PASS         78          527 cycles off, 160 RAM beats OKAY, 80
                                              flash beats DECERR, no unknown
BIST                 PASS         237         ``BIST_STATUS`` 0x03000300 after 5,244
                                              cycles, both banks passed
===================  ===========  ==========  ==========================================

The checks were run again on later netlists, as listed below. The top after
its clock tree and global route was written out of its database
(``5_grt.odb``) for this run, since its flow writes no netlist at that
stage. The routed bank is ``6_final.v`` of an earlier bank placement, checked
with that placement's chain lengths.

================================  ======================  =====================  ======
Top netlist                       Bank netlist            Checks                 Result
================================  ======================  =====================  ======
Placed, core chains of 635        routed ``6_final.v``    bank scan, four top    PASS
Global route, core chains of 636  routed ``6_final.v``    four top               PASS
Final, core chains of 636, 637    final ``6_final.v``     all five and every     PASS
                                                          broken input
================================  ======================  =====================  ======

The last row is the run of ``make signoff-checks`` on the final netlists of
both levels from one run of the flow (RTL 204f1f2, flow of 7f34137). There
the isolating values were held in 721 to 775 shifts, the isolation run took
48 s and the BIST run 165 s, and ``BIST_STATUS`` read 0x03000300 after 5,244
cycles.

The routed bank's clock tree puts 10 or 11 cells between ``clk`` and every
flop. In the top after its clock tree, 38 to 40 cells lie between ``clk``
and every core flop, and 29 before each bank's ``clk`` pin, so a bank flop
sits 39 or 40 cells deep. The zero-delay runs still moved each scan bit
exactly one flop a cycle and every functional check passed, so the unequal
depths caused no race there. All checks and broken inputs on the placed
netlists took 650 s together, and the largest run peaked at 4.7 GB. The four
top checks on the routed bank and the top after global route took 315 s.

4. Broken inputs
================

Each broken input is a short list of edits that ``netlist_tool.py apply``
makes to a copy of a netlist. The inputs and the first lines they produced
are listed below.

=====================================  =============================================================
Input                                  First error
=====================================  =============================================================
``netlist_scan_bank_broken``           ``scan_out[0]: 318 of 612 bits differ from scan_in[0] after
                                       546 shifts``, and it follows no scan input
``netlist_scan_top_clamp``             ``scan_out[0]: 223 of 792 bits differ``, so the clamp closed
                                       whenever its isolation flop held 0
``netlist_scan_top_bank_reset``        ``scan_out[1]: 415 of 791 bits differ``, on five of the six
                                       chains of ``u_bank0``
``netlist_reset_broken``               ``cycle 6 (reset): unknown saf_power_loss``, the second
                                       cycle of reset
``netlist_isolation_broken``           ``cycle 1176: always-on flop u_rob/data_q[0] unknown``, one
                                       cycle after the cut
``netlist_bist_broken``                ``BIST_STATUS 0x00030300``, with ``BIST_FAIL0`` and
                                       ``BIST_FAIL1`` at macro 2, address 0
=====================================  =============================================================

The first broken reset input removed the reset of ``u_rob.rsp_valid``, and
the check passed it. That flop takes a known value at the first clock edge of
the reset, because its next state depends only on flops that are reset. The
input now removes the reset of ``u_power.loss_q``, which holds its value
while neither a loss nor a clear occurs, and the check fails from the second
cycle.

5. Netlist changes
==================

The top was placed again several times while the benches were written. Its
netlist then had the clamps split into four groups with their own isolation
flops, the switched banks' reset flops at the top and longer core chains,
and the flops of its kept submodules appear with names such as
``u_apb/ack_q``. The figures of the first and the last placement are listed
below.

=========================================  ===========  ===========
Figure                                     First        Last
=========================================  ===========  ===========
Isolation and bank reset flops watched     2            8
Core chain length                          595          636
Always-on flops checked in isolation       9,024        9,188
=========================================  ===========  ===========

The benches therefore find every flop by pattern and generate their lists
from the netlist in each run, and the broken inputs name instances by regular
expressions in which ``.`` also matches ``/``.

6. Not checked
==============

The simulations carry no timing, and the SRAM results rest on the PDK's
behavioural models. The isolation run covers the planned off sequence only,
not a supply loss. Each check ran with one seed.
