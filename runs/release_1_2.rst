.. ==========================================================================
.. release_1_2.rst
.. Release 1.2 against Release 1.1
.. ==========================================================================

======================
Release 1.2 run record
======================

Release 1.2 keeps the frozen RTL (204f1f2) and the locked limits, and adds
metal and active fill to both levels, the kit's density rules and full DRC
deck, a current-density check of the supply grids and timing models of the
block for every mode. Each section below gives the cause, the fix and the
runs. Sections 5 and 6 compare the two releases and record the release
run of af12e3f, whose block models missed the netlist by up to 24 ps.
Section 7 records the third build and the release run of the release
commit c08d4c7, which closes every item.

1. Fill and density
===================

The kit's fill generator fills only inside a seal ring and runs flat. On
the whole bank its active step had not ended after 10 minutes, so the fill
stage clips each level into tiles of at most 400 um, gives each a
temporary ring and runs the generator on eight tiles at a time (bank 20
tiles in about 7 minutes, top 66 in about 15). With the generator alone
the bank stayed under the kit's global minimum of 35% on every layer but
the top metals, as the kit's density deck gave them:

==========  =============  ==============  ===================  ============
Layer       Unfilled       Generator       Generator, decaps,   Release
                                           second pass          layout
==========  =============  ==============  ===================  ============
Activ       33.3%          34.0%           38.3%                38.3%
Metal1      27.4%          28.0%           39.9%                40.0%
Metal2      16.3%          25.9%           33.9%                42.7%
Metal3      22.9%          26.9%           34.3%                40.0%
Metal4      17.2%          28.6%           39.1%                39.5%
Metal5      17.6%          24.3%           41.3%                41.8%
TopMetal1   5.8%           29.0%           29.0%                29.0%
TopMetal2   0.0%           41.2%           32.0%                32.0%
==========  =============  ==============  ===================  ============

The generator keeps 1.5 to 2 um from metal and places one fixed grid. Fill
is not allowed over a cell on Activ, and the bank's free area outside its
cells is 4.3% of its outline, so active fill alone could not reach 35%.
Decap cells in place of plain fill cells raised the unfilled bank's active
area to 37.2%, and the kit's main deck then gave no Metal1 marker (the
earlier note that decap cells break M1.b no longer held on this layout).
The generator's TopMetal2 columns gave 41.2% only with no room left for
the top's straps; with 3 um kept from them two 5 um columns fit between
straps (14.8%). A second pass at the rules' spacings on Activ, Metal1 to
Metal5 and the bank's TopMetal2, which replaces the generator's Metal2,
Metal3 and TopMetal2 fill, took every layer over its minimum (fourth
column: the bank with decaps before the Metal2 and Metal3 fill was
replaced, which still left those two at 33.9 and 34.3%).

The first full-deck run on the filled bank (``build/so_bank_deck``, 48
minutes) passed LVS and every DRC and density rule but the off-grid rules
of the second pass's layers (89,940 Metal5 markers and fewer on the
others): the fill centred each array in its area, off the 5 nm grid. The
arrays now move to the grid, the stage fails on any fill shape off it,
and the spacings keep 10 nm in hand for the move.

2. Clock tree of the top
========================

The decap cells change the bank's timing views by a few picoseconds,
because their Metal1 lies under the bank's wires. The top's synthesis and
placement then came out differently, and the tree stage stopped on its
targets (Kittiwake-MFE Specification, section 4.4):

=========================  ===============  ===============  ===============
Figure, slow corner        Release 1.1      1.2, buf_4 too   1.2, buf_8 and
                                                             buf_16 only
=========================  ===============  ===============  ===============
``u_bank0`` clock pin      1.591 ns         2.033 ns         1.699 ns
``u_bank1`` clock pin      1.485 ns         1.740 ns         1.565 ns
``u_bank2`` clock pin      1.566 ns         2.014 ns         1.697 ns
``u_bank3`` clock pin      1.592 ns         1.914 ns         1.619 ns
Register mean              about 3.0 ns     3.150 ns         2.929 ns
=========================  ===============  ===============  ===============

