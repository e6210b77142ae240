Clock tree with the early SRAM clock
====================================

This was the first run past placement, on the database of the placement with shared tie cells and
scan chains, at ``LANES`` = 17 on 4 threads. The clock tree step took 2 minutes 39 seconds, of which
the hook after the tree builder took 134 seconds. The stage was started with ORFS's ``do-cts`` on
the existing placement, since the RTL changed while it ran.

Tree
----

The tree builder balances the registers alone: ``flow/pre_cts.tcl`` takes the seven SRAM clock
pins off the net first. Leaves drive eight sinks at most (``CTS_CLUSTER_SIZE`` = 8), the kit's
fanout limit. Root buffers stand 400 um apart. With 100 um, the root's wire across half the die
took 22 buffers in a row, and the window registers were clocked at 3.98 ns at the slow corner::

   0.128    2.025 ^ clkbuf_1_1_3_clk_regs/X (sg13g2_buf_16)
   0.128    2.154 ^ clkbuf_1_1_4_clk_regs/X (sg13g2_buf_16)
   ...
   3.979 ^ u_corr.tap_load_q_reg/CLK (sg13g2_sdfrbpq_1)

``flow/post_cts.tcl`` then does four things before timing repair:

* A ``sg13g2_buf_16`` goes beside each clock pin. The tree builder skips a net that already has a
  buffer (``CTS-0105``), so these come after it.
* The tree builder hung the 32 leaf buffers of each lane's gated branch, and 16 of ``axil_clk``, on
  one root buffer, twice the fanout limit. Branch point buffers
  (``-branching_point_buffers_distance 10``) cured that but raised the mean latency of clk from
  3.1 to 3.5 ns, so the hook splits such loads instead, here over 70 buffers.
* Delay cells at the root of ``axil_clk`` bring its registers to the mean latency of clk, since the
  two clocks are timed as synchronous.
* Each SRAM clock pin gets a trunk of its own from the latest tree node within 2 mm that is early
  enough, with a buffer at each end and delay cells at its start, aimed 0.8 ns ahead of the mean
  latency of the registers that drive the SRAM's inputs.

Two faults were found on the way. The first trunk had its only buffer at the tree node, and three
SRAM clock pins broke the SRAM's slew limit::

   u_bufs.u_ref2_ram.u_macro/A_CLK         0.38    0.68   -0.30 (VIOLATED)

A buffer beside the pin cured it. The ideal latency of -0.8 ns that the constraints give the SRAM
clock pins before the tree also stayed in the SDC that the flow writes, and overrode the propagated
arrival::

   -0.800   -0.800   clock network delay (ideal)
            -0.750 ^ u_bufs.u_ref2_ram.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)

The hook now removes it with ``unset_clock_latency`` before it measures anything.

Latencies
---------

Mean latency and range over the registers, in ns, midway between early and late as sign-off
measures it:

==================  ====================  ====================
registers           slow_1p08V_125C       fast_1p32V_m40C
==================  ====================  ====================
clk, all (8,571)    2.81 (2.49 to 3.38)   1.71 (1.52 to 2.17)
clk, lanes (2,839)  2.81 (2.49 to 2.96)   1.67 (1.52 to 1.74)
clk, blend (346)    2.96 (2.63 to 3.38)   1.89 (1.64 to 2.17)
axil_clk (609)      2.87 (2.75 to 2.89)   1.25 (1.20 to 1.27)
==================  ====================  ====================

The SRAM clock pins lead the registers that drive them::

   u_bufs.u_cur0_ram.u_macro clock 1.93 ns, 0.85 ns ahead of its 75 registers, 0 delay cells
   u_bufs.u_prev0_ram.u_macro clock 2.05 ns, 0.71 ns ahead of its 75 registers, 1 delay cells
   u_bufs.u_ref2_ram.u_macro clock 2.21 ns, 0.60 ns ahead of its 75 registers, 0 delay cells

``ref2`` at the east end gets only 0.60 ns, since no tree node within 2 mm is earlier.

Repair
------

After the tree the constraints are read again with ``clock_tree_built`` set, and setup and hold are
repaired at both corners with a hold margin of 0.03 ns::

   [INFO RSZ-0094] Found 11 endpoints with setup violations.
   [INFO RSZ-0046] Found 337 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 342 hold buffers.
   tns max 0.00
   wns max 0.00
   worst slack min 0.02

=======================================  ===============  ===============
item                                     placed           after the tree
=======================================  ===============  ===============
standard cells                           69,820           72,580
standard cell area                       1,121,896 um2    1,214,338 um2
worst setup slack, slow corner           0.00 ns          0.00 ns
worst hold slack                         0.09 ns          0.02 ns
=======================================  ===============  ===============

Open items
----------

* At the fast corner ``axil_clk`` reaches its registers 0.46 ns ahead of clk, since the delay cells
  speed up more than the tree's buffers. Hold repair covers the paths between the clocks.
* The blend's gated branch runs up to 0.4 ns late after the split. Setup and hold are met.
* The tree uses only ``sg13g2_buf_16``, about 75,000 um2. With ``sg13g2_buf_4`` at the leaves a
  trial of the tree builder alone used 48,000 um2 at the same latency. It is not in the flow yet.
