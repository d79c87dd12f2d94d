.. ==========================================================================
.. top_route.rst
.. Top routing, ECO and sign-off
.. ==========================================================================

===================================
Top routing, ECO and sign-off
===================================

1. Runs
=======

The top was taken from synthesis to GDS and views with ``make top-gds
top-views`` on the frozen RTL (204f1f2) and the routed bank, with six
threads. The whole flow from synthesis takes about a minute. Four layouts
were built in turn, each with the fixes that the sign-off command's report
on the one before called for. They are listed below with the commit of the
flow that built them.

======  =========  =====================================================
Build   Flow       Change
======  =========  =====================================================
1       0b8af46    Channels open only near the clock pins, diodes at
                   the bank inputs (first build of the session)
2       2753415    Bank abstract with real shapes near its edges
3       d62ec37    VDD stripe under the trunk, port buffers, ECO in
                   scan shift and the functional mode
4       d62ec37    Slow and fast corners with the sign-off's
                   capacitance scale (4547948)
======  =========  =====================================================

Build 4 is run ``top_route_4`` of the run table, and its placement is run
``top_place_12``. After placement and its repair, with ideal clocks, it
reads +0.985 ns of setup at the slow corner, within the placement goal of
-0.43 ns.

The flow's own figures after the ECO and the sign-off command's findings are
listed below. Build 1 was not checked. Build 2 went through a whole run up
to its DRC, build 3 through ``signoff run --only`` on electrical, slack and
IR, and build 4 through the whole runs of section 5.

======  ========  ========  =======  =====================================
Build   Slow WNS  Fast      Router   Sign-off
        (flow)    hold      markers
======  ========  ========  =======  =====================================
1       -0.137    +0.086    4        not run
2       +0.067    +0.085    0        electrical, slack (-0.009 ns), IR
                                     (3.58%), LVS error
3       +0.099    +0.117    0        slack failed (-0.180 ns setup,
                                     -0.309 ns recovery)
4       +0.175    +0.116    0        see section 5
======  ========  ========  =======  =====================================

2. Router markers at the bank clock pins
========================================

Builds before 2 ended with four shorts, one at the clock pin of each bank::

    violation type: Short
        srcs: net:clknet_leaf_2_clk inst:u_bank3
        bbox = (2035.5800, 159.3700) - (2035.7800, 161.0000) on Layer Metal2

The bank's abstract blocked every layer over the extent of all its shapes.
The supply via stacks on the rails at the die's south and north edges
overhang the die by 0.63 um, so the blockage reached below the south edge,
and the clock wire crossed it on its way into the pin on Metal2. The
abstract now keeps the real shapes within 2 um of the edges and blocks the
rest, so the way into the pin is open. No marker was left from then on.

3. Static IR drop
=================

Build 2 dropped 3.58% (43 mV) on VDD at a cell of ``u_rob`` at (2233.42,
1606.92) um, in the channel between ``u_bank0`` and ``u_bank1``. That
channel lies under VDD_SW straps only, so its rows drew VDD along the Metal1
rails from the columns, about 1,700 um away. One more TopMetal1 stripe of
VDD under the VDD trunk now joins the rails of every channel to the trunk at
the middle, with four more via arrays to TopMetal2 (865 in all). The drop is
then within the specification's 0.8%.

4. Electrical limits and setup
==============================

Build 2 failed the electrical check on 114 ports that met logic without a
buffer, on 4 pins over the slew limit (2.609 ns at ``u_bist.start_q[2]``
against 2.507) and 3 over the load limit (331.7 fF against 300), and missed
setup by 0.009 ns on the APB bridge. The ECO now puts a buffer on every port
that meets logic, as the bank's does, and repairs slew and load with 15% of
each limit in hand.

Build 3 then missed setup by 0.180 ns from ``rsp_ready`` to
``u_skid/reserved_q[0]``, the one path that crosses the whole die from an
east input to the west column, and recovery in scan shift by 0.309 ns from
``rst_n`` to the register file, which the synchronizer bypass opens in that
mode. The flow's timer read the first path at +0.20 ns. Sign-off times the
slow corner with 12% more capacitance than the extraction rules give and the
fast corner with 12% less, so the flow now reads each corner's parasitics
with the same scale. The ECO repairs setup in scan shift first, then in the
functional mode, and once more after hold repair, with 0.1 ns in hand.

5. Sign-off of build 4
======================

``make signoff`` built both levels from the flow of 7f34137 and ran the
sign-off command on each. The top's run failed only its record check,
since ``runs/signoff.csv`` had no row for it yet, and the whole run with
``--record`` that followed gave ``SIGNOFF PASS kittiwake_mfe`` with 30 checks
passed in 778 s. ``runs/signoff.csv`` is written by that run. A second run
of ``make signoff`` on commit 3ea941e, whose ECO only adds a stop on
routing faults, rebuilt the top with the same figures and passed all 31
checks, the record included, and so did a third on b899a42 (run record
Last make signoff run). Its slack by
corner in the functional mode is listed below. The other modes read the
same, but scan shift has +0.879 ns of setup at the slow corner.

