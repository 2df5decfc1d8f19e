// The two 1 x 1 heads over the layer 4 output, fed one channel a cycle.
module nlf_heads
  import nlf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        byte_valid,
  input  logic [7:0]  byte_value,
  input  logic [2:0]  byte_channel,
  input  pixel_meta_t byte_meta,
  input  logic [127:0] head_weight,    // wh[h][c] in 8 (8 h + c)
  input  logic [31:0] head_bias,       // bh[h] in 16 h
  input  logic [15:0] head_mul,        // mh[h] in 8 h
  input  logic [9:0]  head_shift,      // shh[h] in 5 h
  output logic        sum_done,        // four cycles ahead of res_valid
  output pixel_meta_t sum_meta,
  output logic        res_valid,
  output logic [7:0]  res0,
  output logic [7:0]  res1,
  output pixel_meta_t res_meta
);

  // WEIGHT SELECT
  logic        hs_valid;
  logic [2:0]  hs_channel;
  pixel_meta_t hs_meta;
  logic [7:0]  hs_value;
  logic [7:0]  hs_weight [2];

  always_ff @(posedge clk) begin
    if (!rst_n)
      hs_valid <= 1'b0;
    else
      hs_valid <= byte_valid && byte_meta.layer == 2'd3;
  end

  always_ff @(posedge clk) begin
    hs_channel <= byte_channel;
    hs_meta <= byte_meta;
    hs_value <= byte_value;
    for (int h = 0; h < 2; h++)
      hs_weight[h] <= head_weight[8*(8*h + int'(byte_channel)) +: 8];
  end

  // PRODUCTS
  logic        h0_valid;
  logic [2:0]  h0_channel;
  pixel_meta_t h0_meta;
  logic [15:0] h0_product [2];

  always_ff @(posedge clk) begin
    if (!rst_n)
      h0_valid <= 1'b0;
    else
      h0_valid <= hs_valid;
  end

  always_ff @(posedge clk) begin
    h0_channel <= hs_channel;
    h0_meta <= hs_meta;
    for (int h = 0; h < 2; h++)
      h0_product[h] <= 16'($signed(hs_weight[h]) * $signed({1'b0, hs_value}));
  end

  // CHANNEL SUMS
  logic [19:0] channel_sum [2];

  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_done <= 1'b0;
    else
      sum_done <= h0_valid && h0_channel == 3'd7;
  end

  always_ff @(posedge clk) begin
    if (h0_valid) begin
      for (int h = 0; h < 2; h++) begin
        if (h0_channel == 3'd0)
          channel_sum[h] <= 20'($signed(h0_product[h]));
        else
          channel_sum[h] <= 20'($signed(channel_sum[h]) + $signed(h0_product[h]));
      end
    end
    sum_meta <= h0_meta;
  end

  // BIAS
  logic        h2_valid;
  pixel_meta_t h2_meta;
  logic [19:0] h2_total [2];

  always_ff @(posedge clk) begin
    if (!rst_n)
      h2_valid <= 1'b0;
    else
      h2_valid <= sum_done;
  end

  always_ff @(posedge clk) begin
    h2_meta <= sum_meta;
    for (int h = 0; h < 2; h++) begin
      h2_total[h] <= 20'($signed(channel_sum[h]) + $signed(head_bias[16*h +: 16]));
    end
  end

  // MULTIPLIER, split in two halves
  logic        h3_valid;
  pixel_meta_t h3_meta;
  logic [17:0] h3_low [2];
  logic [18:0] h3_high [2];

  always_ff @(posedge clk) begin
    if (!rst_n)
      h3_valid <= 1'b0;
    else
      h3_valid <= h2_valid;
  end

  always_ff @(posedge clk) begin
    h3_meta <= h2_meta;
    for (int h = 0; h < 2; h++) begin
      h3_low[h] <= 18'(h2_total[h][9:0] * head_mul[8*h +: 8]);
      h3_high[h] <= 19'($signed(h2_total[h][19:10]) * $signed({1'b0, head_mul[8*h +: 8]}));
    end
  end

  // PRODUCT
  logic        h4_valid;
  pixel_meta_t h4_meta;
  logic [28:0] h4_product [2];

  always_ff @(posedge clk) begin
    if (!rst_n)
      h4_valid <= 1'b0;
    else
      h4_valid <= h3_valid;
  end

  always_ff @(posedge clk) begin
    h4_meta <= h3_meta;
    for (int h = 0; h < 2; h++) begin
      h4_product[h] <= {h3_high[h], 10'd0} + 29'(h3_low[h]);
    end
  end

  // SHIFT AND SATURATE
  logic [28:0] shifted [2];
  logic [7:0]  saturated [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      shifted[h] = 29'($signed(h4_product[h]) >>> head_shift[5*h +: 5]);
      if (shifted[h][28] && shifted[h][27:7] != {21{1'b1}})
        saturated[h] = 8'h80;
      else if (!shifted[h][28] && shifted[h][27:7] != '0)
        saturated[h] = 8'h7f;
      else
        saturated[h] = shifted[h][7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      res_valid <= 1'b0;
    else
      res_valid <= h4_valid;
  end

  always_ff @(posedge clk) begin
    res_meta <= h4_meta;
    res0 <= saturated[0];
    res1 <= saturated[1];
  end

endmodule
