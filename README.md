# Kittiwake-MFE

Kittiwake-MFE is the interleaved, ECC-protected memory front end of an ASIL-D
microcontroller, on IHP SG13G2 at 115 MHz. It takes read and write requests on
one 64-bit valid/ready channel, sends each beat to one of four bank partitions
(`mfe_bank`, five SRAMs each, SEC-DED on every 32-bit granule) and returns the
responses in request order through a 16-entry reorder buffer. The two
flash-cache banks `u_bank0` and `u_bank1` sit on the switchable supply VDD_SW
behind isolation clamps in the always-on top `kittiwake_mfe`.

![Routed top with its four bank strips](runs/kittiwake_mfe_final.png)

The picture is the routed top of Release 1.5, made by `make
runs/kittiwake_mfe_final.png` in the working checkout from the layout built
from the files of df1e46f.

## Release 1.5

Release 1.5 mends four faults of the top (`runs/release_1_5.rst`):

- A transfer met by `rst_n` no longer completes in the reset: a copy of the
  core reset in the APB domain clears the bridge's acknowledge
  synchronizer and `apb_pready`, and the held request is served after the
  reset (Kittiwake-MFE Interface, section 9).
- The bridge's held address, data and direction and its response carry no
  reset, so neither reset changes a field while the other clock domain may
  sample it, and a write abandoned by `apb_presetn` takes effect whole or
  not at all (Specification, section 4.3).
- The decode takes the window of a second piece only for a request that
  splits, so a request just below a window no longer makes that window's
  channel busy and refuses hash and BIST writes.
- The hand-off UPF describes the four clamp groups that exist, with their
  `enable` nets, which the RTL keeps by name, and every AND gate named, so
  a chip tool inserts no second set. `make handoff-upf` reads it against
  the netlist and fails on nine broken copies, the Release 1.4 file
  included (Integration notes, section 8).

