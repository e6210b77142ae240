Motion ECO: revision 1 on release 1.2's database
================================================

Release 1.4 lays revision 1 out with the rest of the RTL, and the scripts of this ECO stay in ``eco/``
and ``scripts/`` outside the build; they run at a102ce1.

Revision 1 adds the read-only ``MOTION`` register at 0x14 and sets ``REVISION`` in ``CONFIG`` bits
15:8 (specification, *Frame motion*; ``doc/interface.rst``). Release 1.2 (d9a4520) is frozen, so the
change comes as an ECO: ``eco/motion.patch`` holds the RTL, model and bench changes, which ``make
motion-src`` applies to a copy in ``build/motion_src``, and ``eco/motion.tcl`` adds the logic to
release 1.2's final database as the flow variant ``motion``. ``signoff/spf_motion.toml`` signs it off
with the same locked limits, a ``[frozen]`` table and the change's own targets.

The change
----------

``u_motion`` (``rtl/spf_motion.sv`` of the patch) sums \|dx\| and \|dy\| of each vector write into two
12-bit accumulators, hands a frame's sums to a four-entry queue at the frame's last vector, and loads
``MOTION`` from the queue at the output's frame end, the edge at which ``FRAME_COUNT`` steps. The
correlator gains the frame's last-vector flag, the CSR the read at 0x14 and the revision field. There
are 148 new registers:

=================================  ====  ==============================================
registers                          bits  clock
=================================  ====  ==============================================
accumulators, write pointer        26    free ``clk`` tree, since they load on vector
                                         writes and on the reset, which no gate holds
                                         together
queue entries                      96    the vector store's gated branch, whose enable
                                         (a vector write) covers every load
``MOTION``, read pointer           26    the status unit's gated branch, whose enable
                                         holds the frame end and the reset
=================================  ====  ==============================================

How the netlist change was derived
----------------------------------

No tool computes a functional patch, so the change is restated on release 1.2's netlist in
``eco/motion_delta.sv``: the patched ``spf_motion`` as it stands, the correlator's last-vector flag
written on release 1.2's registers (``skip_q``, ``phase_q``, ``block_row_q``, the tracked frame's
height in ``u_frames.frame_q[0]``, ``job_bottom_q``, ``job_bx_q``, the normalizer's ``wr_valid_q``,
``wr_dx_q`` and ``wr_dy_q``), and the read data as release 1.2's read data ORed with ``MOTION`` at
0x14 and with ``REVISION`` at 0x10. Release 1.2 reads 0 in both places, so the OR is exact. The flow's
own synthesis (``make motion-delta``: ORFS's Yosys script with ``flow/synth.tcl``, the same cells,
``dont_use`` list and ABC script) maps the module, and its netlist, read back as JSON, is what the ECO
instantiates. ABC's buffers are joined out as the flow removes them, so the changed logic counts 862
cells: 148 flops and 714 gates (``motion_delta_stat.txt`` of the build, 916 with ABC's buffers and
the tie cell).

The ECO connects each delta input to its release 1.2 net through a buffer of its own beside the
driver, so that repair can rebuild every long net of the change without touching a net of release
1.2; three nets already at the kit's fanout limit of eight hand their load with the most setup slack
to that buffer. Each read data register's D pin moves to the delta's output, and the old D net feeds
the new OR gate beside it.

Sign-off's ``equiv`` compares the final netlist with a full synthesis of the patched RTL
(``make motion-synth``, ``files.synth``), register by register, and passed in every ECO database that
it was run on.

The ECO
-------

``eco/motion.tcl`` runs on ``build/flow/results/ihp-sg13g2/spf/eco/6_final.odb`` (release 1.2's final
database) in these steps:

1. Import the delta's cells (flops as their scan twins) and nets, and rewire the read data registers.
2. Place: every new cell at the mean of the pins it connects to, the flops pulled to their branch's
   region (the normalizer's vector registers, the status counter), then legalised with every cell of
   release 1.2 locked.
3. Clock: each group of at most eight registers, found by halving on legal places, gets a new leaf of
   its branch's own buffer on the branch's leaf level, or on a new branch buffer hung one level up.
4. Ties for the reset pins, scan enable buffers, and the scan chains: 21 or 22 new flops into each of
   chains 0 to 6, where each lengthens its chain's wire least, never between synchronizer stages.
5. Repair on the placement's wire estimates with release 1.2's cells and nets held, aiming 1.2 ns
   above the estimate for setup.
6. Route: only the new nets and the nets whose pins changed lose their wires
   (``motion_rerouted.txt``); global routing is incremental and detailed routing runs once.
7. Probe (``eco/motion_probe.tcl``, a session of its own): extract as sign-off does and time the
   clocks at the typical corner. With that extraction, setup and hold are repaired again (release
   1.2's cells held in size and place), clock leaves within 5 ps of the 150 ps slew limit are split,
   only the nets that this changes are routed again, and a second probe logs the result.
8. Fill, then the motion variant's final report and GDS, and the timing view as sign-off times it.

What failed on the way
----------------------

Each run below was a full ECO on the same start database, judged by ``signoff run
signoff/spf_motion.toml`` or by the ECO's own timing view on sign-off's extraction.

=====  ======================================================  ==========================================
run    result                                                  cause and fix
=====  ======================================================  ==========================================
1      setup -3.37 ns on the accumulators; ``csr_araddr``      the timer had the start's extracted wires
       ports met logic with no buffer; clock slew 265 ps at    and none for the new nets, so repair saw
       queue entries; the netlist did not load (a net named    no load; the delta read the port nets;
       as its cell)                                            clusters cut along one axis only; nets get
                                                               their own names. Equivalence, bench,
                                                               coverage, mutants, power, IR drop, DRC
                                                               and LVS passed
2      setup -1.75 ns                                          the vector write came from the gate's
                                                               enable net, 6.5 ns into the cycle through
                                                               release 1.2's fanout tree of ``skip_q``;
                                                               the delta now reads the registers
3      setup -0.82 ns; four blend registers at 161.5 ps of     placement estimates were right, but the
       clock slew                                              router took the last wires around the
                                                               vector store at three times their length;
                                                               a blend leaf that release 1.2 had left at
                                                               149.7 ps was moved by the router
4      stopped by hand                                         same script as run 3 apart from the
                                                               parasitics source
5      setup -0.27 ns on warp queue registers of release 1.2   repair aimed 1.2 ns above the estimate and
                                                               the new logic met; but a warp queue
                                                               register's output net was rerouted at 223
                                                               fF against 120 fF in release 1.2. Sizing
                                                               up the blend leaf moved it by 2.4 um.
                                                               Hence the extracted round of step 7, and
                                                               leaves are split, not sized
6      signed off in the working build (below)                 the extracted round repaired the warp
                                                               queue paths (-0.27 to +0.04 ns on the
                                                               probe's extraction, 13 nets routed again)
                                                               and split the blend leaf
=====  ======================================================  ==========================================

Run 6 took 30 minutes on 8 threads, the final report, GDS and timing view included. Its log reads::

   Delta: 862 cells from synthesis, 148 registers, 714 gates, ...
   Input buffers: 39, loads handed over from full nets: u_corr.tap_load_q_reg/SCD, ...
   Clock free: 26 registers on 4 new leaves of sg13g2_buf_4.
   Clock vectors: 96 registers on 12 new leaves of sg13g2_buf_4.
   Clock status: 26 registers on 4 new leaves of sg13g2_buf_4.
   Scan chain 0: 1142 registers. ... Scan chain 7: 609 registers.
   Routing 1052 new nets and 93 changed nets of release 1.2.
   Clock slew at typ_1p20V_25C: 8599 register pins, worst 0.1551 ns, 1 drivers within 0.005 ns of 0.150 ns
   Clock leaf clock_leaf_17360: 2 of 4 registers moved to motion_split_leaf_0 on clknet_3_3_0_u_outp.u_blend.gclk.
   Extracted round: routing 13 nets again.
   Clock slew at typ_1p20V_25C: 8599 register pins, worst 0.1162 ns, 0 drivers within 0.005 ns of 0.150 ns

Result
------

The working build is release 1.2's database as its release build left it, with ``make motion-eco``
of commit 0acc531 (run 6). ``signoff run signoff/spf_motion.toml`` on it passed 29 groups, among them
equivalence, slack in both modes at every corner, the electrical limits, clocks, routing, antennas,
the grid, IR drop, power, DRC, LVS, the bench, gate-level simulation, coverage and mutants. It failed
``frozen`` on the two blend registers of the split leaf, which 0acc531 lists as exceptions (``--only
frozen`` then passes), and ``record``, which needs a recorded run. ``make own-checks VARIANT=motion``
passed.

=====================================  ===============  ==================================  ===========
figure                                 release 1.2      ECO database (working build)        limit
=====================================  ===============  ==================================  ===========
setup, slow                            +0.159 ns        +0.033 ns (``u_motion.entry_q``)    at least 0
hold, fast                             +0.042 ns        +0.041 ns                           at least 0
worst register clock slew, typical     149.7 ps         116.2 ps                            150 ps
skew over both trees, slow / fast      0.303 / 0.160    0.330 / 0.158 ns                    0.43 ns
SRAM clock lead, slow                  0.67 to 0.99 ns  0.68 to 1.01 ns                     0.5 to 1.05
power on the workload                  43.03 mW         43.30 mW                            goal 46 mW
clock / register power                 12.00 / 23.06    12.14 / 23.18 mW                    reported
placed cells                           61,689           62,777                              reported
cell area                              1,039,850 um2    1,057,396 um2                       reported
IR drop, VDD                           0.11%            0.11%                               3%
scan chains 0 to 6                     1,120 to 1,121   1,141 to 1,142                      within one
port registers, slices                 72.9 um, 1,888   72.9 um, 1,888                      100, 2 um
=====================================  ===============  ==================================  ===========

The ``[frozen]`` figures, against release 1.2's final database:

=================  =======  =====  =================================================================
figure             value    bound  derivation
=================  =======  =====  =================================================================
cells_moved        0        0      no cell of release 1.2 may move
cells_added        1,054    1,724  twice the 862 cells of the changed logic's own synthesis: 862
                                   delta cells, 39 input buffers, 23 clock cells, 19 ties, 19 scan
                                   enable buffers, repair and the split leaf
cells_removed      0        none   fill cells are not counted
nets_rerouted      1,930    2,500  about 95 nets that the change touches and the neighbours that the
                                   router moves; 4% of the start's 63,000 nets, where a full reroute
                                   counts every one
=================  =======  =====  =================================================================

Equivalence passed against ``make motion-synth``. The shift simulation traced 8 chains with 8,599
flops and passed in every chain from zeros, ones and random starts. ``scripts/frame384.sh`` on the
patched RTL measured 1,722,344 cycles, as for release 1.2.

``make handoff-views VARIANT=motion`` wrote the ECO database's views, which read back (``READ VIEWS
PASSED``, 4.9 minutes on 4 threads), and ``make lef-compare`` found its ``spf.lef`` equal byte for
byte to release 1.2's from the release 1.2 hand-off (``LEF COMPARE PASS``).

The release run of commit 0acc531 (a clean clone, ``make signoff NUM_CORES=8 SIGNOFF_J=8
SIGNOFF_ARGS=--record`` from an empty build folder, 153 minutes) rebuilt release 1.2's database and the
ECO with the same log lines and figures as the working build, and read::

   SIGNOFF PASS spf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OWN CHECKS PASS (eco)
   SIGNOFF PASS spf_motion: 30 passed; not applicable: rebuilt, levels, faults, record
   OWN CHECKS PASS (motion)

Commit a102ce1 adds that run's ``runs/signoff.csv``. ``make signoff`` at a102ce1 in the same build
folder kept every stage and read ``SIGNOFF PASS spf_motion: 31 passed``, the record check included,
with ``OWN CHECKS PASS (motion)``; ``signoff run signoff/spf_motion.toml --release`` read ``SIGNOFF
PASS spf_motion: 31 passed``; ``make handoff VARIANT=motion`` read every view back and ``make
lef-compare`` passed there too. Release 1.3 is commit a102ce1 (``runs/signoff.rst``).


Wire of the change
------------------

Sign-off's ``wire_length_um`` rose from 3.582 m in release 1.2 to 3.774 m in the ECO database, 5.4%
for 1.8% more placed cells. ``make motion-wire`` (``scripts/motion_wire.py``) compares the two
databases net by net with their own routed lengths, which count about 1% more than sign-off's. On
the release build (and the same, to the micron, on the working build)::

   start: 62064 nets, 3616471 um
   motion: 63118 nets, 3809596 um, +193125 um
   nets of the start with other wires: 750, -7705 um; removed: 0
   new nets: 1054, 200830 um
     clock              24 nets      6012 um
     input buffer       39 nets      6258 um
     logic             952 nets    177823 um
     scan data only      1 nets       666 um
     scan enable        19 nets      4995 um
     tie                19 nets      5076 um
   u_motion registers: 148; output nets routed 46059 um, half-perimeter 41146 um with the scan data
     loads and 33983 um without

The growth is the new nets' own wire: the changed logic takes its inputs from the correlator's
control registers, the normalizer, the frame queue and the CSR's read data along the 4 mm band, and
its 952 nets average 187 um. Release 1.2's nets lost 7.7 mm in all. Four of them, each a register
output that ran about 2 mm to the next scan flop, are where the chains were opened, since the splice
goes where it lengthens a chain least: the long hop now ends a run of new flops instead, and
``u_motion.write_pointer_q[1]`` drives a 1,980 um net of which 1,598 um of half-perimeter is its scan
data load. None of these registers starts the worst path. 19 tie cells drive 5.1 mm: one tie serves
each group of up to eight reset pins, some 1 mm apart.

The worst setup path of the release run (sign-off, func, slow_1p08V_125C) runs from release 1.2's
``u_corr.block_row_q[0]`` through the last-vector compare into a queue entry. Two single-strength
gates of the compare drive about 70 fF of wire each, and take 2.4 ns of the path::

   Startpoint: u_corr.block_row_q[0]_reg
   Endpoint: u_motion.entry_q[3][15]_reg
        5   95.3827    0.6066    0.7660    2.8788 ^ u_corr.block_row_q[0]_reg/Q (sg13g2_sdfrbpq_1)
        1   34.3940    0.0726    0.3159    3.1947 ^ motion_input_4/X (sg13g2_buf_8)
        2   35.4822    0.0614    0.0835    3.2782 v motion_gate_84/Y (sg13g2_inv_4)
        1   70.2581    1.0724    0.8832    4.1614 ^ motion_gate_87/Y (sg13g2_o21ai_1)
        1   68.8018    1.3327    1.5133    5.6747 v motion_gate_89/Y (sg13g2_nand4_1)
        ...
                       0.7360    0.0138    9.9753 v u_motion.entry_q[3][15]_reg/D (sg13g2_sdfrbpq_1)
                                 0.5149   library setup time
                                 0.0332   slack (MET)

The ECO's repair ran on placement estimates and then on the probe's extraction with release 1.2's
cells held; it left these two gates as they were, since the path met. Sizing them up or buffering
their wires would widen the margin; no run has tried it.

----------------------------

Release 1.2's ECO no longer repeats clock wires to clock gates, and some gates hang far from their
taps. ``make gate-wires`` (``scripts/gate_clock_wires.tcl``) reads release 1.2's final database with
its slow-corner extraction and lists every clock gate's tap net: its routed length (the whole net),
the distance from the tap to the gate, the net's sinks and the slew at the gate's clock pin. The ten
longest, from the run on the release 1.2 build:

=============================================  ================  ========  ========  =====  ========
gate                                           tap               wire, um  dist, um  sinks  slew, ns
=============================================  ================  ========  ========  =====  ========
``u_bufs.u_cur_in.u_gate_word``                clkbuf_1_1_0_clk  1378.8    678.9     7      0.167
``u_corr.g_lane[10].u_gate``                   clkbuf_1_1_0_clk  1378.8    793.0     7      0.201
``u_corr.g_lane[12].u_gate``                   clkbuf_1_1_0_clk  1378.8    1032.6    7      0.205
``u_corr.g_lane[8].u_gate``                    clkbuf_1_1_0_clk  1378.8    515.1     7      0.175
``u_corr.g_lane[9].u_gate``                    clkbuf_1_1_0_clk  1378.8    593.6     7      0.190
``u_bufs.u_cur_in.u_gate_low``                 delaybuf_2_clk    1122.6    419.8     5      0.147
``u_corr.g_lane[11].u_slot.u_gate_slot``       delaybuf_2_clk    1122.6    695.8     5      0.173
``u_corr.g_lane[12].u_slot.u_gate_slot``       delaybuf_2_clk    1122.6    819.2     5      0.175
``u_corr.g_lane[5].u_slot.u_gate_slot``        delaybuf_2_clk    1122.6    198.6     5      0.133
``u_corr.g_lane[6].u_slot.u_gate_slot``        delaybuf_2_clk    1122.6    76.6      5      0.132
=============================================  ================  ========  ========  =====  ========

Of the 54 gates, 9 see more than 0.15 ns of slew at their clock pin, up to 0.205 ns. The gates'
clock pins are not registers, so sign-off's 150 ps clock slew limit does not bind them, and their
gated branches meet it. The base flow stays frozen, so these stay open (README). The script fails on
a missing or damaged parasitics file, a net missing from it, and a gate that no clock reaches.
