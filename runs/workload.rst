Sustained workload: throughput and power activity
==================================================

The sustained workload is the bench run ``+test=workload`` of ``design.json``. It plays the case
``tests/cases/workload``: four frames of 32 rows of a speckle scene that moves by up to about 2.4 pixels
from frame to frame, the first a start frame and the other three tracked and blended with the table of
the case. Every input is valid in every cycle and ``out_tready`` stays high, so the run measures the
block as the frame store would drive it at full rate.

Throughput
----------

The run prints ``FIGURE block_cycles N``, the output frame period from one ``out_tuser`` beat to the
next (frames 2 and 3) over the 32 blocks of a frame. Sign-off reads it as ``bench_block_cycles``, and
the goal ``frames_per_second_384_rows`` of the locked limits is computed from it. The run now also
prints the figure at the largest frame and fails above the specification's 4,500 cycles a block.

Run on the working tree on top of commit 786154c, with the bench of this change, by
``signoff run signoff/spf.toml --only lock,design,bench --out build/signoff/bench_t -j 4``::

   output frame period 141488 cycles over 32 blocks
   FIGURE block_cycles 4422
   throughput: 4422 cycles a block, 1698048 cycles a 384-row frame, 67.7 frames/s at 115.0 MHz

=============================================  ===========  ===============
figure                                         limit        workload run
=============================================  ===========  ===============
cycles a block (``bench_block_cycles``)        4,500        4,422
cycles a 384-row frame at that rate            1,728,000    1,698,048
frames/s at 384 rows and 115 MHz               60           67.7
=============================================  ===========  ===============

The 384-row figures scale the 32-row frame period by the block count. A whole 384-row frame runs in
``scripts/frame384.sh`` (``make frame384``), which plays the same run with the case frame384 (four
frames of 384 rows, the last two with the worst field) and checks the frame period itself. We ran it
with the changed bench, ``WORK=build/signoff/mut_f384 JOBS=4 scripts/frame384.sh``::

   output frame period 1722336 cycles over 384 blocks
   FIGURE block_cycles 4486
   throughput: 4486 cycles a block, 1722624 cycles a 384-row frame, 66.8 frames/s at 115.0 MHz
   frame384: PASS, worst frame period 1722344 cycles of 1728000, output bit-exact

A block of a 384-row frame takes 64 cycles more than one of the 32-row workload, and it is 14 cycles
under the limit. The workload's 4,422 is therefore not the figure at 384 rows: the frames/s at 384
rows that the locked goal computes from it (67.7) is higher than the 66.8 measured on the whole frame.

The worst-field run (``+test=worstfield``) prints the same figure for the alternating field at 13
lanes. It gave 4,422 as well, read as ``bench_max_block_cycles``.

Power activity
--------------

``signoff/spf.toml`` has no ``[power]`` table, so the power check takes the run whose name contains
"workload", which is ``test=workload``. In the sign-off of the ECO's database (``runs/signoff.rst``) the
check passed 4 of 4 items, and the report of that run (``build/signoff/spf/report.json``) names the run
in its total: "86.04 mW on the run test=workload, mode func, corner typ_1p20V_25C". The same report
gives a window of 3,774,695 ns and 324,788 nJ.

The activity covers the whole run of 434,073 cycles (3.77 ms), reset and table load included. The
start frame, which is output unchanged, ends at cycle 9,502, so about 98% of the window is tracked
and blended frames. No window (``from_ns``, ``to_ns``) is set.

Not checked here
----------------

- The power figure was not rerun for this change. The bench change leaves the workload run's
  stimulus as it was, so its activity is unchanged.
- ``scripts/frame384.sh`` is not part of sign-off, so ``bench_block_cycles`` stays the 32-row figure.
