.. ==========================================================================
.. release_1_1.rst
.. Release 1.1 against Release 1.0
.. ==========================================================================

======================
Release 1.1 run record
======================

Release 1.1 keeps the frozen RTL (204f1f2) and the locked limits of Release
1.0, and changes the bank's timing views, the top's clock tree, the spare
cells of both levels and the testbench of the bank. Each section below
gives the cause, the fix and the runs. The last sections compare the two
releases and record the release runs.

1. Bank views by mode
=====================

The bank's timing views of Release 1.0 were written in ``func``, where case
analysis holds ``scan_mode``, ``scan_en`` and ``bist_enable``. The models
therefore had no arc at ``bist_start``, ``bist_enable`` or ``scan_en``, and
the top's timing, its ECO and the crosstalk bound could not see the bank's
part of the BIST start path. That path, from ``u_bist.start_q[2]`` into
``u_bank2/u_bist.start_request``, missed the bound by 0.213 ns in ``bist``.

The sign-off command reads one Liberty file per corner for a macro, and a
mode's ``vars`` do not reach the macro's paths (a trial run stopped with
``there is no file build/mfe_bank/layout/views/$bank_mode_view_slow.lib``).
The views are therefore written from ``constraints/mfe_bank/all_modes.sdc``,
which leaves those three ports free, so that one model per corner holds the
arcs of every mode. The top's own case analysis on the bank's pins turns off
the arcs that start at them. The hand-off set names the models
``mfe_bank_all_modes_CORNER.lib`` and the block's own
``kittiwake_mfe_func_CORNER.lib``, and the manifest gives the modes of each
model and constraint file.

The top's sign-off timing with the bank's views and the flat timing of
both final netlists are listed below by mode for the release layouts
(record run of ``top_route_6`` and ``make flat-timing``). Setup is at the
slow corner and hold at the fast one, worst over every path group.

===============  ==========  ==========  ==========  ==========
Mode             Setup,      Hold,       Setup,      Hold,
                 bank views  bank views  flat        flat
===============  ==========  ==========  ==========  ==========
``func``         +0.954 ns   +0.147 ns   +0.605 ns   +0.108 ns
``func_sw_off``  +0.954 ns   +0.147 ns   +0.605 ns   +0.108 ns
``scan_shift``   +3.042 ns   +0.147 ns   +2.972 ns   +0.108 ns
``bist``         +0.954 ns   +0.147 ns   +0.605 ns   +0.108 ns
===============  ==========  ==========  ==========  ==========

The flat figures are lower because the flat timing counts the port delays
from the mean clock arrival of every register, the banks' included, which
lies 0.3 ns earlier than the top's own mean, and because it times the
banks' insides as well. The BIST start path of Release 1.0 now shows in the
top's own timing, and the crosstalk bound meets it (run record Crosstalk
bound, section 6). The integrator-style read of the hand-off set (``make
handoff-read``) is recorded with the release run in section 8.

2. Clock tree
=============

The top's insertion delay at the slow corner rose from 2.78 to 3.04 ns with
the bank-pin spread (1a1b8c6, dcd90aa) and to 3.33 ns with the ECO against
the crosstalk bound (cf4732a). Neither ECO touched a clock cell at either
level. Both rises come from the tree stage, which is built anew on each
placement. The bound ECO changed the bank's views, hence the top's netlist
and placement, and on that placement the tree builder drove two of the four
unrepeated 1.5 to 2 mm wires across the channels to the banks' ``clk`` pins
with 2-strength buffers. Those pins came 0.5 ns late, and the builder held
every register back to balance them with the bank's own insertion delay.
The layouts were rebuilt at each commit and measured with the sign-off
command's clock check, as listed below.

=========================  ===========  ===========  ===========  ===========
Figure (slow corner)       37777e1      dcd90aa      d8f5c89      d8f5c89
                                                     (1.0)        without
                                                                  buf_2
=========================  ===========  ===========  ===========  ===========
Insertion delay            2.784 ns     3.045 ns     3.333 ns     2.655 ns
Skew                       0.512 ns     0.575 ns     0.620 ns     0.368 ns
Port registers from mean   0.183 ns     0.217 ns     0.331 ns     0.172 ns
Bank pins u_bank0 to 3     1.40 to      1.50 to      1.71 to      1.32 to
                           1.60 ns      1.66 ns      2.31 ns      1.70 ns
Bank's own insertion       1.33 ns      1.40 ns      1.40 ns      1.40 ns
Channel drivers            buf_8, 16    buf_4        buf_2, 4, 8  buf_4, 8, 16
=========================  ===========  ===========  ===========  ===========

Of the first rise of 0.26 ns, 0.07 ns came from the bank's own insertion
delay and the rest from the tree built on the new placement. The ECOs resized 12 to 23
sink flops and rerouted 6 to 13 clock nets by 17 to 45 um, which moved the
mean latency by 0.007 ns at most. Without the 2-strength buffer the tree on
the release placement met every target of Kittiwake-MFE Specification,
section 4.4, and on four placements its bank pins stayed at or below
1.74 ns. The tree stage now uses 4, 8 and 16-strength buffers and stops when
a bank pin or the registers' mean misses its target on the placement's
estimates.

