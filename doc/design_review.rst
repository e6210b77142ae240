Design review
=============

The plan was reviewed before any design work by working concrete cases through it: ordinary operation,
limits, errors and mode changes, and the budgets. A second review of the plan added the cases R1 to R4.
Each row gives the failing case, its severity, the fix that the specification now carries, and the test
or run that shows it. A row whose test or run does not exist yet says which later work adds it.

Bench runs are named by their ``+test`` plusarg. Own scripts are in ``scripts/``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Persisted ring with the common address (row mod 16) x 32 + x/8 and even rows in prev0: rows r and
       r+16 share words, so the ring holds 16 rows. At zero motion, row 24 overwrites row 8 before the
       turn reads it.
     - serious
     - prev bank = row mod 2, word = ((row mod 32) >> 1) x 32 + x/8, with global row counts.
     - bench ``still_dyclamp`` (still scene, then dy = -8 over +7.75), bit-exact
   * - 2
     - Ring positions taken from the frame row: at H = 16, or any odd H/16, the last band and the next
       frame's band 0 both map to cur0, band 0 never loads and no output beat follows.
     - serious
     - band and row counts run on across frames and are cleared only by ``rst_n``
     - bench ``heights`` (16, 16, 16, 48, 48 back to back); own script ``scripts/frame384.sh``
   * - 3
     - The last band waits for the next frame: at H = 384, if the scan converter stops after a frame,
       rows 368 to 383 are never output and the DMA never closes the frame.
     - serious
     - frame drain right after block row B-1 is tracked, field clamped below its center
     - bench ``single_gap`` (expects ``tlast`` on row H-1 with no further input)
   * - 4
     - Window at 19 and 21 lanes: at 21 lanes and x0 = 80 the lanes need pixels 70 to 105, but four words
       give 32 pixels, so the end lanes read wrong taps.
     - serious
     - 4 words up to 17 lanes, 6 words at 19 and 21, a 48-pixel shadow starting at pixel (-L) mod 8
     - own script ``scripts/lanes_check.sh`` (RTL against the model at LANES = 13 and 21)
   * - 5
     - ``axil_rst_n`` alone in mid-frame: an asynchronous clear of the table, FRAME_ROWS and enables
       reaches ``clk`` flops untimed, and the rest of the frame runs with reset values.
     - serious
     - no asynchronous clear of a register that ``clk`` logic reads; settings are copied per frame; the
       table is not reset; STATUS reads 0 while ``clk`` is in reset
     - bench ``reset_axil`` and ``reset_clk`` (each reset alone in mid-traffic, access and beat in the
       first cycle after)
   * - 6
     - Warp at a word boundary: with neighbouring blocks alternating (+8,+8) and (-8,-8), 15 of every 16
       pixels need two words of one prev SRAM, and the turn takes about 3,000 cycles against 2,368.
     - serious
     - sample positions computed ahead, two words kept per prev SRAM, one read a cycle per SRAM from a
       short queue
     - bench ``worstfield`` (all inputs valid, prints ``block_cycles``; goal on ``bench_max_block_cycles``)
   * - 7
     - Score sign and zero variance: log2 of a negative covariance is undefined, a rho = -0.5 offset beats a
       rho = +0.45 match if magnitudes are compared, and a flat block gives log2(0) everywhere.
     - serious
     - offsets with cov <= 0 or var_r = 0 excluded; var_c = 0 or no offset left gives (0, 0) and class 0;
       lg(0) defined
     - bench ``negcorr_flat``; model self-check ``scripts/model_selftest.py``
   * - 8
     - SRAM input hold at the slow corner is 0.85 ns (A_ADDR) and 1.05 ns (A_DIN) against a flop's
       0.35 ns clock-to-Q; with a balanced SRAM clock about 500 pins miss hold by 0.65 ns.
     - serious
     - SRAM clock pins clocked about 0.8 ns ahead of their input registers; residual hold repaired at both
       corners and counted
     - sign-off of the ECO's database (``runs/signoff.rst``, commit 7e4257c): routed hold at both
       corners in both modes, worst +0.065 ns; ``scripts/clock_report.tcl`` on the same database: SRAM
       clock pins 0.74 to 0.93 ns ahead of their registers at the slow corner, 0.36 to 0.44 ns at the
       fast corner; the 150 hold cells left at SRAM inputs are counted in the specification's Size
   * - 9
     - An output skid buffer of 3 beats gives one beat every 4.67 cycles once the free-slot return is
       registered, and the turn takes 2,389 cycles.
     - minor
     - skid buffer sized from the credit loop, at least 4 beats
     - bench ``workload`` and ``worstfield`` (``block_cycles``)
   * - 10
     - The lanes span about 1,600 um under cur0 and cur1, not 1,100 um, with the head register at one end.
     - minor
     - head register mid-array, one cycle of wire for each half
     - placed timing of the broadcast and window paths (``runs/``)
   * - 11
     - The 4:1 ratio applied to the core gives a die of 3.89:1 with a 17.5 um margin.
     - minor
     - the die is 4:1 with the core inside it
     - own floorplan check ``scripts/check_floorplan``
   * - R1
     - FRAME_ROWS is 384 and software writes 128 during frame n. Frame n+1 starts while block row 23 of
       frame n is tracked and copies 128, so the exclusions, the field clamp and the last-block-row test of
       frame n change under it and its drain is never recognized. The enables have the same fault.
     - serious
     - settings sampled when a frame's first ``cur_`` beat is taken and carried with the frame to the
       tracker and the output
     - bench ``csr`` (FRAME_ROWS written mid-frame applies to the next frame only) and ``heights``
   * - R2
     - Neighbouring blocks with dx = +8 and -8: x + dx stays put for 16 pixels, which use the same kept
       words with no new read. If only a read checks for output space, a fall of ``out_tready`` overflows the
       skid buffer, and the sixteenth pixel leaves about 21 cycles after its read, against 12.
     - serious
     - an output slot is reserved for every beat before its first pixel enters the pipeline; a kept word
       is read again when using it would break the 12-cycle limit
     - assertions in the output path (latency and skid occupancy), active in every bench run, with
       ``stalls`` and ``worstfield`` exercising them
   * - R3
     - Nothing says which ``ref_`` and ``prev_`` frames the first frame after ``rst_n`` takes. A reset
       early in the last block row, with ``ref_`` already into the next reference, pairs frames wrongly
       for ever, and at power-up the DMA can't tell whether to send anything.
     - serious
     - the first frame after ``rst_n`` (and after a height change) is a start frame that takes no ``ref_``
       or ``prev_`` frame and is output unchanged; the DMA restarts both streams at a frame start and
       sends them from the second frame on
     - bench ``reset_clk``, ``heights``
   * - R4
     - ``axil_rst_n`` asserted just before an ``axil_clk`` edge during a table write: with only the release
       synchronized, address and enable flops clear at once and may overwrite entry 0; FRAME_ROWS bits
       clear at different edges, and a frame starting then copies a height that is neither value.
     - serious
     - both resets are synchronized for assertion and release, and clear the CSR slave and the ``clk``
       status synchronously; no flop has an asynchronous clear
     - bench ``reset_axil`` (table kept, registers at reset values); the structure is held by the
       crossings check of the sign-off on the netlist, which comes with the first full pass

