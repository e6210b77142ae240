Power recovery by clock gating
==============================

Release 1.1 signed off at 65.5 mW on the workload. Sign-off's power table of its rebuild at f08b968
put 38.9 mW of it into the registers, nearly all internal power at their clock pins, and 11.8 mW into
the clock leaves. The groups outside the correlator load in under 8% of the workload's cycles
(``scripts/register_activity.sh``), so release 1.2 puts them behind 40 new clock gates, 54 in all. The
derivation by group is in the specification's Power section, and the review of the plan in
``doc/design_review.rst`` (G1 to G9).

What was gated
--------------

Each enable is the OR of the load conditions of the registers behind the gate, the unit's reset
included, so every register loads in the cycles it did before. Registers that load on every cycle
stay on the free clock: port registers, pipeline valids, the input FIFOs, the port handshake flops
and the warp field's first stage. The specification's Power section lists every gate with its flops
and enable. Flops behind gates, by the CTS report of the release runs (``clock_gated_leaves.tsv``):

======================================  =========
gates                                   registers
======================================  =========
13 lanes, as before                     1,339
13 normalizer input slots               832
blend, as before (left to the tree       332
builder, 3 mm across)
40 others (CSR and table on axil_clk)   3,141
======================================  =========

Behaviour
---------

``make trace-compare`` built the 12 bench tests on the RTL of f08b968 and on the release 1.2 RTL,
traced every output port of ``spf`` with Verilator's own VCD and compared the traces change by change.
Its run on the release RTL read::

   12 tests of 12 compared, 392082 output changes in all
   TRACE COMPARE PASS

Its self-test, the same RTL with ``out_tvalid`` one cycle late, fails in all 12 tests (first
difference of the workload at 10074.316 ns, clk cycle 1159). The locked bench passes with
``bench_block_cycles`` 4,422, and ``scripts/frame384.sh`` measures 1,722,344 cycles for a 384-row frame
as in release 1.1. Coverage and mutants pass their bars; the two survivors of the new draw stand in
``signoff/pending``.

Clock tree
----------

The first CTS database of the gated netlist (a working build, 8 threads) read::

   FAIL clk skew 0.564 ns, from u_outp.u_warp.u_queue.ax_q[0][1]_reg/CLK to
        u_corr.g_lane[12].u_lane.s_rr_q[23]_reg/CLK, above 0.43 ns

The tree builder balances a gate's clock pin like a register's, at about 1.7 ns at the slow corner,
and the gate's own branch (the gate, a buffer beside it, a branch and a leaf) adds about 0.67 ns. The
lanes came out 0.36 to 0.38 ns after the mean. Their gates sat four to a tree-builder leaf on a node
that already drove seven loads, so the move of one gate a level up found no room.
``flow/post_cts.tcl`` now moves the gates of a leaf together when all of them are late, and otherwise
taps a node of the right latency within 400 um, in two passes. The next CTS database read 0.371 ns
(slow) and 0.135 ns (fast), with the SRAM leads at 0.70 to 0.91 ns (slow). The slowest gate enable had
0.216 ns of setup slack there with placement parasitics (``u_outp.u_seq.u_gate_progress``), the next
1.223 ns.

Under the gates the registers sit on full leaves after the regrouping. In the CTS database of the
first release run, the 50 regrouped gates held 5,312 registers on 687 leaves (7.7 a leaf), against
1,011 leaves (5.3 a leaf) as the tree builder left them. A lane's 103 registers went from 16 leaves
of 6.4 to 13 of 7.9, and a slot's 64 from 16 leaves of 4 to 8 of 8.

Release runs
------------

Each was one ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder in a clean clone, 8
threads.

*First run, commit 8669b44.* ``SIGNOFF FAIL spf: 28 passed; failed: clocks``::

   fail slew/func/typ_1p20V_25C: 219.74 ps (at most 150), u_outp.u_seq.vs_rows_freed[5]_reg/CLK;
        4 of 8451 pins over

