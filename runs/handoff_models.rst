.. ==========================================================================
.. handoff_models.rst
.. Block timing models by mode against the netlist
.. ==========================================================================

=======================================
Block timing models by mode, run record
=======================================

The block has one timing model for each mode and corner. ``make
handoff-read`` times each mode through its model, with the hand-off set
alone, and compares every port with the final netlist within 10 ps.
Sections 1 to 6 record the first fixes, on the Release 1.1 layout
(``top_route_6``): the classes of port path then agreed within 6.4 ps, but
up to eleven ports a mode and corner differed by up to 61 ps (runs of
``make top-views``, ``make handoff``, ``make handoff-read``, ``make
handoff-model-case`` and ``make handoff-read-case`` in the build folder of
the models branch, logs in ``build/models_logs``). Section 7
records the second build of Release 1.2, where up to seven ports still
differed by up to 24 ps. Section 8 records the fixes that took every port
of every mode within 5 ps at the slow and fast corners: the models' tables
from the open timer, and repeaters at the two far scan inputs. Section 9
adds the typical corner to the read.

1. Causes and fixes
===================

1.1 Parasitics of the writer's session
--------------------------------------

The models were written from the layout tool's own extraction of the
database, which keeps the kit's estimated via resistances, a tenth of the
technology LEF's. The clock tree has many vias, so the models read the core
clock's latency up to 0.16 ns off. The views are now written from
parasitics extracted as for the hand-off set (``flow/handoff_spef.tcl``).
With the earlier wrapper, the ``func`` classes at the slow corner moved from
-42.7 and +36.8 ps of setup to -5.0 and -1.5 ps
(``build/handoff/work/exp/spef_func_slow.table``).

1.2 Clock pins
--------------

The model lumps the clock port's net into its pin (0.249 pF on ``clk``),
and the timer puts the wire of that net into a driving cell's delay. With
sign-off's buffer on ``clk`` the port net shows 0.337 ns at the driver and
no wire delay. With a ramp at the pin the same wire reads 0.087 ns.
Sign-off's driver in the wrapper therefore read the core clock tree 72 to
116 ps late through the model, and an ideal pin read ``apb_pclk`` 38 ps
early, because there the driver's slew counts. Two fixes were tried:

* an input transition on each clock pin, fitted so that the netlist's
  latency from the pin to the reference register equals its latency behind
  the driver (0.0125 ns on ``clk`` and 0.0645 ns on ``apb_pclk`` at the
  slow corner). At the fast corner even 0 ns read 58 ps over the target
  (1.228 against 1.170 ns), and the ``clk`` ports differed by up to 62 ps
  (``build/models_logs/attempt_transition``);
* ideal clock pins, with the reference register's arrival less its latency
  from an ideal pin counted as the clock's arrival at the pin. This one is
  kept.

1.3 Derates
-----------

