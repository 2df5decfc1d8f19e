// Parameter registers of the block, loaded from the parameter beats.
module nlf_engine_params
  import nlf_pkg::*;
(
  input  logic                   clk,
  input  logic                   beat_valid,
  input  logic [1:0]             beat,
  input  logic                   part,          // word half at four columns
  input  logic                   res_buffer,
  input  logic [WEIGHT_BITS-1:0] data,
  output logic [511:0]           bias,          // bias[l][c] in 16 (8 l + c), l from 0
  output logic [255:0]           mul,           // m[l][c] in 8 (8 l + c)
  output logic [19:0]            shift,         // sh[l] in 5 l
  output logic [127:0]           head_weight,   // wh[h][c] in 8 (8 h + c)
  output logic [31:0]            head_bias,     // bh[h] in 16 h
  output logic [15:0]            head_mul,      // mh[h] in 8 h
  output logic [9:0]             head_shift,    // shh[h] in 5 h
  output logic [127:0]           scales,        // per residual buffer, scale[h][j] in 8 (4 h + j)
  output logic [7:0]             plane,
  output logic [63:0]            offset         // offset[l] in 16 l, l from 0
);

  localparam int PARTS = 512 / WEIGHT_BITS;

  // A half-width beat is seen at both halves of the word; each field takes the
  // beat that carries its half.
  logic [511:0] word;

  assign word = {PARTS{data}};

  function automatic logic here(input int lsb, input logic part_now);
    here = (lsb / WEIGHT_BITS) == int'(part_now);
  endfunction

  // WORD 36
  always_ff @(posedge clk) begin
    if (beat_valid && beat == BEAT_BIAS) begin
      for (int i = 0; i < 32; i++) begin
        if (here(16*i, part))
          bias[16*i +: 16] <= word[16*i +: 16];
      end
    end
  end

  // WORD 37
  always_ff @(posedge clk) begin
    if (beat_valid && beat == BEAT_REQUANT) begin
      for (int i = 0; i < 32; i++) begin
        if (here(8*i, part))
          mul[8*i +: 8] <= word[8*i +: 8];
      end
      for (int l = 0; l < 4; l++) begin
        if (here(256 + 8*l, part))
          shift[5*l +: 5] <= word[256 + 8*l +: 5];
      end
      for (int i = 0; i < 16; i++) begin
        if (here(288 + 8*i, part))
          head_weight[8*i +: 8] <= word[288 + 8*i +: 8];
      end
      for (int h = 0; h < 2; h++) begin
        if (here(416 + 16*h, part))
          head_bias[16*h +: 16] <= word[416 + 16*h +: 16];
        if (here(448 + 8*h, part))
          head_mul[8*h +: 8] <= word[448 + 8*h +: 8];
        if (here(464 + 8*h, part))
          head_shift[5*h +: 5] <= word[464 + 8*h +: 5];
      end
    end
  end

  // WORD 38, scales kept per residual buffer
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (beat_valid && beat == BEAT_SCALES && !part && res_buffer == 1'(b))
        scales[64*b +: 64] <= word[63:0];
    end
  end

  // QP BEAT
  always_ff @(posedge clk) begin
    if (beat_valid && beat == BEAT_QP && !part) begin
      plane <= word[7:0];
      offset <= word[QP_OFFSET_BITS +: 4*QP_OFFSET_BITS];
    end
  end

endmodule