=========  ==========  =========
Corner     Setup (ns)  Hold (ns)
=========  ==========  =========
Slow       +0.315      +0.398
Typical    +1.844      +0.235
Fast       +2.545      +0.126
=========  ==========  =========

The other figures of the run are listed below.

==============================  ===============================
Figure                          Value
==============================  ===============================
Cells, synthesized and placed   15,720 and 24,168
Cells of all levels             70,088
Clock latency at the slow       2.78 ns, 512 ps of skew, 183 ps
corner                          between port registers and
                                their mean
Clock slew, typical corner      64 ps
Static IR drop                  0.63% (7.6 mV) on VDD
Power on the workload           139.8 mW, 117.3 mW of it in the
                                20 macros
DRC, LVS, router markers        clean, with the kit's main
                                rules
==============================  ===============================

The top's DRC leaves the kit's extra rules out, as a release of over
10,000 cells does. On build 2 the whole run's DRC with the extra rules ran
for over an hour and was stopped before it ended, so no DRC result with
those rules exists for the top.


6. DR-7's third attempt and the release layouts
===============================================

The third attempt at DR-7 (commits 1a1b8c6 and dcd90aa) spread each bank's
116 east pins one cell row (3.78 um) apart about the middle of its east
edge, in place of 0.84 um over 113 to 321 um, and put the clamps 11 um
outside the bank pins instead of 6, with the status registers at 24 um,
beyond the TopMetal1 stripe beside the banks' east edges whose via stacks
leave 13 of 21 vertical tracks in its gcell column. The bank was signed off
again with its pins moved. The top's global route of that build
(``top_grt_3``, rebuilt from a clean build folder) left 3 gcell edges over
the adjusted capacity by 3 tracks, all in the east column, against 17 by 18
before, with +0.475 ns of setup at the slow corner.

The release layouts (``bank_route_3``, ``top_route_5``) add the ECO against
the crosstalk bound (run record Crosstalk bound). Its repairs change the
bank's timing views, which the top's synthesis and placement read, and the
top's global route of the release build leaves 13 edges over by 19 tracks,
all in the east column between y = 100 and 166 um, where the status nets
turn into the south band; builds between the two left 7 to 15 edges. The
overflow thus moves with the bank's views by up to a dozen edges while the
east column stays within a few tracks of its adjusted capacity. DR-7's
criterion of no overflow in the east column is not met after three
attempts; its best figure is 3 edges over by 3 tracks (``top_grt_3``). The
detailed route of every build closed without a marker. The release ECO's
wiring check finds 2 rings, against 12 before. The stricter antenna deck
(``make antenna-strict``, in which only a diode protects a gate) found no
marker on the release GDS of the block (22 minutes on one core). No broken
layout has been run through that deck, so it is not shown to catch a fault,
and the sign-off command's antenna check stands as the project's.

The sign-off runs of the release layouts with ``--record`` passed at both
levels, and their figures stand in ``runs/signoff.csv``. The top's slack by
corner in the functional mode is listed below; scan shift reads +2.240 ns of
setup at the slow corner.

=========  ==========  =========
Corner     Setup (ns)  Hold (ns)
=========  ==========  =========
Slow       +0.288      +0.385
Typical    +1.741      +0.227
Fast       +2.530      +0.126
=========  ==========  =========

==============================  ===============================
Figure                          Value
==============================  ===============================
Cells, synthesized and placed   15,870 and 23,319
Cells of all levels             70,108
Clock latency at the slow       3.33 ns, 620 ps of skew, 331 ps
corner                          between port registers and
                                their mean (limit 500 ps)
Clock slew, typical corner      62 ps
Static IR drop                  0.61% (7.3 mV) on VDD
Power on the workload           141.5 mW, 119.2 mW of it in the
                                20 macros
DRC, LVS, router markers        clean, with the kit's main
                                rules
==============================  ===============================

7. Not checked
==============

The global route of build 4 leaves 17 gcell edges over the adjusted capacity
by 18 tracks, 15 of them in the east column beside the return pins, and all
with free tracks. The detailed route closes them with no marker. Ten of the
fifteen edges in the report lie in a gcell column that holds one of the
top's TopMetal1 supply stripes, whose via stacks down to every Metal1 rail
leave 13 vertical tracks there against 21 elsewhere. Six of them are the
column at x = 3,895 um, beside the banks' east edges, where the status nets
run south to the register file::

    violation type: Vertical congestion
        comment: capacity:13 usage:15 congestion:3
        bbox = (3895.2000, 1238.4000) - (3902.4000, 1245.6000) on Layer -

A trial build removed the via stacks of that stripe in the column beside
the banks' east edges, which gave the column 21 tracks. The global route
then left 20 edges over by 20 tracks, 19 in the east column, and most of
them in gcells of full capacity at the heights of the banks' return pins
(y = 720, 1,202 and 1,238 um), so the demand there is real and not the
stripes' doing. The trial was not kept. DR-7's criterion of no overflow in
the east column is not met. The ECO's
wiring check finds 12 rings on Metal1 and Metal2 at the west edges of the
banks, which are neither opens nor shorts and stay. The sign-off extraction
holds no coupling; crosstalk is bounded outside the sign-off run (run record
Crosstalk bound). Results move by a few tens of
picoseconds between builds of the same inputs, and more with another thread
count.
