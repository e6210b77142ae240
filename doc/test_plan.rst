Test plan
=========

The block is verified by one self-checking testbench, ``tb/spf_tb.sv``, that drives the four streams and
the AXI4-Lite slave of ``spf`` from its pins and compares every output beat with the reference model.
It was written from the specification and the interface note, and it does not look inside the design.
Three stream sources (``tb/spf_tb_source.sv``) present the ``cur_``, ``ref_`` and ``prev_`` beats of a case
as fast as the block takes them, unless a run makes them idle or holds them back.

A case is a folder in ``tests/cases/`` written by ``model/gen_cases.py`` from the bit-exact model in
``model/spf_model.py``. It holds the three input streams, the expected output beats, the table, the
settings of each frame, the expected ``STATUS`` and the tracked field. The case for table writes also
holds a second table and the output under it. The generator also checks that each
case shows what it was made for (the vectors it aims at, the clamps it should reach, the start frames),
and ``make model-check`` regenerates every case and compares it with the committed files.

Runs
----

``design.json`` lists the twelve runs of the sign-off bench. A run plays one or more sessions, and each
session after the first starts with ``rst_n`` in the middle of the run, so every run also resets the
``clk`` domain between its sessions.

=======================  ===============================  ==================================================
run                      sessions                         what it adds
=======================  ===============================  ==================================================
``test=workload``        workload                         the sustained workload: throughput figure, power
                                                          activity
``test=worstfield``      worstfield                       throughput with the worst field at 13 lanes
``test=stalls +seed=2``  workload, prevlag, workload      25% idle inputs and random ``out_tready`` bursts
                                                          of up to 48 cycles, a lagging ``prev_`` over
                                                          80-row frames, then swept stalls alone
``test=reset_clk``       reset_b, reset_c, reset_b        ``rst_n`` in mid-frame, through the synchronizer
                                                          and bypassed in test mode
``test=reset_axil``      reset_a                          ``axil_rst_n`` in mid-frame with transactions open
``test=heights``         heights                          heights 16 and 48, ``FRAME_ROWS`` rounding
``test=single_gap``      single, gap                      a lone frame and a 3,000-cycle gap between frames
``test=malformed``       malformed, markers_a, markers_b  stream errors and ``STATUS``
``test=csr``             reset_a, count, tablewrite       registers, collisions, ``FRAME_COUNT`` above 7,
                                                          table entries rewritten while they are in use
``test=still_dyclamp``   still, dyclamp, prevreuse        no motion, the vertical clamps, and ``prev_``
                                                          slots reused at row ends under long ``out_``
                                                          stalls
``test=negcorr_flat``    negcorr, faint                   exclusions, ties and weak texture
``test=enables``         enables, reflag, prevslot,       ``TRACK_EN``, ``BLEND_EN``, a lagging ``ref_``,
                         oneengine                        ``prev_`` readiness at a turn and a one-engine
                                                          DMA
=======================  ===============================  ==================================================

Every run is short, because the mutant and gate-level checks repeat them, and the sign-off asks for
the twelve to stay under 40 s together in Verilator (``rtl_simulation_s`` of the bench check). With
the 32-row prevlag case they took 21 to 23 s. The 80-row case adds 297,818 cycles to the stall run (1,345,461 against
1,047,643). Run alone twice with each case, in turn on one machine, the stall run took 7.6 and 8.5 s
against 6.8 and 6.3 s. The sign-off allows twelve runs, so the table writes are a session of the
register run, the lagging ``prev_`` stays a session of the stall run, and the ``prev_`` readiness cases
are sessions of the enables run, and the row-end slot case is a session of the clamp run, rather than
runs of their own.

The prevslot and oneengine sessions take the enables run from 257,837 to 1,080,049 cycles. Run alone on
a loaded machine, the enables run took 8.3 s against 3.2 s before, prevslot 2.5 s and oneengine 4.3 s.
Three bench checks on that machine, at a load of 10 to 13 on 15 cores, read ``rtl_simulation_s`` 35.0
to 41.6, and one without the two sessions at a lighter load read 30.4. The twelve runs are therefore
close to the 40 s.