Each fault has a test that fails on the Release 1.4 RTL (44eb323): the run
`apb_core_reset` with APB checks in every run, the cases
`edges/below_window` and `resets/apb_abandoned_write`, the bridge's unit
bench (`make -f tests/top/top.mk bridge-test`, in `make ci`) and the read of
the UPF (`doc/verification.rst`, sections 2.2 to 2.5). Only the top
changed. It was laid out again on every layer, with the Release 1.3 ports,
pins, pin order and outline kept (sign-off's frozen check and `make
top-abstract-compare`), and the bank is that of Release 1.3, rebuilt
identical.

The testbench case `safety/address_columns` reads every address column of
the code as a syndrome. A completed BIST run leaves every macro bit at 0,
so a read then logs the columns of its own address bits (Interface,
section 4.4). Before it, only two of the twelve columns were ever decoded,
and an RTL copy with the column of address bit 10 changed from 0x8C to
0x8D passed every run; it now fails `safety` with `register 0x028 reads
0xe020008d, expected 0xe020008c` (`doc/verification.rst`, section 2.6).
The RTL did not change. The bank's own bench is a file that the
specification fixes, so the case stands in the top-level testbench, which
is also the bank's sign-off testbench.

The figures below come from the whole sign-off runs in the working
checkout, on layouts built from the files of df1e46f (later commits change
documents, the testbench, sign-off's crossing entry and record, and the power intent read;
`runs/release_1_5.rst`, section 7): SIGNOFF PASS at the bank (30 checks)
and at the top (32 checks, the frozen check, equivalence, both power goals
and the record included). The netlist simulations (scan shift, reset in
four states, isolation with RAM traffic, BIST after power returns), supply
straps, floorplan, flat timing and current density passed on the final
netlists and layouts with their broken cases failing, `make crosstalk` met
the bound in every mode, and `make handoff` and `make handoff-read` passed
on the new hand-off set. CI (`.ci/run`, empty HOME) passed on a clean clone
of 5ca3e9f.

With the new case (52cb1b6), both levels were rebuilt from committed files
and signed off again in the working checkout: the bank layout came out
identical (DEF md5 `b6bdd139...`) and the top gave the same picture, SIGNOFF
PASS at the bank (30 checks) and at the top (32 checks) with the slack,
area, power, coverage and mutant figures above, and the netlist simulations, supply
straps, floorplan, flat timing and current density passed again with their
broken cases failing (`runs/release_1_5.rst`, section 9).

| Figure | Release 1.4 | Release 1.5 |
|---|---|---|
| Top setup / hold slack (sign-off) | +1.056 / +0.117 ns | +0.662 / +0.128 ns |
| Flat setup / hold | +0.666 / +0.098 ns | +0.591 / +0.098 ns |
| Crosstalk bound, flat setup / hold | +0.371 / +0.091 ns | +0.146 / +0.076 ns |
| Workload power, block (goal at most 110.0 mW) | 87.49 mW | 87.49 mW |
| Top cells, synthesized / cell area | 15,771 / 397,294 um2 | 15,863 / 446,272 um2 |
| Clock insertion delay (at most 3.1 ns) | 2.50 ns | 2.71 ns |
| Clock skew among the top's registers (at most 0.55 ns) | 910 ps, unmet | 316 ps |
| Port register skew (at most 0.30 ns) | 220 ps | 184 ps |
| Excepted endpoints | 2,552 | 2,570 |

Open items:

- No release run: `make release` on a clean checkout was not run for
  Release 1.5, so there is no Release 1.5 commit; `make drc-full` was not
  run on the new top (sign-off's deck passed).
- The testbench does not check the read data of a refused APB transfer,
  since the interface gives none, nor which value a write met by `rst_n`
  leaves.
- The testbench's model picks the logged granule of a beat by status
  alone, while the interface ranks an address error above an uncorrectable
  error, so a beat with an uncorrectable lower granule and an address error
  in the upper one would fail on a correct design. No case makes that beat.
- `scripts/log_cone.py` (the spare count of Release 1.4, run at 44eb323)
  stays in the tree outside the build and CI.
- DR-16, the top's register groups on the free clock, DR-7 and the mutant
  survivors (top 23, 25, 92 and 94) stay open as in Release 1.3.

## Release 1.4

Release 1.4 mends the error log of review finding DR-17: an uncorrectable
or address-error event now stays in its bank's `ECC_LOG` until software
clears it, later events of the bank only count, and an event in the cycle
of a clear is logged (Kittiwake-MFE Interface, section 6.1). Only the
register file changed, and the RTL is frozen again at 0ba6643. Software
must clear a log only after reading it with bit 30 set (review finding
LR-1, Integration notes, section 5). The change and its plan were reviewed
before the RTL was committed (`doc/design_review.rst`, section 5), and the
testbench run `log` checks every case of the rule in each bank, each case
that can differ failing on the Release 1.3 RTL (`doc/verification.rst`,
section 2.1).

The fix was planned as a metal-only ECO on the top's spare cells. It needs
15 two-input spares, and only 8 stand within the 1,000 um of the error logs
that a single-strength spare can drive (`scripts/log_cone.py`, Specification
section 6.7.1). Release 1.4 is therefore an all-layer revision of the top
from the changed RTL, with the Release 1.3 ports, pins, pin order and
outline kept (sign-off's frozen check against the Release 1.3 top, which
`make top-r13` rebuilds identical to its release run), and the spare mix of
the south band is revised for the next base. The bank is that of Release
1.3, rebuilt identical. Every mask of the top but TopVia2 and TopMetal2
changed (`make eco-masks`). The record is `runs/release_1_4.rst`.

The figures below come from the whole sign-off runs of both levels in the
working checkout, whose layouts were built from the files of 341adad
(`runs/release_1_4.rst`, section 7): SIGNOFF PASS at the bank (30 checks)
and at the top (32 checks, the frozen check, equivalence with the changed
RTL, both power goals and the record included). A first top run had failed
only its record, as setup slack and cell area moved past 2%, and
`runs/signoff.csv` was renewed for them with `--record` before the passing
run. The full deck passed at the top (`make drc-full`), `make crosstalk` met
the bound in every mode, flat timing met at both corners, and the netlist
simulations (scan shift, reset, isolation with RAM traffic, BIST after
power returns) passed on the final netlists with their broken cases
failing.

| Figure | Release 1.3 | Release 1.4 |
|---|---|---|
| Top setup / hold slack (sign-off) | +0.778 / +0.130 ns | +1.056 / +0.117 ns |
| Flat setup / hold | +0.615 / +0.098 ns | +0.666 / +0.098 ns |
| Crosstalk bound, flat setup / hold | +0.380 / +0.087 ns | +0.371 / +0.091 ns |
| Workload power, block (goal at most 110.0 mW) | 88.21 mW | 87.49 mW |
| Top cells, synthesized / placed | 15,680 / 28,849 | 15,771 / 25,714 |
| Clock skew among the top's registers (at most 0.55 ns) | 414 ps | 910 ps, unmet |
| Port register skew (at most 0.30 ns) | 176 ps | 220 ps |
| Static IR drop, top | 0.57% | 0.55% |
| Masks changed against Release 1.3 | | 16 of 18 (TopVia2 and TopMetal2 kept) |

Release 1.4 had no release run and is superseded by Release 1.5, which
reads its register skew within the target (316 ps, with OpenSTA on
sign-off's database and parasitics).

## Release 1.3

Release 1.3 recovers workload power with clock gates on the banks' header
queues: each of the 48 entries of a bank's queue and its strobe assembly
has a gate of its own, and the entries lost their hold multiplexers
(Kittiwake-MFE Specification, section 4.5, and `runs/release_1_3.rst`).
Function, ports, latencies and throughput are those of Release 1.2, the
testbench is locked as it stood in Release 1.2, and the RTL is frozen again
at f748cee. The change was reviewed before its RTL was written, and each of
its eight findings has its fix and its run (`doc/design_review.rst`,
section 4).

The figures of this section come from the whole sign-off runs of both
levels in the working checkout, on layouts built from the files of 1da3358
(later commits change documents and `runs/signoff.csv` only) (`runs/release_1_3.rst`,
section 9): SIGNOFF PASS at the bank (29 checks) and at the top (30
checks, both power goals included), with `runs/signoff.csv` renewed from
them. Release 1.3 is commit db8b42f ("Release 1.3"), whose tree equals
that of 04482b4, the commit of its release run. `make release` from a clean
checkout of 04482b4 with an empty build folder rebuilt the same layouts and
gave SIGNOFF PASS with `--release` at both levels (bank 30 checks, top 31,
the lock, both power goals and the record included, 3,763 s), and every own
check passed, each with its broken case failing. In the same checkout the
full deck passed at both levels, `make crosstalk` met the bound in every
mode, `make handoff-read` passed in every mode at the slow, typical and fast
corners, and the top decks' markers were traced (`runs/release_1_3.rst`,
section 11). An earlier release run, of 74677b1, passed the same but for
the current-density check's broken case, which no longer failed at the
lower power and was mended in 04482b4.

| Figure | Release 1.2 | Release 1.3 |
|---|---|---|
| Workload power, bank (goal at most 22.0 mW) | 29.49 mW | 15.33 mW |
| Workload power, block (goal at most 110.0 mW) | 145.11 mW | 88.21 mW |
| Bank cells, synthesized / placed | 14,849 / 21,176 | 9,167 / 15,792 |
| Outline | 4,191.36 x 2,095.68 um | 4,113.60 x 2,056.80 um |
| Crosstalk bound, flat setup / hold | +0.070 / +0.046 ns | +0.380 / +0.087 ns |
| Hold cells a bank (DR-16 budget 500) | 869 | 1,007 |

Closed in this release:

- Power: the bank's queue fell from 12.31 to 1.10 mW and its clock tree
  from 5.39 to 2.25 mW; `make power-table` gives both releases by unit and
  by kind, the top ECO's cells (1.97 mW) and each macro's power with the
  share of time its chip enable is high.
- Clock trees: the bank's clusters span up to 200 um so that each gated
  entry has a branch of two levels, and the top's tree has the skew bound
  of 0.25 ns that its builder asks for (bank pins 1.05 to 1.25 ns, register
  mean 2.46 ns against 3.1 ns). The top tree's channel stages draw 0.35 mW
  of its 9.78 mW, and its leaves 6.58 mW (`runs/release_1_3.rst`, section 7).
- Crosstalk bound: the bank's ECO estimates its changed nets with their
  couplings and a slew limit of 0.5 ns, which took the gated bank from
  0.343 ns under the bound to 0.380 ns over it.
- The gated queue and the ROB are proven equal at their ports to their
  Release 1.2 RTL (`make gating-equivalence`), and the netlist simulations
  pass on the final netlists with the gates in.
- The typical corner's block models are read in `make handoff-read`.
- The top decks' markers inside the bank copies (17 minimum-area markers
  in this release, 28 in Release 1.2) were traced in the hand-off GDS with
  KLayout (`make trace-markers`, `make trace-markers-deck`): none is in the
  hand-off layout, and each comes from the sign-off command's copy of the
  layout, which lacks part of the bank's shapes (`runs/release_1_3.rst`,
  section 10).

Open items:

- The top's register groups stay on the free clock: three trial builds of
  the gated ROB and dispatch drew 16.05 mW for the top's own cells against
  27.16 mW, but the tree balanced every sink to the ROB's 1.3 mm branches
  or the placement pulled ROB registers into a bank channel, and the routed
  top missed setup (`runs/release_1_3.rst`, section 2).
- DR-16: 1,007 hold cells a bank against 500, 172 of them on scan-shift
  junctions between gated and free flops.
- Mutant survivors: at the top 23, 25, 94 and 110 as in Release 1.2 and 92
  (the queue's entry load with `push` held at 1, listed in `tb/pending`);
  at the bank 8, 96 and 98 (`doc/verification.rst`, section 6).
- DR-7, and the items not analysed that Release 1.2 lists below.

## Release 1.2

Release 1.2 is commit c08d4c7 ("Release 1.2"), on the frozen RTL 204f1f2
and the locked limits. It adds metal and active fill to both levels, the
kit's density rules and full DRC deck, a current-density check of the
supply grids and the block's own timing models for every mode
(`runs/release_1_2.rst`). `make release` from a clean checkout of 4b7fc92
(the same tree as c08d4c7, which was committed after the run) with an
empty build folder gave SIGNOFF PASS with `--release` at both levels, the
kit's density rules and the record included (bank 30 checks, top 31), and
every own check passed, the current-density check included (4,554 s). In
the same checkout the kit's full deck passed on both levels' GDS, `make
crosstalk` met the bound in every mode (bank +0.070 / +0.088 ns, flat top
+0.070 / +0.046 ns), `make handoff` wrote both sets, and `make
handoff-read` passed: the netlist within 3 ps of sign-off and the block's
models within 10 ps of the netlist in every mode and corner
(`runs/release_1_2.rst`, section 7). CI passed on a clean clone of the
same tree in 387 s. The figures of this page come from that run unless a
row names another.

Two earlier candidates are recorded: b4928c3, whose flat top missed the
crosstalk bound by 0.109 ns, and af12e3f, which met it but whose models
missed the netlist by up to 24 ps (`runs/release_1_2.rst`, sections 4 to
6). Release 1.2 has every layout of af12e3f but two repeaters at the top's
far scan inputs.

Closed in this release:

- Fill and density: both levels are filled in their own top cells by the
  kit's fill generator, run from the kit on tiles, and a second pass at the
  rules' spacings, with decap cells in the rows. The kit's density rules
  run in both levels' sign-off and pass in every window (Kittiwake-MFE
  Specification, section 6.8). The hand-off GDS is the filled one, and the
  block's abstract obstructs every filled layer over its outline.
- Full DRC deck: every sign-off run but a release takes the kit's extra
  rules, and `make drc-full` runs the full deck on the filled GDS of both
  levels. Both pass it with 862 rules and the density rules and no marker
  counted, on the release run's GDS: the bank in 1,668 s, the top in
  2,021 s, side by side with the release's sign-off. The top's report
  files hold 28 markers inside the bank copies, which the command leaves
  to the bank's own runs (`runs/release_1_2.rst`, sections 4 and 6).
- Crosstalk bound: met in every mode at both corners in the release
  checkout, after the top's ECO was changed to repair against it with
  the bound's own estimates and to take repeater chains off the paths
  near it (run record Crosstalk bound, section 7).
- Supply-grid current density (`make current-density`, an own check of the
  release): worst share of the technology LEF's limit at 1.25 times the
  workload's power: at most 40.2% at the top (middle south VSS tap) and
  under 4% in the bank in the release run (Specification, section
  8.7).
- Fill's effect on timing, estimated by `make fill-timing` on a sample of
  the bank with the fill as grounded metal: 0.048 ns of setup on
  sign-off's reading, and the crosstalk bound at +0.021 ns with fill
  (Specification, section 8.8).
- Specification, section 4.4, says how the bank's macros are clocked as
  built (from the register tree's leaves).
- Block timing models for every mode: one model a mode and corner, with
  the modes in their names and in the manifest. The layout tool writes
  each model's pins, arcs and table points, and OpenSTA gives its check
  and clock-to-output tables on the hand-off netlist, since the layout
  tool's timer read some early-path arcs up to 26 ps off sign-off's; a
  stage after the top's ECO puts a repeater at the two scan inputs whose
  first cells stood 745 um inside. Every port of every mode is within
  5 ps of the netlist at the slow and fast corners
  (`runs/handoff_models.rst`, section 8).

Open items:

- The top's main deck reports 10 M1.b markers inside `u_bank1`, and its
  full deck 18 minimum-area markers inside the bank copies, which the
  command leaves to the bank's own runs (both clean). The M1.b markers
  come from the command's flattened copy of the layout, which lacks the
  bank's via patches in that copy alone, while the layout holds them in
  all four; the minimum-area markers were not traced shape by shape
  (`runs/release_1_2.rst`, sections 4 and 6).
- DR-16: the bank holds more hold cells than the 500 budgeted (869 in
  Release 1.1, with the reason in `runs/release_1_1.rst`, section 3).
- DR-7: the top's global route leaves gcell edges over the adjusted
  capacity at the south end of the east column; the detailed route ends
  with no marker.
- Mutant survivors: 23, 25, 93 and 109 at the top; at the bank 8, 95 and
  97 survive both benches, and 99, 104 and 105 are caught only by the
  bank's own bench (`doc/verification.rst`, section 6).
- Not analysed: RMS current of signal and clock wires, glitch power, noise
  on quiet nets and fill as floating metal
  (`doc/integration.rst`, section 10); the top's power rose by 4.0 mW
  over Release 1.1 (145.1 against 141.1 mW); the 4,545 cells that the
  top's ECO added draw 2.06 mW of it, and the rest was not split further
  (`runs/release_1_2.rst`, section 7).
- The top ECO's own reading under the crosstalk bound leaves the scan
  outputs 0.087 ns under it in `func`; the flat check, whose output
  reference is the mean of every register, reads them as met, and the
  ECO's result moved by about 0.1 ns between trials (run record Crosstalk
  bound, section 7).
- The typical corner's block models are written and handed off but not
  read (read since Release 1.3).

## Release 1.1

Release 1.1 is commit c886002, whose `make release` from a clean checkout
gave SIGNOFF PASS with `--release` at both levels in 59 minutes, with every
own check, the crosstalk bound and the integrator-style read passing
(`runs/release_1_1.rst`, section 8). Its layouts stay buildable from that
commit, as do those of Release 1.0 (commit f869e7f,
`runs/release_run.rst`).

## Targets and results

The table compares the specification's targets with the measured figures.
Each figure names its run: "release run" is the `make release` run on the
Release 1.3 commit, "Release 1.3 working checkout" the whole sign-off runs
and own checks of section Release 1.3, and "Release 1.5 working checkout"
those of section Release 1.5. The bank is that of Release 1.3 throughout.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained RMW beats per 1,000 cycles | at least 1,000 | 1,000 | release run, bench `test=workload` |
| Read beats per 1,000 cycles | at least 1,000 | 1,000 | release run, bench `test=stream` |
| Idle read latency | at most 11 cycles | 9 | release run, bench `test=stream` |
| Cycles per RMW to one word | at most 2 | 2 | release run, bench `test=stream` |
| BIST run length | 5,128 cycles (Specification 3.1) | 5,128, every run | testbench, 1fa4867 |
| Synthesized cells, bank (setting 30,000, at most 1.5 times) | 45,000 | 9,167 synthesized, 15,792 placed | Release 1.3 working checkout |
| Synthesized cells, top (setting 25,000, at most 1.5 times) | 37,500 | 15,863 synthesized, 29,448 placed | Release 1.5 working checkout |
| Bank routed setup / hold slack | at least 0 | +0.697 / +0.068 ns | Release 1.3 working checkout |
| Top setup / hold slack (sign-off, bank views) | at least 0 | +0.662 / +0.128 ns | Release 1.5 working checkout |
| Flat setup / hold slack, both levels | at least 0 | +0.591 / +0.098 ns | `make flat-timing`, Release 1.5 working checkout |
| Crosstalk bound, setup / hold | at least 0 | bank +0.380 / +0.091 ns, flat +0.146 / +0.076 ns | `make crosstalk`, Release 1.5 working checkout |
| Bank utilization | 53% | 56.3% routed | Release 1.3 working checkout |
| Static IR drop | at most 0.8% a level | bank 0.08%, top 0.64% | Release 1.5 working checkout |
| Supply current density at 1.25 times the workload (Specification 8.7) | at most the technology LEF's limit | top at most 21.7%, bank under 4% | `make current-density`, Release 1.5 working checkout |
| Clock insertion delay (top, slow corner, mean of the port registers) | at most 3.1 ns (Specification 4.4) | 2.71 ns | Release 1.5 working checkout |
| Clock skew among the top's registers | at most 0.55 ns (Specification 4.4) | 316 ps (OpenSTA on sign-off's database and parasitics) | Release 1.5 working checkout |
| Port register skew (top, `clk`) | at most 0.30 ns (Specification 4.4), 500 ps at sign-off | 184 ps | Release 1.5 working checkout |
| Hold cells a bank | 500 (DR-16) | 1,007, over budget | `make hold-cells`, Release 1.3 working checkout |
| Line / branch coverage (top) | at least 90% | 98.4% / 97.7% | Release 1.5 working checkout |
| Mutants caught, all / control (top) | at least 85% / 70% | 93.3% / 90.0% | Release 1.5 working checkout |
| Scan chains | at most 800 flops | bank 6 of 546 to 547, top 4 of 636 to 637 and 1 of 84 | Release 1.5 working checkout |
| Workload power, bank / block | at most 22.0 / 110.0 mW (goals of the limits) | 15.33 / 87.49 mW | sign-off, Release 1.5 working checkout |
| Die | at most 8.78 mm2 (4,191.36 x 2,095.68 um), channels at most 40 um | 4,113.60 x 2,056.80 um (8.46 mm2), channels 24 um | sign-off goals, Release 1.3 working checkout |

The port register skew had a README target of 300 ps in Release 1.0
without a derivation. Kittiwake-MFE Specification, section 4.4, now derives
0.30 ns from the port budgets; the sign-off command's limit stays 500 ps.

## Building and testing

The project needs the installed sign-off command `signoff`, the IHP SG13G2
kit in `$PDK_ROOT`, OpenROAD, Verilator, KLayout and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, which also says
which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks of both levels (lock, design, testbench, coverage, mutants), unit benches, the bank through placement with its checks, equivalence and early sign-off of both levels |
| `make signoff` | Both levels from a clean checkout to GDS and views, the sign-off command on the bank and then the top, and the project's own checks; outside CI |
| `make release` | `make signoff` with the sign-off command's release bars at both levels |
| `make handoff` | The hand-off set of both levels in `build/handoff`, from the built layouts and sign-off reports |
| `make handoff-read` | The block timed from the hand-off set alone in every mode, compared with sign-off, and its UPF read against the netlist |
| `make handoff-upf`, `make handoff-upf-case` | The UPF read against a netlist (`UPF_FILE`, `UPF_NETLIST`), and on broken copies that must fail |
| `make crosstalk` | The crosstalk bound of both levels (couplings doubled for setup, left out for hold) |
| `make antenna-strict`, `make antenna-strict-case` | The stricter antenna deck on the block's GDS, and on a broken layout that must give markers |
| `make hold-cells` | Each level's hold cells by class of path, stage and corner |
| `make excepted-endpoints` | The top's excepted endpoints by mode and class |
| `make bank-gds bank-views`, `make top-gds top-views` | One level to GDS and its hand-off views |
| `make flat-timing` | Flat timing of the top with its four bank copies, every mode, slow and fast corners |
| `make netlist-sims` | Scan shift, reset, isolation and BIST simulations of the netlists |
| `make tb-verilator` | Every testbench run in Verilator |
| `make tb-fault-simulator` | The BIST fault run, with forced macro faults, in the simulator |
| `make model` | The Murphi models of the ordering rules (outside CI) |

Build outputs go to `build/`. The documents are in `doc/` (start at
`doc/index.rst`), the run records in `runs/`.
