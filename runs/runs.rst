Runs
====

Each row is one run of the flow at ``LANES`` = 17 unless its name gives another count. Placed
databases are timed at slow_1p08V_125C with ideal clocks, 5% OCV and the uncertainty of the
constraints, and hold at fast_1p32V_m40C. After the clock tree the clocks are propagated and both
corners are timed, and at global route with the router's parasitics. Overflow is the global placer's
estimate of overflowed routing tiles for a placed run and the global router's count after that.
Area is that of the standard cells, without the SRAMs. Routed runs are at ``LANES`` = 13 and timed by
``signoff run`` with extracted parasitics in both modes at every corner; their DRC column counts the
sign-off's markers of the kit's main rules.

================================  =======  ========  ========  =======  ========  ====  ============  ======  ===========
run                               stage    WNS ns    TNS ns    hold ns  overflow  DRC   area um2      cells   commit
================================  =======  ========  ========  =======  ========  ====  ============  ======  ===========
first placement                   placed   -1.68     -3.43     0.09     not read  n/a   1,140,554     75,071  uncommitted
second placement                  placed   -0.57     -18.32    0.09     23.9%     n/a   1,144,968     75,407  uncommitted
third placement                   placed   +0.15     0.00      0.09     23.8%     n/a   1,175,209     77,227  2cdfe8a
ties and scan chains              placed   0.00      0.00      0.09     14.5%     n/a   1,121,896     69,820  788597e
clock tree                        cts      0.00      0.00      0.02     n/a       n/a   1,214,338     72,580  788597e
first global route                grt      -0.02     -0.0      0.03     0         n/a   1,215,735     72,724  788597e
second global route               grt      +0.01     0.00      0.03     0         n/a   1,216,700     72,725  788597e
13 lanes                          placed   0.00      0.00      n/a      14.5%     n/a   1,016,939     63,185  788597e
first route                       routed   +0.03     0.00      +0.003   0         n/a   1,102,981     65,880  82416a1
second route                      routed   met       0.00      met      0         n/a   n/a           n/a     0bed208
third route                       routed   -1.14     -6.07     +0.02    0         0     1,114,300     66,255  22b5823
third route, ECO 1                eco      -0.13     -1.47     +0.06    0         n/a   n/a           n/a     22b5823
third route, ECO 2                eco      +0.13     0.00      +0.06    0         0     1,114,834     66,319  8357d43
third route, ECO 3                eco      -0.19     -0.49     +0.065   0         0     1,116,000     66,501  7e4257c
fourth route, failed at cts       cts      n/a       n/a       n/a      n/a       n/a   n/a           n/a     ea84951
fourth route                      grt      +0.04     0.00      +0.08    0         n/a   n/a           n/a     6a78826
fourth route                      routed   -0.08     -0.15     +0.050   0         n/a   n/a           n/a     6a78826
fourth route, ECO 1               eco      stopped   n/a       n/a      n/a       n/a   n/a           n/a     0f4988d
fourth route, ECO 2               eco      +0.125    0.00      +0.050   0         0     1,110,900     66,091  5273055
fourth route, ECO 3               eco      +0.071    0.00      +0.042   0         n/a   n/a           n/a     cf9ae15
fourth route, ECO 4               eco      -0.015    0.00      met      0         n/a   n/a           n/a     cd5c6b7
fourth route, ECO 5 (release)     eco      +0.103    0.00      +0.048   0         0     1,110,589     66,040  4228c89
pin-plan route                    grt      +0.013    0.00      +0.08    0         n/a   n/a           n/a     d9c8593
pin-plan route                    routed   -0.246    -4.93     +0.072   0         n/a   n/a           n/a     d9c8593
pin-plan route, ECO               eco      +0.137    0.00      +0.072   0         0     1,109,500     n/a     d9c8593
release 1.1 build, ECO            eco      +0.078    0.00      +0.032   0         0     1,065,200     66,079  80d47c1
gated, working build, CTS         cts      0.00      0.00      +0.08    n/a       n/a   n/a           n/a     8669b44
gated, working build              grt      0.00      0.00      +0.08    0         n/a   n/a           n/a     8669b44
gated, release run 1, ECO         eco      +0.094    0.00      +0.006   0         0     1,041,789     61,747  8669b44
gated, release run 2, ECO         eco      +0.050    0.00      +0.056   0         0     1,040,939     61,722  151d75d
gated, release run 5, ECO         eco      +0.159    0.00      +0.042   0         0     1,039,850     61,689  a69c690
motion ECO run 1                  eco      -3.37     -228.1    +0.042   0         0     1,056,460     62,700  uncommitted
motion ECO run 3                  eco      -0.82     -23.56    +0.041   0         n/a   n/a           n/a     uncommitted
motion ECO run 6, working build   eco      +0.033    0.00      +0.041   0         0     1,057,396     62,777  0acc531
motion ECO, release 1.3 run       eco      +0.033    0.00      +0.041   0         0     1,057,396     62,777  0acc531
spare ECO, working build          eco      +0.143    0.00      +0.043   0         0     1,070,852     63,742  ed2d8a2
relayout trial, routed            routed   -0.200    -0.23     +0.037   0         n/a   n/a           n/a     642c97a
relayout trial, ECO               eco      +0.163    0.00      +0.044   0         n/a   1,055,705     62,585  642c97a
release 1.4 run 1, routed         routed   -0.194    -3.03     +0.011   0         n/a   n/a           n/a     1e85b92
release 1.4 run 1, ECO            eco      +0.098    0.00      +0.042   0         1     1,054,070     62,504  1e85b92
SRAM diodes, working build, ECO   eco      +0.199    0.00      +0.050   0         0     1,067,069     64,927  4405b97
release 1.5 run, ECO              eco      +0.199    0.00      +0.050   0         0     1,067,069     64,927  48cc128
================================  =======  ========  ========  =======  ========  ====  ============  ======  ===========

The release 1.3 run is the clean-clone ``make signoff`` of 0acc531 (``runs/signoff.rst``), confirmed
at a102ce1; its figures equal those of run 6 in the working build.

The spare ECO row is the working build's database at ed2d8a2 (``runs/spare_cells.rst``), which no
release run has built yet.

The relayout trial is the new layout of revision 1 without the ``prev_`` slot mend, in a working build
(``runs/relayout.rst``). Its ECO row is the flow's view of sign-off's extraction, and its own clock
report failed on skew. Release 1.4 run 1 is the clean-clone ``make signoff`` of 1e85b92, timed by
sign-off, whose only failure was the one M2.b notch that the GDS patch stage of f98fe88 fills.

The SRAM diodes row is ``make signoff`` on the working build of 4405b97, which failed only the record
check, against release 1.4's figures (``runs/sram_diodes.rst``). The release 1.5 run is the clean-clone
``make signoff`` of 48cc128, whose final database equals it byte for byte.
