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
(CTS-0911), more than the bound of 0.15 ns, and on the Release 1.3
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
