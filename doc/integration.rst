Integration notes
=================

``spf`` is one flat block of 3,976.8 x 994.14 um in IHP SG13G2, with its long edges north and south. It
takes the current frame from the scan converter on its north edge and exchanges three streams with the
frame-store DMA on its south edge. AXI4-Lite, clocks, resets and scan enter at the west edge. This note
gives the chip what it needs to place, supply, clock and test the block. The behaviour behind the ports
is in *Interface* (doc/interface.rst) and the specification.

The figures come from the release 1.5 database, built by ``make signoff`` from an empty build folder
(``runs/signoff.rst``), except where a section names an earlier release.

Pins
----

Every signal pin has a fixed position, layer and size, set by the pin plan ``flow/pin_plan.csv``. The
flow places the pins from it, and the floorplan check holds the final database to it exactly.
``scripts/pin_plan.py`` writes the plan from the floorplan settings and the table below from the plan
(``make pin-plan``), and ``make pin-plan-check`` fails when either file differs from what the script
writes. The plan's rules and their reasons are in the specification's floorplan section.

Pins lie on Metal2 on the north and south edges and on Metal3 on the west edge, each 0.2 um wide
along the edge and 0.72 um deep, and four tracks apart within a group (1.92 um on Metal2, 1.68 um on
Metal3). The east edge has none. Positions are shape centres along the edge from the die's lower left
corner, x on the north and south edges and y on the west edge. Buses run in bit order, bit 0 first,
west to east and south to north.

.. include:: pin_table.rst

Supplies
--------

The block's supply pins are its TopMetal1 straps, which run across the full height of the die (k = 0
to 51):

===========  =======  ========  ===================================  ========
net          straps   width     centers                              pitch
===========  =======  ========  ===================================  ========
``VSS``      52       2.20 um   x = 31.36 um + k x 75.60 um          75.60 um
``VDD``      52       2.20 um   x = 69.16 um + k x 75.60 um          75.60 um
===========  =======  ========  ===================================  ========

``flow/pdn.tcl`` draws them 2.2 um wide, every 75.6 um, starting 13.6 um inside the core, and
``scripts/pin_table.tcl`` reads them back from the database with the signal pins. Each strap is one pin with a short shape
at each die edge, and five more VSS shapes of about 200 um lie on TopMetal1 over the SRAM rows, 317
pin shapes in all. The chip straps them on TopMetal2, which is the only layer it may use over the
block. Metal1 to Metal5 and TopMetal1 belong to the block, and the abstract obstructs them over the
whole die except at the pins.

Static IR drop inside the block is at most 0.10% (1.25 mV) a rail in release 1.5, computed by the
sign-off run with ideal supplies at the 317 TopMetal1 pin shapes. The chip's own drop to those straps
adds to it, and the two together must stay within the specification's 3% a rail. Power on the
workload is 43.2 mW at the typical corner in the same run (65.5 mW in release 1.1). Its activity comes
from a simulation without cell delays, so glitch power is left out.

Clocks
------

``clk`` (8.695 ns) and ``axil_clk`` (17.39 ns) must come from one source, with ``axil_clk`` divided by
two and its rising edges aligned with rising edges of ``clk``. Every path between the two is timed as
synchronous and none has a synchronizer, so the chip must deliver both pins in phase. Inside the block
the two trees are balanced to each other at the registers, and any skew between the two pins adds to
the skew measured below.

The insertion delays below were measured by ``scripts/clock_report.tcl`` on the release 1.5
database, with sign-off's extraction at each corner.

=============  ======  =========  ====================  =========
clock          corner  registers  insertion delay, ns   mean, ns
=============  ======  =========  ====================  =========
``clk``        slow    7,990      1.923 to 2.231        2.069
``axil_clk``   slow    609        2.076 to 2.258        2.136
``clk``        fast    7,990      0.833 to 0.995        0.908
``axil_clk``   fast    609        0.879 to 0.962        0.895
=============  ======  =========  ====================  =========

