ECO on the third route
======================

``flow/eco.tcl`` runs on the routed database of the base variant and writes the eco variant, whose
final report and GDS the flow then makes (``make eco``). It reads the flow's extracted parasitics at
both corners, edits, legalizes the changed cells and reroutes only the nets whose pins changed or
moved. Each round took about 10 minutes on 8 threads, most of it in detailed routing.

First round
-----------

The round turned the 24 hold cells on failing setup paths into plain buffers and repaired with the
flow's margins. The session read -0.69 ns before and +0.24 ns after, but sign-off still found
-0.13 ns, with five new buffers over 300 fF and the long clock leaf unchanged::

   fail setup/func/slow_1p08V_125C: -0.12773 ns, u_outp.u_warp.u_queue.request_tag_q[1][2]_reg/Q to u_outp.u_warp.u_queue.row_start_q[1]_reg/D
   fail capacitance/func/slow_1p08V_125C: 5 pins over; worst wire8606/X 321 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 153.71 ps (at most 150), u_outp.u_blend.bypass3_q_reg/CLK

Sign-off scales the extracted capacitance by 1.12 at the slow corner, and it read setup 0.37 to
0.45 ns worse than the session on the same database. The register ``bypass3_q_reg`` sat 1.1 mm from
the leaf buffer of its gated branch.

Second round
------------

Setup is repaired to +0.5 ns in the session, capacitance to 60% of the limit, and a clock leaf
longer than 500 um gets a repeater halfway (three of them). The full sign-off run on this database
passed 27 checks, with setup +0.131 ns and hold +0.056 ns, and failed two::

   fail nets: 26 nets break an antenna rule: ref_tdata[26] on Metal5 at wire8637/A (ratio 615.29, at most 200.00), ...
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst wire8643/X 314 fF (at most 300)

The new buffers on long port nets had left the wire to the port unprotected, and one buffer's own net
came out at 314 fF from its placement estimate. The round now repairs antennas and routes again as
the flow does, and aims capacitance at half the limit.

Third round
-----------

The antenna loop took four rounds of diodes and routing (49, 3, 3 and then no net violations), and
the whole stage about half an hour. Antenna, parasitics, clocks and the rest passed, but the diodes and the
new buffers brought back two failures::

   fail capacitance/func/slow_1p08V_125C: 7 pins over; worst wire8704/X 338.4 fF (at most 300)
   fail setup/func/slow_1p08V_125C: -0.18626 ns, u_outp.u_blend.table_index3_q[0]_reg/Q to u_outp.u_blend.alpha4_q[6]_reg/D; 4 of 17421 endpoints miss

Both stand in signoff/pending. The cause of the setup miss lies before the ECO: hold repair after
global route pads the CSR table's bits where they enter the lookup multiplexer, and the table index
path crosses those gates. The next step is to keep that padding off the index path in the flow, by
balancing ``axil_clk`` to ``clk`` at global route with the router's parasitics or by registering the
table word before the multiplexer, rather than to undo it in the ECO. The capacitance misses need a
repair pass with the router's parasitics of the new nets, which this script could not run
(``estimate_parasitics -global_routing`` stopped with RSZ-0074 on a net that kept its detailed wires).
