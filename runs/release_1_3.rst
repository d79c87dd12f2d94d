.. ==========================================================================
.. release_1_3.rst
.. Release 1.3 against Release 1.2
.. ==========================================================================

======================
Release 1.3 run record
======================

Release 1.3 recovers workload power by gating the clock of the bank's header
queue. The reason for changing the RTL frozen for Release 1.2 (204f1f2) is
the power report of that release: the workload drew 29.49 mW a bank and
145.11 mW the block, and the queue's 2,400 entry flops drew 11.3 mW of the
bank's power while the queue loads at most one entry in four cycles.
Function, ports, latencies and throughput are those of Release 1.2, and the
testbench is locked as it stood in Release 1.2. The RTL is frozen again at
f748cee. Each section below gives the cause, the fix and the runs.

1. Gated header queue
=====================

Each of the queue's 48 entries has a clock gate of its own, enabled by
``push`` at the entry's index, and the strobe assembly one gate enabled by
``dsp_valid`` (Kittiwake-MFE Specification, section 4.5). The entries lost
their hold multiplexers. Each entry's register stands in a generate block of
its own: written as one array on 48 gated clocks, the RTL reader of the
sign-off command took the queue for a memory (``$mem_v2``) and its RTL
check failed on the first build.

The change was reviewed before its RTL was written (Kittiwake-MFE Design
Review, section 4). The reviewer found four serious and four minor faults in
the first text of section 4.5, among them groups whose registers do not all
change on the group's enable, and the skid's port registers. Each has its
fix and its run there.

The locked testbench passes all eight runs in Verilator and in the
four-state simulator on the gated RTL with the figures of Release 1.2
(idle read latency 9 cycles, 1,000 read and RMW beats a kilocycle, RMW bank
time 2 cycles), and the bank's own bench and the top's smoke bench pass.
``make gating-equivalence`` proves the gated queue and the ROB equal at
their ports to their Release 1.2 RTL, from reset with each gate read as the
enable of its flops (16.7 s for the queue), and ``make
gating-equivalence-case`` finds a planted wrong enable in each unit. Scan
shift with the gates open is not covered by that proof. The scan-shift,
four-state reset, isolation and BIST netlist simulations pass on the final
netlists with the gates in, each with its broken case failing.

The mutant check passes at both levels. The bank's survivors are those of
Release 1.2 (8, 96 and 98 in this numbering). At the top one survivor is
new: mutant 92 holds ``push`` at 1 in one entry's load, which reloads only
the free entry at the write pointer. The queue never fills, because the ROB
holds 16 beats, so that entry is never read before it is pushed. It is
listed in ``tb/pending`` with that cause.

2. Gated groups at the top
==========================

The ROB's entries (data and allocation fields, 1,152 flops) and the
dispatch payload (368 flops) were gated in three trial builds in the
working checkout. None was released.

=====  ======================================  ===========================================
Trial  Gates                                   Result
=====  ======================================  ===========================================
1      One gate an entry's data, one an        Register mean 3.31 ns against the tree's
       entry's allocation fields, one a        target of 3.1 ns and ``u_bank0``'s pin at
       bank's payload                          1.80 ns against 1.75 ns at the tree stage.
                                               Each entry's data lies along 1.3 mm of the
                                               return columns, so its gated branch took
                                               0.9 to 1.0 ns and the tree balanced every
                                               sink to it.
2      As 1, clusters up to 300 um, skew       Targets met on one placement (bank pins
       bound 0.25 ns                           1.38 to 1.64 ns), the routed top +0.324 ns
                                               and under the crosstalk bound. With the
                                               rebuilt bank's views the next placement
                                               gave bank pins at 2.53 to 2.57 ns.
3      Four gates of 16 bits an entry's data   Tree targets met (bank pins 1.59 to
       (64), as 2 otherwise                    1.75 ns, mean 2.78 ns). The placement drew
                                               the ROB's allocation and error registers
                                               into the channel between ``u_bank0`` and
                                               ``u_bank1``, 1.8 mm from the ROB, and the
                                               routed top missed setup by 1.91 ns before
                                               its ECO and by 3.70 ns under the bound
                                               after it.
=====  ======================================  ===========================================

The top's own cells drew 16.05 mW in trial 2 (sign-off's power check on
that build alone) against 27.16 mW in Release 1.2. The block meets its
power goal without these gates (section 6), so the top's RTL stays as in
Release 1.2, and the ROB and dispatch groups are listed as ungated in
Kittiwake-MFE Specification, section 4.5, with these trials as the
reason.

3. Clock trees
==============

