Interface
=========

The block has four AXI4-Stream ports on ``clk``, one AXI4-Lite slave on ``axil_clk``, and the clock,
reset and scan pins. Every stream and CSR port is registered next to its pin, and every ready and valid
output comes from a flop. The formats and the processing are in the specification; this note gives what
can be seen at the pins and in the registers.

Ports
-----

================  ====  =====  ============  =====================================================
port              dir   width  clock         function
================  ====  =====  ============  =====================================================
``clk``           in    1                    main clock, 8.695 ns
``rst_n``         in    1      async         reset of the ``clk`` domain, active low
``axil_clk``      in    1                    AXI4-Lite clock, 17.39 ns, rising edges on ``clk``'s
``axil_rst_n``    in    1      async         reset of the ``axil_clk`` domain, active low
``test_mode``     in    1      static        1 in scan test, 0 in operation
``scan_en``       in    1      ``clk``       scan shift enable, 0 in operation
``scan_in``       in    8      ``clk``       scan chain inputs (chain 7 on ``axil_clk``)
``scan_out``      out   8      ``clk``       scan chain outputs (chain 7 on ``axil_clk``)
``cur_tdata``     in    32     ``clk``       current frame, four pixels, leftmost in bits 7:0
``cur_tvalid``    in    1      ``clk``
``cur_tready``    out   1      ``clk``
``cur_tlast``     in    1      ``clk``       last beat of a row
``cur_tuser``     in    1      ``clk``       first beat of a frame
``ref_t*``        both         ``clk``       previous detected frame, same five signals
``prev_t*``       both         ``clk``       previous persisted frame, same five signals
``out_tdata``     out   32     ``clk``       persisted frame
``out_tvalid``    out   1      ``clk``
``out_tready``    in    1      ``clk``
``out_tlast``     out   1      ``clk``       last beat of a row
``out_tuser``     out   1      ``clk``       first beat of a frame
``csr_awaddr``    in    8      ``axil_clk``  byte address; bits 1:0 are ignored
``csr_awvalid``   in    1      ``axil_clk``
``csr_awready``   out   1      ``axil_clk``
``csr_wdata``     in    32     ``axil_clk``
``csr_wstrb``     in    4      ``axil_clk``  byte enables, honoured by the table only
``csr_wvalid``    in    1      ``axil_clk``
``csr_wready``    out   1      ``axil_clk``
``csr_bresp``     out   2      ``axil_clk``  always OKAY
``csr_bvalid``    out   1      ``axil_clk``
``csr_bready``    in    1      ``axil_clk``
``csr_araddr``    in    8      ``axil_clk``  byte address; bits 1:0 are ignored
``csr_arvalid``   in    1      ``axil_clk``
``csr_arready``   out   1      ``axil_clk``
``csr_rdata``     out   32     ``axil_clk``
``csr_rresp``     out   2      ``axil_clk``  always OKAY
``csr_rvalid``    out   1      ``axil_clk``
``csr_rready``    in    1      ``axil_clk``
================  ====  =====  ============  =====================================================

The AXI4-Lite protection signals are not used and not present. Port budgets and loads are the
specification's: 3.1 ns on ``cur_``, 3.5 ns on ``ref_``, ``prev_`` and ``out_``, 8.7 ns on ``csr_``,
with minimum delays of 0 ns.

Streams
-------

A transfer takes place in a cycle in which ``tvalid`` and ``tready`` are both high. A master must hold
its beat until it is taken. The block never lowers ``out_tvalid`` before the beat is taken and keeps
``out_tdata``, ``out_tlast`` and ``out_tuser`` stable meanwhile.

The inputs take beats as ring slots become free, so ``cur_tready`` is low for long stretches while a
block row is tracked, and ``ref_tready`` and ``prev_tready`` likewise. At one beat a cycle an input never
slows tracking or the output. While ``out_tready`` is high the output sends the beats of a row at
least four cycles apart. After ``out_tready`` was low it may send up to four held beats on consecutive
cycles.

Each frame of ``out_`` has H rows of 64 beats, with ``out_tuser`` on its first beat and ``out_tlast`` on
the last beat of each row, whatever the inputs' markers were.

Frame pairing
~~~~~~~~~~~~~

