// Requantization of the column results, one channel a cycle, and pixel word assembly.
module nlf_requant
  import nlf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [24*MAC_COLUMNS-1:0] results,
  input  logic                      results_valid,   // first cycle of the results
  input  pixel_meta_t               results_meta,    // held with the results
  input  logic [511:0]              bias,            // bias[l][c] in 16 (8 l + c), l from 0
  input  logic [255:0]              mul,             // m[l][c] in 8 (8 l + c)
  input  logic [19:0]               shift,           // sh[l] in 5 l
  input  logic [63:0]               offset,          // offset[l] in 16 l
  output logic                      byte_valid,
  output logic [7:0]                byte_value,
  output logic [2:0]                byte_channel,
  output pixel_meta_t               byte_meta,
  output logic                      word_valid,
  output logic [63:0]               word,
  output pixel_meta_t               word_meta
);

  localparam int C = MAC_COLUMNS;
  localparam int LANE_BITS = $clog2(C);

  // SERIALIZER
  logic                 serial_busy;
  logic [LANE_BITS-1:0] serial_lane;
  logic [LANE_BITS-1:0] lane;
  logic [2:0]           channel;
  logic [5:0]           param_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serial_busy <= 1'b0;
      serial_lane <= '0;
    end else if (results_valid) begin
      serial_busy <= 1'b1;
      serial_lane <= LANE_BITS'(1);
    end else if (serial_busy) begin
      serial_lane <= serial_lane + 1'b1;
      if (serial_lane == LANE_BITS'(C - 1))
        serial_busy <= 1'b0;
    end
  end

  assign lane = results_valid ? '0 : serial_lane;
  assign channel = 3'(int'(results_meta.pass) * C + int'(lane));
  assign param_index = {1'b0, results_meta.layer, channel};

  // STAGE 0: operand select
  logic               q0_valid;
  logic [2:0]         q0_channel;
  pixel_meta_t        q0_meta;
  logic [23:0]        q0_acc;
  logic [15:0]        q0_bias;
  logic [15:0]        q0_offset;
  logic [7:0]         q0_mul;
  logic [4:0]         q0_shift;

  always_ff @(posedge clk) begin
    if (!rst_n)
      q0_valid <= 1'b0;
    else
      q0_valid <= results_valid | serial_busy;
  end

  always_ff @(posedge clk) begin
    q0_channel <= channel;
    q0_meta <= results_meta;
    q0_acc <= results[24*lane +: 24];
    q0_bias <= bias[16*param_index +: 16];
    q0_offset <= offset[16*results_meta.layer +: 16];
    q0_mul <= mul[8*param_index +: 8];
    q0_shift <= shift[5*results_meta.layer +: 5];
  end

  // STAGE 1: bias and QP offset
  logic               q1_valid;
  logic [2:0]         q1_channel;
  pixel_meta_t        q1_meta;
  logic [24:0]        q1_value;
  logic [7:0]         q1_mul;
  logic [4:0]         q1_shift;

  always_ff @(posedge clk) begin
    if (!rst_n)
      q1_valid <= 1'b0;
    else
      q1_valid <= q0_valid;
  end

  always_ff @(posedge clk) begin
    q1_channel <= q0_channel;
    q1_meta <= q0_meta;
    q1_value <= 25'($signed(q0_acc)) + 25'($signed(q0_bias)) + 25'($signed(q0_offset));
    q1_mul <= q0_mul;
    q1_shift <= q0_shift;
  end

  // STAGE 2: multiplier, split in two halves
  logic               q2_valid;
  logic [2:0]         q2_channel;
  pixel_meta_t        q2_meta;
  logic [19:0]        q2_low;
  logic [21:0]        q2_high;
  logic [4:0]         q2_shift;

  always_ff @(posedge clk) begin
    if (!rst_n)
      q2_valid <= 1'b0;
    else
      q2_valid <= q1_valid;
  end

  always_ff @(posedge clk) begin
    q2_channel <= q1_channel;
    q2_meta <= q1_meta;
    q2_low <= 20'(q1_value[11:0] * q1_mul);
    q2_high <= 22'($signed(q1_value[24:12]) * $signed({1'b0, q1_mul}));
    q2_shift <= q1_shift;
  end

  // STAGE 3: product
  logic               q3_valid;
  logic [2:0]         q3_channel;
  pixel_meta_t        q3_meta;
  logic [33:0]        q3_product;
  logic [4:0]         q3_shift;

  always_ff @(posedge clk) begin
    if (!rst_n)
      q3_valid <= 1'b0;
    else
      q3_valid <= q2_valid;
  end

  always_ff @(posedge clk) begin
    q3_channel <= q2_channel;
    q3_meta <= q2_meta;
    q3_product <= {q2_high, 12'd0} + 34'(q2_low);
    q3_shift <= q2_shift;
  end

  // STAGE 4: shift, clip and ReLU
  logic [33:0] shifted;
  logic [7:0]  clipped;

  assign shifted = 34'($signed(q3_product) >>> q3_shift);

  always_comb begin
    if (shifted[33])
      clipped = 8'd0;
    else if (shifted[32:7] != '0)
      clipped = 8'd127;
    else
      clipped = {1'b0, shifted[6:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      byte_valid <= 1'b0;
    else
      byte_valid <= q3_valid;
  end

  always_ff @(posedge clk) begin
    byte_channel <= q3_channel;
    byte_meta <= q3_meta;
    byte_value <= clipped;
  end

  // PIXEL WORD
  always_ff @(posedge clk) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= byte_valid && byte_channel == 3'd7;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (byte_valid && byte_channel == 3'(c))
        word[8*c +: 8] <= byte_value;
    end
    word_meta <= byte_meta;
  end

endmodule
