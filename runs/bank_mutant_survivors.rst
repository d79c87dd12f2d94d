.. ==========================================================================
.. bank_mutant_survivors.rst
.. Bank mutants 97, 99, 104 and 105 at a release
.. ==========================================================================

==================================
Bank mutant survivors at a release
==================================

1. Cause
========

The bank's release runs of 73f721e and of the release commit left the
mutants 8, 95, 97, 99, 104 and 105, and the record of the first release run
(945f350) was taken to mean that 97, 99, 104 and 105 had been caught there.
Every run listed in this record, and every earlier run whose data is kept
(the plain run of 20:11, the ``--record`` run of 21:57, the CI function run
and both release runs), drew the same 50 mutants, with the same change under
each number, from the RTL that is unchanged since 204f1f2.

A release run differs from a run without ``--release`` in two ways that
matter here. It counts only the main testbench, which is the top-level
testbench with the bank as ``dut.u_bank2``, and not the bank's own bench,
which the bank's sign-off configuration lists as an extra bench. It also
runs every check, so the command refuses ``--only`` with it (``SIGNOFF
ERROR: a release runs every check: drop --only``). The draw and the runs of
each mutant are otherwise the same. In the runs without ``--release`` the
bank's own bench caught 99 and 105 and the main testbench did not, as these
lines of the plain run's mutant list show::

    99,control,caught,mfe_bank_tb.seed=1,rtl/bank/mfe_bank_datapath.sv:355: u_datapath.evt_macro is never reset
    105,control,caught,mfe_bank_tb.seed=1,"rtl/bank/mfe_bank_datapath.sv:346: u_datapath.decode_returns inverted ...

A function run with the testbench of 945f350 (``old945_plain``), from a
clean clone of that commit, shows that the first release run left them as
well. The command prints the figures of the main testbench alone, which are
what binds at a release::

    note: all: 93.3% by the design's own bench alone, which is what binds at a release
    note: control: 70.0% by the design's own bench alone, which is what binds at a release

The main testbench alone left 0, 8, 91, 95, 97, 99, 104 and 105, and the
first release run passed at the control limit of 70% exactly. Its record
(Release sign-off runs, section 1) lists only 0, 8, 91 and 95, two
survivors of each draw, and omits the other four. The mutant list of that
run is lost. In both release runs whose data is kept, each of the four ran
all eight runs of the main testbench to ``BENCH PASS`` (the last, ``power``,
in 7.6 to 11.3 s), and the proof of each found a difference at the bank's
ports, so no run or proof timed out, was cut short or replaced the mutant.

2. Change
=========

By a reading of the top's RTL, none of the four shows at a port of the top
(Kittiwake-MFE Test Plan, section 6), so no test was added to the main
testbench. The bank's own bench now cuts a BIST run short by dropping
``bist_enable`` 1,536 cycles after the start, before its two full runs. On
the kit's fault-free SRAM models the cut run records a failure, which the
first full run must clear, and that catches 104 in runs without
``--release``. The bench prints the cut run's outcome without checking it::

    BIST cut after 1536 cycles: busy 0 done 0 fail 1 macro 0 address 0

3. Runs
=======

Each run below is ``--only lock,design,bench,coverage,mutants`` with four
jobs (the clean clones have no lock beside them and leave ``lock`` out).
Every check that ran passed in each. The mutant figures are listed below.

================  ========  ====================  ==============  ==================
Run               Commit    Both benches (all,    Main testbench  Survivors of both
                            control)              alone           benches
================  ========  ====================  ==============  ==================
``old945_plain``  945f350   29 of 30, 17 of 20    93.3%, 70.0%    8, 95, 97, 104
``base_plain``    95abf32   29 of 30, 17 of 20    96.7%, 75.0%    8, 95, 97, 104
``mut_plain``     1e7ab7a   29 of 30, 18 of 20    96.7%, 75.0%    8, 95, 97
================  ========  ====================  ==============  ==================

In ``mut_plain`` the bank's own bench failed on mutant 104 in both full
runs, as its log shows::

    ERROR at cycle 7243: BIST run 0: done 1 busy 0 fail 1 macro 0 address 0
    ERROR at cycle 12372: BIST run 1: done 1 busy 0 fail 1 macro 0 address 0

Coverage by both benches rose from 97.3% of lines and 98.0% of branches to
100% of both. The three branches that ``base_plain`` left unreached (the
engine's stop when ``bist_enable`` falls, the failing macro's choice and the
setting of the failure flag, all in the BIST engine) are reached by the cut
run. By the main testbench alone coverage stays at 97.3% and 98.0%.

4. Not run
==========

No ``--release`` run was made, because the command refuses ``--only`` with
``--release`` and a whole release run needs the layouts, which this checkout
has not built. The release figures above are the command's own notes of the
main testbench alone. Mutant 97 survives every run, and so do 8 and 95.
No file of the top-level testbench changed, and the top's testbench runs
passed in ``top_bench`` (lock, design and bench, 12 of 12 items). The
top's coverage and mutants were not rerun. The netlist simulations of the
bank's own bench with the cut run have not run, since this checkout has
built no netlists. The statement that none of the four shows at a port of
the top rests on reading, not on a proof.