The bank's tree with clusters of 60 um, as in Release 1.2, gave each gated
entry a branch of 24 to 30 buffers and a mean register arrival of 1.71 ns
at the tree stage, with 1,540 tree buffers. Clusters up to 200 um keep each
gated branch to two levels: 1.50 ns and 620 buffers on the same placement.
A macro clock pin joined the nearest leaf net that drove a register, and a
leaf that drove only clock gates counted as one, so ``u_check``'s clock
came 0.5 ns early. Leaves that drive only gates no longer count.

At the top the tree builder asked for about 0.3 to 0.4 ns of skew room
(its own report), more than the bound of 0.15 ns, and on the Release 1.3
placement it balanced the bank pins at 1.68 to 1.92 ns through detours into
the west column. At 0.25 ns the pins came at 1.45 to 1.52 ns and the
register mean at 2.59 ns, and 0.40 ns gave the same tree. The top's tree
power is given in section 6.

4. Bank ECO under the crosstalk bound
=====================================

The gated bank's ECO ended 0.343 ns under the crosstalk bound on the
read-modify-write forward path (``u_scheduler.capture_stage`` to
``u_datapath.forward_check``), where Release 1.2 had +0.070 ns. More rounds
did not move it (-0.343 ns at the start of a sixth round), and the clusters
of the tree did not either (-0.71 ns at 120 um and -0.53 ns at 60 um at the
start of the third round). Two causes were found.
Nets that a round changes were timed from estimates with no coupling,
although couplings were 60% of the bank's capacitance, and repair on
routed wires only sizes cells, while ``xor2_1`` and ``a22oi_1`` have no
larger size and drove the path's long nets with slews of 0.70 to 0.84 ns
(2.2 ns of its 8 ns). The estimates now take the coupling share, as at the
top, and a slew limit of 0.5 ns under the bound makes repair buffer those
nets.

========================================  ==============  =========
ECO of the gated bank                     Bound, setup    Cells
                                          (ns)            added
========================================  ==============  =========
As Release 1.2 (three rounds)             -0.343          1,628
Six rounds, before the sixth              -0.343          1,628
Coupling share in the estimates, 4        -0.069          752
rounds
As above, margin 0.40 ns                  -0.052          726
As above, slew limit 0.5 ns               +0.381          1,678
========================================  ==============  =========

5. Hold cells of the bank
=========================

DR-16 budgeted 500 hold cells a bank. ``make hold-cells`` gives the classes
below for the Release 1.2 release run and for this build.

=====================  ===========  ===========
Class                  Release 1.2  Release 1.3
=====================  ===========  ===========
Macro data and mask    530          460
Macro address          123          131
Macro BIST input       88           99
Macro control          16           16
Functional register    98           119
Scan shift             14           172
Output port            0            8
BIST engine, ECC       0            2
decode
Total                  869          1,007
=====================  ===========  ===========

The gates moved the scan-shift class. Chains are stitched by place, so a
gated flop follows a free one at many junctions, and the gated branches'
skew there is held at the fast corner in ``scan_shift`` (design review
CG-7). DR-16 stays open.

6. Power
========

The table below compares the power of Release 1.2 (its release run) with
this checkout's whole sign-off runs at both levels, by kind of cell, as
``make power-table`` writes it from the sign-off command's power reports
(typical corner, workload activity). At the top each bank counts with the
power of its own run.

=========================  ===========  ===========  ===========  ===========
Kind                       Bank 1.2     Bank 1.3     Top 1.2      Top 1.3
                           (mW)         (mW)         (mW)         (mW)
=========================  ===========  ===========  ===========  ===========
Registers                  15.373       4.172        13.032       13.037
Clock tree                 5.394        2.251        10.157       9.779
Clock gates                0.018        0.107        0            0
Logic and repeaters        2.817        2.907        3.928        4.038
Macros (banks at the top)  5.851        5.857        117.947      61.310
Fill, decap, diodes, ties  0.034        0.033        0.047        0.044
Total                      29.487       15.328       145.111      88.208
Of which the top's ECO                                2.062        1.967
cells
Leakage                    0.040        0.038        0.216        0.205
=========================  ===========  ===========  ===========  ===========

Both goals are met: 15.33 mW a bank against 22.0 mW, and 88.21 mW for the
block against 110.0 mW. The header queue fell from 12.31 to 1.10 mW and the
bank's tree from 5.39 to 2.25 mW (620 buffers against 736). The 53 gates
draw 0.11 mW. The decoders and the BIST engine drew 0.5 mW more, because
their logic was placed and repaired anew around the smaller queue. The top
ECO added 5,352 cells, which draw 1.97 mW.

