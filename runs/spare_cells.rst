Spare ECO: spare cells and the motion logic's margin on release 1.3's database
================================================================================

The spare ECO ran at e7d234f on release 1.3's database and was never released. Release 1.4 is a new
layout without spare cells, and the ECO's scripts stay in ``eco/`` and ``scripts/`` outside the build
(README). The plan below stood in the specification's *Spare cells* section at that commit.

The ECO was to fix the base layers, so release 1.3's database (a102ce1) gets the spare cells that a
later metal-only change needs, and the motion logic gets back the setup margin that release 1.2 had.
The function does not change. ``eco/spare.tcl`` runs on release 1.3's final database as the flow
variant ``spare`` (``make spare-eco``), and ``signoff/spf_spare.toml`` signs it off with the same
locked limits, release 1.3's patched sources and synthesis, a ``[frozen]`` table against release
1.3's database and the change's own targets. Release 1.2's RTL and scripts and release 1.3's patch and
script are unchanged, so ``make`` rebuilds the chain: base, ``motion``, ``spare``.

The plan
--------

``scripts/spare_plan.py`` writes ``eco/spare_clusters.csv`` and ``eco/spare_cells.csv`` from the
floorplan, and ``make ci`` fails when they are stale (``spare-plan-check``). The specification's
*Spare cells* section derives the content and the grid:

======================================  ============================================================
item                                    plan
======================================  ============================================================
cluster                                 19 spares (2 inverters, 2 buffers, 2 each of NAND2, NOR2,
                                        AOI21, OAI21 and scan flops with reset, 1 each of AND2, OR2,
                                        XOR2, XNOR2 and MUX2) and 6 ``sg13g2_tielo`` for their 45
                                        inputs
grid                                    38 clusters: 2 rows of 15 in the middle band, 5 in the
                                        south-west region, 3 in the north-east region
cells                                   722 spares and 228 tie cells, 950 in all, 1.52% of release
                                        1.3's 62,631 placed cells
reach                                   270 um planned (263 um on a 5 um raster of the standard-cell
                                        area), 300 um checked, against the 390 um that one change can
                                        afford at the slow corner
======================================  ============================================================

Release 1.3's placed-cell count is from its final database (``make`` build of a102ce1): 52,741 logic
cells, 8,599 flops, 1,284 tie cells and 7 SRAMs, without 421,879 fill cells and 153 antenna diodes.

The margin of the motion logic
------------------------------

In release 1.3 the block's worst setup path ran through the motion logic's last-vector compare at
+0.033 ns. Two more paths of release 1.2's own logic had fallen as far, because rerouting the motion
change lengthened their wires: ``u_outp.u_seq.vs_rows_freed[9]`` from +0.301 to +0.034 ns (the reset
fan-out, whose buffers' nets grew by 8 to 33 fF) and ``u_outp.u_warp.u_field.change_q[1]`` from +0.159
to +0.054 ns. The motion path at sign-off, release 1.3 (``make margin-report VARIANT=motion``)::

   u_corr.block_row_q[0]_reg/Q     sg13g2_sdfrbpq_1   95 fF   0.766 ns
   motion_input_4/X                sg13g2_buf_8               0.316
   motion_gate_84/Y                sg13g2_inv_4               0.084
   motion_gate_87/Y                sg13g2_o21ai_1     70 fF   0.883
   motion_gate_89/Y                sg13g2_nand4_1     69 fF   1.513
   motion_gate_90/Y                sg13g2_nor3_2      30 fF   0.659
   ... 12 more stages ...
   fanout7910/X                    sg13g2_buf_1       70 fF   0.456
   motion_gate_490/Y               sg13g2_nand2_1             0.376
   motion_gate_491/Y               sg13g2_o21ai_1     75 fF   0.718
   u_motion.entry_q[3][15]_reg/D                              slack +0.033 ns

The kit has no larger o21ai or nand4, so sizing cannot help, and the resizer could not be used on
this routed database. With the start's extraction read, ``repair_timing`` stopped with a segmentation
fault until placement estimates were taken first, then with ``EST-0104 inconsistent parasitics
state`` until they were taken after the incremental router opened, then with ``ODB-0372`` (a pin swap
disconnects the held net on the other pin), and finally with ``RSZ-0074``, since its buffering builds
trees from global routes that the detailed wires no longer match. The one run that got through sized
four gates and moved the worst path by 2 ps.

So the ECO buffers slow stages itself. On every path below its aim, a stage whose single- or
double-strength driver takes at least 0.4 ns into a slew of at least 0.45 ns drives a long wire, and
gets an ``sg13g2_buf_4`` beside the driver, which then drives only the buffer. The motion logic's own
cells (every cell that release 1.2's database lacks, including the motion ECO's ``rebuffer`` and
``fanout`` cells) are buffered on paths below +0.35 ns, and release 1.2's cells on paths below +0.2 ns.
Every cell of the start keeps its size and place. That placed 7 buffers in the motion logic (after
``motion_gate_87``, ``_89``, ``_90``, ``_400``, ``_491``, ``_511`` and ``fanout7910``) and 8 in
release 1.2's logic (the reset fan-out's ``fanout3660``, ``fanout3661`` and ``fanout1450``, and
``fanout3211``, ``_192082_``, ``_151665_``, ``fanout390`` and ``fanout391`` of the warp paths).

