.. ==========================================================================
.. fill_timing.rst
.. Bank timing with the metal fill of Release 1.2
.. ==========================================================================

=======================
Metal fill and timing
=======================

Release 1.2 adds metal fill to the final GDS of both levels. The databases
hold no fill, and sign-off extracts the database, so sign-off does not see
the fill. Run ``fill_1`` measures what the fill of a sample bank GDS adds to
the bank's parasitics and worst paths.

1. Run
======

``make fill-timing`` (``flow/fill_timing.mk``) was run once on the sample,
with the results in ``build/fill_timing/fill_1/`` (``table.txt``,
``make.log``, one log, endpoint list and path report per variant, mode,
corner and reading). It took 2 min 16 s on 4 threads.

::

    make fill-timing FILL_TIMING_DB=/var/cache/kittiwake/fill/decap/6_final.odb \
      FILL_TIMING_GDS=/var/cache/kittiwake/fill/bank5/filled.gds \
      FILL_TIMING_OUT=build/fill_timing/fill_1

The inputs are listed below (``inputs.txt`` of the run).

==============  =========================================  ==============  ========================
Input           Content                                    Size, bytes     Written (UTC)
==============  =========================================  ==============  ========================
Filled GDS      Sample of the bank's fill, top cell        56,938,856      2026-12-23 09:30:46
                ``mfe_bank``, fill on datatype 22
Database        Release 1.1 bank with decap cells in       57,874,382      2026-12-23 09:18:06
                place of most filler cells
==============  =========================================  ==============  ========================

The rule reads the fill boxes of Metal1 to TopMetal2 (``scripts/fill_shapes.py``)
and adds each one as a special wire of a net of its own, ``metal_fill``, of
use GROUND, to a copy of the database (``scripts/fill_insert.tcl``). The
fill is therefore modelled as grounded metal. A floating fill box has less
capacitance to a wire than a grounded one, so this bounds the fill's load
on each net. Activ and GatPoly fill are left out. Both
variants, without fill ("bare") and with it ("filled"), are extracted twice:

- as the hand-off set extracts (``flow/handoff_spef.tcl``, the technology
  LEF's via resistances and the kit's rules), for sign-off's reading. This
  step runs in OpenROAD, as the hand-off set's does, because the layout
  tool's own extractor reads 3.2% more capacitance than sign-off's
  (268.07 against 259.70 pF on this bank).
- as the crosstalk bound extracts (``scripts/crosstalk_extract.tcl``, every
  coupling kept), for the bound's reading.

``scripts/fill_timing.tcl`` then times ``func``, ``scan_shift`` and ``bist``
at the slow and fast corners with the corner's capacitance scale (1.12 and
0.88). Sign-off's reading grounds each coupling once and uses sign-off's
cell Liberty. The bound's reading counts each coupling twice at the slow
corner and leaves it out at the fast one, with the kit's cell Liberty, as
``make crosstalk`` does. ``scripts/fill_timing_table.py`` writes the table.

The method repeats the reference runs without fill:

- The bare sign-off extraction equals sign-off's own SPEF of Release 1.1 on
  every one of its 21,354 nets (259.705 pF), so no signal wire of the decap
  database differs from the release's.
- Sign-off's reading without fill gives the sign-off report's worst slacks
  to 1 ps (setup +0.632 ns slow, hold +0.128 ns fast, in every mode), except
  for output ports in ``scan_shift``, which read 0.100 ns (slow) and 0.057 ns
  (fast) lower than sign-off. The port budget counts from the clock
  arrival at a reference pin, and this timer derates that arrival, where
  sign-off's does not. The change due to fill is taken between two runs of
  the same timer, so it is not affected.
- The bound's reading without fill gives +0.070 ns of setup and +0.088 ns of
  hold, against +0.074 and +0.087 ns from ``make crosstalk`` on the release
  layout (``xtalk_11``).

No fill box lies nearer than 0.42 um to drawn metal on Metal1 to Metal5, or
nearer than 3 um on the top metals:

::

    fill_shapes: Metal1 8/22 8978 boxes 26576 um2, 0 places nearer than 0.42 um to drawn metal
    fill_shapes: Metal2 10/22 86736 boxes 301366 um2, 0 places nearer than 0.42 um to drawn metal
    fill_shapes: Metal3 30/22 50296 boxes 196002 um2, 0 places nearer than 0.42 um to drawn metal
    fill_shapes: Metal4 50/22 91628 boxes 376122 um2, 0 places nearer than 0.42 um to drawn metal
    fill_shapes: Metal5 67/22 92994 boxes 406357 um2, 0 places nearer than 0.42 um to drawn metal
    fill_shapes: TopMetal1 126/22 7965 boxes 398250 um2, 0 places nearer than 3.0 um to drawn metal
    fill_shapes: TopMetal2 134/22 6171 boxes 549270 um2, 0 places nearer than 3.0 um to drawn metal
    fill_shapes: 344768 boxes written to build/fill_timing/fill_1/fill_boxes.txt

2. Capacitance
==============

The nominal wire capacitance of the bank is listed below (``table.txt``).

==============================  ==========  ==========  ==========
Extraction                      Bare, pF    Filled, pF  Change
==============================  ==========  ==========  ==========
Sign-off's, total               259.705     285.328     +25.624 (+9.9%)
Bound's, total                  268.074     296.486     +28.412 (+10.6%)
Bound's, coupling alone         159.494     145.004     -14.491 (-9.1%)
==============================  ==========  ==========  ==========

