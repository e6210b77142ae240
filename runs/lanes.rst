Lane count at 13 and 17
=======================

The lane count is set at an odd value from 13 to 21, to come nearest 33,000 placed cells. We took
the committed RTL through placement at ``LANES`` = 13 (``make LANES=13 BUILD=build/flow2-l13
place``, 4 threads, 3 minutes 25 seconds after a synthesis of 66 seconds) and set it beside the run
at 17 lanes on the same RTL and flow. Both runs share tie cells and stitch the scan chains.

=============================================  ===========  ===========
item                                           13 lanes     17 lanes
=============================================  ===========  ===========
cells after synthesis                          115,492      127,610
synthesis buffers                              60,952       67,178
logic cells without synthesis buffers          54,540       60,432
die from the 53% starting utilization, um      3,977 x 994  4,068 x 1,017
flops                                          8,448        9,180
tie cells                                      1,285        1,377
standard cells after detailed placement        63,185       69,820
standard cell area after placement, um2        1,016,939    1,121,896
worst setup slack, ideal clocks                0.00 ns      0.00 ns
overflowed tiles in the placer's estimate      14.5%        14.5%
=============================================  ===========  ===========

Each lane costs about 1,470 logic cells and 1,660 placed cells, so the lanes are a quarter of the
design at 17. Both counts lie far above 33,000: even with no lanes at all the rest of the design
would place about 41,000 cells. Thirteen lanes come nearest, and they narrow the lateral search
from plus or minus 8 to plus or minus 6 pixels. The clock tree, hold repair and routing add about
3,000 cells more (72,725 at global route with 17 lanes).

The figures at 13 lanes stop at detailed placement: no clock tree or route was run.
