First placement of the RTL
==========================

This was the first run of the whole RTL through global placement, at ``LANES`` = 17, on 8 threads. It
took 12 minutes 16 seconds from synthesis to detailed placement. We used it to count cells and to
find out whether the slice script finds its registers in a real netlist.

Cell count
----------

===========================================  =========
item                                         count
===========================================  =========
cells after synthesis                        122,838
synthesis buffers among them                 64,824
logic cells without those buffers            58,007
flops (all scan flops after replacement)     8,843
tie cells added at the floorplan             10,308
standard cells after detailed placement      75,071
===========================================  =========

Most tie cells hold the reset pins of flops that have no asynchronous reset: every IHP flop has
one, so each such flop gets its own ``sg13g2_tiehi``.

Slices
------

The slice script reported::

   [WARNING FLW-0928] 1088 sliced register bits are missing from the netlist; their sites stay empty.

and placed 1,344 cells. Two faults caused this:

* Flops that synthesis rebuilt after flattening took the name of the port they drive. The
  normalizer input registers came out as ``u_slot.n_cr[5]$_DFFE_PP_`` and not as ``n_cr_q[5]``.
* The pattern also took tie cells, which ``repair_tie_fanout`` names after their load, for example
  ``tap_q\[0\]\[0\]$_DFF_P__6973``. The column pitch was then taken from the tie cell, and the
  columns of a lane stood 2.88 um apart.

The synthesis hook now folds enables into the registers, splits them into bits and names each bit
before flattening. The slice script takes only cells with a clock pin, accepts the port name for
the last normalizer slot, and orders the window taps by following the shift from tap to tap,
because synthesis turned the window into a two-word memory (``tap_q[1][104]``).

Timing
------

At the slow corner with ideal clocks, OCV and uncertainty, repair brought the worst slack from
-9.94 ns to -1.68 ns (TNS -3.43 ns). The worst paths are in the RTL:

=====================================================  =========  =======  ======================
path                                                   slack ns   levels   cause
=====================================================  =========  =======  ======================
``cur_tuser`` to ``u_bufs.u_cur_in.ready_q``           -1.68      4 logic  input not registered
``cur_tuser`` to ``u_bufs.u_cur_in.port_beat_q``       -0.41      6 logic  input not registered
``u_lane.first_q`` to ``u_lane.s_rr_q[23]``            -0.25      26       24-bit accumulate
``u_warp.u_queue.x_q`` to ``u_prev_in.rows_in``        -0.15      24       read request into
                                                                           the write side
``u_rst_sync.sync_q[1]`` to ``prev_tready``            -0.06      4 logic  ready not from a flop
=====================================================  =========  =======  ======================

The ``cur_tuser`` path also carries 1.6 ns of wire, since the logic that reads it sits far from
the north pins.
