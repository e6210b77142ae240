# spf: speckle-tracking persistence filter

`spf` sits between the scan converter and the frame-store DMA of a handheld ultrasound imaging
processor. It tracks the speckle of each detected frame against the previous one in 16 x 16 blocks,
warps the previous persisted frame along the tracked motion, and blends the two with a coefficient taken
from a table by score and echo level. It is one flat block in IHP SG13G2 at 115 MHz, with seven
512 x 64 single-port SRAMs that hold bands of rows, not frames.

![routed design](runs/routed.png)

The picture is the release 1.2 database, drawn from its GDS by `scripts/layout_picture.py` as `make picture` runs it (Metal1 to TopMetal1): the
four SRAMs of the north row (prev0, prev1, cur0, cur1), the three of the south row (ref0 to ref2), the
logic between them and the TopMetal1 supply straps. The stream pins and their port registers sit in
the empty corners east of cur1 and west of ref0 (`runs/fourth_route.rst`).

## Release 1.3: revision 1 by ECO

Release 1.3 is commit a102ce1. Release 1.2 (d9a4520) is frozen: its RTL and flow scripts stay as
they are, `make` rebuilds its database, and changes come as ECOs. The first is revision 1, which adds
the read-only `MOTION` register (per-frame sums of |dx| and |dy| of the block vectors) at 0x14 and
sets `REVISION` to 1 in `CONFIG` bits 15:8 (`doc/interface.rst`, specification *Frame motion*).
`eco/motion.patch` holds the RTL, model and bench changes, which `make motion-src` applies to a copy
in `build/motion_src`; `eco/motion.tcl` adds the changed logic to release 1.2's final database as the
flow variant `motion`; `signoff/spf_motion.toml` signs it off with the same locked limits, a
`[frozen]` table against release 1.2's database and the change's own targets (`runs/motion_eco.rst`).

The release run of commit 0acc531, one `make signoff NUM_CORES=8 SIGNOFF_J=8 SIGNOFF_ARGS=--record`
without a stop from an empty build folder in a clean clone (08:43 to 11:16, 153 minutes), built
release 1.2's database, the ECO and both configurations, and read **SIGNOFF PASS** at `spf` (29
passed) and at `spf_motion` (30 passed), with OWN CHECKS PASS on both databases. Commit a102ce1 adds
its `runs/signoff.csv` and records only. `make signoff NUM_CORES=8 SIGNOFF_J=8` at a102ce1 in the same
build folder kept every stage by its stamps and read `SIGNOFF PASS spf: 30 passed` and `SIGNOFF PASS
spf_motion: 31 passed`, the record check included, with OWN CHECKS PASS on both. `signoff run
signoff/spf.toml --release` and `signoff run signoff/spf_motion.toml --release`, each with its own
output folder, read SIGNOFF PASS (30 and 31 passed). `make handoff VARIANT=motion`, the one target, built the motion database's views and read each back,
and `make lef-compare` found its LEF equal to release 1.2's from the same build (`runs/signoff.rst`).

| item | limit | release 1.2 | release 1.3, ECO database (release run of 0acc531) |
|---|---|---|---|
| setup, slow, sign-off | at least 0 | +0.159 ns | +0.033 ns |
| hold, fast, sign-off | at least 0 | +0.042 ns | +0.041 ns |
| slew, capacitance, fanout, clock slew | the kit's limits, 150 ps | met | met (clock slew at most 116 ps) |
| power on the workload, sign-off | goal 46 mW | 43.03 mW | 43.30 mW |
| skew over both trees, own clock report | within 0.43 ns | 0.303 ns slow, 0.160 ns fast | 0.330 ns slow, 0.158 ns fast |
| SRAM clock lead, own clock report | 0.5 to 1.05 ns slow | 0.67 to 0.99 ns | 0.68 to 1.01 ns |
| cells moved, added, removed | 0, at most 1,724, reported | | 0, 1,054, 0 |
| nets routed again | at most 2,500 | | 1,930 |
| pins, port registers, slices | as planned, 100 um, 2 um | passed, 72.9 um | passed, 72.9 um |
| scan | 8 chains, 0 to 6 within one flop | 1,120 to 1,121, and 609 | 1,141 to 1,142, and 609 |
| equivalence with the patched RTL's synthesis | proved | | passed |
| coverage, mutants of the patched RTL | 90%, 26 of 30 and 14 of 20 | | 100% lines, 99.29% branches; 28 of 30, 20 of 20 |
| `bench_block_cycles`, 384-row frame | 4,500, 1,728,000 | 4,422, 1,722,344 | 4,422, 1,722,344 |

