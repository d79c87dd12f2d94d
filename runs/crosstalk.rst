.. ==========================================================================
.. crosstalk.rst
.. Crosstalk bound of both levels
.. ==========================================================================

=========================
Crosstalk bound
=========================

1. Method
=========

The sign-off extraction folds every coupling capacitance into ground once,
so neither level's sign-off timing counts what switching neighbours do.
``make crosstalk`` (``scripts/crosstalk*.tcl``, ``scripts/crosstalk_*.py``)
bounds it outside ``make signoff``. It extracts both routed levels again
with every coupling kept as its own capacitor, with the kit's nominal rules
and sign-off's capacitance scale (1.12 slow, 0.88 fast), and writes two
variants of each SPEF: every coupling counted twice to ground, for setup at
the slow corner, and every coupling left out, for hold at the fast corner.
It then times the bank alone in its three modes and the top flat, with the
four bank copies' parasitics, in its four modes, beside the same timing with
the flow's own parasitics. It lists the worst paths, the nets on failing
paths and the nets with the largest coupling capacitance and coupling
share. A negative slack under the bound fails the rule, and so does a SPEF
without couplings or a bank copy without parasitics (``make crosstalk-case``,
run on the layouts of the first run below: both cases failed for their
reason).

The bound is pessimistic by design: it takes every neighbour as switching
against the victim in the same window (setup) or with it (hold), whatever
the logic allows.

2. Runs
=======

Each run is named as in the run table. Slacks are in ns, flow's parasitics
first and the bound second. The flat figures include the paths inside the
banks; "crossing" is the worst path that starts or ends at the top.

==============  ================================================================
Run             Layouts
==============  ================================================================
``xtalk_1``     Layouts of 1fa4867 (spread bank pins of DR-7, ECO on the flow's
                own extraction). The first bound
``xtalk_2``     ECO repairs against the bound in one routed round, the bank's
                with 0.02 ns of setup in hand, the top's with the bank's
                ordinary views
``xtalk_3``     Two routed rounds at each level, the top's with the bank's
                views under the bound
``xtalk_4``     Three rounds at the bank with 0.25 ns of setup in hand
``xtalk_5``     The top's ECO repairs ``bist`` too
``xtalk_6``     Three routed rounds at the top under the bound and a last one on
                the flow's own extraction
==============  ================================================================

========  ===============  ===============  ===============  ===============  ========
Run       Bank setup       Bank hold        Flat setup       Flat hold        Crossing
========  ===============  ===============  ===============  ===============  ========
xtalk_1   +0.623 / -2.569  +0.104 / -0.109  +0.259 / -3.011  +0.104 / -0.109  -3.011
          (101 ends)       (93 ends)        (642 ends)       (372 ends)
xtalk_2   +0.681 / -0.043  +0.093 / +0.097  +0.394 / -1.401  +0.107 / +0.081  -1.401
          (5 ends)                          (165 ends)
xtalk_3   +0.553 / -0.226  +0.109 / +0.110  +0.553 / -0.226  +0.099 / +0.090  +0.190
          (9 ends)                          (36 ends)
xtalk_4   +0.534 / +0.197  +0.094 / +0.100  +0.446 / -0.266  +0.089 / +0.111  -0.266
                                            (1 end, bist)
xtalk_5   +0.534 / +0.197  +0.094 / +0.100  -0.030 / -0.213  +0.088 / +0.111  -0.213
                                            (1 end, bist)
xtalk_6   +0.534 / +0.197  +0.094 / +0.100  +0.103 / -0.213  +0.115 / +0.111  -0.213
                                            (1 end, bist)
========  ===============  ===============  ===============  ===============  ========

The crossing column is the worst bound of a path that starts or ends in the
top's own logic, in the worst mode.

3. Causes
=========

Coupling is most of the capacitance at both levels: 59.5% of the bank's
255 pF and 60.7% of the top's 432 pF in ``xtalk_1``. The largest couplings at
the top are the long return and dispatch nets on Metal5 and Metal4: three
nets of about 1.8 mm on Metal5 have 87% of their capacitance in couplings,
up to 200 fF of it to one neighbour running beside them, and 20 nets carry
over 345 fF of coupling each. The largest in the bank are nets of 1.1 to
1.5 mm on Metal5 along the macro row, with up to 275 fF of coupling.

