Fourth route
============

The fourth route (``build/flow6`` on commits ea84951 to 5273055, 8 threads) took the block through the
flow again with three changes, each from a cause found in the third route's sign-off run:

- wire estimates fitted to the kit's extraction and scaled per corner as sign-off scales them
  (``flow/rc.tcl``, ``runs/correlation.rst``), and the final reports timed as sign-off times them;
- ``axil_clk`` balanced to ``clk`` at the fast corner, where the CSR table meets the blend for hold;
- every stream and CSR port register placed beside its pin (``flow/port_registers.tcl``).

Table lookup
------------

In the third route the blend's lookup from ``table_index3_q`` to ``alpha4_q`` missed setup by 0.186 ns
at sign-off. Two delay cells (1.59 ns together) sat inside the 64-entry multiplexer, where global-route
hold repair had put them for the paths from the CSR table bits (``axil_clk``) to ``alpha4_q``, and the
index crosses the same gates. Extraction of that database shows no hold need on those paths: the
platform's wire estimates put four times the extracted resistance on the lower layers, which made the
long ``clk`` tree read late at the fast corner, and with it the blend's capture edge. The estimate put
``alpha4_q`` on the hold list at -0.093 ns (``runs/correlation.rst``). In addition, ``axil_clk`` was
balanced at the slow corner only and came out 0.14 ns early at the fast corner.

With the fitted estimates, global-route repair put 21 hold cells in the whole block, none on these
paths. ``axil_clk`` is now balanced with nine small buffers at its root, ending 0.04 ns late at the
slow corner and 0.09 ns early at the fast corner on placement estimates, since buffers at light load
keep slightly more of their delay at the fast corner than delay cells do. Extracted, after the ECO, the
clock report reads the two means 0.01 ns apart at the slow corner and ``axil_clk`` 0.13 ns early at the
fast corner, so the balance at the fast corner is not reached. The table paths meet hold without
padding all the same. Timed as sign-off times it on the routed base database:

=======================================  ====================  ====================
path                                      third route, ECO 3    fourth route, base
=======================================  ====================  ====================
setup to ``alpha4_q[6]``, slow            -0.186 ns             +0.665 ns
hold from the table to ``alpha4_q``, fast  +0.07 ns or more      +0.291 ns
delay cells on the worst lookup path      2                     0
=======================================  ====================  ====================

The RTL is unchanged.

Port registers
--------------

The architecture registers every stream and CSR port next to its pin. In the third route the placer had
pulled the ``ref_`` port registers a mean 2.1 mm from their pins (at most 2.27 mm), ``prev_`` 0.6 to
0.9 mm and the ``cur_`` control registers 1.2 to 1.4 mm. The long port nets were what the ECO had to
buffer, and its buffers were the seven pins over 300 fF. ``flow/port_registers.tcl`` now places each
port's registers and buffers at the nearest free sites to its pin and holds them through global
placement. They land at most 68 um from their pins, and the floorplan check now fails any port
register more than 100 um away (180 of 180 within, at most 88 um after placement; the third route's
database fails it with 132 of 147).

Two attempts failed first. Fences beside the pins (exclusive regions) made the global placer diverge
(``GPL-0304``), since it counted the other cells already inside them as fixed. Held FIRM through
resizing, the registers that repair sized up then overlapped their neighbours (``DPL-0033``), so they
are released after global placement.

Empty corners
-------------

The picture shows the logic in the band between the SRAM rows and two empty corners, east of cur1
and west of ref0. These corners hold the stream pins, the port registers and fillers. The SRAM rows
fix the band, and the placer keeps logic close to the SRAMs that it reads. Cell density over 200 um
tiles at global route peaks at 84% in the band (tiles between x = 1,600 and 3,200 um), against the
target of 62% and 0% in the corners. The band is therefore the densest area, but global routing had
no overflow, with 42% of the Metal2 and Metal3 capacity in use, and detailed routing converged to no
violations.

Runs
----

- ``build/flow5``: stopped in the clock tree step with ``EST-0104`` (inconsistent parasitics state),
  after an estimate inside the axil_clk balancing loop was followed by database edits. The estimate
  came out of the loop.
