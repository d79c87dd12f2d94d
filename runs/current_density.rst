.. ==========================================================================
.. current_density.rst
.. Supply-grid current density of the Release 1.1 layouts
.. ==========================================================================

=============================
Supply-grid current density
=============================

1. Run
======

``make current-density`` solved VDD and VSS of the bank and VDD, VDD_SW and
VSS of the top on the Release 1.1 final databases, with every instance at
1.25 times its power in the sign-off power table of its level and each bank
at the top at 1.25 times its own level's 29.45 mW. The loads came to
36.82 mW in the bank and 176.40 mW at the top. Each level took under 15 s.
Results and logs are in ``build/current_density/<level>/``
(``solve.log``, ``report.txt``, and each net's current, voltage and shape
files). The taps delivered each net's current to within 0.01%, for example
at the top:

::

    current_density: kittiwake_mfe VDD: 32225 resistors, 32231 pieces judged; taps deliver 85.638 mA of 85.637 mA
    current_density: kittiwake_mfe VDD_SW: 11179 resistors, 9443 pieces judged; 644 resistors inside macros not judged; taps deliver 61.362 mA of 61.359 mA
    current_density: kittiwake_mfe VSS: 38667 resistors, 38673 pieces judged; taps deliver 146.996 mA of 146.997 mA
    current_density: PASS kittiwake_mfe: no piece over its limit

2. Results
==========

The worst share of the limit on each net is listed below with its layer and
place. No piece of either level is over its limit, so the grid stays as
built.

=============  =======  ======  =================  =========================================
Level          Net      Share   Layer              Place (um)
=============  =======  ======  =================  =========================================
mfe_bank       VDD      2.9%    Metal1             Rail at (2811.76, 230.58), 0.013 mA
mfe_bank       VSS      3.7%    Metal1             Rail at (2773.96, 234.36), 0.016 mA
kittiwake_mfe  VDD      27.3%   Metal1             Rail at (2111.81, 1606.50), 0.120 mA
kittiwake_mfe  VDD_SW   10.9%   TopMetal2 tap      Tap at 5/8 of the width, 17.5 mA
kittiwake_mfe  VSS      39.5%   TopMetal2          Middle south tap and strap, 63.2 mA
=============  =======  ======  =================  =========================================

On VDD at the top the middle south tap and trunk carry 36.2 mA (22.7%). The
north taps of VDD and VSS carry 0.1 to 7.7 mA each, and the south taps 20.9
to 63.2 mA, since only the column straps and the middle ones reach the north
edge.

3. Broken inputs
================

``make current-density-case`` narrowed each TopMetal2 strap of a south tap
to 2 um, from the die edge to its first via, and the check failed for that
reason:

::

    kittiwake_mfe  VSS     TopMetal2                165.25    52.880    32.00  2.00 um          (2084.56, 15.71)     2
    current_density: FAIL kittiwake_mfe: 2 pieces over their limit

A copy of the top's results with one line cut short, the VSS current file
without rows and the VDD_SW shape file missing failed on each of the three.
Results are in ``build/current_density/case``.

A trial with three of the four north VDD_SW taps removed
(``build/current_density_one_tap``) does not fail this check. The remaining
tap then carries all 61.4 mA (38.4%) and the north bar 51.8 mA (21.6%), but
VDD_SW drops 5.05%, which the sign-off IR check would fail.

4. Not checked
==============

The RMS current of the clock trunk and of other signal wires was not
analysed, because the flow's tools give none. The limits are applied without
derating, although the kit states them for 105 C and the slow corner is at
125 C. The grid solver of OpenROAD models wide shapes as a mesh, which the
checker does not read (``build/current_density_openroad``). Its largest
single resistor current at the top, 34.2, 16.4 and 50.5 mA on VDD, VDD_SW
and VSS, compares with 36.2, 12.4 and 63.2 mA here.