The own clock report read 0.621 ns of skew at the slow corner, from 1.905 to 2.526 ns. Three gates
whose registers spread over 1.2 to 1.7 mm (the output sequencer's progress, the ``cur_`` and ``ref_``
inputs' counters) had been left on the tree builder's leaves of four over long wires, and their far
registers were late and slow. The fix regroups every gated branch up to 2 mm across, which leaves only
the blend to the tree builder. Power already read 43.33 mW.

*Second run, commit 151d75d.* ``SIGNOFF FAIL spf: 28 passed; failed: electrical``::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _166369_/Y 302.2 fF (at most 300)

The clocks check passed. The sg13g2_inv_1 was under 278 fF at the ECO's start, below the 8% margin,
and grew 9% in the ECO's full reroute, so the ECO now judges drivers with 15% margin. The own checks
failed only the clock report::

   FAIL clk skew 0.434 ns, from u_bufs.u_cur_in.port_rows_q[7]_reg/CLK to
        u_corr.g_lane[12].u_lane.s_rr_q[23]_reg/CLK, above 0.43 ns
   FAIL u_bufs.u_ref2_ram.u_macro clock at 0.689 ns, 0.174 to 0.204 ns ahead of its 75 registers,
        outside 0.20 to 1.05 ns

Skew was 0.298 ns on the CTS database of this run and grew by 0.136 ns with routing and the ECO,
where the lanes at the east end came out latest. ref2's lead at the fast corner fell from 0.29 to
0.17 ns in the same steps.

*Third run, commit 9bd460e.* It carried only the ECO's new capacitance margin, so its tree would have
repeated the second's, and it was stopped at the clock tree stage.

*Fourth run, commit bcb8424.* Gates moved up from 0.05 ns late instead of 0.1 ns, and each SRAM
trunk aimed at 0.9 ns of lead instead of 0.8 ns, since routing took up to 0.17 ns of the lead that
the tree gave. On its CTS database, read with placement parasitics, ref2's lead came out at 0.82 to
0.86 ns slow and 0.30 to 0.34 ns fast, but the skew at the slow corner rose from the second run's
0.298 ns to 0.421 ns::

   PASS clk skew 0.421 ns, from u_bufs.u_cur_in.port_rows_q[7]_reg/CLK to
        u_corr.g_lane[12].u_lane.s_rr_q[23]_reg/CLK, within 0.43 ns

The tree grows about 0.13 ns of skew between CTS and the routed database, so this run can't pass the
own clock report. Its sign-off, read while its last checks still ran, passed the clocks check and
failed the capacitance limit once more, on a flop that the ECO's 15% margin had not selected::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_bufs.u_ref_in.low_q[6]_reg/Q
        312.1 fF (at most 300)

Its load grew by over 15% in the ECO's reroute. A margin alone does not hold it: the ECO needs a
second capacitance round on the parasitics of its own reroute. The moves are greedy in the database's order: with the lower threshold, 54 moves
against 35, gates that were only a little late took the free places above the east-end lanes, and
lane 12's gate found none. A trial on the same placement that took the latest gates first did worse
(0.491 ns, lane 9 latest), so it was not kept, and the threshold is back at 0.1 ns with the 0.9 ns
lead and the ECO's 15% margin. Allocating the tap places over all gates at once, rather than one
gate at a time, is the fix still open.

*Where the skew grew.* A working build of main at 3625453 (8 threads, the second run's tree stage
with the 0.9 ns lead) was read stage by stage with ``scripts/clock_report.tcl``'s measure, one
register at a time. It gave 0.298 ns of skew at the slow corner on the CTS database, as the second run
did, and 0.360 ns on the routed database with sign-off's extraction (0.164 ns fast, ref2's fast lead
0.236 ns). The rest of the second run's 0.434 ns came from the ECO: its long-leaf rule puts a
sg13g2_buf_16 halfway along any clock wire of over 500 um to a ``CLK`` pin, and all nine such wires
ran to clock gates, not registers, 515 to 1,032 um from the tree nodes that the tree stage had moved
them to (lanes 6, 8, 9, 10 and 12, the slots of lanes 11 and 12, the ``cur_`` word and the ``prev_``
beat gates). A repeater there adds its delay to the whole branch, about 0.1 ns. A gate's clock input
may take 2.5 ns of slew and sign-off's clock slew counts register pins, so the rule now applies to
registers only. With extracted parasitics the three branches furthest out of the mean were the
``ref_`` word (0.075 to 0.176 ns late), the output sequencer's progress (0.055 to 0.162 ns late) and
the ``cur_`` beat (0.184 to 0.022 ns early), none of them feeding an SRAM.

