# Kittiwake-MFE

Kittiwake-MFE is the interleaved, ECC-protected memory front end of an ASIL-D
microcontroller, on IHP SG13G2 at 115 MHz. It takes read and write requests on
one 64-bit valid/ready channel, sends each beat to one of four bank partitions
(`mfe_bank`, five SRAMs each, SEC-DED on every 32-bit granule) and returns the
responses in request order through a 16-entry reorder buffer. The two
flash-cache banks `u_bank0` and `u_bank1` sit on the switchable supply VDD_SW
behind isolation clamps in the always-on top `kittiwake_mfe`.

![Placement of the top with its four bank strips](runs/kittiwake_mfe_place.png)

The picture is the top's first placement (run `top_place_3`).

## Targets and results

The table compares the specification's targets with the latest measured
figures. Each figure names its run in `runs/runs.csv` and the commit of the RTL
that it was measured on.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained RMW beats per 1,000 cycles | at least 1,000 | 1,000 | bench `test=workload`, eac3045 |
| Read beats per 1,000 cycles | at least 1,000 | 1,000 | bench `test=stream`, eac3045 |
| Idle read latency | at most 11 cycles | 9 | bench `test=stream`, eac3045 |
| Cycles per RMW to one word | at most 2 | 2 | bench `test=stream`, eac3045 |
| Bank cells (estimate 15,000) | 30,000 at sign-off | 14,813 at `HDR_DEPTH` 48 | `bank_depth_48`, eac3045 |
| Top cells (estimate 12,500) | 25,000 at sign-off | 15,365 | `top_synthesis`, eac3045 |
| Bank placed setup slack, slow corner | at least -0.43 ns | +0.173 ns | `bank_place_4`, eac3045 |
| Top placed setup slack, slow corner | at least -0.43 ns | -3.414 ns | `top_place_3`, eac3045 |
| Bank utilization | 53% | 53.5% | `bank_place_4`, eac3045 |
| Scan chains of the bank | at most 800 flops | 6 of 546 to 547 | `bank_place_4`, eac3045 |

## Status

Closed so far: the specification and interface, the review table, the RTL of
both levels at full size, the top-level testbench with its reference model
(eight runs pass in the simulator and in Verilator), the trial synthesis with
`HDR_DEPTH` set to 48, and the placement of the bank within the timing goal.

Open: the top's placement misses the timing goal, the top's supply taps and
its straps above the banks' supply straps, the equivalence proof of the bank's
netlist, the mutant check (listed in `tb/pending`), clock trees, routing and
every sign-off check that needs a routed layout. Nothing is signed off. Each
open sign-off item stands in `signoff/pending` or `tb/pending` with its
figure.

## Building and testing

The project needs the installed sign-off command `signoff`, the IHP SG13G2
kit in `$PDK_ROOT`, OpenROAD, Verilator, KLayout and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, which also says
which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks of both levels, unit benches, the bank through placement with its checks, equivalence and early sign-off of both levels |
| `make bank-place`, `make top-place` | Synthesis, floorplan, grid, scan and placement of a level |
| `make tb-verilator` | Every testbench run in Verilator |
| `make model` | The Murphi models of the ordering rules (outside CI) |

Build outputs go to `build/`. The documents are in `doc/` (start at
`doc/index.rst`), the run records in `runs/`.
