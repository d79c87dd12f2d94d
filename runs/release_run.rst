.. ==========================================================================
.. release_run.rst
.. Release bars on the signed-off layouts
.. ==========================================================================

=====================
Release sign-off runs
=====================

1. First release runs
=====================

The sign-off command was run with ``--release`` on each level, each with its
own output folder, on the layouts signed off by the ``make signoff`` run on
b899a42 (frozen RTL 204f1f2), after the outline goals of the locked limits
were copied in (9c21117). Both levels passed. At a release the bank's own
bench does not count, so its coverage and mutants rest on the main testbench
through ``dut.u_bank2``. The verdict lines and the survivors are listed below.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  structure    7 of 7 items passed, 9 s
    PASS  antenna      1 of 1 items passed, 46 s
    PASS  grid         7 of 7 items passed, 94 s
    PASS  crossings    4 of 4 items passed, 128 s
    PASS  placement    3 of 3 items passed, 148 s
    PASS  equiv        6 of 6 items passed, 213 s
    PASS  bench        11 of 11 items passed, 264 s
    PASS  parasitics   3 of 3 items passed, 301 s
    PASS  rtl          6 of 6 items passed, 302 s
    PASS  electrical   28 of 28 items passed, 304 s
    PASS  corners      15 of 15 items passed, 304 s
    PASS  slack        63 of 63 items passed, 325 s
    PASS  routing      6 of 6 items passed, 366 s
    PASS  power        3 of 3 items passed, 372 s
    PASS  constrained  26 of 26 items passed, 415 s
    PASS  exceptions   3 of 3 items passed, 415 s
    PASS  clocks       15 of 15 items passed, 415 s
    PASS  sdc          29 of 29 items passed, 415 s
    PASS  ir           2 of 2 items passed, 486 s
    PASS  macros       15 of 15 items passed, 487 s
    PASS  coverage     3 of 3 items passed, 495 s
    PASS  gatesim      16 of 16 items passed, 508 s
    PASS  lvs          12 of 12 items passed, 515 s
    PASS  drc          3 of 3 items passed, 538 s
    PASS  mutants      2 of 2 items passed, 569 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mfe_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
            note: survivor 0 (all): rtl/bank/mfe_bank_datapath.sv:280: u_datapath.decode_address[10] stuck at 0 (Yosys's $aldff, pin Q, bit 10 of 11)
            note: survivor 8 (all): rtl/bank/mfe_sram_1p512x64.sv:24: u_bist.address[4] inverted at pin A_BIST_ADDR of u_data1.u_macro
            note: survivor 91 (control): rtl/bank/mfe_bank_bist.sv:94: 'start_request & bist_select & ~bist_busy' stuck at 0 as the condition of 'end else if (start_request & bist_select & ~bist_busy) begin', in the logic of u_bist.bist_done
            note: survivor 95 (control): rtl/bank/mfe_bank_scheduler.sv:174: u_datapath.buffer_read stuck at 1
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    7 of 7 items passed, 11 s
    PASS  placement    3 of 3 items passed, 56 s
    PASS  equiv        6 of 6 items passed, 109 s
    PASS  antenna      1 of 1 items passed, 154 s
    PASS  rtl          6 of 6 items passed, 156 s
    PASS  bench        12 of 12 items passed, 158 s
    PASS  parasitics   3 of 3 items passed, 204 s
    PASS  electrical   37 of 37 items passed, 207 s
    PASS  slack        93 of 93 items passed, 208 s
    PASS  corners      18 of 18 items passed, 209 s
    PASS  crossings    12 of 12 items passed, 211 s
    PASS  coverage     3 of 3 items passed, 211 s
    PASS  grid         9 of 9 items passed, 290 s
    PASS  clocks       32 of 32 items passed, 514 s
    PASS  constrained  33 of 33 items passed, 514 s
    PASS  exceptions   3 of 3 items passed, 514 s
    PASS  gatesim      16 of 16 items passed, 556 s
    PASS  sdc          43 of 43 items passed, 611 s
    PASS  macros       7 of 7 items passed, 635 s
    PASS  power        4 of 4 items passed, 636 s
    PASS  routing      6 of 6 items passed, 715 s
    PASS  ir           3 of 3 items passed, 753 s
    PASS  drc          3 of 3 items passed, 863 s
    PASS  lvs          10 of 10 items passed, 915 s
    PASS  mutants      2 of 2 items passed, 979 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kittiwake_mfe: 31 passed; not applicable: frozen, rebuilt, faults
            note: survivor 23 (all): rtl/bank/mfe_sram_1p512x64.sv:24: u_bank0.u_bist.address[2] inverted at pin A_BIST_ADDR of u_bank0.u_data1.u_macro
            note: survivor 25 (all): rtl/bank/mfe_bank_datapath.sv:355: u_bank0.u_datapath.evt_macro is never reset
            note: survivor 93 (control): rtl/top/mfe_dispatch.sv:86: u_dispatch.g_bank[2].valid_q is never reset
            note: survivor 109 (control): rtl/bank/mfe_bank_bist.sv:188: bit 1 of the value after 'first_macro = 3'(m);' stuck at 0, in the logic of u_bank3.u_bist.first_macro (Yosys's $mux, pin Y, bit 1 of 2)

