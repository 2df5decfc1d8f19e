// Top level of Izoard-NLF with its units, four tile engines and resets.
module nlf_top
  import nlf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   west_valid,
  input  logic [WEST_BITS-1:0]   west_data,
  output logic                   east_valid,
  output logic [EAST_BITS-1:0]   east_data,
  input  logic                   ring_in_valid,
  input  logic [63:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [63:0]            ring_out_data,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,        // top chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int TOP_CHAINS = TOP_CLK_CHAINS + TOP_RING_CHAINS;

  // RESET SYNCHRONIZERS
  logic core_rst_n;
  logic ring_reset_n;

  nlf_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  nlf_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_reset_n)
  );

  // RESET PIPELINE
  // Two shared stages, then one register for each engine and each unit, so
  // every reset reaches its logic after the same three cycles and the last
  // stage can sit beside its load.
  logic reset_stage1;
  logic reset_stage2;
  logic engine_rst_n [4];
  logic dist_rst_n;
  logic store_rst_n;
  logic seq_rst_n;
  logic decision_rst_n;
  logic merge_rst_n;

  always_ff @(posedge clk) begin
    reset_stage1 <= core_rst_n;
    reset_stage2 <= reset_stage1;
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      engine_rst_n[q] <= reset_stage2;
    end
    dist_rst_n <= reset_stage2;
    store_rst_n <= reset_stage2;
    seq_rst_n <= reset_stage2;
    decision_rst_n <= reset_stage2;
    merge_rst_n <= reset_stage2;
  end

  // BLOCK EVENTS
  logic       start_valid;
  block_tag_t start_tag;
  logic       ready_valid;
  block_tag_t ready_tag;
  logic       ready_off;
  logic       compute_valid;
  block_tag_t compute_tag;
  logic       compute_off;
  logic       compute_res_buffer;
  logic       out_valid;
  block_tag_t out_tag;
  logic       out_res_buffer;
  logic [3:0] out_candidate;
  logic       done_valid;
  block_tag_t done_tag;
  logic       done_res_buffer;

  // PARAMETERS
  logic           cur_pair;
  logic           cur_lcopy;
  logic           params_valid;
  logic           wmem_write;
  logic           wmem_pair;
  logic [5:0]     wmem_addr;
  logic [511:0]   wmem_data;
  logic           wmem_write_next;
  logic           wmem_pair_next;
  logic           lut_copy;
  logic [5:0]     lut_qp;
  logic [15:0]    lut_lambda;
  logic [143:0]   lut_rates;

  // RING CROSSING
  logic           xfer_req;
  logic [5:0]     xfer_addr;
  logic [511:0]   xfer_data;
  logic           commit_req;
  logic           commit_swap;
  logic [1023:0]  table_lambda;
  logic [143:0]   table_rates;
  logic           xfer_ack;
  logic           commit_ack;
  logic [4:0]     core_status;
  logic           off_enable;
  logic           off_enable_sync;

  // ENGINE PORTS
  logic                     wt_valid [4];
  logic [TOKEN_BITS-1:0]    wt_token [4];
  logic [WEIGHT_BITS-1:0]   wt_data [4];
  logic                     qw_valid [4];
  logic                     qw_buffer [4];
  logic [QW_ADDR_BITS-1:0]  qw_addr [4];
  logic [63:0]              qw_data [4];
  logic [5:0]               qw_rows [4];
  logic                     dist_valid [4];
  logic [DIST_BITS-1:0]     dist_sum [4];
  logic                     fo_req_valid [4];
  logic                     fo_req_in_buffer [4];
  logic                     fo_req_res_buffer [4];
  logic [7:0]               fo_req_beat [4];
  logic                     fo_valid [4];
  logic [4*SAMPLE_BITS-1:0] fo_data [4];

  // INPUT DISTRIBUTOR
  nlf_in_dist u_in_dist (
    .clk          (clk),
    .rst_n        (dist_rst_n),
    .scan_en      (scan_en),
    .west_valid   (west_valid),
    .west_data    (west_data),
    .cur_pair     (cur_pair),
    .cur_lcopy    (cur_lcopy),
    .params_valid (params_valid),
    .off_enable   (off_enable_sync),
    .start_valid  (start_valid),
    .start_tag    (start_tag),
    .ready_valid  (ready_valid),
    .ready_tag    (ready_tag),
    .ready_off    (ready_off),
    .qw_valid     (qw_valid),
    .qw_buffer    (qw_buffer),
    .qw_addr      (qw_addr),
    .qw_data      (qw_data),
    .qw_rows      (qw_rows)
  );

  // REGISTER RING NODE
  nlf_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .xfer_req       (xfer_req),
    .xfer_addr      (xfer_addr),
    .xfer_data      (xfer_data),
    .commit_req     (commit_req),
    .commit_swap    (commit_swap),
    .table_lambda   (table_lambda),
    .table_rates    (table_rates),
    .xfer_ack       (xfer_ack),
    .commit_ack     (commit_ack),
    .core_status    (core_status),
    .off_enable     (off_enable)
  );

  nlf_sync u_off_sync (
    .clk (clk),
    .d   (off_enable),
    .q   (off_enable_sync)
  );

  // PARAMETER STORE
  nlf_param_store u_param_store (
    .clk             (clk),
    .rst_n           (store_rst_n),
    .scan_en         (scan_en),
    .start_valid     (start_valid),
    .start_tag       (start_tag),
    .done_valid      (done_valid),
    .done_tag        (done_tag),
    .cur_pair        (cur_pair),
    .cur_lcopy       (cur_lcopy),
    .params_valid    (params_valid),
    .wmem_write      (wmem_write),
    .wmem_pair       (wmem_pair),
    .wmem_addr       (wmem_addr),
    .wmem_data       (wmem_data),
    .wmem_write_next (wmem_write_next),
    .wmem_pair_next  (wmem_pair_next),
    .lut_copy        (lut_copy),
    .lut_qp          (lut_qp),
    .lut_lambda      (lut_lambda),
    .lut_rates       (lut_rates),
    .xfer_req        (xfer_req),
    .xfer_addr       (xfer_addr),
    .xfer_data       (xfer_data),
    .commit_req      (commit_req),
    .commit_swap     (commit_swap),
    .table_lambda    (table_lambda),
    .table_rates     (table_rates),
    .xfer_ack        (xfer_ack),
    .commit_ack      (commit_ack),
    .core_status     (core_status)
  );

  // WEIGHT SEQUENCER
  nlf_weight_seq u_weight_seq (
    .clk                (clk),
    .rst_n              (seq_rst_n),
    .scan_en            (scan_en),
    .ready_valid        (ready_valid),
    .ready_tag          (ready_tag),
    .ready_off          (ready_off),
    .wmem_write         (wmem_write),
    .wmem_pair          (wmem_pair),
    .wmem_addr          (wmem_addr),
    .wmem_data          (wmem_data),
    .wmem_write_next    (wmem_write_next),
    .wmem_pair_next     (wmem_pair_next),
    .done_valid         (done_valid),
    .done_tag           (done_tag),
    .done_res_buffer    (done_res_buffer),
    .wt_valid           (wt_valid),
    .wt_token           (wt_token),
    .wt_data            (wt_data),
    .compute_valid      (compute_valid),
    .compute_tag        (compute_tag),
    .compute_off        (compute_off),
    .compute_res_buffer (compute_res_buffer)
  );

  // RATE-DISTORTION DECISION
  logic       dec_valid;
  logic       dec_buffer;
  logic [3:0] dec_candidate;

  nlf_rd_decision u_rd_decision (
    .clk                (clk),
    .rst_n              (decision_rst_n),
    .dist_valid         (dist_valid),
    .dist_sum           (dist_sum),
    .compute_valid      (compute_valid),
    .compute_tag        (compute_tag),
    .compute_off        (compute_off),
    .compute_res_buffer (compute_res_buffer),
    .lut_copy           (lut_copy),
    .lut_qp             (lut_qp),
    .lut_lambda         (lut_lambda),
    .lut_rates          (lut_rates),
    .dec_valid          (dec_valid),
    .dec_buffer         (dec_buffer),
    .dec_candidate      (dec_candidate),
    .out_valid          (out_valid),
    .out_tag            (out_tag),
    .out_res_buffer     (out_res_buffer),
    .out_candidate      (out_candidate)
  );

  // CANDIDATE TO THE ENGINES
  // One register for each engine, placed at its pins.
  logic       engine_dec_valid [4];
  logic       engine_dec_buffer [4];
  logic [3:0] engine_dec_candidate [4];

  always_ff @(posedge clk) begin
    if (!decision_rst_n) begin
      for (int q = 0; q < 4; q++) begin
        engine_dec_valid[q] <= 1'b0;
      end
    end else begin
      for (int q = 0; q < 4; q++) begin
        engine_dec_valid[q] <= dec_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      engine_dec_buffer[q] <= dec_buffer;
      engine_dec_candidate[q] <= dec_candidate;
    end
  end

  // OUTPUT MERGER
  // The east port takes the synchronized reset without the pipeline, so the
  // east stream stops on the first clock edge of a core reset.
  nlf_out_merge u_out_merge (
    .clk               (clk),
    .rst_n             (merge_rst_n),
    .east_rst_n        (core_rst_n),
    .out_valid         (out_valid),
    .out_tag           (out_tag),
    .out_res_buffer    (out_res_buffer),
    .out_candidate     (out_candidate),
    .fo_req_valid      (fo_req_valid),
    .fo_req_in_buffer  (fo_req_in_buffer),
    .fo_req_res_buffer (fo_req_res_buffer),
    .fo_req_beat       (fo_req_beat),
    .fo_valid          (fo_valid),
    .fo_data           (fo_data),
    .east_valid        (east_valid),
    .east_data         (east_data),
    .done_valid        (done_valid),
    .done_tag          (done_tag),
    .done_res_buffer   (done_res_buffer)
  );

  // TILE ENGINES
  nlf_engine u_engine0 (
    .clk               (clk),
    .rst_n             (engine_rst_n[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[0 +: ENGINE_CHAINS]),
    .scan_out          (scan_out[0 +: ENGINE_CHAINS]),
    .wt_valid          (wt_valid[0]),
    .wt_token          (wt_token[0]),
    .wt_data           (wt_data[0]),
    .qw_valid          (qw_valid[0]),
    .qw_buffer         (qw_buffer[0]),
    .qw_addr           (qw_addr[0]),
    .qw_data           (qw_data[0]),
    .qw_rows           (qw_rows[0]),
    .dist_valid        (dist_valid[0]),
    .dist_sum          (dist_sum[0]),
    .dec_valid         (engine_dec_valid[0]),
    .dec_buffer        (engine_dec_buffer[0]),
    .dec_candidate     (engine_dec_candidate[0]),
    .fo_req_valid      (fo_req_valid[0]),
    .fo_req_in_buffer  (fo_req_in_buffer[0]),
    .fo_req_res_buffer (fo_req_res_buffer[0]),
    .fo_req_beat       (fo_req_beat[0]),
    .fo_valid          (fo_valid[0]),
    .fo_data           (fo_data[0])
  );

  nlf_engine u_engine1 (
    .clk               (clk),
    .rst_n             (engine_rst_n[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[ENGINE_CHAINS +: ENGINE_CHAINS]),
    .scan_out          (scan_out[ENGINE_CHAINS +: ENGINE_CHAINS]),
    .wt_valid          (wt_valid[1]),
    .wt_token          (wt_token[1]),
    .wt_data           (wt_data[1]),
    .qw_valid          (qw_valid[1]),
    .qw_buffer         (qw_buffer[1]),
    .qw_addr           (qw_addr[1]),
    .qw_data           (qw_data[1]),
    .qw_rows           (qw_rows[1]),
    .dist_valid        (dist_valid[1]),
    .dist_sum          (dist_sum[1]),
    .dec_valid         (engine_dec_valid[1]),
    .dec_buffer        (engine_dec_buffer[1]),
    .dec_candidate     (engine_dec_candidate[1]),
    .fo_req_valid      (fo_req_valid[1]),
    .fo_req_in_buffer  (fo_req_in_buffer[1]),
    .fo_req_res_buffer (fo_req_res_buffer[1]),
    .fo_req_beat       (fo_req_beat[1]),
    .fo_valid          (fo_valid[1]),
    .fo_data           (fo_data[1])
  );

  nlf_engine u_engine2 (
    .clk               (clk),
    .rst_n             (engine_rst_n[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2*ENGINE_CHAINS +: ENGINE_CHAINS]),
    .scan_out          (scan_out[2*ENGINE_CHAINS +: ENGINE_CHAINS]),
    .wt_valid          (wt_valid[2]),
    .wt_token          (wt_token[2]),
    .wt_data           (wt_data[2]),
    .qw_valid          (qw_valid[2]),
    .qw_buffer         (qw_buffer[2]),
    .qw_addr           (qw_addr[2]),
    .qw_data           (qw_data[2]),
    .qw_rows           (qw_rows[2]),
    .dist_valid        (dist_valid[2]),
    .dist_sum          (dist_sum[2]),
    .dec_valid         (engine_dec_valid[2]),
    .dec_buffer        (engine_dec_buffer[2]),
    .dec_candidate     (engine_dec_candidate[2]),
    .fo_req_valid      (fo_req_valid[2]),
    .fo_req_in_buffer  (fo_req_in_buffer[2]),
    .fo_req_res_buffer (fo_req_res_buffer[2]),
    .fo_req_beat       (fo_req_beat[2]),
    .fo_valid          (fo_valid[2]),
    .fo_data           (fo_data[2])
  );

  nlf_engine u_engine3 (
    .clk               (clk),
    .rst_n             (engine_rst_n[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3*ENGINE_CHAINS +: ENGINE_CHAINS]),
    .scan_out          (scan_out[3*ENGINE_CHAINS +: ENGINE_CHAINS]),
    .wt_valid          (wt_valid[3]),
    .wt_token          (wt_token[3]),
    .wt_data           (wt_data[3]),
    .qw_valid          (qw_valid[3]),
    .qw_buffer         (qw_buffer[3]),
    .qw_addr           (qw_addr[3]),
    .qw_data           (qw_data[3]),
    .qw_rows           (qw_rows[3]),
    .dist_valid        (dist_valid[3]),
    .dist_sum          (dist_sum[3]),
    .dec_valid         (engine_dec_valid[3]),
    .dec_buffer        (engine_dec_buffer[3]),
    .dec_candidate     (engine_dec_candidate[3]),
    .fo_req_valid      (fo_req_valid[3]),
    .fo_req_in_buffer  (fo_req_in_buffer[3]),
    .fo_req_res_buffer (fo_req_res_buffer[3]),
    .fo_req_beat       (fo_req_beat[3]),
    .fo_valid          (fo_valid[3]),
    .fo_data           (fo_data[3])
  );

  // TOP SCAN CHAINS
  // Held low until the layout stitches the top's own flops into them.
  assign scan_out[4*ENGINE_CHAINS +: TOP_CHAINS] = '0;

endmodule