The prevreuse session takes the clamp run from 595,789 to 761,315 cycles, of which 9,024 are
stalled. Alone it took 0.8 s, and the clamp run 3.6 to 3.7 s. Two bench checks with it, at a load of
7 to 8 on 15 cores, read ``rtl_simulation_s`` 31.3 and 29.3.

Cases
-----

============  ======  ===========================================================================
case          frames  content
============  ======  ===========================================================================
workload      4       speckle scene with structures, smooth sub-pixel motion, 32 rows
worstfield    3       neighboring blocks at (+6, +8) and (-6, -8), clamped where they would
                      leave the frame, 32 rows
still         3       the same scene three times, with little decorrelation
dyclamp       2       64 rows whose block rows alternate dy = +8 and -8, so the field reaches
                      both clamps (qy = 31 and -32)
negcorr       2       a block with correlation -0.5 at one offset and +0.45 at another, a stripe
                      block with exact ties, a flat block and an anechoic search area
faint         2       one grey level of texture, so that an error of 64 in a lane's S_rr would be
                      as large as var_r, and every lateral offset wins somewhere
heights       5       ``FRAME_ROWS`` values 0x010, 0x000, 0x01F, 0x030, 0x03A (heights 16, 16,
                      16, 48, 48), with a height change
single        1       one start frame, output in full with ``tlast`` on its last row
gap           2       two frames, played with a gap between them
malformed     3       junk before the first ``tuser``, short and long rows, a missing and an
                      extra ``tuser``
markers_a/b   3       flipped ``tlast`` and ``tuser`` that move no data
enables       5       every combination of ``TRACK_EN`` and ``BLEND_EN``
reflag        7       ``ref_`` four frames behind ``cur_`` while tracking is off, then in step
prevslot      2       48 rows, a start frame and a tracked frame, with every ``prev_`` beat offered
                      as soon as the source has it
oneengine     3       64 rows, a start frame and two tracked frames, sent by a one-engine DMA
prevreuse     3       32 rows: a start frame, a tracked frame whose block row 1 moves by dy = -8
                      (block row 0 stays at 0) and an untracked frame, with ``prev_`` offered freely
                      and ``out_`` stalled for 96 cycles near every row end
prevlag       3       80 rows: a start frame, an untracked frame and a tracked frame whose block
                      rows 0 to 3 move by dy = +8 and block row 4 by -8, with ``prev_`` sent
                      only as late as the output allows (row y + 8 after output row y - 1)
reset_a/b/c   2 or 3  short sessions for the reset and register runs
count         12      untracked 16-row frames, so that ``FRAME_COUNT`` reaches 12
tablewrite    3       32 rows of exact block copies (score class 7 everywhere), frame 1 lifted by
                      128 and frame 2 brought back, so frame 1 reads only entries 60 to 63 and
                      frame 2 only 56 to 59, and 99.9% of the pixels differ between the two tables
============  ======  ===========================================================================

The cases lanes13 and lanes21 serve ``scripts/lanes_check.sh`` (``make lanes-check``), which builds the
model and the RTL at 13 and 21 lanes and compares them. The case frame384 is written only on demand,
by ``scripts/frame384.sh`` (``make frame384``), which runs four frames of 384 rows.

Lagging persisted stream
~~~~~~~~~~~~~~~~~~~~~~~~

The output may begin row y only once the persisted rows up to min(y + 8, H - 1) of its frame are in
(*Specification*, Slot rules). In the prevlag case the bench releases persisted row y + 8 only when
``out_`` has taken row y - 1, so every output row waits for its last persisted row. A design that
begins a row too early samples whatever the ring slot held before, and the output beats show it.

