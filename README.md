# spf: speckle-tracking persistence filter

`spf` sits between the scan converter and the frame-store DMA of a handheld ultrasound imaging
processor. It tracks the speckle of each detected frame against the previous one in 16 x 16 blocks,
warps the previous persisted frame along the tracked motion, and blends the two with a coefficient
taken from a table by score and echo level. It is one flat block in IHP SG13G2 at 115 MHz, with seven
512 x 64 single-port SRAMs that hold bands of rows, not frames.

![routed design](runs/routed.png)

The picture draws release 1.5's database from its GDS (Metal1 to TopMetal1) with
`scripts/layout_picture.py`, as `make picture` runs it. The north row holds prev0, prev1, cur0 and cur1, the south row ref0 to ref2, and the
logic and the TopMetal1 straps lie between them. The stream pins and their port registers sit in the
corners east of cur1 and west of ref0 (`runs/fourth_route.rst`).

## Targets and measured results

Release 1.5 is release 1.4's design and flow with an antenna diode beside every SRAM input and every
gate that an SRAM drives, since nets across an SRAM edge broke the antenna rule in the GDS while
sign-off's checks passed them (`runs/sram_diodes.rst`). `make antenna-strict`, one of the own checks,
runs a strict copy of the kit's antenna deck on the final GDS. Release 1.4 was a new layout of
revision 1 (the `MOTION` register) with the `prev_` slot released by the specification's rule, and a
hand-off SDC that times the SRAM clock pins at their propagated arrival (`runs/relayout.rst`).

`signoff/spf.toml` signs the block off. Timing is at slow_1p08V_125C for setup and fast_1p32V_m40C for
hold, with extracted parasitics and 5% OCV, and power at typ_1p20V_25C with the activity of the
workload run (`test=workload`). The block is flat, so every path is timed in one netlist with the
parasitics of the whole layout.

Release 1.5 is commit 05ea446. It was built by `make signoff NUM_CORES=8 SIGNOFF_J=8
SIGNOFF_ARGS=--record` in a clean clone of 48cc128 with an empty build folder, which read SIGNOFF PASS
(29 passed) and OWN CHECKS PASS in 123 minutes, beside other runs. Commit 05ea446 adds that run's
`runs/signoff.csv`, and the release-bar run `signoff run signoff/spf.toml --release` at 05ea446 on the
same database read SIGNOFF PASS (30 passed, the record check included). The figures below are those
of that database (`runs/signoff.rst`).

| target | limit | release 1.5 database (run of 48cc128) |
|---|---|---|
| setup, slow, sign-off | at least 0 | +0.199 ns (func) |
| hold, fast, sign-off | at least 0 | +0.050 ns (func and shift) |
| slew, capacitance, fanout, clock slew | the kit's limits, 150 ps | met (clock slew at most 96.1 ps) |
| DRC (main rules), LVS, routing, antennas | clean | passed, with no GDS patch |
| antennas on the GDS, own strict deck | cumulative ratio 200, up to 220 listed | no item |
| static IR drop | at most 3% a rail | 0.10% (1.25 mV) |
| power on the workload, sign-off | goal 46 mW | 43.17 mW |
| skew over both trees, own clock report | within 0.43 ns | 0.336 ns slow, 0.161 ns fast |
| SRAM clock lead, own clock report | 0.5 to 1.05 ns slow, 0.2 ns fast | 0.82 to 0.99 ns slow, 0.31 to 0.44 ns fast |
| pins, port registers, slices | as planned, 100 um, 2 um | 264 pins as planned, port registers at most 72.9 um, 1,888 slices |
| scan | 8 chains, 0 to 6 within one flop | 1,141 to 1,142, and 609 (`make scan-shift`: every bit) |
| equivalence with the RTL's synthesis | proved | passed |
| coverage, mutants | 90%, the sign-off's bars | 100% lines, 99.29% branches; 28 of 30, 20 of 20 |
| `bench_block_cycles`, 384-row frame | 4,500, 1,728,000 | 4,422, 1,722,344 (67.7 frames/s) |
| placed cells, utilization | planned 66,500, reported | 64,927, 56.2% |

The full target table of release 1.2, with the die outline, throughput and latency, and every
release's figures are in the [release accounts](runs/releases.rst).

## Releases