The failing paths of ``xtalk_1`` were not those nets alone, but weak drivers
on long nets in general: in the bank the scheduler's beat index reached the
macro stage through a ``buf_1``, a ``nor2_1`` and an ``inv_1`` driving 0.17
to 0.29 pF each, with slews of 1.5 to 2.3 ns under the bound; at the top the
injection data reached each bank through a chain of ``buf_2`` cells driving
0.3 to 0.7 pF each. The repairs had sized these cells against the flow's
extraction, where the paths met timing with 0.26 to 0.62 ns in hand. The
hold misses were the BIST address inputs of the data macros, which need
about 1 ns of hold and were padded to just that with the couplings counted.

Spacing or shielding of single nets would not cure this, since the coupling
is spread over thousands of nets and the failing paths of ``xtalk_1``
crossed 657 nets in the bank and over 3,500 in the flat top.

4. Fix
======

The ECO stage of each level now repairs against the bound itself
(``flow_extract_bound`` in ``flow/lib/routing.tcl``): it extracts the routed
layout with couplings kept and reads the SPEF at the slow corner with each
coupling counted twice and at the fast corner with none, then repairs slew,
setup and hold in each ECO mode and routes the changes. Routing the changes
moves the couplings again, so the repair runs in rounds, each routed: three
at the bank, with 0.25 ns of setup in hand, and two at the top. The top's
ECO reads views of the bank written under the bound (``views/bound``, read
by the ECO alone and not handed off), so that paths across the bank's edge
meet the bound too. Each step answered what the run before it left:
``xtalk_2`` left paths across the bank's edge short, since the top's repair
saw the bank's inside at its ordinary delays; ``xtalk_3`` left the bank's
ECC decode paths 0.23 ns short after its second round had aimed at 0.02 ns;
``xtalk_4`` left the BIST start into ``u_bank2``, which only ``bist`` times,
while the top's ECO repaired ``scan_shift`` and ``func`` alone.
``xtalk_5`` read the flat top 0.030 ns short on the flow's own parasitics
in ``func``: hold repair against the bound's fast corner had put five delay
cells on the path from the reorder buffer to ``rsp_data[61]``, whose budget
counts from a register's clock, which the bound delays more than the delay
cells. The top's ECO therefore ends with a round on the flow's own
extraction (``xtalk_6``).

5. Result and what is left
==========================

The final layouts (``xtalk_6``, the release's ``bank_route_3`` and
``top_route_5``) meet the bound in every mode of the bank, and in every mode
of the flat top but ``bist``, with +0.197 ns of setup and +0.100 ns of hold
in the bank and +0.029 ns of setup and +0.111 ns of hold flat. One endpoint
misses the setup bound by 0.213 ns in ``bist``: the BIST start from the
controller's ``u_bist.start_q[2]`` to ``u_bank2/u_bist.start_request``. On
the flow's parasitics the path has +0.103 ns of slack, and sign-off passes
it. The bank's views are written in ``func``, where its BIST start path is
held off, so the top's repair does not see the bank's part of that path,
which the bound slows by about 0.6 ns (two buffers driving 0.33 and
0.36 pF inside the bank). Views of the bank in ``bist``, or a tighter input
budget on ``bist_start`` at the bank, would let a repair reach it; neither
was made for this release, and the miss is listed as open.

The repairs cost cells: the bank's ECO added 1,381 cells against 318 on
the layouts of ``xtalk_1``, and the bank holds 791 hold cells against 516
there, over the 500 of DR-16's budget; the top's ECO added 1,025 against
382. The flat top's setup on the flow's parasitics fell from +0.259 to
+0.103 ns.

Noise on quiet nets (glitches) was not analysed.

6. Release 1.1
==============

The bank's timing views of Release 1.1 hold the arcs of every mode (run
record Release 1.1, section 1), so the top's ECO sees the bank's part of
the BIST start path. Four top builds then left port paths of the top short
under the bound, each for a reason read from its paths: unrepeated wires of
1 to 2 mm between the columns (up to 0.8 ns each under the bound), a port
reference 0.3 ns apart between the top's timing and the flat timing, and a
1-strength repeater at ``scan_out[10]`` that repair did not size. The top
now buffers wires over 1 mm, its ECO keeps 0.4 ns of setup in hand, and a
1-strength buffer at a port is swapped for the port buffer. The runs are
listed below (``make crosstalk``, worst slack over every mode).

============  =========================  ==========  ==========  ========
Run           Change                     Flat setup  Flat hold   Failing
============  =========================  ==========  ==========  ========
``xtalk_7``   Views of every mode        -0.600 ns   +0.044 ns   228
``xtalk_8``   Repeaters over 1 mm        -0.380 ns   +0.043 ns   9
``xtalk_9``   ECO margin 0.3 ns          -0.642 ns   +0.045 ns   1
``xtalk_10``  Port buffers swapped       -0.028 ns   +0.036 ns   1
``xtalk_11``  ECO margin 0.4 ns          +0.074 ns   +0.035 ns   0
============  =========================  ==========  ==========  ========