The rows that the output waits for are counted across frames from ``rst_n`` (*Specification*, Ring
positions). The case runs three frames of 80 rows, the tallest of the bench, and the untracked frame
in the middle moves the persisted base to 80. The tracked frame's rows 0 to 39 then wait for global
prev rows 88 to 127, where bit 6 of the count is set. Its rows 0 to 55 sample at qy = +31, with three
quarters of the weight on row y + 8, the row that arrives last. In every other case ``prev_`` runs
ahead of the output, so a count that is 64 rows too low changes nothing there. Row 0 of a tracked
frame also waits for its block row to be tracked, so its persisted rows are in before it begins.

Persisted readiness and the one-engine DMA
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The prevslot case times the ``prev_`` slot rule where it is tightest. Its ``prev_`` frame is the output
of frame 0, offered at one beat a cycle from the start, so rows 0 to 31 fill the ring and rows 32 to 47
each wait for their slot. Row g becomes free at the edge at which ``out_`` takes the last beat of row
g - 24 of frame 1. For row 47 that edge starts the wait of ``out_`` at row 24 for block row 2, so the
slot must be released at the turn, while the output sends nothing.

The oneengine case is sent as a frame store with one engine for ``ref_`` and ``prev_`` would send it
(*Integration notes*, Streams and the DMA). The bench offers ``prev_`` freely and releases ``ref_`` row
r only once ``prev_`` has taken row r - 8, with rows counted from the session's first frame. That is the
least lead that the slot rules allow: while ``out_`` waits for row 16k + 8, tracking of block row k + 1
reads ``ref_`` rows up to 16k + 39, and ``prev_`` rows up to 16k + 31 are free. A design that releases a
``prev_`` row late never gets the ``ref_`` row that tracking waits for, and every stream stops.

Each frame of the session must therefore end within H/16 + 1 block-row steps of 72,000 cycles (360,000
at 64 rows) of the end of the frame before it, or of the session start. The extra step covers the frame
start, where the engine holds back the ``ref_`` rows of the next frame's block row 0 until ``out_`` nears
the end of the frame before, so that a frame of this session can take a little longer than the 288,000
cycles of four steps. When a frame misses its bound, the bench stops with an error that names the
frame, the output row and the rows taken on ``ref_`` and ``prev_``.

Both cases run with ``out_tready`` held high and without the frame-end probes of the revision 1 bench.

Persisted slots at row ends
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer frees persisted row y - 9 only when the warp launches the last pixel of row y - 1,
because at qy = -32 that pixel still samples row y - 9 after the sequencer has begun row y
(*Specification*, Slot rules). The prevreuse case makes that read count. In its tracked frame block
row 1 moves by dy = -8, so the drain outputs rows 24 to 31 back to back, each sampling row y - 8
alone. Block row 0 stays at dy = 0, since its offsets of -8 lie outside the frame. ``prev_`` is
offered at one beat a cycle from the start, so rows 16 to 23 of the ``prev_`` frame that pairs with
the untracked frame wait for exactly those slots.

Once ``out_`` takes beat 54 + r mod 8 of row r, counted from the session start, the bench stalls it
for 96 cycles. The warp then holds the row's last beats for longer than a ``prev_`` row takes to
arrive, so a slot that is freed before the last pixel launches is overwritten under the reads that
are still due. On the RTL as it stands a stall after beat 56, 57 or 58 leaves those reads waiting,
and the walk over eight beats allows for a few cycles more or less in the output path. With stalls
of 64 cycles the early slot of *Checks seen to fail* went unseen. Rows stay timed, with the stalled
cycles taken off, and the frame-end probes are left out because a stall could cover their hold.

Checks
------

Data and ports:

- Every ``out_`` beat is compared with the model, data and markers, bit for bit. A missing, extra or
  late-ending frame fails on the count of beats or on the watchdog.
- ``out_tvalid`` never falls and ``out_tdata``, ``out_tlast`` and ``out_tuser`` never change while a beat
  waits for ``out_tready``.
- At the end of a session every input beat has been taken, ``FRAME_COUNT`` equals the number of frames,
  ``STATUS`` equals the model's, and each bit clears by its own write of 1.