The tree builder drove the 1.9 mm channel wires to ``u_bank0`` and
``u_bank2`` with 4-strength buffers (0.43 ns for one stage). Repeaters on
clock wires over 400 or 600 um made every pin later (2.5 to 3.3 ns), and
upsizing the buffers on wires over 500 um after the tree gave 1.69 to
1.78 ns and a mean of 3.106 ns, still over. Without 4-strength buffers in
the tree's list the same placement met both targets.

3. Working checkout
===================

The layouts of the release commit were built in the working checkout and
renewed in ``runs/signoff.csv`` with ``--record --only`` the checks whose
figures moved (placement, routing, power, slack, size, constrained,
exceptions). The top's power counts each bank with its own run, which the
command finds only in a run of the bank that read its GDS and measured its
power, so the bank's LVS and power were run once more on the final GDS
first. Figures: bank setup +0.632 ns and hold +0.128 ns as in Release 1.1,
power 29.49 mW; top setup +0.886 ns, hold +0.117 ns, 15,745 synthesized
cells, 144.3 mW. The filled GDS gave the window densities of
Kittiwake-MFE Specification, section 6.8. CI (``.ci/run``, empty
``HOME``) passed on a clean clone in 773 s.

4. Release run
==============

``make release`` was started at 13:16 UTC from a clean checkout of the
release commit b4928c3 with an empty build folder
(``/var/cache/kittiwake/rel12_logs`` on the build machine). The bank was
rebuilt, filled and signed off with ``--release`` in 50 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1963 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mfe_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults

The density rules are among the drc check's items, and the record
figures of the working checkout held. The top's part of the run is
recorded below when it has ended. The full deck (``make drc-full``) was
started at 13:27 in the working checkout on the same layouts, since the
top's extra rules alone take over an hour. A digest of each level's top
cell (shape count and area of every layer, fill included, and every
placed instance) is equal in the working checkout and in the release
checkout at both levels.

==============================  ===============  ===========  ========  =========
Run                             Rules            Time         Markers   Result
==============================  ===============  ===========  ========  =========
Bank, release (main deck)       590 and density  1,963 s      0         pass
Bank, ``make drc-full``         862 and density  3,715 s      0         pass
==============================  ===============  ===========  ========  =========

The top was rebuilt, filled (66 tiles) and its sign-off started at 14:20.
It ended at 15:41 with SIGNOFF PASS with ``--release`` at 31 checks, the
density rules and the record included:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4526 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kittiwake_mfe: 31 passed; not applicable: frozen, rebuilt, faults

The kit's density run at the top gave Activ 38.23%, Metal1 to Metal5
38.41 to 44.89%, TopMetal1 30.23% and TopMetal2 54.79% globally, and no
window marker. The top's main deck wrote 10 M1.b markers, all inside
``u_bank1`` at bank-relative y = 1.465 um, each between a flop's Metal1
pin and the router's via patch on it, for example:

.. code-block:: text

   'M1.b' kittiwake_mfe edge-pair: (987.575,1131.785;987.8,1131.785)|(987.8,1131.895;987.695,1131.895)

The command takes the bank as a black box checked in its own run, which
passed on the same bank GDS, as did the bank's full deck, so they do not
count. The layout itself holds the patch in all four copies: the top's
final GDS covers the patch at each marker in every bank, and so does the
bank's own GDS. The flattened copy that the command checks
(``drc/checked.gds`` of its run folder) lacks it in ``u_bank1`` alone, at
each of the 10 places, which leaves a notch of 0.11 um between the pin
and the rest of the shape, and M1.b reports that notch. The markers
therefore come from the command's preparation of the layout, not from
the layout. They change no verdict, so no pending row was written, and
the command was not changed.

``make release`` ended with exit 0 after 2 hours 35 minutes, and every own
check passed with its broken input (scan shift, four-state reset,
isolation, BIST power cycle, supply straps, floorplan, flat timing and the
new current-density check). ``make crosstalk`` in the same checkout met
the bound in the bank (+0.070 ns setup, +0.088 ns hold) but not in the
flat top, whose rebuilt layout misses it in setup:

.. code-block:: text

   flat  func        slow_1p08V_125C  setup    0.462   -0.109   -0.571     -3.696       79
   flat  func        fast_1p32V_m40C  hold     0.094    0.086   -0.008      0.000        0