The writer puts the mode's derates into the setup and hold arcs and leaves
the clock-to-output arcs nominal. At the grid points tried, the model's
arc of ``rsp_valid`` (rise, 0 and 0.6408 ns of clock slew, 0.078 pF) equals
the netlist's nominal arrival within 1.5 ps. Derates applied to the model
cell as cell delays scale those arcs as the netlist's paths are scaled,
and leave the check arcs as written. The reverse (no derates in the
writer's session) would lose the spread between data and clock inside the
check arcs, which no derate on the model cell restores. No change was made.

1.4 Scan outputs of the banks
-----------------------------

In ``func`` and ``bist`` the worst setup path of ``scan_out[0]`` to
``scan_out[10]`` starts at a clamp's isolate register and ends on a long
output wire behind a ``max_length`` buffer (0.09 to 0.24 pF, which the
model puts into the output pin). On the same parasitics, at 0 pF on the
port and without derates, the layout tool's timer reads ``scan_out[7]``
at 4.996 ns, its model at 5.004 ns and sign-off's timer at 5.061 ns. With
0.36 pF more load the layout tool adds 0.50 ns, sign-off's timer 0.12 ns.
The layout tool keeps its delay calculator (``dmp_ceff_two_pole`` and
``arnoldi`` are refused), so the writer cannot follow sign-off there. The
open timer's ``write_timing_model``, written from the same session, gave the
register-to-output class within 3 ps, but the input classes 257 ps off and
the scan outputs' hold up to 598 ps off, because it writes one arc for
early and late paths. It does not stand in. These ports stay failing.
``scan_in[10]`` (the chain on ``apb_pclk``) differs by 14 ps at the slow
corner, which was not analysed further.

2. Constraints for model use
============================

``make handoff`` writes ``kittiwake_mfe_MODE_CORNER_model.sdc`` for every
mode and corner (``scripts/handoff_model_sdc.tcl``), listed in the manifest
with its mode. A first session with sign-off's constraints records the
reference registers' arrivals. A second one drives the clock pins ideally
and measures the latency from the pin. Each ``-reference_pin`` delay is
then moved onto the clock pin, the clock pins get an input transition of
0 ns instead of the driving cell, and the case analysis inside the block is
left to the model. The model read takes that file, the model, the final
netlist's port list and the cell Liberty, and no figure of the netlist
read. The clock's arrival at the pin came to 0.325/0.359 ns on ``clk`` and
0.082/0.090 ns on ``apb_pclk`` (early/late) at the slow corner
(``build/handoff/work/kittiwake_mfe/model_sdc_func_slow_1p08V_125C.log``).

3. Results
==========

The class figures of ``func`` before and after are listed below (model
minus netlist in ps, ``build/handoff/read/model_table.txt``). The other
modes read the same within 1.7 ps.

===================  ======  =============  =============  ===========  ===========
Class                Corner  Setup before   Setup after    Hold before  Hold after
===================  ======  =============  =============  ===========  ===========
Input to register    slow    -42.7          +0.5           +48.7        -5.7
Register to output   slow    +36.8          -6.4           -42.2        -0.1
Input to register    fast    -6.8           +0.1           +18.8        -1.3
Register to output   fast    +64.5          -3.1           -17.8        -0.1
===================  ======  =============  =============  ===========  ===========

The port figures over 10 ps after the fix are listed below.

===============  ======  ============  ==========================================
Mode             Corner  Over 10 ps    Worst
===============  ======  ============  ==========================================
``func``         slow    11 (was 603)  ``scan_out[7]`` setup +60.8 ps
``func``         fast    5 (was 280)   ``scan_out[10]`` setup +19.9 ps
``func_sw_off``  slow    2 (was 579)   ``scan_in[10]`` setup -14.1 ps
``func_sw_off``  fast    0 (was 256)   -
``scan_shift``   slow    2 (was 603)   ``scan_in[10]`` setup -14.1 ps
``scan_shift``   fast    0 (was 279)   -
``bist``         slow    11 (was 603)  ``scan_out[7]`` setup +60.8 ps
``bist``         fast    5 (was 280)   ``scan_out[10]`` setup +19.9 ps
===============  ======  ============  ==========================================

The netlist's port figures equal sign-off's within 3 ps in every mode and
corner. ``make handoff-read`` fails on the ports above, as it must::

  handoff_model_compare: FAIL func slow_1p08V_125C: 11 port figures differ
  by over 10 ps, worst scan_out[7] setup +60.8 ps; scan_out[9] setup
  +60.4 ps; scan_out[10] setup +59.7 ps

4. Tolerance
============

The comparison keeps 10 ps a port and a class. The model's own interpolation
error was estimated from its tables: a quadratic through three grid points
against the linear read between two, at 0.02 pF on the outputs and 0.05 ns
of slew on the inputs, with the clock pin at 0 ns (a grid point). It is at
most 1.9 ps on a clock-to-output arc and 0.6 ps on a setup or hold arc at
the slow corner, and 1.2 ps at the fast one
(``build/handoff/work/exp/interp_lib.txt``). The rest of the 10 ps covers
the writer's delay calculation on ordinary nets, which read ``rsp_valid``
within 1 ps of sign-off's timer.

5. Broken cases
===============

``make handoff-model-case`` (the ``func`` model offered for
``func_sw_off``) failed for its reason, the switched banks' scan outputs
that the netlist does not time::

  handoff_model_compare: FAIL func_sw_off slow_1p08V_125C: 26 port figures
  differ by over 10 ps, worst scan_out[0] setup: netlist - ns, model 1.846 ns

``make handoff-read-case`` failed on every broken input for its reason.

6. Not run
==========

The typical corner's models and constraints were handed off and not read
until section 9. The reset ports, which carry no port delay, are not compared. Sign-off was
not run again, since no layout changed. The interpolation estimate and the
comparisons of section 1 were made by hand in ``build/handoff/work/exp``
and are not part of the flow.

7. Second build of Release 1.2
==============================

The top's ECO of the second build (run record Crosstalk bound, section 7)
changed the block's port paths. ``make handoff`` and ``make handoff-read``
were run on its layouts in the working checkout (``build/handoff/read``).
The netlist read equals sign-off within 3 ps in every mode and corner, and
the classes of port path agree within 7.6 ps. The ports over 10 ps are
fewer and nearer than before:

===============  ======  ============  ==========================================
Mode             Corner  Over 10 ps    Worst
===============  ======  ============  ==========================================
``func``         slow    5             ``req_valid`` hold -24.2 ps
``func``         fast    7             ``scan_out[10]`` setup +16.8 ps
``func_sw_off``  slow    5             ``req_valid`` hold -24.2 ps
``func_sw_off``  fast    3             ``req_valid`` hold -12.0 ps
``scan_shift``   slow    5             ``req_valid`` hold -24.2 ps
``scan_shift``   fast    3             ``req_valid`` hold -12.0 ps
``bist``         slow    5             ``req_valid`` hold -24.2 ps
``bist``         fast    7             ``scan_out[10]`` setup +16.8 ps
===============  ======  ============  ==========================================

The scan outputs still end on long port wires (0.8 to 1 mm behind their
last repeater), and ``scan_in[8]`` and ``scan_in[10]`` start on them. A
port buffer at every port whose buffer stood over 100 um from its pin
would take those wires off the ports, but each ECO trial with that rule
missed the crosstalk bound by 0.13 to 0.46 ns, so it was not kept.
``req_valid`` drives a hold cell of the skid buffer 113 um from its pin
(``u_skid/hold9398``, sized to an 8-strength buffer), and the model reads
its hold 24 ps early; this was not analysed further.
``make handoff-read`` therefore still fails, and the item stays open.

8. Tables from the open timer
=============================

8.1 Causes of the last differences
----------------------------------

The differences that section 7 left were traced on the second build's
layout in the working checkout (the same layout as the release run's).

* ``req_valid`` hold: the worst hold path runs through ``u_skid/_1453_``
  (``sg13g2_a22oi_1``, pin B2 to Y, 0.107 ns at the input, 0.0174 pF on
  the output). The layout tool's timer, which writes the model, takes
  0.1795 ns for that arc on an early path and 0.2080 ns on a late one,
  while its own ``report_dcalc`` lists 0.2071 to 0.2080 ns for every arc
  of that pin. OpenSTA, whose read of the hand-off netlist equals
  sign-off's port figures within 3 ps, takes 0.2078 ns on both. Only the
  one delay calculator (``dmp_ceff_elmore``) is offered by the layout tool.
  The model's hold arc of ``req_valid`` was therefore 24.6 ps larger than
  the netlist's path gives (1.5828 against 1.5582 ns at the read's slews).
* ``scan_out[6]`` to ``scan_out[10]`` at the fast corner: the layout
  tool's worst late path to ``scan_out[10]`` ends with a falling output
  and OpenSTA's with a rising one, so the two timers' delays differ on
  these paths; they were not traced arc by arc. A repeater at each far
  scan output's pin left the differences about as they were (trial
  ``ports``, below: 16.5 ps on ``scan_out[10]``), so the long port wire is
  not their cause.