- While either domain is in reset none of its ports accepts a transfer (readies and valids low, judged
  from the third edge after the pin falls), and ``csr_bvalid`` and ``csr_rvalid`` come only for an open
  transaction.

Registers and resets:

- The register run reads every register, writes unmapped addresses and read-only registers, writes
  ``FRAME_ROWS`` values that round, clamp and carry high bits, and collides a write and a read on one
  address with address and data in either order. It writes table entries that no frame of the case
  reads, with byte strobes, and the next frame's settings while a frame runs.
- Table writes during blending (session tablewrite, ``out_tready`` held high): 36 writes rewrite the
  word that the blended pixels read, at the start, middle and end of rows 1, 6, 9, 14, 17 and 30 of
  both blended frames, which covers the tracking, the turn and the drain. Each write swaps the entries
  it selects between table.hex and table_b.hex, every fifth with one byte enable. Every pixel is
  judged under the rule of *Interface* (Table writes during blending): the model's output under the
  old entry before the write's cycle, either in it, and the new after it. The session fails when
  fewer than half of the writes have a pixel of a changed entry in the cycle after them.
- ``rst_n`` in mid-frame: ``STATUS`` and ``FRAME_COUNT`` read 0 during the reset, ``CTRL``, ``FRAME_ROWS``
  and the table keep their values, and a new session's first beats and a register read are taken in the
  first cycle after the reset. The second reset is applied in test mode, where the synchronizer passes
  the pin straight through.
- ``axil_rst_n`` in mid-frame with a read and a write address open: ``CTRL`` and ``FRAME_ROWS`` return to
  their reset values, the frame in progress keeps its settings, and accesses presented during the reset
  are taken in the first cycle after it.

Timing:

- A row of output takes at most 267 cycles from its first beat to the next row's first beat, in every
  run with all inputs valid, except the rows that wait for a block row to be tracked. With swept stalls
  the stalled cycles are taken off.
- The workload and worst-field runs print ``FIGURE block_cycles`` and the throughput at 384 rows, and
  fail above 4,500 cycles a block.
- In its first paired frame ``ref_`` takes its first 24 rows and ``prev_`` its first 32 at one beat a
  cycle.
- ``prev_`` follows the readiness rule of *Interface* (Input readiness) in every session without stream
  errors: a beat that is offered and free must be taken within 16 cycles. Row g is free once its
  ``cur_`` frame has begun and g - 32 is below Gp(n) + max(0, y - 8) while ``out_`` outputs or waits for
  row y of frame n, or below Gp(n) in a start frame (*Specification*, Slot rules). Here y follows from
  the last beat taken on ``out_``, counted at the edge that takes it. Each session prints the longest
  wait once free, overall and for beats freed at a turn, where ``out_`` waits for row 0 or row 16k + 8
  of a tracked frame above its last band, and how many beats were offered before their slot was free.
- ``cur_`` and ``ref_`` follow the readiness rules of *Interface* (Input readiness) in every session:
  a beat that is offered and free must be taken within 16 cycles. For ``cur_``, row g is free once
  ``out_`` has taken row g - 32, and a frame's first beat also needs the ``ref_`` and ``prev_`` frames of
  four frames back begun. For ``ref_``, row g is free once its ``cur_`` frame has begun and g < N + 48,
  with N from the last beat on ``out_``. Rows count from the session's first frame.
- With every input valid and ``out_tready`` high, neither ``cur_tready`` nor ``ref_tready`` stays low
  for more than 72,000 cycles while a beat waits (``ref_`` counted from its ``cur_`` frame's first
  beat). This is judged in every session without idle inputs, stalls, gaps, a paced ``prev_`` or a
  lagging ``ref_``. Each session prints its longest waits.
- With ``gap``, no output beat appears during the gap. With ``reflag``, ``ref_`` takes nothing while it
  is held back.

The RTL carries assertions of its own (FIFO and skid buffer overflow, output credits, the 12-cycle
warp-blend latency, beat order in the warp queue, one writer to the normalizer). They fire in the bench
runs, but the mutant check reads the RTL without them, so they add nothing there.

