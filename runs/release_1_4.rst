.. ==========================================================================
.. release_1_4.rst
.. Release 1.4 against Release 1.3
.. ==========================================================================

======================
Release 1.4 run record
======================

Release 1.4 mends the error log of review finding DR-17: an uncorrectable
or address-error event now stays in its bank's ``ECC_LOG`` until software
clears it (Kittiwake-MFE Interface, section 6.1). Only the register file
changed, and the RTL is frozen again at 0ba6643. The fix was planned as a
metal-only change of the Release 1.3 top on its spare cells. The spares
within reach of the register file cannot carry it, so the top was rebuilt
on every layer from the changed RTL, with the Release 1.3 ports, pins, pin
order and outline kept, and the bank is that of Release 1.3. Each section
below gives the cause, the fix and the runs.

1. Rule and review
==================

The rule and every case where events and the clear meet were written into
the interface first (506101a). A reviewer with no part in the change then
read the specification, the rule, the proposed register-file change and the
metal-only plan, and timed the Release 1.3 paths into the logs. Its eight
findings are in Design review, section 5. The one that changed the design's
documents is LR-1: a handler that clears a log it read while the log held a
corrected event can wipe an uncorrectable event that arrived after the read.
The rule stays as written, and the handler must clear only a log it read
with bit 30 set (Interface, section 6.1, and Integration notes, section 5).

2. RTL and testbench
====================

The register file loads a bank's log on an event only where the log holds
no uncorrectable or address-error entry (bit 30), or in the cycle of the
log's clear. Counts, ``SAFETY`` and the safety pulses keep every event.

The reference model follows the rule, and the testbench run ``log`` has a
case for each row of Interface section 6.1 in each bank. Each case that can
differ fails on the Release 1.3 register file, for example ``u_then_c`` in
bank 0::

    register 0x020 reads 0xb806000e, expected 0xc006001b

The cases and their failures on Release 1.3 are in Verification, section
2.1. On the Release 1.4 RTL all nine runs pass in Verilator and in the
four-state simulator, and sign-off's function checks give line coverage
98.4%, branch coverage 97.7% and mutants 93.3% (control 85.0%), with the
same five survivors as Release 1.3.

3. Spares against the fix
=========================

``scripts/log_cone.py`` reads the Release 1.3 netlist and DEF, follows each
bank's ``status_evt_valid`` repeater tree to the log, and counts the
two-input spares that the fix needs (Specification, section 6.7.1)::

    bank  tree nets  log-only gates  shared gates  hold gate                     two-input spares
    0     28         21              2             u_regs/_1566_ a21oi_1         4
    1     22         21              2             u_regs/_1685_ nand2_1         3
    2     20         21              2             u_regs/_1041_ a21oi_1         4
    3     12         21              2             u_regs/_1625_ o21ai_1         4
    two-input spares needed: 15
      south2       143 um  two-input 4  in reach
      south1       246 um  two-input 4  in reach
      south0      1338 um  two-input 4  out of reach
      east0       1958 um  two-input 4  out of reach
    two-input spares in reach (1000 um): 8
    log_cone: the spares in reach lack 7 two-input gates

A spare more than about 1,000 um from the logs needs wires of more than
0.3 pF, the limit of the single-strength spares and of the log's flops, at
0.29 fF/um (net ``net12093`` of the Release 1.3 top: 823 um, 0.24 pF of
wire at the slow corner). Each cluster has one ``buf_2`` to repeat such a
wire, and the four-gate banks leave no inverter pair free. No gate-level
patch was built or routed, so this rests on the count and not on a routed
attempt. The south band's spare mix is revised for the next base in
Specification, section 6.7.1.

4. Release 1.3 rebuilt
======================

``make top-r13`` rebuilds the Release 1.3 top from the committed flow, with
the Release 1.3 register file restored by reversing
``flow/kittiwake_mfe/release_1_4_regfile.patch`` and checked by its SHA-256.
Its layout is the start of sign-off's frozen check. The rebuild in the
working checkout and the bank equal those of the Release 1.3 release run,
as listed below (``md5sum``, and ``make layout-digest``, which leaves out
the GDS dates).

==========================  ==========================================  ==========
File                        Digest                                      Equal
==========================  ==========================================  ==========
Top ``6_final.def`` (md5)   ``360f2db74c59dd039fbcddea1499ac37``        yes
Top ``6_final.v`` (md5)     ``f742370ef0ece3cfe08614127b3afa19``        yes
Top DEF digest              ``5b483bd1...e521``                         yes
Top GDS digest              ``9042aa55...6fda``                         yes
Bank ``6_final.def`` (md5)  ``b6bdd139714f6361b898a37e96b458fb``        yes
Bank GDS digest             ``ea8eb8ec...3156``                         yes
==========================  ==========================================  ==========

The GDS files differ in md5 only by their dates.

5. All-layer revision
=====================

