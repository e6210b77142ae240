Release 1.4: the persisted slot mend in a new layout
====================================================

Release 1.3 (a102ce1) had two defects. The output sequencer freed a ``prev_`` slot one output row
after the specification's slot rule, and the hand-off SDC kept the pre-tree latency of the SRAM clock
pins. Release 1.4 mends both. The RTL change touches the output sequencer, the warp queue and a clock
gate enable, so we laid the design out anew from ``rtl/`` with revision 1 folded in, rather than patch
release 1.3's database a third time. The ECO scripts and patches of releases 1.3 and of the spare
cells stay in ``eco/`` and ``scripts/``, outside the build and CI (README).

The late slot
-------------

``spf_outp_seq`` formed the released rows as y - 9, so ``prev_needed`` was Gp + max(0, y - 9). The
bench's old ``prev_`` check allowed three rows of slack and had no 16-cycle bound, so it passed. The new
check holds every free beat to 16 cycles (``doc/test_plan.rst``). On the release 1.3 RTL eight of the
twelve runs fail::

   ERROR cycle 145014: prev_ held beat 3 of row 32 for more than 16 cycles with its slot free, out_ at row 9 beat 2 of frame 1
   prev_ slot rule at turns: 53 beats freed at a turn, longest wait once free 67860 cycles (row 47 beat 3, out_ waiting for row 24 of frame 1)
   ERROR cycle 862875: oneengine frame 1 not complete 360000 cycles after the end of the frame before, out_ waiting for row 24 of frame 1, ref_ has taken 55 rows and prev_ 47

The mend frees row y - 9 at y - 8, but only when the warp queue launches the last pixel of row
y - 1 (``row_launched``), since the warp can still read row y - 9 for the end of row y - 1 after the
sequencer has begun row y. The launch comes at least four edges before ``out_`` takes the row's last
beat, and the input takes a waiting beat three edges after ``prev_needed`` moves. Freeing the row when
the sequencer begins row y passed the whole bench but gave five wrong beats in a scratch case with a
field of dy = -8 and 60% output stalls. The cur and ref releases were checked against their rules and
are correct.

The mutant draw then left ``row_end_q[0]`` inverted in ``row_launched`` alive, which frees the row four
cycles early. The prevreuse session (rows at qy = -32 and 96-cycle stalls near every row end) catches
it with six wrong beats, and the draw is back to the two equivalent survivors.

=================================  ====================  ====================
bench, 13 lanes                    release 1.3 RTL       release 1.4 RTL
=================================  ====================  ====================
runs passed                        4 of 12               12 of 12
longest ``prev_`` wait once free   67,860 cycles         7 cycles
oneengine                          stops at row 24       287,456 and 289,611
                                                         cycles a frame
``bench_block_cycles``             4,422                 4,422
384-row frame                      1,722,344 cycles      1,722,344 cycles
=================================  ====================  ====================

The hand-off SDC
----------------

``flow/handoff_sdc.tcl`` copied ``constraints/func.sdc`` and ``shift.sdc`` with the pre-tree block
``set_clock_latency -0.8`` on ``*u_macro/A_CLK`` in it, guarded by ``::clock_tree_built``, which no
chip STA sets. Sign-off sets the variable before it reads the SDC and drops any pin latency. The copy
now leaves the block out. The read-back used to check only the clock names. It now times ``spf.v``
with each SPEF and hand-off SDC, one mode and corner a session, and compares the worst setup and hold
and the slack of every endpoint with sign-off's report of the same database, within 0.005 ns. On a
trial layout the mended views agreed within 0.73 ps (the port budgets' reference register), and a copy
with the latency failed::

   FAIL netlist_func_slow: 1512 of 35720 endpoint checks differ from sign-off's, such as u_bufs.u_cur0_ram.dout_q[0]_reg/D (setup) 2.652798 ns, sign-off's 0.523282 ns

The worst setup and hold alone did not move on that layout, because the SRAM paths were not the
worst, so the endpoint comparison is what catches the latency.

Trial layout
------------

A trial of the folded RTL without the mend (build/trial, commit 642c97a, 8 threads) ran synthesis to
the ECO in 72 minutes. Global route repair left -0.19 ns on the warp queue, the routed database read
-0.200 ns at ``u_outp.u_warp.u_field.change_q[1]`` behind a chain of eight ``sg13g2_buf_1`` fanout
buffers, and the ECO's repair brought it to +0.163 ns setup and +0.044 ns hold. The own checks failed
only the clock report::

   FAIL clk skew 0.553 ns, from u_motion.motion_q[20]_reg/CLK to u_corr.g_lane[10].u_lane.s_rr_q[23]_reg/CLK, above 0.43 ns
   FAIL u_bufs.u_ref0_ram.u_macro clock at 1.186 ns, 0.892 to 1.078 ns ahead of its 75 registers, outside 0.50 to 1.05 ns

The routed tree read 0.584 ns, with the normalizer slots of lanes 1 to 4 0.3 ns early and lane 10
0.25 ns late, and the ECO's alignment found a tap within 400 um for 6 of the 13 gates out of its
window. Within 800 um it found one for all 13, and the ECO rerun on the same routed database
(build/trial2) read 0.512 ns after its reroute, since three slot gates on one node made lane 6's
branch, already on it, 0.18 ns late. The reach of 800 um went into the release run. A second
alignment on the probe's extraction after the reroute was tried on build/trial2. Its probe picked 6
moves, and the ECO then stopped on the escaped name of the first gate
(``FLW-0996 No gate u_corr.g_lane[0].u_slot.u_gate_slot.u_cell``), so its effect is unknown. It is not
part of the flow (README, open items).

Release run
-----------

``make signoff NUM_CORES=8 SIGNOFF_J=8 SIGNOFF_ARGS=--record`` in a clean clone of 1e85b92 with an
empty build folder ran from 06:41 to 08:14 (92 minutes). The ECO's alignment moved 7 gates, and its
probe after the reroute read 0.338 ns of skew at the slow corner. Sign-off failed one check::

   FAIL  drc          3 of 4 items passed, 911 s
           fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1682.40, 464.27) in spf
   SIGNOFF FAIL spf (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record
   OWN CHECKS PASS

The marker is a notch in one net, ``u_corr.g_lane[0].u_lane.s_r[7]``, between a via pad at x 1682.4 um
and a jog of the same wire 5 nm to its left, which the router's own rules do not see.
``flow/gds_patch.py`` now fills such notches on the final GDS from ``flow/drc_patches.csv``, after
checking that each patch lands on exactly one polygon. A patch stored on the database as a special
wire did not reach the GDS, because the DEF that the GDS is merged from writes no special wires of
signal nets, so the patch is drawn in the GDS. On the release database the patched GDS passed the
kit's main rules and LVS (``signoff run --only drc,lvs``).
