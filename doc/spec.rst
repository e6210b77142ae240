Speckle-tracking persistence filter: specification
===================================================

The persistence filter ``spf`` takes the current detected frame from the scan converter, tracks its
speckle against the previous detected frame, warps the previous persisted frame along the tracked motion
and blends it with the current frame. The result goes to the frame-store DMA, which returns it as the
previous persisted frame of the next frame. The block is one flat level in IHP SG13G2, clocked at
115 MHz, with seven 512x64 single-port SRAMs.

This document fixes every format, rounding rule and ordering that the output depends on, so that the
reference model in ``model/`` and the RTL agree bit for bit. The ports and registers are specified in
*Interface* (doc/interface.rst is its file), the review findings in *Design review*.

Frames and streams
------------------

A frame is 256 pixels wide and H rows tall, where H is a multiple of 16 from 16 to 384. Pixels are
unsigned 8-bit values. The four streams carry one 32-bit beat of four pixels each, with the leftmost
pixel in bits 7:0. A row is 64 beats, ``tlast`` marks its last beat and ``tuser`` the first beat of a
frame. Rows and beats are sent in raster order.

A block is 16 x 16 pixels. Block ``(bx, by)`` covers columns 16bx to 16bx+15 and rows 16by to 16by+15,
so a frame has 16 blocks in each of B = H/16 block rows. Its center is at (16bx+7.5, 16by+7.5).

Each frame is paired with one frame of each input stream:

* ``cur_``: the current detected frame n.
* ``ref_``: the previous detected frame n-1, against which frame n is tracked.
* ``prev_``: the previous persisted frame n-1, which is warped and blended.
* ``out_``: the persisted frame n.

Frame settings
~~~~~~~~~~~~~~

``FRAME_ROWS`` and the enables ``TRACK_EN`` and ``BLEND_EN`` are sampled once per frame, in the cycle in
which the ``cur_`` input accepts the first beat of the frame. The copy travels with the frame, so input,
tracking and output of a frame all use the same settings, whatever software writes meanwhile.

A frame is a *start frame* when it is the first frame after ``rst_n`` or when its height differs from
that of the frame before it. A start frame takes no ``ref_`` or ``prev_`` frame, its vectors are all
(0, 0) with score class 0, and its output equals its current frame. Every other frame takes exactly one
``ref_`` frame and one ``prev_`` frame of its own height, in order. The DMA therefore sends nothing on
``ref_`` and ``prev_`` for the first frame after reset or after a height change, and starts both
streams with the frame start that pairs with the second frame.

``TRACK_EN`` = 0 gives all vectors (0, 0) with score class 0 without correlating. ``BLEND_EN`` = 0 makes
the output equal the current frame. Neither changes which ``ref_`` and ``prev_`` frames are consumed, so
the DMA's sequence does not depend on the enables.

Processing
----------

The following rules define the output of a frame that is not a start frame. All arithmetic is on
integers. ``>>`` is an arithmetic shift of a two's complement value, so it rounds toward minus infinity.

Correlation
~~~~~~~~~~~

Let c(x, y) be the current frame and r(x, y) the reference frame. For block (bx, by) with origin
(x0, y0) = (16bx, 16by) and each offset (dx, dy) with dy in -8..+8 and dx in -L..+L, where
L = (LANES-1)/2, the correlator forms over the 256 pixels (i, j) of the block, i and j in 0..15:

=========  ========================================  =======
sum        definition                                width
=========  ========================================  =======
S_c        sum of c(x0+i, y0+j)                      16 bits
S_cc       sum of c(x0+i, y0+j)^2                    24 bits
S_r        sum of r(x0+i+dx, y0+j+dy)                16 bits
S_rr       sum of r(x0+i+dx, y0+j+dy)^2              24 bits
S_cr       sum of c(x0+i, y0+j) r(x0+i+dx, y0+j+dy)  24 bits
=========  ========================================  =======

No sum overflows its width. An offset is *outside the frame* if any of its reference pixels is, that is
if x0+dx < 0, x0+15+dx > 255, y0+dy < 0 or y0+15+dy > H-1. Its sums are not defined and not used.

Normalization and score
~~~~~~~~~~~~~~~~~~~~~~~

For each offset the normalizer forms, exactly and without overflow:

* cov = 256 S_cr - S_c S_r (33-bit signed),
* var_r = 256 S_rr - S_r^2 (32-bit unsigned),
* var_c = 256 S_cc - S_c^2 (32-bit unsigned, once per block).

The fixed-point base-2 logarithm of an unsigned integer v has 5 fraction bits. For v >= 1, let p be the
position of the leading one (0 for v = 1) and m the 5 bits below it, padded with zeros on the right when
p < 5. Then

    lg(v) = 32 p + T[m],   T[m] = round(32 log2(1 + m/32)),

with rounding to the nearest integer (no value of T falls on a half). lg(0) is defined as 0; it is never
used in a score, because the exclusions below remove every case in which it could be. T, for m = 0..31:

    0 1 3 4 5 7 8 9 10 11 13 14 15 16 17 18 19 20 21 22 22 23 24 25 26 27 27 28 29 30 31 31

The score of an offset is

    s = 2 lg(cov) - lg(var_c) - lg(var_r),

a 13-bit signed value in units of 1/32 of log2(rho^2). An offset is *excluded* if it is outside the
frame, if cov <= 0 or if var_r = 0.

Peak search
~~~~~~~~~~~

The offsets of a block are searched in a fixed order: dy from -8 to +8, and within each dy, dx from -L
to +L. A candidate replaces the best so far if it is not excluded and either there is no best yet, its
score is greater, or its score is equal and its displacement d = \|dx\| + \|dy\| is smaller. So ties go to
the smaller displacement, and among equal displacements to the offset searched first.

If var_c = 0 (a flat block) or every offset is excluded, the block gets the vector (0, 0) and score
class 0. Otherwise it gets the best offset as its vector (dx, dy) and the score class

    class = 7 - min(7, t >> 5),   t = max(0, -s),

of its best score. Class 7 takes scores above -32 (rho^2 above about one half), and each lower class one
more halving of rho^2.

Vector field
~~~~~~~~~~~~

The vector of each output pixel is interpolated bilinearly between the four nearest block centers, with
weights in 1/32. For pixel (x, y):

* ux = clamp(2x - 15, 0, 480), bx0 = min(ux >> 5, 14), fx = ux - 32 bx0, so fx is in 0..32;
* uy = clamp(2y - 15, 0, 32(B-1)), by0 = min(uy >> 5, max(B-2, 0)), fy = uy - 32 by0;
* by1 = min(by0 + 1, B - 1) and bx1 = bx0 + 1.

For each component (V is dx or dy of the block vectors):

    v = (32-fy)((32-fx) V[by0][bx0] + fx V[by0][bx1]) + fy((32-fx) V[by1][bx0] + fx V[by1][bx1])