============================================  ============  ===========
setup at sign-off, slow corner                release 1.3   spare ECO
============================================  ============  ===========
worst path through the motion logic           +0.033 ns     +0.350 ns
``u_outp.u_seq.vs_rows_freed[9]``             +0.034 ns     above +0.27
``u_outp.u_warp.u_field.change_q[1]``         +0.054 ns     above +0.27
block, ``u_outp.u_warp.u_queue.row_start_q``  +0.145 ns     +0.143 ns
============================================  ============  ===========

The motion logic now has +0.350 ns at its worst, above the +0.159 ns target, on a path that had
+0.38 ns in release 1.3, above the repair's aim, and so got no buffer (``make margin-report
VARIANT=spare``)::

   u_corr.u_norm.wr_dy_q[0]_reg/Q  sg13g2_sdfrbpq_1   44 fF   0.544 ns
   motion_input_3/X                sg13g2_buf_2               0.333
   ... 12 stages of 0.13 to 0.36 ns ...
   motion_gate_230/Y               sg13g2_nand4_1     49 fF   0.844
   motion_gate_275/Y               sg13g2_inv_1       43 fF   0.632
   motion_gate_276/Y               sg13g2_nand2_1             0.504
   motion_gate_281/Y               sg13g2_nand2_1             0.270
   motion_gate_326/Y               sg13g2_nand2_1     67 fF   0.618
   motion_gate_396/Y               sg13g2_o21ai_1     53 fF   0.979
   u_motion.entry_q[1][21]_reg/D                              slack +0.350 ns

Release 1.3's worst path, to ``u_motion.entry_q[3][15]``, now has at least +0.35 ns. The block's worst path is ``u_outp.u_warp.u_queue.row_start_q[0]`` at +0.143 ns, with
``ay_q[0][0]`` at +0.152 ns and ``class_q[0][0]`` at +0.157 ns. These were at +0.145, +0.154 and
+0.159 ns in release 1.3 and above +0.22 ns in release 1.2, so the motion ECO took their margin too.
They are chains of about 20 stages of up to 0.41 ns each with no long wire, and with release 1.2's cells
held there is no stage to buffer, so the block's margin stays 16 ps short of release 1.2's (README,
open items).

The ECO
-------

``eco/spare.tcl`` reads release 1.3's final database and its sign-off extraction, lists the cells
that release 1.2's database lacks (``scripts/cell_names.tcl`` in a session of its own), and then:

* buffers the slow stages as above;
* places each cluster's cells in rows around its planned centre and legalises them into the nearest
  free sites with every other cell locked, then places each tie cell among the pins that it ties;
* ties every spare input low, clock and reset pins included, eight pins to a tie, leaves the outputs
  open, and marks spares and ties dont_touch once global connection has joined their supplies;
* routes the 243 new nets and the 15 nets that the buffers split, and leaves every other wire;
* writes the routed database, extracts it in a session of its own as sign-off does, and times it.
  A round repairs only what the change broke (setup or hold below zero, the motion logic below
  +0.159 ns, a slew or capacitance miss, a clock driver within 5 ps of the 150 ps clock slew), and
  none was needed, so that part of the script has not run.

The first legal run stopped at the grid check, since ``global_connect`` leaves dont_touch cells
alone: 1,900 supply pins of the 950 new cells were on no net. The ECO now connects them before it
marks them. Sign-off's ``frozen`` also failed on the first table, which listed the buffers under
``except`` where they change no kept item.

Results
-------

Working build at ed2d8a2, ``signoff run signoff/spf_spare.toml`` on the ECO database::

   SIGNOFF FAIL spf_spare (not signed off): 30 passed; failed: record; not applicable: rebuilt,
   levels, faults

Every check but ``record`` passed. ``record`` needs the release run's ``runs/signoff.csv`` row, which
no release run has made yet.