Sign-off checks fed by the bench
--------------------------------

==========  ======================================================================================
check       what it takes from the bench
==========  ======================================================================================
bench       all twelve runs end with BENCH PASS; ``bench_block_cycles`` from the workload run and
            ``bench_max_block_cycles`` over the runs that print it, each held to 4,500
coverage    lines and branches of the RTL over all runs, at least 90%
mutants     drawn mutants must fail some run: 26 of 30 over all modules, 14 of 20 in control logic
gatesim     every run on the synthesized and on the final netlist, from random starts and all ones
power       the activity of ``test=workload`` on the final netlist
==========  ======================================================================================

The draws of the mutant check, their survivors and what was done about them are in ``runs/mutants.rst``.
The workload's throughput and activity are in ``runs/workload.rst``.

Release 1.2 locked the testbench and its cases. Since then the prevlag case (*Lagging persisted
stream*), the revision 1 checks and the persisted readiness sessions (prevslot, oneengine and
prevreuse) have been added. The clock gates of release 1.2, a change of the RTL that was not to change
behaviour, were held to the RTL of release 1.1 by ``scripts/trace_compare.sh``, which traces every
output port of the twelve bench runs on both RTLs and compares them change by change. It ran at
a102ce1 and is outside the build since release 1.4, whose ``prev_`` mend changes when ``prev_tready``
rises.

Results
-------

We ran the function checks with the bench as it stands, with the 80-row prevlag case, each as
``signoff run signoff/spf.toml --only CHECK -j 4`` with an output folder of its own, the commands of
``make bench``, ``make coverage`` and ``make mutants`` apart from the folder. All passed:

=====================  ==========================================================================
check                  result
=====================  ==========================================================================
lock, design           2 of 2 and 14 of 14 items
bench                  12 of 12 runs BENCH PASS (16 of 16 items), ``bench_block_cycles`` 4,422,
                       ``rtl_simulation_s`` 37.3 on a shared machine, where the same check read
                       41.3 with the 32-row case
coverage               100% of 1,120 lines, 99.26% of branches (535 of 539, the warp field branches of
                       *Known weaknesses*)
mutants, default draw  29 of 30 over all modules, 20 of 20 in control logic, 430 s
mutants, draws 2 to 4  26, 26 and 26 of 30, and 19, 19 and 17 of 20 (``runs/mutants.rst``), with the
                       32-row prevlag case and not run again
=====================  ==========================================================================

The readiness checks print each session's longest waits. Over the twelve runs, and in the bench on the
frame384 case as ``make frame384`` runs it (which passed at 1,722,344 cycles a frame):

=========  ===================  =======================  ==================  ========
input      free beat waited     longest low, twelve      longest low,        bound
                                runs                     384 rows
=========  ===================  =======================  ==================  ========
``cur_``   2 cycles (reflag)    67,861 (dyclamp)         67,872              72,000
``ref_``   4 cycles             70,751 (dyclamp)         70,832              72,000
=========  ===================  =======================  ==================  ========

So the 16-cycle limit has 12 cycles to spare. ``cur_`` stays 4,128 cycles under the 72,000, because it
waits one block row of tracking less the eight rows output at its start. ``ref_`` waits a whole
block-row step less the 16 rows that it takes. A step at 384 rows takes about 71,760 cycles (4,486 a
block), so the margin of 1,168 cycles is about the throughput's own 240 cycles plus the time in which
those 16 rows are taken.

The ``prev_`` check times every beat that is offered once it is free. Over the twelve runs the
longest such wait was 7 cycles (worstfield, row 46 beat 28). The first ``prev_`` beat of a session
waits 4 cycles from the edge that takes the first beat of its ``cur_`` frame, and beats freed at a turn
waited at most 1 cycle. In the prevslot and oneengine sessions the block takes beat 3 of each waiting
row, the first beat behind its three-beat FIFO, before ``out_`` takes the row end that frees the slot by
the rule, so those rows show no wait at all. The oneengine frames 1 and 2 ended 287,456 and 289,611
cycles after the frame before, against the bound of 360,000.

