// QP conditioning: the block's input plane and per-layer offsets.
module nlf_qp_cond (
  input  logic         clk,
  input  logic         load,
  input  logic [5:0]   qp,
  input  logic [1:0]   slice,
  input  logic [255:0] word,      // bits 255:0 of weight word 38
  output logic [79:0]  beat       // plane in 7:0, offset[l] in 16 l + 15 : 16 l, l from 1
);

  // SLICE SELECTS
  // Each field takes the slice type through its own register to keep the
  // select fan-out small. The tag is stable long before word 38 arrives.
  logic [1:0] gain_slice;
  logic [1:0] bias_slice;
  logic [1:0] slope_slice [4];

  always_ff @(posedge clk) begin
    gain_slice <= slice;
    bias_slice <= slice;
    for (int l = 0; l < 4; l++)
      slope_slice[l] <= slice;
  end

  // FIELDS OF THE SLICE TYPE
  // Each product also takes the QP through its own register.
  logic [5:0]        plane_qp;
  logic [5:0]        offset_qp [4];
  logic signed [7:0] gain;
  logic signed [7:0] bias;
  logic signed [7:0] slope [4];

  always_ff @(posedge clk) begin
    if (load) begin
      plane_qp <= qp;
      gain <= word[64 + 8*gain_slice +: 8];
      bias <= word[96 + 8*bias_slice +: 8];
      for (int l = 0; l < 4; l++) begin
        offset_qp[l] <= qp;
        slope[l] <= word[128 + 8*(4*slope_slice[l] + l) +: 8];
      end
    end
  end

  // DIGIT PRODUCTS
  // Each multiplier is split into three digits of two bits. q - 32 is q with
  // its top bit inverted, read as six signed bits, so its top digit is signed.
  logic [5:0]        qp_centred [4];
  logic signed [9:0] plane_digit [3];
  logic signed [9:0] offset_digit [4][3];

  always_comb begin
    for (int l = 0; l < 4; l++)
      qp_centred[l] = {~offset_qp[l][5], offset_qp[l][4:0]};
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++)
      plane_digit[j] <= $signed({1'b0, plane_qp[2*j +: 2]}) * gain;
    for (int l = 0; l < 4; l++) begin
      offset_digit[l][0] <= $signed({1'b0, qp_centred[l][1:0]}) * slope[l];
      offset_digit[l][1] <= $signed({1'b0, qp_centred[l][3:2]}) * slope[l];
      offset_digit[l][2] <= $signed(qp_centred[l][5:4]) * slope[l];
    end
  end

  // CARRY-SAVE ROWS
  // The plane takes o[s] as a fourth row, four times over, since
  // ((q g) >>> 2) + o equals (q g + 4 o) >>> 2. Carries out of the top bit are
  // dropped, because the true totals fit.
  typedef logic [14:0] row_t;

  function automatic row_t sum3(row_t a, row_t b, row_t c);
    return a ^ b ^ c;
  endfunction

  function automatic row_t carry3(row_t a, row_t b, row_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  row_t plane_row [4];
  row_t plane_level_sum;
  row_t plane_level_carry;
  row_t offset_row [4][3];

  always_comb begin
    plane_row[0] = row_t'(plane_digit[0]);
    plane_row[1] = row_t'(plane_digit[1]) << 2;
    plane_row[2] = row_t'(plane_digit[2]) << 4;
    plane_row[3] = row_t'(bias) << 2;
    plane_level_sum = sum3(plane_row[0], plane_row[1], plane_row[2]);
    plane_level_carry = carry3(plane_row[0], plane_row[1], plane_row[2]);
    for (int l = 0; l < 4; l++) begin
      offset_row[l][0] = row_t'(offset_digit[l][0]);
      offset_row[l][1] = row_t'(offset_digit[l][1]) << 2;
      offset_row[l][2] = row_t'(offset_digit[l][2]) << 4;
    end
  end

  row_t plane_sum_row;
  row_t plane_carry_row;
  row_t offset_sum_row [4];
  row_t offset_carry_row [4];

  always_ff @(posedge clk) begin
    plane_sum_row <= sum3(plane_level_sum, plane_level_carry, plane_row[3]);
    plane_carry_row <= carry3(plane_level_sum, plane_level_carry, plane_row[3]);
    for (int l = 0; l < 4; l++) begin
      offset_sum_row[l] <= sum3(offset_row[l][0], offset_row[l][1], offset_row[l][2]);
      offset_carry_row[l] <= carry3(offset_row[l][0], offset_row[l][1], offset_row[l][2]);
    end
  end

  // SUMS
  logic signed [14:0] plane_total;       // q g + 4 o
  logic signed [13:0] offset_product [4];

  always_ff @(posedge clk) begin
    plane_total <= plane_sum_row + plane_carry_row;
    for (int l = 0; l < 4; l++)
      offset_product[l] <= 14'(offset_sum_row[l] + offset_carry_row[l]);
  end

  // PLANE AND OFFSETS
  logic signed [12:0] plane_shifted;

  assign plane_shifted = 13'(plane_total >>> 2);

  always_ff @(posedge clk) begin
    if (plane_shifted > 13'sd127)
      beat[7:0] <= 8'd127;
    else if (plane_shifted < -13'sd128)
      beat[7:0] <= 8'h80;
    else
      beat[7:0] <= plane_shifted[7:0];
    beat[15:8] <= '0;
    for (int l = 0; l < 4; l++)
      beat[16*(l+1) +: 16] <= 16'(offset_product[l]);
  end

endmodule