The first build of the Release 1.4 top placed its pins by its own
placement, as every earlier top did. Sign-off's frozen check then failed::

    FAIL  frozen       2 of 4 items passed, 158 s
            fail pins: 304 changes: apb_paddr[10] (was Metal2 2399.9 0.0 2400.1 0.72, is Metal2 2387.42 ...
            fail pin_order: 291 changes: ...

That build also missed the crosstalk bound of the flat top by 1.145 ns in
func, bist and func_sw_off. The placement now takes every signal pin's shape
from the Release 1.3 top's DEF when ``FLOW_PIN_DEF`` is set
(``ports_pins_from_def``), which the Release 1.4 build sets. The second
build's figures are listed below.

The figures of the second build against the Release 1.3 release run are
listed below. The Release 1.4 layouts were built in the working checkout
from the files of 341adad (later commits change make rules for comparisons
and documents only).

==========================================  ======================  ======================
Figure                                      Release 1.3             Release 1.4
==========================================  ======================  ======================
Top cells, synthesized                      15,684                  15,775
Top flow slack after the port ECO, setup /  +0.632 / +0.127 ns      +0.722 / +0.126 ns
hold
Flat timing, setup / hold (make             +0.615 / +0.098 ns      +0.666 / +0.098 ns
flat-timing)
Crosstalk bound, flat setup / hold (make    +0.380 / +0.087 ns      +0.371 / +0.091 ns
crosstalk)
Crosstalk bound, bank setup / hold          +0.380 / +0.091 ns      +0.380 / +0.091 ns
Pins, pin order, outline, ports             as built                as Release 1.3 (frozen
                                                                    check)
Abstract (size, pins, obstructions)         as built                as Release 1.3 (make
                                                                    top-abstract-compare)
==========================================  ======================  ======================

The abstract's antenna figures follow the new wiring, so the hand-off LEF
differs from that of Release 1.3 in its ``ANTENNA*`` lines alone (1,306
lines). The UPF is the committed file and equals that of Release 1.3.

6. Masks
========

``make eco-masks`` compared the top GDS of the rebuilt Release 1.3 top with
that of Release 1.4, layer by layer (293 s). Every drawn layer and its fill
changed but ``TopVia2`` and ``TopMetal2``, which hold only the supply straps::

    gds_layers: masks changed: Activ, Cont, GatPoly, Metal1, Metal2, Metal3, Metal4, Metal5,
                NWell, TopMetal1, TopVia1, Via1, Via2, Via3, Via4, pSD
    gds_layers: 19 same, 28 changed, 0 not compared in 293 s

No spare cell was taken into use, and the spares stand where the new
placement put them.

7. Sign-off
===========

Both levels were signed off in the working checkout, the bank first. The
bank gave SIGNOFF PASS (30 checks). The first top run failed only its record::

    PASS  frozen       4 of 4 items passed, 169 s
    PASS  equiv        6 of 6 items passed, 453 s
    PASS  slack        90 of 90 items passed, 528 s
    FAIL  record       18 of 20 items passed, 0 s
            fail cell_area_um2: 3.9729e+05, recorded as 4.349e+05 (within 8.7e+03)
            fail setup_slack_ns: 1.0565, recorded as 0.7778 (within 0.174)
    SIGNOFF FAIL kittiwake_mfe (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

Both figures improved. ``runs/signoff.csv`` was renewed for them by a run
of the placement, parasitics and slack checks with ``--record`` (d3a508c),
and the whole top sign-off was then run again on the same layout::

    PASS  drc          3 of 3 items passed, 2629 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kittiwake_mfe: 32 passed; not applicable: rebuilt, faults

Its figures equal those of the first run. An earlier whole top run, started
while the bank had not yet been signed off in this build folder, was
stopped, and its LVS check had reported the bank as not shown clean. It is
not counted.

The project's own checks on the final netlists passed, each with its broken
case failing: scan shift, reset in four states, isolation with RAM traffic,
BIST after power returns, supply straps, floorplan and flat timing. The
full deck passed at the top (``make drc-full``, the top only, since the
bank's GDS equals that of Release 1.3, whose full deck passed). The top's
figures from sign-off are listed below.

==========================================  ======================  ======================
Figure                                      Release 1.3             Release 1.4
==========================================  ======================  ======================
Setup / hold slack                          +0.778 / +0.130 ns      +1.056 / +0.117 ns
Workload power, block                       88.21 mW                87.49 mW
Cells synthesized / placed                  15,680 / 28,849         15,771 / 25,714
Cell area                                   434,900 um2 (record)    397,294 um2
Clock insertion (``clk``, slow)             2.46 ns                 2.50 ns
Register skew (Specification 4.4: 0.55 ns)  414 ps                  910 ps
Port register skew                          176 ps                  220 ps
Static IR drop                              0.57%                   0.55%
==========================================  ======================  ======================

The register skew misses its target of Specification 4.4, although
sign-off's clock check passed. Its cause was not analysed in this session.

8. Not run
==========

The following were not run for Release 1.4: ``make release`` on a clean
checkout, ``make handoff``
and ``make handoff-read`` with the renewed top views (the hand-off set of
Release 1.3 stands), ``make release-compare`` of 1.3 against 1.4, the
current-density check, and a metal-only ECO attempt on the spares.
