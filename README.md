# Kittiwake-MFE

Kittiwake-MFE is the interleaved, ECC-protected memory front end of an ASIL-D
microcontroller, on IHP SG13G2 at 115 MHz. It takes read and write requests on
one 64-bit valid/ready channel, sends each beat to one of four bank partitions
(`mfe_bank`, five SRAMs each, SEC-DED on every 32-bit granule) and returns the
responses in request order through a 16-entry reorder buffer. The two
flash-cache banks `u_bank0` and `u_bank1` sit on the switchable supply VDD_SW
behind isolation clamps in the always-on top `kittiwake_mfe`.

![Routed top with its four bank strips](runs/kittiwake_mfe_final.png)

The picture is the routed top of the Release 1.1 layouts (`top_route_6` in
`runs/release_1_1.rst`, flow of commit bfb7776, RTL 204f1f2), made by
`make runs/kittiwake_mfe_final.png`.

## Release 1.1

Release 1.1 is commit c886002, on the frozen RTL 204f1f2 and the locked
limits of Release 1.0. Its layouts were signed off with `--record` at both
levels in the working checkout (the figures below). `make release` from a
clean checkout of the release commit with an empty build folder rebuilt
the same layouts and gave SIGNOFF PASS with `--release` at both levels, with
every own check passing, in 59 minutes (`runs/release_1_1.rst`, section 8).

| Level | Sign-off command with `--release` | Record |
|---|---|---|
| `mfe_bank` | SIGNOFF PASS, 30 checks passed | `runs/release_1_1.rst` |
| `kittiwake_mfe` | SIGNOFF PASS, 31 checks passed | `runs/release_1_1.rst` |

Every own check passed on the same layouts: scan shift through all 29
chains, the four-state reset check, the isolation and BIST power-cycle
simulations, the supply strap check for DR-9, the floorplan and scan checks
and the flat timing across the hierarchy, each also failing on its broken
input. In the same clean checkout `make crosstalk` met the bound at both
levels in every mode and at both corners (`xtalk_11` in
`runs/crosstalk.rst`), `make handoff` built the hand-off set, and `make
handoff-read` timed the block from it within 3 ps of sign-off in every
mode. CI (`.ci/run` with an empty `HOME`) passed on a clean clone of
c886002.

Closed in this release:

- Bank views of every mode: the bank's timing models hold the arcs of
  every mode, so the top's timing, its ECO and the crosstalk bound see the
  bank's part of the BIST start and scan paths. The hand-off names them
  `mfe_bank_all_modes_CORNER.lib`, and the manifest names the modes of each
  model and constraint file.
- Crosstalk bound met in every mode at both levels and both corners (flat
  worst +0.074 ns setup, +0.035 ns hold); the BIST start path of Release 1.0
  meets it.
- Clock tree: the rise from 2.78 to 3.33 ns came from 2-strength buffers on
  the unrepeated channel wires to the banks' clock pins; the tree now uses
  4, 8 and 16-strength buffers and is built to targets derived in
  Kittiwake-MFE Specification, section 4.4 (insertion delay 3.04 ns,
  skew 430 ps, port registers 285 ps from their mean).
- Spare cells: 12 clusters in the bank and 14 at the top (Specification,
  section 6.7), with no sign-off entry needed.
- The stricter antenna deck's broken case (`make antenna-strict-case`).
- The cause of the bank's mutant survivors 97, 99, 104 and 105 at a
  release: a release counts the main testbench alone, and none of them
  reaches a port of the top (`doc/verification.rst`, section 6).

Release 1.0 is commit f869e7f, whose layouts stay buildable from that
commit (`runs/release_run.rst`).

Open items:

- DR-16: the bank holds 869 hold cells against the 500 budgeted. The
  budget's derivation left out the ECO's hold repair under the bound's
  fast side. Clocking the macros ahead of the registers took the count to
  229, but the read-modify-write path into the macros then missed the
  crosstalk bound in four builds, so it was not kept (`runs/release_1_1.rst`,
  section 3). The top holds 986 hold cells (882 in Release 1.0).
- DR-7: the top's global route leaves 10 gcell edges over the adjusted
  capacity by 14 tracks at the south end of the east column (13 by 19 in
  Release 1.0); the detailed route ends with no marker.
- Mutant survivors: 23, 25, 93 and 109 at the top. At the bank 8, 95 and
  97 survive both benches, and 99, 104 and 105 are caught only by the
  bank's own bench, which does not count at a release (main testbench
  alone: 96.7% and 75.0%), with the reasons in `doc/verification.rst`,
  section 6.
- The block's own timing models hold its functional mode only.
- Not analysed: the kit's extra DRC rules (over 10,000 cells), density and
  fill, current density, glitch power, noise on quiet nets, and a full
  read-back of the UPF (`doc/integration.rst`, section 10).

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
| Synthesized cells, top (setting 25,000, at most 1.5 times) | 37,500 | 15,690 synthesized, 26,366 placed | `top_route_6` |
| Bank routed setup / hold slack | at least 0 | +0.632 / +0.128 ns | `bank_route_4` |
| Top routed setup / hold slack (bank views, estimate) | at least 0 | +0.954 / +0.147 ns | `top_route_6` |
| Flat setup / hold slack, both levels | at least 0 | +0.605 / +0.108 ns | `make flat-timing`, release layouts |
| Crosstalk bound, setup / hold | at least 0 | bank +0.074 / +0.087 ns, flat +0.074 / +0.035 ns | `xtalk_11` |
| Bank utilization | 53% | 55.4% routed | `bank_route_4` |
| Static IR drop | at most 0.8% a level | bank 0.08%, top 0.68% | record runs |
| Supply current density at 1.25 times the workload (Specification 8.7) | at most the technology LEF's limit | top at most 39.5%, bank under 4% | `make current-density`, release layouts |
| Clock insertion delay (top, slow corner) | at most 3.1 ns (Specification 4.4) | 3.04 ns | `top_route_6` |
| Clock skew among the top's registers | at most 0.55 ns (Specification 4.4) | 430 ps | `top_route_6` |
| Port register skew (top, `clk`) | at most 0.30 ns (Specification 4.4), 500 ps at sign-off | 285 ps | `top_route_6` |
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
