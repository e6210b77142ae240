# spf: speckle-tracking persistence filter

`spf` sits between the scan converter and the frame-store DMA of a handheld ultrasound imaging
processor. It tracks the speckle of each detected frame against the previous one in 16 x 16 blocks,
warps the previous persisted frame along the tracked motion, and blends the two with a coefficient
taken from a table by score and echo level. It is one flat block in IHP SG13G2 at 115 MHz, with seven
512 x 64 single-port SRAMs that hold bands of rows, not frames.

![routed design](runs/routed.png)

The picture draws release 1.2's database, the base of release 1.3, from its GDS (Metal1 to TopMetal1)
with `scripts/layout_picture.py`, as `make picture` runs it. The north row holds prev0, prev1, cur0 and
cur1, the south row ref0 to ref2, and the logic and the TopMetal1 straps lie between them. The stream
pins and their port registers sit in the corners east of cur1 and west of ref0 (`runs/fourth_route.rst`).

## Targets and measured results

Release 1.3 (commit a102ce1) is revision 1, which adds the read-only `MOTION` register to release
1.2's frozen database by ECO. `signoff/spf_motion.toml` signs off the ECO database with the same locked
limits, a `[frozen]` table against release 1.2 and the change's own targets (`runs/motion_eco.rst`).
Timing is at slow_1p08V_125C for setup and fast_1p32V_m40C for hold, with extracted parasitics and 5%
OCV, and power at typ_1p20V_25C with the activity of the workload run (`test=workload`). The block is
flat, so every path is timed in one netlist with the parasitics of the whole layout, and no partition
has budgets that could disagree with the top.

| target | limit | ECO database, release run of 0acc531 (release 1.3, a102ce1) |
|---|---|---|
| setup, slow, sign-off | at least 0 | +0.033 ns |
| hold, fast, sign-off | at least 0 | +0.041 ns |
| slew, capacitance, fanout, clock slew | the kit's limits, 150 ps | met (clock slew at most 116 ps) |
| power on the workload, sign-off | goal 46 mW | 43.30 mW |
| skew over both trees, own clock report | within 0.43 ns | 0.330 ns slow, 0.158 ns fast |
| SRAM clock lead, own clock report | 0.5 to 1.05 ns slow | 0.68 to 1.01 ns |
| cells moved, added, removed | 0, at most 1,724, reported | 0, 1,054, 0 |
| nets routed again | at most 2,500 | 1,930 |
| pins, port registers, slices | as planned, 100 um, 2 um | passed, 72.9 um |
| scan | 8 chains, 0 to 6 within one flop | 1,141 to 1,142, and 609 |
| equivalence with the patched RTL's synthesis | proved | passed |
| coverage, mutants of the patched RTL | 90%, 26 of 30 and 14 of 20 | 100% lines, 99.29% branches; 28 of 30, 20 of 20 |
| `bench_block_cycles`, 384-row frame | 4,500, 1,728,000 | 4,422, 1,722,344 |

Sign-off's other checks passed as well, among them IR drop, the kit's main DRC rules and LVS. Release
1.2's figures beside these, and the full target table of its database (IR drop, die outline,
utilization, throughput, latency), are in the [release accounts](runs/releases.rst).

## Releases

