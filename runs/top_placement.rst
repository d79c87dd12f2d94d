.. ==========================================================================
.. top_placement.rst
.. First synthesis and placement of the top
.. ==========================================================================

====================
Top placement, first
====================

1. Runs
=======

The top was synthesized with the bank as a hardened block, read through the
abstract and the slow timing view that the placed bank gave (``make
bank-views``), so every figure here that crosses a bank is an estimate. The
synthesized netlist holds 15,365 cells, four of them banks, and 2,462
registers, against the estimate of 12,500 cells. Its early sign-off passed
the sdc, constrained and exceptions checks in all four modes.

The outline came out at 4,191.36 by 2,101.68 um (ratio 1.994), with the four
banks of 3,711.36 by 461.16 um stacked 30 um apart between the west column of
180 um and the east column of 300 um, u_bank0 against the north edge. The
figures of each placement are listed below, on ideal clocks at the slow
corner.

===  ===========================================  ========  =========  =========
Run  Change                                       WNS (ns)  TNS (ns)   Hold (ns)
===  ===========================================  ========  =========  =========
1    first placement, clamps traced without       -4.686    -2010.789  +0.306
     buffers (131 of 234 moved)
2    one row more at the north edge, no regions   -0.919    -38.560    +0.308
3    as 2, all 234 clamps beside their bank pins  -3.414    -171.203   +0.308
===  ===========================================  ========  =========  =========

The scan chains came out at four core chains of 595 flops on ``scan_in[9:6]``
and one APB chain of 82 flops on ``scan_in[10]``. The stage gates were clean
in runs 2 and 3.

2. Worst paths
==============

Run 1 was limited by a read of ``u_power.loss_q`` into
``u_apb.response_rdata_q[6]`` that crossed the die twice (-4.686 ns), since
placement kept no unit in its column or band. Fences by instance name were
tried and dropped: only registers keep their module's name in the flat
netlist, and with the fences detailed placement stopped::

    [ERROR DPL-0036] Detailed placement failed, 2456 sites short

Run 3 puts every clamp 6 um outside its bank pin, as planned. The isolation
enable then fans out to 234 clamps along both edges of u_bank0 and u_bank1,
and each clamp (an ``sg13g2_and2_1`` that synthesis and repair may not
resize) drives the event bus down to the register file::

    u_power.isolate_q/Q                      0.345
    u_clamp0.g_bit[28].u_clamp.u_clamp/X     5.695  slew 1.353
    u_regs.corrected_total_q[9]/D           11.484  slack -3.414

3. Not done
===========

The grid joins the banks' TopMetal1 straps to horizontal TopMetal2 straps of
VDD, VSS and VDD_SW that cross the whole die, and its pins are those straps.
The six VDD and VSS taps, the four VDD_SW taps with their north bar and the
north-to-south TopMetal2 straps above each bank strap are not built yet.
Clock tree, timing repair, routing and the top's floorplan check were not
run.
