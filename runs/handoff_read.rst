.. ==========================================================================
.. handoff_read.rst
.. Hand-off set and its integrator-style read
.. ==========================================================================

====================================
Hand-off set and integrator read
====================================

1. Set
======

``make handoff`` built both folders of the hand-off set from the release
layouts (flow of d8f5c89, frozen RTL 204f1f2) and the sign-off reports of
their ``--record`` runs, in ``build/handoff``. Besides its manifest the
block's folder holds 24 files and the bank's 20, each listed in its
``MANIFEST.txt`` with its size and SHA-256; the two take 318 MB. The rule's
own checks passed: the block's GDS holds one top cell with the bank merged,
and each written SDC file (12 of the block, 9 of the bank) holds every
constraint that the sign-off session was asked for, with numbers in place of
helper calls, no ``source`` and no path of the build machine. ``make
handoff-case``, run on the set of the layouts of 1fa4867, failed on a
written SDC with one case analysis taken out and on the bank's GDS offered
as the block's, each for its reason.

The release run's clean checkout (run record Release run) built the set
again with ``make handoff`` and read it with ``make handoff-read``: the
netlists, views and constraints had the same checksums as above; the SPEF
files differed in their date stamps (their first 2,000 lines compared) and
the GDS files in their bytes, which were not compared further; and the read
gave the same table as below, every mode within 3 ps (exit 0).

2. Read as an integrator
========================

``make handoff-read`` starts a fresh timer session (OpenSTA) for each mode
and corner with the kit's LEFs and Liberty, the block's final netlist and
SPEF, the bank's timing views and the mode's written SDC from the set, and
nothing else. It reads each twice: once with the cell Liberty that sign-off
times with (the flow platform's revision 0.1.3), which must come within
3 ps of the sign-off figures, and once with the kit's own revision 0.1.4,
shown beside it. The run on the release layouts gave the table below
(slacks in ns, differences in ps).

===========  ===============  ========  =======  ======  ========  =======  ======
Mode         Corner           Setup     Read     Kit     Hold      Read     Kit
                              sign-off           diff    sign-off           diff
===========  ===============  ========  =======  ======  ========  =======  ======
func         slow_1p08V_125C  0.288     0.288    -5.7    0.385     0.385    -24.7
func         fast_1p32V_m40C  2.530     2.530    -6.1    0.126     0.126    -14.0
func_sw_off  slow_1p08V_125C  0.288     0.288    -5.7    0.385     0.385    -24.7
func_sw_off  fast_1p32V_m40C  2.530     2.530    -6.1    0.126     0.126    -14.0
scan_shift   slow_1p08V_125C  2.240     2.240    -118.2  0.385     0.385    -24.7
scan_shift   fast_1p32V_m40C  6.301     6.301    -74.9   0.126     0.126    -14.0
bist         slow_1p08V_125C  0.288     0.288    -5.7    0.385     0.385    -24.7
bist         fast_1p32V_m40C  2.530     2.530    -6.1    0.126     0.126    -14.0
===========  ===============  ========  =======  ======  ========  =======  ======

Every mode and corner read from the set equals the sign-off figure to the
picosecond. Seven drivers without loads stay unannotated in each session.
With the kit's newer cell Liberty the block reads up to 118 ps less setup
slack in scan shift and up to 25 ps less hold slack; every figure stays
positive. ``make handoff-read-case``, run on the set of the layouts of
1fa4867, failed for its reason on the func constraints without the bound on
the crossing from ``clk`` to ``apb_pclk`` (4.6 ns short of sign-off), on
missing slow-corner parasitics and on a missing UPF.

3. Power intent
===============

The same rule reads the block's UPF once in OpenROAD, command by command, on
the final netlist. OpenROAD's reader took 1 of the 24 commands and refused
23: it found the domain ``PD_SW`` with the elements ``u_bank0`` and
``u_bank1``, no supply and no isolation strategy. It refused
``create_power_domain PD_AON -include_scope`` and ``set_isolation`` for
options that it does not know (``-include_scope``,
``-isolation_power_net``), and every supply, port-state and power-state
command as unknown commands. The UPF follows UPF 2.0. No other reader was
tried, so the supplies and the isolation were not read back by a tool, and
the integration notes list this.
