# Kittiwake-MFE

Kittiwake-MFE is the interleaved, ECC-protected memory front end of an ASIL-D
microcontroller, on IHP SG13G2 at 115 MHz. It takes read and write requests on
one 64-bit valid/ready channel, sends each beat to one of four bank partitions
(`mfe_bank`, five SRAMs each, SEC-DED on every 32-bit granule) and returns the
responses in request order through a 16-entry reorder buffer. The two
flash-cache banks `u_bank0` and `u_bank1` sit on the switchable supply VDD_SW
behind isolation clamps in the always-on top `kittiwake_mfe`.

![Routed top with its four bank strips](runs/kittiwake_mfe_final.png)

The picture is the routed top of Release 1.2 (c08d4c7, RTL 204f1f2),
made by `make runs/kittiwake_mfe_final.png` in the release run's checkout.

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
  on quiet nets, fill as floating metal, and a full read-back of the UPF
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
  read.

## Release 1.1

Release 1.1 is commit c886002, whose `make release` from a clean checkout
gave SIGNOFF PASS with `--release` at both levels in 59 minutes, with every
own check, the crosstalk bound and the integrator-style read passing
(`runs/release_1_1.rst`, section 8). Its layouts stay buildable from that
commit, as do those of Release 1.0 (commit f869e7f,
`runs/release_run.rst`).

## Targets and results

The table compares the specification's targets with the measured figures.
Each figure names its run; "release run" is the `make release` run on the
release commit, on the frozen RTL (204f1f2).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained RMW beats per 1,000 cycles | at least 1,000 | 1,000 | release run, bench `test=workload` |
| Read beats per 1,000 cycles | at least 1,000 | 1,000 | release run, bench `test=stream` |
| Idle read latency | at most 11 cycles | 9 | release run, bench `test=stream` |
| Cycles per RMW to one word | at most 2 | 2 | release run, bench `test=stream` |
| BIST run length | 5,128 cycles (Specification 3.1) | 5,128, every run | testbench, 1fa4867 |
| Synthesized cells, bank (setting 30,000, at most 1.5 times) | 45,000 | 14,849 synthesized, 21,176 placed | `bank_route_4` |
| Synthesized cells, top (setting 25,000, at most 1.5 times) | 37,500 | 15,745 synthesized, 27,342 placed | release run of c08d4c7 |
| Bank routed setup / hold slack | at least 0 | +0.632 / +0.128 ns | `bank_route_4` |
| Top setup / hold slack (sign-off, bank views) | at least 0 | +0.844 / +0.118 ns | release run of c08d4c7 |
| Flat setup / hold slack, both levels | at least 0 | +0.510 / +0.049 ns | `make flat-timing`, release run of c08d4c7 |
| Crosstalk bound, setup / hold | at least 0 | bank +0.070 / +0.088 ns, flat +0.070 / +0.046 ns | release checkout of c08d4c7, `runs/release_1_2.rst`, section 7 |
| Bank utilization | 53% | 55.4% routed | `bank_route_4` |
| Static IR drop | at most 0.8% a level | bank 0.08%, top 0.72% | release run of c08d4c7 |
| Supply current density at 1.25 times the workload (Specification 8.7) | at most the technology LEF's limit | top at most 40.2%, bank under 4% | `make current-density`, release run of c08d4c7 |
| Clock insertion delay (top, slow corner, mean of the port registers) | at most 3.1 ns (Specification 4.4) | 2.68 ns | release run of c08d4c7 |
| Clock skew among the top's registers | at most 0.55 ns (Specification 4.4) | 331 ps (late arrivals, OpenSTA on the hand-off set) | release run of c08d4c7 |
| Port register skew (top, `clk`) | at most 0.30 ns (Specification 4.4), 500 ps at sign-off | 106 ps | release run of c08d4c7 |
| Hold cells a bank | 500 (DR-16) | 869, over budget | `bank_route_4` |
| Line / branch coverage (top) | at least 90% | 98.4% / 97.7% | record run |
| Mutants caught, all / control (top) | at least 85% / 70% | 93.3% / 90.0% | record run |
| Scan chains | at most 800 flops | bank 6 of 546 to 547, top 4 of 636 to 637 and 1 of 82 | release layouts |
| Die | 4,191.36 x 2,095.68 um, channels at most 40 um | as locked, channels 24 um | sign-off goals |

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
| `make handoff-read` | The block timed from the hand-off set alone in every mode, compared with sign-off, and its UPF read |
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
