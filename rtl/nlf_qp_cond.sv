// QP conditioning: the block's input plane and per-layer offsets.
module nlf_qp_cond (
  input  logic         clk,
  input  logic         load,
  input  logic [5:0]   qp,
  input  logic [1:0]   slice,
  input  logic [255:0] word,      // bits 255:0 of weight word 38
  output logic [79:0]  beat       // plane in 7:0, offset[l] in 16 l + 15 : 16 l, l from 1
);

  // FIELDS OF THE SLICE TYPE
  logic [5:0] qp_q;
  logic [7:0] gain;
  logic [7:0] bias;
  logic [7:0] slope [4];

  always_ff @(posedge clk) begin
    if (load) begin
      qp_q <= qp;
      gain <= word[64 + 8*slice +: 8];
      bias <= word[96 + 8*slice +: 8];
      for (int l = 0; l < 4; l++)
        slope[l] <= word[128 + 8*(4*slice + l) +: 8];
    end
  end

  // PRODUCTS
  logic [12:0] plane_product;     // q g >>> 2
  logic [7:0]  plane_bias;
  logic [13:0] offset_product [4];
  logic [6:0]  qp_centred;

  assign qp_centred = {1'b0, qp_q} - 7'd32;

  always_ff @(posedge clk) begin
    plane_product <= 13'(15'($signed({1'b0, qp_q}) * $signed(gain)) >> 2);
    plane_bias <= bias;
    for (int l = 0; l < 4; l++)
      offset_product[l] <= 14'($signed(qp_centred) * $signed(slope[l]));
  end

  // PLANE AND OFFSETS
  logic [13:0] plane_sum;

  assign plane_sum = 14'($signed(plane_product) + $signed(plane_bias));

  always_ff @(posedge clk) begin
    if ($signed(plane_sum) > 14'sd127)
      beat[7:0] <= 8'd127;
    else if ($signed(plane_sum) < -14'sd128)
      beat[7:0] <= 8'h80;
    else
      beat[7:0] <= plane_sum[7:0];
    beat[15:8] <= '0;
    for (int l = 0; l < 4; l++)
      beat[16*(l+1) +: 16] <= 16'($signed(offset_product[l]));
  end

endmodule
