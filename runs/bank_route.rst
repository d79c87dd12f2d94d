.. ==========================================================================
.. bank_route.rst
.. Bank clock tree, routing, ECO and sign-off
.. ==========================================================================

=========================================
Bank clock tree, routing and sign-off
=========================================

1. Runs
=======

The bank was taken from its placement to GDS and views with ``make
bank-gds bank-views`` on the frozen RTL (204f1f2) with the flow of 7f34137,
with six threads. Repair after
the tree sees the slow and the fast corner in one session. Each stage saves
its database and DEF, and the whole flow from the floorplan takes under two
minutes. The stage times of the last build are listed below.

=========================  ========
Stage                      Wall (s)
=========================  ========
Placement                  6.2
Clock tree and repair      7.0
Global route and repair    4.5
Antenna repair             1.7
Detailed route             13.1
ECO                        13.8
Fill                       2.3
GDS merge                  10.7
Views, three corners       19.9
=========================  ========

The figures of the last build are listed below, from the flow's own timer.
Up to the global route the wires are estimated, and from the detailed route
on they are extracted.

===========================  ========  ========  =========  ========  =========
Stage                        Slow WNS  Slow TNS  Slow hold  Fast WNS  Fast hold
===========================  ========  ========  =========  ========  =========
Tree, after repair           +0.365    0.000     +0.189     +2.302    +0.101
Global route, after repair   +0.756    0.000     +0.232     +2.599    +0.102
Detailed route               +0.555    0.000     +0.211     +2.623    +0.021
ECO                          +0.548    0.000     +0.316     +2.629    +0.110
===========================  ========  ========  =========  ========  =========

From the detailed route on, the slow corner reads the extracted parasitics
with 12% more capacitance and the fast corner with 12% less, as sign-off
times them (commit 4547948). The ECO added 318 cells, 194 of them port
buffers.

Global routing ended with no overflow, and the detailed route and the ECO
left no router marker and no antenna violation. Utilization rose from 53.5%
after placement to 54.5% before fill.

The routed bank is shown below (``make runs/mfe_bank_final.png``, Metal5
and TopMetal1 with the cells), with its macro row along the north edge.

.. image:: mfe_bank_final.png

2. Clock tree
=============

The tree starts at ``clk`` in the middle of the south edge and reaches 3,281
sinks with at most eight loads a net. The 14 clock pins of the macros are
taken off the clock net before the tree is built and join the nearest leaf
net of the ungated tree that has room afterwards, so that the macros are
clocked with the registers that feed them. Hold repair then needed 484
cells for the whole bank in the final build, against the 500 that the plan
allowed.

With buffers at most 150 um apart the tree had 19 levels and 2.59 to
2.66 ns of latency, and the timer placed the registers 373 ps apart. At
300 um and a skew bound of 0.15 ns it had 9 to 11 levels, 1.31 to 1.64 ns of
latency and 244 to 263 ps between registers, which the port timing needs.

3. Global route
===============

With the adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5 the
global route left 34 tracks of overflow on 32 gcell edges::

    [INFO GRT-9010] 32 gcell edges exceed the adjusted capacity by 34 tracks; all have free tracks.
    Metal3          175580         74218           42.27%             2 /  0 / 21
    Metal5          379680        108083           28.47%             2 /  0 / 13
    [INFO GRT-9011] Tightest area (2520.0, 201.6) (2548.8, 230.4) um

The edges lie under the check macro, where both decoder copies draw the 128
capture bits of the data macros from east and west. Both are horizontal
layers, so Metal3 and Metal5 now keep 0.3 and 0.05 back, and the route has no
overflow.

4. Timing on extracted wires
============================

The first ECO repaired on a timer that had kept its estimates, because the
extraction was not handed to it. It saw hold at -0.58 ns on a BIST address
pin with no wire load at all, and added 260 buffers. The extraction now goes
straight to the timer, and the same database read +0.089 ns of hold at the
slow corner and +0.005 ns at the fast one.

5. Sign-off
===========

The first whole run failed three checks::

    FAIL  electrical   27 of 28 items passed
            fail port_buffers: 107 ports meet logic with no buffer or pad between: bist_enable, bist_fail, ...
    FAIL  slack        62 of 63 items passed
            fail setup/bist/slow_1p08V_125C: -1.8685 ns (at least 0), rst_n to u_bist.start_request$_SDFF_PP0_/D
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for mfe_bank

