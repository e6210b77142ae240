Sign-off of the release build
=============================

Release 1.5
-----------

``make signoff NUM_CORES=8 SIGNOFF_J=8 SIGNOFF_ARGS=--record`` ran in a clean clone of 48cc128 with an
empty build folder from 08:20, beside other runs. The flow reached the patched GDS at 09:30 (no patch
in the list), and sign-off read at 10:00::

   PASS  antenna      1 of 1 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS spf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks followed and ended at 10:23 (123 minutes in all)::

   scan_shift: PASS, verilator with flops starting at 0, at 1 and at random, in 58 s
   CLOCK REPORT PASSED
   LAYOUT REPORT PASSED
   ANTENNA STRICT PASS (no item above the cumulative ratio of 220, 0 notes, klayout 1074 s)
   OWN CHECKS PASS

Commit 05ea446 adds that run's ``runs/signoff.csv`` and changes only records, documents and
``.ci/run``. The checkout was moved to it, and the release-bar run ``signoff run signoff/spf.toml
--release -D flow=flow -j 5 --out build/signoff/release_spf`` on the same database (10:02 to 10:45,
beside CI and the own checks) read::

   PASS  record       17 of 17 items passed
   SIGNOFF PASS spf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The final netlist, DEF and database equal those of the working build of 4405b97, byte for byte. The
