// Register ring node with weight staging and the ring side of the core crossings.
module nlf_ring_node (
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          scan_en,

  // RING
  input  logic          ring_in_valid,
  input  logic [63:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [63:0]   ring_out_data,

  // TO THE PARAMETER STORE
  output logic          xfer_req,
  output logic [5:0]    xfer_addr,
  output logic [511:0]  xfer_data,
  output logic          commit_req,
  output logic          commit_swap,
  output logic [1023:0] table_lambda,
  output logic [143:0]  table_rates,

  // FROM THE PARAMETER STORE
  input  logic          xfer_ack,
  input  logic          commit_ack,
  input  logic [4:0]    core_status,    // copy_busy, core_in_reset, pair_busy, active_pair, params_valid

  // TO THE DISTRIBUTOR
  output logic          off_enable
);

  localparam logic [31:0] ID_VALUE = 32'h4E4C_4631;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_CLEAR = 16'h0002;
  localparam logic [15:0] ADDR_COMMIT = 16'h0003;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_WADDR = 16'h0010;
  localparam logic [11:0] PAGE_WDATA = 12'h002;     // 0x0020 to 0x002F
  localparam logic [9:0]  PAGE_LAMBDA = 10'h004;    // 0x0100 to 0x013F
  localparam logic [11:0] PAGE_RATE = 12'h014;      // 0x0140 to 0x0148
  localparam int RATES = 9;
  localparam int USED_WORDS = 39;

  // CORE STATUS SYNCHRONIZERS
  logic xfer_ack_sync;
  logic commit_ack_sync;
  logic copy_busy;
  logic core_in_reset;
  logic pair_busy;
  logic active_pair;
  logic params_valid;

  nlf_sync #(.WIDTH(7)) u_core_sync (
    .clk (ring_clk),
    .d   ({xfer_ack, commit_ack, core_status}),
    .q   ({xfer_ack_sync, commit_ack_sync, copy_busy, core_in_reset, pair_busy, active_pair, params_valid})
  );

  // FLIT FIELDS
  logic        flit_answer;
  logic        flit_write;
  logic [5:0]  flit_hops;
  logic [15:0] flit_address;
  logic [31:0] flit_data;

  assign flit_answer = ring_in_data[63];
  assign flit_write = ring_in_data[62];
  assign flit_hops = ring_in_data[61:56];
  assign flit_address = ring_in_data[55:40];
  assign flit_data = ring_in_data[31:0];

  logic take;
  logic write_taken;

  assign take = ring_in_valid & ~flit_answer & (flit_hops == 6'd0);
  assign write_taken = take & flit_write;

  // ADDRESS DECODE
  logic       hit_id;
  logic       hit_status;
  logic       hit_clear;
  logic       hit_commit;
  logic       hit_control;
  logic       hit_waddr;
  logic       hit_wdata;
  logic       hit_lambda;
  logic       hit_rate;
  logic [3:0] word_index;
  logic [5:0] lambda_index;
  logic [3:0] rate_index;

  assign hit_id = flit_address == ADDR_ID;
  assign hit_status = flit_address == ADDR_STATUS;
  assign hit_clear = flit_address == ADDR_CLEAR;
  assign hit_commit = flit_address == ADDR_COMMIT;
  assign hit_control = flit_address == ADDR_CONTROL;
  assign hit_waddr = flit_address == ADDR_WADDR;
  assign hit_wdata = flit_address[15:4] == PAGE_WDATA;
  assign hit_lambda = flit_address[15:6] == PAGE_LAMBDA;
  assign hit_rate = (flit_address[15:4] == PAGE_RATE) & (flit_address[3:0] < 4'(RATES));
  assign word_index = flit_address[3:0];
  assign lambda_index = flit_address[5:0];
  assign rate_index = flit_address[3:0];

  // REQUESTS AND REFUSALS
  logic transfer_open;
  logic commit_open;
  logic tables_locked;
  logic set_complete;
  logic stage_write;
  logic launch_request;
  logic launch_refusal;
  logic launch;
  logic table_write;
  logic table_refusal;
  logic lambda_write;
  logic rate_write;
  logic commit_request;
  logic commit_refusal;
  logic commit_take;
  logic clear_write;

  assign stage_write = write_taken & hit_wdata;
  assign launch_request = stage_write & (word_index == 4'd15);
  assign launch_refusal = launch_request & (transfer_open | commit_open | pair_busy | core_in_reset);
  assign launch = launch_request & ~launch_refusal;

  assign table_write = write_taken & (hit_lambda | hit_rate);
  assign table_refusal = table_write & tables_locked;
  assign lambda_write = write_taken & hit_lambda & ~tables_locked;
  assign rate_write = write_taken & hit_rate & ~tables_locked;

  assign commit_request = write_taken & hit_commit & flit_data[0];
  assign commit_refusal = commit_request & (commit_open | transfer_open | pair_busy | copy_busy | core_in_reset);
  assign commit_take = commit_request & ~commit_refusal;

  assign clear_write = write_taken & hit_clear;

  // CONTROL
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      off_enable <= 1'b0;
    end else if (write_taken && hit_control) begin
      off_enable <= flit_data[0];
    end
  end

  // CLOCK GATES
  logic stage_clk;
  logic hold_clk;
  logic lambda_clk;
  logic rate_clk;

  nlf_clock_gate u_stage_gate (
    .clk         (ring_clk),
    .enable      (stage_write),
    .reset       (~ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  nlf_clock_gate u_hold_gate (
    .clk         (ring_clk),
    .enable      (launch),
    .reset       (~ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  nlf_clock_gate u_lambda_gate (
    .clk         (ring_clk),
    .enable      (lambda_write),
    .reset       (~ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (lambda_clk)
  );

  nlf_clock_gate u_rate_gate (
    .clk         (ring_clk),
    .enable      (rate_write),
    .reset       (~ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  // STAGING
  logic [31:0] stage [16];

  always_ff @(posedge stage_clk) begin
    for (int i = 0; i < 16; i++) begin
      if (!ring_rst_n) begin
        stage[i] <= '0;
      end else if (stage_write && word_index == 4'(i)) begin
        stage[i] <= flit_data;
      end
    end
  end

  // WEIGHT ADDRESS
  logic [5:0] waddr;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      waddr <= '0;
    end else if (write_taken && hit_waddr) begin
      waddr <= flit_data[5:0];
    end else if (launch) begin
      waddr <= waddr + 6'd1;
    end
  end

  // HOLD REGISTER
  // No reset: after a ring reset the core may still be copying it.
  always_ff @(posedge hold_clk) begin
    if (launch) begin
      xfer_addr <= waddr;
      for (int i = 0; i < 15; i++) begin
        xfer_data[32 * i +: 32] <= stage[i];
      end
      xfer_data[511:480] <= flit_data;
    end
  end

  // PARAMETER TABLES
  always_ff @(posedge lambda_clk) begin
    for (int i = 0; i < 64; i++) begin
      if (lambda_write && lambda_index == 6'(i)) begin
        table_lambda[16 * i +: 16] <= flit_data[15:0];
      end
    end
  end

  always_ff @(posedge rate_clk) begin
    for (int i = 0; i < RATES; i++) begin
      if (rate_write && rate_index == 4'(i)) begin
        table_rates[16 * i +: 16] <= flit_data[15:0];
      end
    end
  end

  // WEIGHT TRANSFER HANDSHAKE
  // Ring reset leaves the transfer open until the core's acknowledge is low,
  // because the core still finishes a word it has already seen.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      xfer_req <= 1'b0;
      transfer_open <= 1'b1;
    end else if (core_in_reset) begin
      xfer_req <= 1'b0;
      transfer_open <= 1'b0;
    end else if (launch) begin
      xfer_req <= 1'b1;
      transfer_open <= 1'b1;
    end else if (xfer_req && xfer_ack_sync) begin
      xfer_req <= 1'b0;
    end else if (!xfer_req && !xfer_ack_sync) begin
      transfer_open <= 1'b0;
    end
  end

  // COMMIT HANDSHAKE
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      commit_req <= 1'b0;
      commit_open <= 1'b1;
    end else if (core_in_reset) begin
      commit_req <= 1'b0;
      commit_open <= 1'b0;
    end else if (commit_take) begin
      commit_req <= 1'b1;
      commit_open <= 1'b1;
    end else if (commit_req && commit_ack_sync) begin
      commit_req <= 1'b0;
    end else if (!commit_req && !commit_ack_sync) begin
      commit_open <= 1'b0;
    end
  end

  // No reset, for the same reason as the hold register.
  always_ff @(posedge ring_clk) begin
    if (commit_take) begin
      commit_swap <= set_complete;
    end
  end

  // TABLE LOCK AFTER RING RESET
  logic reset_drain;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reset_drain <= 1'b1;
    end else if (!xfer_ack_sync && !commit_ack_sync) begin
      reset_drain <= 1'b0;
    end
  end

  assign tables_locked = commit_open | reset_drain;

  // WORDS OF THE NEXT SET
  logic [USED_WORDS-1:0] words_written;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      words_written <= '0;
    end else if (core_in_reset) begin
      words_written <= '0;
    end else if (commit_take && set_complete) begin
      words_written <= '0;
    end else if (xfer_req && xfer_ack_sync && xfer_addr < 6'(USED_WORDS)) begin
      words_written[xfer_addr] <= 1'b1;
    end
  end

  assign set_complete = &words_written;

  // STICKY STATUS
  logic       core_reset_seen;
  logic       launch_refused;
  logic       table_write_refused;
  logic       commit_refused;
  logic [3:0] clear_bits;

  assign clear_bits = clear_write ? flit_data[11:8] : 4'd0;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      core_reset_seen <= 1'b0;
      launch_refused <= 1'b0;
      table_write_refused <= 1'b0;
      commit_refused <= 1'b0;
    end else begin
      core_reset_seen <= core_in_reset | (core_reset_seen & ~clear_bits[0]);
      launch_refused <= launch_refusal | (launch_refused & ~clear_bits[1]);
      table_write_refused <= table_refusal | (table_write_refused & ~clear_bits[2]);
      commit_refused <= commit_refusal | (commit_refused & ~clear_bits[3]);
    end
  end

  // READ DATA
  logic [12:0] status;
  logic [31:0] read_value;

  assign status = {copy_busy, commit_refused, table_write_refused, launch_refused, core_reset_seen,
                   set_complete, tables_locked, commit_open, transfer_open,
                   core_in_reset, pair_busy, active_pair, params_valid};

  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = ID_VALUE;
    end
    if (hit_status) begin
      read_value = {19'd0, status};
    end
    if (hit_control) begin
      read_value = {31'd0, off_enable};
    end
    if (hit_waddr) begin
      read_value = {26'd0, waddr};
    end
    if (hit_wdata) begin
      read_value = stage[word_index];
    end
    if (hit_lambda) begin
      read_value = {16'd0, table_lambda[16 * lambda_index +: 16]};
    end
    for (int i = 0; i < RATES; i++) begin
      if (hit_rate && rate_index == 4'(i)) begin
        read_value = {16'd0, table_rates[16 * i +: 16]};
      end
    end
  end

  // FLIT OUT
  logic [63:0] next_flit;

  always_comb begin
    next_flit = ring_in_data;
    if (!flit_answer && flit_hops != 6'd0) begin
      next_flit[61:56] = flit_hops - 6'd1;
    end
    if (take) begin
      next_flit[63] = 1'b1;
    end
    if (take && !flit_write) begin
      next_flit[31:0] = read_value;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid) begin
        ring_out_data <= next_flit;
      end
    end
  end

endmodule
