Test plan
=========

The block is verified by one self-checking testbench, ``tb/spf_tb.sv``, that drives the four streams and
the AXI4-Lite slave of ``spf`` from its pins and compares every output beat with the reference model.
It was written from the specification and the interface note, and it does not look inside the design.
Three stream sources (``tb/spf_tb_source.sv``) present the ``cur_``, ``ref_`` and ``prev_`` beats of a case
as fast as the block takes them, unless a run makes them idle or holds them back.

A case is a folder in ``tests/cases/`` written by ``model/gen_cases.py`` from the bit-exact model in
``model/spf_model.py``. It holds the three input streams, the expected output beats, the table, the
settings of each frame, the expected ``STATUS`` and the tracked field. The generator also checks that each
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
                                                          of up to 48 cycles, then swept stalls alone
``test=reset_clk``       reset_b, reset_c, reset_b        ``rst_n`` in mid-frame, through the synchronizer
                                                          and bypassed in test mode
``test=reset_axil``      reset_a                          ``axil_rst_n`` in mid-frame with transactions open
``test=heights``         heights                          heights 16 and 48, ``FRAME_ROWS`` rounding
``test=single_gap``      single, gap                      a lone frame and a 3,000-cycle gap between frames
``test=malformed``       malformed, markers_a, markers_b  stream errors and ``STATUS``
``test=csr``             reset_a, count                   registers, collisions, ``FRAME_COUNT`` above 7
``test=still_dyclamp``   still, dyclamp                   no motion, and the vertical clamps
``test=negcorr_flat``    negcorr, faint                   exclusions, ties and weak texture
``test=enables``         enables, reflag                  ``TRACK_EN``, ``BLEND_EN`` and a lagging ``ref_``
=======================  ===============================  ==================================================

Every run is short: the twelve take about 22 s together in Verilator (``rtl_simulation_s`` of the
bench check), under the sign-off's 40 s, because the mutant and gate-level checks repeat them.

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
prevlag       2       ``prev_`` sent only as late as the output allows (row y + 8 after output
                      row y - 1), with the field at dy = +8 on top and -8 below
reset_a/b/c   2 or 3  short sessions for the reset and register runs
count         12      untracked 16-row frames, so that ``FRAME_COUNT`` reaches 12
============  ======  ===========================================================================

The cases lanes13 and lanes21 serve ``scripts/lanes_check.sh`` (``make lanes-check``), which builds the
model and the RTL at 13 and 21 lanes and compares them. The case frame384 is written only on demand,
by ``scripts/frame384.sh`` (``make frame384``), which runs four frames of 384 rows.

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
- A held ``prev_`` beat of row g fails once the output has begun row g - 32 + 12 of its ring, three rows
  after the specification frees the slot.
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

Known weaknesses
----------------

- The bench holds output timing to the 267-cycle row, the 4,500-cycle block and the ``prev_`` slot rule
  with a margin of three rows. A change that costs a few cycles within these, such as a bubble kept
  in the warp field pipeline, a prev word read twice or a warp restart a cycle late, is not seen. Such
  mutants survive (``runs/mutants.rst``).
- The ``cur_`` and ``ref_`` slot rules are not checked. ``cur_`` beats are held for short times while
  their slot is already free (seen in start frames), so a check would need a time bound that was not
  worked out, and the ``ref_`` rule depends on the tracker's block row, which the pins do not show.
  Only the first paired frame's input rate is checked.
- The bench runs at 13 lanes only, since sign-off builds the design without parameter overrides. 21
  lanes are covered by ``make lanes-check``, outside sign-off.
- The bench's frames are at most 64 rows tall. A whole 384-row frame runs only in ``make frame384``,
  outside sign-off, and ``FRAME_COUNT`` is never read above 12, so its wrap at 65,536 is not tested.
- A table write never changes an entry that a frame in progress reads, so the specification's rule for a
  write that lands during blending is not tested.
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
