{
  "top": "spf",
  "files": [
    "rtl/spf_pkg.sv",
    "rtl/spf_rst_sync.sv",
    "rtl/spf_clock_gate.sv",
    "rtl/spf_sram.sv",
    "rtl/spf_ram_port.sv",
    "rtl/spf_stream_in.sv",
    "rtl/spf_frame_queue.sv",
    "rtl/spf_status.sv",
    "rtl/spf_csr.sv",
    "rtl/spf_bufs.sv",
    "rtl/spf_log2.sv",
    "rtl/spf_window.sv",
    "rtl/spf_lane.sv",
    "rtl/spf_norm_slot.sv",
    "rtl/spf_block_sums.sv",
    "rtl/spf_normalizer.sv",
    "rtl/spf_correlator.sv",
    "rtl/spf_vector_store.sv",
    "rtl/spf_warp_field.sv",
    "rtl/spf_warp_queue.sv",
    "rtl/spf_warp.sv",
    "rtl/spf_blend.sv",
    "rtl/spf_out.sv",
    "rtl/spf_outp_seq.sv",
    "rtl/spf_output_path.sv",
    "rtl/spf_motion.sv",
    "rtl/spf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "axil_clk",
      "period_ns": 17.39,
      "target_ns": 17.39
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spf_tb",
    "files": [
      "tb/spf_tb_source.sv",
      "tb/spf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=worstfield",
      "+test=stalls +seed=2",
      "+test=reset_clk",
      "+test=reset_axil",
      "+test=heights",
      "+test=single_gap",
      "+test=malformed",
      "+test=csr",
      "+test=still_dyclamp",
      "+test=negcorr_flat",
      "+test=enables"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/spf_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
