// Rate-distortion choice of one candidate for each computed block.
module nlf_rd_decision
  import nlf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       dist_valid [4],
  input  logic [DIST_BITS-1:0]       dist_sum [4],

  input  logic                       compute_valid,
  input  block_tag_t                 compute_tag,
  input  logic                       compute_off,
  input  logic                       compute_res_buffer,

  output logic                       lut_copy,
  output logic [5:0]                 lut_qp,
  input  logic [15:0]                lut_lambda,
  input  logic [16*CANDIDATES-1:0]   lut_rates,

  output logic                       dec_valid,
  output logic                       dec_buffer,
  output logic [3:0]                 dec_candidate,

  output logic                       out_valid,
  output block_tag_t                 out_tag,
  output logic                       out_res_buffer,
  output logic [3:0]                 out_candidate
);

  localparam int COST_BITS = DIST_BITS + 3;   // four quadrants and lambda x rate
  localparam int LAST_CANDIDATE = CANDIDATES - 1;

  // The merger hears of a block this many cycles after the engines, so the
  // candidate has passed their input registers before the first read.
  localparam int OUT_DELAY = 4;

  // BLOCK QUEUE
  // The next block can start its compute before the sums of the current one
  // come back, so two tags are kept. The lookup moves on to the next block as
  // soon as the last rate has been taken, and its answer comes LOOKUP_LATENCY
  // cycles after lut_qp. A block's first sum must therefore come at least
  // LOOKUP_LATENCY + 2 cycles after the previous block's last one. The schedule
  // puts a whole block of compute between them.
  block_tag_t tag_entry [2];
  logic       entry_off [2];
  logic       buffer_entry [2];
  logic [1:0] entry_valid;
  logic       write_slot;
  logic       lookup_slot;
  logic       head_slot;
  block_tag_t head_tag;
  logic       head_off;
  logic       head_buffer;
  logic       lookup_copy;
  logic [5:0] lookup_qp;
  logic       beat_valid;
  logic       beat_last;
  logic       decide;

  always_ff @(posedge clk) begin
    if (compute_valid) begin
      tag_entry[write_slot] <= compute_tag;
      entry_off[write_slot] <= compute_off;
      buffer_entry[write_slot] <= compute_res_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_slot <= 1'b0;
      lookup_slot <= 1'b0;
      head_slot <= 1'b0;
    end else begin
      if (beat_valid && beat_last) begin
        lookup_slot <= ~lookup_slot;
      end
      if (decide) begin
        entry_valid[head_slot] <= 1'b0;
        head_slot <= ~head_slot;
      end
      if (compute_valid) begin
        entry_valid[write_slot] <= 1'b1;
        write_slot <= ~write_slot;
      end
    end
  end

  assign head_tag = tag_entry[head_slot];
  assign head_off = entry_off[head_slot];
  assign head_buffer = buffer_entry[head_slot];
  assign lookup_copy = tag_entry[lookup_slot].lcopy;
  assign lookup_qp = tag_entry[lookup_slot].qp;

  // LAMBDA AND RATE LOOKUP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lut_copy <= 1'b0;
      lut_qp <= '0;
    end else if (entry_valid[lookup_slot]) begin
      lut_copy <= lookup_copy;
      lut_qp <= lookup_qp;
    end
  end

  // INPUT REGISTERS
  logic                 dist_valid_q [4];
  logic [DIST_BITS-1:0] dist_q [4];
  logic [3:0]           beat_index;   // candidate in the input registers
  logic [15:0]          rate_select;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      dist_q[q] <= dist_sum[q];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++) begin
        dist_valid_q[q] <= 1'b0;
      end
    end else begin
      for (int q = 0; q < 4; q++) begin
        dist_valid_q[q] <= dist_valid[q];
      end
    end
  end

  assign beat_valid = dist_valid_q[0] & dist_valid_q[1] & dist_valid_q[2] & dist_valid_q[3];
  assign beat_last = (beat_index == 4'(LAST_CANDIDATE));

  // LOOKUP GAP CHECK
  for (genvar k = 1; k <= LOOKUP_LATENCY + 1; k++) begin : g_lookup_gap
    assert property (@(posedge clk) disable iff (!rst_n)
                     beat_valid |-> !$past(beat_valid && beat_last, k));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= '0;
    end else if (beat_valid) begin
      if (beat_last) begin
        beat_index <= '0;
      end else begin
        beat_index <= beat_index + 4'd1;
      end
    end
  end

  always_comb begin
    rate_select = lut_rates[15:0];
    for (int k = 1; k < CANDIDATES; k++) begin
      if (beat_index == 4'(k)) begin
        rate_select = lut_rates[16*k +: 16];
      end
    end
  end

  // CARRY-SAVE ROWS
  // The four quadrant sums and the sixteen rows of lambda times rate are
  // reduced to a sum and a carry row by 3:2 compressors over three stages.
  // Rows are as wide as the cost, and a carry out of the top bit is dropped,
  // because the true total always fits.
  typedef logic [COST_BITS-1:0] row_t;

  function automatic row_t sum3(row_t a, row_t b, row_t c);
    return a ^ b ^ c;
  endfunction

  function automatic row_t carry3(row_t a, row_t b, row_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // STAGE 1: QUADRANT ROWS, OPERANDS
  row_t                    quadrant_sum;
  row_t                    quadrant_carry;

  assign quadrant_sum = sum3(row_t'(dist_q[0]), row_t'(dist_q[1]), row_t'(dist_q[2]));
  assign quadrant_carry = carry3(row_t'(dist_q[0]), row_t'(dist_q[1]), row_t'(dist_q[2]));

  logic                    valid_s1;
  logic [3:0]              index_s1;
  row_t                    distortion_sum_s1;
  row_t                    distortion_carry_s1;
  logic [15:0]             lambda_s1;
  logic [15:0]             rate_s1;

  always_ff @(posedge clk) begin
    index_s1 <= beat_index;
    distortion_sum_s1 <= sum3(quadrant_sum, quadrant_carry, row_t'(dist_q[3]));
    distortion_carry_s1 <= carry3(quadrant_sum, quadrant_carry, row_t'(dist_q[3]));
    lambda_s1 <= lut_lambda;
    rate_s1 <= rate_select;
  end

  // STAGE 2: EIGHTEEN ROWS TO SIX
  row_t level0 [18];
  row_t level1 [12];
  row_t level2 [8];
  row_t level3 [6];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      level0[i] = rate_s1[i] ? (row_t'(lambda_s1) << i) : '0;
    end
    level0[16] = distortion_sum_s1;
    level0[17] = distortion_carry_s1;

    for (int k = 0; k < 6; k++) begin
      level1[2*k] = sum3(level0[3*k], level0[3*k+1], level0[3*k+2]);
      level1[2*k+1] = carry3(level0[3*k], level0[3*k+1], level0[3*k+2]);
    end

    for (int k = 0; k < 4; k++) begin
      level2[2*k] = sum3(level1[3*k], level1[3*k+1], level1[3*k+2]);
      level2[2*k+1] = carry3(level1[3*k], level1[3*k+1], level1[3*k+2]);
    end

    for (int k = 0; k < 2; k++) begin
      level3[2*k] = sum3(level2[3*k], level2[3*k+1], level2[3*k+2]);
      level3[2*k+1] = carry3(level2[3*k], level2[3*k+1], level2[3*k+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
  end

  logic                    valid_s2;
  logic [3:0]              index_s2;
  row_t                    rows_s2 [6];

  always_ff @(posedge clk) begin
    index_s2 <= index_s1;
    for (int i = 0; i < 6; i++) begin
      rows_s2[i] <= level3[i];
    end
  end

  // STAGE 3: SIX ROWS TO TWO
  row_t level4 [4];
  row_t level5 [3];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      level4[2*k] = sum3(rows_s2[3*k], rows_s2[3*k+1], rows_s2[3*k+2]);
      level4[2*k+1] = carry3(rows_s2[3*k], rows_s2[3*k+1], rows_s2[3*k+2]);
    end

    level5[0] = sum3(level4[0], level4[1], level4[2]);
    level5[1] = carry3(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
  end

  logic                    valid_s3;
  logic [3:0]              index_s3;
  row_t                    sum_s3;
  row_t                    carry_s3;

  always_ff @(posedge clk) begin
    index_s3 <= index_s2;
    sum_s3 <= sum3(level5[0], level5[1], level5[2]);
    carry_s3 <= carry3(level5[0], level5[1], level5[2]);
  end

  // STAGE 4: COST
  logic                    valid_s4;
  logic [3:0]              index_s4;
  row_t                    cost_s4;

  always_ff @(posedge clk) begin
    index_s4 <= index_s3;
    cost_s4 <= sum_s3 + carry_s3;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s1 <= 1'b0;
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
      valid_s4 <= 1'b0;
    end else begin
      valid_s1 <= beat_valid;
      valid_s2 <= valid_s1;
      valid_s3 <= valid_s2;
      valid_s4 <= valid_s3;
    end
  end

  // STAGE 5: COMPARISONS
  // The running minimum is split over two cycles to keep the wide compare out
  // of its loop. Each cost is compared with the cost before it and with the
  // best before that, and the next stage picks one of the two verdicts. Each
  // compare is done in two halves here and joined in the next stage.
  localparam int LOW_BITS = COST_BITS / 2;

  typedef struct packed {
    logic high_below;
    logic high_equal;
    logic low_below;
  } verdict_t;

  function automatic verdict_t compare(row_t a, row_t b);
    verdict_t v;
    v.high_below = a[COST_BITS-1:LOW_BITS] < b[COST_BITS-1:LOW_BITS];
    v.high_equal = a[COST_BITS-1:LOW_BITS] == b[COST_BITS-1:LOW_BITS];
    v.low_below = a[LOW_BITS-1:0] < b[LOW_BITS-1:0];
    return v;
  endfunction

  function automatic logic below(verdict_t v);
    return v.high_below | (v.high_equal & v.low_below);
  endfunction

  logic                    valid_s5;
  logic [3:0]              index_s5;
  row_t                    cost_s5;
  verdict_t                previous_s5;
  verdict_t                best_s5;
  row_t                    best_cost;

  always_ff @(posedge clk) begin
    index_s5 <= index_s4;
    cost_s5 <= cost_s4;
    previous_s5 <= compare(cost_s4, cost_s5);
    best_s5 <= compare(cost_s4, best_cost);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s5 <= 1'b0;
    end else begin
      valid_s5 <= valid_s4;
    end
  end

  // STAGE 6: RUNNING MINIMUM
  // A later candidate must cost strictly less to win, so ties keep the lower
  // index.
  logic [3:0]              best_index;
  logic                    previous_taken;
  logic                    take_candidate;

  assign take_candidate = (index_s5 == 4'd0) | below(previous_taken ? previous_s5 : best_s5);

  always_ff @(posedge clk) begin
    if (valid_s5) begin
      previous_taken <= take_candidate;
    end
    if (valid_s5 && take_candidate) begin
      best_cost <= cost_s5;
      best_index <= index_s5;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide <= 1'b0;
    end else begin
      decide <= valid_s5 & (index_s5 == 4'(LAST_CANDIDATE));
    end
  end

  // RESULT
  // A block sent with off takes candidate 0. Forced follows params_valid
  // alone, since result_tag takes the tag unchanged.
  logic [3:0]              result_candidate;
  logic                    result_buffer;
  block_tag_t              result_tag;
  logic [OUT_DELAY-1:0]    out_delay;

  always_ff @(posedge clk) begin
    if (decide) begin
      result_candidate <= (head_tag.params_valid & ~head_off) ? best_index : 4'd0;
      result_buffer <= head_buffer;
      result_tag <= head_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      out_delay <= '0;
    end else begin
      dec_valid <= decide;
      out_delay <= {out_delay[OUT_DELAY-2:0], dec_valid};
    end
  end

  assign dec_buffer = result_buffer;
  assign dec_candidate = result_candidate;

  assign out_valid = out_delay[OUT_DELAY-1];
  assign out_tag = result_tag;
  assign out_res_buffer = result_buffer;
  assign out_candidate = result_candidate;

endmodule