In the tablewrite session the design changes over at the write's edge. The latest pixel with the old
entry was blended in the write's cycle and the earliest with the new entry in the cycle after, and all
34 pixels that were blended in a write's cycle took the old entry. 32 of the 36 writes had a pixel of a
changed entry in the cycle after them, at pixels 1 to 3 of a row start, 124 and 125 in mid-row and 252
and 253 at a row end.

In the prevlag session of the stall run ``ref_tready`` stayed low for up to 76,381 cycles with a beat
waiting. The 72,000-cycle bound is judged only with every input valid and ``out_tready`` high. Here
the lagging ``prev_`` and the idle inputs slow each turn, so a block-row step, and with it the wait of
``ref_``, takes longer. The 32-row case never filled the ``ref_`` ring, so it showed no such wait.

Mutant survivors
~~~~~~~~~~~~~~~~

With the 32-row prevlag case the default draw on the release 1.2 RTL left two survivors. One is now
caught and the other is equivalent:

- Bit 6 of ``prev_base_q + last_input_row_q`` stuck at 0 in the output sequencer's
  ``prev_rows_needed_q`` (``spf_outp_seq.sv:302``, mutant 29 of the draw) lowers the count of
  persisted rows that an output row waits for by 64 wherever the sum has bit 6 set, so those rows
  begin before their last persisted row is in. The stall run now fails on it with 202 mismatching
  beats, the first 4 to 9 beats of the tracked frame's rows 1 to 39. Rows 8 and 24 are not among them,
  because they wait for their block row to be tracked::

     MISMATCH frame 2 row 1 beat 0 (out beat 10304, cycle 602287): got tuser 0 tlast 0 tdata b39c838a, expected tuser 0 tlast 0 tdata af9b8b8e

- The ``cur_`` input's ``first_q`` after a frame opens stuck at 0 (``spf_stream_in.sv:123``, mutant 4)
  can't be seen at the ports. The descriptor marks a start frame when the frame is the first after
  ``rst_n`` or when its height differs from the height of the frame before, which ``rst_n`` sets to 0.
  The mutant drops the first of these terms. A height of 0 can't reach the input, since the
  specification allows heights of 16 to 384 (*Specification*, Frames and streams), and ``FRAME_ROWS``
  stores every write as 16 to 384 and resets to 384 (*Interface*, Registers). So the first frame after
  ``rst_n`` differs in height from 0 and is a start frame with or without the term, and every later
  frame is judged on its height alone in both. The check's prover starts from a state of zeros, in
  which ``FRAME_ROWS`` holds 0 until the first ``axil_rst_n`` or write and a frame can open with that
  height. The interface defines ``FRAME_ROWS`` only from its reset or a write on, so no allowed input
  sequence reaches that state. The mutant stays in ``signoff/pending`` with this reason.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each new check was run once on a deliberate fault, in scratch copies outside the repository. The
committed RTL and bench were not changed for it, and the faults are not part of ``make selftest-checks``.

- Table write a cycle late: a copy of ``rtl/spf_blend.sv`` whose coefficient is read from a copy of the
  table registered once more on ``clk``. ``test=csr`` fails with 32 mismatching beats, one for each
  write checked in the cycle after it, and the change-over moves to edge 2::

     MISMATCH frame 1 row 1 beat 0 (out beat 2112, cycle 272728): got tuser 0 tlast 0 tdata 7ca54135, expected tuser 0 tlast 0 tdata 7ca58135

- ``cur_`` slot a row late: a copy of ``rtl/spf_stream_in.sv`` with 31 cur slots. ``test=workload``
  fails::

     ERROR cycle 2351: cur_ held beat 3 of row 35 for more than 16 cycles with its slot free, out_ at beat 293

- ``ref_`` slot a row late: a copy with 47 ref slots. The block still runs at 4,422 cycles a
  block, and ``test=workload`` fails on the slot check alone::

     ERROR cycle 10638: ref_ held beat 3 of row 47 for more than 16 cycles with its slot free, out_ at beat 2048

