// Tile engine: runs the network over one quadrant as the schedule token directs.
module nlf_engine
  import nlf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [ENGINE_CHAINS-1:0] scan_in,
  output logic [ENGINE_CHAINS-1:0] scan_out,
  input  logic                     wt_valid,
  input  logic [TOKEN_BITS-1:0]    wt_token,
  input  logic [WEIGHT_BITS-1:0]   wt_data,
  input  logic                     qw_valid,
  input  logic                     qw_buffer,
  input  logic [QW_ADDR_BITS-1:0]  qw_addr,
  input  logic [63:0]              qw_data,
  input  logic [5:0]               qw_rows,
  output logic                     dist_valid,
  output logic [DIST_BITS-1:0]     dist_sum,
  input  logic                     dec_valid,
  input  logic                     dec_buffer,
  input  logic [3:0]               dec_candidate,
  input  logic                     fo_req_valid,
  input  logic                     fo_req_in_buffer,
  input  logic                     fo_req_res_buffer,
  input  logic [7:0]               fo_req_beat,
  output logic                     fo_valid,
  output logic [39:0]              fo_data
);

  localparam int C = MAC_COLUMNS;
  localparam int ACTIVE_HOLD = 127;   // covers the deepest pipeline after the last token

  // Chains are stitched in layout.
  logic unused_scan;

  assign scan_out = '0;
  assign unused_scan = ^scan_in;

  // PORT REGISTERS
  logic                    wt_in_valid;
  token_t                  wt_in_token;
  logic [WEIGHT_BITS-1:0]  wt_in_data;
  logic                    qw_in_valid;
  logic                    qw_in_valid_next;
  logic                    qw_in_buffer;
  logic [QW_ADDR_BITS-1:0] qw_in_addr;
  logic [63:0]             qw_in_data;
  logic [5:0]              qw_in_rows;
  logic                    dec_in_valid;
  logic                    dec_in_buffer;
  logic [3:0]              dec_in_candidate;
  logic                    fo_req_in_valid;
  logic                    fo_req_in_in_buffer;
  logic                    fo_req_in_res_buffer;
  logic [7:0]              fo_req_in_beat;

  // The SRAM chip enables are decoded a cycle ahead from the D side of the
  // valid registers, so each valid that feeds one has a *_next signal that is
  // its register's D, reset included.
  assign qw_in_valid_next = rst_n && qw_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wt_in_valid <= 1'b0;
      dec_in_valid <= 1'b0;
      fo_req_in_valid <= 1'b0;
    end else begin
      wt_in_valid <= wt_valid;
      dec_in_valid <= dec_valid;
      fo_req_in_valid <= fo_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    qw_in_valid <= qw_in_valid_next;
    wt_in_token <= wt_token;
    wt_in_data <= wt_data;
    qw_in_buffer <= qw_buffer;
    qw_in_addr <= qw_addr;
    qw_in_data <= qw_data;
    qw_in_rows <= qw_rows;
    dec_in_buffer <= dec_buffer;
    dec_in_candidate <= dec_candidate;
    fo_req_in_in_buffer <= fo_req_in_buffer;
    fo_req_in_res_buffer <= fo_req_res_buffer;
    fo_req_in_beat <= fo_req_beat;
  end

  // TOKEN DECODE
  logic        mac_token;
  logic        fill_token;
  logic        param_token;
  logic        dist_token;
  pixel_meta_t token_meta;

  assign mac_token = wt_in_valid && wt_in_token.op == OP_MAC;
  assign fill_token = wt_in_valid && wt_in_token.op == OP_FILL;
  assign param_token = wt_in_valid && wt_in_token.op == OP_PARAM;
  assign dist_token = wt_in_valid && wt_in_token.op == OP_DIST;

  assign token_meta.layer = wt_in_token.layer;
  assign token_meta.pass = wt_in_token.pass;
  assign token_meta.row = wt_in_token.row;
  assign token_meta.slot = wt_in_token.slot;
  assign token_meta.column = wt_in_token.column;
  assign token_meta.res_buffer = wt_in_token.res_buffer;
  assign token_meta.in_buffer = wt_in_token.in_buffer;

  // CLOCK GATES
  logic [6:0] hold_count;
  logic       active;
  logic       mac_clk;
  logic       sse_clk;
  logic       gate_reset;

  // The gates are clocked ahead of the flops, so their reset input comes from a
  // register here rather than from the reset pin, whose budget is the top's.
  always_ff @(posedge clk) begin
    gate_reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
      active <= 1'b0;
    end else begin
      if (wt_in_valid)
        hold_count <= 7'(ACTIVE_HOLD);
      else if (hold_count != '0)
        hold_count <= hold_count - 1'b1;
      active <= wt_in_valid || hold_count != '0;
    end
  end

  nlf_clock_gate u_mac_gate (
    .clk         (clk),
    .enable      (active),
    .reset       (gate_reset),
    .test_enable (scan_en),
    .gated_clk   (mac_clk)
  );

  nlf_clock_gate u_sse_gate (
    .clk         (clk),
    .enable      (active),
    .reset       (gate_reset),
    .test_enable (scan_en),
    .gated_clk   (sse_clk)
  );

  // KEPT PER BUFFER
  logic [5:0] rows_kept [2];
  logic [3:0] candidate_kept [2];

  always_ff @(posedge clk) begin
    if (qw_in_valid)
      rows_kept[qw_in_buffer] <= qw_in_rows;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_kept[0] <= '0;
      candidate_kept[1] <= '0;
    end else if (dec_in_valid) begin
      candidate_kept[dec_in_buffer] <= dec_in_candidate;
    end
  end

  // PARAMETER BEATS
  // The beat's data follows its token by TOKEN_LEAD cycles.
  logic [TOKEN_LEAD-1:0] beat_valid;
  logic [1:0]            beat_kind [TOKEN_LEAD];
  logic                  beat_part [TOKEN_LEAD];
  logic                  beat_res_buffer [TOKEN_LEAD];
  logic                  sse_clear;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= '0;
    else
      beat_valid <= {beat_valid[TOKEN_LEAD-2:0], param_token};
  end

  always_ff @(posedge clk) begin
    beat_kind[0] <= wt_in_token.layer;
    beat_part[0] <= wt_in_token.pass;
    beat_res_buffer[0] <= wt_in_token.res_buffer;
    for (int i = 1; i < TOKEN_LEAD; i++) begin
      beat_kind[i] <= beat_kind[i-1];
      beat_part[i] <= beat_part[i-1];
      beat_res_buffer[i] <= beat_res_buffer[i-1];
    end
  end

  assign sse_clear = beat_valid[TOKEN_LEAD-1] && beat_kind[TOKEN_LEAD-1] == BEAT_BIAS
                     && !beat_part[TOKEN_LEAD-1];

  logic [511:0] bias;
  logic [255:0] mul;
  logic [19:0]  shift;
  logic [127:0] head_weight;
  logic [31:0]  head_bias;
  logic [15:0]  head_mul;
  logic [9:0]   head_shift;
  logic [127:0] scales;
  logic [7:0]   plane;
  logic [63:0]  offset;

  nlf_engine_params u_params (
    .clk         (clk),
    .beat_valid  (beat_valid[TOKEN_LEAD-1]),
    .beat        (beat_kind[TOKEN_LEAD-1]),
    .part        (beat_part[TOKEN_LEAD-1]),
    .res_buffer  (beat_res_buffer[TOKEN_LEAD-1]),
    .data        (wt_in_data),
    .bias        (bias),
    .mul         (mul),
    .shift       (shift),
    .head_weight (head_weight),
    .head_bias   (head_bias),
    .head_mul    (head_mul),
    .head_shift  (head_shift),
    .scales      (scales),
    .plane       (plane),
    .offset      (offset)
  );

  // LINE BUFFER READS
  logic [1:0] tap_dy;
  logic [1:0] tap_dx;
  logic [2:0] slot_sum;
  logic [1:0] read_slot;
  logic [3:0] lb_rd_valid_next;
  logic [7:0] lb_rd_addr;

  always_comb begin
    if (wt_in_token.tap >= 4'd6)
      tap_dy = 2'd2;
    else if (wt_in_token.tap >= 4'd3)
      tap_dy = 2'd1;
    else
      tap_dy = 2'd0;
    tap_dx = 2'(wt_in_token.tap - 4'(3 * tap_dy));
    slot_sum = {1'b0, wt_in_token.slot} + {1'b0, tap_dy};
    read_slot = slot_sum >= 3'd3 ? 2'(slot_sum - 3'd3) : slot_sum[1:0];
  end

  always_comb begin
    for (int k = 0; k < 4; k++)
      lb_rd_valid_next[k] = rst_n && mac_token && wt_in_token.layer == 2'(k);
  end

  always_ff @(posedge clk) begin
    lb_rd_addr <= {read_slot, wt_in_token.column + 6'(tap_dx)};
  end

  // MAC CONTROL, stage s in index s - 1
  logic        ctl_valid [7];
  logic        ctl_first [7];
  logic        ctl_last [7];
  pixel_meta_t ctl_meta [7];

  always_ff @(posedge mac_clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 7; s++)
        ctl_valid[s] <= 1'b0;
    end else begin
      ctl_valid[0] <= mac_token;
      for (int s = 1; s < 7; s++)
        ctl_valid[s] <= ctl_valid[s-1];
    end
  end

  always_ff @(posedge mac_clk) begin
    ctl_first[0] <= wt_in_token.tap == 4'd0;
    ctl_last[0] <= wt_in_token.tap == 4'd8;
    ctl_meta[0] <= token_meta;
    for (int s = 1; s < 7; s++) begin
      ctl_first[s] <= ctl_first[s-1];
      ctl_last[s] <= ctl_last[s-1];
      ctl_meta[s] <= ctl_meta[s-1];
    end
  end

  // ACTIVATIONS
  logic [63:0] lb_rdata [4];
  logic [63:0] activation;

  always_ff @(posedge mac_clk) begin
    activation <= lb_rdata[ctl_meta[1].layer];
  end

  // MAC COLUMNS
  logic                acc_first;
  logic                acc_last;
  logic [24*C-1:0]     results;
  logic                results_valid;
  pixel_meta_t         results_meta;

  assign acc_first = ctl_first[6];
  assign acc_last = ctl_valid[6] && ctl_last[6];

  for (genvar c = 0; c < C; c++) begin : gen_column
    nlf_mac_column u_column (
      .clk        (mac_clk),
      .weight     (wt_in_data[64*c +: 64]),
      .activation (activation),
      .acc_first  (acc_first),
      .acc_last   (acc_last),
      .result     (results[24*c +: 24])
    );
  end

  always_ff @(posedge mac_clk) begin
    if (!rst_n)
      results_valid <= 1'b0;
    else
      results_valid <= acc_last;
  end

  always_ff @(posedge mac_clk) begin
    if (acc_last)
      results_meta <= ctl_meta[6];
  end

  // REQUANTIZATION
  logic        byte_valid;
  logic [7:0]  byte_value;
  logic [2:0]  byte_channel;
  pixel_meta_t byte_meta;
  logic        word_valid;
  logic [63:0] word;
  pixel_meta_t word_meta;

  nlf_requant u_requant (
    .clk           (mac_clk),
    .rst_n         (rst_n),
    .results       (results),
    .results_valid (results_valid),
    .results_meta  (results_meta),
    .bias          (bias),
    .mul           (mul),
    .shift         (shift),
    .offset        (offset),
    .byte_valid    (byte_valid),
    .byte_value    (byte_value),
    .byte_channel  (byte_channel),
    .byte_meta     (byte_meta),
    .word_valid    (word_valid),
    .word          (word),
    .word_meta     (word_meta)
  );

  // HEADS
  logic        sum_done;
  pixel_meta_t sum_meta;
  logic        res_valid;
  logic [7:0]  res0;
  logic [7:0]  res1;
  pixel_meta_t res_meta;

  nlf_heads u_heads (
    .clk          (mac_clk),
    .rst_n        (rst_n),
    .byte_valid   (byte_valid),
    .byte_value   (byte_value),
    .byte_channel (byte_channel),
    .byte_meta    (byte_meta),
    .head_weight  (head_weight),
    .head_bias    (head_bias),
    .head_mul     (head_mul),
    .head_shift   (head_shift),
    .sum_done     (sum_done),
    .sum_meta     (sum_meta),
    .res_valid    (res_valid),
    .res0         (res0),
    .res1         (res1),
    .res_meta     (res_meta)
  );

  // INPUT BUFFER COMPUTE PORT
  // Fill reads for layer 1 and the recon and source reads of SSE share one port.
  // Fill runs after layer 1 and SSE beside layer 4, so they never meet.
  localparam logic [1:0] READ_FILL = 2'd0;
  localparam logic [1:0] READ_RECON = 2'd1;
  localparam logic [1:0] READ_SOURCE = 2'd2;

  function automatic logic [5:0] div6(input logic [5:0] value);
    div6 = '0;
    for (int i = 1; i < 11; i++) begin
      if (value >= 6'(6 * i))
        div6 = 6'(i);
    end
  endfunction

  logic [5:0] fill_quotient;
  logic [2:0] fill_word;
  logic [2:0] fill_sample;
  logic [5:0] pixel_quotient;
  logic [2:0] pixel_sample;
  logic [8:0] source_base;
  logic       source_pending;
  logic [8:0] source_addr;
  logic [2:0] source_sample;
  logic       source_buffer;

  always_comb begin
    fill_quotient = div6(wt_in_token.column - 6'd4);
    if (wt_in_token.column < 6'd4) begin
      fill_word = 3'd0;
      fill_sample = wt_in_token.column[2:0];
    end else if (wt_in_token.column >= 6'd36) begin
      fill_word = 3'd7;
      fill_sample = 3'(wt_in_token.column - 6'd36);
    end else begin
      fill_word = 3'(fill_quotient + 6'd1);
      fill_sample = 3'(wt_in_token.column - 6'd4 - 6'(6 * fill_quotient));
    end
  end

  assign pixel_quotient = div6(sum_meta.column);
  assign pixel_sample = 3'(sum_meta.column - 6'(6 * pixel_quotient));
  assign source_base = 9'(320) + 9'(6 * sum_meta.row);

  always_ff @(posedge clk) begin
    if (!rst_n)
      source_pending <= 1'b0;
    else
      source_pending <= sum_done;
  end

  always_ff @(posedge clk) begin
    source_addr <= source_base + 9'(pixel_quotient);
    source_sample <= pixel_sample;
    source_buffer <= sum_meta.in_buffer;
  end

  logic       ibuf_cmp_valid;
  logic       ibuf_cmp_buffer;
  logic [8:0] ibuf_cmp_addr;
  logic [1:0] ibuf_cmp_kind;
  logic [2:0] ibuf_cmp_sample;
  logic [7:0] ibuf_cmp_target;
  logic       ibuf_cmp_valid_next;
  logic       ibuf_cmp_buffer_next;
  logic [8:0] ibuf_cmp_addr_next;
  logic [1:0] ibuf_cmp_kind_next;
  logic [2:0] ibuf_cmp_sample_next;

  assign ibuf_cmp_valid_next = rst_n && (sum_done || source_pending || fill_token);

  always_comb begin
    if (sum_done) begin
      ibuf_cmp_buffer_next = sum_meta.in_buffer;
      ibuf_cmp_addr_next = {6'(sum_meta.row + 6'd4), 3'(pixel_quotient + 6'd1)};
      ibuf_cmp_kind_next = READ_RECON;
      ibuf_cmp_sample_next = pixel_sample;
    end else if (source_pending) begin
      ibuf_cmp_buffer_next = source_buffer;
      ibuf_cmp_addr_next = source_addr;
      ibuf_cmp_kind_next = READ_SOURCE;
      ibuf_cmp_sample_next = source_sample;
    end else begin
      ibuf_cmp_buffer_next = wt_in_token.in_buffer;
      ibuf_cmp_addr_next = {wt_in_token.row, fill_word};
      ibuf_cmp_kind_next = READ_FILL;
      ibuf_cmp_sample_next = fill_sample;
    end
  end

  always_ff @(posedge clk) begin
    ibuf_cmp_valid <= ibuf_cmp_valid_next;
    ibuf_cmp_target <= {wt_in_token.slot, wt_in_token.column};
    ibuf_cmp_buffer <= ibuf_cmp_buffer_next;
    ibuf_cmp_addr <= ibuf_cmp_addr_next;
    ibuf_cmp_kind <= ibuf_cmp_kind_next;
    ibuf_cmp_sample <= ibuf_cmp_sample_next;
  end

  // INPUT BUFFER
  // Writes come through the qw port registers, so their early enables are
  // decoded from the pins.
  logic        ibuf_out_buffer;
  logic [8:0]  ibuf_out_addr;
  logic [63:0] ibuf_cmp_rdata;
  logic [63:0] ibuf_out_rdata;
  logic        fo_read_valid_next;
  logic [1:0]  ibuf_out_macro_next;

  nlf_input_buffer u_input_buffer (
    .clk                (clk),
    .scan_en            (scan_en),
    .wr_valid           (qw_in_valid),
    .wr_buffer          (qw_in_buffer),
    .wr_addr            (qw_in_addr),
    .wr_data            (qw_in_data),
    .compute_valid      (ibuf_cmp_valid),
    .compute_buffer     (ibuf_cmp_buffer),
    .compute_addr       (ibuf_cmp_addr),
    .compute_rdata      (ibuf_cmp_rdata),
    .output_buffer      (ibuf_out_buffer),
    .output_addr        (ibuf_out_addr),
    .output_rdata       (ibuf_out_rdata),
    .wr_valid_next      (qw_in_valid_next),
    .wr_macro_next      ({qw_buffer, qw_addr[8]}),
    .compute_valid_next (ibuf_cmp_valid_next),
    .compute_macro_next ({ibuf_cmp_buffer_next, ibuf_cmp_addr_next[8]}),
    .output_valid_next  (fo_read_valid_next),
    .output_macro_next  (ibuf_out_macro_next)
  );

  // COMPUTE READ RETURN
  logic        ret_valid;
  logic [1:0]  ret_kind;
  logic [2:0] ret_sample;
  logic [7:0] ret_target;
  logic [9:0] ret_value;
  logic [9:0] sse_recon;
  logic [9:0] sse_source;
  logic        fill_wr_valid;
  logic        fill_wr_valid_next;
  logic [7:0]  fill_wr_addr;
  logic [15:0] fill_wr_lanes;     // lanes 2 to 7 are 0

  always_ff @(posedge clk) begin
    if (!rst_n)
      ret_valid <= 1'b0;
    else
      ret_valid <= ibuf_cmp_valid;
  end

  always_ff @(posedge clk) begin
    ret_kind <= ibuf_cmp_kind;
    ret_sample <= ibuf_cmp_sample;
    ret_target <= ibuf_cmp_target;
  end

  always_comb begin
    case (ret_sample)
      3'd0:    ret_value = ibuf_cmp_rdata[9:0];
      3'd1:    ret_value = ibuf_cmp_rdata[19:10];
      3'd2:    ret_value = ibuf_cmp_rdata[29:20];
      3'd3:    ret_value = ibuf_cmp_rdata[39:30];
      3'd4:    ret_value = ibuf_cmp_rdata[49:40];
      default: ret_value = ibuf_cmp_rdata[59:50];
    endcase
  end

  assign fill_wr_valid_next = rst_n && ret_valid && ret_kind == READ_FILL;

  always_ff @(posedge clk) begin
    fill_wr_valid <= fill_wr_valid_next;
  end

  // layer 1 input: lane 0 (R >> 2) - 128, lane 1 the QP plane
  always_ff @(posedge clk) begin
    fill_wr_addr <= ret_target;
    fill_wr_lanes <= {plane, ~ret_value[9], ret_value[8:2]};
    if (ret_valid && ret_kind == READ_RECON)
      sse_recon <= ret_value;
    if (ret_valid && ret_kind == READ_SOURCE)
      sse_source <= ret_value;
  end

  // LINE BUFFERS
  logic [3:1]  layer_wr_valid;
  logic [3:1]  layer_wr_valid_next;
  logic [7:0]  layer_wr_addr;
  logic [63:0] layer_wr_data;

  always_comb begin
    for (int k = 1; k < 4; k++)
      layer_wr_valid_next[k] = rst_n && word_valid && word_meta.layer == 2'(k - 1);
  end

  always_ff @(posedge clk) begin
    layer_wr_valid <= layer_wr_valid_next;
  end

  always_ff @(posedge clk) begin
    layer_wr_addr <= {word_meta.slot, word_meta.column};
    layer_wr_data <= word;
  end

  nlf_line_buffer u_line_buffer1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .rd_addr       (lb_rd_addr),
    .wr_valid      (fill_wr_valid),
    .wr_addr       (fill_wr_addr),
    .wr_data       ({48'd0, fill_wr_lanes}),
    .rdata         (lb_rdata[0]),
    .rd_valid_next (lb_rd_valid_next[0]),
    .wr_valid_next (fill_wr_valid_next)
  );

  nlf_line_buffer u_line_buffer2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .rd_addr       (lb_rd_addr),
    .wr_valid      (layer_wr_valid[1]),
    .wr_addr       (layer_wr_addr),
    .wr_data       (layer_wr_data),
    .rdata         (lb_rdata[1]),
    .rd_valid_next (lb_rd_valid_next[1]),
    .wr_valid_next (layer_wr_valid_next[1])
  );

  nlf_line_buffer u_line_buffer3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .rd_addr       (lb_rd_addr),
    .wr_valid      (layer_wr_valid[2]),
    .wr_addr       (layer_wr_addr),
    .wr_data       (layer_wr_data),
    .rdata         (lb_rdata[2]),
    .rd_valid_next (lb_rd_valid_next[2]),
    .wr_valid_next (layer_wr_valid_next[2])
  );

  nlf_line_buffer u_line_buffer4 (
    .clk           (clk),
    .scan_en       (scan_en),
    .rd_addr       (lb_rd_addr),
    .wr_valid      (layer_wr_valid[3]),
    .wr_addr       (layer_wr_addr),
    .wr_data       (layer_wr_data),
    .rdata         (lb_rdata[3]),
    .rd_valid_next (lb_rd_valid_next[3]),
    .wr_valid_next (layer_wr_valid_next[3])
  );

  // SSE
  logic                            sse_counted;
  logic [CANDIDATES*DIST_BITS-1:0] sse_sums;

  assign sse_counted = res_meta.row < rows_kept[res_meta.in_buffer];

  nlf_sse u_sse (
    .clk     (sse_clk),
    .rst_n   (rst_n),
    .clear   (sse_clear),
    .start   (res_valid),
    .recon   (sse_recon),
    .source  (sse_source),
    .res0    (res0),
    .res1    (res1),
    .counted (sse_counted),
    .scale   (scales[64*res_meta.res_buffer +: 64]),
    .sums    (sse_sums)
  );

  // RESIDUALS
  logic        res_wr_valid;
  logic        res_wr_valid_next;
  logic        res_wr_buffer;
  logic [7:0]  res_wr_addr;
  logic [63:0] res_wr_data;
  logic        res_rd_buffer;
  logic        res_rd_buffer_next;
  logic [7:0]  res_rd_addr;
  logic [63:0] res_rdata;

  assign res_wr_valid_next = rst_n && res_valid && res_meta.column[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    res_wr_valid <= res_wr_valid_next;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (res_valid && res_meta.column[1:0] == 2'(k)) begin
        res_wr_data[16*k +: 8] <= res0;
        res_wr_data[16*k + 8 +: 8] <= res1;
      end
    end
    res_wr_buffer <= res_meta.res_buffer;
    res_wr_addr <= {res_meta.row[4:0], res_meta.column[4:2]};
  end

  nlf_residual_buffer u_residual_buffer (
    .clk            (clk),
    .scan_en        (scan_en),
    .wr_valid       (res_wr_valid),
    .wr_buffer      (res_wr_buffer),
    .wr_addr        (res_wr_addr),
    .wr_data        (res_wr_data),
    .rd_buffer      (res_rd_buffer),
    .rd_addr        (res_rd_addr),
    .rdata          (res_rdata),
    .wr_valid_next  (res_wr_valid_next),
    .wr_buffer_next (res_meta.res_buffer),
    .rd_valid_next  (fo_read_valid_next),
    .rd_buffer_next (res_rd_buffer_next)
  );

  // Fields that some stages carry without reading.
  logic unused_fields;

  assign unused_fields = ^{word_meta.row, word_meta.pass, word_meta.res_buffer,
                           word_meta.in_buffer, sum_meta.layer, sum_meta.pass, sum_meta.slot,
                           sum_meta.res_buffer, res_meta.layer, res_meta.pass, res_meta.slot,
                           ibuf_cmp_rdata[63:60]};

  // DISTORTION PORT
  always_ff @(posedge clk) begin
    if (!rst_n)
      dist_valid <= 1'b0;
    else
      dist_valid <= dist_token;
  end

  logic [DIST_BITS-1:0] dist_select;

  always_comb begin
    dist_select = '0;
    for (int k = 0; k < CANDIDATES; k++) begin
      if (wt_in_token.tap == 4'(k))
        dist_select = sse_sums[DIST_BITS*k +: DIST_BITS];
    end
  end

  always_ff @(posedge clk) begin
    dist_sum <= dist_select;
  end

  // FILTERED OUTPUT
  nlf_filtered_out u_filtered_out (
    .clk                (clk),
    .rst_n              (rst_n),
    .req_valid          (fo_req_in_valid),
    .req_in_buffer      (fo_req_in_in_buffer),
    .req_res_buffer     (fo_req_in_res_buffer),
    .req_beat           (fo_req_in_beat),
    .candidates         ({candidate_kept[1], candidate_kept[0]}),
    .scales             (scales),
    .ibuf_buffer        (ibuf_out_buffer),
    .ibuf_addr          (ibuf_out_addr),
    .ibuf_rdata         (ibuf_out_rdata),
    .res_rd_buffer      (res_rd_buffer),
    .res_rd_addr        (res_rd_addr),
    .res_rdata          (res_rdata),
    .fo_valid           (fo_valid),
    .fo_data            (fo_data),
    .read_valid_next    (fo_read_valid_next),
    .ibuf_macro_next    (ibuf_out_macro_next),
    .res_rd_buffer_next (res_rd_buffer_next)
  );

endmodule