The worst path runs from ``u_decode_a/tail_q[3]`` to ``u_rob/seen_rob_q[3]``
(79 endpoints in ``func`` and ``bist``, 66 in ``func_sw_off``). The top's
ECO against the bound had ended at +0.002 ns on its own estimate, against
+0.289 ns in Release 1.1, so the rebuilt top keeps less in hand. This item
is open. ``make handoff`` and ``make handoff-read``, and the top's full
deck, had not ended when the session ended.

5. Release 1.1 against Release 1.2
==================================

The two releases are compared below from the build folders of their clean
checkouts, c886002 for Release 1.1 and af12e3f for Release 1.2 (the
release run of section 6). The table
was written by ``make release-compare`` with ``RELEASE_OLD`` and
``RELEASE_NEW`` set to those two folders (``build/release_compare``). Slacks,
DRC, IR drop, power, cells and utilization are those of each level's
sign-off report of the release run, and the crosstalk bound is that of
``make crosstalk`` in the same checkout (bank and flat top). The density
windows (lowest and highest 800 um window) were measured on each release's
final GDS by ``scripts/density_windows.py``. The current density is the
worst share of the technology LEF's limit on each layer over the supply
nets. For Release 1.2 it is that of ``make current-density`` in the release
checkout, and for Release 1.1, which had no such check, it was solved on the
1.1 layouts and power tables into ``build/release_compare/1.1``. Setup is
worst at the slow corner and hold at the fast one, and n/a marks a mode,
rail or layer that the level does not have.

.. Generated by scripts/release_compare.py (make release-compare), Release 1.1 against Release 1.2.

==============================  ==============  ===============  =============  ===============
Figure                          Bank 1.1        Bank 1.2         Top 1.1        Top 1.2
==============================  ==============  ===============  =============  ===============
Sign-off verdict                PASS, release   PASS, release    PASS, release  PASS, release
Setup slack, func (ns)          +0.632 (slow)   +0.632 (slow)    +0.954 (slow)  +0.844 (slow)
Setup slack, func_sw_off (ns)   n/a             n/a              +0.954 (slow)  +0.858 (slow)
Setup slack, scan_shift (ns)    +25.916 (slow)  +25.916 (slow)   +3.042 (slow)  +2.830 (slow)
Setup slack, bist (ns)          +0.632 (slow)   +0.632 (slow)    +0.954 (slow)  +0.844 (slow)
Hold slack, func (ns)           +0.128 (fast)   +0.128 (fast)    +0.147 (fast)  +0.118 (fast)
Hold slack, func_sw_off (ns)    n/a             n/a              +0.147 (fast)  +0.118 (fast)
Hold slack, scan_shift (ns)     +0.128 (fast)   +0.128 (fast)    +0.147 (fast)  +0.118 (fast)
Hold slack, bist (ns)           +0.128 (fast)   +0.128 (fast)    +0.147 (fast)  +0.118 (fast)
Crosstalk bound, setup (ns)     +0.074          +0.070           +0.074         +0.070
Crosstalk bound, hold (ns)      +0.087          +0.088           +0.035         +0.046
DRC rules run                   590             590 and density  590            590 and density
DRC markers                     0               0                0              0
Density rules in sign-off       not run         run              not run        run
Density Activ, windows (%)      30.7 / 36.0     37.2 / 39.7      27.5 / 35.2    35.9 / 40.1
Density GatPoly, windows (%)    20.6 / 28.8     21.1 / 30.5      19.6 / 29.5    20.2 / 32.3
Density Metal1, windows (%)     20.9 / 32.7     38.9 / 41.5      15.6 / 32.3    38.6 / 42.6
Density Metal2, windows (%)     11.9 / 20.0     35.6 / 58.0      5.8 / 21.4     36.3 / 60.2
Density Metal3, windows (%)     16.3 / 28.5     34.6 / 48.7      8.2 / 29.2     34.7 / 53.5
Density Metal4, windows (%)     12.5 / 21.6     32.3 / 43.2      8.4 / 24.0     25.9 / 43.1
Density Metal5, windows (%)     12.0 / 22.3     36.3 / 47.2      8.1 / 24.0     28.0 / 48.2
Density TopMetal1, windows (%)  5.8 / 6.0       24.2 / 30.7      5.6 / 20.6     24.6 / 33.7
Density TopMetal2, windows (%)  0.0 / 0.0       25.5 / 35.0      25.8 / 29.1    42.9 / 61.1
Current density Metal1 (%)      3.7 (VSS)       3.7 (VSS)        36.1 (VSS)     36.9 (VDD)
Current density Via1 (%)        2.6 (VSS)       2.6 (VSS)        14.8 (VSS)     15.9 (VSS)
Current density Via2 (%)        2.6 (VSS)       2.6 (VSS)        14.8 (VSS)     15.9 (VSS)
Current density Via3 (%)        2.6 (VSS)       2.6 (VSS)        14.8 (VSS)     15.9 (VSS)
Current density Metal4 (%)      0.1 (VDD)       0.1 (VDD)        n/a            n/a
Current density Via4 (%)        2.6 (VSS)       2.6 (VSS)        14.8 (VSS)     15.9 (VSS)
Current density Metal5 (%)      0.6 (VDD)       0.6 (VDD)        n/a            n/a
Current density TopVia1 (%)     1.9 (VSS)       1.9 (VSS)        10.5 (VSS)     11.3 (VSS)
Current density TopMetal1 (%)   0.0 (VDD)       0.0 (VDD)        8.7 (VSS)      8.8 (VSS)
Current density TopVia2 (%)     n/a             n/a              14.8 (VSS)     15.0 (VSS)
Current density TopMetal2 (%)   n/a             n/a              39.5 (VSS)     40.2 (VSS)
Static IR drop VDD (%)          0.079           0.078            0.675          0.720
Static IR drop VDD_SW (%)       n/a             n/a              0.075          0.075
Static IR drop VSS (%)          0.061           0.060            0.578          0.591
Power, workload (mW)            29.45           29.49            141.12         145.11
Synthesized cells               14,849          14,849           15,690         15,745
Placed cells                    21,176          21,176           26,366         27,340
Utilization (%)                 55.43           55.43            85.52          85.71
==============================  ==============  ===============  =============  ===============

