Runs
====

Each row is one run of the flow through global placement at ``LANES`` = 17, on 8 threads. Timing
is read from the placed database at slow_1p08V_125C with ideal clocks, 5% OCV and the uncertainty of
the constraints, and hold at fast_1p32V_m40C. Overflow is the global placer's estimate of
overflowed routing tiles, since no run was routed. Area is that of the standard cells, without the
SRAMs.

================================  =======  ========  ========  =======  ========  ====  ============  ======  ===========
run                               stage    WNS ns    TNS ns    hold ns  overflow  DRC   area um2      cells   commit
================================  =======  ========  ========  =======  ========  ====  ============  ======  ===========
first placement                   placed   -1.68     -3.43     0.09     not read  n/a   1,140,554     75,071  uncommitted
second placement                  placed   -0.57     -18.32    0.09     23.9%     n/a   1,144,968     75,407  uncommitted
================================  =======  ========  ========  =======  ========  ====  ============  ======  ===========