- Low-time bound: a copy of the bench with the bound at 67,000 cycles. ``test=workload`` fails on both
  inputs::

     ERROR cycle 142616: ref_tready low for more than 67000 cycles with beat 3587 waiting
     ERROR cycle 144227: cur_tready low for more than 67000 cycles with beat 4611 waiting

- ``prev_`` slot a row late: the RTL of release 1.3 as laid out (a102ce1), which frees each persisted
  slot one output row after the rule. Eight of the twelve runs fail on the ``prev_`` check, every run
  whose ``prev_`` frames fill the ring, the first line below from ``test=workload``. In prevslot the
  slot of row 47 is released only when ``out_`` begins row 25, a whole tracking step late, and
  oneengine stops for good at row 24 of frame 1::

     ERROR cycle 145014: prev_ held beat 3 of row 32 for more than 16 cycles with its slot free, out_ at row 9 beat 2 of frame 1
     prev_ slot rule at turns: 53 beats freed at a turn, longest wait once free 67860 cycles (row 47 beat 3, out_ waiting for row 24 of frame 1)
     ERROR cycle 862875: oneengine frame 1 not complete 360000 cycles after the end of the frame before, out_ waiting for row 24 of frame 1, ref_ has taken 55 rows and prev_ 47

  A copy of the bench with a ``ref_`` lead of nine rows instead of eight ends every oneengine frame on
  that RTL bit-exact and within its bound, failing on the ``prev_`` check alone. So the hang comes from
  the late slot and not from the bench's engine.

- ``prev_`` slot a few cycles early: a copy of ``rtl/spf_warp_queue.sv`` whose ``row_launched`` takes
  ``row_end_q[0]`` inverted, so the sequencer frees row y - 9 at the launch of the second-to-last beat
  of row y - 1. This mutant survived every run before the prevreuse session. ``test=still_dyclamp``
  now fails in that session alone, with 6 mismatching beats, the last one to three beats of frame 1
  rows 26 to 28, and the other eleven runs pass::

     MISMATCH frame 1 row 26 beat 61 (out beat 3773, cycle 748360): got tuser 0 tlast 0 tdata 7b8596aa, expected tuser 0 tlast 0 tdata 5690b0b2

Known weaknesses
----------------

- The bench holds output timing to the 267-cycle row and the 4,500-cycle block. A change that costs a
  few cycles within these, such as a bubble kept in the warp field pipeline, a prev word read twice or
  a warp restart a cycle late, is not seen. Such mutants survive (``runs/mutants.rst``).
- The ``ref_`` rule takes the tracker's block row from ``out_``, which shows only a lower bound. In
  steady state the bound trails tracking by the start of the turn, but a design that frees ``ref_``
  rows late and still ahead of the output would pass.
- The 72,000-cycle bound on ``ref_`` is met with 1,168 cycles to spare at 384 rows (*Results*), since
  a block-row step there takes about 71,760 cycles. Frames of 384 rows run only outside sign-off.
- The bench runs at 13 lanes only, since sign-off builds the design without parameter overrides. 21
  lanes are covered by ``make lanes-check``, outside sign-off.
- The bench's frames are at most 80 rows tall. A whole 384-row frame runs only in ``make frame384``,
  outside sign-off, and ``FRAME_COUNT`` is never read above 12, so its wrap at 65,536 is not tested.
- Table writes during blending are judged only with ``out_tready`` held high, where the cycle of each
  pixel's table read is known from the pins. Four of the 36 writes check no pixel in the cycle after
  them: one landed between rows, and three changed a byte that the next pixel did not read.
- With 13 lanes and the exclusions, three branches of the warp field are unreachable: the lower clamp
  of the quarter-pixel vector on either axis and a sample left of column 0. Mutants there, and those
  whose effect only excluded offsets or zero weights would show, survive as equivalent on every input
  the specification allows, which the check's prover cannot see.