Over both trees the skew is 0.336 ns at the slow corner and 0.161 ns at the fast corner. The seven
SRAM clock pins are fed from an earlier point of the ``clk`` tree, so that the SRAM inputs meet their
hold time. In the same run they lead the registers that drive them by 0.82 to 0.99 ns at the slow
corner and by 0.31 to 0.44 ns at the fast corner. The chip sees nothing of this at the pins.

Port budgets
------------

The budgets are those of ``constraints/func.sdc``. They count from the mean clock arrival at the
block's registers, not from the clock pin, so the chip's registers at the other end of a port are
taken to be clocked in step with the block's registers (2.07 ns after the ``clk`` pin at the slow
corner in the table above). The Liberty models carry the arcs as timed. Minimum delays are 0 ns
throughout.

===================================  ============  ==========  ==========  ========
ports                                clock         input, ns   output, ns  load
===================================  ============  ==========  ==========  ========
``cur_*``                            ``clk``       3.1         3.1         10 fF
``ref_*``, ``prev_*``, ``out_*``     ``clk``       3.5         3.5         20 fF
``csr_*``                            ``axil_clk``  8.7         8.7         20 fF
``scan_in[6:0]``, ``scan_out[6:0]``  ``clk``       4.35        4.35        20 fF
``scan_in[7]``, ``scan_out[7]``      ``axil_clk``  8.7         8.7         20 fF
===================================  ============  ==========  ==========  ========

Every input is driven by a ``sg13g2_buf_2`` in the constraints. ``rst_n`` and ``axil_rst_n`` are
bounded by ``set_max_delay`` of 4.35 ns and 8.7 ns to their synchronizers and have no hold requirement.
``test_mode`` and ``scan_en`` are held at 0 in functional operation. In scan shift every stream, CSR
and scan port has 10 ns of the 40 ns period and the resets 20 ns (``constraints/shift.sdc``).

Resets
------

``rst_n`` resets the ``clk`` domain and ``axil_rst_n`` the ``axil_clk`` domain. Both are active low
and may be asserted and released at any time, for at least three cycles of the domain's clock,
because each is sampled by a two-flop synchronizer in its own domain. A domain is in reset from the
third rising edge of its clock after its pin falls until the third rising edge after it rises, and
both clocks must run meanwhile.

================  ==================================================================================
reset alone       effect
================  ==================================================================================
``rst_n``         stream inputs and output stop (``*_tready`` and ``out_tvalid`` low), frames in
                  progress are dropped, ``rst_n`` clears STATUS, FRAME_COUNT and MOTION, the CSR
                  registers keep their values and the CSR slave goes on answering. After release the
                  inputs discard beats until one with ``tuser``, and the first frame is a start frame.
``axil_rst_n``    the CSR slave drops its transaction without a response, CTRL and FRAME_ROWS return
                  to their reset values, the table, STATUS, FRAME_COUNT and MOTION keep their
                  contents. The streams go on, and frames already begun keep their settings.
================  ==================================================================================

The block needs no order between the two. The table is not reset, and a frame that begins while the
CSR slave is in reset takes the reset values of CTRL and FRAME_ROWS. So the chip should release
``axil_rst_n`` and write the table, FRAME_ROWS and CTRL before the DMA sends the first frame that uses
them.

Scan
----

The block has full scan in eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. For shifting,
``test_mode`` and ``scan_en`` are 1 and both clocks run at 25 MHz. The reset synchronizers then pass
``rst_n`` and ``axil_rst_n`` straight through, and every clock gate is open. Only shift is a timed
mode.

================  ============  =======
chain             clock         flops
================  ============  =======
0, 1, 3, 5        ``clk``       1,141
2, 4, 6           ``clk``       1,142
7                 ``axil_clk``  609
================  ============  =======

The lengths are those of ``scan_chains.tsv`` of the ECO database, and ``scripts/scan_shift.sh``
shifted every bit through all eight chains on it.

Streams and the DMA
-------------------

The streams are AXI4-Stream with 32-bit beats of four pixels, 64 beats a row, ``tlast`` on the last beat
of a row and ``tuser`` on the first beat of a frame. The DMA and the block work together as follows:

* The first frame after ``rst_n``, and every frame whose height differs from the frame before, is a
  start frame. It takes no ``ref_`` or ``prev_`` frame, and its output is the current frame.
