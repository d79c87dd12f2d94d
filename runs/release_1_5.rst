.. ==========================================================================
.. release_1_5.rst
.. Release 1.5 against Release 1.4
.. ==========================================================================

======================
Release 1.5 run record
======================

Release 1.5 mends four faults of the top found after Release 1.4: the APB
bridge across a reset of one clock domain (two faults), the channel marks
of a request just below a window, and the hand-off UPF. The bank is that
of Release 1.3, rebuilt identical. The top was laid out again on every layer
from the mended RTL, with the Release 1.3 ports, pins, pin order and outline
kept, as for Release 1.4. Each section below gives the cause, the fix and
the runs. The layouts were built in the working checkout from the files of
df1e46f (later commits change documents, constraints of sign-off and the
power intent read).

1. APB transfer met by the core reset
=====================================

``rst_n`` cleared the bridge's acknowledge flop and its response register
while the acknowledge could already sit in the synchronizer of the APB
side, which only the APB reset cleared. The APB side then raised
``apb_pready`` during the reset with the cleared response, and the request,
still held, was served a second time after the reset, so that its
acknowledge completed the next transfer with the first one's data.

A copy of the core reset in the APB domain (``u_apb.u_link_rst``, asserted
with ``rst_n`` and released through two ``apb_pclk`` flops) now clears the
acknowledge synchronizer and ``apb_pready``. The held request is served once
the core domain has left reset, and its transfer completes with that
access's data (Kittiwake-MFE Interface, section 9; Specification, section
4.3). Sign-off's crossing check lists the new crossing from
``u_rst_core.stage2``, and the clock constraints' bound from ``clk`` to
``apb_pclk`` covers its reset pins.

2. APB reset and the held transfer
==================================

