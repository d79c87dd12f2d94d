.. ==========================================================================
.. top_placement_grid.rst
.. Top supply grid, regions and repair on global routes
.. ==========================================================================

======================================
Top placement with its own supply grid
======================================

1. Floorplan and supply
=======================

The outline is 4,191.36 by 2,095.68 um (8.78 mm2), exactly twice as wide as
tall. The width is the west column of 180 um, the bank of 3,711.36 um and the
east column of 300 um. The south band of 160 um, four banks of 461.16 um and
three channels leave a north margin for the VDD_SW bar. With channels of
30 um that margin would be 1.04 um, so the channels are 24 um (limit 40) and
the margin 19.04 um, in which ``u_bank0`` sits under the bar.

The supply was built anew, as the table below gives. Every TopMetal2 strap
lies on the banks' lattice of 75.6 um, VSS and VDD 37.8 um apart, and is
10 um wide.

===========================  ===============================================
Part                         Built
===========================  ===============================================
VDD taps                     NW and SW corner straps, middle trunk at both
                             edges, NE and SE corner straps
VSS taps                     As VDD, on the neighbouring VSS straps
VDD_SW taps                  On the north bar at 1/8, 3/8, 5/8, 7/8 of the
                             width
North bar                    VDD_SW, TopMetal2 over TopMetal1, 15 um; on
                             TopMetal1 alone where the middle straps cross
South bars                   VDD and VSS on TopMetal1, 23.5 um each, below
                             the rows
Bank straps                  VSS full height, VDD_SW over ``u_bank0`` and
                             ``u_bank1``, VDD over ``u_bank2`` and
                             ``u_bank3`` into the channel above them
Cell grid                    Metal1 rails and TopMetal1 straps on the
                             lattice, joined to TopMetal2 where the nets agree
===========================  ===============================================

The grid has 861 via arrays between TopMetal1 and TopMetal2, and
``check_power_grid`` finds each of VDD, VSS and VDD_SW in one piece. The
supply check passes on the grid and fails on its broken case::

    PASS bank straps: 392 straps checked, 0 faults
    FAIL bank straps: 392 straps checked, 5 faults, first: u_bank0 VSS strap
         at x 194.56: no VSS strap above part of it
    FAIL VDD_SW taps: 3 taps, missing at 1/8 of the width

The rows of the channel between ``u_bank0`` and ``u_bank1`` lie under
VDD_SW straps only, so their VDD comes along the Metal1 rails from the
columns. Static IR drop was not run.

2. Placement runs
=================

Synthesis now keeps the skid buffer, both decodes, the comparator, the
dispatch, the reorder buffer, the APB bridge and the register file as
modules. Global placement holds them to the west column, the east column
and a stretch of the south band sized from their area, and the regions are
dropped before the cells at the bank pins are set. The runs are listed
below, at the slow corner with ideal clocks.

===  =======  ============================================  ========  =========
Run  RTL      Change                                        WNS (ns)  TNS (ns)
===  =======  ============================================  ========  =========
4    7b8fad0  new grid, regions, timing-driven placement,   -15.612   -13413.5
              clamps moved after it
5    7b8fad0  clamps, isolation copies, dispatch and        -2.099    -254.2
              status registers set before repair
6    b4072c0  nets over 800 um on Metal5 and TopMetal1,     -1.098    -63.8
              a last timing-driven placement from the
              present places
7    b4072c0  repair on global routes                       -0.982    -25.5
8    b4072c0  as 7, regions kept in the last placement      -5.778    -4605.9
9    950c940  as 7                                          -0.875    -30.9
10   950c940  synthesis buffers removed                     -0.777    -20.3
11   950c940  setup repair with pin swaps and rebuilt       -0.453    -13.9
              cones
===  =======  ============================================  ========  =========

Run 4 left each clamp group's isolation flop in the channel between
``u_bank0`` and ``u_bank1``, 2.6 mm from its clamps, and placement had
threaded the reset and enable nets through chains of up to 60 buffers.
Setting the cells at the bank pins first, fixing them and placing the rest
around them cured both. In run 5 the late nets crossed the die on wires that
the estimate priced at 2.07 ohm per um. Held to Metal5 and TopMetal1 and
repaired on their global routes, they need a buffer every 440 um or less,
and run 7 left one group of paths. Keeping the regions through the last
placement (run 8) stretched the paths through the clamps by 4 ns, so the
regions serve only the first two placements. Removing the synthesis buffers
(run 10) let the clamp enables be built as trees where the clamps stand.

Run 11 holds 31,524 instances with 2,622 registers and 8,281 buffers
that repair added, on 438,952 um2 of cells, 27% of the core that the banks
leave free. Of the units' cells 526 (3%) ended outside their regions, most
of them repair buffers on nets that leave a unit. Hold is +0.276 ns with
ideal clocks. The scan chains are four core chains of 635 flops and one APB
chain of 82.

3. Worst paths
==============

Every path that misses in run 11 starts at the reorder buffer's head or
tail pointer and ends at an error counter of the register file
(``ECC_COUNT``)::

    u_rob/head_q[0]$_DFFE_PN0P_/CLK       (3999, 1773) um
    _1848_/X (sg13g2_or2_2)               (2728, 1111) um
    u_regs/corrected_total_q[14]/D        (1917, 121) um
    slack -0.454, needs a period of 9.149 ns

The path holds 35 gates and 28 buffers over 3.7 mm. About 18 gates in the
reorder buffer turn the pointers into the flash and RAM channels' empty
status, the OR gate joins the request side's busy bit from the west column,
and about 17 gates in the register file decide whether a pending APB write
is accepted and so whether the clear-on-write of ``ECC_COUNT`` applies.
Synthesis already named this path its latest (0.06 ns to spare by its own
estimate). Placement cannot shorten it further, since its ends sit in the
east column and the south band as the plan puts them. It is an RTL cause: a
register on the channels' empty status before it leaves the reorder buffer,
or on the write-accept decision in the register file, would take it off.

The global route of the placement reports congestion on 361 gcells. 193 of
them form a column at x of about 2,100 um over the banks, where the clock
net, not yet a tree, reaches the banks' ``clk`` pins. The other 167 lie at
the east edges of the banks (x from 3,600 to 3,900 um), where the return
pins meet the clamps and status registers. The east column's congestion is
judged again on the global route after the clock tree.

4. Not done
===========

Clock tree, hold repair, the routed global route, static IR drop and the
floorplan and scan check of the top were not run here.