* For every other frame the DMA sends one ``ref_`` frame (the previous current frame) and one
  ``prev_`` frame (the previous output frame), both of the same height. After every ``rst_n`` and
  every height change it restarts both streams at a frame start and sends them from the second
  frame on. ``ref_tready`` and ``prev_tready`` stay low until the ``cur_`` frame that their frame
  pairs with has begun.
* After ``rst_n`` each input discards beats until one with ``tuser``.
* The inputs take beats as their ring slots free up, so ``*_tready`` is low for long stretches. At one
  beat a cycle an input never slows the block.
* A DMA that feeds ``ref_`` and ``prev_`` from one engine must send ``ref_`` row r once ``prev_`` has
  taken row r - 8, because tracking of block row k + 1 reads ``ref_`` rows up to 16k + 39 while only
  ``prev_`` rows up to 16k + 31 are free.
* While ``out_tready`` is high the output sends the beats of a row at least four cycles apart. After
  ``out_tready`` was low it may send up to four held beats on consecutive cycles, since it holds at
  most four beats, the output register and a three-beat skid buffer.

From issuing a read of the persisted band to the output beat that carries its pixel, the block takes at
most 12 cycles, which is what the DMA's skid buffer is sized for. Assertions check this limit in
every bench run. A 384-row frame takes 1,722,344 cycles in the RTL (``scripts/frame384.sh``, commit
8357d43), 66.8 frames/s at 115 MHz.

A malformed stream sets a STATUS bit and never stalls the block. Software recovers by resetting it.

Hand-off views
--------------

``make handoff`` writes the views from the final database into ``build/flow/handoff`` and reads each
of them back with ``scripts/read_views.sh``. It needs the sign-off run of the same database, which
``make signoff`` writes into ``build/signoff/spf``.

=====================================  ==============================================================
view                                   contents
=====================================  ==============================================================
``spf.gds``                            layout, the SRAMs as the kit's RM_IHPSG13_1P_512x64_c2_bm_bist
``spf.lef``                            abstract: signal pins with their antenna data, VDD and VSS on
                                       the TopMetal1 straps, Metal1 to Metal5 and TopMetal1 obstructed
``spf_slow_1p08V_125C.lib``            timing model of the functional mode at the slow corner
``spf_fast_1p32V_m40C.lib``            the same at the fast corner
``spf_shift_slow_1p08V_125C.lib``      timing model of scan shift at the slow corner
``spf_shift_fast_1p32V_m40C.lib``      the same at the fast corner
``spf.v``, ``spf_power.v``             netlist without and with supply connections, fillers left out
``spf_slow_1p08V_125C.spef``           extracted parasitics, capacitance scaled by 1.12
``spf_fast_1p32V_m40C.spef``           extracted parasitics, capacitance scaled by 0.88
``spf_func.sdc``, ``spf_shift.sdc``    constraints of the functional and scan shift modes
``slices/``                            the bit-slice placement script and its check
=====================================  ==============================================================

The slice script places the correlator's window taps, lane accumulators and normalizer input
registers in lane order and fixes them, and its check fails when a sliced register is missing or more
than 2 um from its site after the final repair. From a clean checkout, ``make handoff`` builds the
layout and its ECO first.

Timing models
~~~~~~~~~~~~~

``flow/handoff_model.tcl`` writes each of the four models in an OpenROAD session of its own, with only
its corner's cell and SRAM libraries loaded, from the hand-off SPEF of that corner and the mode's
constraints as sign-off reads them (``constraints/func.sdc`` or ``constraints/shift.sdc``). With both
corners in one session the fast model got the slow corner's clock-to-output delays. The driving cells
of the constraints are left out, because the chip's own drivers belong in the arcs. Clock uncertainty
is not in the arcs either, so the chip adds its own once.

* The functional models hold ``test_mode`` and ``scan_en`` at 0, with ``clk`` at 8.695 ns and
  ``axil_clk`` at 17.39 ns.
* The shift models hold ``test_mode`` and ``scan_en`` at 1, with both clocks at 40 ns. Every scan
  input has setup and hold arcs to its chain's clock and every scan output a clock-to-output arc from
  it, ``clk`` for chains 0 to 6 and ``axil_clk`` for chain 7.

