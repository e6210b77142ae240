Releases
========

A release of ``spf`` is the commit whose own ``make signoff`` reads SIGNOFF PASS with its
``runs/signoff.csv``. Every release was built by ``make signoff`` from an empty build folder, and every
earlier release stays buildable at its commit. The report lines and worst paths of each release run
are in ``runs/signoff.rst``, and every run of the flow is in the run table of ``runs/runs.rst``.

Release 1.5
-----------

Release 1.5 is commit 05ea446. ``make signoff NUM_CORES=8 SIGNOFF_J=8 SIGNOFF_ARGS=--record`` in a clean
clone of 48cc128 with an empty build folder read **SIGNOFF PASS** (29 passed) and OWN CHECKS PASS (123
minutes). Commit 05ea446 adds its ``runs/signoff.csv``, and the release-bar run at 05ea446 on the same
database read SIGNOFF PASS (30 passed, the record check included). The final netlist, DEF and
database equal, byte for byte, those of the working build of 4405b97 (``runs/signoff.rst``).

Release 1.5 is release 1.4's design and flow with an antenna diode of its own beside every SRAM input
and every gate that an SRAM drives (``runs/sram_diodes.rst``). The same flow without the diodes broke
the antenna rule in the GDS at ``u_bufs.u_cur1_ram.u_macro/A_ADDR[5]`` (258.02 on Metal3 against 200),
while sign-off's ``check_antennas`` and the kit's deck passed it, because neither sees the SRAM's own
wiring with a diode counted only from the metal that joins it.

======================================  ==========================  ============================  ================================
item                                    limit                       release 1.4                   release 1.5
                                                                                                  (run of 48cc128)
======================================  ==========================  ============================  ================================
setup, slow, sign-off                   at least 0                  +0.098 ns                     +0.199 ns
hold, fast, sign-off                    at least 0                  +0.042 ns                     +0.050 ns
slew, capacitance, fanout, clock slew   the kit's limits, 150 ps    met (clock slew at most       met (clock slew at most 96 ps)
                                                                    97 ps)
DRC (main rules), LVS                   clean                       passed, one notch patched in  passed, no patch
                                                                    the GDS
antennas on the GDS, own strict deck    ratio 200, up to 220        not run (258.02 in the same   no item
                                        listed                      flow without diodes)
power on the workload, sign-off         goal 46 mW                  43.17 mW                      43.17 mW
static IR drop                          at most 3% a rail           0.10%                         0.10%
skew over both trees, own clock report  within 0.43 ns              0.338 ns slow, 0.183 ns fast  0.336 ns slow, 0.161 ns fast
SRAM clock lead, own clock report       0.5 to 1.05 ns slow         0.76 to 0.95 ns               0.82 to 0.99 ns
pins, port registers, slices            as planned, 100 um, 2 um    passed, 72.7 um               passed, 72.9 um
scan                                    8 chains, 0 to 6 within     1,141 to 1,142, and 609       1,141 to 1,142, and 609
                                        one flop
placed cells                            planned 66,500              62,504                        64,927
``bench_block_cycles``, 384-row frame   4,500, 1,728,000            4,422, 1,722,344              4,422, 1,722,344
======================================  ==========================  ============================  ================================

Changes in release 1.5
~~~~~~~~~~~~~~~~~~~~~~

- Flow. ``flow/diodes.tcl`` places the SRAM diodes before global route, and the ECO places them again
  wherever its repair splits an SRAM net. The GDS patch list is empty.
- Checks. ``make antenna-strict`` runs the strict copy of the kit's antenna deck on the final GDS among
  the own checks, and ``make antenna-cases`` runs it on three drawn cases in CI.
- Documents. The integration notes give release 1.5's figures and a section on the views to take again.

Open at release 1.5
~~~~~~~~~~~~~~~~~~~

The list is the README's (*Closed and open*).

Release 1.4
-----------