=====================================  ===================  ===================  =================
item                                   release 1.3          spare ECO            limit
=====================================  ===================  ===================  =================
setup, slow                            +0.033 ns            +0.143 ns            at least 0
hold, fast                             +0.041 ns            +0.043 ns            at least 0
clock slew                             116 ps               117 ps               150 ps
power on the workload                  43.30 mW             43.30 mW             goal 46 mW
skew over both trees, slow and fast    0.330, 0.158 ns      0.331, 0.158 ns      0.43 ns
SRAM clock lead, slow                  0.68 to 1.01 ns      0.68 to 1.01 ns      0.5 to 1.05 ns
wire length                            3.774 m              3.782 m              reported
static IR drop                         0.11%                0.11%                3%
scan chains                            1,141 to 1,142, 609  1,141 to 1,142, 609  0 to 6 within one
port registers, slices                 72.9 um, 1,888       72.9 um, 1,888       100 um, 2 um
=====================================  ===================  ===================  =================

The ``[frozen]`` figures, against release 1.3's final database:

=================  =====  =====  ================================================================
figure             value  bound  derivation
=================  =====  =====  ================================================================
cells_moved        0      0      no cell of release 1.3 may move
cells_added        965    1,000  950 spares and ties, 15 stage buffers, and room for the round's
                                 buffers and hold cells
cells_resized      0      0      the repair buffers and sizes nothing
cells_removed      0      none   fill cells are not counted
nets_rerouted      538    1,000  15 split nets and the neighbours that the router moved around 243
                                 new nets
=================  =====  =====  ================================================================

``clock_tree`` lists the 76 spare flops under ``except``, since their clock pins are tied. Equivalence
passed against release 1.3's synthesis of the patched RTL.

``make spare-check VARIANT=spare`` (``scripts/spare_check.tcl``) read ``SPARE CHECK PASS``: all 38
clusters complete, their centres 0.4 to 16.3 um from the plan, 722 unused spares each with every input
on a tie of its own cluster and no load. The farthest register is
``u_outp.u_vectors.class_q[0][33]_reg``, 269.7 um from spare_c19, and the farthest port register
``u_bufs.u_ref_in.ready_q_reg``, 240.1 um from spare_c34, against the 300 um bound. For each cluster
it lists the nearest leaf with a free load slot of every branch: a free ``clk`` leaf lies 27 to 704 um
away (median 115 um), a ``scan_en`` net with room 6 to 560 um. 23 of the 54 gated branches have no
leaf with room anywhere (the 13 lane slot gates, the three input streams' low-word gates, the CSR read
and table gates and five of the output path's), and ``axil_clk``'s free leaves lie at the west edge,
up to 4 mm from the eastern clusters. A change that clocks a spare flop there uses a spare buffer as a
new leaf (specification, *Spare cells*). The check failed on release 1.3's database (38 clusters
missing) and, under ``SELFTEST``, on a spare output that drives a load, an untied input, a tie cell
with 16 pins, a spare that is not dont_touch and a missing cluster.

The floorplan check, the scan shift simulation and the clock report take the 76 spare flops by name
(a ``spare_`` cell whose clock a tie cell drives) and passed. On a scratch copy with one spare flop
clocked from a leaf, the floorplan and scan checks failed, since that flop then counts as a register
on no chain.

``make handoff VARIANT=spare`` read every view back, and ``make lef-compare`` found the spare ECO's
LEF equal to release 1.2's. ``make view-compare VIEW_BASE=handoff_motion VIEW_NEW=handoff_spare`` sets
it against release 1.3's hand-off (``doc/integration.rst`` at e7d234f, *Release 1.4*).

The layout, with each cluster and each stage buffer framed in red (``make spare-picture``):

.. image:: spare_cells.png

The order of ``make signoff`` with the third configuration, each ECO running beside the checks of
the database before it, was run in the working build at 3ef26de with every stage kept by its stamps
and ``SIGNOFF_ARGS="--only lock --out build/signoff/orchestration"``: it read ``OWN CHECKS PASS`` on
the eco, motion and spare databases and exited 0. An earlier own-check run beside a hand-off had
failed at once, when the two makes removed each other's temporary stamp file, which each make now
names for itself.

Not run
-------

* The release run: one ``make signoff`` from an empty build folder, which builds the chain and adds
  the ``spf_spare`` row to ``runs/signoff.csv``. Until then ``spf_spare`` is not signed off.
* The extracted round of ``eco/spare.tcl``, which this database did not need.
* ``make selftest-checks`` as a whole. Its spare cases and the floorplan, clock and scan cases were
  run on their own.
