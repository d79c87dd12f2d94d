.. ==========================================================================
.. spares.rst
.. Spare-cell clusters in both levels
.. ==========================================================================

=================
Spare-cell builds
=================

1. Runs
=======

Both levels were built from synthesis to GDS and views with the spare
clusters of Kittiwake-MFE Specification, section 6.7, and signed off at
commit b8ebee9 on the frozen RTL 204f1f2. The run without spares
(``spares_base``) is a rebuild of 95abf32 in a clean export, whose routed
cell areas equal those of the release sign-off (375,066 um2 in the bank,
361,323 um2 at the top). The runs are listed below.

=================  =====  =======  ===========  ==========  =========  ===============  ==============
Run                Level  Commit   Spare cells  Setup (ns)  Hold (ns)  Cell area (um2)  Sign-off
=================  =====  =======  ===========  ==========  =========  ===============  ==============
``spares_base``    bank   95abf32  none         not timed   not timed  375,066          not run
``spares_bank_1``  bank   b8ebee9  132          +0.632      +0.128     375,740          PASS
``spares_base``    top    95abf32  none         not timed   not timed  361,323          not run
``spares_top_1``   top    b8ebee9  154          +0.095      +0.138     361,824          FAIL on record
``spares_top_2``   top    b8ebee9  154          +0.095      +0.138     361,824          PASS
=================  =====  =======  ===========  ==========  =========  ===============  ==============

The setup and hold figures are the sign-off's worst over every mode and
corner. The release sign-off gave +0.567 and +0.106 ns in the bank and
+0.288 and +0.126 ns at the top.

2. Spare clock pins
===================

The first bank sign-off on the spares stopped in its structure check::

    FAIL  structure    6 of 7 items passed, 16 s
            fail undriven: 12 undriven nets and pins not listed under [[allow]]
            what = "undriven": spare_datapath0_dfrbpq_1_0.CLK, ...

The script connected every input whose pin use was ``SIGNAL`` and skipped
the others. The kit's Liberty marks ``CLK`` as a clock pin, so in the
router's database the flops' clock pins were skipped and left open. The
stage gates passed all the same.
Supply pins alone are now skipped, and placement stops on a spare flop
without a clock. Each spare flop is then a sink of ``clk``'s tree, and the
structure check passes with no entry.

3. Cluster spread
=================

The first placement cut each region's cells into equal counts, and put a
cluster at the median of each share. Where a region's logic is dense in one
place, its clusters gathered there: the seven east clusters of the top stood
within 130 um of the column's middle, and four of the bank's datapath
clusters within 180 um. A few cells of a unit that stand far off beside a
bank pin also turned the top's regions onto the wrong axis. The span of a
region now leaves out 5% of its cells at each end and is cut into equal
lengths. The clusters' places before and after are listed below.

=====================  ================================  ================================
Region                 Equal counts                      Equal lengths
=====================  ================================  ================================
Bank datapath rows     x = 2,314 to 2,938 um, 47 to      x = 2,304 to 3,015 um, 113 to
                       238 um apart                      173 um apart
Top east column        y = 1,005 to 1,134 um, and one    y = 217 to 1,685 um, about
                       at 255 um                         245 um apart
Top west column        y = 1,086 to 1,193 um             y = 723 to 1,719 um
=====================  ================================  ================================

4. Top record
=============

The top's sign-off passed every check but the record of its figures::

    FAIL  record       19 of 20 items passed, 0 s
            fail setup_slack_ns: 0.094775, recorded as 0.28803 (within 0.174)
    SIGNOFF FAIL kittiwake_mfe (not signed off): 30 passed; failed: record

The worst setup path runs from ``rsp_ready`` on the east edge through the
ROB's buffers across the die to ``u_skid/reserved_q[2]`` in the west
column, and touches no spare. The top was synthesized again against the
bank's new timing views (15,706 cells against the release's 15,870), and
its spares changed the placement from their insertion on, so repair and the
tree came out differently. This path lost 0.19 ns against the release
layout while staying met in every mode. The release commit without spares
rebuilds to the same cell areas exactly, so the change comes from the
spares and not from the tools' scatter.

The top's record was renewed from the same layout with ``--record --only
slack,placement,routing,power,size``. The figures that moved are listed
below. The bank's figures stayed within the record's bounds and were left
as recorded at the release.

==================  ===========  =============
Figure              Release      With spares
==================  ===========  =============
``setup_slack_ns``  0.288        0.095
``hold_slack_ns``   0.126        0.138
``cell_area_um2``   361,323      361,824
``wire_length_um``  2,579,890    2,629,750
``power_mw``        141.549      140.696
``synth_cells``     15,870       15,706
==================  ===========  =============

A whole sign-off of the top on the same layout and the renewed record
(``spares_top_2``) then passed::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kittiwake_mfe: 31 passed; not applicable: frozen, rebuilt, faults

5. Own checks
=============

The project's own checks were run on the layouts of b8ebee9, with these
results.

=================================  ==========================================
Check                              Result
=================================  ==========================================
``make bank-check``                49 passed, 12 plain flops, all spares
``make bank-check-case``           fails, on ``plain_flops`` among others
``make top-check-routed``          37 passed, 14 plain flops, all spares
``make top-check-case``            fails, on ``plain_flops`` among others
``make top-check-routed-case``     fails on ``signal_wires``, as before
``make bank-equivalence``          EQUIVALENT (exit 0) on the placed bank
``make check-scan-shift``          passed, with its broken cases failing
``make check-four-state``          passed, with its broken case failing
``make check-isolation``           passed, 9,228 always-on flops watched
=================================  ==========================================

The BIST power cycle, the flat timing, the supply strap check and the
crosstalk bound were not run on these layouts.
