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

The layouts are the final bank and top of commit 2753415, both rebuilt from
that commit, with the top's views written by the views script of 0974ec9.
The script is that of 3d62f4f. In every mode and corner, 282 drivers had no
parasitics and none had them in part. None of the 282 drives a load. They
are the 256 unused read data bits of the two-port SRAMs, six buffers in each
bank (``_21735_`` to ``_21740_``) and two gates in ``u_dispatch`` at the top.

2. Results
==========

The worst slacks of the crossing paths and of the whole design are listed
below, in ns. The endpoint count is that of crossing setup and hold paths.

===========  ======  ==============  =============  ===========  ==============  =============
Mode         Corner  Crossing setup  Crossing hold  Endpoints    Overall setup   Overall hold
===========  ======  ==============  =============  ===========  ==============  =============
func         slow    0.779           0.464          12976/12976  0.067           0.223
func_sw_off  slow    0.779           0.464          12976/12976  0.067           0.223
scan_shift   slow    2.509           0.464          12984/11760  0.358           0.223
bist         slow    0.779           0.464          12984/12984  0.067           0.223
func         fast    2.748           0.226          12976/12976  2.687           0.086
func_sw_off  fast    2.748           0.226          12976/12976  2.687           0.086
scan_shift   fast    6.105           0.226          12984/11760  5.303           0.086
bist         fast    2.748           0.226          12984/12984  2.687           0.086
===========  ======  ==============  =============  ===========  ==============  =============

Every slack is positive, so the check passed. The worst crossing paths of
the functional mode are given by kind in the next table. No path runs from
one bank to another without a top register between them.

=====  =========  =========  ==================  ==================  ===============================================
Side   Kind       Endpoints  Slow slack (ns)     Fast slack (ns)     Worst path
=====  =========  =========  ==================  ==================  ===============================================
setup  top>bank   11688      0.779               2.748               ``scan_in[1]`` to ``u_bank2`` header queue
                                                                     assembly strobe (SCD)
setup  bank>top   1288       1.110               2.869               ``u_bank0`` header queue entry to
                                                                     ``scan_out[0]``
hold   top>bank   11688      0.742               0.248               ``scan_in[5]`` to ``u_bank2``
                                                                     ``buffer_wdata[5]`` (SCD)
hold   bank>top   1288       0.464               0.226               ``u_bank1`` BIST fail address to
                                                                     ``status_bist_fail_addr[12]``
=====  =========  =========  ==================  ==================  ===============================================

The worst crossing setup path is the shared scan input, which reaches all
four banks through one hold buffer at the top::

                            4.350    7.716 ^ input external delay
     3    0.232    0.377    0.261    7.977 ^ scan_in[1] (in)
     4    0.247    1.543    1.200    9.555 ^ hold8730/X (sg13g2_buf_1)
     1    0.003    0.082    0.402    9.957 ^ u_bank2/hold7632/X (sg13g2_buf_1)
                   0.038    0.000   10.183 ^ u_bank2/u_header_queue.assembly_strobe[0]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
                                     0.779   slack (MET)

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

The kit's extraction rules hold one nominal set, so both corners read the
same parasitics and no RC corner is timed. No coupling capacitance is
extracted, so crosstalk is not timed. The typical corner is not timed.

The row of ``func_sw_off`` repeats that of ``func``, and it does not time the
mode that its name gives. Its constraints set the output of the five
isolation flops to 1, but in the final netlist these flops hold the
inverted value, so 1 releases the clamps. Paths out of ``u_bank0`` and
``u_bank1`` are then still timed. The worst crossing hold path at the fast
corner passes ``u_clamp1_east`` in this mode. A trial with the value 0 at the
slow corner cut every path out of the two banks, the bank-to-top endpoints
fell from 1288 to 1188, and the worst crossing hold slack became 0.474 ns.
The other figures did not change. The mode's figures will mean what they say
once the constraint is corrected.

The worst path of each kind is taken from the three worst crossing paths to
each endpoint, so a slightly better path of another kind can be hidden at an
endpoint. The worst crossing slack of each row does not depend on this.

The make rules time the layouts that are built and never rebuild them. A
SPEF older than its netlist stops the script, but a SPEF from another layout
written later would only be caught through the drivers that it leaves
without parasitics.