| release | commit | run built | signed off | verdict | account |
|---|---|---|---|---|---|
| 1.5 | 05ea446 | 48cc128 | `signoff/spf.toml` | SIGNOFF PASS, OWN CHECKS PASS | [Release 1.5](runs/releases.rst#release-1-5) |
| 1.4 | 1bda3cf | 1e85b92, patch stage at f98fe88 | `signoff/spf.toml` | SIGNOFF PASS, OWN CHECKS PASS | [Release 1.4](runs/releases.rst#release-1-4) |
| 1.3 | a102ce1 | 0acc531 | `signoff/spf.toml`, `signoff/spf_motion.toml` | SIGNOFF PASS at both, OWN CHECKS PASS on both | [Release 1.3](runs/releases.rst#release-1-3) |
| 1.2 | d9a4520 | a69c690 | `signoff/spf.toml` | SIGNOFF PASS, OWN CHECKS PASS | [Release 1.2](runs/releases.rst#release-1-2) |
| 1.1 | f08b968 | 80d47c1 | `signoff/spf.toml` | SIGNOFF PASS, OWN CHECKS PASS | [Release 1.1](runs/releases.rst#release-1-1) |
| 1.0 | e3e4a8b | 4228c89, rebuilt at e3e4a8b | `signoff/spf.toml` | SIGNOFF PASS, OWN CHECKS PASS | [Release 1.0](runs/releases.rst#release-1-0) |

A release commit changes only records and documents against the commit that its run built, and its
own `make signoff` passes with its `runs/signoff.csv`. Release 1.5's commit also changes `.ci/run`,
which no stage reads, and its own sign-off was the release-bar `signoff run` on the clean clone's
database, whose own checks had passed in the run that built it, not a second `make signoff`. Every earlier release stays buildable at its
commit. The sign-off lines and worst paths of every release are in `runs/signoff.rst`.

### ECO scripts kept outside the build

These scripts made releases 1.3 and the spare-cell ECO and are not used by the new layout. They stay
in the tree, outside the build and CI, and run at the commits named.

| scripts | what they did | runs at |
|---|---|---|
| `eco/motion.patch`, `eco/motion.tcl`, `eco/motion_delta.sv`, `eco/motion_probe.tcl`, `eco/spf_motion.toml`, `scripts/eco_apply.sh`, `scripts/trace_compare.sh`, `scripts/trace_compare.py`, `scripts/motion_wire.py`, `scripts/motion_marks.tcl` | revision 1 as an ECO on release 1.2's database, its sign-off configuration, trace comparison and records (`runs/motion_eco.rst`) | a102ce1 (release 1.3) |
| `eco/spare.tcl`, `eco/spare_clusters.csv`, `eco/spare_cells.csv`, `eco/spare_used.txt`, `eco/spf_spare.toml`, `scripts/spare_plan.py`, `scripts/spare_check.tcl`, `scripts/margin_report.tcl`, `scripts/cell_names.tcl` | spare clusters and the motion logic's margin on release 1.3's database, never released (`runs/spare_cells.rst`) | e7d234f |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's self-check, the pin plan
check, the strict antenna check on its drawn cases, the bench through `signoff run signoff/spf.toml
--only lock,design,bench`, the mutants, the coverage, the four-state check, the flow through global
placement with its log and floorplan checks, and `signoff run --early` on the placed database.
`.ci/run` passed on a clean clone of commit 05ea446 with an empty HOME in 14 minutes, beside a sign-off
run.

`make signoff` rebuilds the layout from a clean checkout to GDS, applies the ECO and the GDS patches,
runs `signoff run signoff/spf.toml` on the result and then every own check, and fails when any of them
fails. `make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`. On 8 threads the whole run
took 123 minutes from an empty build folder (release run of 48cc128, beside other runs): SIGNOFF PASS
after 100 minutes, then the own checks, 18 to 22 minutes of them for the strict antenna deck. `make handoff` then writes the
hand-off views and reads each back against that sign-off run.

| target | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | the flow stages, each saving its database under `build/flow/` |
| `make eco` | `flow/eco.tcl` on the routed database, then the eco variant's final report and GDS |
| `make patch` | `flow/gds_patch.py` fills the notches of `flow/drc_patches.csv` on the final GDS |
| `make gate-wires` | tap wire and clock pin slew of every clock gate |
| `make model-check`, `make bench`, `make coverage`, `make mutants` | the model's self-check, and the sign-off's bench, coverage and mutant checks |
| `make check-flow`, `make check-floorplan`, `make early` | the flow log check, the floorplan check and `signoff run --early` on the placed database |
| `make check-final`, `make scan-shift`, `make clock-report` | the floorplan, port register, scan and slice check on the final database, the gate-level shift of all 8 scan chains, and skew, insertion delay and SRAM clock lead of both clocks, slow and fast |
| `make layout-report`, `make size-report` | die aspect, utilization and cell count against the planned size, and cells by unit and by class for the specification's Size section |
| `make antenna-strict`, `make antenna-cases` | the kit's antenna deck made strict on the final GDS, so that a diode or driver protects a gate only from the metal step that joins it, and the same check on its drawn bad, good and margin cases |
| `make own-checks` | `check-final`, `scan-shift`, `clock-report`, `layout-report`, `antenna-strict`, `fourstate` and `frame384`, failing if any fails |
| `make handoff`, `make read-views` | the hand-off views and their read-back, which times the netlist with each SPEF and SDC against sign-off's report in `build/signoff/spf` (`SIGNOFF_OUT`) |
| `make view-compare` | the LEF, slice script, SDC and timing models of two hand-offs (`VIEW_BASE`, `VIEW_NEW`) |
| `make lanes-check`, `make frame384`, `make fourstate` | RTL against the model at LANES = 13 and 21, a 384-row frame on the RTL (at most 1,728,000 cycles a frame), and an Icarus four-state run in which no control output is unknown after reset |
| `make selftest-checks` | every own check on a bad input, which each must fail |
| `make picture` | `runs/routed.png` from the final GDS |
| `make pin-plan`, `make pin-plan-check` | write `flow/pin_plan.csv` and `doc/pin_table.rst` from the pin rules, or check them |

A stage reruns when the content of its inputs changes, `flow/config.mk` included, which every stage
reads. The own checks read the final database as it stands, so run them after `make signoff` or `make
patch`, one at a time on one build folder.

`python3 model/gen_cases.py` regenerates the bench cases in `tests/cases/` from the reference model.
`scripts/timing_correlation.tcl` and `scripts/correlation_table.py` set the flow's estimates against
sign-off's extraction on a routed database, and `scripts/rc_calibration.py` fits the wire values of
`flow/rc.tcl` (`runs/correlation.rst`).

`make handoff` writes the views of the final database into `build/flow/handoff/`. No view is
committed. The integration notes (`doc/integration.rst`) describe every view for the chip team.
`doc/` also holds the specification, interface, design review and test plan. `rtl/` holds the RTL
(one module per file), `model/` the bit-exact reference model and case generator, `tb/` and `tests/`
the self-checking testbench, own test tops and cases, `constraints/` the SDC of `func` and `shift`,
`flow/` the ORFS configuration, Tcl hooks, ECO, GDS patches and hand-off, `eco/` the earlier ECOs,
`scripts/` the own checks and correlation scripts, `signoff/` the configuration, locked limits and
pending list, and `runs/` the run table, run records and pictures.

## Tools

The project needs the `signoff` command, which is its sign-off: only its SIGNOFF PASS signs the block
off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Yosys with
read_slang, OpenROAD, KLayout (the `klayout` command for the strict antenna deck, and its Python
module in `$PYTHON_EXE` for the GDS patches, the antenna cases and the picture), Verilator 5, Icarus
Verilog 13 and Python 3 with numpy.

## Closed and open

Closed in release 1.5 (`runs/sram_diodes.rst`):

- Every SRAM input and every gate that an SRAM drives has an antenna diode of its own, placed before
  global route and again by the ECO wherever repair splits a net. The strict deck finds nothing in the
  final GDS, where the same flow without the diodes failed at 258.02 on Metal3 at
  `u_bufs.u_cur1_ram.u_macro/A_ADDR[5]`.
- The GDS needs no patch, so the GDS, the database and the DEF hold the same metal.

Closed in release 1.4 (`runs/relayout.rst`):

- The `prev_` slot is freed by the slot rule's y - 8, once the warp has launched the last pixel of
  the row before. The bench holds every free `prev_` beat to 16 cycles, turns included, and runs a
  one-engine DMA (prevslot, oneengine) and a session that catches a slot freed a few cycles early
  (prevreuse). The release 1.3 RTL fails eight of the twelve runs.
- The hand-off SDC leaves out the pre-tree SRAM clock latency, and the read-back times the hand-off
  netlist with it against sign-off, endpoint by endpoint.
- Revision 1 is laid out with the rest of the RTL, so the motion ECO's thin margin, its scan splice on
  `out_tvalid`'s port register net and its slower `csr_araddr` and `out_tvalid` arcs are gone with it.
- The interface and integration notes state the reset pulse, the register behaviour across resets,
  the STATUS and CSR response timing, the `prev_` readiness bound by lane count, the one-engine DMA's
  lead and the output's beat spacing.

Open or not checked:

- The kit's extra DRC rules are not run (`[decks] extra_rules = false`), and density is not checked.
- The router's rules do not hold the kit's M2.b corner rule, which left one notch in release 1.4. The
  patch stage stays, with an empty `flow/drc_patches.csv`. It checks that a patch touches exactly one
  polygon, not that the polygon is the named net's.
- The strict antenna deck takes 18 to 22 minutes of KLayout on one core. It sets no limit on a gate
  once a diode or driver joins it, counts any diffusion over 0.16 um2 as a diode, and names the
  instance that holds an item, not its pin. Ratios from 200 to 220 are printed as notes and pass.
- The `rtl` check rests 33 of 28,056 compare points on random cycles, not on proof.
- The `prev_` readiness bound of 24 cycles at 17 to 21 lanes (18 at 15) rests on an argument about the
  warp's read runs that is not a full proof, and on bench runs at 13, 17, 19 and 21 lanes (longest
  waits 10, 16, 17 and 17 cycles, before the slot mend). The bench itself runs 13 lanes. In one such
  run at 17 lanes the worst field took 268 cycles for three output rows against the bench's 267.
- The bench runs frames of at most 80 rows and one stall seed, and timing-only mutants survive it. It
  sees only a lower bound on tracking progress for `ref_` readiness, and judges table writes only with
  `out_tready` high. The twelve runs take 29 to 42 s against the 40 s budget on a loaded machine.
- Two mutant survivors, equivalent on every allowed input, stand in `signoff/pending` (`first_q` of the
  `cur_` input, bit 4 of \|dx\| in `u_motion`). Some gate-enable terms are redundant in reachable
  states, so mutants there would survive too.
- The 384-row frame runs at 4,486 cycles a block, 14 under the limit, and `ref_tready` stays low for
  at most 70,832 cycles against its 72,000-cycle bound.
- IR drop is static and fed over all 317 TopMetal1 pin shapes, so the chip's own drop adds to it.
- The LEF's antenna figures are whole-net totals on the pin layer, without a breakdown by layer.
- The ECO aligns the gated branches once, before its reroute. On a trial layout of this RTL before the
  slot mend the skew after the reroute stayed at 0.512 ns, because the moves loaded the taps they
  picked; release 1.4's layout read 0.338 ns and release 1.5's 0.336 ns. A second alignment on the probe's extraction was
  written and tried on that trial, but it stopped on an escaped instance name before its reroute, so
  its effect is unknown, and it is not in the flow. Gate clock pins are not held to the register limit.
- The blend's gated branch keeps the tree builder's leaves, since its registers spread over 3 mm.
- The release database has no spare cells. The spare ECO ran only on release 1.3's database.
- The hand-off views of release 1.4 were not compared with release 1.3's, which were not rebuilt.
- Release 1.5's views were compared (`make view-compare`) with those of the same flow without the
  diodes at 6c378bc, built on 6 threads, not with release 1.4's own views, which were not rebuilt.
  The LEF and slice script were equal, and the timing models moved by up to 0.25 ns in `func` and
  0.41 ns in `shift` (`doc/integration.rst`).
- `make selftest-checks` on the working build of 4405b97 caught 21 of its 22 bad inputs in 19 minutes.
  The miss is the functional SDC with the SRAM clock latency: `read_views.sh` failed on it, but its
  first line for `netlist_func_slow` named the worst hold slack (0.198 ns against sign-off's 0.183 ns),
  not the endpoint count that the selftest looks for, so the selftest counts it as missed.
- The ECO adds diodes in a capacitance round only where that round splits an SRAM net. No round ran in
  the release run, so that path was tried only on a copy of the final database with two diodes
  removed, where both came back, legalized.