The scan arcs of the release 1.2 shift models are these, read from their tables. Each figure is the
larger of rise and fall, and the clock-to-output delays are interpolated at 20 fF.

============================  ==================  =============  ==================  =============
arc                           slow, chains 0 to   slow, chain 7  fast, chains 0 to   fast, chain 7
                              6, ns               ns             6, ns               ns
============================  ==================  =============  ==================  =============
``scan_in`` setup             -1.426 to -1.353    -0.905         -0.654 to -0.596    -0.413
``scan_in`` hold              1.462 to 1.535      1.016          0.634 to 0.697      0.452
``scan_out`` clock-to-output  2.472 to 3.243      2.670          1.086 to 1.376      1.131
============================  ==================  =============  ==================  =============

In shift the reset synchronizers pass the reset pins straight through, so ``rst_n`` and ``axil_rst_n``
have setup arcs to the registers of both clocks in the shift models. In release 1.1 the longest was
6.46 ns from ``rst_n`` to ``clk`` at the slow corner, within the shift constraints' bound of 20 ns,
and the other arcs of the shift models agreed with the functional models within 0.05 ns; these two
comparisons were not made again for release 1.2.

Antenna data
~~~~~~~~~~~~

Every signal pin of ``spf.lef`` carries an ``ANTENNADIFFAREA`` and, under ``ANTENNAMODEL OXIDE1``, an
``ANTENNAGATEAREA``, both with ``LAYER`` set to the pin's own layer. ``flow/handoff.tcl`` sums them
over the cell pins that the pin's net reaches in the final database. The gate area comes from the cell
inputs and the diffusion area from the driver and any antenna diode. Each cell pin's area is read from
the kit's LEF of the standard cells and of the SRAM, and a cell pin that gives its area on several
layers counts with its highest layer. A figure of 0 is written where the net has no gate or no
diffusion. The supply pins carry none.

In the release 1.1 database (``make handoff`` at f08b968) the signal pins fell into these groups. In
release 1.5 the read-back found every signal pin with one gate area of 0 to 1.4508 um2 and one
diffusion area of 0 to 8.0616 um2, each equal to its net in ``spf.v``. The groups were not counted
again after release 1.1.

=========  ==========================================  ==================  =======================
pins       cells on the net                            gate area, um2      diffusion area, um2
=========  ==========================================  ==================  =======================
111        input, a hold delay cell (``dlygate4sd3``)  0.1092              0
51         input, a buffer (``sg13g2_buf_1``)          0.1807              0
7          input, a buffer and an antenna diode        0.1807              2.0154
2          ``clk``, ``axil_clk``, ``sg13g2_buf_16``    1.4508              0
1          ``scan_en``, ``sg13g2_buf_2``               0.2132              0
1          ``test_mode``, eight gate inputs and eight  2.3622              16.1232
           antenna diodes
4          ``csr_araddr[1:0]``, ``csr_awaddr[1:0]``,   0                   0
           no cell
83         output, driven by ``sg13g2_buf_1``          0                   0.7086
4          ``csr_bresp``, ``csr_rresp``, a tie cell    0                   0.2992
=========  ==========================================  ==================  =======================

The figures are totals over the whole net and are stated on the pin layer. The abstract gives no
breakdown by layer and no ``ANTENNAPARTIALMETALAREA`` for the block's own wiring, although some port
nets reach their cells through Metal4 or Metal5 inside the block.

Inside the block every SRAM input and every gate that an SRAM drives has an antenna diode of its own.
The block's GDS passes a strict copy of the kit's antenna deck, in which a diode or driver protects a
gate only from the metal step that joins it and the metal and gates inside the SRAMs count
(``make antenna-strict``, ``runs/sram_diodes.rst``). The chip's own wiring to the block's pins is
not part of that check.

Read-back
~~~~~~~~~

``scripts/read_views.sh`` fails on a view that is missing, empty or unreadable, and on any of these:

* The LEF is parsed line by line, and every line must be understood. Each signal pin must give exactly
  one gate area and one diffusion area on its own layer, and each figure must equal the sum that odb
  reads from the kit's LEFs for the pin's net in ``spf.v``. The signal pins of the LEF and of ``spf.v``
  must be the same.