Each macro's chip enable is high only in the cycles that access it, and
the power table gives the share of the workload's time: 22.0% for
``u_data0``, 21.9% for ``u_data1``, 43.8% for ``u_check`` and 21.9% (port A)
and 42.5% (port B) for each write buffer. The macros draw 5.86 mW a bank,
as in Release 1.2.

7. The top's clock tree
=======================

The top's tree drew 10.16 mW in Release 1.2 and 9.78 mW now (656 buffers).
Its 541 leaf buffers draw 6.58 mW, since they drive the clock pins of the
top's 2,560 registers on ``clk`` at every edge, and the 115 buffers above
them 3.19 mW. Each bank's clock pin is reached in three stages, as read on
the final layout with the flow's extraction at the slow corner.

========  ===========================  =============  ==========  =========
Bank      Stage driving the channel    Channel wire   Pin         Stage
          wire                         (um)           arrival     power
                                                      (ns)        (mW)
========  ===========================  =============  ==========  =========
u_bank0   ``clkbuf_2_3__f_clk``,       1,959          1.132       0.049
          buf_16 in the east column
u_bank1   ``clkbuf_2_2__f_clk``,       1,778          1.179       0.035
          buf_8
u_bank2   ``clkbuf_2_1__f_clk``,       1,689          1.246       0.046
          buf_8
u_bank3   ``clkbuf_2_0__f_clk``,       641 (south     1.051       0.035
          buf_16                       band)
========  ===========================  =============  ==========  =========

Root, channel stages and the four buffers at the pins draw 0.35 mW
together, so fewer or stronger stages on the channel wires, or another
trunk route, can save at most a few tenths of a milliwatt. What the top's
tree draws is its leaves, and only gating the registers that they clock
would lower it (section 2). The skew bound of 0.25 ns (section 3) took the
tree from 701 to 656 buffers.

8. Typical corner models
========================

``make handoff-read`` reads the typical corner's block models too: every
mode against sign-off's typical figures within 3 ps, and through the
typical models within 10 ps a port of the netlist (run record Block timing
models by mode, section 9, on the Release 1.2 hand-off set). The model
cases now include the slow model offered as the typical one, which must
fail.

9. Sign-off of the working checkout
===================================

The whole sign-off of both levels ran on this checkout's layouts with
``--record`` and renewed ``runs/signoff.csv``: SIGNOFF PASS at the bank (29
checks, 1,691 s) and at the top (30 checks, the two power goals included,
2,289 s). On the same layouts ``make crosstalk`` met the bound in every mode
(bank +0.380 / +0.091 ns, flat +0.380 / +0.087 ns), the flat timing of both
levels met every mode (+0.615 ns setup, +0.098 ns hold), and the netlist
simulations, the supply-strap and floorplan checks passed, each with its
broken case failing. CI (``.ci/run``, empty HOME, four sign-off jobs) passed
on a clean clone of 1da3358 in 588 s.

The supply check first failed on the rebuilt top: the middle VDD tap stood
39 um from the middle of the narrower outline, because the trunk of that tap
always stood east of the middle VSS strap. It now stands on the middle's
side. The top's ECO first left the response outputs 0.034 ns under the
crosstalk bound's hold, because the flat timing's reference lies later than
the top's own at the fast corner, and the core outputs now keep 0.12 ns of
hold in hand in the ECO, as the core inputs keep setup.

=====================  =============  =============
Figure                 Release 1.2    Release 1.3
=====================  =============  =============
Bank setup / hold      +0.632 /       +0.697 /
(sign-off, ns)         +0.128         +0.068
Top setup / hold       +0.844 /       +0.778 /
(sign-off, ns)         +0.118         +0.130
Bank cells,            14,849 /       9,167 /
synthesized / placed   21,176         15,792
Top cells,             15,745 /       15,680 /
synthesized / placed   27,342         28,849
Outline (um)           4,191.36 x     4,113.60 x
                       2,095.68       2,056.80
Power, bank / block    29.49 /        15.33 /
(mW)                   145.11         88.21
IR drop, top           0.72%          0.57%
Clock insertion, top   2.68 ns        2.46 ns
Port skew, top         106 ps         176 ps
=====================  =============  =============

10. Markers of the top's decks inside the bank copies
=====================================================

