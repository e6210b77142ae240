Second and third routes
=======================

Both runs went from synthesis to GDS on 8 threads in about an hour each, with the fixes of the
first route (commit 0bed208 for the second, 22b5823 for the third).

Second route
------------

Parasitics now covered every net, and setup and hold were met in both modes at every corner. Two
items were left::

   fail registers: 1206 of 8239 registers' next states differ from the RTL: u_corr.u_window.tap_q[1][0], ...
   fail capacitance/func/slow_1p08V_125C: 8 pins over; worst u_bufs.u_ref0_ram.u_macro/A_DOUT[29] 80.03 fF (at most 64)

The register mismatch was a naming fault, not a logic one: outputs, clocks and resets were proved
equal. Synthesis had merged arrays such as the CSR table (64 entries of 8 bits) into words of 32 bits,
so the flop ``table_q[0][10]`` held the RTL's ``table_q[1][2]``. Arrays are now mapped to flops in
their own modules before the stock script. The SRAM outputs had their only buffer beside the loads,
up to 300 um away. An output whose loads lie beyond 60 um now gets a buffer beside its pin (284 of
448). One SRAM read enable still missed its 0.6 ns slew limit, and slew repair now aims 30% low.

Third route
-----------

The netlist checks (equiv, rtl, structure, crossings) passed, and so did placement, routing, antenna,
grid, macros, parasitics, power (86.0 mW) and static IR drop. Three items failed::

   fail setup/func/slow_1p08V_125C: -1.1419 ns, u_outp.u_blend.table_index3_q[0]_reg/Q to u_outp.u_blend.alpha4_q[2]_reg/D; 22 of 17421 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst _163178_/Y 338.5 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 153.7 ps (at most 150), u_outp.u_blend.bypass3_q_reg/CLK

The table lookup is now a multiplexer of 64 separate words. Its data come from the CSR table in the
``axil_clk`` domain, and hold repair at global route had put four delay cells of 0.65 ns each in
series on the gates where table bits enter, which the path from the table index then crossed::

   10.9622   data arrival time
   9.8203    data required time
   hold8542/X (sg13g2_dlygate4sd3_1)  0.6624
   hold8543/X (sg13g2_dlygate4sd3_1)  0.6441
   hold8544/X (sg13g2_dlygate4sd3_1)  0.6816
   hold8545/X (sg13g2_dlygate4sd3_1)  0.6321

The fix is a scripted ECO on the routed database (``flow/eco.tcl``), which reads the extracted
parasitics, turns the delay cells on failing setup paths into plain buffers, repairs the electrical
limits, setup and hold again, and routes only the nets whose pins changed or moved.

The own clock report passed at both corners: ``clk`` and ``axil_clk`` means 0.02 ns apart at the
slow corner (0.55 ns in the first route) and the SRAM clock pins 0.74 to 0.95 ns ahead of their
registers. The slice and floorplan check, the scan shift simulation of all eight chains and gate-level
simulation (24 of 24 runs, on the second route's netlists) passed.