The fill takes coupling away as well as adding capacitance to ground, since
some of it lies between neighbouring wires. The largest increase of one net
is ``net1820``, from 69.7 to 140.1 fF (+70.4 fF, +101%), and the largest
share among nets of 10 fF or more is ``port_inner_ret_data_31_``, from 50.5
to 103.0 fF (+104%). Both are long wires with almost no neighbour (1.0 and
3.9 fF of coupling). On 900 of the 21,354 nets the fill adds more than
the net's own coupling.

3. Timing
=========

Worst slacks over every path group are listed below in ns, bare and filled.
``bist`` reads as ``func`` at both corners.

============  =======  ==================  ===============  ==================  ================
Mode          Corner   Sign-off setup      Sign-off hold    Bound setup         Bound hold
============  =======  ==================  ===============  ==================  ================
func, bist    slow     +0.632 / +0.583     +0.372 / +0.376  +0.070 / +0.021     +0.297 / +0.298
func, bist    fast     +2.631 / +2.612     +0.128 / +0.127  +2.722 / +2.696     +0.088 / +0.106
scan_shift    slow     +25.816 / +25.596   +0.372 / +0.376  +25.095 / +24.985   +0.297 / +0.298
scan_shift    fast     +27.039 / +27.015   +0.128 / +0.127  +27.249 / +27.164   +0.088 / +0.106
============  =======  ==================  ===============  ==================  ================

The ten worst setup paths of ``func`` at the slow corner on sign-off's
reading lose 0.045 to 0.095 ns of slack, and their data arrives 0.079 to
0.150 ns later. The worst is the capture of ``u_datapath.data0_capture[10]``
(+0.632 to +0.583 ns). The largest loss among them is on the reset recovery
paths into ``u_datapath.evt_valid`` and the return registers, whose reset
tree of 23 nets takes 72 fF of fill. Over every endpoint, the largest delay
increase is +0.533 ns to the output ``evt_row[7]``, whose flop drives
``net1820`` with a 1-strength output, so its slew rises from 0.55 to
1.04 ns. That path keeps 2.413 ns of slack.

No slew, capacitance or fanout limit is exceeded on sign-off's reading. The
bound's reading with fill at the slow corner exceeds one (``rebuffer1808/X``,
0.606 pF against 0.600 pF), which no limit asks of the bound.

4. Against the margins
======================

The bank signs off with +0.632 ns of setup at the slow corner and +0.128 ns
of hold at the fast one (sign-off report of the release). The sample's fill
takes 0.048 ns of that setup and 0.001 ns of that hold, and 0.220 ns of the
25.8 ns in ``scan_shift``.

The crosstalk bound already counts every coupling once more at the slow
corner, 159.5 pF over the bank, six times the 25.6 pF that the fill adds.
On the ten worst paths under the bound the fill adds 7 to 20 fF a path
(launch clock included), where the bound adds 115 to 264 fF. The fill
keeps at least 0.42 um from every wire, twice the 0.21 um of the closest
neighbour on Metal2 to Metal5, so a wire couples less to fill than to a
neighbour at minimum pitch. With the fill, the bound still holds, at
+0.021 ns of setup and +0.106 ns of hold.

The bound does not cover the fill on every net. A long wire with no
neighbour gets no extra coupling from the bound, while the fill can double
its capacitance, as on ``net1820``. On the ten worst paths of ``func`` at
the slow corner, five nets get more from the fill than from the bound, by
at most 6.4 fF (``net4208``, 6.8 against 0.4 fF). On each of those paths
as a whole the fill adds at most 29% of what the bound adds (72.4 against
249.0 fF on the reset paths). The scan output paths of ``scan_shift`` are
short and have few neighbours, and on ``scan_out[2]`` the fill adds more
than the bound (41.3 against 37.3 fF), with over 25 ns of slack. The timing
above counts every net.

5. Broken input
===============

``make fill-timing`` with its defaults reads the Release 1.1 GDS, which
holds no fill, and fails before any extraction (``build/fill_timing/no_fill/make.log``,
run with ``FILL_TIMING_OUT=build/fill_timing/no_fill``):

::

    fill_shapes: FAIL build/mfe_bank/layout/6_final.gds holds no fill on datatype 22 of any metal layer
    fill timing: no fill read from build/mfe_bank/layout/6_final.gds
    make: *** [flow/fill_timing.mk:68: fill-timing] Error 1

The same holds at the top (``FILL_TIMING_LEVEL=kittiwake_mfe``) with the
Release 1.1 top GDS.

6. Not run
==========

The top was not timed with fill, because no filled GDS of the top was
available. A trial at the top with a throwaway GDS of 20 boxes inside a
bank's outline ran every step. Its timing without fill gave the top's
sign-off slacks (``func`` setup +0.953 ns at slow, hold +0.146 ns at fast,
``scan_shift`` setup +3.042 ns), and the table step refused the run because
the boxes added no capacitance. Fill was not modelled as
floating metal, so the coupling that a floating box passes from one wire
to another is not counted, and noise on quiet nets was not analysed. The typical
corner was not timed. The sign-off command was not run on a filled layout.