Release 1.4 is commit 1bda3cf. ``make signoff NUM_CORES=8 SIGNOFF_J=8 SIGNOFF_ARGS=--record`` in a clean
clone of 1e85b92 with an empty build folder (92 minutes) read SIGNOFF FAIL on one Metal2 notch alone,
with OWN CHECKS PASS. Commit f98fe88 adds the GDS patch stage that fills it and changes no input of an
earlier stage. ``make signoff`` with ``--record`` at f98fe88 in the same build folder kept every stage
through the ECO by its content stamps and read **SIGNOFF PASS** (29 passed) and OWN CHECKS PASS.
Commit 1bda3cf adds its ``runs/signoff.csv``, and ``make signoff`` there read SIGNOFF PASS (30 passed,
the record check included) and OWN CHECKS PASS (``runs/signoff.rst``).A second clean clone of f98fe88, built by ``make signoff`` from an empty build
folder, gave the same netlist and DEF of the final database, byte for byte, and read **SIGNOFF PASS**
(29 passed) and OWN CHECKS PASS (08:44 to 10:57, beside other runs).

Release 1.4 is a new layout of the whole RTL, revision 1 folded in from ``eco/motion.patch``, with two
defects of release 1.3 mended (``runs/relayout.rst``):

- The output sequencer freed a ``prev_`` slot one output row after the specification's slot rule, so
  a free beat waited about 250 cycles, a whole tracking step at a turn, and a DMA with one engine for
  ``ref_`` and ``prev_`` that keeps the documented eight-row lead stopped for good. The slot is now
  freed at y - 8 when the warp launches the last pixel of the row before.
- The hand-off SDC kept the SRAM clock pins' pre-tree latency of -0.8 ns, which a chip's STA applies.
  The files now leave it out, and the read-back times the hand-off netlist against sign-off.

======================================  ==========================  ============================  ================================
item                                    limit                       release 1.3, ECO database     release 1.4, new layout
                                                                                                  (run of f98fe88)
======================================  ==========================  ============================  ================================
setup, slow, sign-off                   at least 0                  +0.033 ns                     +0.098 ns
hold, fast, sign-off                    at least 0                  +0.041 ns                     +0.042 ns
slew, capacitance, fanout, clock slew   the kit's limits, 150 ps    met (clock slew at most       met (clock slew at most 97 ps)
                                                                    116 ps)
DRC (main rules), LVS                   clean                       passed                        passed, one notch patched in the
                                                                                                  GDS
power on the workload, sign-off         goal 46 mW                  43.30 mW                      43.17 mW
static IR drop                          at most 3% a rail           0.11%                         0.10%
skew over both trees, own clock report  within 0.43 ns              0.330 ns slow, 0.158 ns fast  0.338 ns slow, 0.183 ns fast
SRAM clock lead, own clock report       0.5 to 1.05 ns slow         0.68 to 1.01 ns               0.76 to 0.95 ns
pins, port registers, slices            as planned, 100 um, 2 um    passed, 72.9 um               passed, 72.7 um
scan                                    8 chains, 0 to 6 within     1,141 to 1,142, and 609       1,141 to 1,142, and 609
                                        one flop
placed cells                            planned 66,500              62,777                        62,504
``prev_`` wait once free, bench         16 cycles at 13 lanes       67,860 cycles                 7 cycles
``bench_block_cycles``, 384-row frame   4,500, 1,728,000            4,422, 1,722,344              4,422, 1,722,344
======================================  ==========================  ============================  ================================

Changes in release 1.4
~~~~~~~~~~~~~~~~~~~~~~

- RTL. Revision 1 lives in ``rtl/``, and the output sequencer frees persisted rows by the slot rule
  (``row_launched`` from the warp queue). The cur and ref releases were checked and needed no change.
- Bench. A free ``prev_`` beat must be taken within 16 cycles in every session, and three sessions
  were added: prevslot, oneengine and prevreuse (``doc/test_plan.rst``).
- Flow. The ECO seeks clock taps within 800 um instead of 400 um, and a patch stage fills the notches
  of ``flow/drc_patches.csv`` on the final GDS. The motion and spare ECOs left the build and CI, and
  ``make signoff`` signs off one configuration.
- Hand-off. The SDC files leave out the pre-tree latency, and ``scripts/read_views.sh`` compares the
  netlist's timing with sign-off's report endpoint by endpoint.
- Documents. The interface and integration notes state the reset pulse of three cycles, what each
  reset does to STATUS, FRAME_COUNT and MOTION, the ignored FRAME_ROWS bits, when STATUS bits set and
  clear, the CSR response edges, the discarded beats after ``rst_n``, the ``prev_`` readiness bound by
  lane count, the one-engine DMA's lead and the output's beat spacing after a stall.

Open at release 1.4
~~~~~~~~~~~~~~~~~~~

The list is the README's (*Closed and open*).

Release 1.3
-----------

