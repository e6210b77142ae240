Sign-off of the ECO's database
==============================

``signoff run signoff/spf.toml -D flow=flow4 --record -j 12`` on the eco variant of the third route,
after the third ECO round (``runs/eco.rst``). The run took 16 minutes. Its lines, as printed::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  structure    7 of 7 items passed, 40 s
           note: constant outputs that are listed: 4
           note: unread inputs that are listed: 4
   PASS  bench        16 of 16 items passed, 55 s
   PASS  placement    3 of 3 items passed, 59 s
   PASS  antenna      1 of 1 items passed, 87 s
   PASS  crossings    3 of 3 items passed, 97 s
           note: declared related, and left to timing where the SDC times them together: clk, axil_clk
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 156 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  parasitics   3 of 3 items passed, 165 s
   FAIL  electrical   15 of 19 items passed, 166 s
           fail capacitance/func/slow_1p08V_125C: 7 pins over; worst wire8704/X 338.4 fF (at most 300), wire8713/X 330.5 fF (at most 300)
           fail capacitance/func/typ_1p20V_25C: 1 pins over; worst wire8704/X 302.6 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 7 pins over; worst wire8704/X 338.4 fF (at most 300), wire8713/X 330.5 fF (at most 300)
           fail capacitance/shift/typ_1p20V_25C: 1 pins over; worst wire8704/X 302.6 fF (at most 300)
           note: antenna diodes count as capacitance, and not as fanout
   FAIL  slack        29 of 30 items passed, 171 s
           fail setup/func/slow_1p08V_125C: -0.18626 ns (at least 0), u_outp.u_blend.table_index3_q[0]_reg/Q to u_outp.u_blend.alpha4_q[6]_reg/D; 4 of 17421 endpoints miss, by 0.4904 ns in all
           note: the worst paths are in /var/cache/spf-build/signoff/spf/timing/MODE/CORNER/setup.rpt and hold.rpt
   PASS  corners      12 of 12 items passed, 173 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  grid         7 of 7 items passed, 183 s
   PASS  coverage     3 of 3 items passed, 196 s
   PASS  constrained  19 of 19 items passed, 293 s
           note: timed by set_max_delay alone, with no port budget: axil_rst_n, rst_n
   PASS  clocks       16 of 16 items passed, 293 s
   PASS  exceptions   3 of 3 items passed, 293 s
   PASS  sdc          21 of 21 items passed, 294 s
   PASS  macros       7 of 7 items passed, 319 s
   PASS  power        4 of 4 items passed, 524 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  routing      6 of 6 items passed, 584 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  mutants      2 of 2 items passed, 724 s
           note: all: set aside by rule, without proof, and redrawn: 14. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 3 (all): rtl/spf_stream_in.sv:117: the value after 'end else if (open) begin' stuck at 0, in the logic of u_bufs.u_cur_in.g_descriptor.first_q
   PASS  ir           2 of 2 items passed, 748 s
           note: static, with ideal supplies: VSS over its 161 pin shapes on TopMetal1; VDD over its 156 pin shapes on TopMetal1
   PASS  gatesim      24 of 24 items passed, 756 s
   PASS  rtl          7 of 7 items passed, 772 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 32 of 27579 compare points rest on 20000 random cycles (u_outp.u_warp.u_queue.data_q[6][0], u_outp.u_warp.u_queue.data_q[6][10], u_outp.u_warp.u_queue.data_q[6][11] and 29 more)
   PASS  lvs          10 of 10 items passed, 853 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 961 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_block_cycles=4422 synth_cells=1.148e+05 die_area_um2=3.9535e+06 core_area_um2=3.7692e+06 cell_area_um2=1.116e+06 wire_length_um=3.6255e+06 power_mw=86.043 period_ns=8.695 setup_slack_ns=-0.18626 hold_slack_ns=0.064879 timed_endpoints=35007 exceptions=11 excepted_endpoints=1112 max_delays_ns=33.05 frames_per_second_384_rows=67.725
   SIGNOFF FAIL spf (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The failed items stand in signoff/pending, which was written after this run had started, so the run
reads FAIL where its items are listed. Run again on the same database with the pending list in place
and without --record, it ended::

   SIGNOFF OPEN spf (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

Worst setup path (func, slow_1p08V_125C)
----------------------------------------

::

   Startpoint: u_outp.u_blend.table_index3_q[0]_reg
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_outp.u_blend.alpha4_q[6]_reg
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   18.9723    0.0745    0.0479    0.0479 ^ clk (in)
        1  188.1012    0.0771    0.1519    0.1998 ^ clk_port_buffer8017/X (sg13g2_buf_16)
        4  234.1424    0.0981    0.2746    0.4744 ^ wire8016/X (sg13g2_buf_16)
        4  108.1199    0.0673    0.3037    0.7781 ^ clkbuf_0_clk/X (sg13g2_buf_16)
        2   53.5768    0.0422    0.1425    0.9207 ^ clkbuf_1_0__f_clk/X (sg13g2_buf_16)
        3   88.3652    0.0537    0.1389    1.0595 ^ clkbuf_leaf_3_clk/X (sg13g2_buf_16)
        1   17.1003    0.1240    0.2246    1.2841 ^ u_outp.u_blend.u_gate.u_cell/GCLK (sg13g2_slgcp_1)
        2  122.3904    0.0691    0.1827    1.4668 ^ clkbuf_0_u_outp.u_blend.gclk/X (sg13g2_buf_16)
        4  137.7355    0.0705    0.1526    1.6194 ^ clkbuf_1_0_0_u_outp.u_blend.gclk/X (sg13g2_buf_16)
        7  192.6056    0.0943    0.2048    1.8242 ^ clkbuf_3_3_0_u_outp.u_blend.gclk/X (sg13g2_buf_16)
        3   27.6167    0.0364    0.2022    2.0264 ^ clkbuf_leaf_19_u_outp.u_blend.gclk/X (sg13g2_buf_16)
                       0.0364    0.0004    2.0268 ^ u_outp.u_blend.table_index3_q[0]_reg/CLK (sg13g2_sdfrbpq_2)
        4   49.2996    0.1862    0.4900    2.5168 ^ u_outp.u_blend.table_index3_q[0]_reg/Q (sg13g2_sdfrbpq_2)
        1  134.3530    0.8496    0.7514    3.2683 ^ max_cap8686/X (sg13g2_buf_1)
        4   47.7471    0.3110    0.5709    3.8391 ^ fanout2560/X (sg13g2_buf_1)
        4   31.4349    0.2084    0.3446    4.1838 ^ fanout2557/X (sg13g2_buf_1)
        8   50.0604    0.3233    0.3923    4.5760 ^ fanout2556/X (sg13g2_buf_1)
        8   51.5126    0.3324    0.4407    5.0167 ^ fanout2555/X (sg13g2_buf_1)
        2   35.6117    0.2459    0.3526    5.3693 v _188787_/Y (sg13g2_inv_1)
        4   46.4446    0.2463    0.3666    5.7359 v fanout1770/X (sg13g2_buf_1)
        5   55.7404    0.2922    0.3971    6.1330 v fanout1769/X (sg13g2_buf_1)
        8   66.1891    0.1820    0.3610    6.4939 v fanout1768/X (sg13g2_buf_2)
        8   48.6028    0.2570    0.3549    6.8488 v fanout1767/X (sg13g2_buf_1)
        1    2.8995    0.1215    0.1280    6.9769 ^ _190426_/Y (sg13g2_o21ai_1)
        1    6.6030    0.1144    0.0991    7.0759 v _190428_/Y (sg13g2_a21oi_1)
        1   19.0049    0.3274    0.3496    7.4255 ^ _190432_/Y (sg13g2_o21ai_1)
        1    2.0697    0.1079    0.2006    7.6261 v _190434_/Y (sg13g2_nand3_1)
        1    3.5508    0.0617    0.6652    8.2913 v hold8435/X (sg13g2_dlygate4sd3_1)
        1   27.8343    0.1609    0.2904    8.5817 v _190506_/X (sg13g2_a21o_1)
        1   19.2507    0.4566    0.4847    9.0665 ^ _190508_/Y (sg13g2_a221oi_1)
        1   30.0817    0.2125    0.9240    9.9904 ^ hold8436/X (sg13g2_dlygate4sd3_1)
        1   46.2643    0.1002    0.2809   10.2714 ^ wire573/X (sg13g2_buf_4)
                       0.1013    0.0082   10.2796 ^ u_outp.u_blend.alpha4_q[6]_reg/D (sg13g2_sdfrbpq_1)
                                          10.2796   data arrival time
   
                                 8.6950    8.6950   clock clk (rise edge)
                                 0.0000    8.6950   clock source latency
        1   18.9723    0.0745    0.0433    8.7383 ^ clk (in)
        1  188.1012    0.0771    0.1374    8.8758 ^ clk_port_buffer8017/X (sg13g2_buf_16)
        4  234.1424    0.0981    0.2485    9.1242 ^ wire8016/X (sg13g2_buf_16)
        4  108.1199    0.0673    0.2748    9.3990 ^ clkbuf_0_clk/X (sg13g2_buf_16)
        2   53.5768    0.0422    0.1290    9.5280 ^ clkbuf_1_0__f_clk/X (sg13g2_buf_16)
        3   88.3652    0.0537    0.1256    9.6536 ^ clkbuf_leaf_3_clk/X (sg13g2_buf_16)
        1   17.1003    0.1240    0.2032    9.8568 ^ u_outp.u_blend.u_gate.u_cell/GCLK (sg13g2_slgcp_1)
        2  122.3904    0.0691    0.1653   10.0221 ^ clkbuf_0_u_outp.u_blend.gclk/X (sg13g2_buf_16)
        4  137.7355    0.0705    0.1380   10.1602 ^ clkbuf_1_0_0_u_outp.u_blend.gclk/X (sg13g2_buf_16)
        7  192.6056    0.0943    0.1853   10.3455 ^ clkbuf_3_3_0_u_outp.u_blend.gclk/X (sg13g2_buf_16)
        8   39.3286    0.0399    0.1755   10.5209 ^ clkbuf_leaf_17_u_outp.u_blend.gclk/X (sg13g2_buf_16)
                       0.0399    0.0008   10.5218 ^ u_outp.u_blend.alpha4_q[6]_reg/CLK (sg13g2_sdfrbpq_1)
                                -0.2600   10.2618   clock uncertainty
                                 0.1737   10.4355   clock reconvergence pessimism
                                -0.3422   10.0933   library setup time
                                          10.0933   data required time
   -------------------------------------------------------------------------------------
                                          10.0933   data required time
                                         -10.2796   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.1863   slack (VIOLATED)
