rtl/nlf_pkg.sv
rtl/nlf_sync.sv
rtl/nlf_reset_sync.sv
rtl/nlf_clock_gate.sv
rtl/nlf_sram_clock_gate.sv
rtl/nlf_sram_256x64.sv
rtl/nlf_sram_64x256.sv
rtl/nlf_sram_2048x39.sv
rtl/nlf_rf_128x64.sv
rtl/nlf_input_buffer.sv
rtl/nlf_line_buffer.sv
rtl/nlf_residual_buffer.sv
rtl/nlf_mac_column.sv
rtl/nlf_requant.sv
rtl/nlf_heads.sv
rtl/nlf_sse.sv
rtl/nlf_filtered_out.sv
rtl/nlf_engine_params.sv
rtl/nlf_engine.sv
rtl/nlf_in_frame.sv
rtl/nlf_in_row_buffer.sv
rtl/nlf_in_line_store.sv
rtl/nlf_in_halo_store.sv
rtl/nlf_in_quadrant.sv
rtl/nlf_in_dist.sv
rtl/nlf_qp_cond.sv
rtl/nlf_weight_station.sv
rtl/nlf_weight_seq.sv
rtl/nlf_rd_decision.sv
rtl/nlf_out_merge.sv
rtl/nlf_ring_node.sv
rtl/nlf_param_store.sv
rtl/nlf_top.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_64x256.sv
tb/models/fakeram7_2048x39.sv
tb/models/fakeregfile_128x64.sv
tb/nlf_tb.sv
tb/nlf_sram_gate_checks.sv