The bank changed only by its fill and decap cells (section 1). Its timing
and cells are those of Release 1.1, and its power rose by 0.04 mW.
Release 1.1 had no fill and did not run the density rules, and its metal
windows lay at 0.0 to 32.7% in the bank and 5.6 to 32.3% at the top below
TopMetal2. The top was rebuilt on the bank's new views with another clock
tree (section 2) and an ECO that repairs against the crosstalk bound with
the bound's own estimates (section 6). It placed 974 more cells, kept
0.110 ns less setup and 0.029 ns less hold slack at sign-off, and met the
crosstalk bound with +0.070 ns of setup and +0.046 ns of hold. The rise of
the top's power by 4.0 mW was not analysed, and the kit's extra DRC rules
were left out of both release runs, as the reports note. They ran in
``make drc-full`` (section 6).

6. Second build and release run
===============================

The flat top of the first build missed the crosstalk bound, so the top's
ECO was changed (run record Crosstalk bound, section 7) and the top
rebuilt from its routed stage in the working checkout. The ECO's result
was byte-equal to its trial. The moved figures were renewed with
``--record --only`` placement, routing, power, slack, size, constrained
and exceptions (setup +0.844 ns, hold +0.118 ns, 418,664 um2 of cells
against 362,216, 145.1 mW against 144.3), and the block's models were
read again (run record Block timing models by mode, section 7). CI
(``.ci/run``, empty ``HOME``) passed on a clean clone of the release
commit in 504 s.

``make release`` was started at 18:50 UTC from a clean checkout of the
release commit af12e3f with an empty build folder
(``/var/cache/kittiwake/rel12b_logs`` on the build machine). The bank's
layout equals that of the first build (same final DEF), and it gave
SIGNOFF PASS with ``--release`` at 30 checks again. The top's routed ECO
equals the working checkout's (same DEF). ``make crosstalk`` in the same
checkout met the bound in every mode at both corners:

.. code-block:: text

   crosstalk: flat func slow_1p08V_125C setup 0.510 0.070 -0.440 0.000 0 0.844 0.224
   crosstalk: every mode of flat meets its bound at slow_1p08V_125C
   crosstalk: flat func fast_1p32V_m40C hold 0.049 0.046 -0.003 0.000 0 0.213 0.142
   crosstalk: every mode of flat meets its bound at fast_1p32V_m40C