Release 1.3 is commit a102ce1 and brings revision 1 by ECO. Release 1.2 (d9a4520) is frozen. Its RTL
and flow scripts stay as they are, ``make`` rebuilds its database, and changes come as ECOs. The first
is revision 1, which adds the read-only ``MOTION`` register (per-frame sums of \|dx\| and \|dy\| of
the block vectors) at 0x14 and sets ``REVISION`` to 1 in ``CONFIG`` bits 15:8 (``doc/interface.rst``,
specification *Frame motion*). ``eco/motion.patch`` holds the RTL, model and bench changes, which
``make motion-src`` applies to a copy in ``build/motion_src``. ``eco/motion.tcl`` adds the changed
logic to release 1.2's final database as the flow variant ``motion``, and ``signoff/spf_motion.toml``
signs it off with the same locked limits, a ``[frozen]`` table against release 1.2's database and the
change's own targets (``runs/motion_eco.rst``).

The release run of commit 0acc531, one ``make signoff NUM_CORES=8 SIGNOFF_J=8 SIGNOFF_ARGS=--record``
without a stop from an empty build folder in a clean clone (08:43 to 11:16, 153 minutes), built
release 1.2's database, the ECO and both configurations, and read **SIGNOFF PASS** at ``spf`` (29
passed) and at ``spf_motion`` (30 passed), with OWN CHECKS PASS on both databases. Commit a102ce1 adds
its ``runs/signoff.csv`` and records only. ``make signoff NUM_CORES=8 SIGNOFF_J=8`` at a102ce1 in the
same build folder kept every stage by its stamps and read ``SIGNOFF PASS spf: 30 passed`` and
``SIGNOFF PASS spf_motion: 31 passed``, the record check included, with OWN CHECKS PASS on both.
``signoff run signoff/spf.toml --release`` and ``signoff run signoff/spf_motion.toml --release``, each
with its own output folder, read SIGNOFF PASS (30 and 31 passed). ``make handoff VARIANT=motion``, the
one target, built the motion database's views and read each back, and ``make lef-compare`` found its
LEF equal to release 1.2's from the same build (``runs/signoff.rst``).

============================================  ==========================  ============================  ================================
item                                          limit                       release 1.2                   release 1.3, ECO database
                                                                                                        (release run of 0acc531)
============================================  ==========================  ============================  ================================
setup, slow, sign-off                         at least 0                  +0.159 ns                     +0.033 ns
hold, fast, sign-off                          at least 0                  +0.042 ns                     +0.041 ns
slew, capacitance, fanout, clock slew         the kit's limits, 150 ps    met                           met (clock slew at most 116 ps)
power on the workload, sign-off               goal 46 mW                  43.03 mW                      43.30 mW
skew over both trees, own clock report        within 0.43 ns              0.303 ns slow, 0.160 ns fast  0.330 ns slow, 0.158 ns fast
SRAM clock lead, own clock report             0.5 to 1.05 ns slow         0.67 to 0.99 ns               0.68 to 1.01 ns
cells moved, added, removed                   0, at most 1,724, reported                                0, 1,054, 0
nets routed again                             at most 2,500                                             1,930
pins, port registers, slices                  as planned, 100 um, 2 um    passed, 72.9 um               passed, 72.9 um
scan                                          8 chains, 0 to 6 within     1,120 to 1,121, and 609       1,141 to 1,142, and 609
                                              one flop
equivalence with the patched RTL's synthesis  proved                                                    passed
coverage, mutants of the patched RTL          90%, 26 of 30 and 14 of 20                                100% lines, 99.29% branches;
                                                                                                        28 of 30, 20 of 20
``bench_block_cycles``, 384-row frame         4,500, 1,728,000            4,422, 1,722,344              4,422, 1,722,344
============================================  ==========================  ============================  ================================

``make trace-compare`` runs every base bench test on release 1.2's RTL and on the patched RTL and finds
every output port equal in every cycle, apart from ``csr_rdata`` bits 15:8 while they hold a ``CONFIG``
read (7 reads in two tests). The layout picture of the change, its new cells framed in red, is
``runs/motion_eco.png``.

Changes in release 1.3
~~~~~~~~~~~~~~~~~~~~~~

- Bench. The prevlag case runs three 80-row frames, so the output waits for persisted rows past
  global row 64, and that kills the ``prev_rows_needed_q`` bit 6 survivor. The ``first_q`` survivor is
  shown equivalent on every input that the specification allows (``doc/test_plan.rst``, Mutant
  survivors).