GDS files differ as files and were not compared shape by shape. On that working build ``make signoff``
read ``SIGNOFF FAIL`` on the record check alone (``excepted_endpoints: 1292, recorded as 1306``,
release 1.4's figure), and then::

   ANTENNA STRICT PASS (no item above the cumulative ratio of 220, 0 notes, klayout 1090 s)
   frame384: PASS, worst frame period 1722344 cycles of 1728000, output bit-exact
   OWN CHECKS PASS

The worst setup path runs inside the warp queue, from a read tag to a pixel address register, and the
worst hold path from the normalizer to the block sums::

   func slow_1p08V_125C setup
   Startpoint: u_outp.u_warp.u_queue.request_tag_q[1][1]_reg
   Endpoint: u_outp.u_warp.u_queue.ax_q[5][0]_reg
                                -0.2600   10.2891   clock uncertainty
                                 0.0192   10.3083   clock reconvergence pessimism
                                -0.3402    9.9681   library setup time
                                           9.9681   data required time
                                          -9.7689   data arrival time
                                           0.1991   slack (MET)

   func and shift fast_1p32V_m40C hold
   Startpoint: u_corr.u_norm.operand_m_q[16]_reg
   Endpoint: u_corr.u_block_sums.s_c_q[8]_reg
                                 0.0500    1.0206   clock uncertainty
                                -0.0076    1.0130   clock reconvergence pessimism
                                -0.0960    0.9170   library hold time
                                           0.9170   data required time
                                          -0.9670   data arrival time
                                           0.0499   slack (MET)

Release 1.4
-----------

``make signoff NUM_CORES=8 SIGNOFF_J=8 SIGNOFF_ARGS=--record`` ran in a clean clone of 1e85b92 with an
empty build folder, from 06:41 to 08:14 (92 minutes on 8 threads), and read::

   FAIL  drc          3 of 4 items passed, 911 s
           fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1682.40, 464.27) in spf
   SIGNOFF FAIL spf (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record
   OWN CHECKS PASS

Commit f98fe88 adds the GDS patch stage for that notch and changes no input of an earlier stage. The
checkout was moved to it and ``make signoff NUM_CORES=8 SIGNOFF_J=8 SIGNOFF_ARGS=--record`` run again in
the same build folder (08:44 to 09:18). The stamps kept every stage through the ECO, the patch stage
ran, and it read::

   PASS  drc          3 of 3 items passed, 861 s
   SIGNOFF PASS spf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OWN CHECKS PASS

Commit 1bda3cf adds that run's ``runs/signoff.csv`` and nothing else. ``make signoff NUM_CORES=8
SIGNOFF_J=8`` at 1bda3cf in the same folder (09:18 to 10:09, beside two other runs) kept every stage
and read::

   SIGNOFF PASS spf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OWN CHECKS PASS

The release-bar run ``signoff run signoff/spf.toml --release -D flow=flow -j 4 --out
build/signoff/release_spf`` on the same database read ``SIGNOFF PASS spf: 30 passed; not applicable:
frozen, rebuilt, levels, faults``. In the same folder ``make handoff NUM_CORES=4``, the one target, built every view and read each back
against that sign-off run (``READ VIEWS PASSED``, every endpoint within 1.1 ps of sign-off's, 6.7
minutes). A second clean clone of f98fe88, built by ``make signoff NUM_CORES=8 SIGNOFF_J=8
SIGNOFF_ARGS=--record`` from an empty build folder beside these runs (08:44 to 10:57), wrote the same
final netlist and DEF, byte for byte, and read::

   SIGNOFF PASS spf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OWN CHECKS PASS


The worst setup path runs from the warp queue's read tag to the prev0 SRAM's address register, and the
worst hold path lies inside the warp field::

   func slow_1p08V_125C setup
   Startpoint: u_outp.u_warp.u_queue.request_tag_q[0][6]_reg
   Endpoint: u_bufs.u_prev0_port.addr_q[8]_reg
                                -0.2600   10.4322   clock uncertainty
                                 0.1392   10.5714   clock reconvergence pessimism
                                -0.4641   10.1073   library setup time
                                          10.1073   data required time
                                         -10.0095   data arrival time
                                           0.0978   slack (MET)

   func and shift fast_1p32V_m40C hold
   Startpoint: u_outp.u_warp.u_field.x_q[3][1]_reg
   Endpoint: u_outp.u_warp.u_field.q_dy_q[2]_reg
                                 0.0500    1.0275   clock uncertainty
                                -0.0076    1.0200   clock reconvergence pessimism
                                -0.0917    0.9282   library hold time
                                           0.9282   data required time
                                          -0.9700   data arrival time
                                           0.0418   slack (MET)

Release 1.3
-----------

``make signoff NUM_CORES=8 SIGNOFF_J=8 SIGNOFF_ARGS=--record`` ran once, without a stop, in a clean
clone of commit 0acc531 with an empty build folder, from 08:43 to 11:16 (153 minutes on 8 threads). It
built release 1.2's database from its frozen RTL and scripts, its ECO, and the motion ECO on that
database beside release 1.2's sign-off run, then signed off both, and read::

   SIGNOFF PASS spf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OWN CHECKS PASS (eco)
   SIGNOFF PASS spf_motion: 30 passed; not applicable: rebuilt, levels, faults, record
   OWN CHECKS PASS (motion)

``runs/signoff.csv`` from this run is committed in a102ce1, which changes nothing else that a stage
reads. The checkout was then moved to a102ce1 and ``make signoff NUM_CORES=8 SIGNOFF_J=8`` run again
in the same folder (14:54 to 16:04). The stamps kept every stage, the two ECOs included, and it read::

   SIGNOFF PASS spf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OWN CHECKS PASS (eco)
   SIGNOFF PASS spf_motion: 31 passed; not applicable: rebuilt, levels, faults
   OWN CHECKS PASS (motion)

The record check passed at both configurations (17 of 17 figures within 2% of ``runs/signoff.csv``).
The release-bar runs ``signoff run signoff/spf.toml --release -D flow=flow -j 6 --out
build/signoff/release_spf`` and ``signoff run signoff/spf_motion.toml --release -D flow=flow -j 6
--out build/signoff/release_spf_motion`` on the same databases read::

   SIGNOFF PASS spf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS spf_motion: 31 passed; not applicable: rebuilt, levels, faults

In the same build folder ``make handoff VARIANT=motion NUM_CORES=2``, the one target, built every view
of the motion database and read each back (``READ VIEWS PASSED``, 6.3 minutes in all). ``make handoff
NUM_CORES=2`` then did the same for release 1.2's database, and ``make lef-compare`` read ``LEF
COMPARE PASS: the motion ECO's LEF equals release 1.2's``. The two release-bar runs took 34 and 36
minutes on 6 threads each, side by side.

Release 1.2's database and paths are those of its own release (below): the worst setup path, +0.159
ns, and the worst hold path, +0.042 ns, are the same paths with the same slack. On the motion
database the worst setup path is new logic, the last-vector compare into a queue entry
(``runs/motion_eco.rst``, Wire of the change), and the worst hold path is release 1.2's::

   func slow_1p08V_125C setup
   Startpoint: u_corr.block_row_q[0]_reg
   Endpoint: u_motion.entry_q[3][15]_reg
                                -0.2600   10.5044   clock uncertainty
                                 0.0190   10.5234   clock reconvergence pessimism
                                -0.5149   10.0085   library setup time
                                          10.0085   data required time
                                          -9.9753   data arrival time
                                           0.0332   slack (MET)

   func and shift fast_1p32V_m40C hold
   Startpoint: u_bufs.u_cur1_port.wdata_q[59]_reg
   Endpoint: u_bufs.u_cur1_ram.u_macro
                                 0.0500    0.6895   clock uncertainty
                                -0.0075    0.6820   clock reconvergence pessimism
                                 0.3266    1.0086   library hold time
                                           1.0086   data required time
                                          -1.0500   data arrival time
                                           0.0414   slack (MET)

Release 1.2
-----------

``make signoff NUM_CORES=8 SIGNOFF_J=8 SIGNOFF_ARGS=--record`` ran once, without a stop, in a clean
clone of commit a69c690 with an empty build folder. It took from 01:56 to 03:45 on 8 threads, beside
other runs: synthesis to GDS 48 minutes, the ECO 31, then the sign-off run and the own checks. It
read::

   SIGNOFF PASS spf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_block_cycles=4422 synth_cells=1.0776e+05 cell_area_um2=1.0399e+06
     wire_length_um=3.5819e+06 power_mw=43.028 setup_slack_ns=0.15935 hold_slack_ns=0.041582
     timed_endpoints=35133 exceptions=11 excepted_endpoints=1156 frames_per_second_384_rows=67.725
   PASS 264 signal pins exactly as planned
   PASS 180 port registers within 100 um of their pins, at most 72.9 um
   PASS 8 scan chains of {1120 1120 1120 1121 1120 1120 1121 609} flops hold every scan flop
   PASS clk and axil_clk skew 0.303 ns over both trees, means 0.077 ns apart, within 0.43 ns
   scan_shift: PASS, verilator with flops starting at 0, at 1 and at random, in 61 s
   frame384: PASS, worst frame period 1722344 cycles of 1728000, output bit-exact
   OWN CHECKS PASS

Every check of the run passed: lock, design, size, structure, crossings, equiv, bench, placement,
antenna, grid, parasitics, electrical (19 of 19), slack (30 of 30), corners, macros, coverage,
routing, constrained, clocks, exceptions, sdc, lvs, rtl, drc, power, gatesim, ir, mutants and goals
(5 of 5, power 43.03 mW against the 46 mW goal). ``runs/signoff.csv`` from this run is committed in
d9a4520, which changes nothing else that a stage reads.

The checkout was then moved to d9a4520 and ``make signoff NUM_CORES=8 SIGNOFF_J=6`` run again in
the same folder. The stamps kept every stage up to the ECO, and it read::

   SIGNOFF PASS spf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OWN CHECKS PASS

The release-bar run ``signoff run signoff/spf.toml --release -D flow=flow -j 6`` on the same database
ran beside it with its own output folder and read::

   SIGNOFF PASS spf: 30 passed; not applicable: frozen, rebuilt, levels, faults

In the same build folder ``make handoff NUM_CORES=4``, the one target, built every view and read each
back (``READ VIEWS PASSED``, 38 s for the read-back). The IR drop, coverage and mutant figures in the
README come from the run at d9a4520, since every sign-off run empties its output folder.

The worst setup path is the output sequencer's column count into the warp field's change mark, and
the worst hold path is a shift-mode path from cur1's write data register into the SRAM at the fast
corner::

   func slow_1p08V_125C setup
   Startpoint: u_outp.u_seq.pixel_column[0]_reg
   Endpoint: u_outp.u_warp.u_field.change_q[1]_reg
                                -0.2600   10.3083   clock uncertainty
                                 0.0190   10.3272   clock reconvergence pessimism
                                -0.3683    9.9590   library setup time
                                           9.9590   data required time
                                          -9.7996   data arrival time
                                           0.1593   slack (MET)

   shift fast_1p32V_m40C hold
   Startpoint: u_bufs.u_cur1_port.wdata_q[59]_reg
   Endpoint: u_bufs.u_cur1_ram.u_macro
                                 0.0500    0.6842   clock uncertainty
                                -0.0075    0.6767   clock reconvergence pessimism
                                 0.3266    1.0033   library hold time
                                           1.0033   data required time
                                          -1.0449   data arrival time
                                           0.0416   slack (MET)

The warp queue's paths, the worst of releases 1.0 and of the second release 1.2 run, follow at
+0.195 ns (``dup_q[2]``) by the flow's view of the same extraction.

Release 1.1
-----------

``make signoff NUM_CORES=8 SIGNOFF_J=8 SIGNOFF_ARGS=--record`` ran once, without a stop, in a clean
clone of commit 80d47c1 with ``build/`` linked to an empty folder. It took from 12:34 to 14:40 on 8
threads, beside other runs: synthesis to GDS about 50 minutes, the ECO about 35, then the sign-off
run and the own checks. It read::

   SIGNOFF PASS spf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_block_cycles=4422 cell_area_um2=1.0652e+06 wire_length_um=3.6983e+06
     power_mw=65.482 setup_slack_ns=0.077628 hold_slack_ns=0.031617 timed_endpoints=35016
     exceptions=11 excepted_endpoints=1130
   PASS 264 signal pins exactly as planned
   PASS 180 port registers within 100 um of their pins, at most 69.9 um
   PASS clk and axil_clk skew 0.309 ns over both trees, means 0.035 ns apart, within 0.43 ns
   OWN CHECKS PASS

Every check of the run passed: lock, design, size, structure, equiv, bench, placement, crossings,
antenna, parasitics, electrical (19 of 19), slack (30 of 30), grid, corners, coverage, macros,
power, constrained, clocks, exceptions, sdc, lvs, routing, ir, gatesim, drc, mutants, rtl and
goals. ``runs/signoff.csv`` from this run is committed in f08b968, which changes nothing else that a
stage reads.

The checkout was then moved to f08b968 and ``make signoff NUM_CORES=8 SIGNOFF_J=6`` run again in
the same folder. The stamps kept every stage up to the ECO, and it read::

   SIGNOFF PASS spf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OWN CHECKS PASS

The release-bar run ``signoff run signoff/spf.toml --release -j 4`` on the same database ran beside it
with its own output folder and read::

   SIGNOFF PASS spf: 30 passed; not applicable: frozen, rebuilt, levels, faults

In the same build folder, after the run, ``make handoff-views read-views`` built every view and read
each back (``READ VIEWS PASSED``, 26 s for the read-back). These are the two steps of
``make handoff`` after its ECO stamp; ``make handoff`` itself was not called.

The worst paths of release 1.1 come from a second ``make signoff`` at f08b968 from an empty folder
(December 23, 8 threads), which rebuilt the same database with the same figures (setup +0.077628 ns,
hold +0.031617 ns, 65.482 mW, SIGNOFF PASS spf: 30 passed, OWN CHECKS PASS). The worst setup path is
in the current-frame input's ready logic, 38 cells from its FIFO count to its ready flop, and the
worst hold path ends at the blend's pixel register at the fast corner::

   func slow_1p08V_125C setup
   Startpoint: u_bufs.u_cur_in.count_q[0]_reg
   Endpoint: u_bufs.u_cur_in.ready_q_reg
                                -0.2600   10.1438   clock uncertainty
                                 0.1121   10.2559   clock reconvergence pessimism
                                -0.3480    9.9079   library setup time
                                           9.9079   data required time
                                          -9.8302   data arrival time
                                           0.0776   slack (MET)

   func fast_1p32V_m40C hold
   Startpoint: u_outp.u_out.skid_q[0][28]_reg
   Endpoint: u_outp.u_blend.pixel_q[0][0]_reg
                                           0.8896   data required time
                                          -0.9212   data arrival time
                                           0.0316   slack (MET)

The warp queue's paths from ``request_tag_q``, release 1.0's worst (below), follow with +0.122 ns
(to ``x_q[4][0]``) in the report's list of 15 worst endpoints.

In the same rebuild folder, ``make handoff NUM_CORES=4``, the one target, built every view and read
each back (``READ VIEWS PASSED``, 34 s for the read-back).

Release 1.0 rebuilt
-------------------

``make signoff`` was run again from an empty build folder, 8 threads, in a fresh clone. At commit
4228c89 it rebuilt the same database with the same figures (setup +0.10256 ns, hold +0.047575 ns,
85.262 mW, 66,040 cells, OWN CHECKS PASS), but read ``SIGNOFF FAIL spf: 28 passed; failed: record``,
because ``runs/signoff.csv`` at that commit still held the third route's figures::

   fail setup_slack_ns: 0.10256, recorded as -0.18626 (within 0.174)
   fail excepted_endpoints: 1128, recorded as 1112 (within 0.02)
   fail wire_length_um: 3.72e+06, recorded as 3.6255e+06 (within 7.25e+04)

At commit e3e4a8b, which changes only records and documents, it read ``SIGNOFF PASS spf: 29 passed``
and OWN CHECKS PASS, and ``make handoff`` in the same folder built every view and read each back
(``READ VIEWS PASSED``, 3 minutes). Release 1.0 is therefore commit e3e4a8b. The run below is the
build that produced the release 1.0 database and its records.

Release 1.0 build
-----------------

``make signoff NUM_CORES=8 SIGNOFF_J=8 SIGNOFF_ARGS=--record`` in a clean checkout, with ``build/``
linked to an empty folder. It started at commit cf9ae15, built the flow to GDS (50 minutes) and ran
the ECO. Two ECO rounds were then changed (``runs/fourth_route.rst``, rounds 4 and 5): the checkout
was moved to commit cd5c6b7 and then to 4228c89, which change only ``flow/eco.tcl`` and the records,
and ``make signoff`` was started again in the same build folder each time. The content stamps kept
every stage up to GDS, and each time only the ECO and what follows it ran again. The database, the
sign-off run below and the own checks all come from commit 4228c89. The ECO took 33 minutes and
the sign-off run 18, on 8 threads and 8 jobs. Its lines, as printed::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    7 of 7 items passed, 25 s
           note: constant outputs that are listed: 4
           note: unread inputs that are listed: 4
   PASS  placement    3 of 3 items passed, 62 s
   PASS  bench        16 of 16 items passed, 74 s
   PASS  crossings    3 of 3 items passed, 74 s
           note: declared related, and left to timing where the SDC times them together: clk, axil_clk
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  antenna      1 of 1 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 80 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  grid         7 of 7 items passed, 103 s
   PASS  parasitics   3 of 3 items passed, 186 s
   PASS  electrical   19 of 19 items passed, 187 s
           note: antenna diodes count as capacitance, and not as fanout
   PASS  slack        30 of 30 items passed, 191 s
   PASS  corners      12 of 12 items passed, 197 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  coverage     3 of 3 items passed, 198 s
   PASS  macros       7 of 7 items passed, 283 s
   PASS  constrained  19 of 19 items passed, 369 s
           note: timed by set_max_delay alone, with no port budget: axil_rst_n, rst_n
   PASS  clocks       16 of 16 items passed, 369 s
   PASS  exceptions   3 of 3 items passed, 369 s
   PASS  sdc          21 of 21 items passed, 370 s
   PASS  power        4 of 4 items passed, 521 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 668 s
           note: static, with ideal supplies: VSS over its 161 pin shapes on TopMetal1; VDD over its 156 pin shapes on TopMetal1
   PASS  routing      6 of 6 items passed, 742 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  lvs          10 of 10 items passed, 751 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  rtl          7 of 7 items passed, 938 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 32 of 27579 compare points rest on 20000 random cycles (u_outp.u_warp.u_queue.data_q[6][0], u_outp.u_warp.u_queue.data_q[6][10], u_outp.u_warp.u_queue.data_q[6][11] and 29 more)
   PASS  gatesim      24 of 24 items passed, 1036 s
   PASS  drc          3 of 3 items passed, 1043 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 1064 s
           note: all: set aside by rule, without proof, and redrawn: 14. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 3 (all): rtl/spf_stream_in.sv:117: the value after 'end else if (open) begin' stuck at 0, in the logic of u_bufs.u_cur_in.g_descriptor.first_q
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_block_cycles=4422 synth_cells=1.148e+05 die_area_um2=3.9535e+06 core_area_um2=3.7692e+06 cell_area_um2=1.1106e+06 wire_length_um=3.72e+06 power_mw=85.262 period_ns=8.695 setup_slack_ns=0.10256 hold_slack_ns=0.047575 timed_endpoints=35015 exceptions=11 excepted_endpoints=1128 max_delays_ns=33.05 frames_per_second_384_rows=67.725
   SIGNOFF PASS spf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures were written to ``runs/signoff.csv`` by ``--record``. The own checks that ``make signoff``
runs after it all passed on the same database: floorplan, port register, scan and slice check (180
port registers within 100 um of their pins, at most 91.5 um, and 1,888 sliced flops on their sites),
the shift of all 8 chains (8,440 flops, flops starting at 0, 1 and random), the clock report at
both corners, the layout report (66,040 cells, 0.99 times the planned size), the four-state run and
the 384-row frame.

The kit's extra DRC rules were not run (``[decks] extra_rules = false``), and density was not
checked, as the notes say.

Release bars
------------

``signoff run signoff/spf.toml --release -D flow=flow --out build/signoff/release -j 8`` on the same
database, in the same checkout, after the run above (17 minutes). It ended::

   SIGNOFF PASS spf: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the record check compared against the figures that the run above wrote, and the note that the
kit's extra DRC rules were not run in a release of over 10,000 cells.

Worst setup path of release 1.0 (func, slow_1p08V_125C)
-------------------------------------------------------

::

   Startpoint: u_outp.u_warp.u_queue.request_tag_q[0][2]_reg
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_outp.u_warp.u_queue.row_start_q[1]_reg
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   19.8697    0.0772    0.0502    0.0502 ^ clk (in)
        4  386.5188    0.0730    0.1550    0.2052 ^ clk_port_buffer7826/X (sg13g2_buf_16)
        3   26.8790    0.0550    0.5196    0.7248 ^ clkbuf_regs_0_clk/X (sg13g2_buf_16)
        2  128.7192    0.0701    0.1427    0.8675 ^ clkbuf_0_clk_regs/X (sg13g2_buf_16)
        1   79.6004    0.0493    0.1582    1.0257 ^ clkbuf_1_0_0_clk_regs/X (sg13g2_buf_16)
        4  133.5682    0.0718    0.1719    1.1976 ^ clkbuf_1_0_1_clk_regs/X (sg13g2_buf_16)
        2  111.0707    0.0618    0.1570    1.3546 ^ clkbuf_3_2_0_clk_regs/X (sg13g2_buf_16)
        8  250.8480    0.1189    0.2095    1.5641 ^ clkbuf_4_4_0_clk_regs/X (sg13g2_buf_16)
        6  154.2452    0.0818    0.2238    1.7879 ^ clkbuf_7_36__f_clk_regs/X (sg13g2_buf_16)
        8   44.3334    0.0399    0.1453    1.9332 ^ clkbuf_leaf_61_clk_regs/X (sg13g2_buf_16)
                       0.0399    0.0013    1.9345 ^ u_outp.u_warp.u_queue.request_tag_q[0][2]_reg/CLK (sg13g2_sdfrbpq_1)
        2    8.8940    0.0851    0.3422    2.2767 ^ u_outp.u_warp.u_queue.request_tag_q[0][2]_reg/Q (sg13g2_sdfrbpq_1)
        8  104.2871    0.3370    0.3684    2.6452 ^ fanout3762/X (sg13g2_buf_2)
        8   72.6952    0.1433    0.3797    3.0248 ^ fanout3761/X (sg13g2_buf_4)
        1    3.5848    0.1143    0.1859    3.2107 ^ _132057_/Y (sg13g2_xnor2_1)
        1   14.0472    0.2298    0.2723    3.4830 v _132059_/Y (sg13g2_nand3_1)
        2   27.3737    0.4705    0.5121    3.9951 ^ _132080_/Y (sg13g2_nor4_2)
        1    2.8932    0.1016    0.1445    4.1397 v _132091_/Y (sg13g2_nor2b_1)
        2   25.9172    0.1724    0.1940    4.3336 ^ _132093_/Y (sg13g2_inv_1)
        1    4.2248    0.0842    0.1265    4.4601 v _146447_/Y (sg13g2_nand2_1)
        1    4.0659    0.1180    0.1534    4.6135 ^ _146448_/Y (sg13g2_o21ai_1)
        1    5.9786    0.1434    0.1921    4.8056 v _146529_/Y (sg13g2_nand3b_1)
        2   30.2366    0.0617    0.1962    5.0018 v rebuffer7823/X (sg13g2_buf_4)
        4   75.4448    0.2959    0.2264    5.2282 ^ _146531_/Y (sg13g2_nand2_2)
        4   63.9264    0.2125    0.3733    5.6015 ^ fanout538/X (sg13g2_buf_2)
        6   33.1104    0.2182    0.3180    5.9195 ^ fanout537/X (sg13g2_buf_1)
        8   59.6226    0.1976    0.3317    6.2512 ^ fanout536/X (sg13g2_buf_2)
        8   54.3434    0.3499    0.4080    6.6592 ^ fanout535/X (sg13g2_buf_1)
        3   31.0138    0.2280    0.3435    7.0028 v _146865_/Y (sg13g2_nor2_1)
        8   73.8768    0.3845    0.4608    7.4635 v fanout492/X (sg13g2_buf_1)
        1    3.1757    0.0957    0.1258    7.5894 ^ _146952_/Y (sg13g2_inv_1)
        6   88.7435    0.5636    0.5231    8.1125 ^ fanout418/X (sg13g2_buf_1)
        7   88.2214    0.4917    0.6405    8.7529 v _209022_/Y (sg13g2_nand2_2)
        8   86.9825    0.2379    0.4551    9.2080 v fanout290/X (sg13g2_buf_2)
        8   77.4283    0.2104    0.3701    9.5781 v fanout289/X (sg13g2_buf_2)
        1    4.7048    0.1435    0.2252    9.8033 ^ _211502_/Y (sg13g2_o21ai_1)
                       0.1435    0.0003    9.8037 ^ u_outp.u_warp.u_queue.row_start_q[1]_reg/D (sg13g2_sdfrbpq_1)
                                           9.8037   data arrival time
   
                                 8.6950    8.6950   clock clk (rise edge)
                                 0.0000    8.6950   clock source latency
        1   19.8697    0.0772    0.0454    8.7404 ^ clk (in)
        4  386.5188    0.0730    0.1403    8.8807 ^ clk_port_buffer7826/X (sg13g2_buf_16)
        3   26.8790    0.0550    0.4701    9.3508 ^ clkbuf_regs_0_clk/X (sg13g2_buf_16)
        2  128.7192    0.0701    0.1291    9.4799 ^ clkbuf_0_clk_regs/X (sg13g2_buf_16)
        1   79.6004    0.0493    0.1431    9.6230 ^ clkbuf_1_0_0_clk_regs/X (sg13g2_buf_16)
        4  133.5682    0.0718    0.1555    9.7786 ^ clkbuf_1_0_1_clk_regs/X (sg13g2_buf_16)
        2  107.7657    0.0615    0.1427    9.9213 ^ clkbuf_3_0_0_clk_regs/X (sg13g2_buf_16)
        8  252.1057    0.1191    0.1869   10.1082 ^ clkbuf_4_0_0_clk_regs/X (sg13g2_buf_16)
        6  136.7362    0.0749    0.1691   10.2773 ^ clkbuf_7_6__f_clk_regs/X (sg13g2_buf_16)
        8   34.2863    0.0363    0.1317   10.4090 ^ clkbuf_leaf_76_clk_regs/X (sg13g2_buf_16)
                       0.0363    0.0006   10.4096 ^ u_outp.u_warp.u_queue.row_start_q[1]_reg/CLK (sg13g2_sdfrbpq_1)
                                -0.2600   10.1496   clock uncertainty
                                 0.1141   10.2636   clock reconvergence pessimism
                                -0.3574    9.9062   library setup time
                                           9.9062   data required time
   -------------------------------------------------------------------------------------
                                           9.9062   data required time
                                          -9.8037   data arrival time
   -------------------------------------------------------------------------------------
                                           0.1026   slack (MET)
