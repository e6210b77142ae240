Placement with shared tie cells and scan chains
===============================================

This run took the RTL through global placement with three changes to the flow: tie cells shared by
a floorplan hook, the scan chains stitched by location, and ``scan_en`` left free in the flow's
constraints. It ran at ``LANES`` = 17 on 4 threads (``make BUILD=build/flow2-a NUM_CORES=4 cts``)
and took about 4 minutes from synthesis to detailed placement. The RTL was the working copy of the
timing fixes as it stood at the start of the run.

Tie cells
---------

Every IHP flop has a reset pin, and none of the design's flops uses it, so each flop needs a
constant on ``RESET_B``. Synthesis leaves one ``sg13g2_tiehi`` and one ``sg13g2_tielo``, and the
stock ``repair_tie_fanout`` gave every load a cell of its own. The flow now skips that repair
(``SKIP_REPAIR_TIE_FANOUT`` = 1), and ``flow/ties.tcl`` gives each group of eight loads of one
module instance, or of one SRAM, one cell. A port keeps a cell of its own::

   Replaced 2 tie cells by 1385, each driving at most 8 loads.

The chain stitching then removed the eight cells that held ``scan_out`` low.

=================================  ==============  ==============
item                               one per load    shared
=================================  ==============  ==============
constant loads                     10,641          10,641
tie cells                          10,641          1,377
tie cell area                      77,232 um2      9,994 um2
=================================  ==============  ==============

Sharing saves 9,264 cells and 67,238 um2. The first column is counted from the same netlist, since
the stock repair makes one cell for each load.

Scan chains
-----------

``flow/scan_chains.tcl`` runs after the placement without I/Os and before the pins are placed, so
the pin placer and the final global placement both see the chains. The clk flops are cut into seven
bands of equal count from south to north. Each chain runs east through the southern half of its
band and returns west through the northern half, in columns 20 um wide::

   Scan chain 0: 1224 flops, 23551 um between them
   Scan chain 3: 1224 flops, 15558 um between them
   Scan chain 7: 609 flops, 10702 um between them

Chains 0 to 6 hold 1,224 or 1,225 flops and chain 7 the 609 ``axil_clk`` flops. The 148 mm of chain
wire is about 3% of the design's 5.35 m at global route. The second stage of each reset
synchronizer follows its first stage, so no chain ends on a first stage.
``scripts/check_floorplan.tcl`` traces every chain from ``scan_out`` back to ``scan_in`` through
the repair buffers and passes::

   PASS 8 scan chains of {1224 1224 1225 1224 1225 1224 1225 609} flops hold every scan flop

On the second placement's database, whose chains were not stitched, the same check fails with
``FAIL 17 faults in the scan chains`` and exit status 1.

Scan enable
-----------

A first run of this kind left ``scan_en`` held by case analysis, and repair never buffered it: one
net drove 8,843 ``SCE`` pins. We then left it free in the flow and gave it the scan ports' input
delay of half a period, which broke setup on every scan flop::

   [INFO RSZ-0094] Found 10186 endpoints with setup violations.
   u_corr.g_lane[16].u_slot.n_cr[20]$_DFFE_PP_/SCE    8.01    8.41   -0.40 (VIOLATED)

The flow's constraints now count ``scan_en`` from the clock edge, and sign-off still holds it at 0
in functional mode (``SIGNOFF_MODE`` is set). Repair built a fanout tree of about 1,200 buffers,
and hold on the shift paths is repaired after the clock tree.

Figures
-------

============================================  ================
item                                          value
============================================  ================
cells after synthesis                         127,610
synthesis buffers                             67,178
logic cells without synthesis buffers         60,432
flops                                         9,180
standard cells after detailed placement       69,820
standard cell area                            1,121,896 um2
utilization at detailed placement             55.0%
worst setup slack, slow corner, ideal clocks  0.00 ns
total negative slack                          0.00 ns
worst hold slack, ideal clocks                0.09 ns
overflowed tiles in the placer's estimate     14.5%
============================================  ================

``scripts/check_floorplan.tcl`` and ``scripts/check_flow_log.sh`` pass on the placed database.

One fault was left. A ``sg13g2_nand2_1`` of the reset bypass drives 16 loads at a slew of 3.9 ns,
because case analysis holds ``test_mode`` at 0 and repair skips nets that it makes constant. In
scan shift that net carries the reset pin. ``flow/place.tcl`` now repairs those nets with the case
lifted, which took three buffers when tried on this database. No run has placed with it yet.