is in units of 1/1024 pixel, and the quarter-pixel vector is

    q = clamp((v + 128) >> 8, -32, 31),

that is, rounded half up to a quarter pixel and clamped to -8 .. +7.75 pixels. Outside the outer block
centers the field is constant along the clamped axis, so the last block row needs no row below it.

Warp sample
~~~~~~~~~~~

The persisted frame p(x, y) of the ``prev_`` stream is sampled at (x + qx/4, y + qy/4). With
X = 4x + qx and Y = 4y + qy:

* xi = X >> 2, ax = X & 3, yi = Y >> 2, ay = Y & 3;
* xa = clamp(xi, 0, 255), xb = clamp(xi + 1, 0, 255), ya = clamp(yi, 0, H-1), yb = clamp(yi + 1, 0, H-1);
* s = ((4-ax)(4-ay) p(xa, ya) + ax (4-ay) p(xb, ya) + (4-ax) ay p(xa, yb) + ax ay p(xb, yb) + 8) >> 4.

The sample uses rows y-8 to y+8 of the persisted frame at most, clamped to the frame.

Blend
~~~~~

The blend coefficient comes from the 64-entry table at index 8 class + (c >> 5), where class is the
score class of the block that contains the pixel, (x >> 4, y >> 4), and c = c(x, y) gives the echo
level. With a = TABLE[index] and the sample s:

    out = sat8(c + ((a (s - c) + 128) >> 8)),

where a (s - c) is a 17-bit signed product and sat8 clamps to 0..255. With a at most 255 the result
always lies between c and s, so the clamp never acts and needs no logic. With ``BLEND_EN`` = 0, or in a
start frame, out = c.

Schedule
--------

Block-row steps
~~~~~~~~~~~~~~~

Output row y needs the vectors of the block rows whose centers bracket it, so rows 16k+8 to 16k+23 can
be output only once block row k+1 is tracked. The block runs in block-row steps:

1. Track block row k+1. Meanwhile rows 0 to 7 of band k+2, the reference rows for block row k+2 and the
   persisted rows up to 16k+31 are loaded, each into a slot whose old row is no longer needed, and rows
   16k to 16k+7 are output.
2. Turn: output rows 16k+8 to 16k+15. Each output row frees one current row, which takes the matching
   row of band k+2.
3. Track block row k+2 as soon as band k+2 is complete, while rows 16k+16 to 16k+23 are output.

The last block row B-1 has no row below it. Once it is tracked, rows 16B-16 to 16B-1 are output without
waiting for the next frame (the drain), while the next frame's block row 0 is tracked. A frame of 16 rows
is tracked and then drained.

This order is a consequence of the slot rules below, not a separate state machine. Each unit waits only
for the data it needs.

Ring positions
~~~~~~~~~~~~~~

Each input counts the rows it has written since ``rst_n`` (its *global row*), across frames. Band and
row counts are never cleared at a frame boundary, so the next frame's band 0 always lands in the other
current bank. Since every frame is a whole number of bands, only the band count and the row within the
band matter.

========  =======================  ===============================  ================================
group     ring                     bank                             word
========  =======================  ===============================  ================================
cur       32 rows, cur0 and cur1   (g >> 4) mod 2                   (g mod 16) x 32 + x/8
ref       48 rows, ref0 to ref2    (g >> 4) mod 3                   (g mod 16) x 32 + x/8
prev      32 rows, prev0, prev1    g mod 2                          ((g mod 32) >> 1) x 32 + x/8
========  =======================  ===============================  ================================

Here g is the global row of the group and x a multiple of 8. A word holds pixels x to x+7, pixel x in
bits 7:0. A sample's rows ya and yb differ by one unless clamped, so they always lie in different prev
SRAMs, or are one row.

Frame bases
~~~~~~~~~~~

Each consumer keeps the global row at which its frame starts in each group. For frame n:

* the current base Gc(n) is the global cur row of its first row;
* the reference base Gr(n+1) = Gr(n) + H(n) if frame n is not a start frame, else Gr(n);
* the persisted base Gp(n+1) likewise.

A start frame reads neither ring. A frame with ``TRACK_EN`` = 0 reads no reference rows but its
reference frame is still written, and the base still advances.

Slot rules
~~~~~~~~~~

A row may be written into a slot only when no later read needs the row it replaces:

* cur: global row g may be written once the output has read all current pixels of global row g-32.
* ref: global row g may be written once g - 48 is below the first reference row that the tracker still
  needs, Gr(n) + max(0, 16j-8) while it tracks or waits for block row j of frame n, or Gr(n) in a start
  frame, which leaves the base where it is.
* prev: global row g may be written once g - 32 is below the first persisted row that the output still
  needs, Gp(n) + max(0, y-8) while it outputs or waits for row y of frame n, or Gp(n) in a start
  frame.

The output frees persisted row y - 9 when the warp launches the last pixel of row y - 1, not when the
sequencer begins row y, because the warp can still read that row (qy = -32) for the end of row y - 1.
The launch comes at least four cycles before ``out_`` takes the row's last beat.

A unit starts work only when its rows are in:

* Tracking block row j of frame n needs current rows 16j to 16j+15 and, unless the frame is a start
  frame or ``TRACK_EN`` = 0, reference rows up to min(16j+23, H-1). It also needs a free vector-store
  row (see below).
* Output row y of frame n needs block row by1 of its field tracked (by1 as in *Vector field*, for any x),
  or block row by0 where fy = 0, since by1 then has no weight (rows 0 to 7). Unless it is a start frame,
  it also needs persisted rows up to min(y+8, H-1).

Vector store
~~~~~~~~~~~~

The vector store keeps three block rows of (dx, dy, class), 16 entries each, addressed by the global
block row mod 3. The tracker may start global block row t only when the output no longer needs global
block row t-3, that is when the output has finished every row whose field or class uses it.

Frame motion
~~~~~~~~~~~~

Revision 1 adds the ``MOTION`` register (*Interface*, *Frame motion*). Its value for a frame is

    MOTION = (sum of \|dy\|) x 65536 + (sum of \|dx\|),

over the frame's block vectors as they are written to the vector store. The sums are taken where the
vectors are written and handed to the output's frame end through a queue:

* An accumulator of two 12-bit sums adds \|dx\| and \|dy\| of each vector that the normalizer writes.
  Vectors written for a start frame or with ``TRACK_EN`` = 0 are (0, 0) and add nothing.
* The write of column 15 of a frame's last block row ends the frame. Its sums, this vector included,
  go into the next entry of a four-entry queue, and the accumulator starts again from 0.
* At the frame end of the output (``FRAME_COUNT`` steps), ``MOTION`` takes the oldest entry.