The tree of the Release 1.1 layouts reads as listed below (sign-off clock
check, slow corner). Every figure meets its target.

=========================  ========  ============  ============
Figure                     Target    Release 1.0   Release 1.1
=========================  ========  ============  ============
Insertion delay            3.1 ns    3.333 ns      3.039 ns
Skew among the registers   0.55 ns   0.620 ns      0.430 ns
Port registers from mean   0.30 ns   0.331 ns      0.285 ns
Bank pins, late arrival    1.75 ns   1.83 to       1.37 to
                                     2.44 ns       1.55 ns
=========================  ========  ============  ============

The insertion delay of 3.04 ns is about the sum of the way to the farthest
bank pin and the bank's own 1.40 ns, which the top balances its registers
against.

3. Hold cells
=============

``make hold-cells`` lists each level's hold cells by the class of path that
they delay, by the stage that added them and by the corner of least hold
slack at the end. The bank of Release 1.0 held 791, listed below.

=====================  ========  =======  ========  =====
Class (bank, 1.0)      Tree      Global   ECO       All
                                 route    (bound)
=====================  ========  =======  ========  =====
Macro data and mask    144       67       269       480
Macro address          41        12       58        111
Macro BIST input       25        19       28        72
Macro control          6         1        6         13
Register data          64        6        28        98
Scan shift             1         8        8         17
All                    281       113      397       791
=====================  ========  =======  ========  =====

The macros' data, mask and address inputs take 591 of them. The macros hold
these inputs 1.05 ns after the clock at the slow corner (0.41 ns at the
fast), and a register at the macro gives them less than 0.5 ns. The ECO's
hold repair against the bound's fast side, with every coupling left out,
added 397. At the end the fast corner has the least hold slack on every
cell's endpoints.

The macros were then clocked from a branch of their own, ahead of the
registers, in four builds. Every one missed the bank's crosstalk bound,
because the read-modify-write path into the macros (capture, decode, merge
and encode) loses the same time, and in Release 1.0 it met the bound by
only 0.197 ns.

=====================================  ===========  ==============  =========
Build (run)                            Hold cells   Bound (slow)    Nominal
=====================================  ===========  ==============  =========
Macros on the register tree (1.0)      791          +0.197 ns       +0.534 ns
Own branch, 0.5 ns (``bank_clk_1``)    229          -0.317 ns       +0.706 ns
Own branch, 0.7 ns (``bank_clk_2``)    about 340    -0.297 ns       +0.635 ns
The same, repair at high effort        about 310    -0.613 ns       +0.611 ns
(``bank_clk_3``)
The same, repeaters over 600 um        318          -0.293 ns       +0.463 ns
(``bank_clk_4``)
=====================================  ===========  ==============  =========

The first two counts are those of ``make hold-cells``, the others the sums
of the repair stages' logs, where the global route's share of
``bank_clk_2`` and ``bank_clk_3`` was not kept and is taken as that of
``bank_clk_4`` (20). The bound of ``bank_clk_2`` is the ECO's own report
before its last round, which changed no cell on the failing paths.

A smaller lead saves few cells, because the fast corner binds at the end
and there a lead of 0.3 ns at the slow corner is worth about 0.14 ns. The
macros therefore stay on the register tree's leaves, and the hold cells
stay as the price of the read-modify-write path. DR-16's budget of 500 had
counted one delay cell for each macro data and mask input at the slow
corner. It left out the fast side of the bound, which calls for a second
round on the same inputs.

The bank of Release 1.1 (``bank_route_4``) holds 869 hold cells, listed
below. The spare cells moved the placement, and the classes grew with it.

=====================  ========  =======  ========  =====
Class (bank, 1.1)      Tree      Global   ECO       All
                                 route    (bound)
=====================  ========  =======  ========  =====
Macro data and mask    162       71       297       530
Macro address          57        15       51        123
Macro BIST input       25        19       44        88
Macro control          4         1        11        16
Register data          62        2        34        98
Scan shift             3         1        10        14
All                    313       109      447       869
=====================  ========  =======  ========  =====

The top holds 986 hold cells (882 in Release 1.0). The ROB's data registers,
which take the banks' returns, hold 360, the dispatch registers 192, the
banks' inputs 111 and the request skid 83. The route stage added 535 of
them after the repeaters on wires over 1 mm (run record Crosstalk bound,
section 6), where Release 1.0's ECO added 400.

4. Spare cells
==============

Both levels carry clusters of spare cells (Kittiwake-MFE Specification,
section 6.7): the bank 12 clusters of 11 cells (132 with the tie pairs,
1,698 um2), the top 14 (154 cells, 1,981 um2). Each cluster holds two
inverters, two NAND2, a NOR2, a multiplexer, an XOR2, a buffer and a flop
with reset, all inputs tied, and every name starts with ``spare_``. They
were built and signed off on their own first (run record Spare-cell builds),
where both levels passed the sign-off command with no entry for them, and
the routed utilization rose by 0.04 points in the bank and 0.01 at the top.
The release layouts carry the same clusters.

5. Mutant survivors
===================