The first frame after ``rst_n`` and every frame whose height differs from the one before is a start
frame. It takes no ``ref_`` or ``prev_`` frame, and its output is the current frame unchanged. Each
other frame takes the next ``ref_`` frame and the next ``prev_`` frame, which must be the previous
current frame and the previous output frame, of the same height. After a reset of the block, the DMA
must therefore restart both read streams at a frame start, and send them from the second frame on.

``ref_`` and ``prev_`` hold ``tready`` low until the ``cur_`` frame that they pair with has begun.

Input readiness
~~~~~~~~~~~~~~~

Each input counts its rows from its first frame after ``rst_n``, across frames, so row g of ``cur_`` is
also row g of ``out_``. A beat is free when the rule of its input below holds, and a free beat that is
offered is taken within 16 cycles (for ``prev_`` the bound given below), counted from the first rising
edge of ``clk`` at which it is both offered and free.

=========  ==========================================================================================
input      a beat of row g is free once
=========  ==========================================================================================
``cur_``   ``out_`` has taken the last beat of row g - 32 (at once for g < 32), and, for the first beat
           of frame n, ``ref_`` and ``prev_`` have begun every frame that pairs with frame n - 4 or an
           earlier frame
``ref_``   the ``cur_`` frame that it pairs with has begun, and g < N + 48, where N is the first
           ``ref_`` row that tracking can still need
``prev_``  the specification's slot rule for persisted rows holds (*Slot rules*)
=========  ==========================================================================================