The flop outputs met their ports directly, as the interface specification
has them, and several inputs reached logic as well as buffers. The ECO stage
now puts a buffer on every such port (194 in all) and keeps it from later
repairs.

The BIST miss ran from ``rst_n`` through an AND gate that drove 0.49 pF with
1.5 ns of slew into the BIST start register. The flow repaired only with the
functional constraints, so a path that only BIST mode enables was never
repaired. The ECO now repairs setup in BIST mode before the functional mode,
and hold in both. In the rebuilt layout the path meets by 0.73 ns at the slow
corner in BIST mode. The flow's own timer read the same path at +0.74 ns in
both modes there, so it is not shown that the ECO's BIST repair is what
mended it.

The first port buffers moved each port onto a new net. A netlist names a
port's net after the port, so the old net and the port became one, and the
next run found the loops and fighting drivers that followed::

    FAIL  structure    4 of 7 items passed
            fail loop: 79 combinational loops not listed under [[allow]] what = "loop": (port_buffer_bist_fail), ...
            fail drivers: 194 nets with drivers that can fight not listed under [[allow]] what = "drivers": bist_enable, ...
    FAIL  equiv        4 of 7 items passed
            fail outputs: 79 of 111 outputs differ from the synthesised netlist: bist_fail, evt_valid, ...

The port now keeps its net, and the cells move to a new one behind the
buffer. The sign-off figures before and after the ECO are listed below.

=====================  ====================  ==================
Figure                 Before the ECO        After the ECO
=====================  ====================  ==================
Ports without buffer   107                   0
Worst setup            -1.869 ns (bist)      +0.591 ns
Setup TNS              -1.907 ns             0.000 ns
Worst hold             +0.033 ns             +0.098 ns (fast)
=====================  ====================  ==================

The whole run with ``--record`` on the final bank (flow of 7f34137, RTL
204f1f2) gave ``SIGNOFF PASS mfe_bank`` with 28 checks passed, and its
figures stand in ``runs/signoff.csv``. Its slack by corner in the functional
mode is listed below. BIST mode reads the same but +1.919 ns of setup at the
typical corner.

=========  ==========  =========
Corner     Setup (ns)  Hold (ns)
=========  ==========  =========
Slow       +0.589      +0.316
Typical    +1.930      +0.224
Fast       +2.600      +0.116
=========  ==========  =========

The clock reaches the registers at 1.40 ns at the slow corner, with 122 ps
of skew, 61 ps between the port registers and their mean, and 89 ps of clock
slew at the typical corner. The static drop is 0.05% on each rail against
the specification's 0.8%, at 29.3 mW.

6. The release layout
=====================

The release layout (``bank_route_3``) has its 116 east pins one cell row
(3.78 um) apart about the middle of the east edge, for DR-7, and an ECO
that repairs against the crosstalk bound in three routed rounds with
0.25 ns of setup in hand (run record Crosstalk bound). Its global route
ends without overflow. The ECO added 1,381 cells, and the bank holds 791
hold cells, over the 500 that DR-16 budgeted. The sign-off run with
``--record`` passed with 29 checks. Its slack in the functional mode is
listed below.

=========  ==========  =========
Corner     Setup (ns)  Hold (ns)
=========  ==========  =========
Slow       +0.567      +0.338
Typical    +1.971      +0.195
Fast       +2.651      +0.106
=========  ==========  =========

The clock reaches the registers at 1.47 ns at the slow corner, with 114 ps
of skew, 55 ps between the port registers and their mean, and 99 ps of clock
slew at the typical corner. The static drop is 0.06% at 29.8 mW, and 20,872
cells are placed. The ECO's wiring check finds one ring.

7. Not checked
==============

The kit's extra DRC rules ran clean on an earlier layout before the ECO.
The last whole run leaves them out, as a release of over 10,000 cells does.
The sign-off extraction holds no coupling; crosstalk is bounded outside the
sign-off run (run record Crosstalk bound). Results move
by a few tens of picoseconds between builds of the same inputs, and more with
another thread count.
