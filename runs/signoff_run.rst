.. ==========================================================================
.. signoff_run.rst
.. Excerpt of the last make signoff run
.. ==========================================================================

=========================
Last make signoff run
=========================

1. Run
======

One run of ``make signoff`` on commit b899a42 (RTL 204f1f2) found both
levels built and up to date, ran the sign-off command on the bank and then
on the top, and ran every own check. It took 32 minutes with six threads a
level. The layouts are those of the flow of 7f34137, rebuilt by later
commits into the same top DEF. The verdict lines and the own checks' lines
of its log are listed below.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 3 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  structure    7 of 7 items passed, 10 s
    PASS  crossings    4 of 4 items passed, 69 s
    PASS  equiv        6 of 6 items passed, 97 s
    PASS  placement    3 of 3 items passed, 131 s
    PASS  grid         7 of 7 items passed, 134 s
    PASS  rtl          6 of 6 items passed, 137 s
    PASS  antenna      1 of 1 items passed, 149 s
    PASS  bench        11 of 11 items passed, 200 s
    PASS  parasitics   3 of 3 items passed, 256 s
    PASS  corners      15 of 15 items passed, 274 s
    PASS  electrical   28 of 28 items passed, 286 s
    PASS  slack        63 of 63 items passed, 288 s
    PASS  power        3 of 3 items passed, 289 s
    PASS  coverage     3 of 3 items passed, 298 s
    PASS  routing      6 of 6 items passed, 301 s
    PASS  exceptions   3 of 3 items passed, 373 s
    PASS  constrained  26 of 26 items passed, 373 s
    PASS  macros       15 of 15 items passed, 373 s
    PASS  clocks       15 of 15 items passed, 373 s
    PASS  sdc          29 of 29 items passed, 374 s
    PASS  ir           2 of 2 items passed, 402 s
    PASS  gatesim      16 of 16 items passed, 404 s
    PASS  drc          3 of 3 items passed, 425 s
    PASS  mutants      2 of 2 items passed, 441 s
    PASS  lvs          12 of 12 items passed, 470 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mfe_bank: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    7 of 7 items passed, 13 s
    PASS  antenna      1 of 1 items passed, 58 s
    PASS  grid         9 of 9 items passed, 67 s
    PASS  equiv        6 of 6 items passed, 75 s
    PASS  crossings    12 of 12 items passed, 110 s
    PASS  bench        12 of 12 items passed, 231 s
    PASS  macros       7 of 7 items passed, 231 s
    PASS  parasitics   3 of 3 items passed, 321 s
    PASS  placement    3 of 3 items passed, 344 s
    PASS  rtl          6 of 6 items passed, 365 s
    PASS  electrical   37 of 37 items passed, 406 s
    PASS  corners      18 of 18 items passed, 407 s
    PASS  slack        93 of 93 items passed, 408 s
    PASS  clocks       32 of 32 items passed, 505 s
    PASS  constrained  33 of 33 items passed, 530 s
    PASS  gatesim      16 of 16 items passed, 555 s
    PASS  exceptions   3 of 3 items passed, 555 s
    PASS  power        4 of 4 items passed, 556 s
    PASS  sdc          43 of 43 items passed, 562 s
    PASS  coverage     3 of 3 items passed, 563 s
    PASS  routing      6 of 6 items passed, 565 s
    PASS  drc          3 of 3 items passed, 711 s
    PASS  lvs          10 of 10 items passed, 726 s
    PASS  ir           3 of 3 items passed, 732 s
    PASS  mutants      2 of 2 items passed, 874 s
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
