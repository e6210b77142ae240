First route
===========

This run took the frozen outline at ``LANES`` = 13 from synthesis to GDS on 8 threads (commit
82416a1), and we ran the sign-off groups timing, layout, logic and decks on it. Detailed routing
took 27 minutes and the whole flow about an hour. Global route ended without overflow, and setup
read -0.11 ns after repair there, with 76 endpoints in the warp queue and the blend::

   Metal2          252789        106590           42.17%             0 /  0 /  0
   Metal3          450471        191474           42.51%             0 /  0 /  0
   12* |       0 |      10 |        0 |      0 |     0 |    +0.0% |   -0.111 |      -46.6 |       -2.8 |     76 | u_outp.u_blend.alpha4_q\[4\]_reg/D

The router converged from 16,381 violations to none in nine passes, and antenna repair left
nothing. Extracted, the same database met setup and hold in both modes at every corner.

What failed
-----------

- **Tie nets.** ``flow/ties.tcl`` gave each shared tie net the name of its cell. Yosys then took
  the net for the cell (``Failed to detect width for identifier \tie_low_1166``), so equiv, rtl,
  structure, crossings, power and ir could not run, and the SPEF reader put 1,257 nets' parasitics
  on the cells' pins, which failed parasitics at every corner. The nets are now ``tie_low_net_N``.
- **Electrical.** 59 pins over the 300 fF capacitance limit at the slow corner (the blend's
  clock-gate enable, 420 fF, and its fanout buffers), 25 over the slew limit, and three SRAM
  outputs over their 64 fF limit. Repair had worked from estimates that extraction exceeds by up to
  40%. Repair now aims 25% under the capacitance and 20% under the slew limit.
- **Clock alignment.** The own clock report found ``axil_clk`` 0.55 ns later than ``clk`` at the
  slow corner after routing, although both were balanced after the tree. The platform estimates
  clock wires at 2.5 ohm/um, about four times the routed Metal3 to Metal5 wires, so the long ``clk``
  tree read 0.7 ns slow until extraction. The balancing now uses Metal4's values.
- **Hold at the SRAM inputs.** Sign-off read 0.003 ns at the fast corner where the flow had
  repaired to 0.03 ns. Hold repair now keeps 0.08 ns.

Sign-off figures
----------------

======================================  ==================  =========
item                                    first route         limit
======================================  ==================  =========
setup, func, slow                       +0.025 ns           0
hold, func, fast                        +0.003 ns           0
hold, shift, fast                       +0.003 ns           0
router violations, opens, shorts        0, 0, 0             0
antenna violations                      0                   0
LVS                                     10 of 10 items      all
clock skew (sign-off)                   0.29 ns             n/a
port skew clk / axil_clk, slow          0.17 / 0.12 ns      0.5 / 0.52
cells (placed)                          65,880              66,000
utilization                             57.1%               n/a
wire length                             3.59 m              n/a
======================================  ==================  =========

DRC was still running when the second run started and is reported with that run. Power, IR drop,
gate-level simulation and the netlist checks did not run on this database.
