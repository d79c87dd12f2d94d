# Kittiwake-MFE

Kittiwake-MFE is the interleaved, ECC-protected memory front end of an ASIL-D
microcontroller, on IHP SG13G2 at 115 MHz. It takes read and write requests on
one 64-bit valid/ready channel, sends each beat to one of four bank partitions
(`mfe_bank`, five SRAMs each, SEC-DED on every 32-bit granule) and returns the
responses in request order through a 16-entry reorder buffer. The two
flash-cache banks `u_bank0` and `u_bank1` sit on the switchable supply VDD_SW
behind isolation clamps in the always-on top `kittiwake_mfe`.

![Routed top with its four bank strips](runs/kittiwake_mfe_final.png)

The picture is the routed top of build 4 in `runs/top_route.rst` (flow of
commit 7f34137, RTL 204f1f2), made by `make runs/kittiwake_mfe_final.png`.
The ECO of commit 150e6d9 only adds a stop on routing faults, and the top
that `make signoff` rebuilt with it on 3ea941e gave the same figures.

## Status

The RTL is frozen at commit 204f1f2 (Kittiwake-MFE Specification, section 11),
and both levels are routed to GDS with their views. The design is signed
off: one run of `make signoff` on commit b899a42 gave SIGNOFF PASS at both
levels and every own check passed, in 32 minutes (`runs/signoff_run.rst`),
as an earlier run on 3ea941e had.
The figures below come from that run and from the runs it repeated.

| Level | Sign-off command | Record |
|---|---|---|
| `mfe_bank` | SIGNOFF PASS, 29 checks passed | `runs/bank_route.rst` |
| `kittiwake_mfe` | SIGNOFF PASS, 31 checks passed | `runs/top_route.rst` |

The project's own checks ran on the final netlists and layouts under `make
signoff`: scan shift through all 29 chains, the four-state reset check, the
isolation and BIST power-cycle simulations, the supply strap check for DR-9,
the floorplan and scan checks of both levels and the flat timing across the
hierarchy (`runs/netlist_simulations.rst`, `runs/flat_timing.rst`).
All of them passed, and each failed on its broken input. The sign-off
command's figures of both levels stand in `runs/signoff.csv`, which its
`--record` runs write.

Open items:

- The top's global route leaves 17 gcell edges over the adjusted capacity
  (15 in the east column, all with free tracks), so DR-7's criterion of no
  overflow is not met, although the detailed route ends with no marker.
- Four mutants of the top and four of the bank survive the testbench, and
  both levels pass the mutant check with them. Five of them sit in the BIST
  failure report, which the sign-off runs can't reach, since the kit's SRAM
  models have no faults and the bench may not reach inside the design. A
  separate BIST fault run (`make tb-fault-simulator`, in CI) forces macro
  faults and checks the report, and it failed on a hand-made copy of the RTL
  for each of those five, but the sign-off figures still count them. The
  other three were judged unobservable at the ports (`doc/verification.rst`,
  section 6).
- Extraction holds no coupling, so crosstalk is not timed at either level.

## Targets and results

The table compares the specification's targets with the measured figures.
Each figure names its run and the commit of the RTL (and of the flow, for
layout figures) that it was measured on.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained RMW beats per 1,000 cycles | at least 1,000 | 1,000 | bench `test=workload`, 84a56d6 |
| Read beats per 1,000 cycles | at least 1,000 | 1,000 | bench `test=stream`, 84a56d6 |
| Idle read latency | at most 11 cycles | 9 | bench `test=stream`, 84a56d6 |
| Cycles per RMW to one word | at most 2 | 2 | bench `test=stream`, 84a56d6 |
| Bank cells (estimate 15,000) | 30,000 at sign-off | 14,849 synthesized, 19,854 placed | sign-off of the bank, 7f34137 |
| Top cells (estimate 12,500) | 25,000 at sign-off | 15,720 synthesized, 24,168 placed | sign-off of the top, 7f34137 |
| Top placed setup slack, slow corner | at least -0.43 ns | +0.985 ns | `top_place_12`, 7f34137 |
| Bank routed setup / hold slack | at least 0 | +0.589 / +0.116 ns | sign-off of the bank, 7f34137 |
| Top routed setup / hold slack | at least 0 | +0.315 / +0.126 ns | sign-off of the top, 7f34137 |
| Bank utilization | 53% | 53.6% placed, 54.5% routed | `bank_route_2`, 7f34137 |
| Static IR drop | at most 0.8% a level | bank 0.05%, top 0.63% | sign-off, 7f34137 |
| Port register skew (top) | 300 ps | 183 ps | sign-off of the top, 7f34137 |
| Line / branch coverage | at least 90% | 98.4% / 97.7% | sign-off of the top, 84a56d6 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 / 18 (top) | sign-off of the top, 84a56d6 |
| Scan chains | at most 800 flops | bank 6 of 546 to 547, top 4 of 636 to 637 and 1 of 82 | `top_place_12`, 7f34137 |
| Die | 2:1, channels at most 40 um | 4,191.36 x 2,095.68 um, channels 24 um | floorplan check, 7f34137 |

## Building and testing

The project needs the installed sign-off command `signoff`, the IHP SG13G2
kit in `$PDK_ROOT`, OpenROAD, Verilator, KLayout and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, which also says
which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks of both levels (lock, design, testbench, coverage, mutants), unit benches, the bank through placement with its checks, equivalence and early sign-off of both levels |
| `make signoff` | Both levels from a clean checkout to GDS and views, the sign-off command on the bank and then the top, and the project's own checks; outside CI |
| `make bank-gds bank-views`, `make top-gds top-views` | One level to GDS and its hand-off views |
| `make flat-timing` | Flat timing of the top with its four bank copies, every mode, slow and fast corners |
| `make netlist-sims` | Scan shift, reset, isolation and BIST simulations of the netlists |
| `make tb-verilator` | Every testbench run in Verilator |
| `make tb-fault-simulator` | The BIST fault run, with forced macro faults, in the simulator |
| `make model` | The Murphi models of the ordering rules (outside CI) |

Build outputs go to `build/`. The documents are in `doc/` (start at
`doc/index.rst`), the run records in `runs/`.