- Revision 1 as an ECO (above). It comes with the patch, its bench checks of ``MOTION`` and
  ``REVISION`` in every run (``doc/test_plan.rst``, Revision 1 bench), the review of the change
  (``doc/design_review.rst``, M1 to M4), the changed logic restated on release 1.2's registers in
  ``eco/motion_delta.sv`` and synthesized by the flow's own script, and the ECO on the routed database
  with an extracted round after its reroute (``runs/motion_eco.rst``). CI applies the patch and runs
  the patched bench (``make motion-bench``).
- ``make trace-compare`` now holds the patched RTL to release 1.2's, with the one named exception.
- Records of release 1.3. ``make view-compare`` sets the motion database's hand-off views against
  release 1.2's (SDC reference pins and timing arcs in ``doc/integration.rst``), and ``make
  motion-wire`` counts the ECO's wire by kind of net (``runs/motion_eco.rst``).

Open at release 1.3
~~~~~~~~~~~~~~~~~~~

- The kit's extra DRC rules are not run (``[decks] extra_rules = false``), and density is not checked.
  They had not finished after 2.5 hours on this die.
- The ``rtl`` check rests 32 of about 27,600 compare points on random cycles, not on proof.
- The bench weaknesses in ``doc/test_plan.rst``: 13 lanes and frames of at most 80 rows in the bench
  runs, one stall seed, timing-only mutant survivors (``runs/mutants.rst``), the ``ref_`` readiness
  check seeing only a lower bound on tracking progress, and table writes judged only with
  ``out_tready`` high.
- The 384-row frame runs at 4,486 cycles a block, 14 under the limit, and ``ref_tready`` stays low at
  most 70,832 cycles against its 72,000-cycle bound.
- IR drop is static and fed over all 317 TopMetal1 pin shapes. The chip's own drop adds to it.
- The LEF's antenna figures are whole-net totals on the pin layer, without a breakdown by layer.
- The mutant draws leave two survivors that are equivalent on every allowed input, the ``cur_``
  input's ``first_q`` and bit 4 of a vector's \|dx\| in ``u_motion`` (``signoff/pending``,
  ``doc/test_plan.rst``). Some terms of the gate enables are redundant in reachable states, so mutants
  there would survive too.
- The blend's gated branch keeps the tree builder's leaves, since its registers spread over 3 mm. One
  of its leaves sat at 149.7 ps of clock slew in release 1.2, and the motion ECO splits it when its
  reroute pushes it over.
- Nine clock gates see more than 0.15 ns of slew at their clock pins in release 1.2, up to 0.205 ns
  on the lanes' gates 0.5 to 1 mm from their tap (``make gate-wires``, ``runs/motion_eco.rst``). Gate
  clock pins are not held to the register limit, and the base flow stays frozen.
- Release 1.2's ECO aligns the gated branches once, on the routed tree before its repair and reroute.
  Its probe after the reroute logs the spread but moves nothing, and its second capacitance round has
  had no driver to mend in any run, so that path has not run yet.
- The motion ECO's setup margin is thin (+0.033 ns in the release 1.3 run), on a queue entry of the
  new logic. Two single-strength gates of the last-vector compare drive about 70 fF of wire each and
  take 2.4 ns of the path. The ECO's repair left them, since the path met (``runs/motion_eco.rst``).
- The motion ECO opens each scan chain where that lengthens it least, which is where release 1.2's
  chains already made long hops. Chain 4 opened on ``out_tvalid``'s register output, which grew from
  998 to 1,270 um with four antenna diodes, and ``out_tvalid`` and ``out_tdata[22]`` now reach their
  pins up to 0.165 ns later at the slow corner. ``csr_araddr``'s setup arcs grew by up to 0.886 ns,
  since the address now decodes ``MOTION``. Every arc stays inside its port budget, and the chip must
  take the new timing models (``doc/integration.rst``, Revision 1).
- The motion ECO's new nets carry 201 mm of wire, and sign-off's wire length rose 5.4% for 1.8% more
  cells, because the changed logic gathers its inputs along the 4 mm band (``make motion-wire``).

Release 1.2
-----------

