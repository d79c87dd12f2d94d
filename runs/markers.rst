.. ==========================================================================
.. markers.rst
.. Top DRC markers inside the bank copies
.. ==========================================================================

======================================
Top DRC markers inside the bank copies
======================================

1. Run
======

The Release 1.2 release run (c08d4c7, build folder
``/var/cache/kittiwake/rel13_build`` on the build machine) left 28 markers
inside the four bank copies in the top's report files: 10 M1.b in
``u_bank1`` from the main deck, and 18 minimum-area markers (M1.d 2, M2.d
10, M3.d 4, M4.d 2) from the full deck. ``make trace-markers`` traced each
one in the hand-off GDS of that run, ``handoff/kittiwake_mfe/kittiwake_mfe.gds``
(byte-equal to ``kittiwake_mfe/layout/6_final.gds``, which both sign-off
and ``make drc-full`` named), against the bank's hand-off GDS and the GDS
that each deck read (``drc/checked.gds`` of the full-deck and of the
sign-off run folders). It was run with ``MARKERS_RUN`` set to that folder:

.. code-block:: text

   trace_markers: 28 markers, 28 not held, deck input lacks shapes
   trace_markers: PASS no marker is held by the hand-off layout

For every marker the merged drawn shape (datatype 0, polygons touching at
a corner kept apart as in the deck) meets the rule in the hand-off GDS, in
the bank's own GDS and at the same place in the other three copies. The top
draws nothing on Metal1 to Metal4 over any marker, only its boundary and
TopMetal2 straps with their TopVia2, so no shape merges across the
top-bank boundary, and every pin shape there lies over a drawn shape. The
deck input lacks, at every marker, exactly the shapes that close the gap
or make up the area.

2. Cause
========

The sign-off command checks the top with the bank as a black box, and its
input GDS keeps the bank's cells but only fragments of its routing, for
example 47 to 59 of the 1,235,000 Via1 shapes in each copy. The deck then
measures those fragments. The patch of the router that joins a flop's
Metal1 pin to its Via1 pad is missing in ``u_bank1``, which leaves the
0.110 um notch that M1.b reports. A via pad or a short stub remains where
its wire or its second pad was cut away, which gives the minimum-area
markers. The kit's deck run flat on windows of 12 um around each marker
(``make trace-markers-deck``) confirms this. It gives none of the 28 in
the windows cut from the hand-off GDS, and no marker of any rule more than
1.5 um inside them, while the same windows cut from the deck input give
each of the 28 back.

No marker is held by the hand-off layout, so no flow step needs a fix and
a flat DRC of the hand-off GDS will not see them. The markers are not
counted by the command, which leaves the bank to its own runs. Several of
the minimum-area shapes pass by little, 0.1449 um2 against 0.144.

The verdicts are listed below by group. ``make trace-markers`` writes the
full table, one row a marker, to ``build/markers/markers.txt`` and every
shape at each place to ``build/markers/shapes.txt``.

==========  ==========================  ====================  ===========  ===========  =========
Rule        Copies                      Place in the bank     Deck input   Hand-off     Verdict
==========  ==========================  ====================  ===========  ===========  =========
M1.b (10)   u_bank1                     y 1.465 um            0.110 um     no notch     not held
M1.d (2)    u_bank3                     x 1426.9 and 1435.1   0.0609 um2   1.3561 um2   not held
M2.d (3)    u_bank0, u_bank1, u_bank2   1942.455, 1.115       0.1359 um2   0.1449 um2   not held
M2.d (7)    u_bank0, u_bank3            y 1.1 to 1.5 um       0.058 um2    0.145 um2    not held
M3.d (4)    every copy                  3708.045, 235.52      0.1040 um2   0.1449 um2   not held
M4.d (2)    u_bank2, u_bank3            1252.215, 1.535       0.0609 um2   0.1449 um2   not held
==========  ==========================  ====================  ===========  ===========  =========

The seven other M2.d markers are given by their smallest figures, 0.0580
to 0.0609 um2 in the deck input against 0.1449 to 3.9159 um2 in the
hand-off GDS.

3. Checks of the check
======================

``make trace-markers-case`` removes, in a copy of the hand-off GDS, the
bank's own shapes at the first space and the first area marker of the
reports (the Metal1 patch at 807.695, 1.465 um and a Metal1 wire of
8.3 um at 1426.96, 2.02 um). The trace then judged both held, in every
copy, and stopped with exit 1. A report with a marker outside every copy
stopped it too:

.. code-block:: text

   trace_markers: FAIL 01 M1.b in u_bank1 at 987.575,1131.785 is held: space 0.110 um < 0.18 in 1 edge pair(s)
   trace_markers: FAIL 11 M1.d in u_bank3 at 1606.895,161.995 is held: merged area 0.0609 um2 < 0.09
   trace_markers: FAIL 13 M2.d at (1,1;1.2,1.2): M2.d marker at (1,1;1.2,1.2) lies inside 0 copies

The clips of the deck input serve ``make trace-markers-deck`` as its
broken input, since the kit's deck must find every marker in them.

4. Not checked
==============

How the sign-off command chooses the routing that it keeps inside a black
box was not traced, so why the patch is cut in ``u_bank1`` alone is not
known. The deck was not run on the whole hand-off GDS flat, and its
windows cut shapes at their edges, which gave 2,799 markers there that
were left out. Markers outside the bank copies were not looked for, as
the reports hold none. The command's own runs were not repeated.