N follows from the last beat taken on ``out_``. Let that beat lie in row y of frame m, which has
B = H/16 block rows, and let R be the ``ref_`` row at which the ``ref_`` frame of frame m begins (for a
start frame, that of the next frame that has one). The field of row y needs block row b of frame m (by1
of the specification's *Vector field*, or by0 where fy = 0), so tracking has finished block row b and
reads nothing below the rows of block row b + 1:

* N = 0 until ``out_`` takes its first beat after ``rst_n``,
* N = R when frame m is a start frame,
* N = R + 16 b + 8 when b < B - 1,
* N = R + H when b = B - 1, the first row of the next ``ref_`` frame.

These are the specification's slot rules seen from the pins. The cur ring holds 32 rows and the ref ring
48, tracking of block row j reads ``ref_`` rows from 16j - 8 of its frame, and the frame queue holds
four frames, each of which leaves it only once ``ref_`` and ``prev_`` have begun the frames that pair
with it. The 16 cycles cover the input's ready flop, port register and three-beat FIFO, whose words wait
only for SRAM reads, and a ref SRAM is read in at most 4 of every 16 cycles (6 at 19 and 21 lanes).
A prev SRAM has no such share, because the warp may read it in every cycle and a word write waits for
those reads. A free ``prev_`` beat is therefore taken within 16 cycles at 13 lanes, 18 at 15 lanes and
24 at 17 to 21 lanes. The write waits only while the warp reads its SRAM without a break, which
happens only while the sample moves about a row a pixel on a word boundary, within one 16-pixel span
between block centres and at most six cycles ahead of the blend.

With every input offered at one beat a cycle and ``out_tready`` high, ``cur_tready`` and ``ref_tready``
each stay low for at most 72,000 cycles while a beat waits. For ``ref_`` the count starts at the first
beat of the paired ``cur_`` frame when that comes later. Each block-row step frees 16 cur rows, one for
each row of the band that it outputs, and 16 ref rows, since tracking moves on by one block row. A step
takes at most 16 x 4,500 = 72,000 cycles, the throughput limit. The longest waits lie within one step:

* ``cur_`` waits from output row 16k + 7, early in the tracking of block row k + 1, to output row
  16k + 8 at the turn, one block row of tracking less the eight rows output at its start.
* ``ref_`` takes the last 16 rows that block row k + 2 reads early in the tracking of block row k + 1,
  and then waits for its end. At a frame's first block row the wait also covers the arrival of the frame's first
  ``cur_`` band.

A source sizes its buffer from the 72,000 cycles. A scan converter that sends a row every 4,991 cycles
(60 frames/s of 384 rows at 115 MHz) must hold 15 rows (960 beats) while ``cur_tready`` is low.

Registers
---------

All registers are 32 bits wide, at byte addresses on ``axil_clk``. Unused bits read 0. Addresses
that are not listed read 0 and ignore writes. Every response is OKAY.

=======  =============  ======  ===========================================================
addr     name           access  contents
=======  =============  ======  ===========================================================
0x00     CTRL           RW      bit 0 TRACK_EN (reset 1), bit 1 BLEND_EN (reset 1)
0x04     FRAME_ROWS     RW      bits 8:0 frame height H (reset 384)
0x08     STATUS         R/W1C   sticky stream errors, see below
0x0C     FRAME_COUNT    RO      bits 15:0 output frames completed since ``rst_n``, wrapping
0x10     CONFIG         RO      bits 4:0 LANES, bits 15:8 REVISION
0x14     MOTION         RO      bits 11:0 sum of \|dx\|, bits 27:16 sum of \|dy\| (revision 1)
0x40     TABLE0         RW      blend coefficients 0 to 3, entry 0 in bits 7:0
...      ...            RW      one word for each four entries
0x7C     TABLE15        RW      blend coefficients 60 to 63
=======  =============  ======  ===========================================================

A write to FRAME_ROWS stores its bits 8:4 as a number of bands, with bits 3:0 and 31:9 ignored. A
value of 0 bands is stored as 16 rows, and any value above 384 as 384. The register reads back the
stored height.

The table has 64 entries of 8 bits. Entry 8 class + (c >> 5) is the blend coefficient a for a pixel of
score class ``class`` and current value c, in units of 1/256. The table is not reset, so software must
write every entry before the first frame that uses it. The byte enables select the entries of a word.

STATUS bits, each set by the error and cleared by writing 1 to it:

===  ========================================
bit  error
===  ========================================
0    ``cur_`` row length
1    ``cur_`` frame start
2    ``ref_`` row length
3    ``ref_`` frame start
4    ``prev_`` row length
5    ``prev_`` frame start
===  ========================================

A row length error is a ``tlast`` that is missing from the 64th beat of a row or present on another
beat. A frame start error is a ``tuser`` that is missing from the first beat of a frame or present on
another beat. A bit is set at the second rising edge of ``clk`` after the beat with the error is
taken. A clear acts at the rising edge of ``clk`` after the edge that completes its write, and when
both fall on one edge the bit stays set.

Revisions
~~~~~~~~~

REVISION tells software which design it talks to. Revision 0 is release 1.2 and earlier, in which
MOTION is not implemented and address 0x14 reads 0 like every unlisted address. Revision 1, from
release 1.3 on, adds MOTION and sets REVISION to 1 in CONFIG. Nothing else changes at the ports or in
the registers.

Frame motion
~~~~~~~~~~~~

MOTION summarizes the tracked motion of one frame, so that the host can adapt persistence to probe
motion. For the frame that it belongs to, bits 11:0 hold the sum of \|dx\| and bits 27:16 the sum of
\|dy\| over the frame's 16 x H/16 block vectors as the peak search gives them, before interpolation.
Bits 15:12 and 31:28 read 0. A start frame and a frame tracked with ``TRACK_EN`` = 0 have all vectors
(0, 0), so their value is 0. The sums never wrap, since \|dx\| is at most L = (LANES - 1)/2, which is
10 at 21 lanes, and \|dy\| at most 8, over at most 384 blocks (3,840 and 3,072).

MOTION belongs to the last frame that FRAME_COUNT has counted. When FRAME_COUNT reads k after
``rst_n``, MOTION holds the value of the k-th frame output since then, and before the first frame
completes it reads 0. Both registers change together. Let the last ``out_`` beat of a frame be taken at
rising edge B of ``clk``. FRAME_COUNT steps and MOTION takes the frame's value at edge B + 1. A read
returns both as they were at the edge of its address handshake, so a read whose handshake is taken at
an ``axil_clk`` edge at or before B + 1 returns the old values, and one taken at a later edge the new
ones. Reads of FRAME_COUNT and MOTION are two transactions, so software that needs a matching pair
reads FRAME_COUNT before and after MOTION and repeats when the two counts differ.

========================================  ====================================================
event                                     MOTION
========================================  ====================================================
``rst_n`` (the ``clk`` domain in reset)   a read taken at the edge at which the reset takes
                                          effect returns the old value, and every later read
                                          during the reset returns 0, as for FRAME_COUNT. After
                                          the reset MOTION holds 0 until the end of the first
                                          frame, a start frame, which leaves it 0. Frames
                                          dropped by the reset give no value
``axil_rst_n`` alone                      unchanged; no read is accepted while the slave is in
                                          reset, and the first read after it returns the value
                                          as it stands
a frame's last ``out_`` beat at edge B    the frame's value from edge B + 1
``TRACK_EN`` or ``FRAME_ROWS`` written    no effect on frames already begun; the value follows
                                          the settings that each frame took at its first
                                          ``cur_`` beat
a write to MOTION                         ignored, like a write to any read-only register
========================================  ====================================================

The tracker can finish later frames before the output completes an earlier one (short frames with
``out_tready`` held low), so each frame's value waits until its own last beat. The specification's
*Frame motion* section gives the implementation.

Concurrent requests
-------------------

=========================================================  ==============================================
requests                                                   outcome
=========================================================  ==============================================
a write and a read of one register in the same cycle       the write takes effect at the edge that
                                                           completes both its address and data; a read
                                                           returns the register as it was at the edge of
                                                           its address handshake, so the old value
write address before write data, or data before address    the slave holds the first until the other
                                                           arrives, then writes; order is free
a table write while frames are blended                     pixels blended from the cycle after the write
                                                           use the new entry, and a pixel blended in the
                                                           cycle of the write may use either (see below)
FRAME_ROWS or CTRL written during a frame                  no effect on frames already begun; the next
                                                           frame whose first ``cur_`` beat is taken after
                                                           the write uses the new value
a STATUS clear and a new error of that bit in one cycle    the bit stays set
a stream write and a read on one SRAM                      the read goes first and the write waits in the
                                                           input; nothing is visible at the pins
=========================================================  ==============================================

The slave accepts one write and one read at a time and answers each in order. It raises
``csr_rvalid`` at the edge that takes the read address, and ``csr_bvalid`` at the edge that completes
the write's address and data.

Table writes during blending
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pixel is blended in the cycle in which its coefficient is read from the table, cycle t + k + 1 of the
specification's *Warp-blend pipeline*. With ``out_tready`` held high, every beat is taken in cycle t + 7,
the cycle after it enters the output register. Pixel k of a beat (bits 8k + 7 to 8k) that is taken at
rising edge B of ``clk`` was therefore blended in the cycle that ends at edge B - 6 + k.

A table write's cycle is the cycle that ends at the rising edge at which the later of its AW and W
handshakes is taken. A pixel blended before that cycle uses the old entry, a pixel blended after it uses
the new entry, and a pixel blended in it may use either. Only the entries that the byte enables select
change. Note that a beat taken later than cycle t + 7, after ``out_tready`` was low, was blended earlier
than edge B - 6 + k, so a verifier holds ``out_tready`` high around the writes it judges.

Resets
------

Each reset is sampled by a two-flop synchronizer in its own domain, for assertion and for release, and
clears the domain's control registers synchronously. A domain is in reset from the third rising edge of
its clock after its reset pin falls until the third rising edge after it rises. Each reset pin must
stay low for at least three cycles of its domain's clock, so that the domain is in reset before the
pin rises. Both clocks must run during a reset.

While the ``clk`` domain is in reset, ``cur_tready``, ``ref_tready``, ``prev_tready`` and
``out_tvalid`` are low, all frames in progress are dropped, and ``rst_n`` clears STATUS, FRAME_COUNT
and MOTION. The CSR registers keep their values, and the CSR slave goes on answering. After release
each input takes and discards beats until one with ``tuser``, as it takes free beats, ``ref_`` and
``prev_`` once a ``cur_`` frame that is not a start frame has begun. The first frame is a start frame.

While the ``axil_clk`` domain is in reset, ``csr_awready``, ``csr_wready``, ``csr_arready``,
``csr_bvalid`` and ``csr_rvalid`` are low, a transaction in progress is dropped without a response, and
CTRL and FRAME_ROWS return to their reset values. The table keeps its contents, and STATUS,
FRAME_COUNT and MOTION keep their values. The streams go on, and
frames already begun keep their settings. A frame that begins while the slave is in reset takes the
reset values of CTRL and FRAME_ROWS.

No port accepts a transfer while the logic behind it is in reset, and an access or a beat in the first
cycle after a reset ends is taken normally.

Test
----

In scan test, ``test_mode`` and ``scan_en`` are 1 for shifting, both clocks run at 25 MHz, the reset
synchronizers pass ``rst_n`` and ``axil_rst_n`` straight through, and every clock gate is open. There are
eight chains. Chain 7 holds the ``axil_clk`` flops and chains 0 to 6 the ``clk`` flops, within one flop
of each other in length.