The bank's survivors 0 and 91 appear only at a release, because the bank's
own bench killed them. They are taken up by new testbench cases, as are the
survivors 25, 93 and 95, which earlier readings judged unobservable at the
ports (Kittiwake-MFE Test Plan, section 6).


2. Release run of Release 1.0
=============================

``make release`` (``make signoff`` with ``SIGNOFF_FLAGS=--release``) ran on
a fresh clone of commit 73f721e, with an empty build folder, at 22:33 UTC,
and took 1 hour 3 minutes (1:02:32 wall clock, exit 0). It built both
levels from the committed files to GDS and views,
ran the sign-off command with ``--release`` on the bank and then the top,
and then the project's own checks on the final netlists and layouts. The
clone stood in a folder with no lock beside it, so the lock check reads not
applicable there; the ``--record`` runs in the working checkout compared the
lock and passed it. Both levels gave ``SIGNOFF PASS``, and every record
figure equalled the figure of the ``--record`` runs on the layouts of
d8f5c89 (bank 19 of 19, top 20 of 20), so the clean build reproduced those
layouts. The bank's verdict lines::

    N/A   lock         (no lock folder beside the clone; line shortened)
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 6 s
    PASS  design       14 of 14 items passed, 9 s
    PASS  structure    7 of 7 items passed, 20 s
    PASS  grid         7 of 7 items passed, 266 s
    PASS  placement    3 of 3 items passed, 292 s
    PASS  antenna      1 of 1 items passed, 327 s
    PASS  equiv        6 of 6 items passed, 393 s
    PASS  parasitics   3 of 3 items passed, 409 s
    PASS  electrical   28 of 28 items passed, 412 s
    PASS  corners      15 of 15 items passed, 413 s
    PASS  slack        63 of 63 items passed, 414 s
    PASS  crossings    4 of 4 items passed, 417 s
    PASS  bench        11 of 11 items passed, 529 s
    PASS  coverage     3 of 3 items passed, 556 s
    PASS  routing      6 of 6 items passed, 561 s
    PASS  constrained  26 of 26 items passed, 582 s
    PASS  exceptions   3 of 3 items passed, 583 s
    PASS  clocks       15 of 15 items passed, 583 s
    PASS  sdc          29 of 29 items passed, 583 s
    PASS  macros       15 of 15 items passed, 732 s
    PASS  power        3 of 3 items passed, 764 s
    PASS  rtl          6 of 6 items passed, 783 s
    PASS  lvs          12 of 12 items passed, 784 s
    PASS  drc          3 of 3 items passed, 791 s
    PASS  gatesim      16 of 16 items passed, 800 s
    PASS  ir           2 of 2 items passed, 839 s
    PASS  mutants      2 of 2 items passed, 869 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mfe_bank: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The top's::

    N/A   lock         (no lock folder beside the clone; line shortened)
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 18 s
    PASS  equiv        6 of 6 items passed, 130 s
    PASS  placement    3 of 3 items passed, 132 s
    PASS  crossings    12 of 12 items passed, 144 s
    PASS  antenna      1 of 1 items passed, 145 s
    PASS  grid         9 of 9 items passed, 220 s
    PASS  bench        12 of 12 items passed, 226 s
    PASS  parasitics   3 of 3 items passed, 820 s
    PASS  rtl          6 of 6 items passed, 923 s
    PASS  electrical   37 of 37 items passed, 931 s
    PASS  slack        90 of 90 items passed, 936 s
    PASS  corners      18 of 18 items passed, 1000 s
    PASS  macros       7 of 7 items passed, 1116 s
    PASS  gatesim      16 of 16 items passed, 1214 s
    PASS  clocks       32 of 32 items passed, 1218 s
    PASS  constrained  33 of 33 items passed, 1219 s
    PASS  exceptions   3 of 3 items passed, 1222 s
    PASS  power        4 of 4 items passed, 1223 s
    PASS  sdc          43 of 43 items passed, 1227 s
    PASS  coverage     3 of 3 items passed, 1230 s
    PASS  routing      6 of 6 items passed, 1233 s
    PASS  ir           3 of 3 items passed, 1463 s
    PASS  drc          3 of 3 items passed, 1510 s
    PASS  lvs          10 of 10 items passed, 1566 s
    PASS  mutants      2 of 2 items passed, 1747 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kittiwake_mfe: 30 passed; not applicable: lock, frozen, rebuilt, faults