- ``build/flow6``, placement to global route: setup 0.00 ns after placement repair, 372 hold buffers
  after the tree (SRAM inputs and scan paths), no overflow, setup +0.042 ns and 21 hold buffers after
  global-route repair. Timed in sign-off's mode on the router's estimates: setup -0.021 ns, hold
  +0.079 ns.
- ``build/flow6``, routed: no router violations after four passes, 13 antenna violations repaired.
  Timed as sign-off times it (``6_signoff_view.tsv``): setup -0.084 ns on two warp-queue endpoints
  (TNS -0.15 ns), hold +0.050 ns at the fast corner, 47 capacitance and 37 slew violations in the
  ECO's first count.

ECO
---

The routed base database missed setup by 0.084 ns, and six drivers were over the 300 fF limit at
worst by 28 fF, on the layout timed as sign-off times it. The ECO took four rounds:

=====  ==========================================  ==========  ========  ==============================
round  change                                      setup, ns   hold, ns  capacitance
=====  ==========================================  ==========  ========  ==============================
1      margins of the flow, changed nets rerouted  stopped     stopped   DRT-1010 on unchanged nets
2      every net routed again                      +0.125      +0.050    12 pins over, 480 fF at worst
3      repair at the limits themselves             +0.071      +0.042    8 pins over, 327 fF at worst
4      drivers over the limit sized up             -0.015      met       every limit met
5      own buffers sized before setup repair,      +0.103      +0.048    every limit met
       which aims at 0.2 ns
=====  ==========================================  ==========  ========  ==============================

Round 1 stopped in the detailed router::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.48, 704.34) end=(0.96, 703.92), layer Metal3 on net csr_rdata[8]

on 30 nets (port nets at their pins, ties at the SRAM pins, one SRAM clock net) whose wires the ECO had
not touched. Their wires in the database hold no diagonal step; the router misreads two paths of one
net as one. Every net is now routed again along the global routes kept in the database, which took
the ECO from about 10 to about 35 minutes with two antenna rounds.

Round 2 was signed off in full (``build/signoff/spf6``). Setup, hold and 27 more checks passed, but
repair with the flow's margins had buffered 61 nets without wire estimates (``EST-0027``), and its
long-wire buffers broke the limits::

   fail capacitance/func/slow_1p08V_125C: 12 pins over; worst wire8346/X 480.4 fF (at most 300)
   fail slew/func/slow_1p08V_125C: 13 pins over; worst u_bufs.u_ref_in.port_data_q[13]_reg/SCD 3.087 ns (at most 2.507)

Round 3 repaired only what broke the limits. Slew then passed, but repair counted the six drivers and
left them, and one of its own fanout buffers came out at 326 fF::

   fail capacitance/func/slow_1p08V_125C: 8 pins over; worst _163116_/Y 327.2 fF (at most 300), fanout8320/X 326 fF (at most 300)

The six drivers are small gates that drive four loads over 1.2 mm, and a ``ref_`` FIFO flop at 604 fF
against its 600 fF. Round 4 takes such drivers two sizes up (the kit's limit doubles with each size),
buffers a flop that has no larger size with a ``sg13g2_buf_4`` beside it, and gives repair's own small
buffers the size with a 1.2 pF limit. In a session on the routed database, the six drivers then meet
the limit. Rounds 4 and 5 ran in the release build (``make signoff`` in a clean checkout). Round 4's
sign-off run met every electrical limit (19 of 19 items) and missed setup on one path::

   fail setup/func/slow_1p08V_125C: -0.015375 ns (at least 0), u_outp.u_warp.u_queue.request_tag_q[0][2]_reg/Q to u_outp.u_warp.u_queue.row_q[0][7]_reg/D; 1 of 17421 endpoints miss

Its buffers were sized up after setup repair, and routing every net again had cost round 3 another
0.03 ns against the 0.1 ns that repair aimed at. Round 5 sizes them first and aims at 0.2 ns. The
session read +0.194 ns after repair and sign-off +0.103 ns after routing. Its sign-off run reads
SIGNOFF PASS (``runs/signoff.rst``).

While this run was in its ECO, an edit to ``flow/config.mk`` (comments) changed the synthesis stamp,
and the next ``make eco`` started the whole flow again. It was stopped after placement, before the
routed database was touched, and the ECO was run on that database by the same commands.