* ``scan_in[8]`` and ``scan_in[10]``: each reaches its first cell over
  745 um of wire, which the model holds in the pin's capacitance
  (lumped), so sign-off's driving cell sees a larger load through the
  model than through the wire's resistance.

OpenSTA's own ``write_timing_model``, run on the netlist read's session of
``func`` at the slow corner, read input setup up to 273 ps and output hold
up to 695 ps off the netlist, so it does not stand in for the writer.

8.2 Fixes
---------

* ``make handoff`` keeps the layout tool's model of each mode and corner
  for its pins, pin capacitances, arcs and table points, and takes every
  value of its setup, hold and clock-to-output tables from OpenSTA
  (``scripts/model_char.sh``, ``model_char.py`` and ``model_char.tcl``).
  OpenSTA reads the hand-off netlist, parasitics and constraints of the
  mode and corner with every port delay at 0 from its clock and no clock
  uncertainty, and sets each port's slew or load to the table's points:
  a check arc is the capturing clock's period (or the bound of a
  ``set_max_delay`` on the path) less the port's worst setup slack, or
  its worst hold slack negated, with the mode's derates; a
  clock-to-output arc is the arrival at the port divided by the mode's
  derate, so that the model's derate on cell delays gives it back; the
  group with an ``sdf_cond`` holds the early figures, as in the layout
  tool's model; an output's load point counts the model pin's own
  capacitance, as the timer does when it reads the model. Each table
  column is timed in a session of its own, because OpenSTA keeps a net's
  reduced parasitics at the load of its first reading: a port read after
  its load had been changed twice in one session came 25 ps off a
  session started at that load (``saf_ecc_corrected``, 3.0854 against
  3.1108 ns). Twelve models take about a minute each with four sessions
  of two threads side by side.