Clock gating
------------

Release 1.2 adds 40 clock gates (specification, Power section). The gating plan was reviewed in the
same way, from the requirements and the plan alone, with the cases of scan, each reset alone, CSR
access while gated, enable timing, hold at the gates, the SRAM clock lead and ``axil_clk`` balance, an
``out_tready`` stall and the power arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A gate taps the tree where the tree builder balanced it as a register, and its own branch of a
       buffer beside it, a branch and a leaf (about 0.67 ns at the slow corner) comes on top. The
       first CTS database of the gated netlist had the lanes 0.36 to 0.38 ns after the mean of
       ``clk`` and a skew of 0.564 ns over both trees, against 0.43 ns.
     - serious
     - a gate whose registers are more than 0.1 ns late moves up to four levels, with the other
       gates of its leaf where they are all late, and taps a node of the right latency within 400 um
       where the net above is full; every gated branch up to 2 mm across gets full leaves. On the
       routed database the ECO gives any branch more than 0.14 ns from the mean a tap of the right
       latency with the extracted parasitics (``flow/clock_align.tcl``), and puts no repeater in
       front of a gate
     - ``scripts/clock_report.tcl`` on the CTS and final databases (0.303 ns in the release 1.2
       build); sign-off's clock skew
   * - G2
     - sg13g2_slgcp_1 has an x1 output, 4.4 to 5 ps a femtofarad at the slow corner, so a gate that
       drives a wide branch directly gives over 170 ps of slew.
     - medium
     - every gate drives one buffer beside it (sg13g2_buf_8, or sg13g2_buf_16 where its leaves span
       more than 400 um), which drives the branches
     - ``gate`` row of the clock report's stage table
   * - G3
     - The saving shows in sign-off's table only if each enable carries its workload activity. With a
       default activity a gated flop reads 2.0 to 2.8 uW instead of 0.9 uW, and the block lands near
       55 mW.
     - medium
     - none needed: sign-off's activity comes from a simulation of the final netlist on the
       workload, so every enable net toggles as it does there
     - sign-off power
   * - G4
     - An enable that follows a same-cycle SRAM write grant would run from the warp queue's read
       search through the arbiter to a gate that captures about 1 ns early.
     - medium
     - the stream inputs' enables use the registered write valid, so no grant reaches a gate in the
       same cycle; the rule keeps enables to registered state through a few cells
     - sign-off setup at every gate's enable pin
   * - G5
     - A skid buffer that shifts its entries or keeps valid bits behind its gate would repeat a beat
       after an ``out_tready`` stall, since its gate opens only on a push.
     - medium
     - the skid buffer is pointer-addressed, and its pointers, credits and ``out_tvalid`` stay on the
       free clock
     - bench ``stalls``, ``scripts/trace_compare.sh`` (run at d9a4520)
   * - G6
     - Port ready and valid flops behind a gate would clear one edge later than the reset takes
       effect, and a gated ``bvalid`` would never clear.
     - low
     - the port handshake flops of the CSR slave and ``out_tvalid`` stay on the free clock, and every
       enable's reset is the unit's own reset flop
     - bench ``reset_axil``, ``reset_clk``, ``scripts/trace_compare.sh`` (run at d9a4520)
   * - G7
     - The plan's figures mix sign-off's table with the Liberty: ``axil_clk`` flops run at half rate,
       a closed flop still reads 0.63 uW, and the cell's clock pin energy is about 2.5 uW a flop.
     - low
     - the Power section states every figure as sign-off's table gives it, and the expected saving
       is recomputed from it
     - sign-off power of the release run
   * - G8
     - The Clocking section still describes 14 gates and 5,328 ungated ``clk`` sinks.
     - low
     - sinks and stages updated for 54 gates
     - this document set
   * - G9
     - If a slot's gate hung under its lane's gate, the slot registers would see two gates in series
       and 0.4 ns more latency.
     - low
     - each slot's gate takes the free clock
     - clock report, gated branch table

