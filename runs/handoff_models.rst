.. ==========================================================================
.. handoff_models.rst
.. Block timing models by mode against the netlist
.. ==========================================================================

=======================================
Block timing models by mode, run record
=======================================

The block's timing models of Release 1.1 held ``func`` alone. They are now
written for every mode and corner from the Release 1.1 layout
(``top_route_6``), and ``make handoff-read`` times each mode through its
model and compares the port paths with the final netlist. This record
covers the runs of ``make top-views``, ``make handoff``,
``make handoff-read`` and ``make handoff-model-case`` in the build folder
of the models branch. The models do not yet agree with the netlist.

1. One model per mode
=====================

The model writer keeps no condition on an arc, so case analysis on a mode
pin at the chip only turns off the arcs that start at that pin. The block's
``func_sw_off`` and ``bist`` are set by case analysis inside the block (the
clamps' enables and ``u_bist.enable_q*``), which no port reaches. An
all-modes model was therefore not written. The arcs of the models at the
slow corner compare as listed below (``views/kittiwake_mfe_MODE_slow_1p08V_125C.lib``).

===============  =======================================================
Model            Arcs against ``func``
===============  =======================================================
``func_sw_off``  12 fewer: clock to ``scan_out[0]`` to ``scan_out[11]``,
                 the scan outputs of ``u_bank0`` and ``u_bank1``
``scan_shift``   3 fewer: the reset ports' arcs, held by case analysis
``bist``         the same file but for the library name
===============  =======================================================

The models are written with the cell Liberty that sign-off timed with, as
the netlist read is. The first models were written with the kit's newer
revision, as the bank's are.

2. Read through the model
=========================

A wrapper instantiates the model with every pin on a port, and takes the
mode's hand-off SDC. Case analysis on pins inside the block is left out.
Each port delay is moved from its reference register to the clock at the
block's pin by that register's latency in the netlist read. The port paths
of both reads are then compared port by port, within 10 ps, and the
netlist's against the sign-off report's port figures within 3 ps.

The netlist's port figures equal sign-off's in every mode and corner. The
models do not. The class figures of ``func`` are listed below
(``build/handoff/read/model_table.txt``). ``func_sw_off`` and ``bist``
read the same, and ``scan_shift`` differs by up to 104 ps. At the slow
corner every class is off by 37 to 49 ps, the model's clock latency
reading about 40 ps short on both sides.

===================  ======  =====================  =====================
Class                Corner  Setup netlist / model  Hold netlist / model
===================  ======  =====================  =====================
Input to register    slow    0.954 / 0.912 ns       0.433 / 0.482 ns
Register to output   slow    1.269 / 1.306 ns       0.442 / 0.399 ns
Input to register    fast    2.802 / 2.795 ns       0.147 / 0.166 ns
Register to output   fast    2.918 / 2.983 ns       0.152 / 0.134 ns
===================  ======  =====================  =====================

No path runs from an input to an output in either read. Over the ports,
256 to 603 figures of each mode and corner differ by more than 10 ps, the
worst by 170 ps (``scan_out[1]`` setup in ``scan_shift`` at the slow
corner). The make target fails, as it must.

3. What limits the models
=========================

The causes found are listed below. The first four were met in the model
writing and the wrapper, the last two were not.

* The models were first written with the kit's cell Liberty, and the
  netlist read uses sign-off's. They are now written with sign-off's. This
  moved the clock-to-output arc of ``rsp_valid`` by about 20 ps.
* The models' clock arcs grow by about 0.1 ns from 0 to 0.4 ns of slew at
  the clock pin, which the constraint file's driving cell on ``clk`` gives.
  The wrapper now drives the clock pins ideally, as a chip's clock tree
  does. The worst port still differs by over 0.1 ns. A model written with
  that driving cell on the clock ports was the same file, so the writer
  leaves the driver out as well.
* An input delay first took off the clock pin's arrival of its own side.
  The check arcs count from the pin at the capturing side, so it now takes
  off the other side's (35 ps apart at the slow corner).
* The writer applies the mode's derates to the setup and hold arcs and
  leaves them out of the clock-to-output arcs. A slow ``func`` model
  written with every derate at 1.0 differs from the released one in its
  setup, hold, pulse-width and period checks alone, and its 292
  clock-to-output arcs are the same (``build/handoff/work/diagnostics``). The wrapper keeps
  the mode's derates, which scale the clock-to-output arcs as cell delays
  and leave the check arcs as written.
* The models' clock latency reads about 40 ps short of the netlist's at
  the slow corner on both sides. The writer ignores the driving cell and
  the input transition on the clock ports (models written with either
  were the same file) and tables the slew itself. With the clock ports
  ideal in both reads of ``func`` at the slow corner, hold agreed within
  5 ps for each class and the APB ports within 15 ps (but ``apb_psel``
  and ``apb_penable``, 45 ps), while the ports of ``clk`` differed by up
  to 160 ps (``diagnostics/ideal_clock_ports.txt``). The writer's
  latency of the core clock tree is therefore off by itself. This was not
  fixed.
* The scan outputs that leave the banks differ most, by up to 170 ps, in
  opposite directions for setup and hold. Their paths run through the
  bank's own model. The cause was not found.

The last two lie in the writer and were not fixed.
A chip must time the block with its netlist and parasitics until the
models agree, which the integration notes say.

4. Broken case
==============

``make handoff-model-case`` offers the ``func`` model for ``func_sw_off``
at the slow corner. It failed for its reason, the scan outputs of the
switched banks that the model times and the netlist does not::

  handoff_model_compare: FAIL func_sw_off slow_1p08V_125C: 523 port figures
  differ by over 10 ps, worst scan_out[0] setup: netlist - ns, model 1.899 ns

5. Not run
==========

The reset ports, which carry ``set_max_delay -ignore_clock_latency`` and no
port delay, are not compared, since a model's arc holds the capture clock's
latency that such a bound leaves out. The typical corner's models were
written and handed off, and not read. Sign-off was not run again, since no
layout changed.