* A stage after the top's ECO (``5_5_port_eco``) puts a repeater
  (``sg13g2_buf_8``) at the pin of every input whose one cell stands over
  400 um away, with every other cell locked and only the changed nets
  routed again. On the second build's layout it takes ``scan_in[8]`` and
  ``scan_in[10]``; the next input reaches its cell in 140 um. The stage's
  own reading under the crosstalk bound equals the ECO's (``func``
  -0.087 ns, hold +0.116 ns), and its routing ended with no marker and no
  wiring fault.

Trial ``ports`` put a repeater at every port over 400 um from its cell,
the eleven far scan outputs included (``sg13g2_buf_2``), on a copy of the
second build's ECO database. With the layout tool's own models, the two
scan inputs came within 10 ps, but ``req_valid`` and the scan outputs at
the fast corner stayed as before, and ``make crosstalk`` read the flat top
0.014 ns under the bound in ``func`` and ``bist`` (``scan_out[5]``, from
the bank's BIST register through a clamp), so outputs keep their wires.

8.3 Results in the working checkout
-----------------------------------

``make top-gds top-views``, ``make handoff`` and ``make handoff-read`` ran
on commit 4b7fc92 in the working checkout (the same bank, and the top of
the second build with the new stage). The model read was compared with
the netlist read's port files; the comparison with sign-off's report was
left to the release run, since the top was not signed off in that folder.
Model minus netlist, in ps:

===============  ======  ======================  =========================================
Mode             Corner  Classes (setup, hold)   Worst port
===============  ======  ======================  =========================================
``func``         slow    within 1.6              ``scan_out[19]`` hold -3.8
``func``         fast    within 0.9              ``scan_out[12]`` setup +2.0
``func_sw_off``  slow    within 2.3              ``scan_out[19]`` hold -3.8
``func_sw_off``  fast    within 0.9              ``scan_out[12]`` setup +2.0
``scan_shift``   slow    within 1.6              ``scan_out[19]`` hold -3.8
``scan_shift``   fast    within 0.9              ``scan_out[12]`` setup +2.0
``bist``         slow    within 1.6              ``scan_out[19]`` hold -3.8
``bist``         fast    within 0.9              ``scan_out[12]`` setup +2.0
===============  ======  ======================  =========================================

No port of any mode differs by over 5 ps at either corner, where up to
seven differed by over 10 ps before. The typical corner's models are
written the same way, and section 9 reads them.

8.4 Release run
---------------

The release run of Release 1.2 (clean checkout of 4b7fc92, whose tree the
release commit c08d4c7 holds unchanged; Release 1.2 run record, section 7)
ran ``make handoff`` and ``make handoff-read`` after ``make release``. The
top's final DEF equals the working checkout's, and so do every netlist and
model port file of the read, so the table of section 8.3 stands for the
release run too. ``make handoff-read`` passed::

  handoff_compare: every mode and corner within 3 ps of sign-off
  handoff_model_compare: every mode and corner within 10 ps of the netlist

Its table (``build/handoff/read/model_table.txt``) gives, for ``func`` at
the slow corner, the classes input to register -0.2 / +0.5 ps and register
to output +1.6 / +0.0 ps (setup / hold, model minus netlist), with 0 of 320
port figures over 10 ps; no mode and corner has one. ``make
handoff-model-case`` (the ``func`` model offered for ``func_sw_off``) and
``make handoff-read-case`` failed on every broken input for their reasons.

9. Typical corner
=================

The hand-off set already holds the typical corner's models, model
constraints, constraints and parasitics for every mode, and sign-off
reports every mode at ``typ_1p20V_25C`` beside the slow and fast corners
(``setup_slack_func_typ_1p20V_25C_ns`` and the ``output_setup`` and
``output_hold`` items of the slack check). Nothing was missing, and only
``make handoff-read`` left the corner out. Its corner list is now the set's
own (``HANDOFF_READ_CORNERS`` is ``HANDOFF_CORNERS``), so the typical
corner is held to the same 3 ps against sign-off and 10 ps a port against
the netlist as the other two.

``make handoff-read``, ``make handoff-model-case`` and ``make
handoff-read-case`` ran on commit 1cfe5b7 of the ``typ`` branch, in the
build folder ``/var/cache/kittiwake/typ``. That folder links the Release 1.2
release run's hand-off set (``handoff/kittiwake_mfe`` and
``handoff/mfe_bank``), its layouts and its sign-off report, so the read
took the release set as handed off and nothing was rebuilt. The read
passed in 4 min 22 s with four timer threads. The release run's read of
two corners took about 3 min 6 s, judged from its files' times::

  handoff_compare: every mode and corner within 3 ps of sign-off
  handoff_model_compare: every mode and corner within 10 ps of the netlist