| release | commit | run built | signed off | verdict | account |
|---|---|---|---|---|---|
| 1.3 | a102ce1 | 0acc531 | `signoff/spf.toml`, `signoff/spf_motion.toml` | SIGNOFF PASS at both, OWN CHECKS PASS on both | [Release 1.3](runs/releases.rst#release-1-3) |
| 1.2 | d9a4520 | a69c690 | `signoff/spf.toml` | SIGNOFF PASS, OWN CHECKS PASS | [Release 1.2](runs/releases.rst#release-1-2) |
| 1.1 | f08b968 | 80d47c1 | `signoff/spf.toml` | SIGNOFF PASS, OWN CHECKS PASS | [Release 1.1](runs/releases.rst#release-1-1) |
| 1.0 | e3e4a8b | 4228c89, rebuilt at e3e4a8b | `signoff/spf.toml` | SIGNOFF PASS, OWN CHECKS PASS | [Release 1.0](runs/releases.rst#release-1-0) |

A release commit changes only records and documents against the commit that its run built, and its
own `make signoff` passes with its `runs/signoff.csv`. Release 1.2 is frozen, so `make` rebuilds its
database and changes come as ECOs. Releases 1.1 and 1.0 stay buildable at their commits. The sign-off
lines and worst paths of every release are in `runs/signoff.rst`.

## Release 1.4 in progress: spare cells

Release 1.4 is to fix the base layers. The spare ECO (`eco/spare.tcl`, variant `spare`) adds 38
clusters of spare cells, 950 cells with their tie cells, to release 1.3's database, and buffers the
slow stages that left the motion logic at +0.033 ns (specification, *Spare cells*;
`runs/spare_cells.rst`). `signoff/spf_spare.toml` signs it off. No release run has built it yet, so
it is not signed off: in the working build, `signoff run signoff/spf_spare.toml` passed 30 checks and
failed only `record`, which needs the release run's row in `runs/signoff.csv`.

| target | limit | spare ECO, working build |
|---|---|---|
| setup through the motion logic, slow, sign-off | at least +0.159 ns | +0.350 ns |
| setup of the block, slow, sign-off | at least 0 | +0.143 ns |
| hold, fast, sign-off | at least 0 | +0.043 ns |
| power on the workload, sign-off | goal 46 mW | 43.30 mW |
| skew over both trees, own clock report | within 0.43 ns | 0.331 ns slow, 0.158 ns fast |
| cells moved, added, resized, removed | 0, at most 1,000, 0, reported | 0, 965, 0, 0 |
| nets routed again | at most 1,000 | 538 |
| distance from any register to a spare cluster, `make spare-check` | 300 um | 269.7 um |
| LEF against release 1.2's, `make lef-compare` | equal | equal |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's self-check, the pin plan and spare plan checks, the bench through
`signoff run signoff/spf.toml --only lock,design,bench`, the patched bench of the motion ECO, the mutants, the coverage, the four-state
check, the flow through global placement with its log and floorplan checks, and `signoff run --early`
on the placed database. It took 13.5 minutes on a clean clone of commit 3ef26de with an empty HOME.

`make signoff` rebuilds the layout from a clean checkout to GDS, applies the ECO, runs
`signoff run signoff/spf.toml` on the result and then every own check, while the motion ECO runs
beside it; then `signoff run signoff/spf_motion.toml` and every own check on the motion database
while the spare ECO runs, and last `signoff run signoff/spf_spare.toml` and every own check on the
spare database. It fails when any of them fails. `make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`. On 8 threads the whole
run took 153 minutes from an empty build folder (release 1.3's release run), and 70 minutes with every
stage kept by its stamps (the two sign-off runs and the own checks, at a102ce1).

| target | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | the flow stages, each saving its database under `build/flow/` |
| `make eco` | `flow/eco.tcl` on the routed database, then the eco variant's final report and GDS |
| `make motion-src`, `make motion-bench` | `eco/motion.patch` applied to a copy in `build/motion_src`, and the patched bench on it |
| `make motion-synth`, `make motion-delta`, `make motion-eco` | the patched RTL's synthesis, the changed logic's synthesis, and `eco/motion.tcl` on release 1.2's final database with the motion variant's final report, GDS and timing view |
| `make trace-compare` | every base bench test on release 1.2's RTL and on the patched RTL, every output port in every cycle |
| `make spare-plan`, `make spare-plan-check` | write `eco/spare_clusters.csv` and `eco/spare_cells.csv` from the floorplan, or check them |
| `make spare-eco`, `make spare-check`, `make margin-report`, `make spare-picture` | `eco/spare.tcl` on release 1.3's final database with the spare variant's final report, GDS and timing view; the clusters, their reach and free clock and scan enable slots; the worst setup paths through the motion logic; and `runs/spare_cells.png` |
| `make lef-compare`, `make view-compare` | each ECO's LEF against release 1.2's, and the SDC and timing models of two hand-offs (`VIEW_BASE`, `VIEW_NEW`) |
| `make motion-wire`, `make motion-picture` | the motion ECO's routed wire against release 1.2's by kind of new net, and `runs/motion_eco.png` with the ECO's cells framed in red |
| `make gate-wires` | tap wire and clock pin slew of every clock gate |
| `make model-check`, `make bench`, `make coverage`, `make mutants` | the model's self-check, and the sign-off's bench, coverage and mutant checks |
| `make check-flow`, `make check-floorplan`, `make early` | the flow log check, the floorplan check and `signoff run --early` on the placed database |
| `make check-final`, `make scan-shift`, `make clock-report` | the floorplan, port register, scan and slice check on the final database, the gate-level shift of all 8 scan chains, and skew, insertion delay and SRAM clock lead of both clocks, slow and fast |
| `make layout-report`, `make size-report` | die aspect, utilization and cell count against the planned size, and cells by unit and by class for the specification's Size section |
| `make own-checks` | `check-final`, `scan-shift`, `clock-report`, `layout-report`, `fourstate` and `frame384`, with `spare-check` on the spare database, failing if any fails |
| `make handoff` | the hand-off views and their read-back |
| `make lanes-check`, `make frame384`, `make fourstate` | RTL against the model at LANES = 13 and 21, a 384-row frame on the RTL (at most 1,728,000 cycles a frame), and an Icarus four-state run in which no control output is unknown after reset |
| `make selftest-checks` | every own check on a bad input, which each must fail |
| `make picture` | `runs/routed.png` from the final GDS |
| `make pin-plan`, `make pin-plan-check` | write `flow/pin_plan.csv` and `doc/pin_table.rst` from the pin rules, or check them |
| `VARIANT=motion`, `VARIANT=spare` | the final-database targets above (own checks, `gate-wires`, `size-report`, `handoff`, `picture`) read that ECO's database, and `frame384` and `fourstate` the patched sources |

A stage reruns when the content of its inputs changes, `flow/config.mk` included, which every stage
reads. The own checks and `make signoff` depend on the whole flow, so run them one at a time on one
build folder.

`python3 model/gen_cases.py` regenerates the bench cases in `tests/cases/` from the reference model.
`scripts/timing_correlation.tcl` and `scripts/correlation_table.py` set the flow's estimates against
sign-off's extraction on a routed database, and `scripts/rc_calibration.py` fits the wire values of
`flow/rc.tcl` (`runs/correlation.rst`).

`make handoff` writes the views of the final (ECO) database into `build/flow/handoff/` and reads each
one back with `scripts/read_views.sh`, and `make handoff VARIANT=motion` does the same for the motion
ECO's database into `build/flow/handoff_motion/`, and `VARIANT=spare` into `build/flow/handoff_spare/`. No view is committed. The integration notes
(`doc/integration.rst`) describe every view for the chip team. `doc/` also holds the specification,
interface, design review and test plan. `rtl/` holds the RTL (one module per file), `model/` the
bit-exact reference model and case generator, `tb/` and `tests/` the self-checking testbench, own test
tops and cases, `constraints/` the SDC of `func` and `shift`, `flow/` the ORFS configuration, Tcl
hooks, ECO and hand-off, `eco/` the ECOs on the frozen databases and the spare plan, `scripts/` the own checks and
correlation scripts, `signoff/` the configurations, locked limits and pending list, and `runs/` the
run table, run records and pictures.

## Tools

The project needs the `signoff` command, which is its sign-off: only its SIGNOFF PASS signs the block
off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Yosys with
read_slang, OpenROAD, KLayout's Python module (`$PYTHON_EXE`, for the picture), Verilator 5, Icarus
Verilog 13 and Python 3 with numpy.

## Closed and open

Closed in release 1.3 (each release's changes are listed in its account):

- Revision 1 as an ECO, with its patch, bench checks, review and sign-off configuration. CI runs the
  patched bench, and `make trace-compare` holds the patched RTL to release 1.2's.
- The prevlag case runs three 80-row frames and kills the `prev_rows_needed_q` bit 6 survivor.
- `make view-compare` and `make motion-wire` record how the hand-off views and the wire changed.

Open or not checked:

- The kit's extra DRC rules are not run (`[decks] extra_rules = false`), and density is not checked.
- The `rtl` check rests 32 of about 27,600 compare points on random cycles, not on proof.
- The bench runs 13 lanes, frames of at most 80 rows and one stall seed, and timing-only mutants
  survive it. It sees only a lower bound on tracking progress for `ref_` readiness, and judges table
  writes only with `out_tready` high.
- Two mutant survivors, equivalent on every allowed input, stand in `signoff/pending` (`first_q` of the
  `cur_` input, bit 4 of \|dx\| in `u_motion`). Some gate-enable terms are redundant in reachable
  states, so mutants there would survive too.
- The 384-row frame runs at 4,486 cycles a block, 14 under the limit, and `ref_tready` stays low for
  at most 70,832 cycles against its 72,000-cycle bound.
- IR drop is static and fed over all 317 TopMetal1 pin shapes, so the chip's own drop adds to it.
- The LEF's antenna figures are whole-net totals on the pin layer, without a breakdown by layer.
- The motion ECO spliced scan chain 4 onto `out_tvalid`'s port register net (998 to 1,270 um, four
  antenna diodes), and `out_tvalid` and `out_tdata[22]` reach their pins up to 0.165 ns later at the
  slow corner. `csr_araddr`'s setup arcs grew by up to 0.886 ns, because the address now decodes
  `MOTION`. Every arc stays inside its port budget, and the chip must take the new timing models.
- The motion ECO's setup margin is thin in release 1.3 (+0.033 ns), at two single-strength gates of
  the last-vector compare that drive about 70 fF each. Its 201 mm of new wire raised sign-off's wire
  length by 5.4% for 1.8% more cells. The spare ECO buffers those stages (+0.350 ns), but three warp
  queue paths of the frozen base that the motion ECO also slowed stay at +0.143 to +0.157 ns, short of
  release 1.2's +0.159 ns. They have no long-wire stage to buffer while the base's cells are held.
- The spare ECO is not yet released: no release run has built the chain with it. Its extracted round
  was not needed, so that part of `eco/spare.tcl` has not run.
- 23 of the 54 gated branches have no clock leaf with a free slot, so a change that clocks a spare
  flop there needs a spare buffer as a new leaf (`make spare-check`).
- Nine clock gates of the frozen base see more than 0.15 ns of slew at their clock pins, up to
  0.205 ns (`make gate-wires`). Gate clock pins are not held to the register limit.
- The blend's gated branch keeps the tree builder's leaves, since its registers spread over 3 mm. One
  leaf sat at 149.7 ps of clock slew in release 1.2, and the motion ECO splits it.
- The base ECO aligns the gated branches once, before its reroute. Its probe afterwards moves nothing,
  and its second capacitance round has not yet had a driver to mend.