The held address, write data and direction carried the APB reset, while
the core side samples them on its synchronized request, which falls only
two core edges after the APB reset. A reset in the cycle before an access
edge could give the register file a mix of old and cleared bits, for
example a write of 1 to ``BIST_CTRL`` instead of one to ``PWR_CTRL``. The
response register had the same fault under ``rst_n``. Both now load only
with their own handshake step and have no reset, so the sign-off crossing
waivers ("held from the request until the core side has dropped it", "held
from the acknowledge until the next request") hold across either reset.

3. Request just below a window
==============================

The decode took the window of a second piece from the carry out of address
bits 13:5 whether the request split or not, so a request whose beats all
lay in the last 32 bytes below a window marked that window's channel busy,
and a hash or BIST write was refused while the request waited. The window
of a second piece is now taken only for a request that splits.

4. Hand-off UPF
===============

The UPF named an isolation signal ``clamp_enable`` that does not exist and
clamp instances ``u_clamp0`` and ``u_clamp1`` that do not exist, and mapped
none of the AND gates, so a chip tool would have added a second set. It now
has one isolation strategy for each of the four clamp groups, with the bank
outputs of the group as elements, the group's ``enable`` net as isolation
signal (sense low, clamp 0, location parent) and each AND gate paired with
its output through ``-instance`` (UPF 2.1). The RTL keeps the ``enable`` net
by name (``(* keep *)``), so it stands in the netlist. The read of the
hand-off UPF (``scripts/handoff_upf.py``, ``make handoff-upf``) resolves
every name against the netlist and fails on each broken copy for its
reason. On the final netlist of the new top::

    handoff_upf: iso_bank0_east: 116 of 116 outputs of PD_SW clamped to 0 by sg13g2_and2_1 in PD_AON
                 while u_clamp0_east/enable is low, u_clamp0_east/enable being net u_clamp0_east.enable
    handoff_upf: 26 commands read, 2 domains, 4 strategies, 234 clamp cells named for 234 switched outputs
    handoff_upf: PASS constraints/kittiwake_mfe/kittiwake_mfe.upf

The Release 1.4 UPF fails there::

    handoff_upf: FAIL name: iso_switched_banks (line 40): isolation signal clamp_enable is not in
                 the netlist, nor a net of module kittiwake_mfe in the RTL

``make handoff-upf-case`` failed every one of its nine broken inputs for its
reason on the routed netlists of the new top and of the rebuilt Release 1.3
top.

5. Testbench
============

Each fault has a test in the project's testbench that fails on the Release
1.4 RTL (44eb323) and passes on the mended RTL, in Verilator and in the
four-state simulator (Verification, sections 2.2 to 2.5). Every run now
also checks that ``apb_pready`` is low at each ``apb_pclk`` edge while the
core domain is in reset, and that every APB transfer ends with the error
and read data that the register map gives. The first failures on the
Release 1.4 RTL are listed below.

==========================================  ====================================================
Test                                        First failure on the Release 1.4 RTL
==========================================  ====================================================
Run ``apb_core_reset``, ``read_reset_8``    ``APB read of 0x000 gave 0x00000000, expected
                                            0x4b570100``
Run ``apb_core_reset``, ``write_reset_8``   ``apb_pready 1 at an apb_pclk edge while the core
                                            domain is in reset``
Run ``apb_core_reset``, ``write_reset_2``   ``APB read of unlisted offset 0x01c completed
                                            without pslverr``
Case ``edges/below_window``                 ``HASH_FLASH write with a 1-beat read at 0x0fffffe5
                                            held: pslverr 1, expected 0``
Bridge unit bench (``bridge-test``)         ``core-side access with write 0 word 0x000 wdata
                                            0x00000000, which no APB transfer waiting for one
                                            carried`` (all 75 accesses with ``apb_presetn``
                                            low at the edge)
==========================================  ====================================================

The function sign-off on the new bench left a new control mutant (95: the
held write data loading while no transfer starts), which the case
``resets/apb_abandoned_write`` was added to catch: a write of ``INJ_DATA``
abandoned by ``apb_presetn``, with the bus changed at once, must leave the
old value or the value written. Its outcome in the whole top sign-off is
given in section 7. The ten runs take 5.9 s in Verilator and 7.3 s in the
four-state simulator. The testbench does not check the read data of a
refused transfer, which the interface does not give, nor which of the two
values a write met by ``rst_n`` leaves.

6. Layout
=========

The Release 1.3 top is rebuilt by ``make top-r13``, which now reverses this
release's RTL change (``flow/kittiwake_mfe/release_1_5_rtl.patch``) before
the Release 1.4 one and checks each restored file by its SHA-256. The
rebuild and the bank came out equal to the Release 1.3 release run (top
``6_final.def`` md5 ``360f2db7...``, netlist ``f742370e...``, bank
``6_final.def`` ``b6bdd139...``).

A first build of the mended top without the kept ``enable`` nets passed its
clock tree stage. A second, with a kept gate for each enable, stopped there
on a bank pin (``u_bank2`` 1.770 ns against the stage's 1.75 ns); the gate
was replaced by the kept net, and the third build, the one signed off, gave
bank pins of 1.20 to 1.41 ns and a register mean of 2.76 ns at the stage.
Its ECO added 5,264 cells (Release 1.3: 5,352), so the cell area returned
to that of Release 1.3, and the record (``runs/signoff.csv``) was renewed
for the moved figures with ``--record`` on the placement, parasitics,
routing, slack and exception checks.

==========================================  ======================  ======================
Figure                                      Release 1.4             Release 1.5
==========================================  ======================  ======================
Top cells, synthesized                      15,771                  15,863
Cell area                                   397,294 um2             446,272 um2
Setup / hold slack (sign-off)               +1.056 / +0.117 ns      +0.662 / +0.128 ns
Flat timing, setup / hold                   +0.666 / +0.098 ns      +0.591 / +0.098 ns
Crosstalk bound, flat setup / hold          +0.371 / +0.091 ns      +0.146 / +0.076 ns
Crosstalk bound, bank setup / hold          +0.380 / +0.091 ns      +0.380 / +0.091 ns
Workload power, block                       87.49 mW                87.49 mW
Clock insertion (``clk``, slow)             2.50 ns                 2.71 ns
Register skew (Specification 4.4: 0.55 ns)  910 ps                  316 ps
Port register skew (0.30 ns)                220 ps                  184 ps
Excepted endpoints                          2,552                   2,570
Scan chains of the top                      636, 637, 636, 637, 82  636, 637, 636, 637, 84
==========================================  ======================  ======================

The insertion delay and port register skew are the sign-off command's
clock check at the slow corner. The register skew is the spread of the
late clock arrival over the top's 2,560 registers on ``clk`` (2.728 to
3.044 ns), read with OpenSTA on sign-off's database, slow parasitics and
``func`` constraints; the Release 1.4 figure was not read again.

7. Sign-off
===========

The bank was signed off first in this build folder: SIGNOFF PASS (30
checks), its figures equal to those of Release 1.3. The first whole top run
failed two checks::

    FAIL  crossings    9 of 13 items passed, 210 s
            fail unlisted/func: 2 crossings with no [[crossing]] entry: u_rst_core.stage2 (clk)
                 to u_apb.u_link_rst.stage2 (apb_pclk)
    FAIL  record       16 of 20 items passed, 0 s
            fail cell_area_um2: 4.4627e+05, recorded as 3.9729e+05 (within 7.95e+03)
            fail excepted_endpoints: 2570, recorded as 2552 (within 0.02)
            fail setup_slack_ns: 0.66215, recorded as 1.0565 (within 0.174)
            fail wire_length_um: 2.8193e+06, recorded as 2.6874e+06 (within 5.37e+04)
    SIGNOFF FAIL kittiwake_mfe (not signed off): 30 passed; failed: crossings, record

The new crossing's entry had named the ``rst_n`` port, while the crossing
runs from the core domain's reset synchronizer; the entry now names
``u_rst_core.stage2`` (crossings 13 of 13 in a run of that check alone).
The record was renewed as section 6 says. The same run left a new control
mutant in the bridge (95), which the case ``resets/apb_abandoned_write``
was added for. The whole top run on the same layout then gave::

    PASS  frozen       4 of 4 items passed, 134 s
    PASS  crossings    13 of 13 items passed, 94 s
    PASS  mutants      2 of 2 items passed, 1822 s
    PASS  drc          3 of 3 items passed, 2250 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kittiwake_mfe: 32 passed; not applicable: rebuilt, faults

Coverage is 98.4% of lines and 97.7% of branches, and mutants 93.3% (28 of
30) with 90.0% of the control mutants (18 of 20); the survivors are 23, 25,
92 and 94, as in Release 1.3. Equivalence proved all 2,630 registers and
117 outputs, the frozen check found no change of ports, pins, pin order or
outline, static IR drop is 0.64% on VDD, and the workload draws 87.49 mW.

The project's own checks passed on the final netlists and layouts, each
with its broken case failing: scan shift through all 29 chains, reset in
four states, isolation with RAM traffic, BIST after power returns, supply
straps, floorplan, flat timing (+0.591 / +0.098 ns) and current density
(at most 21.7% of the limit, the middle south VSS strap on TopMetal2).
``make crosstalk`` met the bound in every mode at both corners, ``make
top-abstract-compare`` found the abstract's size, pins and obstructions as
in Release 1.3, and ``make handoff`` and ``make handoff-read`` passed on
the new hand-off set (netlist within 3 ps of sign-off, models within 10 ps
of the netlist in every mode and corner, UPF read passing), with every
broken case of ``make handoff-read-case`` failing for its reason. CI
(``.ci/run`` with an empty HOME) passed on a clean clone of 5ca3e9f in
620 s.

8. Not run
==========

- ``make release`` on a clean checkout with an empty build folder, and
  so the sign-off command's release bars, were not run; there is no
  Release 1.5 commit.
- ``make drc-full`` was not run on the new top; the sign-off command's deck
  passed, and the bank's GDS is that of Release 1.3, whose full deck
  passed.
- ``make release-compare`` was not run.
- The Release 1.4 register skew (910 ps) was not read again with the
  method of section 6, so the two figures may differ in method as well.
- ``scripts/log_cone.py``, which counted the spares for the Release 1.4
  change on the Release 1.3 layout (run at 44eb323), stays in the tree,
  outside the build and CI.

9. Address columns after BIST
=============================

An RTL copy with the code column of address bit 10 changed from 0x8C to
0x8D passed every run, because a granule written and read at one address
cancels its address term and only columns 0x83 and 0x85 were ever decoded.
The testbench case ``safety/address_columns`` (a2292c2) runs BIST on
``u_bank2`` and ``u_bank3``, which leaves every macro bit at 0, and then
reads every channel address with one address bit set, so each read logs the
columns of its own address bits. The copy now fails::

    BENCH FAIL test safety case address_columns cycle 12911: register 0x028 reads 0xe020008d, expected 0xe020008c

A second copy with column 0x70 of bit 4 changed to 0x71 fails at cycle 12623
in the same way (Kittiwake-MFE Test Plan, section 2.6). The RTL is unchanged.

The machine had been replaced, so both levels were rebuilt from committed
files before sign-off. The bank's DEF came out identical (md5
``b6bdd139...``), the top's picture was unchanged, and both whole runs on
52cb1b6 passed with the figures of section 7:

.. code-block:: text

    SIGNOFF PASS mfe_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS kittiwake_mfe: 32 passed; not applicable: rebuilt, faults
    coverage lines 98.353 % (at least 90), 896 of 911 covered
    coverage branches 97.68 % (at least 90), 379 of 388 covered
    mutants all 93.333 % (at least 85), 28 of 30 caught
    mutants control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    figures: ... power_mw=87.494 setup_slack_ns=0.66215 hold_slack_ns=0.12802 excepted_endpoints=2570

At the bank the top-level testbench alone reaches 97.3% of lines and 97.9%
of branches and catches 96.7% and 75.0% of the mutants (survivors 8, 96 and
98), as it does on f1f5aee without the case. The top's survivors are 23, 25,
92 and 94 as before. The netlist simulations, supply straps, floorplan,
flat timing and current density passed again with their broken cases
failing. ``make crosstalk``, ``make handoff`` and ``make handoff-read`` were
not run again, since no layout or constraint changed.