Its port files and slack lines at the slow and fast corners are
byte-for-byte those of the release run's read. The typical corner read as
listed below (slacks in ns, model minus netlist in ps, setup / hold). The
netlist read equals sign-off's figure to the picosecond in every mode, and
the kit's cell Liberty is shown as before.

===============  ==============  ==============  =============  ================  ===========================
Mode             Setup           Hold            Kit diff ps    Classes, model    Worst port, model
                 sign-off, read  sign-off, read  setup / hold   minus netlist ps  minus netlist ps
===============  ==============  ==============  =============  ================  ===========================
``func``         2.102, 2.102    0.210, 0.210    -8.1 / -10.3   within 1.9        ``scan_out[19]`` setup +2.9
``func_sw_off``  2.102, 2.102    0.210, 0.210    -8.1 / -10.3   within 1.9        ``scan_out[19]`` setup +2.9
``scan_shift``   5.170, 5.170    0.210, 0.210    -75.9 / -10.3  within 1.9        ``scan_out[19]`` setup +2.9
``bist``         2.102, 2.102    0.210, 0.210    -8.1 / -10.3   within 1.9        ``scan_out[19]`` setup +2.9
===============  ==============  ==============  =============  ================  ===========================

No port of any mode differs by over 5 ps at the typical corner, as at the
other two (``scan_out[19]`` hold -3.8 ps at the slow corner and
``scan_out[12]`` setup +2.0 ps at the fast one). The model table now names
the worst port of each mode and corner, so a pass records its margin.

``make handoff-model-case`` has a second case, the slow corner's ``func``
model offered as the typical one, which the read must refuse. It failed
for its reason on every class, and the ``func`` model in ``func_sw_off``
still failed for its own::

  handoff_model_compare: FAIL setup func typ_1p20V_25C input_to_register:
  netlist 2.242 ns, model 1.680 ns
  handoff_model_compare: FAIL setup func typ_1p20V_25C register_to_output:
  netlist 2.102 ns, model 0.073 ns
  model read failed on every offered model for its reason

``make handoff-read-case`` failed on every broken input for its reason, as
before. Sign-off and ``make handoff`` were not run again, so the set's own
``README.txt`` keeps the release's text, and ``make handoff-case`` was not
run.