The survivors of the mutant checks were 8, 95, 97, 99, 104 and 105 at the
bank, where the bank's own bench does not count at a release, and 23, 25, 93
and 109 at the top. The directed cases of the release commit caught the
bank's 0 and 91 of the first release run; the bank's 97, 99, 104 and 105
were caught in the first release run but not in this one, for a reason not
found (Kittiwake-MFE Test Plan, section 6). Both levels pass their mutant
limits with them (bank 96.7% and 75%, top 93.3% and 90%). The cause was
found later (run record Bank mutant survivors at a release). The first
release run had left 97, 99, 104 and 105 as well, and its list in section 1
names only two survivors of each draw.

Every own check passed on its own merit, since ``signoff/pending`` holds no
row to excuse one: scan
shift through all 29 chains, the four-state reset check, the isolation and
BIST power-cycle simulations of the final netlists, the supply strap check,
the floorplan and scan checks of both levels and the flat timing of both
final netlists (+0.103 ns setup at the slow corner, +0.115 ns hold at the
fast corner), each with its broken input failing::

    CHECK scan_shift: passed
    CHECK four_state: passed
    CHECK isolation: passed
    CHECK bist_power_cycle: passed
    CHECK supply_straps: passed
    CHECK floorplan: passed
    CHECK flat_timing: passed

Against the ``make signoff`` run on b899a42 (run record Last make signoff
run), the figures moved for the reasons listed below.

=================================  =============================================
Change                             Cause
=================================  =============================================
Top setup +0.315 to +0.288 ns,     The bank's east pins spread for DR-7, and the
hold +0.126 ns (unchanged)         ECO of both levels repairing against the
                                   crosstalk bound (run record Crosstalk bound)
Bank setup +0.589 to +0.567 ns,    The same ECO, whose hold repair with every
hold +0.116 to +0.106 ns           coupling left out added hold cells
Top timed endpoints 34,341 to      ``rst_n`` and ``apb_presetn`` held at 1 by
31,706, excepted 7,824 to          case analysis in ``scan_shift``
2,552, exceptions 18 to 19         (Kittiwake-MFE Specification, section 4.3)
Top clock latency 2.78 to          Spread bank pins and the bound ECO (run
3.33 ns, port skew 183 to          record Top routing, ECO and sign-off)
331 ps
Bank synthesized cells 14,849,     Top synthesis reads the bank's changed views
top 15,720 to 15,870
=================================  =============================================

CI (``.ci/run``) passed on a fresh clone of 73f721e with an empty home
folder, in about 15 minutes with four sign-off jobs.

3. Confirmation run on the release commit
=========================================

``make release`` ran again on a fresh clone of the Release 1.0 commit
itself (f869e7f), which adds only documents and run records to 73f721e,
with an empty build folder, from 23:52 UTC. It took 1:02:39 (exit 0) and
gave the same verdicts: ``SIGNOFF PASS mfe_bank: 29 passed`` and ``SIGNOFF
PASS kittiwake_mfe: 30 passed``, with the record check passing at both
levels (19 of 19 and 20 of 20 figures), and every own check passed
(scan_shift, four_state, isolation, bist_power_cycle, supply_straps,
floorplan, flat_timing).
