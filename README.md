# Kittiwake-MFE

Kittiwake-MFE is the interleaved, ECC-protected memory front end of an ASIL-D
microcontroller, on IHP SG13G2 at 115 MHz. It takes read and write requests on
one 64-bit valid/ready channel, sends each beat to one of four bank partitions
(`mfe_bank`, five SRAMs each, SEC-DED on every 32-bit granule) and returns the
responses in request order through a 16-entry reorder buffer. The two
flash-cache banks `u_bank0` and `u_bank1` sit on the switchable supply VDD_SW
behind isolation clamps in the always-on top `kittiwake_mfe`.

![Routed top with its four bank strips](runs/kittiwake_mfe_final.png)

The picture is the routed top of the release layouts (`top_route_5` in
`runs/top_route.rst`, flow of commit d8f5c89, RTL 204f1f2), made by `make
runs/kittiwake_mfe_final.png`.

## Release 1.0

Release 1.0 is the commit of that message. Its figures come from one `make
release` run (`make signoff` with the sign-off command's release bars at
both levels) from a clean checkout of its parent, commit 73f721e, with an
empty build folder, recorded in `runs/release_run.rst` (section 2). The
release commit adds only documents and run records to 73f721e, no file that
the build reads, and a second `make release` from a clean checkout of the
release commit itself gave the same verdicts and record figures (section 3
of that record).

| Level | Sign-off command with `--release` | Record |
|---|---|---|
| `mfe_bank` | SIGNOFF PASS, 29 checks passed | `runs/bank_route.rst` |
| `kittiwake_mfe` | SIGNOFF PASS, 30 checks passed | `runs/top_route.rst` |

Every own check passed in the same run: scan shift through all 29 chains,
the four-state reset check, the isolation and BIST power-cycle simulations,
the supply strap check for DR-9, the floorplan and scan checks and the flat
timing across the hierarchy, each also failing on its broken input
(`runs/netlist_simulations.rst`, `runs/flat_timing.rst`). The run took 63
minutes. `make handoff` builds the hand-off set of both levels from
the built layouts (never committed), and `make handoff-read` times the
block from that set alone; every mode matched the sign-off figures to the
picosecond (`runs/handoff_read.rst`). The integration notes are
`doc/integration.rst`.

Closed in this release: the locked outline goals at both levels; the reset
ports held by case analysis in scan shift (2,552 excepted endpoints, each
class accounted in Kittiwake-MFE Specification, section 4.3); the exact
BIST run length (5,128 cycles, section 3.1) held by the testbench; a
crosstalk bound at both levels with the ECO repairing against it
(`runs/crosstalk.rst`); the hand-off set and its integrator-style read.

Open items:

- DR-7: the top's global route leaves 13 gcell edges over the adjusted
  capacity by 19 tracks, all in the east column, after three attempts at
  the cause; the best build left 3 edges by 3 tracks (`top_grt_3`). The
  detailed route ends with no marker.
- Crosstalk bound: one path, the BIST start into `u_bank2`, misses the
  setup bound by 0.213 ns in `bist`, since the bank's views are written in
  `func` and the top's repair does not see the bank's part of it. Every
  other mode and both levels meet the bound (`runs/crosstalk.rst`). Noise
  on quiet nets was not analysed, and the sign-off extraction itself holds
  no coupling.
- DR-16: the bank holds 791 hold cells against the 500 budgeted, since its
  ECO repairs hold with every coupling left out.
- Mutant survivors: 23, 25, 93 and 109 at the top, and 8, 95, 97, 99, 104
  and 105 at the bank, whose release figures rest on the main testbench
  alone; both levels pass their mutant limits. Five of them (top 23 and
  109, bank 8, 97 and 104) sit in the BIST failure report, which needs a
  faulty SRAM model that the sign-off runs don't have; a separate fault run
  (`make tb-fault-simulator`, in CI) catches them on hand-made RTL copies.
  Top 25 and 93 and bank 95 were judged unobservable by reading, also after
  directed cases. Bank 97, 99, 104 and 105 were never caught at a release.
  The first release run left them as well, and its record lists only two
  survivors of each draw. Each shows at a port of the bank, where the
  bank's own bench catches 99, 104 and 105, but that bench does not count
  at a release. By reading, none shows at a port of the top, which is all
  that the main testbench sees (`doc/verification.rst`, section 6).
- Not analysed: the kit's extra DRC rules (over 10,000 cells), density and
  fill, current density, glitch power, and a full read-back of the UPF
  (`doc/integration.rst`, section 10).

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
| Bank cells (estimate 15,000) | 30,000 at sign-off | 14,849 synthesized, 20,872 placed | release run |
| Top cells (estimate 12,500) | 25,000 at sign-off | 15,870 synthesized, 23,319 placed | release run |
| Bank routed setup / hold slack | at least 0 | +0.567 / +0.106 ns | release run |
| Top routed setup / hold slack (bank views, estimate) | at least 0 | +0.288 / +0.126 ns | release run |
| Flat setup / hold slack, both levels | at least 0 | +0.103 / +0.115 ns | release run, `make flat-timing` |
| Crosstalk bound, setup / hold | at least 0 | bank +0.197 / +0.100 ns; flat +0.029 / +0.111 ns, one `bist` path -0.213 ns | `xtalk_6`, d8f5c89 |
| Bank utilization | 53% | 55.4% routed | release run |
| Static IR drop | at most 0.8% a level | bank 0.06%, top 0.61% | release run |
| Port register skew (top, `clk`) | at most 500 ps | 331 ps | release run |
| Line / branch coverage (top) | at least 90% | 98.4% / 97.7% | release run |
| Mutants caught, all / control (top) | at least 85% / 70% | 93.3% / 90.0% | release run |
| Scan chains | at most 800 flops | bank 6 of 546 to 547, top 4 of 636 to 637 and 1 of 82 | release layouts |
| Die | 4,191.36 x 2,095.68 um, channels at most 40 um | as locked, channels 24 um | sign-off goals, release run |

Earlier versions of this table gave the port register skew a target of
300 ps, which no document of the project derives; the sign-off command's
limit for it is 500 ps, and the release's 331 ps lies between the two.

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
| `make antenna-strict` | The stricter antenna deck on the block's GDS |
| `make excepted-endpoints` | The top's excepted endpoints by mode and class |
| `make bank-gds bank-views`, `make top-gds top-views` | One level to GDS and its hand-off views |
| `make flat-timing` | Flat timing of the top with its four bank copies, every mode, slow and fast corners |
| `make netlist-sims` | Scan shift, reset, isolation and BIST simulations of the netlists |
| `make tb-verilator` | Every testbench run in Verilator |
| `make tb-fault-simulator` | The BIST fault run, with forced macro faults, in the simulator |
| `make model` | The Murphi models of the ordering rules (outside CI) |

Build outputs go to `build/`. The documents are in `doc/` (start at
`doc/index.rst`), the run records in `runs/`.