*ECO alignment.* ``flow/clock_align.tcl`` now runs in the ECO on the extracted parasitics, before
repair: each gated branch whose registers lie more than 0.14 ns from the mean of clk gets a tap of the
right latency within 400 um, all gates from one reading of the latencies, the furthest out first,
with at most eight loads a node, and with every SRAM lead kept inside 0.53 to 1.02 ns (slow) and 0.23
to 1.02 ns (fast). On the working build it moved those three gates (+0.061, -0.131 and -0.145 ns at the
slow corner) and placed no repeater. After the ECO's reroute the skew read 0.303 ns slow and 0.160 ns
fast, and ref2's fast lead 0.233 ns (own clock report PASSED); the flow's view of sign-off's
extraction gave +0.159 ns of setup and +0.042 ns of hold.

*The second capacitance round.* Extracted again after its reroute, the working build had no driver
within 5% of the limit. That extraction ran in the ECO's own session, and sign-off's routing check of
the database written after it failed Metal2 to Metal4 minimum area in 9,818 places and Metal2 spacing
in 6, and the DRC deck M2.b in 3, where the router had reported none: a DEF written before and after
``spf_extract`` on the routed base database differs in 1.29 M lines (98 MB against 67 MB), so the
extraction rewrites the wires that it reads. The round now writes the database and extracts it in an
openroad session of its own (``flow/eco_probe.tcl``). Rerun so on the same working build, sign-off's
routing, drc and electrical checks passed.

*Fifth run, commit a69c690.* ``SIGNOFF PASS spf: 29 passed`` (record not applicable, since the run
renews it) and ``OWN CHECKS PASS``. It is the release 1.2 build. Its ECO read the same routed tree as
the working build (0.360 ns of skew, slow), moved the same three gates, placed no clock repeater,
sized 19 drivers up for capacitance, and its probe after the reroute found no driver within 5% of the
limit::

   Clock tree in capacitance round 1, slow corner: registers 1.890 to 2.193 ns, skew 0.303 ns
   Capacitance round 1: 0 drivers within the margin of the capacitance limit or over it.

Sign-off read 43.03 mW on the workload, setup +0.159 ns (func, slow) and hold +0.042 ns (shift,
fast), every electrical limit met (19 of 19 items), and routing, DRC and LVS clean. The own clock
report::

   PASS clk and axil_clk skew 0.303 ns over both trees, means 0.077 ns apart, within 0.43 ns
   PASS u_bufs.u_ref2_ram.u_macro clock at 0.631 ns, 0.233 to 0.261 ns ahead of its 75 registers,
        within 0.20 to 1.05 ns

Power, before and after
-----------------------

Sign-off's power tables of the release 1.1 rebuild, of the second release 1.2 run and of the fifth,
the release 1.2 build, read by ``scripts/group_power.py`` (mW, typical corner, activity of
``test=workload`` on the final netlist):

=====================  ========  ========  ========
class                  1.1       1.2 run2  1.2
=====================  ========  ========  ========
registers              38.93     23.07     23.06
clock leaves           11.80     5.95      5.92
clock branches         3.59      2.04      2.03
clock trunk            1.80      2.44      2.44
clock delay cells      0.23      0.73      0.54
clock gates            0.08      0.16      0.16
SRAM clock feeds       0.27      0.47      0.40
clock dummy loads      0.84      0.47      0.47
clock port buffers     0.05      0.05      0.05
logic and other cells  7.58      7.65      7.65
SRAMs                  0.31      0.31      0.31
total                  65.48     43.33     43.03
=====================  ========  ========  ========

By group, flops and the leaves that drive them, release 1.1 against the release 1.2 build:

========================================  ======  ======  ======  ======  ======
group                                      flops  leaves   flops  leaves   saved
                                             1.1     1.1     1.2     1.2        
========================================  ======  ======  ======  ======  ======
lanes                                       9.72    2.14    9.69    1.64    0.53
normalizer input slots                      3.15    1.30    0.27    0.05    4.13
window                                      2.76    0.75    2.75    0.76    0.00
block sums                                  0.67    0.16    0.68    0.18   -0.03
normalizer                                  1.50    0.53    0.35    0.07    1.61
correlator control                          1.33    0.38    1.33    0.41   -0.03
vector store                                2.69    0.88    0.00    0.00    3.57
warp field                                  1.80    0.57    0.92    0.29    1.16
warp queue                                  3.14    1.01    0.46    0.13    3.56
blend                                       0.21    0.04    0.21    0.07   -0.03
stream output                               0.72    0.21    0.08    0.05    0.80
output sequencer                            1.01    0.34    0.19    0.09    1.07
CSR and table                               1.50    0.51    0.02    0.01    1.98
frame queue and status                      0.50    0.15    0.04    0.01    0.60
stream inputs                               4.01    1.42    1.87    0.64    2.92
SRAM ports                                  2.28    0.79    2.28    0.77    0.02
SRAM wrappers                               1.89    0.58    1.89    0.73   -0.15
band buffers, reset synchronizers, top      0.05    0.04    0.05    0.03    0.01
total                                      38.93   11.80   23.06    5.92   21.75
========================================  ======  ======  ======  ======  ======


The saving of 21.8 mW in flops and leaves matches the derivation's 19.5 mW for the gated groups plus
the lanes' fuller leaves. The trunk repeaters and delay cells, 104 and 43 in the release build against
57 and 19, take 0.95 mW more. The block lands at 43.03 mW, 34% below release 1.1, against the 52 mW
asked for and the 46 mW goal.

Timing, before and after
------------------------

===========================  =====================  =====================  =====================
item                         1.1 (f08b968)          1.2, second run        1.2 (fifth run)
===========================  =====================  =====================  =====================
setup, slow                  +0.078 ns              +0.050 ns              +0.159 ns
hold, fast                   +0.032 ns              +0.056 ns              +0.042 ns
skew, slow / fast            0.309 / 0.179 ns       0.434 / 0.207 ns       0.303 / 0.160 ns
clk mean latency, slow       1.862 ns               2.021 ns               2.023 ns
SRAM lead, slow              0.56 to 0.89 ns        0.59 to 0.91 ns        0.67 to 0.99 ns
SRAM lead, fast              0.21 to 0.40 ns        0.17 to 0.40 ns        0.23 to 0.45 ns
placed cells                 66,079                 61,722                 61,689
cell area                    1,065,200 um2          1,040,939 um2          1,039,850 um2
===========================  =====================  =====================  =====================

The worst setup path of the second run is in the warp queue, ending at ``dup_q[2]`` (+0.050 ns by the
flow's view of sign-off's extraction), where release 1.1's was in the ``cur_`` input's ready logic
(+0.078 ns). In the release 1.2 build the warp queue's ``dup_q[2]`` follows at +0.195 ns by the same view, and the
worst path runs from the output sequencer's ``pixel_column[0]`` to the warp field's change mark
``change_q[1]`` (+0.159 ns); the worst hold path is a shift-mode path into cur1's ``A_DIN[59]`` at the
fast corner (+0.042 ns). Both are in ``runs/signoff.rst``.

Layout
------

.. image:: power_recovery.png

The routed database of the release 1.2 build (fifth run), drawn from its GDS by
``scripts/layout_picture.py``.

Open
----

- The blend's branch keeps the tree builder's leaves, 49 of 6.8 registers.
- The ECO's alignment reads the routed tree once, before its repair and reroute; its probe after the
  reroute logs the spread (0.303 ns in the release build) but moves nothing. A branch that the reroute
  pushed out of the window would stand until the own clock report fails it.
- The ECO's second capacitance round has had no driver to mend in any run so far, so its mending and
  incremental reroute have not yet run; in the release build the first round's 15% margin left no
  driver within 5% of the limit.