* Each of the four models is read in a session of its own and must have the insertion delays and the
  setup, hold and clock-to-output arcs of both clocks, and the shift models the scan arcs of all eight
  chains. Every clock-to-output delay of a fast model must be below the slow model's on the same pin.
* The LEF, the four models and ``spf.v`` must name the same signal ports.
* ``spf_func.sdc`` and ``spf_shift.sdc`` are the constraints of the two modes as sign-off reads them,
  without the pre-tree latency of the SRAM clock pins, so with clocks propagated every SRAM clock pin
  is timed at its propagated arrival. ``spf.v`` is timed with each SPEF and SDC, one mode and corner a
  session, and the worst setup and hold and the slack of every endpoint must agree within 0.005 ns with
  the sign-off run of the same database (``SIGNOFF_OUT``). Both SPEF files must equal sign-off's
  extraction but for the date. The tolerance covers the port budgets, which count from one reference
  register at both corners, where sign-off picks the register nearest the mean arrival at each corner.

``scripts/selftest_checks.sh`` feeds it a truncated LEF, a LEF in which one pin has lost its antenna
lines, a fast shift model that carries the slow corner's delays, and a functional SDC with the SRAM
clock pins' -0.8 ns latency, and each must fail. On the release 1.5 database the views took about 4
minutes with 4 threads beside other runs, and the read-back passed with every endpoint within 3.7 ps
of sign-off's (``READ VIEWS PASSED``).

Release 1.4
-----------

Release 1.4 is a new layout of the whole RTL, revision 1 included, from the same floorplan, pin plan
and power grid. It frees the ``prev_`` slot by the specification's rule (*Interface*, Input
readiness), which a DMA with one engine for ``ref_`` and ``prev_`` needs (Streams and the DMA). Software
sees no other change, and ``CONFIG`` still reads revision 1. The GDS carries one metal patch of
``flow/drc_patches.csv`` that the database and the DEF do not hold, a notch filled on a net's own
wire, so the chip's LVS of the block takes the GDS with ``spf.v``.

The chip team must take every view again. The pins, pin shapes, straps and outline are those of
releases 1.2 and 1.3, so the abstract's geometry is unchanged, but its antenna figures, the netlists,
both SPEF files, the four timing models, the slice script's register names and the GDS are new. The
hand-off SDC files of releases 1.2 and 1.3 carried the SRAM clock pins' pre-tree latency of -0.8 ns,
which moved the SRAM clocks 1.8 to 2.2 ns early at the slow corner when the netlist was timed with
them. Release 1.4's files leave it out, and the SDC files of earlier releases should not be used
with any netlist. The views of release 1.4 were not compared arc by arc with release 1.3's, which
were not rebuilt for it, and the scan arc table above is release 1.2's. In release 1.4's models the
clock-to-output delays into 20 fF span 2.645 to 3.619 ns at the slow corner and 1.111 to 1.452 ns at
the fast corner over every output.

Release 1.5
-----------

Release 1.5 adds an antenna diode beside every SRAM input and every gate that an SRAM drives, and
changes nothing else in the RTL, constraints, floorplan, pin plan or power grid. Software and the
ports see no change. The GDS carries no patch, so the database, the DEF and the GDS hold the same
metal.

The chip team must take every view again, since the layout inside is new. ``make view-compare``
set release 1.5's views against those of the same flow without the diodes, built at 6c378bc on 6
threads, whose ECO database read the setup slack of release 1.4 (+0.098 ns) in the flow's sign-off
view. Release 1.4's own views were not rebuilt for it. The LEF, antenna figures included, and the slice script were equal. The SDC files differed only in
the reference register of each clock's port budgets. The timing models moved by up to 0.25 ns
(``csr_araddr`` setup at the slow corner) in the functional models and by up to 0.41 ns (``rst_n``,
bounded by ``set_max_delay``) in the shift models. In release 1.5's models the clock-to-output delays
into 20 fF span 2.648 to 3.655 ns at the slow corner and 1.112 to 1.475 ns at the fast corner over
every output of both modes.