- The stall run uses one seed. Its random stalls do not time rows, so the swept stalls are the only
  stalls under a timing check.
- The power activity covers the whole workload run of 32-row frames, reset and start frame included,
  not a 384-row frame.
- Scan shift is tested only by ``scripts/scan_shift.sh`` on the netlist, and test mode in the bench
  only as the reset bypass.
- The default mutant draw of the release 1.2 RTL leaves one survivor, the ``cur_`` input's
  ``first_q`` after a frame opens stuck at 0, which no allowed input can reveal (*Mutant survivors*).
  It stands in ``signoff/pending`` under a project key.
- Some terms of the new clock gates' enables are redundant in every reachable state, or show only
  after a one-cycle reset, which the bench never applies: the warp field's column-load mark, the warp
  queue's beat-in-progress term, and the frame queue's cycle after reset. Mutants there would survive;
  the unit compares run while the gates were written covered them on scratch copies only.

Revision 1 bench
----------------

Revision 1 adds ``MOTION`` and ``REVISION`` (*Interface*, Frame motion), and its checks are part of
every bench run. Release 1.3 carried them in ``eco/motion.patch``, applied to a copy; from release
1.4 they stand in the bench itself. The model writes ``motion.hex`` into every case, one word for each frame that completes, and the bench first
checks each word against the sums of the case's ``field.hex`` (0 for start frames and frames with
``TRACK_EN`` = 0).

In every run the bench records each frame end (the clk edge B at which the last ``out_`` beat is taken)
and each ``rst_n``, and judges every ``MOTION`` and ``FRAME_COUNT`` read at the edge of its address
handshake: at or before B + 1 it must return the old value, after it the new one. After every frame
end it reads ``FRAME_COUNT``, ``MOTION`` and ``FRAME_COUNT`` again, and a session fails when a frame's
value was never read before the next frame ended. In the runs other than the workload, worstfield and
the table writes, the bench holds a frame's last beat and releases it so that a read lands at B, B + 1,
B + 2 or B + 3, which covers B + 1 both on and between ``axil_clk`` edges.

=====================  ======================================================================
run                    what it adds for ``MOTION``
=====================  ======================================================================
``test=heights``       frame 1's last beat held for 72,000 cycles while the tracker finishes
                       frame 2, reads every 8,192 cycles, then frame 1's value
``test=reset_clk``     ``rst_n`` while a frame's last beat is held with frame sums queued; the
                       next session reads 0 and then its own values
``test=reset_axil``    ``axil_rst_n`` alone while ``MOTION`` holds a nonzero value; a read
                       presented during the reset is taken at the first edge after it
``test=csr``           writes to ``MOTION`` ignored, a write and a read of it in one cycle,
                       ``CONFIG`` = 0x10D, 0x1C in place of 0x14 among the unmapped addresses
``test=enables``       ``TRACK_EN`` toggled between frames, a change from a value to 0 probed
=====================  ======================================================================

The check was seen to fail on bad input: a ``motion.hex`` word one too high fails when the case loads
(``ERROR cycle 0: motion.hex of heights frame 2: 00000016, field.hex gives 00000015``), the same word
with a matching ``field.hex`` fails at the register read, and copies of the bench that expect the
change one edge early or late fail against the RTL.

Weaknesses of the revision 1 bench:

- Both ``rst_n`` cuts in mid-frame come while ``MOTION`` is 0; a reset that clears a nonzero value is
  seen only between sessions (stall, CSR, enables, flat and malformed runs).
- A frame's partial sum at a mid-frame ``rst_n`` is inferred from the specification, not seen at the
  pins, and the every-frame read rule is not applied to sessions that a reset cuts.
- Runs with two probes read at B and B + 3 only.
- The mutant draw of the RTL leaves ``u_motion.dx_magnitude[4]`` stuck at 0 in the sum. A
  vector's \|dx\| is at most L = 10 at 21 lanes, so bit 4 of the magnitude is never set by an allowed
  input, and the mutant is equivalent there (``signoff/pending``).