Release 1.2 is commit d9a4520. ``make signoff NUM_CORES=8 SIGNOFF_J=8 SIGNOFF_ARGS=--record``, run
once without a stop from an empty build folder in a clean clone of commit a69c690, read **SIGNOFF
PASS** at ``spf`` (29 checks passed) and OWN CHECKS PASS. Commit d9a4520 adds its ``runs/signoff.csv``
and records only. ``make signoff`` at d9a4520 in the same build folder kept every stage up to the ECO
by its stamps and read ``SIGNOFF PASS spf: 30 passed``, the record check included, and OWN CHECKS
PASS. ``signoff run signoff/spf.toml --release`` on the same database reads SIGNOFF PASS (30 checks
passed), and ``make handoff``, the one target, built every view and read each back
(``runs/signoff.rst``). Releases 1.1 (f08b968) and 1.0 (e3e4a8b) stay buildable at their commits.

Release 1.2 adds clock gates to the rarely loading register groups and changes no behaviour. ``make
trace-compare`` finds every output port equal in every cycle of every bench test against release
1.1's RTL, with the testbench locked. Sign-off's power on the workload fell from 65.5 mW to 43.0 mW,
34% below release 1.1, against the 52 mW asked for and the 46 mW goal in ``signoff/spf.toml``
(``runs/power_recovery.rst``). Of four earlier release runs three failed (clock slew, then capacitance
and the own clock report's skew and ref2 lead) and one was stopped, and the record says what each
taught.

======================================  ==========================  ==============================  ==============================
item                                    limit                       release 1.1 (f08b968)           release 1.2 (d9a4520, built at
                                                                                                    a69c690)
======================================  ==========================  ==============================  ==============================
power on the workload, sign-off         goal 46 mW                  65.5 mW                         43.0 mW
clock cells, sign-off table             reported                    18.66 mW                        12.00 mW
registers, sign-off table               reported                    38.93 mW                        23.06 mW
setup, slow, sign-off                   at least 0                  +0.078 ns                       +0.159 ns
hold, fast, sign-off                    at least 0                  +0.032 ns                       +0.042 ns
slew, capacitance, fanout, sign-off     the kit's limits            met                             met (19 of 19 items)
skew over both trees, own clock report  within 0.43 ns              0.309 ns slow, 0.179 ns fast    0.303 ns slow, 0.160 ns fast
SRAM clock lead, own clock report       0.5 to 1.05 ns slow,        0.56 to 0.89 ns slow, 0.21 to   0.67 to 0.99 ns slow, 0.23 to
                                        0.2 ns fast                 0.40 ns fast                    0.45 ns fast
placed cells                            planned 66,500              66,079                          61,689
pins, port registers, slices, scan      as planned                  all passed                      all passed (port registers at
                                                                                                    most 72.9 um)
``bench_block_cycles``, 384-row frame   4,500, 1,728,000            4,422, 1,722,344                4,422, 1,722,344
======================================  ==========================  ==============================  ==============================

Targets of the release 1.2 database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 keeps release 1.2's database as its base, and the motion ECO's database is in the release
1.3 table. Figures marked "sign-off" come from ``signoff run signoff/spf.toml`` in the release 1.2
build (``make signoff`` of commit a69c690 on an empty build folder, recorded in ``runs/signoff.csv``
and ``runs/signoff.rst``). Timing is at slow_1p08V_125C for setup and fast_1p32V_m40C for hold, with
extracted parasitics and 5% OCV. Own-check figures come from the own checks of the same build.

=========================================================  ======================  ========================================  ================================  =======
target                                                     limit                   measured                                  run                               commit
=========================================================  ======================  ========================================  ================================  =======
setup, func and shift, every corner                        at least 0              sign-off: +0.159 ns (func, slow)          release 1.2 build                 a69c690
hold, func and shift, every corner                         at least 0              sign-off: +0.042 ns (shift, fast)         release 1.2 build                 a69c690
slew, capacitance, fanout                                  the kit's limits        sign-off: every limit met (19 of 19       release 1.2 build                 a69c690
                                                                                   items)
flow against sign-off, setup at global route               within 0.12 ns, safe    0.115 ns worse than extraction on         ``runs/correlation.rst``          ea84951
                                                           side                    average
router violations, opens, shorts, DRC (main rules), LVS    none, clean             sign-off: routing, drc and lvs passed     release 1.2 build                 a69c690
                                                                                   (extra DRC rules not run)