``xtalk_11`` is the release's layouts (``bank_route_4``, ``top_route_6``).
The bank meets the bound with +0.074 ns of setup and +0.087 ns of hold, and
the flat top with +0.074 ns of setup, which is a path inside a bank, and
+0.035 ns of hold, in every mode at both corners. The BIST start path of
Release 1.0 meets it. Noise on quiet nets was not analysed.

7. Release 1.2
==============

The first build of Release 1.2 (b4928c3) rebuilt the top on the bank's new
views and clock tree, and its flat top missed the bound by 0.109 ns in
setup at 79 endpoints (``xtalk_12``). The top's ECO had ended at +0.002 ns
on its own reading. Its logs and the paths showed four causes:

* The repair stopped at every round with most of the core free, because
  its price of area against period held it back, and on routed wires it
  only resizes cells. Chains of 1-strength repeaters on long Metal5 wires
  (one went out and back over 1.7 mm, with 150 fF of coupling to one
  neighbour) stayed on the failing paths.
* Nets that a repair changes are timed from the platform's wire values,
  which hold no coupling. The repair read a path as met that missed the
  bound by 0.15 ns once routed and extracted.
* Inputs are timed in the flat top from the mean arrival of every
  register, the banks' included, which lay 0.37 ns later than the top's own
  at the slow corner, while the ECO keeps 0.4 ns of margin for all paths.
* The last round on the flow's own extraction was routed after the last
  reading under the bound, and left paths up to 0.4 ns under it.

The ECO (``flow/kittiwake_mfe/eco.tcl``) now prices speed higher against
area, holds slews to 0.8 ns under the bound, estimates changed nets with
the bound's capacitance (1.80 times the nominal at the slow corner and
0.34 at the fast one, from the 61% coupling share of the first build),
times the core inputs from a reference 0.4 ns later, and ends with a
routed round under the bound that takes the repeaters off every path
within 0.2 ns of the bound and repairs it again. The trials were run on
copies of the first build's routed top (``5_3_route``), each through the
ECO, the final stage, the views and ``make crosstalk`` (worst setup over
every mode, slow corner).

==========  ==================================================  ==========  =======
Trial       Change                                              Flat setup  Failing
==========  ==================================================  ==========  =======
xtalk_12    First build of Release 1.2                          -0.109 ns   79
A           Higher effort and price of area                     -0.422 ns   37
C           Price of area alone                                 -0.210 ns   67
G           C, slews under the bound held to 0.8 ns             -0.052 ns   1
I           G, core inputs from the flat reference              -0.130 ns   6
K           I, last routed round under the bound                -0.180 ns   14
M           K, changed nets estimated under the bound           -0.123 ns   7
N           M, repeaters off the failing paths                  -0.148 ns   10
P           N, repeaters off every path within 0.2 ns           +0.070 ns   0
==========  ==================================================  ==========  =======

Between the trials the paths that failed moved from the decoder to the
reorder buffer's input and status paths, as each fix closed the one
before it and the routing of the new cells moved the couplings again.
Higher effort in ``A`` placed the new logic again and rebuilt the
``rsp_ready`` fan-out into trees of 2-strength buffers. Where the ECO's
own reading under the bound was compared with the flat bound on a path
inside the top, the two agreed (first build: both -0.109 ns on the
decoder path; K: -0.17 and -0.18 ns on the status path). ``P`` is the layout of the release: the flat top's
worst path under the bound is the bank's own (+0.070 ns), the worst path
that starts or ends in the top has +0.224 ns, and hold has +0.046 ns. On
the ECO's own reading the worst path of ``func`` stays 0.087 ns under the
bound, and the last round's repair ended with two scan outputs under it
(``scan_out[1]`` the worst). The flat timing, whose output reference is
later, reads these as met. The ECO added 4,564 cells against 438 in the first build.

Trials B, D, H, J, L, O and Q repeated C, I, K, M and N with a port buffer
added at every port whose buffer stood over 100 um from its pin, for the
block's timing models (``runs/handoff_models.rst``). Each missed the bound
(-0.13 to -0.46 ns), so the rule was not kept. Trial E, which let the
repair go on past the ends it could not reach, ended with the same cells
and slacks as C.
