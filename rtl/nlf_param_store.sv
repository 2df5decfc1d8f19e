// Parameter store: core side of the ring crossings, epochs and the lambda and rate copies.
module nlf_param_store
  import nlf_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // BLOCK EVENTS
  input  logic          start_valid,
  input  block_tag_t    start_tag,
  input  logic          done_valid,
  input  block_tag_t    done_tag,

  // EPOCH
  output logic          cur_pair,
  output logic          cur_lcopy,
  output logic          params_valid,

  // WEIGHT WRITES
  output logic          wmem_write,
  output logic          wmem_pair,
  output logic [5:0]    wmem_addr,
  output logic [511:0]  wmem_data,
  output logic          wmem_write_next,  // wmem_write of the next cycle
  output logic          wmem_pair_next,   // wmem_pair of the next write

  // LOOKUP
  input  logic          lut_copy,
  input  logic [5:0]    lut_qp,
  output logic [15:0]   lut_lambda,
  output logic [143:0]  lut_rates,

  // FROM THE RING NODE
  input  logic          xfer_req,
  input  logic [5:0]    xfer_addr,
  input  logic [511:0]  xfer_data,
  input  logic          commit_req,
  input  logic          commit_swap,
  input  logic [1023:0] table_lambda,
  input  logic [143:0]  table_rates,

  // TO THE RING NODE
  output logic          xfer_ack,
  output logic          commit_ack,
  output logic [4:0]    core_status
);

  // REQUEST SYNCHRONIZERS
  logic xfer_req_sync;
  logic commit_req_sync;

  nlf_sync #(.WIDTH(2)) u_request_sync (
    .clk (clk),
    .d   ({xfer_req, commit_req}),
    .q   ({xfer_req_sync, commit_req_sync})
  );

  // ARMING
  // A request still high from before the reset is ignored until it has been
  // seen low, so only a request raised after the reset is answered.
  logic xfer_armed;
  logic commit_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xfer_armed <= 1'b0;
      commit_armed <= 1'b0;
    end else begin
      if (!xfer_req_sync) begin
        xfer_armed <= 1'b1;
      end
      if (!commit_req_sync) begin
        commit_armed <= 1'b1;
      end
    end
  end

  logic xfer_fire;
  logic commit_fire;
  logic [1:0] copy_write;

  assign xfer_fire = xfer_req_sync & xfer_armed & ~xfer_ack;
  assign commit_fire = commit_req_sync & commit_armed & ~commit_ack;
  assign copy_write[0] = commit_fire & cur_lcopy;
  assign copy_write[1] = commit_fire & ~cur_lcopy;

  // CLOCK GATES
  logic capture_clk;
  logic [1:0] copy_clk;

  nlf_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (xfer_fire),
    .reset       (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  for (genvar k = 0; k < 2; k++) begin : g_copy_gate
    nlf_clock_gate u_gate (
      .clk         (clk),
      .enable      (copy_write[k]),
      .reset       (~rst_n),
      .test_enable (scan_en),
      .gated_clk   (copy_clk[k])
    );
  end

  // WEIGHT WORD CAPTURE
  // The hold register is stable while the request is high, so it is taken
  // without synchronizers in the cycle after the request is seen.
  assign wmem_pair_next = ~cur_pair;

  always_ff @(posedge capture_clk) begin
    if (xfer_fire) begin
      wmem_pair <= wmem_pair_next;
      wmem_addr <= xfer_addr;
      wmem_data <= xfer_data;
    end
  end

  // WEIGHT HANDSHAKE
  assign wmem_write_next = rst_n && xfer_fire;

  always_ff @(posedge clk) begin
    wmem_write <= wmem_write_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xfer_ack <= 1'b0;
    end else begin
      if (xfer_fire) begin
        xfer_ack <= 1'b1;
      end else if (!xfer_req_sync) begin
        xfer_ack <= 1'b0;
      end
    end
  end

  // COMMIT HANDSHAKE AND EPOCH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_ack <= 1'b0;
      cur_pair <= 1'b0;
      cur_lcopy <= 1'b0;
      params_valid <= 1'b0;
    end else begin
      if (commit_fire) begin
        commit_ack <= 1'b1;
      end else if (!commit_req_sync) begin
        commit_ack <= 1'b0;
      end
      if (commit_fire) begin
        cur_lcopy <= ~cur_lcopy;
      end
      if (commit_fire && commit_swap) begin
        cur_pair <= ~cur_pair;
        params_valid <= 1'b1;
      end
    end
  end

  // LAMBDA AND RATE COPIES
  // No reset: a core reset keeps both copies.
  logic [1023:0] lambda_copy [2];
  logic [143:0]  rate_copy [2];

  for (genvar k = 0; k < 2; k++) begin : g_copy
    logic [1023:0] lambda_value;
    logic [143:0]  rate_value;

    always_ff @(posedge copy_clk[k]) begin
      if (copy_write[k]) begin
        lambda_value <= table_lambda;
        rate_value <= table_rates;
      end
    end

    assign lambda_copy[k] = lambda_value;
    assign rate_copy[k] = rate_value;
  end

  // LOOKUP
  // The first stage picks the entry within each group of eight QPs of the
  // block's copy, the second picks the group. Stages beyond these two only
  // delay the answer.
  localparam int GROUPS = 8;

  logic [15:0]  lambda_group [GROUPS];
  logic [2:0]   group_select;
  logic         rate_copy_select;
  logic [15:0]  lambda_stage [LOOKUP_LATENCY - 1];
  logic [143:0] rates_stage [LOOKUP_LATENCY - 1];

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      lambda_group[g] <= lambda_copy[lut_copy][16 * (8 * g + int'(lut_qp[2:0])) +: 16];
    end
    group_select <= lut_qp[5:3];
    rate_copy_select <= lut_copy;
  end

  always_ff @(posedge clk) begin
    lambda_stage[0] <= lambda_group[group_select];
    rates_stage[0] <= rate_copy[rate_copy_select];
    for (int s = 1; s < LOOKUP_LATENCY - 1; s++) begin
      lambda_stage[s] <= lambda_stage[s - 1];
      rates_stage[s] <= rates_stage[s - 1];
    end
  end

  assign lut_lambda = lambda_stage[LOOKUP_LATENCY - 2];
  assign lut_rates = rates_stage[LOOKUP_LATENCY - 2];

  // BLOCKS IN FLIGHT
  logic [2:0] pair_blocks [2];
  logic [2:0] copy_blocks [2];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (!rst_n) begin
        pair_blocks[k] <= '0;
        copy_blocks[k] <= '0;
      end else begin
        pair_blocks[k] <= pair_blocks[k]
                          + 3'(start_valid && start_tag.pair == 1'(k))
                          - 3'(done_valid && done_tag.pair == 1'(k));
        copy_blocks[k] <= copy_blocks[k]
                          + 3'(start_valid && start_tag.lcopy == 1'(k))
                          - 3'(done_valid && done_tag.lcopy == 1'(k));
      end
    end
  end

  // STATUS
  logic pair_busy;
  logic copy_busy;
  logic core_in_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_busy <= 1'b0;
      copy_busy <= 1'b0;
    end else begin
      pair_busy <= pair_blocks[~cur_pair] != 3'd0;
      copy_busy <= copy_blocks[~cur_lcopy] != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    core_in_reset <= ~rst_n;
  end

  assign core_status = {copy_busy, core_in_reset, pair_busy, cur_pair, params_valid};

endmodule
