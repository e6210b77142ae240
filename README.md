# spf: speckle-tracking persistence filter

`spf` sits between the scan converter and the frame-store DMA of a handheld ultrasound imaging
processor. It tracks the speckle of each detected frame against the previous one in 16 x 16 blocks,
warps the previous persisted frame along the tracked motion, and blends the two with a coefficient taken
from a table by score and echo level. It is one flat block in IHP SG13G2 at 115 MHz, with seven
512 x 64 single-port SRAMs that hold bands of rows, not frames.

![routed design](runs/routed.png)

The picture is the routed block of the third route after its ECO (`runs/eco.rst`), drawn from the GDS by
`make picture` (Metal1 to TopMetal1): the four SRAMs of the north row (prev0, prev1, cur0, cur1), the
three of the south row (ref0 to ref2), the logic between them and the TopMetal1 supply straps.

## Targets and measured results

Figures marked "sign-off" come from `signoff run signoff/spf.toml` on the ECO variant of the third
route, second round (`build/flow4`, the ECO of commit 7e4257c, recorded in `runs/eco.rst` and `runs/signoff.csv`). Timing is at
slow_1p08V_125C for setup and fast_1p32V_m40C for hold, with extracted parasitics and 5% OCV.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| setup, func and shift, every corner | at least 0 | sign-off: -0.186 ns at func, slow, on 4 endpoints (**missed**, pending); shift met | `runs/eco.rst` | 7e4257c |
| hold, func and shift, every corner | at least 0 | sign-off: +0.065 ns | `runs/eco.rst` | 7e4257c |
| placed timing before routing (slow, 5% OCV) | within 5% of 8.695 ns | 0.00 ns at LANES = 13 | `runs/lanes.rst` | 788597e |
| router violations, opens, shorts | none | sign-off: 0, 0, 0 | `runs/eco.rst` | 7e4257c |
| DRC (main rules) and LVS | clean | sign-off: clean, clean (extra rules not run) | `runs/eco.rst` | 7e4257c |
| static IR drop, fed at the TopMetal1 pins | at most 3% a rail | sign-off: 0.14% (1.63 mV), fed at the 317 TopMetal1 pin shapes | `runs/eco.rst` | 7e4257c |
| power on the workload (typical corner) | reported | sign-off: 86.0 mW | `runs/eco.rst` | 7e4257c |
| clk and axil_clk skew, aligned means | within 0.43 ns | 0.37 ns over both trees, means 0.02 ns apart (slow) | `scripts/clock_report.tcl` | 7e4257c |
| SRAM clock pins ahead of their drivers | about 0.8 ns | 0.74 to 0.93 ns (slow), 0.36 to 0.44 ns (fast) | `scripts/clock_report.tcl` | 7e4257c |
| sliced registers | within 2 um of their sites | 1,888 of 1,888 | `scripts/check_floorplan.tcl` | 7e4257c |
| scan shift through all 8 chains | every bit | 8 of 8 chains (1,118 to 1,119 flops, and 609) | `scripts/scan_shift.sh` | 7e4257c |
| cycles a block (`bench_block_cycles`, workload) | at most 4,500 | 4,422 | sign-off bench | d8c4bd7 |
| cycles a block, worst field (`bench_max_block_cycles`) | at most 4,500 | 4,422 | sign-off bench | d8c4bd7 |
| 384-row frame period | at most 1,728,000 cycles | 1,722,344 | `scripts/frame384.sh` | 8357d43 |
| frames/s at 384 rows | at least 60 | 66.8 (from 1,722,344 cycles) | `scripts/frame384.sh` | 8357d43 |
| placed cells | about 33,000 | 66,501 (**missed**, 2.02 times, pending) | `scripts/layout_report.tcl` | 7e4257c |
| die outline | 4:1, frozen from 53% starting utilization | 3,976.8 x 994.14 um, aspect 4.000, frozen | `scripts/check_floorplan.tcl` | 82416a1 |
| utilization | reported | 57.5% (cells and SRAMs over the core) | `scripts/layout_report.tcl` | 7e4257c |
| warp-blend latency | at most 12 cycles | 12 (assertions in every bench run) | bench, all runs | d2d535c |
| coverage | 90% lines and branches | 100% lines, 99.27% branches | sign-off coverage | d8c4bd7 |

The block is not signed off (SIGNOFF OPEN). The full `signoff run signoff/spf.toml` on the ECO's database passed 27
checks, among them bench, coverage, mutants, gate-level simulation, equivalence, the RTL match,
crossings, hold in both modes at every corner, placement, routing, antennas, the grid, power, IR drop,
DRC and LVS. It failed two, which stand in `signoff/pending` with their figures: setup at the slow
corner (-0.186 ns on 4 endpoints of the blend's table lookup) and capacitance (7 pins over 300 fF). The
own checks pass except the cell count against the 33,000-cell estimate, which also stands in
`signoff/pending`. The kit's extra DRC rules were not run (`[decks] extra_rules = false`): they had not
finished after two and a half hours on this die, and a release of this size leaves them out. `make
signoff` as a whole, from a clean checkout, has not been run yet: the stages were run one at a time in
separate build folders, with the same committed scripts.

The block is flat, so its timing is flat: every path is timed in one netlist with the parasitics of
the whole layout, and there is no partition whose budgets could disagree with the top.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's self-check, the bench through
`signoff run signoff/spf.toml --only lock,design,bench`, the mutants, the coverage, the four-state
check, the flow through global placement with its log and floorplan checks, and `signoff run --early`
on the placed database. It takes about 25 minutes on 8 threads.

`make signoff` rebuilds the layout from a clean checkout to GDS, applies the ECO, runs
`signoff run signoff/spf.toml` on the result and then every own check, and fails when any of them
fails. It takes about 2 hours on 8 threads: an hour for the flow, 10 minutes for the ECO and about 45
minutes for the sign-off run.

| target | what it does |
|---|---|
| `make synth` ... `make grt`, `make route`, `make final`, `make gds` | the flow stages, each saving its database under `build/flow/` |
| `make eco` | `flow/eco.tcl` on the routed database, then the eco variant's final report and GDS |
| `make early` | `signoff run --early` on the placed database |
| `make coverage`, `make mutants` | the sign-off's coverage and mutant checks |
| `make check-final` | floorplan, scan and slice check on the final database |
| `make scan-shift` | gate-level shift of all 8 scan chains |
| `make clock-report` | skew and insertion delay of both clocks and the SRAM clock lead, slow and fast |
| `make layout-report` | die aspect, utilization and cell count against the estimate |
| `make lanes-check` | RTL against the model at LANES = 13 and 21 |
| `make frame384` | a 384-row frame on the RTL, at most 1,728,000 cycles a frame |
| `make fourstate` | Icarus four-state run: no control output unknown after reset |
| `make selftest-checks` | every own check on a bad input, which each must fail |
| `make picture` | `runs/routed.png` from the final GDS |

A stage reruns when the content of its inputs changes. The own checks and `make signoff` depend on
the whole flow, so run them one at a time on one build folder.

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