The cause is given in the run record Bank mutant survivors at a release and
in Kittiwake-MFE Test Plan, section 6. A ``--release`` run counts the main
testbench alone, and the four mutants do not reach a port of the top. The
bank's own bench now cuts a BIST run short and catches 104 outside a
release.

6. Smaller items
================

``make antenna-strict-case`` runs the stricter antenna deck on a drawn
layout, a gate of 0.13 um2 on 200 um2 of Metal1 whose diode joins it only on
Metal2. The stricter deck gives 7 markers (``Ant.b`` on every layer) and the
kit's own deck none, and the rule fails unless markers come. On the block's
GDS of Release 1.1 the stricter deck (``make antenna-strict``) gave 0
markers.

DR-7 was judged again on the Release 1.1 top (``top_grt_4``). The global
route leaves 10 gcell edges over the adjusted capacity by 14 tracks, against
13 by 19 in Release 1.0, again at the south end of the east column, where
the status nets turn into the south band, and one edge beside the
south-east corner of ``u_bank0``. The picture ``kittiwake_mfe_grt.png``
shows them. The detailed route and the ECO end with no marker. The row
stays failed, with its best figure of 3 edges by 3 tracks (``top_grt_3``).

7. Release 1.0 and Release 1.1
==============================

The two releases are compared below. The figures of 1.0 are those of its
record runs (``bank_route_3``, ``top_route_5``, ``xtalk_6``), those of 1.1
of its record runs (``bank_route_4``, ``top_route_6``, ``xtalk_11``). Setup
is at the slow corner and hold at the fast one.

===================================  ====================  ====================
Figure                               Release 1.0           Release 1.1
===================================  ====================  ====================
Bank setup, func and bist            +0.567 ns             +0.632 ns
Bank setup, scan_shift               +26.403 ns            +25.916 ns
Bank hold, every mode                +0.106 ns             +0.128 ns
Top setup, func, func_sw_off, bist   +0.288 ns             +0.954 ns
(bank views)
Top setup, scan_shift (bank views)   +2.240 ns             +3.042 ns
Top hold, every mode (bank views)    +0.126 ns             +0.147 ns
Flat setup / hold                    +0.103 / +0.115 ns    +0.605 / +0.108 ns
Crosstalk bound, bank, setup / hold  +0.197 / +0.100 ns    +0.074 / +0.087 ns
Crosstalk bound, flat, setup / hold  -0.213 (bist) /       +0.074 / +0.035 ns
                                     +0.111 ns
Insertion delay, skew, port skew     3.333 ns, 620 ps,     3.039 ns, 430 ps,
                                     331 ps                285 ps
Hold cells, bank / top               791 / 882             869 / 986
Placed cells, bank / top             20,872 / 23,319       21,176 / 26,366
Synthesized cells, bank / top        14,849 / 15,870       14,849 / 15,690
Spare cells, bank / top              none                  132 / 154
Utilization routed, bank / top       55.39% / 85.03%       55.43% / 85.52%
Power on the workload, bank / top    29.8 / 141.5 mW       29.5 / 141.1 mW
Static IR drop, bank / top           0.06% / 0.61%         0.08% / 0.68%
DR-7, top global route               13 edges, 19 tracks   10 edges, 14 tracks
===================================  ====================  ====================

The top's placed cells grew by 3,047: the repeaters on wires over 1 mm and
the ECO's larger setup margin under the bound take most of them, and the
hold cells 104. The top's setup slack on the flow's parasitics rose by
0.67 ns with them.

8. Release runs
===============

Both levels were signed off with ``--record`` in the working checkout on
the layouts of bfb7776 (SIGNOFF PASS, the bank with 29 checks and the top
with 30), and ``runs/signoff.csv`` holds their figures. Every own check
passed on the same layouts (``make signoff-checks``), and ``make crosstalk``
met the bound (``xtalk_11``).

``make release`` then ran from a clean checkout of the release commit
(c886002) with an empty build folder, and its lock check passed at both
levels. It rebuilt both levels byte for byte as the record layouts (the
same DEF at both levels) and ended as listed below, in 58 minutes 51
seconds.

::

    SIGNOFF PASS mfe_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS kittiwake_mfe: 31 passed; not applicable: frozen, rebuilt, faults
    CHECK scan_shift: passed
    CHECK four_state: passed
    CHECK isolation: passed
    CHECK bist_power_cycle: passed
    CHECK supply_straps: passed
    CHECK floorplan: passed
    CHECK flat_timing: passed

The record check passed at both levels (19 and 20 figures), so every
figure of the release run equals the record within the command's bounds.
In the same checkout ``make crosstalk`` met the bound at both levels in
every mode and at both corners (the figures of ``xtalk_11``), ``make
handoff`` built both folders, and ``make handoff-read`` timed the block
from the set alone within 3 ps of sign-off in every mode and corner::

    handoff_compare: every mode and corner within 3 ps of sign-off

The UPF read in the layout tool took 1 of its 24 commands, as in Release
1.0. CI (``.ci/run`` with an empty ``HOME``) passed on a clean clone of the
release commit in 9 minutes 54 seconds.