static IR drop, fed at the TopMetal1 pins                  at most 3% a rail       sign-off: 0.11% (1.27 mV) on VDD, 0.10%   release 1.2 build,                d9a4520
                                                                                   (1.17 mV) on VSS (0.09% and 0.10% in      ``make signoff`` at d9a4520
                                                                                   release 1.1)
power on the workload (``test=workload``, typical corner)  goal at most 46 mW      sign-off: 43.03 mW (65.5 mW in release    release 1.2 build                 a69c690
                                                                                   1.1, 85.3 mW in release 1.0)
clk and axil_clk skew over both trees                      within 0.43 ns          0.303 ns (slow), 0.160 ns (fast); means   ``scripts/clock_report.tcl``,     a69c690
                                                                                   0.077 ns apart (slow), axil_clk 0.012 ns  release 1.2 build
                                                                                   early (fast)
SRAM clock pins ahead of their drivers                     0.5 to 1.05 ns (slow),  0.67 to 0.99 ns (slow), 0.23 to 0.45 ns   ``scripts/clock_report.tcl``,     a69c690
                                                           at least 0.2 ns (fast)  (fast)                                    release 1.2 build
signal pins and port registers                             as planned, within      264 of 264 pins exactly as planned;       ``scripts/check_floorplan.tcl``,  a69c690
                                                           100 um                  180 of 180 registers, at most 72.9 um     release 1.2 build
sliced registers                                           within 2 um of their    1,888 of 1,888                            ``scripts/check_floorplan.tcl``,  a69c690
                                                           sites                                                             release 1.2 build
scan shift through all 8 chains                            every bit               8 of 8 chains (1,120 to 1,121 flops, and  ``scripts/scan_shift.sh``,        a69c690
                                                                                   609)                                      release 1.2 build
cycles a block (``bench_block_cycles``, workload)          at most 4,500           4,422                                     sign-off bench, release 1.2       a69c690
                                                                                                                             build
384-row frame period                                       at most 1,728,000       1,722,344 (4,486 cycles a block)          ``scripts/frame384.sh``, release  a69c690
                                                           cycles                                                            1.2 build
frames/s at 384 rows                                       at least 60             67.7 from the workload figure; 66.8 from  sign-off goals,                   a69c690
                                                                                   the 384-row frame                         ``scripts/frame384.sh``, release
                                                                                                                             1.2 build
placed cells                                               planned size 66,500     61,689, 0.93 times the planned size,      ``scripts/layout_report.tcl``,    a69c690
                                                           (the requirements'      1.87 times the estimate                   release 1.2 build
                                                           estimate was 33,000)
die outline                                                4:1, frozen             3,976.8 x 994.14 um (3,953,496 um2), as   sign-off goals,                   a69c690
                                                                                   frozen                                    ``scripts/check_floorplan.tcl``,
                                                                                                                             release 1.2 build
utilization                                                reported                55.5% (cells and SRAMs over the core)     ``scripts/check_floorplan.tcl``,  a69c690
                                                                                                                             release 1.2 build
warp-blend latency                                         at most 12 cycles       12 (assertions in every bench run)        bench, all runs                   a69c690
coverage                                                   90% lines and branches  100% lines, 99.26% branches               sign-off coverage, release 1.2    d9a4520
                                                                                                                             build, ``make signoff`` at
                                                                                                                             d9a4520
mutants                                                    the sign-off's bars     28 of 30 and 20 of 20 control (two        sign-off mutants, release 1.2     d9a4520
                                                                                   survivors in ``signoff/pending``);        build, ``make signoff`` at
                                                                                   release 1.1's draws in                    d9a4520
                                                                                   ``runs/mutants.rst``
=========================================================  ======================  ========================================  ================================  =======

The power figure is the sign-off's, at typ_1p20V_25C, with the activity of the sustained workload run
``test=workload`` (``runs/workload.rst``), which also gives the throughput figure.

Changes in release 1.2
~~~~~~~~~~~~~~~~~~~~~~

- Clock gating. 40 new clock gates (``spf_clock_gate``, test enable on ``scan_en``) put the rarely
  loading groups behind gated branches: stream inputs, frame queue and status, CSR, table and read
  data on ``axil_clk``, normalizer input slots, normalizer, vector store, warp field and queue, stream
  output and output sequencer. Each enable is the OR of its registers' load conditions, reset
  included. The derivation by group is in the specification's Power section, and the review of the
  plan in ``doc/design_review.rst`` (G1 to G9). Power on the workload fell from 65.5 mW to 43.0 mW
  (``runs/power_recovery.rst``).
