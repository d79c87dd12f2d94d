.. ==========================================================================
.. bank_placement.rst
.. First floorplans and placements of the bank
.. ==========================================================================

=====================
Bank placement, first
=====================

1. Runs
=======

The bank was taken through floorplan, grid, scan swap, stitching and
placement with ``make bank-place``, and timed at the slow corner with 5%
derates and 0.26 ns of setup uncertainty on ideal clocks. The core came out
at 3,709.44 by 461.16 um, with the macro row of 3,511 um centred under the
north edge and 53.9% utilization after placement.

The figures of each run are listed below.

===  ===============  ===========  ==========  ==========  =========
Run  RTL              WNS (ns)     TNS (ns)    Hold (ns)   Chains
===  ===============  ===========  ==========  ==========  =========
1    before 9cc4c46   grid failed
2    before 9cc4c46   -4.347       -238.009    -0.635      547 to 548
3    before 9cc4c46   -0.274       -1.061      -0.635      547 to 548
4    eac3045          +0.173       0.000       -0.629      546 to 547
===  ===============  ===========  ==========  ==========  =========

Hold is read on ideal clocks before hold repair, so its figure is not a
result yet.

2. Grid
=======

Run 1 stopped in the grid step. With Metal5 straps in the cell grid, the
stacked vias from the Metal1 rails to TopMetal1 could not pass the Metal5
straps of the other net::

    [WARNING PDN-0178] Remaining channel (0.0000, 3.5600) - (3631.6800,
    19.1200) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

Both Metal1 and Metal5 run east to west, so they never cross. The rails now
climb straight to the TopMetal1 straps, and Metal5 carries supply only across
the macros, where it crosses their Metal4 supply pins.

3. Scan ports
=============

Run 2 timed the scan ports at their 12 ns shift budget in the functional
mode, against an 8.695 ns period::

    Startpoint: u_header_queue.entry[44][27]$_DFFE_PP_
    Endpoint: scan_out[0] (output port clocked by clk)   -4.347 slack (VIOLATED)

The scan ports now take the functional budget of 4.35 ns outside
``scan_shift``, and the shift budget only in it. Run 3 then missed by
0.274 ns on the header queue's 48-way read into the scheduler: from
``u_header_queue.read_pointer[3]`` through 20 cells to
``u_scheduler.macro_stage[15]``, with a NOR4 at 1.9 ns of slew.

4. Committed RTL
================

Run 4 used the bank RTL of eac3045, whose issue path no longer reads the
dispatch port. Every endpoint met. The latest paths are listed below.

=============================  ====================================  ======  ========
Startpoint                     Endpoint                              Cells   Slack
=============================  ====================================  ======  ========
``rst_n`` (4.35 ns budget)     ``u_scheduler.issue[38]`` D           16      +0.173
``u_data0.u_macro`` A_DOUT[2]  ``u_datapath.data0_capture[2]`` D     2       +0.609
=============================  ====================================  ======  ========

The first is the synchronous clear of the issue register: ``rst_n`` crosses
the bank from its west pin through 13 buffers and inverters before 3 cells of
logic. The second is the data macro's 6.80 ns clock to output with derate,
captured by a flop at the pin as planned.

The stage gates found no constraint that matches nothing, no unconstrained
endpoint, no illegal macro and no open supply, and the floorplan and scan
check passed all 48 items. The early sign-off on the placed DEF passed its
sdc, constrained and exceptions checks in all three modes.

5. Not checked
==============

Clock tree, hold repair, routing and extraction were not run, so the slack
above rests on placement estimates and ideal clocks.