`make trace-compare` runs every base bench test on release 1.2's RTL and on the patched RTL and finds
every output port equal in every cycle, apart from `csr_rdata` bits 15:8 while they hold a `CONFIG`
read (7 reads in two tests). The layout picture of the change, its new cells framed in red, is
`runs/motion_eco.png`.

## Release 1.2

Release 1.2 is commit d9a4520. `make signoff NUM_CORES=8 SIGNOFF_J=8 SIGNOFF_ARGS=--record`, run once
without a stop from an empty build folder in a clean clone of commit a69c690, read **SIGNOFF PASS** at
`spf` (29 checks passed) and OWN CHECKS PASS. Commit d9a4520 adds its `runs/signoff.csv` and records
only. `make signoff` at d9a4520 in the same build folder kept every stage up to the ECO by its stamps
and read `SIGNOFF PASS spf: 30 passed`, the record check included, and OWN CHECKS PASS.
`signoff run signoff/spf.toml --release` on the same database reads SIGNOFF PASS (30 checks passed),
and `make handoff`, the one target, built every view and read each back (`runs/signoff.rst`).
Releases 1.1 (f08b968) and 1.0 (e3e4a8b) stay buildable at their commits.

Release 1.2 adds clock gates to the rarely loading register groups and changes no behaviour: `make
trace-compare` finds every output port equal in every cycle of every bench test against release 1.1's
RTL, with the testbench locked. Sign-off's power on the workload fell from 65.5 mW to 43.0 mW, 34%
below release 1.1, against the 52 mW asked for and the 46 mW goal in `signoff/spf.toml`
(`runs/power_recovery.rst`). Of four earlier release runs three failed (clock slew, then capacitance and the
own clock report's skew and ref2 lead) and one was stopped; the record says what each taught.

| item | limit | release 1.1 (f08b968) | release 1.2 (d9a4520, built at a69c690) |
|---|---|---|---|
| power on the workload, sign-off | goal 46 mW | 65.5 mW | 43.0 mW |
| clock cells, sign-off table | reported | 18.66 mW | 12.00 mW |
| registers, sign-off table | reported | 38.93 mW | 23.06 mW |
| setup, slow, sign-off | at least 0 | +0.078 ns | +0.159 ns |
| hold, fast, sign-off | at least 0 | +0.032 ns | +0.042 ns |
| slew, capacitance, fanout, sign-off | the kit's limits | met | met (19 of 19 items) |
| skew over both trees, own clock report | within 0.43 ns | 0.309 ns slow, 0.179 ns fast | 0.303 ns slow, 0.160 ns fast |
| SRAM clock lead, own clock report | 0.5 to 1.05 ns slow, 0.2 ns fast | 0.56 to 0.89 ns slow, 0.21 to 0.40 ns fast | 0.67 to 0.99 ns slow, 0.23 to 0.45 ns fast |
| placed cells | planned 66,500 | 66,079 | 61,689 |
| pins, port registers, slices, scan | as planned | all passed | all passed (port registers at most 72.9 um) |
| `bench_block_cycles`, 384-row frame | 4,500, 1,728,000 | 4,422, 1,722,344 | 4,422, 1,722,344 |

## Release 1.1

Release 1.1 is commit f08b968. `make signoff NUM_CORES=8 SIGNOFF_J=8 SIGNOFF_ARGS=--record`, run once
without a stop from an empty build folder in a clean clone of commit 80d47c1, read **SIGNOFF PASS** at
`spf` (29 checks passed) and OWN CHECKS PASS, the new pin check among them. Commit f08b968 adds its
`runs/signoff.csv` and records only. `make signoff` at f08b968 in the same build folder kept every
stage up to the ECO by its stamps and read `SIGNOFF PASS spf: 30 passed`, the record check included,
and OWN CHECKS PASS. `signoff run signoff/spf.toml --release` on the same database reads SIGNOFF PASS
(30 checks passed), and the hand-off views build and read back (`runs/signoff.rst`). Release 1.1 brings the pin plan, the designed clock
tree, antenna data in the LEF, shift models in the Liberty and two interface rules under test
(below). Release 1.0 is commit e3e4a8b and stays buildable there.

## Release 1.0

Release 1.0 is commit e3e4a8b. `make signoff` from an empty build folder at that commit, 8 threads,
reads **SIGNOFF PASS** at `spf` (29 checks passed) with every own check passing. Its database and
figures are those of commit 4228c89, since e3e4a8b changes only records and documents. At 4228c89
itself the same rebuild reads `SIGNOFF FAIL spf: 28 passed; failed: record`, because its
`runs/signoff.csv` still held the third route's figures (setup -0.186 ns, 1,112 excepted endpoints,
3.63 m of wire). A release is therefore the commit whose own `make signoff` passes with its
`runs/signoff.csv`. The release-bar run `signoff run signoff/spf.toml --release` on the same database
reads SIGNOFF PASS (30 checks passed), and `make handoff` builds the views and reads each back
(`runs/signoff.rst`).