Revision 1: frame motion
------------------------

Release 1.3 added the ``MOTION`` register by an ECO, and release 1.4 lays it out with the rest of the
RTL (specification, *Frame motion*). The change was
reviewed from the requirements and its specification alone, with the cases of a start frame and a
height change, ``TRACK_EN`` toggled between frames, a read in the cycle in which ``MOTION`` changes and
after each reset, ``rst_n`` alone in mid-frame, the new registers behind their clock gates, scan shift,
the ``clk`` to ``axil_clk`` read path, the queue's depth and the sums' range.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - 16-row frames: a tracked frame, then a frame with ``TRACK_EN`` = 0 written during it. If the
       zero vectors of the untracked frame could be written before the normalizer's last vector of the
       tracked one, the queue would take the tracked frame's sum without that vector and give the
       untracked frame a nonzero value.
     - high
     - none needed in the RTL: a start or untracked block row starts only once the rows-done count
       has caught up, so vector writes reach the store in block order. The specification now states
       this order as part of *Frame motion*.
     - bench ``enables`` and ``heights`` (``MOTION`` against the model at every frame end)
   * - M2
     - ``rst_n`` falls; the unit reset rises at the third edge. The specification did not say which
       read first returns 0, and the synchronous clear of ``MOTION`` lands one edge later.
     - medium
     - ``MOTION`` is masked by the unit reset as ``FRAME_COUNT`` is; the table of *Frame motion* gives
       the first read that returns 0
     - bench ``reset_clk`` (reads around the reset edges)
   * - M3
     - The ECO adds 148 ``clk`` registers. Stitched where they are placed, one chain would be 148
       flops longer than the rest; left out of scan, the shift check would still pass.
     - medium
     - the ECO of release 1.3 shared them out over chains 0 to 6, and from release 1.4 the flow
       stitches them with every other register
     - own checks ``make scan-shift`` and ``make check-final`` (chain lengths), sign-off timing and
       skew
   * - M4
     - The revision note said that nothing changes in any other register, while ``CONFIG`` bits 15:8
       read 1.
     - low
     - reworded: revision 1 adds ``MOTION`` and sets ``REVISION``
     - bench ``csr`` (``CONFIG`` = 0x10D)
