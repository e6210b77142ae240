# spf: speckle-tracking persistence filter

`spf` sits between the scan converter and the frame-store DMA of a handheld ultrasound imaging
processor. It tracks the speckle of each detected frame against the previous one in 16 x 16 blocks,
warps the previous persisted frame along the tracked motion, and blends the two with a coefficient taken
from a table by score and echo level. It is one flat block in IHP SG13G2 at 115 MHz, with seven
512 x 64 single-port SRAMs that hold bands of rows, not frames.

![placed design](runs/placed.png)

The picture is the placed block of `runs/second_placement.rst` (LANES = 17): the four SRAMs of
the north row (prev0, prev1, cur0, cur1), the three of the south row (ref0 to ref2), and the bit-sliced
lane registers in red.

## Targets and measured results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| main clock at slow_1p08V_125C, placed, 5% OCV, 260 ps | WNS within 5% of 8.695 ns (-0.43 ns) | 0.00 ns at LANES = 13, +0.01 ns at global route with 17 | `runs/lanes.rst`, `runs/global_route.rst` | 788597e |
| hold at fast_1p32V_m40C after the clock tree | at least 0 | +0.03 ns at global route (LANES = 17) | `runs/global_route.rst` | 788597e |
| global route overflow | none | 0 tiles (LANES = 17) | `runs/global_route.rst` | 788597e |
| SRAM clock pins ahead of their drivers | about 0.8 ns | 0.62 to 0.81 ns | `runs/clock_tree.rst` | 788597e |
| cycles a block (`bench_block_cycles`, workload) | at most 4,500 | 4,422 | bench `+test=workload` | d2d535c |
| cycles a block, worst field (`bench_max_block_cycles`) | at most 4,500 | 4,422 | bench `+test=worstfield` | d2d535c |
| 384-row frame period | at most 1,728,000 cycles | 1,722,159 (LANES = 17) | `scripts/frame384.sh` | 4351876 |
| frames/s at 384 rows | at least 60 | 66.8 (from 1,722,159 cycles) | `scripts/frame384.sh` | 4351876 |
| placed cells | about 33,000 | 63,185 at LANES = 13 (69,820 at 17) | `runs/lanes.rst` | 788597e |
| die outline | 4:1, from 53% starting utilization | 3,977 x 994 um at LANES = 13 (estimate, not frozen) | `runs/lanes.rst` | 788597e |
| warp-blend latency | at most 12 cycles | 12 (assertions in every bench run) | bench, all runs | d2d535c |
| coverage | 90% lines and branches | 100% lines, 99.05% branches (LANES = 17) | `make coverage` | 4351876 |

The block is not signed off. Detailed routing, GDS and the full `signoff run signoff/spf.toml` have not
been run yet, and there is no `make signoff` target yet. The flow stops at global route. The block is flat, so its timing is flat: there is no partition whose budgets could
disagree with the top.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's self-check, the bench through
`signoff run signoff/spf.toml --only lock,design,bench`, the mutants, the four-state check, the flow
through global placement with its log and floorplan checks, and `signoff run --early` on the placed
database. It takes about 20 minutes on 8 threads.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving its database under `build/flow/` |
| `make early` | `signoff run --early` on the placed database |
| `make coverage`, `make mutants` | the sign-off's coverage and mutant checks |
| `make lanes-check` | RTL against the model at LANES = 13 and 21 |
| `make frame384` | a 384-row frame on the RTL, at most 1,728,000 cycles a frame |
| `make fourstate` | Icarus four-state run: no control output unknown after reset |

`python3 model/gen_cases.py` regenerates the bench cases in `tests/cases/` from the reference model.

## Tools

The project needs the `signoff` command, which is its sign-off: only its SIGNOFF PASS signs the block
off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Yosys with
read_slang, OpenROAD, Verilator 5, Icarus Verilog 13 and Python 3 with numpy.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and the case generator |
| `tb/`, `tests/` | self-checking testbench, own test tops, cases |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS configuration and the project's Tcl hooks |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, run records, layout picture |
