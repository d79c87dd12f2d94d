.. ==========================================================================
.. signoff_run.rst
.. Excerpt of the last make signoff run
.. ==========================================================================

=========================
Last make signoff run
=========================

1. Run
======

One run of ``make signoff`` on commit 3ea941e (RTL 204f1f2) rebuilt the
top from its ECO, since the ECO script had changed, found the rest of both
levels up to date, ran the sign-off command on the bank and then on the
top, and ran every own check. It took 30 minutes with six threads a level.
The verdict lines and the own checks' lines of its log are listed below.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 3 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  structure    7 of 7 items passed, 8 s
    PASS  crossings    4 of 4 items passed, 36 s
    PASS  antenna      1 of 1 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 59 s
    PASS  grid         7 of 7 items passed, 71 s
    PASS  placement    3 of 3 items passed, 95 s
    PASS  rtl          6 of 6 items passed, 116 s
    PASS  parasitics   3 of 3 items passed, 200 s
    PASS  electrical   28 of 28 items passed, 208 s
    PASS  corners      15 of 15 items passed, 208 s
    PASS  slack        63 of 63 items passed, 209 s
    PASS  coverage     3 of 3 items passed, 276 s
    PASS  routing      6 of 6 items passed, 279 s
    PASS  bench        11 of 11 items passed, 279 s
    PASS  constrained  26 of 26 items passed, 301 s
    PASS  clocks       15 of 15 items passed, 301 s
    PASS  exceptions   3 of 3 items passed, 301 s
    PASS  sdc          29 of 29 items passed, 301 s
    PASS  macros       15 of 15 items passed, 360 s
    PASS  power        3 of 3 items passed, 378 s
    PASS  lvs          12 of 12 items passed, 382 s
    PASS  gatesim      16 of 16 items passed, 384 s
    PASS  drc          3 of 3 items passed, 404 s
    PASS  ir           2 of 2 items passed, 405 s
    PASS  mutants      2 of 2 items passed, 424 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mfe_bank: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    7 of 7 items passed, 17 s
    PASS  placement    3 of 3 items passed, 65 s
    PASS  antenna      1 of 1 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 81 s
    PASS  grid         9 of 9 items passed, 138 s
    PASS  crossings    12 of 12 items passed, 149 s
    PASS  bench        12 of 12 items passed, 396 s
    PASS  parasitics   3 of 3 items passed, 441 s
    PASS  electrical   37 of 37 items passed, 444 s
    PASS  corners      18 of 18 items passed, 446 s
    PASS  slack        93 of 93 items passed, 447 s
    PASS  gatesim      16 of 16 items passed, 550 s
    PASS  power        4 of 4 items passed, 555 s
    PASS  macros       7 of 7 items passed, 556 s
    PASS  clocks       32 of 32 items passed, 615 s
    PASS  constrained  33 of 33 items passed, 615 s
    PASS  exceptions   3 of 3 items passed, 616 s
    PASS  sdc          43 of 43 items passed, 621 s
    PASS  coverage     3 of 3 items passed, 625 s
    PASS  routing      6 of 6 items passed, 628 s
    PASS  rtl          6 of 6 items passed, 747 s
    PASS  ir           3 of 3 items passed, 756 s
    PASS  drc          3 of 3 items passed, 763 s
    PASS  lvs          10 of 10 items passed, 780 s
    PASS  mutants      2 of 2 items passed, 896 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kittiwake_mfe: 31 passed; not applicable: frozen, rebuilt, faults
    CHECK scan_shift: passed
    CHECK four_state: passed
    CHECK isolation: passed
    CHECK bist_power_cycle: passed
    CHECK supply_straps: passed
    CHECK floorplan: passed
    CHECK flat_timing: passed
