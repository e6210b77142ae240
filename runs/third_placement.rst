Third placement: RTL pipelined for the placed paths
===================================================

The second placement missed the 5% mark (-0.43 ns) by 0.14 ns, and every path under it was in the
RTL. We changed the RTL and ran the flow through global placement again five times at ``LANES`` = 17,
with the flow scripts of commit 12eb503, 8 threads, about 5 minutes a run. The last run used the RTL
of commit 2cdfe8a (the out_tlast and out_tuser reset of that commit came after it and adds two flops).

Cause and fix
-------------

=======================================================  ========  ==============================
path in the second placement                             slack ns  fix
=======================================================  ========  ==============================
``u_outp.u_seq.blocks`` to ``vs_rows_freed``             -0.57     row geometry over three cycles
``cur_tuser`` to ``u_bufs.u_cur_in.port_beat_q``         -0.45     every port registered at its pin
``u_warp.u_queue.x_q`` to ``u_warp.u_queue.age_q``       -0.38     beat position kept per slot
``u_warp.u_queue.x_q`` to ``u_blend.alpha3_q``           -0.37     table read a stage after the index
``u_corr.g_half[0].pixel_q`` to ``u_block_sums.square``  -0.36     square from a local copy
``u_warp.u_queue.count_q`` to ``u_seq.cur_rows_freed``   -0.31     freed count from its own register
``u_rst_sync.sync_q[1]`` to ``prev_tready``               -0.06     ready flops cleared from stage 2
=======================================================  ========  ==============================

The changes cost two cycles an output row and one cycle from a stream pin to its SRAM. The bench is
unchanged at ``block_cycles`` 4422.

Results
-------

Read with OpenSTA on ``3_place.odb`` at slow_1p08V_125C, ideal clocks, OCV and uncertainty, and hold at
fast_1p32V_m40C::

   tns max 0.00
   wns max 0.00
   worst slack max 0.15
   worst slack min 0.09

======================  =================  =================
figure                  second placement   third placement
======================  =================  =================
WNS / TNS ns            -0.57 / -18.32     +0.15 / 0.00
worst hold ns           0.09               0.09
endpoints under 0.4 ns  434                67
cells                   75,407             77,227
cell area um2           1,144,968          1,175,209
flops                   8,843              9,180
placer overflow         23.9%              23.8%
======================  =================  =================

The worst remaining paths run from the warp queue's request tag and pixel position into its slot
registers (+0.15 to +0.37 ns) and from the output sequencer's reset copy into ``rows_read_q``
(+0.21 ns). This run kept one tie cell a flop; the later runs share them.