A frame's vectors are all written before its last output row can start, so no entry is read before it
is written. Vector writes reach the store in block order across frames, because a block row of a start
frame or of a frame with tracking off starts only once every vector of the block rows before it has
been written (the tracker's rows-done count has caught up). Frames are tracked and output in the same
order, so the entry read is always the frame's own. Four entries never overflow. The last block row
of frame m + 4 lies at least four block rows after that of frame m, so by the vector store's rule it
can start only once the output no longer needs a block row of frame m + 1, and the output finishes
with such a row only after frame m's last beat has left the block. So at frame m's end at most frames
m to m + 3 hold entries. ``rst_n`` clears
the accumulator, both queue pointers and ``MOTION``. The queue entries are not reset.

The accumulator and the queue's write pointer load on vector writes and on the reset, which no clock
gate of the design covers together, so they are clocked from the free ``clk`` tree. The queue entries
load only on vector writes, under the vector store's write gate. ``MOTION`` and the read pointer load on
the output's frame end and on the reset, under the status gate, whose enable holds both.

The 148 registers are scan flops on ``clk`` like every other, and the flow stitches them into chains
0 to 6 and hangs them on the leaves of their branches as it does the rest.

Tracking
--------

Pass and block order
~~~~~~~~~~~~~~~~~~~~

Blocks of a block row are tracked from bx = 0 to 15. Each block takes 17 passes, dy = -8 to +8. A pass
streams the 256 current pixels of the block row by row, left to right, one a cycle, past the ``LANES``
lanes, lane l having dx = l - L. Passes and blocks follow each other with no idle cycle, so a block
takes 4,352 correlation cycles and a block row 69,632.

Window
~~~~~~

The window is a shift register of 16 + LANES - 1 pixel taps with a shadow of 32 pixels (48 at 19 and
21 lanes). During each
current row the shadow is filled, for the next current row of the pass, from the reference row y0+j+dy:
4 words starting at word x0/8 - 1 for up to 17 lanes, or 6 words starting at word x0/8 - 2 for 19 and
21 lanes, word indices taken mod 32. At the start of the row the taps are loaded from the shadow
starting at pixel (-L) mod 8, and then shift by one pixel a cycle, so lane l sees
r(x0 - L + l + i, y0 + j + dy) in cycle i of the row. Word indices that wrap and rows outside the frame
read some other ring row; those offsets are outside the frame and excluded.

=====  ==========  =======  ===========  ============
LANES  L           words    first word   first pixel
=====  ==========  =======  ===========  ============
13     6           4        x0/8 - 1     2
15     7           4        x0/8 - 1     1
17     8           4        x0/8 - 1     0
19     9           6        x0/8 - 2     7
21     10          6        x0/8 - 2     6
=====  ==========  =======  ===========  ============

Lanes and normalizer
~~~~~~~~~~~~~~~~~~~~

Each lane forms c r and r^2 in one stage and accumulates S_cr, S_r and S_rr in the next. At the end of
a pass the three sums are copied into the lane's normalizer input register, and the lane starts the
next pass in the following cycle. The input registers shift toward the normalizer at the west end, lane 0
first, so the normalizer sees the offsets of a pass in order of increasing dx. The block sums S_c and
S_cc are formed alongside, from the same broadcast pixels.

The normalizer shares one 16 x 16 multiplier among the lanes and finishes a pass's offsets within the
next pass. The block's vector is written to the vector store after its last pass.

Blocks of a start frame, or with ``TRACK_EN`` = 0, are written as (0, 0, class 0) without correlating.

SRAM arbitration
----------------

Each SRAM has one port. Reads always win, and a write waits in its input's buffer. A request is
registered next to the macro, so the macro's inputs come from flops, and the read data are registered
under the macro's pin edge in the following cycle.

* cur0, cur1: the tracker reads 2 words per current row (one every 8 cycles on average), the blend reads
  1 word per 8 output pixels. The tracker and the output always use different banks, because the band
  being tracked and the band being output are adjacent.
* ref0 to ref2: the window reads 4 words (6 at 19 and 21 lanes) per 16 cycles, all from one SRAM.
  The ``ref_`` input writes one word every 2 beats, so at one beat a cycle it needs 8 of the 16 cycles.
  At 21 lanes that is 6 reads and 8 writes in 16 cycles, which fit.
* prev0, prev1: the warp reads at most one word a cycle from each. Writes take the free cycles; the rows
  that the turn needs are loaded before it starts, so the turn is never held up by a write.

So the incoming streams, at one beat a cycle, never stall tracking or the turn.

Warp and blend
--------------

The warp computes sample positions a few pixels ahead of the blend, and issues at most one read a cycle
to each prev SRAM from a short queue. Every queue slot keeps the operand bytes of its own pixel, so a
word that several pixels share is read once, and a sample that spans a word boundary costs no cycle.
The output sustains one pixel a cycle for any vector field.

The warp-blend path, from issuing a persisted-band read (the cycle in which its address is at the macro)
to the output beat that carries the pixel, is at most 12 cycles. A kept word is used only within that
limit and is read again otherwise. A beat's output slot is reserved before its first pixel enters the
pipeline, so the output never holds more beats than its skid buffer.

The pipeline stages and the credit loop are listed in *Warp-blend pipeline* below.

Warp-blend pipeline
~~~~~~~~~~~~~~~~~~~

The field pipeline computes, one pixel a cycle, the quarter-pixel vector, the sample point and the
four operands of the sample: p(xa, ya), p(xb, ya), p(xa, yb) and p(xb, yb). Rows ya and yb lie in
different prev SRAMs unless they are one row, so each SRAM supplies at most two operands of a pixel.
The pixel then enters the read queue, which holds eight pixels in order. Every queue slot keeps its
four operand bytes, so a word that several pixels share is read once for all of them.

Each cycle, each prev SRAM reads the word of the first operand in queue order that is needed and not
yet requested. Only the first seven slots read, and only for a beat that holds an output credit. An
operand whose word was requested in the previous cycle joins that read. The word is in rdata three
cycles after the request, and every operand waiting for it takes its byte in that cycle.

A beat launches when each operand of its pixel k arrives by cycle t + k - 1 and was requested no
earlier than cycle t - 6, where t is the launch cycle of pixel 0. Its four pixels then launch in four
consecutive cycles and nothing after the launch ever stalls:

=================  ==========================================================================
cycle              step
=================  ==========================================================================
R                  read request from the queue (t - 6 <= R <= t + k - 4)
I = R + 1          read issue, address at the macro
I + 2              word in rdata, operand byte taken into the queue slot
t + k              pixel k launches: horizontal interpolation, current pixel, table index
t + k + 1          vertical interpolation, coefficient from the table
t + k + 2          products a s and a c
t + k + 3          blend, pixel 3 writes the beat to the output register or skid buffer
t + 7              beat on ``out_tdata`` when the output register is free
=================  ==========================================================================

The latency of an operand is therefore t + 7 - I <= 12 cycles. A requested operand whose beat can no
longer launch within this limit is dropped and read again. If that happens in the first unlaunched
beat, all reads of that beat start again, in pixel order.

The current word of eight pixels is read when the first of them enters the field pipeline and waits in
a three-word buffer until the eighth launches.

The output holds four beats: the output register and a three-beat skid buffer. A beat takes a credit
before its first read and gives it back in the cycle after it leaves the output register. The loop is
at most 15 cycles: 6 of reads before the launch, 7 from the launch to the output register and one to
return the credit. At one beat every four cycles it needs four credits, so the output never holds more
beats than it can store, and ``out_tready`` low only stops new beats from starting.

With every input valid and ``out_tready`` high, a row of the worst field (neighbouring blocks at
(+8, +8) and (-8, -8)) is output in 267 cycles in the RTL, including the row start, within the 296
cycles of the turn budget. A row's time is counted from its first output beat to the first beat of
the next row. Counted from one row's last beat to the next row's last beat, a row of other fields
can take 268 cycles (the workload's frame 2, row 24).

Frame drain and first frame
---------------------------

After block row B-1 is tracked, rows 16B-16 to 16B-1 are output at once. The next frame's current rows
enter the freed slots as the drain proceeds, so a gap between frames costs nothing but the gap. A single
frame is output completely, with ``tlast`` on its last row, without waiting for another frame.

After ``rst_n`` each input accepts and discards beats until one with ``tuser``. Discarded beats set no
error. The first current frame
is a start frame. ``ref_`` and ``prev_`` wait until a current frame that is not a start frame has
begun, and take their first frame from there.

Stream errors
-------------

Each input places data by its own counters of beat and row, with the height of the frame it belongs to.
It never realigns on ``tlast`` or ``tuser`` once it has started after reset, so a malformed stream can't
stall the block or shift later frames against each other. The errors are recorded in ``STATUS``:

==================  ==================================================================
error               condition
==================  ==================================================================
row length          ``tlast`` on a beat other than the 64th of a row, or not on the 64th
frame start         ``tuser`` on a beat other than the first of a frame, or not on it
==================  ==================================================================

A stream out of step with the others (a ``ref_`` frame that starts late, say) is therefore taken as if
it were in step, and shows in ``STATUS`` only if its markers disagree with the counters. Software
recovers by resetting the block.

Clocks, resets and modes
------------------------

``clk`` runs the data path at 8.695 ns. ``axil_clk`` runs the AXI4-Lite slave at 17.39 ns; it is divided
outside from the same source with rising edges aligned to ``clk``, and every path between the two is
timed as synchronous. No crossing has a synchronizer.

``rst_n`` resets the ``clk`` domain and ``axil_rst_n`` the ``axil_clk`` domain. Each is sampled by a
two-flop synchronizer in its own domain, for assertion as well as release. One more stage drives the
domain's reset (in the ``clk`` domain, one flop for each main unit), which clears the domain's control
registers synchronously. So a reset takes effect at the third rising edge after the pin falls and ends
at the third after it rises. While a domain is in reset none of its ports accepts a transfer. The ready
and valid flops at the ports are cleared from the second flop of the synchronizer, so they fall at the
edge at which the reset takes effect and drive their pins without a gate.

* ``clk`` domain alone: every stream input and the output stop (``*_tready`` and ``out_tvalid`` low),
  all counters and queues clear, and the next frame after release is a start frame. The CSR registers
  keep their values. ``rst_n`` clears ``STATUS``, ``FRAME_COUNT`` and ``MOTION``.
* ``axil_clk`` domain alone: the CSR slave drops every transaction in progress, ``CTRL`` and
  ``FRAME_ROWS`` return to their reset values, and the table, ``STATUS``, ``FRAME_COUNT`` and
  ``MOTION`` keep their values. Frames already started keep their settings. A frame that starts while
  the slave is in reset takes the reset values.

Modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and ``scan_en`` are 1, both clocks run at
25 MHz, the reset synchronizers pass the reset ports straight through, and every clock gate is open.

Throughput
----------

A block row takes 16 x 4,352 = 69,632 tracking cycles. The turn outputs 2,048 pixels at one a cycle,
and the block row's share of the frame period must stay under 16 x 4,500 = 72,000 cycles, so the turn
and every other overhead of a step must end within 2,368 cycles. A frame of H rows then takes at most
H/16 x 72,000 cycles, 1.728 M cycles at 384 rows, or 66.5 frames/s at 115 MHz.

With ``LANES`` = 13 the lateral search is plus or minus 6 pixels, so the worst field that the tracker
can return alternates between (+6, +8) and (-6, -8) on neighbouring blocks. That field is the
worst-field run of the testbench.

The testbench prints ``FIGURE block_cycles N``: the output frame period, from one output ``tuser`` beat
to the next, divided by the number of blocks of the frame, measured with every input valid and
``out_tready`` high.

Size
----

The requirements estimated the block at 33,000 placed cells. At ``LANES`` = 13, the smallest count
allowed, it places 66,501 standard cells: the final database of the ECO in ``build/flow4`` (commit
7e4257c), counted as ``scripts/layout_report.tcl`` counts them, with antenna diodes, ties and clock tree
cells and without the 405,902 fillers and the seven SRAMs. The flow's netlist of that run holds 54,262
logic cells besides the SRAMs and the 60,537 buffers that synthesis leaves and the floorplan removes,
within the locked ceiling of 66,000. The estimate came with no split by unit, so we set each unit
against the sizes in the plan's unit table, and we correct the planned size rather than cut the design
to the estimate. The release database (commit 4228c89) places 66,040 cells by the same count, with
54,250 logic cells after synthesis, and the tables below keep the figures of the run that made them.

Synthesis by unit
~~~~~~~~~~~~~~~~~

``scripts/size_report.sh`` synthesizes the RTL at ``LANES`` = 13 with the flow's steps, but keeps the
hierarchy so that every module instance is counted, and then classifies the placed database. The
figures below come from its run in ``build/size`` on the RTL of commit 7e4257c and on the database
above. Cells are standard cells without buffers and SRAMs, ties and clock gates included. The
hierarchical total is 57,868, 6.6% above the flat netlist, because constants and unused outputs are not
optimized across module boundaries, so each unit reads a little high.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - unit
     - cells
     - registers
     - what sets the size
   * - lanes (13)
     - 15,427
     - 1,339
     - Each lane has two full 8 x 8 multipliers (c r and r r, the square is not shared), three
       accumulators of 24, 16 and 24 bits and its clock gate, about 1,190 cells.
   * - normalizer input slots (13)
     - 4,199
     - 832
     - 64 bits a lane as planned, each with a three-way select (hold, load, shift).
   * - window
     - 1,884
     - 512
     - The band mux register, the 32-pixel shadow and 28 taps, each tap with its load select.
   * - block sums
     - 707
     - 112
     - S_c and S_cc with their own 8 x 8 square.
   * - normalizer
     - 3,205
     - 345
     - The shared 16 x 16 multiplier is the smaller part. The 33-bit covariance, the 32-bit
       variances, the log2 converter and the peak search with its tie rule make up the rest.
   * - correlator control
     - 1,288
     - 256
     - Block-row schedule, pass and block counters, SRAM read requests, and the head and quarter
       copies of the broadcast pixel.
   * - vector store
     - 4,376
     - 624
     - 624 flops as planned, but three read ports from 48 entries (two 10-bit vectors and a 3-bit
       class) are multiplexers of about 3,700 cells.
   * - warp field
     - 3,171
     - 398
     - Four products a pixel for the bilinear field, pipelined to one pixel a cycle, with the
       quarter-pixel rounding and the clamps.
   * - warp queue
     - 6,812
     - 678
     - The plan's short queue is eight slots, seven of them with four operand bytes, a compare of
       every operand with the last request of each SRAM (28 of 9 bits), and the age logic that holds
       the 12-cycle limit.
   * - blend
     - 3,329
     - 346
     - The coefficient lookup is a 64-to-1 multiplexer of 8 bits. The bilinear sample takes six
       small products and the blend two 8 x 8 products.
   * - stream output
     - 685
     - 151
     - Output register and the three-beat skid buffer.
   * - output sequencer
     - 1,568
     - 226
     - Settings of the frame in progress, the row geometry of the field, and the ring progress of
       the current, vector and persisted rows.
   * - CSR and table
     - 3,010
     - 606
     - 512 table flops with byte enables and a 16-word read multiplexer of 32 bits.
   * - frame queue and status
     - 936
     - 144
     - The four-entry queue of frame settings with its four readers, the sticky errors and the frame
       counter.
   * - stream inputs (3)
     - 3,911
     - 949
     - Each has port registers, a three-beat FIFO, the 64-bit word assembly, beat, row and band
       counters against the frame's height, the slot rule and the marker checks.
   * - SRAM ports (7)
     - 1,407
     - 525
     - 75 request flops for each SRAM (data, address and enables), which the plan placed next to
       the macro but did not count.
   * - SRAM wrappers (7)
     - 1,827
     - 455
     - 65 read data flops for each SRAM, under its pin edge.
   * - band buffers, reset synchronizers, top
     - 126
     - 12
     -
   * - total
     - 57,868
     - 8,510
     -

The lanes and their input slots are a third of the logic. The rest, about 38,000 cells, is set by the
arithmetic and the multiplexers that the plan's unit table names only by function (warp, blend,
normalizer, vector store, table) and by the registers at every SRAM and stream port.

Placed database by class
~~~~~~~~~~~~~~~~~~~~~~~~

The placed cells are classified by name: the hierarchical names of registers and clock gates, the
anonymous names of synthesized gates and the prefixes of the cells that the flow inserts. The same
run of ``scripts/size_report.sh`` gives:

========================================  ========
class                                     cells
========================================  ========
synthesized gates                         45,796
synthesized registers and clock gates     8,454
clock tree buffers                        1,552
clock tree dummy loads                    570
SRAM clock lead                           24
scan enable tree                          1,552
hold cells at SRAM inputs                 150
hold cells on scan data only              105
other hold cells                          208
SRAM read buffers                         590
port buffers                              253
repair buffers                            5,758
ties                                      1,277
antenna diodes                            212
placed standard cells                     66,501
========================================  ========

The flow adds 12,251 cells that the estimate left out. Most of them follow from the outline: the
nets that run along the 4 mm band (broadcast pixel, window taps, SRAM read buses) need repair buffers
and long clock branches under the kit's fanout limit of 8, and ``scan_en`` reaches the 8,440 scan
flops through a tree of the same fanout. Every flop of the kit has a reset pin, and none of ours uses
it, so 8,440 reset pins and 1,449 SRAM test, mask and delay pins take 1,273 ties of up to eight loads.
Four more drive the constant response ports. Note that a few cells do no work: eight registers of the
warp queue (``age_q[6]``) whose inputs synthesis tied low, and 14 ties of partial groups that a
neighbouring group could serve.

Planned size
~~~~~~~~~~~~

The planned size is 66,500 placed standard cells at ``LANES`` = 13, counted as above: about 54,300
synthesized logic cells and about 12,200 that the flow adds. ``scripts/layout_report.tcl`` holds the
placed count to at most 1.10 times that, 73,150 cells, and prints the ratio to the requirements'
estimate beside it. The outline was already frozen from the measured netlist, so the correction moves
no edge of the die.

Release 1.2 adds 40 clock gates, 11 flops on the free clock and their enable logic (Power section),
and drops the hold multiplexer of every register whose load condition is its gate's enable. Its placed
count stands in the README's table of targets.

Release 1.5 adds 2,436 antenna diodes, one on the net of each SRAM input and one beside each gate that
an SRAM output drives. The working build of 4405b97 placed 64,927 cells with them, 0.98 times the
planned size (``runs/sram_diodes.rst``).

Floorplan
---------

The die is a 4:1 rectangle with its long edges north and south, and the core 17.5 um inside it. Its
area comes from a starting utilization of 53%: the placed cells at the start of global placement, with
scan flops, plus the seven SRAMs, over the core area. At 13 lanes the synthesized netlist gave a die
of 3,976.8 x 994.14 um with the core at (17.76, 18.9) to (3,959.04, 975.24), against the plan's estimate
of 3,750 x 940 um, because the logic came out larger than the 33,000 cells estimated. The outline was
frozen at these figures at RTL freeze, and the floorplan check holds every database to them.

Each SRAM is 784.48 x 191.34 um and has its pins on one long edge. The rows are:

* North, flush with the north edge, orientation R0 so that the pins face south: prev0, prev1, cur0 and
  cur1 from west to east, 40 um apart, 3,258 um in all. The ``cur_`` pins take the free north edge east of
  cur1.
* South, flush with the south and east edges, orientation MX so that the pins face north: ref0, ref1 and
  ref2, 40 um apart, 2,433 um in all. The ``prev_``, ``out_`` and ``ref_`` pins take the free south edge
  west of ref0.
* The middle band between the rows holds the logic. The lanes run in lane order from west to east under
  cur0 and cur1 and over ref0 to ref2, with the normalizer at their west end, then the vector store,
  warp, blend and table under prev0 and prev1. The CSR slave, the reset synchronizers and the scan ports
  are at the west edge with the ``csr_``, clock, reset and test pins.

So every SRAM read is local: cur and ref face the lanes from both sides, and prev and cur face the warp
and blend. Only the ``prev_`` writes and the output beats cross the band. The broadcast pixel, the window
taps, the normalizer input shift and the SRAM read buses run east-west along the band.

Pins
~~~~

Every signal pin has a planned position, which the chip's neighbours wire against: the scan converter
abuts the north edge and the DMA's wiring reaches the south pins. ``scripts/pin_plan.py`` derives the
plan from the floorplan and writes it to ``flow/pin_plan.csv``, the one source that the flow, the
floorplan check and the integration notes read. We chose these rules:

* Pins sit on the lowest signal layer that runs across their edge, Metal2 on the north and south edges
  and Metal3 on the west edge, so that the chip reaches each without a via. Each is 0.2 um wide, the
  layer's minimum, and 0.72 um deep, which its minimum area needs.
* Within a group the pins are four tracks apart (1.92 um on Metal2, 1.68 um on Metal3). That leaves
  three free tracks between neighbours for the chip's router and keeps the coupling between stream bits
  that switch in the same cycle low. A stream of 36 pins then takes 67 um, and its port registers fit in
  a few rows beside it.
* Each stream is one span: ``tdata`` in bit order from the west, then ``tvalid``, ``tready``, ``tlast``
  and ``tuser``.
* ``cur_`` starts at the halo of cur1, beside the two SRAMs it fills. On the south edge the streams lie in
  the order of the SRAMs and logic they serve: ``prev_`` centred under the gap between prev0 and prev1,
  which it fills, ``ref_`` next to ref0, the first of the SRAMs that it fills, and ``out_``, which
  leaves the blend under prev0 and prev1, midway between them. ``ref_`` ends half a span (34 um) short
  of the halo of ref0, so that its port registers have free sites on both sides of the span.
* ``clk`` enters on the west edge at the centre height of the middle band (497.28 um), where the clock
  trunk runs east along the band, and ``axil_clk`` 10.08 um above it, so that both trees start side by
  side. Each clock pin keeps 24 tracks (10.08 um) to any other pin.
* Above the clocks the AXI4-Lite pins follow in one group a channel, AW, W, B, AR and R from the south,
  12 tracks apart. Below them come the resets, then ``test_mode``, ``scan_en``, the eight ``scan_out``
  and the eight ``scan_in`` pins. The resets, ``test_mode`` and ``scan_en`` are each a group of their
  own, 24 tracks from their neighbours, and the two scan buses are 12 tracks apart.

The port registers are placed beside their pins after the pins are fixed, and the floorplan check holds
each within 100 um of its pin.

The window taps, the lane accumulators and the normalizer input registers are placed as bit slices by
the flow, after scan replacement and before global placement: one column group a lane, lanes from west to
east, bits from south to north. They are fixed, and a check on the final database holds each within 2 um
of its site, in slice order.

Signals use Metal1 to Metal5. The grid has Metal1 rails, Metal5 straps over the SRAMs that cross their
Metal4 supply pins, and TopMetal1 straps across the short height, which are the block's supply pins.
TopMetal2 is left to the chip. The static drop is at most 3% on each rail.

Clocking
--------

``clk`` and ``axil_clk`` enter at the west edge at the height of the middle band. Each has one tree,
and the two are balanced to each other at their registers, since every path between them is timed as
synchronous. Since release 1.2, 54 clock gates put 6,600 of the 8,450 registers on gated branches:
the lanes and the blend, and the rarely loading groups of the Power section.

The trees serve these sinks:

==========================  =======  ============================================
sinks                       count    where
==========================  =======  ============================================
``clk`` registers, ungated  2,605    the whole middle band, 3.9 mm
lane registers              1,339    13 gates, 103 each, in columns about 140 um wide
slot registers              832      13 gates, 64 each, beside the lanes
blend registers             332      one gate, spread over 1.8 mm
other gated ``clk``         2,734    24 gates of 16 to 624 registers
``axil_clk`` registers      609      the west edge, 599 of them behind 3 gates
SRAM clock pins             7        both rows, fed early (below)
==========================  =======  ============================================

Structure
~~~~~~~~~

Each tree has a port buffer beside its pin, a trunk, branches and leaves. The kit's fanout limit of 8
holds at every stage, so 8,440 registers need at least 1,055 leaves and the tree has about 1,280,
since the clusters of eight are not all full. The trunk carries the clock east along the middle of the
band, and the tree builder's upper levels split it along the long axis first. A leaf drives the
registers of one cluster of at most 50 um, and a branch drives the leaves of its region.

=========  ===============  ========  ==========================================  ===================
stage      cell             fanout    load                                        spacing
=========  ===============  ========  ==========================================  ===================
port       sg13g2_buf_16    1         first trunk segment                         beside the pin
trunk      sg13g2_buf_16    2 to 8    up to 800 um of wire and the next inputs    800 um from the pin
                                                                                  to the roots, 400 um
                                                                                  in the tree builder's
                                                                                  levels
branch     sg13g2_buf_8     up to 8   8 leaf inputs (30 fF) and up to 60 fF       nets within 400 um
                                      of wire
leaf       sg13g2_buf_4     up to 8   8 clock pins (24 fF) and about 15 fF        clusters of 50 um
                                      of wire
gate feed  sg13g2_buf_16    up to 4   up to 400 um of wire to the clock gates     as the tree builder
                                                                                  places it
SRAM feed  sg13g2_buf_16,   1         a trunk of its own up to 2 mm, then 25 um   not repeated
           sg13g2_buf_4               and the pin
=========  ===============  ========  ==========================================  ===================

Branches whose wire reaches beyond 400 um, 18 of the blend's and the register tree's upper nodes,
keep sg13g2_buf_16. The figures below come from the Liberty tables at an input slew of 0.1 ns, with the
flow's wire values (0.44 ohm and 0.14 fF a micrometre, 12% more capacitance at the slow corner).

* Leaf. A leaf holds 6.6 registers on average, 34 fF with its wire, and 45 fF at most.
  sg13g2_buf_4 gives 53 to 63 ps of slew at the typical corner, against sign-off's 150 ps at the
  clock pins, and 80 to 96 ps at the slow corner. Its delay moves by 1.3 ps a femtofarad of load, so
  the spread of leaf loads costs about 40 ps of skew. sg13g2_buf_2 would give 81 ps and 124 ps and
  twice the spread (2.4 ps/fF), for 2 uW less a leaf. sg13g2_buf_16, the release 1.0 choice, gives
  26 ps but takes 143 fJ a cycle against 36 fJ and loads its branch with 17 fF instead of 3.7 fF.
* Branch. Up to eight leaf inputs and the wire of a 400 um region make 66 to 90 fF, where
  sg13g2_buf_8 gives 73 to 91 ps of slew at the slow corner. sg13g2_buf_4 would give 146 ps at 80 fF.
* Trunk. A sg13g2_buf_16 that drives 800 um (123 fF at the slow corner) and the next input has
  76 ps of slew at its output and about 100 ps at the far end, where the wire adds 27 ps of delay. A
  stage takes 0.2 ns, 0.25 ns a millimetre. At 400 um a stage takes 0.16 ns, 0.41 ns a millimetre,
  so the longer span is both faster and cheaper. 1,200 um would end at about 160 ps of slew.
* Gate feeds. The clock gates sit up to 400 um apart, four to a feed, and carry 2,500 registers, so
  they take the trunk's cell. A sg13g2_buf_4 there made the lanes 0.15 ns late.
* SRAM feeds. The root of each SRAM trunk drives up to 2 mm of wire to one buffer beside the pin,
  which drives only 25 um and 3.8 fF. The wire is not repeated. A repeater 800 um out cost ref2
  0.07 ns of its lead, and without it the far end of 1.4 mm saw 171 ps of slew at the slow corner.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

At the slow corner the port buffer and the trunk, 0.2 ns a repeater, bring ``clk`` to the roots near
the middle of the die at 0.65 to 0.8 ns. Five or six levels of the tree builder's tree at about 0.17
ns, a branch (0.18 ns) and a leaf (0.2 ns) follow, so a register is reached after about 1.9 ns at
the slow corner. The skew budget is 0.43 ns over both trees, 5% of the period. Leaf loads take about
40 ps of it. The gated branches are the larger share, since a lane has three buffer levels under its
gate and the blend's spread registers need four. The tree builder leaves a gated branch of under 200
registers on leaves of four to six, so the registers of every gate whose box spans at most 2 mm
are clustered again into leaves of eight, with branches of eight leaves and one buffer beside the
gate. A gate taps the tree where the tree builder balanced it as a register, and its own three
levels then come on top, about 0.67 ns at the slow corner. A gated branch whose registers come out
more than 0.1 ns after the mean of its clock therefore has its gate moved nearer the root, up to four
levels, or to a node of the right latency within 400 um where the net above is full, and ``axil_clk`` gets
delay cells at its root until its mean latency matches that of ``clk`` at the fast corner. The
registers of a cluster that the tree builder left on a branch node get a leaf of their own. On the
CTS database the mean latency of ``clk`` came out at 1.90 ns and the skew over both trees at 0.23 ns
at the slow corner (run record *Designed clock tree*).

Power
~~~~~

A clock node switches every cycle, so its power is f (E + C V^2), with f = 115 MHz, V = 1.2 V, E the
internal energy of its cell for a rise and a fall at the typical corner and C the load that it
drives. One picofarad switched every cycle costs 0.166 mW. The registers' own clock power, 4.7 uW a
flop in sign-off's table of release 1.0, does not depend on the tree, because the Liberty's internal
energy at the clock pin stays within 2% between 20 and 170 ps of slew.

=========  =====  ===============  =========  ==========  ===========  =============================
stage      count  cell             E, fJ      C, fF       estimate,    with sg13g2_buf_16 throughout,
                                                          mW           mW
=========  =====  ===============  =========  ==========  ===========  =============================
trunk      56     sg13g2_buf_16    145        100         1.9          1.9
branch     204    sg13g2_buf_8     73         66          3.9          8.7
leaf       1,282  sg13g2_buf_4     36         34          12.6         28.3
=========  =====  ===============  =========  ==========  ===========  =============================

The last column puts sg13g2_buf_16 in the same places, so a branch then drives 157 fF. These are
estimates. The run record *Designed clock tree* measures the tree on the CTS database with
placement parasitics, and sign-off's power table of a routed database measures it on the workload.

SRAM clock
~~~~~~~~~~

The SRAM inputs need 0.85 ns (A_ADDR) and 1.05 ns (A_DIN) of hold at the slow corner, against about
0.35 ns of clock-to-output of the flops that drive them. The SRAM clock pins are therefore fed from an
earlier point of the ``clk`` tree, about 0.9 ns ahead of the registers. This leaves the SRAM inputs
0.9 ns less for setup, where they have several nanoseconds to spare, and gives the read path 0.9 ns
more: A_CLK to A_DOUT is 6.42 to 6.59 ns at the slow corner (6.9 ns with OCV), so with 0.26 ns of
uncertainty and the early clock the capture flops under the DOUT pins have about 2 ns for wire and setup.
Until the tree is built, the constraints model the early clock as a latency on the SRAM clock pins.
Each SRAM trunk starts at the latest tree node within 2 mm that is early enough and has room for one
more load, and delay cells at its start make up the rest of the lead.

Power
-----

Release 1.1 takes 65.5 mW on the workload at the typical corner, by sign-off's power table. Its
rebuild at commit f08b968, run with ``make signoff`` and read by ``scripts/group_power.py``, splits
it into these classes:

==========================  =======  =======
class                       cells    mW
==========================  =======  =======
registers                   8,440    38.93
clock leaves                1,284    11.80
clock branches              204      3.59
clock trunk, delay, port    78       2.08
clock gates                 14       0.08
SRAM clock feeds            16       0.27
clock dummy loads           592      0.84
logic and other cells       475,687  7.58
SRAMs                       7        0.31
total                                65.48
==========================  =======  =======

Nearly all of the registers' power is internal power at the clock pin, 4.6 uW a ``clk`` flop in the
table whether or not the data changes. Most registers outside the correlator load rarely: each stream
moves a beat in about 2% of the workload's cycles, the CSR table changes only on writes, and the vector
store takes one vector a block. We therefore put each such group behind a clock gate and leave the busy
groups on the free clock. No function and no cycle of behaviour changes.

Load activity and decision
~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/register_activity.sh`` runs the testbench's ``test=workload`` (434,073 ``clk`` cycles) with
the simulator's own trace of every register and counts, for each group of the Size section's unit
table, the cycles in which any of its registers takes a new value. Register counts are RTL bits, so
they read a little above the placed flops. The power columns are the group's flops and the leaf
buffers that drive them, from the release 1.1 rebuild. A leaf that serves two groups counts in the
group of most of its registers.

.. list-table::
   :header-rows: 1
   :widths: 24 7 9 8 8 32 12

   * - group
     - bits
     - cycles with a load
     - flops, mW
     - leaves, mW
     - decision
     - expected saving, mW
   * - lanes
     - 1,365
     - 96.1%
     - 9.72
     - 2.14
     - gated already (13 gates)
     - 0
   * - normalizer input slots
     - 832
     - 4.9%
     - 3.15
     - 1.30
     - a gate in each slot
     - 3.8
   * - window
     - 544
     - 98.6%
     - 2.76
     - 0.75
     - free clock
     - 0
   * - block sums
     - 114
     - 99.8%
     - 0.67
     - 0.16
     - free clock
     - 0
   * - normalizer
     - 347
     - 13.2%
     - 1.50
     - 0.53
     - one gate
     - 1.6
   * - correlator control
     - 267
     - 100%
     - 1.33
     - 0.38
     - free clock
     - 0
   * - vector store
     - 624
     - 0.02%
     - 2.69
     - 0.88
     - one gate
     - 3.2
   * - warp field
     - 408
     - 7.7%
     - 1.80
     - 0.57
     - two gates, 218 flops
     - 1.1
   * - warp queue
     - 679
     - 7.7%
     - 3.14
     - 1.01
     - two gates, 644 flops
     - 3.3
   * - blend
     - 351
     - 7.7%
     - 0.21
     - 0.04
     - gated already (one gate)
     - 0
   * - stream output
     - 151
     - 5.7%
     - 0.72
     - 0.21
     - two gates, 137 flops
     - 0.7
   * - output sequencer
     - 226
     - 7.7%
     - 1.01
     - 0.34
     - four gates, 180 flops
     - 0.9
   * - CSR and table
     - 610
     - 0.02% [1]_
     - 1.50
     - 0.51
     - three gates on ``axil_clk``, 599 flops
     - 1.8
   * - frame queue and status
     - 144
     - 0.01%
     - 0.50
     - 0.15
     - two gates, 100 flops
     - 0.6
   * - stream inputs (3)
     - 956
     - 3.4%
     - 4.01
     - 1.42
     - three gates in each input, about 490 flops
     - 2.5
   * - SRAM ports (7)
     - 525
     - 59.6%
     - 2.28
     - 0.79
     - free clock
     - 0
   * - SRAM wrappers (7)
     - 455
     - 58.1%
     - 1.89
     - 0.58
     - free clock
     - 0
   * - band buffers, reset synchronizers, top
     - 12
     - 0%
     - 0.05
     - 0.04
     - free clock, too few to gate
     - 0
   * - total
     - 8,610
     - 
     - 38.93
     - 11.80
     - 
     - 19.5

.. [1] Of 217,037 ``axil_clk`` cycles.

The expected saving takes a closed flop at 0.63 uW, as the table gives for the blend's registers, so a
flop saves 4.0 uW times the fraction of cycles in which its gate is closed, and its leaf the same
fraction of its power. A value change is a lower bound of a gate's open time, since a gate opens on
every load condition, including a load of the same value. Against the 19.5 mW stand the costs:

* 40 gates at about 6 uW each, 0.25 mW.
* A buffer beside each gate and the branches under the larger ones, about 70 buffers. Behind the
  gates they switch only when the gate is open, but the feeds above the gates switch every cycle,
  about 0.5 mW.
* Eleven new flops on the free clock (the warp field's change marks, the normalizer's hold counter
  and the frame queue's flop after reset) and the enable logic, under 0.2 mW.
* Leaves of the free clock that lose registers to gates, about 0.5 mW.

The block should therefore land at about 47 mW, 28% below release 1.1, against the 52 mW asked
for. The first routed build of the gated design read 43.3 mW in sign-off's table, so the goal in
``signoff/spf.toml`` is 46 mW, 30% below release 1.1.
The release 1.2 build reads 43.03 mW in sign-off's table, 34% below release 1.1, with 23.06 mW in
the registers and 12.00 mW in the clock cells (``runs/power_recovery.rst``).

Gating rules
~~~~~~~~~~~~

* A gate is an ``spf_clock_gate`` (sg13g2_slgcp_1) with ``scan_en`` on its test enable, so every gate is
  open in shift, and in capture it works as in function.
* Its enable is the OR of every condition under which a register behind it loads, the synchronous
  reset included, so each register loads in exactly the cycles it did before. A register whose own
  load condition equals the enable loses its hold multiplexer.
* Registers that load on every cycle stay on the free clock: the port registers of the stream inputs,
  pipeline valids, the input FIFOs (their free entry follows the port data) and the registers that
  clear in the cycle after an event. So do the ready and valid flops at the ports, which clear one
  edge before the unit's reset flop.
* Each enable's reset term is the same unit reset flop that its registers use.
* A gate carries at least one full clock leaf of eight registers.
* The gate's clock pin sits above the registers in the tree, about 1 ns earlier at the slow corner, so
  the enable comes from registers through a few cells and never from an arithmetic or SRAM read path.

Gates
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - gate
     - flops
     - enable
   * - ``u_bufs.u_*_in.u_gate_beat`` (3)
     - 55 to 69
     - reset, a kept beat, a FIFO pop or a written row: counters, frame position and row count
   * - ``u_bufs.u_*_in.u_gate_low`` (3)
     - 32
     - a pop of an even beat: the first half of the SRAM word
   * - ``u_bufs.u_*_in.u_gate_word`` (3)
     - 75, 76
     - a pop of an odd beat: the SRAM write register
   * - ``u_frames.u_gate_queue``
     - 116
     - reset, the cycle after a reset, a push or a reader's step
   * - ``u_status.u_gate_status``
     - 22, 48 in revision 1
     - reset, a frame done, an error or a clear
   * - ``u_csr.u_gate_table`` (``axil_clk``)
     - 512
     - a write to the table's address range
   * - ``u_csr.u_gate_write`` (``axil_clk``)
     - 55
     - reset, an address or data handshake, or a pending clear
   * - ``u_csr.u_gate_read`` (``axil_clk``)
     - 32
     - a read handshake: the read data register
   * - ``u_corr.g_lane[i].u_slot.u_gate_slot`` (13)
     - 64
     - a load at the end of a pass or a shift toward the normalizer
   * - ``u_corr.u_norm.u_gate_norm``
     - 342
     - reset, a start, busy, or the 8 cycles after busy until the vector write has left
   * - ``u_outp.u_vectors.u_gate_write``
     - 624, 720 in revision 1
     - a vector write
   * - ``u_outp.u_warp.u_field.u_gate_pipeline``
     - 180
     - an advance while a changed field point travels through stages 2 to 7, or reset
   * - ``u_outp.u_warp.u_field.u_gate_column``
     - 48
     - an advance that loads the column cache
   * - ``u_outp.u_warp.u_queue.u_gate_slots``
     - 336
     - an entry, a valid head slot or a beat in progress
   * - ``u_outp.u_warp.u_queue.u_gate_operands``
     - 308
     - any valid slot, a beat in progress or any age above zero
   * - ``u_outp.u_out.u_gate_skid``
     - 105
     - a push into the skid buffer
   * - ``u_outp.u_out.u_gate_output``
     - 32
     - a load of the output data register from the skid buffer or the blend
   * - ``u_outp.u_seq.u_gate_progress``
     - 82
     - reset, a state other than waiting or running, a row done, or the launch of a row's last pixel
       in the warp
   * - ``u_outp.u_seq.u_gate_row``, ``u_gate_blocks``, ``u_gate_needs``
     - 30, 23, 16
     - the sequencer state that computes each row constant
   * - ``u_outp.u_seq.u_gate_pixel``
     - 37
     - an emitted pixel

The warp field's first stage stays on the free clock, because the vector store can change under it.
A compare of that stage's inputs with its contents starts a mark that travels with the pixel through
six new flops on the free clock, and the pipeline's gate is open only while a mark is in flight. The
normalizer gets a 4-bit counter on the free clock that holds its gate open for 8 cycles after its last
busy cycle, and the frame queue one flop that opens its gate in the cycle after a reset.

In all, 40 new gates carry about 4,200 flops, and 54 gates with the lanes and the blend carry about
6,700 of the 8,440.