## Targets and measured results

Figures marked "sign-off" come from `signoff run signoff/spf.toml` in the release 1.2 build (`make
signoff` of commit a69c690 on an empty build folder, recorded in `runs/signoff.csv` and
`runs/signoff.rst`).
Timing is at slow_1p08V_125C for setup and fast_1p32V_m40C for hold, with extracted parasitics and 5%
OCV. Own-check figures come from the own checks of the same build. The table gives release 1.2's database, which
release 1.3 keeps as its base; the motion ECO's database is in the release 1.3 table above.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| setup, func and shift, every corner | at least 0 | sign-off: +0.159 ns (func, slow) | release 1.2 build | a69c690 |
| hold, func and shift, every corner | at least 0 | sign-off: +0.042 ns (shift, fast) | release 1.2 build | a69c690 |
| slew, capacitance, fanout | the kit's limits | sign-off: every limit met (19 of 19 items) | release 1.2 build | a69c690 |
| flow against sign-off, setup at global route | within 0.12 ns, safe side | 0.115 ns worse than extraction on average | `runs/correlation.rst` | ea84951 |
| router violations, opens, shorts, DRC (main rules), LVS | none, clean | sign-off: routing, drc and lvs passed (extra DRC rules not run) | release 1.2 build | a69c690 |
| static IR drop, fed at the TopMetal1 pins | at most 3% a rail | sign-off: 0.11% (1.27 mV) on VDD, 0.10% (1.17 mV) on VSS (0.09% and 0.10% in release 1.1) | release 1.2 build, `make signoff` at d9a4520 | d9a4520 |
| power on the workload (`test=workload`, typical corner) | goal at most 46 mW | sign-off: 43.03 mW (65.5 mW in release 1.1, 85.3 mW in release 1.0) | release 1.2 build | a69c690 |
| clk and axil_clk skew over both trees | within 0.43 ns | 0.303 ns (slow), 0.160 ns (fast); means 0.077 ns apart (slow), axil_clk 0.012 ns early (fast) | `scripts/clock_report.tcl`, release 1.2 build | a69c690 |
| SRAM clock pins ahead of their drivers | 0.5 to 1.05 ns (slow), at least 0.2 ns (fast) | 0.67 to 0.99 ns (slow), 0.23 to 0.45 ns (fast) | `scripts/clock_report.tcl`, release 1.2 build | a69c690 |
| signal pins and port registers | as planned, within 100 um | 264 of 264 pins exactly as planned; 180 of 180 registers, at most 72.9 um | `scripts/check_floorplan.tcl`, release 1.2 build | a69c690 |
| sliced registers | within 2 um of their sites | 1,888 of 1,888 | `scripts/check_floorplan.tcl`, release 1.2 build | a69c690 |
| scan shift through all 8 chains | every bit | 8 of 8 chains (1,120 to 1,121 flops, and 609) | `scripts/scan_shift.sh`, release 1.2 build | a69c690 |
| cycles a block (`bench_block_cycles`, workload) | at most 4,500 | 4,422 | sign-off bench, release 1.2 build | a69c690 |
| 384-row frame period | at most 1,728,000 cycles | 1,722,344 (4,486 cycles a block) | `scripts/frame384.sh`, release 1.2 build | a69c690 |
| frames/s at 384 rows | at least 60 | 67.7 from the workload figure; 66.8 from the 384-row frame | sign-off goals, `scripts/frame384.sh`, release 1.2 build | a69c690 |
| placed cells | planned size 66,500 (the requirements' estimate was 33,000) | 61,689, 0.93 times the planned size, 1.87 times the estimate | `scripts/layout_report.tcl`, release 1.2 build | a69c690 |
| die outline | 4:1, frozen | 3,976.8 x 994.14 um (3,953,496 um2), as frozen | sign-off goals, `scripts/check_floorplan.tcl`, release 1.2 build | a69c690 |
| utilization | reported | 55.5% (cells and SRAMs over the core) | `scripts/check_floorplan.tcl`, release 1.2 build | a69c690 |
| warp-blend latency | at most 12 cycles | 12 (assertions in every bench run) | bench, all runs | a69c690 |
| coverage | 90% lines and branches | 100% lines, 99.26% branches | sign-off coverage, release 1.2 build, `make signoff` at d9a4520 | d9a4520 |
| mutants | the sign-off's bars | 28 of 30 and 20 of 20 control (two survivors in `signoff/pending`); release 1.1's draws in `runs/mutants.rst` | sign-off mutants, release 1.2 build, `make signoff` at d9a4520 | d9a4520 |

The power figure is the sign-off's, at typ_1p20V_25C, with the activity of the sustained workload run
`test=workload` (`runs/workload.rst`), which also gives the throughput figure.

## Closed and open

Changed since release 1.2:

- Bench. The prevlag case runs three 80-row frames, so the output waits for persisted rows past
  global row 64; that kills the `prev_rows_needed_q` bit 6 survivor. The `first_q` survivor is shown
  equivalent on every input that the specification allows (`doc/test_plan.rst`, Mutant survivors).
- Revision 1 as an ECO (above): the patch, its bench checks of `MOTION` and `REVISION` in every run
  (`doc/test_plan.rst`, Revision 1 bench), the review of the change (`doc/design_review.rst`, M1 to
  M4), the changed logic restated on release 1.2's registers in `eco/motion_delta.sv` and synthesized
  by the flow's own script, and the ECO on the routed database with an extracted round after its
  reroute (`runs/motion_eco.rst`). CI applies the patch and runs the patched bench (`make
  motion-bench`).
- `make trace-compare` now holds the patched RTL to release 1.2's, with the one named exception.
- Records of release 1.3: `make view-compare` sets the motion database's hand-off views against
  release 1.2's (SDC reference pins and timing arcs in `doc/integration.rst`), and `make motion-wire`
  counts the ECO's wire by kind of net (`runs/motion_eco.rst`).

Changed since release 1.1:

- Clock gating. 40 new clock gates (`spf_clock_gate`, test enable on `scan_en`) put the rarely
  loading groups behind gated branches: stream inputs, frame queue and status, CSR, table and read
  data on `axil_clk`, normalizer input slots, normalizer, vector store, warp field and queue, stream
  output and output sequencer. Each enable is the OR of its registers' load conditions, reset
  included. The derivation by group is in the specification's Power section, and the review of the
  plan in `doc/design_review.rst` (G1 to G9). Power on the workload fell from 65.5 mW to 43.0 mW
  (`runs/power_recovery.rst`).
- Behaviour is unchanged: `make trace-compare` runs every bench test on the RTL of f08b968 and on the
  new RTL and finds every output port equal in every cycle. The testbench and its cases are locked
  and unchanged.
- Clock tree. The registers of every gated branch up to 2 mm across are clustered into full leaves
  after the tree is built, and gate taps move toward the root, together with their leaf's other late
  gates or sideways to a node of the right latency, until their registers meet the mean.
- ECO. On the routed database, with sign-off's extraction, every gated branch whose registers lie
  more than 0.14 ns from the mean of `clk` gets a tap of the right latency (`flow/clock_align.tcl`),
  within every SRAM lead bound; clock repeaters go only on register clock wires, no longer in front
  of clock gates. After its reroute the ECO writes the database and extracts it in a session of its
  own (`flow/eco_probe.tcl`), logs the clock spread and mends any driver within 5% of the capacitance
  limit, routing only the changed nets. Extraction in the ECO's own session had rewritten the routed
  wires (`runs/power_recovery.rst`).
- Records. `runs/signoff.rst` gives each release's worst setup and hold paths from its own run, and
  `doc/integration.rst` gives release 1.1's power, IR drop and antenna groups in place of release
  1.0's.

Changed since release 1.0:

- Pin plan. Every signal pin has a fixed position, layer and width from `flow/pin_plan.csv`, which
  `scripts/pin_plan.py` derives from the floorplan (streams each in one span in bit order, the west
  edge grouped by channel, the clock pins kept 10 um from any other pin). The flow places the pins
  from it, the floorplan check compares every pin with it exactly, and the integration notes' pin table
  is generated from it (`runs/pin_plan.rst`).
- Clock tree. A trunk from the pin along the band, sg13g2_buf_8 branches and sg13g2_buf_4 leaves
  in place of sg13g2_buf_16 everywhere, derived stage by stage in the specification's Clocking section
  (`runs/clock_tree_design.rst`).
- The LEF gives every signal pin its antenna gate and diffusion area, and the Liberty models cover
  `shift` at both corners as well as `func`.
- The bench checks table writes onto entries in use in mid-frame, and the `cur_` and `ref_` readiness
  rules that `doc/interface.rst` now states, in every run.
- The ECO judges drivers against the capacitance limit with 8% margin, since its full reroute moves
  extracted loads by a few percent.

Open or not checked:

- The kit's extra DRC rules are not run (`[decks] extra_rules = false`), and density is not checked.
  They had not finished after 2.5 hours on this die.
- The `rtl` check rests 32 of about 27,600 compare points on random cycles, not on proof.
- The bench weaknesses in `doc/test_plan.rst`: 13 lanes and frames of at most 80 rows in the bench
  runs, one stall seed, timing-only mutant survivors (`runs/mutants.rst`), the `ref_` readiness check
  seeing only a lower bound on tracking progress, and table writes judged only with `out_tready` high.
- The 384-row frame runs at 4,486 cycles a block, 14 under the limit, and `ref_tready` stays low at
  most 70,832 cycles against its 72,000-cycle bound.
- IR drop is static and fed over all 317 TopMetal1 pin shapes; the chip's own drop adds to it.
- The LEF's antenna figures are whole-net totals on the pin layer, without a breakdown by layer.
- The mutant draws leave two survivors that are equivalent on every allowed input, the `cur_` input's
  `first_q` and bit 4 of a vector's \|dx\| in `u_motion` (`signoff/pending`, `doc/test_plan.rst`),
  and some terms of the gate enables are redundant in reachable states, so mutants there would
  survive too.
- The blend's gated branch keeps the tree builder's leaves, since its registers spread over 3 mm. One
  of its leaves sat at 149.7 ps of clock slew in release 1.2, and the motion ECO splits it when its
  reroute pushes it over.
- Nine clock gates see more than 0.15 ns of slew at their clock pins in release 1.2, up to 0.205 ns on
  the lanes' gates 0.5 to 1 mm from their tap (`make gate-wires`, `runs/motion_eco.rst`). Gate clock
  pins are not held to the register limit, and the base flow stays frozen.
- Release 1.2's ECO aligns the gated branches once, on the routed tree before its repair and reroute.
  Its probe after the reroute logs the spread but moves nothing, and its second capacitance round has
  had no driver to mend in any run, so that path has not run yet.
- The motion ECO's setup margin is thin (+0.033 ns in the release 1.3 run), on a queue entry of the
  new logic: two single-strength gates of the last-vector compare drive about 70 fF of wire each and
  take 2.4 ns of the path. The ECO's repair left them, since the path met (`runs/motion_eco.rst`).
- The motion ECO opens each scan chain where that lengthens it least, which is where release 1.2's
  chains already made long hops. Chain 4 opened on `out_tvalid`'s register output, which grew from
  998 to 1,270 um with four antenna diodes, and `out_tvalid` and `out_tdata[22]` now reach their pins
  up to 0.165 ns later at the slow corner. `csr_araddr`'s setup arcs grew by up to 0.886 ns, since the
  address now decodes `MOTION`. Every arc stays inside its port budget, and the chip must take the
  new timing models (`doc/integration.rst`, Revision 1).
- The motion ECO's new nets carry 201 mm of wire, and sign-off's wire length rose 5.4% for 1.8% more
  cells, because the changed logic gathers its inputs along the 4 mm band (`make motion-wire`).

The block is flat, so its timing is flat: every path is timed in one netlist with the parasitics of
the whole layout, and there is no partition whose budgets could disagree with the top.

## Hand-off views

`make handoff` writes the views of the final (ECO) database into `build/flow/handoff/` and reads each
one back with `scripts/read_views.sh`, which fails on a view that is missing, empty or unreadable. `make
handoff VARIANT=motion` does the same for the motion ECO's database (release 1.3) into
`build/flow/handoff_motion/`. No view is committed.

| view | files | contents |
|---|---|---|
| GDS | `spf.gds` | the final layout, the SRAMs as the kit's cells |
| LEF | `spf.lef` | size, signal pins at the pin plan's positions with their antenna gate and diffusion areas, TopMetal1 straps as VDD and VSS pins, obstructions on Metal1 to Metal5 and TopMetal1, TopMetal2 free |
| Liberty | `spf_slow_1p08V_125C.lib`, `spf_fast_1p32V_m40C.lib`, `spf_shift_slow_1p08V_125C.lib`, `spf_shift_fast_1p32V_m40C.lib` | modes `func` and `shift`, both clocks, port timing and insertion delays, each model written in a session of its own from sign-off's extraction |
| netlist | `spf.v`, `spf_power.v` | without and with supply pins, fillers left out |
| SPEF | `spf_slow_1p08V_125C.spef`, `spf_fast_1p32V_m40C.spef` | sign-off's extraction, capacitance scaled 1.12 and 0.88 |
| SDC | `spf_func.sdc`, `spf_shift.sdc` | the block's constraints, standing alone |
| slice script | `slices/` | places the window, lane and normalizer input registers as bit slices in a new floorplan, with the 2 um check |

`doc/integration.rst` gives the chip team the pins, straps, clocks, resets, scan, the stream protocol,
the port budgets, IR drop and power.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's self-check, the pin plan check, the bench through
`signoff run signoff/spf.toml --only lock,design,bench`, the patched bench of the motion ECO, the mutants, the coverage, the four-state
check, the flow through global placement with its log and floorplan checks, and `signoff run --early`
on the placed database. It took 13.0 minutes on a clean clone of commit a809181 with an empty HOME.

`make signoff` rebuilds the layout from a clean checkout to GDS, applies the ECO, runs
`signoff run signoff/spf.toml` on the result and then every own check, while the motion ECO runs
beside it; then `signoff run signoff/spf_motion.toml` and every own check on the motion database. It
fails when any of them fails. `make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`. On 8 threads the whole
run took 153 minutes from an empty build folder (release 1.3's release run), and 70 minutes with every
stage kept by its stamps (the two sign-off runs and the own checks, at a102ce1).

| target | what it does |
|---|---|
| `make synth` ... `make grt`, `make route`, `make final`, `make gds` | the flow stages, each saving its database under `build/flow/` |
| `make eco` | `flow/eco.tcl` on the routed database, then the eco variant's final report and GDS |
| `make motion-src`, `make motion-bench` | `eco/motion.patch` applied to a copy in `build/motion_src`, and the patched bench on it |
| `make motion-synth`, `make motion-delta`, `make motion-eco` | the patched RTL's synthesis, the changed logic's synthesis, and `eco/motion.tcl` on release 1.2's final database with the motion variant's final report, GDS and timing view |
| `make trace-compare` | every base bench test on release 1.2's RTL and on the patched RTL, every output port in every cycle |
| `VARIANT=motion` | with the own checks, `own-checks`, `handoff` and `picture`-like targets, the motion ECO's database and the patched sources |
| `make lef-compare` | the motion ECO's LEF against release 1.2's, after both hand-offs |
| `make view-compare` | the motion ECO's SDC and timing models against release 1.2's, after both hand-offs |
| `make motion-wire` | the motion ECO's routed wire against release 1.2's, by kind of new net |
| `make gate-wires` | tap wire and clock pin slew of every clock gate |
| `make motion-picture` | `runs/motion_eco.png`, the ECO's cells framed in red |
| `make early` | `signoff run --early` on the placed database |
| `make coverage`, `make mutants` | the sign-off's coverage and mutant checks |
| `make check-final` | floorplan, port register, scan and slice check on the final database |
| `make scan-shift` | gate-level shift of all 8 scan chains |
| `make clock-report` | skew and insertion delay of both clocks and the SRAM clock lead, slow and fast |
| `make layout-report` | die aspect, utilization and cell count against the planned size |
| `make size-report` | cells by unit and by class, for the specification's Size section |
| `make handoff` | the hand-off views and their read-back |
| `make lanes-check` | RTL against the model at LANES = 13 and 21 |
| `make frame384` | a 384-row frame on the RTL, at most 1,728,000 cycles a frame |
| `make fourstate` | Icarus four-state run: no control output unknown after reset |
| `make selftest-checks` | every own check on a bad input, which each must fail |
| `make picture` | `runs/routed.png` from the final GDS |
| `make pin-plan`, `make pin-plan-check` | write `flow/pin_plan.csv` and `doc/pin_table.rst` from the pin rules, or check them |

A stage reruns when the content of its inputs changes, `flow/config.mk` included, which every stage
reads. The own checks and `make signoff` depend on the whole flow, so run them one at a time on one
build folder.

`python3 model/gen_cases.py` regenerates the bench cases in `tests/cases/` from the reference model.
`scripts/timing_correlation.tcl` and `scripts/correlation_table.py` set the flow's estimates against
sign-off's extraction on a routed database, and `scripts/rc_calibration.py` fits the wire values of
`flow/rc.tcl` (`runs/correlation.rst`).

## Tools

The project needs the `signoff` command, which is its sign-off: only its SIGNOFF PASS signs the block
off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Yosys with
read_slang, OpenROAD, KLayout's Python module (`$PYTHON_EXE`, for the picture), Verilator 5, Icarus
Verilog 13 and Python 3 with numpy.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, test plan |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and the case generator |
| `tb/`, `tests/` | self-checking testbench, own test tops, cases |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS configuration, the project's Tcl hooks, the ECO and the hand-off |
| `scripts/` | own checks and the correlation scripts |
| `signoff/` | sign-off configuration, the locked limits, the pending list |
| `runs/` | run table, run records, layout picture |
