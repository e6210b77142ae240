Second placement of the RTL
===========================

This run repeated the first with the register naming and slice fixes, on the RTL as it then stood.
It took 13 minutes 4 seconds from synthesis to detailed placement on 8 threads, of which timing
repair after global placement took 529 seconds.

Slices and checks
-----------------

The slice script now places every sliced flop::

   Placed 2432 sliced flops for 17 lanes and 32 taps.

``scripts/check_floorplan.tcl`` passes on the placed database (die 4,037.28 x 1,009.26 um, aspect
4.000, utilization 56.5% against the starting 53%, no cell in a halo, every port on its edge, all
2,432 sliced flops on their sites). ``scripts/check_flow_log.sh`` passes. ``signoff run --early``
passes lock, constrained and exceptions, and fails sdc only because the configuration has no
``[[timing.port]]`` entry yet for the clock, reset and scan ports, nor for any port in shift.

Figures
-------

============================================  ===========
item                                          value
============================================  ===========
cells after synthesis                         123,811
logic cells without synthesis buffers         58,724
tie cells added at the floorplan              10,308
standard cells after detailed placement       75,407
standard cell area                            1,144,968 um2
worst setup slack, slow corner                -0.57 ns
total negative slack, slow corner             -18.32 ns
worst hold slack, fast corner, ideal clocks   0.09 ns
overflowed tiles in the placer's estimate     23.9%
============================================  ===========

Long paths
----------

========================================================================  ========  =====  ======================
path                                                                      slack ns  logic  cause
========================================================================  ========  =====  ======================
``u_outp.u_seq.blocks[0]`` to ``u_outp.u_seq.vs_rows_freed``              -0.57     24     one-cycle compare and
                                                                                           count
``cur_tuser`` to ``u_bufs.u_cur_in.port_beat_q``, ``u_frames.entry_q``    -0.45     4-7    input used before a
and ``u_bufs.u_cur_in.data_q``                                                             register
``u_outp.u_warp.u_queue.x_q`` to ``u_outp.u_warp.u_queue.age_q``          -0.38     6      fanout over 50
                                                                                           buffers of wire
``u_outp.u_warp.u_queue.x_q`` to ``u_outp.u_blend.alpha3_q``              -0.37     12     queue into blend
``u_corr.g_half[0].pixel_q`` to ``u_corr.u_block_sums.square_q``          -0.36     15     square in one stage
``u_outp.u_warp.u_queue.count_q`` to ``u_outp.u_seq.cur_rows_freed``      -0.31     24     queue into sequencer
========================================================================  ========  =====  ======================

The lane accumulators, worst in the first run, now meet timing. Nothing was judged beyond
placement: no clock tree, routing or extraction.
