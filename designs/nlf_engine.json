{
  "top": "nlf_engine",
  "files": [
    "rtl/nlf_pkg.sv",
    "rtl/nlf_clock_gate.sv",
    "rtl/nlf_sram_clock_gate.sv",
    "rtl/nlf_sram_256x64.sv",
    "rtl/nlf_input_buffer.sv",
    "rtl/nlf_line_buffer.sv",
    "rtl/nlf_residual_buffer.sv",
    "rtl/nlf_mac_column.sv",
    "rtl/nlf_requant.sv",
    "rtl/nlf_heads.sv",
    "rtl/nlf_sse.sv",
    "rtl/nlf_filtered_out.sv",
    "rtl/nlf_engine_params.sv",
    "rtl/nlf_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nlf_tb",
    "files": [
      "rtl/nlf_pkg.sv",
      "rtl/nlf_sync.sv",
      "rtl/nlf_reset_sync.sv",
      "rtl/nlf_sram_64x256.sv",
      "rtl/nlf_sram_2048x39.sv",
      "rtl/nlf_rf_128x64.sv",
      "rtl/nlf_in_frame.sv",
      "rtl/nlf_in_row_buffer.sv",
      "rtl/nlf_in_line_store.sv",
      "rtl/nlf_in_halo_store.sv",
      "rtl/nlf_in_quadrant.sv",
      "rtl/nlf_in_dist.sv",
      "rtl/nlf_qp_cond.sv",
      "rtl/nlf_weight_station.sv",
      "rtl/nlf_weight_seq.sv",
      "rtl/nlf_rd_decision.sv",
      "rtl/nlf_out_merge.sv",
      "rtl/nlf_ring_node.sv",
      "rtl/nlf_param_store.sv",
      "rtl/nlf_top.sv",
      "tb/nlf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=commits",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_min",
      "+test=handshake",
      "+test=decisions"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_engine0"
  },
  "spec": "doc/plan.rst",
  "model": "model/nlf_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/nlf_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
