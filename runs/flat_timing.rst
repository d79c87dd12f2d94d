.. ==========================================================================
.. flat_timing.rst
.. Flat timing of the top with its four bank copies
.. ==========================================================================

===========
Flat timing
===========

1. Run
======

The top's final netlist was timed with the bank's final netlist linked under
each of ``u_bank0`` to ``u_bank3``. Every level read its own extracted
parasitics: the bank's SPEF once per instance (``read_spef -path``) and the
top's SPEF for the rest. Each mode file of ``constraints/kittiwake_mfe`` was
read with propagated clocks, at the slow corner (1.08 V, 125 C) and at the
fast corner (1.32 V, -40 C, SRAMs at -55 C). ``make flat-timing`` runs
``scripts/flat_timing.tcl`` once per corner, with four threads, and took 30 s.
A crossing path is one through a pin of a bank instance.

The layouts are the final bank and top of one run of ``make signoff`` on
the frozen RTL (204f1f2) and the flow of 7f34137, timed by ``make
signoff-checks`` with the script of 3d62f4f. Each SPEF carries the
capacitance scale of its corner, 1.12 at the slow corner and 0.88 at the
fast one, as sign-off takes them (4547948). The first run of the script, on
the layouts of 2753415 with nominal parasitics and the faulty constraints of
``func_sw_off`` (section 4), met every mode with a worst overall setup of
+0.067 ns and hold of +0.086 ns. In every mode and corner, 282 drivers had
no parasitics and none had them in part. None of the 282 drives a load.
They are the 256 unused read data bits of the two-port SRAMs, six buffers in
each bank and two gates in ``u_dispatch`` at the top.

2. Results
==========

The worst slacks of the crossing paths and of the whole design are listed
below, in ns. The endpoint count is that of crossing setup and hold paths.

===========  ======  ==============  =============  ===========  ==============  =============
Mode         Corner  Crossing setup  Crossing hold  Endpoints    Overall setup   Overall hold
===========  ======  ==============  =============  ===========  ==============  =============
func         slow    0.384           0.497          12976/12976  0.158           0.316
func_sw_off  slow    0.384           0.497          12876/12876  0.158           0.316
scan_shift   slow    2.963           0.497          12984/11760  0.832           0.316
bist         slow    0.384           0.497          12984/12984  0.158           0.316
func         fast    2.706           0.206          12976/12976  2.488           0.110
func_sw_off  fast    2.706           0.206          12876/12876  2.488           0.110
scan_shift   fast    6.435           0.206          12984/11760  5.923           0.110
bist         fast    2.706           0.206          12984/12984  2.488           0.110
===========  ======  ==============  =============  ===========  ==============  =============

Every slack is positive, so the check passed. The worst crossing paths of
the functional mode are given by kind in the next table. No path runs from
one bank to another without a top register between them.

=====  =========  =========  ==================  ==================  ===============================================
Side   Kind       Endpoints  Slow slack (ns)     Fast slack (ns)     Worst path
=====  =========  =========  ==================  ==================  ===============================================
setup  top>bank   11688      0.954               2.950               ``u_regs`` injection data to ``u_bank0``
                                                                     ``inject_mask[20]`` (slow), ``scan_in[0]`` to
                                                                     ``u_bank0`` header queue (fast)
setup  bank>top   1288       0.384               2.706               ``u_bank2`` event row to ``scan_out[13]``
hold   top>bank   11688      0.601               0.206               ``u_dispatch`` data to ``u_bank2``
                                                                     ``buffer_wdata[50]`` (slow), ``scan_in[1]`` to
                                                                     ``u_bank2`` assembly strobe (fast)
hold   bank>top   1288       0.497               0.233               ``u_bank3`` BIST fail address to
                                                                     ``status_bist_fail_addr[34]``
=====  =========  =========  ==================  ==================  ===============================================

The table, the worst paths by kind and the full paths (ten per path group
through the banks' pins and the worst of the whole design, on each side) are
written to ``build/flat_timing``.

3. Broken inputs
================

``make flat-timing-case`` runs the slow corner on each input below and
passes only when the script stops for the stated reason. Both cases passed.

=================================  =================================================================
Case                               Line of the script
=================================  =================================================================
``flat_timing_bank_spef_missing``  ``FAIL parasitics: drivers with loads but without parasitics:
                                   u_bank2 19955, top 147``
``flat_timing_top_spef_cut``       ``FAIL parasitics: top: .../kittiwake_mfe_cut.spef`` after the
                                   reader stopped on a syntax error at the end of the file
=================================  =================================================================

4. Not covered
==============

The kit's extraction rules hold one nominal set, and the corners differ
only by the capacitance scale, as in sign-off. No coupling capacitance is
extracted, so crosstalk is not timed. The typical corner is not timed.

In the first run the row of ``func_sw_off`` repeated that of ``func``. Its
constraints set the outputs of the five isolation flops to 1, but in the
netlist these flops hold the inverted value, so 1 released the clamps. The
mode now holds the clamps' enable pins at 0 (c7433a4), which cuts the 100
paths out of ``u_bank0`` and ``u_bank1`` that the table's bank-to-top count
shows.

The worst path of each kind is taken from the three worst crossing paths to
each endpoint, so a slightly better path of another kind can be hidden at an
endpoint. The worst crossing slack of each row does not depend on this.

The make rules time the layouts that are built and never rebuild them. A
SPEF older than its netlist stops the script, but a SPEF from another layout
written later would only be caught through the drivers that it leaves
without parasitics.

5. Release run
==============

``make signoff-checks`` in the release run (run record Release run, clean
checkout of 73f721e) timed the release layouts the same way. Its slacks in
ns are listed below in the columns of section 2, as the script prints them.
Every slack is positive, and the check passed.

===========  ======  ==============  =============  ===========  ==============  =============
Mode         Corner  Crossing setup  Crossing hold  Endpoints    Overall setup   Overall hold
===========  ======  ==============  =============  ===========  ==============  =============
func         slow    0.753           0.384          12976/12976  0.103           0.327
func_sw_off  slow    0.753           0.384          12876/12876  0.103           0.327
scan_shift   slow    24.408          0.384          11760/11760  2.104           0.327
bist         slow    0.753           0.384          12984/12984  0.103           0.327
func         fast    2.815           0.124          12976/12976  2.395           0.115
func_sw_off  fast    2.864           0.124          12876/12876  2.395           0.115
scan_shift   fast    26.470          0.124          11760/11760  6.244           0.115
bist         fast    2.815           0.124          12984/12984  2.395           0.115
===========  ======  ==============  =============  ===========  ==============  =============

The overall setup fell from +0.158 to +0.103 ns, since the ECO now repairs
against the crosstalk bound and its last round on the flow's own
extraction aims at a 0.10 ns margin (run record Crosstalk bound).