- Behaviour is unchanged. ``make trace-compare`` runs every bench test on the RTL of f08b968 and on
  the new RTL and finds every output port equal in every cycle. The testbench and its cases are locked
  and unchanged.
- Clock tree. The registers of every gated branch up to 2 mm across are clustered into full leaves
  after the tree is built, and gate taps move toward the root, together with their leaf's other late
  gates or sideways to a node of the right latency, until their registers meet the mean.
- ECO. On the routed database, with sign-off's extraction, every gated branch whose registers lie
  more than 0.14 ns from the mean of ``clk`` gets a tap of the right latency
  (``flow/clock_align.tcl``), within every SRAM lead bound. Clock repeaters go only on register clock
  wires, no longer in front of clock gates. After its reroute the ECO writes the database and extracts
  it in a session of its own (``flow/eco_probe.tcl``), logs the clock spread and mends any driver
  within 5% of the capacitance limit, routing only the changed nets. Extraction in the ECO's own
  session had rewritten the routed wires (``runs/power_recovery.rst``).
- Records. ``runs/signoff.rst`` gives each release's worst setup and hold paths from its own run, and
  ``doc/integration.rst`` gives release 1.1's power, IR drop and antenna groups in place of release
  1.0's.

Release 1.1
-----------

Release 1.1 is commit f08b968. ``make signoff NUM_CORES=8 SIGNOFF_J=8 SIGNOFF_ARGS=--record``, run
once without a stop from an empty build folder in a clean clone of commit 80d47c1, read **SIGNOFF
PASS** at ``spf`` (29 checks passed) and OWN CHECKS PASS, the new pin check among them. Commit f08b968
adds its ``runs/signoff.csv`` and records only. ``make signoff`` at f08b968 in the same build folder
kept every stage up to the ECO by its stamps and read ``SIGNOFF PASS spf: 30 passed``, the record
check included, and OWN CHECKS PASS. ``signoff run signoff/spf.toml --release`` on the same database
reads SIGNOFF PASS (30 checks passed), and the hand-off views build and read back
(``runs/signoff.rst``). Release 1.1 brings the pin plan, the designed clock tree, antenna data in the
LEF, shift models in the Liberty and two interface rules under test (below). Release 1.0 is commit
e3e4a8b and stays buildable there.

Changes in release 1.1
~~~~~~~~~~~~~~~~~~~~~~

- Pin plan. Every signal pin has a fixed position, layer and width from ``flow/pin_plan.csv``, which
  ``scripts/pin_plan.py`` derives from the floorplan (streams each in one span in bit order, the west
  edge grouped by channel, the clock pins kept 10 um from any other pin). The flow places the pins
  from it, the floorplan check compares every pin with it exactly, and the integration notes' pin
  table is generated from it (``runs/pin_plan.rst``).
- Clock tree. A trunk from the pin along the band, sg13g2_buf_8 branches and sg13g2_buf_4 leaves
  replace sg13g2_buf_16 everywhere, derived stage by stage in the specification's Clocking section
  (``runs/clock_tree_design.rst``).
- The LEF gives every signal pin its antenna gate and diffusion area, and the Liberty models cover
  ``shift`` at both corners as well as ``func``.
- The bench checks table writes onto entries in use in mid-frame, and the ``cur_`` and ``ref_``
  readiness rules that ``doc/interface.rst`` now states, in every run.
- The ECO judges drivers against the capacitance limit with 8% margin, since its full reroute moves
  extracted loads by a few percent.

Release 1.0
-----------

Release 1.0 is commit e3e4a8b. ``make signoff`` from an empty build folder at that commit, 8 threads,
reads **SIGNOFF PASS** at ``spf`` (29 checks passed) with every own check passing. Its database and
figures are those of commit 4228c89, since e3e4a8b changes only records and documents. At 4228c89
itself the same rebuild reads ``SIGNOFF FAIL spf: 28 passed; failed: record``, because its
``runs/signoff.csv`` still held the third route's figures (setup -0.186 ns, 1,112 excepted endpoints,
3.63 m of wire). A release is therefore the commit whose own ``make signoff`` passes with its
``runs/signoff.csv``. The release-bar run ``signoff run signoff/spf.toml --release`` on the same
database reads SIGNOFF PASS (30 checks passed), and ``make handoff`` builds the views and reads each
back (``runs/signoff.rst``).