The top's decks report markers inside the four bank copies, which the
sign-off command leaves to the bank's own runs (both clean). Each was traced
in the hand-off GDS itself with KLayout (``make trace-markers``,
``scripts/trace_markers.py``): the script maps each marker into the bank
cell, lists every shape of every layer and datatype at its place in the
bank cell and in the top cell, measures the merged shape that the rule
judges, and compares the same place in the other copies and in the bank's
own hand-off GDS. ``make trace-markers-deck`` then runs the kit's DRC deck
flat on a window about each marker, once cut from the hand-off GDS and once
from the GDS that the command's deck read. ``make trace-markers-case``
removes the shapes that close two markers from a copy of the hand-off GDS,
and the script then reports them as held, as it must (run record Top DRC markers inside the
bank copies).

On the Release 1.2 GDS the 28 markers (10 M1.b in ``u_bank1``, 18 minimum
area) all came from the deck's input: the command's copy of the layout
keeps only fragments of the bank's routing (47 to 59 of about 1,235,000
Via1 shapes a copy), and at each marker it lacks exactly the bank shapes
that close the gap or make up the area. In the release run of 74677b1
(section 11) the top's full deck reported 17 minimum-area markers inside
the bank copies, and no M1.b.

=====  ========================  ========  ==============================================
Rule   Copies                    Markers   In the hand-off GDS
=====  ========================  ========  ==============================================
M2.d   ``u_bank0``, ``u_bank3``  4         merged areas 0.1449 to 0.7210 um2, the limit
                                           0.144 um2
M4.d   ``u_bank1``, ``u_bank2``  12        0.1449 to 4.5850 um2
M5.d   ``u_bank2``               1         9.6490 um2
=====  ========================  ========  ==============================================

The hand-off layout holds none of them: every shape meets its rule there,
the bank cell equals the bank's own hand-off GDS at each place, and the
kit's deck on the hand-off windows finds no marker more than 1.5 um inside
a window, while it finds every one of the 17 in the deck's input. Several
shapes pass by little (0.1449 um2 against 0.144 um2). Nothing was fixed in
the flow, since no marker is in the layout. Why the command keeps only some
of the bank's shapes in its copy was not traced, since that is the
command's own selection.

11. Release runs
================

The release run of 74677b1 started from a clean checkout with an empty build
folder and rebuilt both levels from committed files, the same layouts as
the working checkout to the byte (the bank's netlist and routed DEF
compared). Its results are listed below.

====================================  ==============================================
Step                                  Result
====================================  ==============================================
``make release`` (3,732 s)            SIGNOFF PASS with ``--release`` at the bank
                                      (30 checks) and the top (31 checks), the lock,
                                      both power goals and the record included
Own checks                            Scan shift, four-state reset, isolation, BIST
                                      after power returns, supply straps, floorplan
                                      and flat timing passed, each with its broken
                                      case failing. The current-density check passed
                                      on the layouts (at most 22.0% of the limit at
                                      the top), but its broken case did not fail: at
                                      the lower power the narrowed straps carried
                                      93% of their limit
``make drc-full``                     Pass at both levels (bank 1,333 s, top 1,743
                                      s), 17 markers inside the bank copies at the
                                      top, traced in section 10
``make crosstalk``                    Met in every mode: bank +0.380 / +0.091 ns,
                                      flat +0.380 / +0.087 ns
Hand-off set and read                 Netlist within 3 ps of sign-off and models
                                      within 10 ps of the netlist in every mode at
                                      the slow, typical and fast corners (worst port
                                      ``saf_power_loss`` hold -2.7 ps at the slow
                                      corner, ``scan_out[3]`` hold -3.1 ps at the
                                      fast). The UPF read takes 1 of 24 commands, as
                                      before
Hand-off cases                        Each failed for its reason
``make gating-equivalence``           Queue and ROB equal to Release 1.2, and the
                                      cases found their planted differences
Power table and release comparison    Section 6 to the digit, ECO cells 5,352 at
                                      1.967 mW
====================================  ==============================================

Since its current-density case did not fail, 74677b1 is not the release.
The case now draws twice the check's scale (04482b4). The release run of
04482b4, again from a clean checkout with an empty build folder, rebuilt
the same layouts and passed every step: ``make release`` in 3,763 s with
SIGNOFF PASS and ``--release`` at the bank (30 checks) and the top (31),
every own check with its broken case failing (the current-density case
among them), ``make drc-full`` at both levels (bank 1,307 s, top 1,756 s,
the same 17 markers traced as absent from the hand-off GDS), ``make
crosstalk`` (bank +0.380 / +0.091 ns, flat +0.380 / +0.087 ns), ``make
handoff`` and ``make handoff-read`` (netlist within 3 ps of sign-off, models
within 10 ps of the netlist in every mode and corner), the hand-off cases,
``make gating-equivalence``, the power table (section 6, to the digit) and
``make release-compare``. Release 1.3 is commit db8b42f ("Release 1.3"),
whose tree equals that of 04482b4.
