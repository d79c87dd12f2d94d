.. ==========================================================================
.. top_cts_grt.rst
.. Top clock trees, repair and global route
.. ==========================================================================

======================================
Top clock tree and global route, first
======================================

1. Runs
=======

The placement of RTL 950c940 (run 11 of the placement record, repeated at
-0.491 ns after the scan ports of the APB chain were timed on ``apb_pclk``)
was taken through the clock trees, repair at the slow and fast corners and
a global route. The figures of each stage are listed below. Every wire
value comes from the global routes, the clocks are propagated, and the SRAM
and bank figures rest on the bank's abstract and Liberty views, so they are
estimates.

=========  ==========  ==========  ===========  ===========  ================
Stage      Slow WNS    Slow TNS    Slow hold    Fast hold    Congested edges
=========  ==========  ==========  ===========  ===========  ================
Placement  -0.491      -14.173     +0.271 (1)
Tree       -1.873      -249.311    -0.254       -0.171
Repair     +0.164      0.000       +0.293       +0.088
Route      +0.145      0.000       +0.293       +0.073       99 (28 east)
=========  ==========  ==========  ===========  ===========  ================

(1) Ideal clocks, slow corner only.

2. Clock trees
==============

The core tree has 912 buffers and 82 mm of wire. Its latency runs from
2.86 ns at the banks' ``clk`` pins to 4.41 ns at the top's registers, which
the tree holds back to meet the bank's own insertion delay of 1.57 ns
(``max_clock_tree_path`` of the slow view). The skew among the top's
registers is 111 ps by the tree builder and 559 ps by the timer with
derates. The APB tree has 25 buffers, 0.56 ns of latency and 6 ps of skew.
The tree reaches each bank pin along the channel below the bank.

Setup repair after the tree took the miss of the reorder buffer's pointers
into the error counters (section 3 of the placement record) from the list
of failing paths, since the counters' clock comes later than the pointers'.
Hold repair added 545 cells. The worst paths that remain run from the
request port into the skid buffer::

    req_valid                    u_skid/head_q[79]/D        +0.145
    req_len[1]                   u_skid/req_ready/D         +0.154
    u_bank0 (scan output)        scan_out[1]                +0.184

3. Congestion
=============

The global route leaves 99 gcell edges over the capacity that the layer
adjustment of 0.3 allows, by 355 tracks in all, and every one of them
still has free tracks. The picture ``kittiwake_mfe_grt.png`` shows them in
red over the outline. The flow counts 28 of them in the east column and 71
outside it. Most of them (72) gather where the channel between ``u_bank2``
and ``u_bank3`` opens into the east column (x from 3,700 to 3,900 um), since
repair put buffers of long nets between the south band and the east column
into the channel's rows. The other 27 lie against the east edges of
``u_bank0`` and ``u_bank1``, where the return pins meet their clamps and
status registers. The east column therefore does not yet meet DR-7 with the margin of the
adjustment, although no edge exceeds its real track count.

A second run kept cells out of the last 400 um of each channel before the
east column (placement blockages), so that repair could not leave buffers in
the channel's mouth. It moved the congestion rather than removing it, so it
was dropped. Its figures are listed below.

==============================  ==========  ==========  ====================
Run                             Slow WNS    Slow TNS    Congested edges
==============================  ==========  ==========  ====================
Channels open to the column     +0.145      0.000       99 (28 east)
Channel mouths blocked          -0.200      -0.200      66 (65 east)
==============================  ==========  ==========  ====================

With the mouths blocked, every congested edge lay in the east column beside
the return pins of ``u_bank0`` and ``u_bank1`` (y of about 1,250 and
1,780 um), where each switched bank's 117 clamps and their status registers
stand within some 50 um of height, and a path from the skid buffer to the
reorder buffer's error count (``u_skid/head_q[31]`` to
``u_rob/error_count_q[2]``) missed by 0.2 ns for want of room for its
buffers.

4. Not done
===========

Detailed routing, extraction, the whole sign-off, static IR drop and the
floorplan and scan check of the top were not run.