The worst setup path under the bound is the bank's own
(``u_scheduler.capture_stage[33]`` to ``u_datapath.forward_check[10]``,
+0.070 ns), and the worst that starts or ends in the top has +0.224 ns.

The top's sign-off started at 19:43 and gave SIGNOFF PASS with
``--release`` at 31 checks, the density rules and the record included:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3852 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kittiwake_mfe: 31 passed; not applicable: frozen, rebuilt, faults

``make release`` ended with exit 0 after 2 hours 15 minutes, and every own
check passed with its broken input: scan shift, four-state reset,
isolation, BIST power cycle, supply straps, floorplan, flat timing (every
mode meets, +0.510 ns setup at the slow corner and +0.049 ns hold at the
fast one over both levels) and current density (top at most 40.2% of the
limit, at the middle south VSS tap, 64.25 mA). The top's figures of the
run are listed below beside those of the first build.

======================  ===============  ===============
Figure                  First build      Release run
======================  ===============  ===============
Setup / hold (ns)       +0.886 / +0.117  +0.844 / +0.118
Flat setup / hold (ns)  +0.462 / +0.094  +0.510 / +0.049
Crosstalk bound (ns)    -0.109 / +0.086  +0.070 / +0.046
Placed cells            23,242           27,340
Cell area (um2)         362,216          418,664
Power (mW)              144.26           145.11
Static IR drop (%)      0.730            0.720
======================  ===============  ===============

The top's full deck (``make drc-full DRC_FULL_LEVELS=kittiwake_mfe``)
ran on the same GDS beside the release run, with 862 rules and the
density rules, in 3,359 s, and passed with no marker counted:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3354 s
           note: black boxes, not checked inside: mfe_bank (passed in build/signoff/mfe_bank/report.json)
   drc-full: kittiwake_mfe drc pass

Its report files hold 28 markers, all inside the four bank copies, which
the command leaves to the bank's own runs: the 10 M1.b markers of section
4 in ``u_bank1`` again, and 18 minimum-area markers of the extra rules
(M1.d 2, M2.d 10, M3.d 4, M4.d 2), each a small shape at a bank's edge or
at one place repeated in all four copies. The bank's own full deck on the
same bank layout has no marker. The minimum-area markers were not traced
shape by shape. The bank's full deck then ran on the release run's bank
GDS and passed with no marker in any report file (862 rules and the
density rules, 4,196 s).

After the release run, ``make handoff`` (1,156 s) wrote both levels' sets,
and ``make handoff-read`` read the block's set alone: the netlist equals
sign-off within 3 ps in every mode and corner, and the models miss the
10 ps tolerance at the ports of the run record Block timing models by
mode, section 7 (worst ``req_valid`` hold by 24.2 ps), so the target
fails. ``make handoff-case``, ``make handoff-read-case`` and ``make
handoff-model-case`` failed on every broken input for its reason, among
them an abstract that leaves TopMetal2 open inside the outline::

  check_handoff_gds: FAIL build/handoff/kittiwake_mfe/kittiwake_mfe.gds: build/handoff/work/case/open_topmetal2.lef leaves TopMetal2 open inside the outline

``make density-windows`` gave the bank's windows of the first build again
and the top's of Kittiwake-MFE Specification, section 6.8.

7. Third build and release run
==============================

The block's models of the second build missed the netlist at up to seven
ports a mode and corner (run record Block timing models by mode, section
7). Their tables now come from OpenSTA at the layout tool's table points,
and a stage after the top's ECO puts a repeater at the pins of
``scan_in[8]`` and ``scan_in[10]``, whose first cells stood 745 um inside
the block (same record, section 8). The bank and the top up to its ECO are
unchanged; the top has two cells more (27,342 placed).

``make release`` was started at 23:50 UTC from a clean checkout of 4b7fc92
with an empty build folder (``/var/cache/kittiwake/rel13_logs`` on the
build machine). The release commit c08d4c7 was made after the run on the
same tree (both commits hold tree 67384eb). The run ended with exit 0 in
4,554 s, with SIGNOFF PASS and ``--release`` at both levels, the density
rules and the record included:

.. code-block:: text

   SIGNOFF PASS mfe_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kittiwake_mfe: 31 passed; not applicable: frozen, rebuilt, faults

Every own check passed with its broken input: scan shift, four-state
reset, isolation, BIST power cycle, supply straps, floorplan, flat timing
(+0.510 ns setup at the slow corner, +0.049 ns hold at the fast one) and
current density (no piece over its limit at either level; the top's
largest share 40.2% at the middle south VSS tap, 64.25 mA, and 36.9% on
Metal1 of VDD, as in the second build). The record check passed on the figures of
``runs/signoff.csv`` as recorded for the second build (cell area 418,710
against 418,664 um2, wire length 2,765,800 against 2,765,700 um, every
other figure equal), so the table was not renewed.

In the same checkout:

===============================  =========================================
Run                              Result
===============================  =========================================
``make drc-full``, bank          862 rules and density, 1,668 s, pass, no
                                 marker in any report file
``make drc-full``, top           862 rules and density, 2,021 s, pass;
                                 the report files hold the 28 markers
                                 inside the bank copies of section 6 (10
                                 M1.b, 18 M1.d to M4.d), which the command
                                 leaves to the bank's own run
``make crosstalk``               met in every mode at both corners: bank
                                 +0.070 / +0.088 ns, flat top +0.070 /
                                 +0.046 ns, crossing paths +0.224 /
                                 +0.142 ns
``make handoff``                 both sets written (bank 20 files, block
                                 45)
``make handoff-read``            pass: netlist within 3 ps of sign-off,
                                 models within 10 ps of the netlist in
                                 every mode and corner (every port within
                                 5 ps; run record Block timing models by
                                 mode, section 8)
``make handoff-case``,           each broken input failed for its reason
``handoff-read-case``,
``handoff-model-case``
===============================  =========================================

The two full decks ran side by side with the release's sign-off, with
four jobs each. The top's figures against the second build's release
run (``top_route_7`` and ``top_route_8`` in ``runs/runs.csv``):

======================  ===============  ===============
Figure                  af12e3f          c08d4c7
======================  ===============  ===============
Setup / hold (ns)       +0.844 / +0.118  +0.844 / +0.118
Flat setup / hold (ns)  +0.510 / +0.049  +0.510 / +0.049
Crosstalk bound (ns)    +0.070 / +0.046  +0.070 / +0.046
Placed cells            27,340           27,342
Cell area (um2)         418,664          418,710
Power (mW)              145.11           145.11
Static IR drop (%)      0.720            0.720
======================  ===============  ===============

The top's power (145.11 mW) counts each bank with its own run (29.49 mW,
four copies), so the top's own cells draw 27.16 mW, against about 23.3 mW
in Release 1.1 (141.12 mW less four banks of 29.45). The sign-off run's
per-cell figures (``power/instances.tsv``), split by the cells of the
routed stage before the ECO, give:

============================  ==============  ======  =========
Cells                         Stage           Count   Power
============================  ==============  ======  =========
Registers                     before the ECO  2,642   13.03 mW
Clock tree                    before the ECO  701     10.16 mW
Logic and repeaters           before the ECO  18,760  1.87 mW
Logic and repeaters           ECO and later   4,545   2.06 mW
Fill, decap, diodes, ties     all             112,133 0.05 mW
============================  ==============  ======  =========

The cells that this ECO added draw 2.06 mW, about half the rise; its
resized cells count with the cells before it. Release 1.1's ECO added
cells too, and its per-cell figures are not at hand, so the rise was not
split further between the ECOs, the clock tree and the registers.

The clock tree of the release run, at the slow corner: bank pins 1.41 to
1.67 ns, insertion delay (mean of the port registers, sign-off's clock
check) 2.68 ns, port registers at most 0.11 ns from their mean, and the
top's 2,560 registers on ``clk`` between 2.595 and 2.926 ns (OpenSTA on
the hand-off set; Kittiwake-MFE Specification, section 4.4). CI
(``.ci/run``, empty ``HOME``) passed on a clean clone of 4b7fc92 in 387 s.
The hand-off README's paragraph on how the models' tables are made
(``flow/handoff_readme.txt``) was added after the release run, so the
release run's set holds the text before it.
