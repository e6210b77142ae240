First global route
==================

This run routed the clock tree's database globally, at ``LANES`` = 17 on 4 threads. The stage took
5 minutes 55 seconds, most of it in pin access and in repair.

Settings
--------

The tracks follow the cell grid from the floorplan on (0.48 um across, 0.42 um up, on Metal1 to
Metal5). The global router's layer adjustments are set in ``flow/pre_grt.tcl``, after placement,
because the placer reads them too: 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5.
Signals use Metal2 to Metal5.

Congestion
----------

The placer had estimated 14.5% of the tiles overflowed on this placement (23.9% on the second
placement, which still had 10,308 tie cells). The global router found room everywhere::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          270556        117120           43.29%             0 /  0 /  0
   Metal3          478806        207935           43.43%             0 /  0 /  0
   Metal4          672058         98759           14.70%             0 /  0 /  0
   Metal5          808111        127329           15.76%             0 /  0 /  0
   Total          2229531        551143           24.72%             0 /  0 /  0

   [INFO GRT-0018] Total wirelength: 5354884 um

The placer's figure comes from its own estimate with a flat adjustment of 0.3 on every layer, and it
does not track the router. The channels between the SRAMs are 40 um wide and covered by the two
20 um halos, so no logic is placed in them, and the router crosses them on Metal2 to Metal4. Since
nothing overflowed, density, channels and pins were left as they were. The router's own figure is
the one that counts from here on.

Repair
------

With global-route parasitics setup read 0.52 ns worse than after the tree, and repair brought it
back to -0.02 ns. Hold needed 46 more buffers. Antenna repair left nothing::

   0* |  ... |   -0.521 |      -53.4 |      -22.3 |    114 | u_outp.u_warp.u_queue.class_q\[1\]\[1\]$_DFFE_PP_/D
   17* |  ... |   -0.022 |      -47.4 |       -0.0 |    114 | u_outp.u_out.out_tdata\[15\]_reg/D
   final |   0 |      46 |            0 |    +0.0% |   0.031 |   0.000 | u_bufs.u_cur1_ram.u_macro/A_DIN[43]
   [INFO GRT-0012] Found 154 antenna violations.
   [INFO GRT-0012] Found 0 antenna violations.

=======================================  ===============  ===============
item                                     after the tree   global route
=======================================  ===============  ===============
standard cells                           72,580           72,724
standard cell area                       1,214,338 um2    1,215,735 um2
worst setup slack, slow corner           0.00 ns          -0.02 ns
worst hold slack                         0.02 ns          0.03 ns
overflowed tiles                         14.5% (placer)   0
=======================================  ===============  ===============

Nothing was detailed routed or extracted, so the DRC count and the extracted slack are still open.

Second global route, through the Makefile
-----------------------------------------

``make BUILD=build/flow2-b NUM_CORES=4 grt`` then ran every stage from a clean folder on the
committed RTL, with the hooks as they now stand, including the repair of the reset bypass nets at
placement. It took 11 minutes 57 seconds. The tree led the SRAM clocks by 0.62 to 0.81 ns, global
route again found no overflow (24.71% usage), and repair ended at +0.008 ns of setup and +0.030 ns
of hold with 72,725 cells and 1,216,700 um2.
