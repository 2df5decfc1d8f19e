// Squared error of the nine candidates, one candidate a cycle.
module nlf_sse
  import nlf_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            clear,
  input  logic                            start,       // at most once in nine cycles
  input  logic [9:0]                      recon,
  input  logic [9:0]                      source,
  input  logic [7:0]                      res0,
  input  logic [7:0]                      res1,
  input  logic                            counted,     // row lies in the picture
  input  logic [63:0]                     scale,       // scale[h][j] in 8 (4 h + j)
  output logic [CANDIDATES*DIST_BITS-1:0] sums
);

  // PIXEL HOLD
  logic       busy;
  logic [3:0] candidate;
  logic [9:0] hold_recon;
  logic [9:0] hold_source;
  logic [7:0] hold_res [2];
  logic       hold_counted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      candidate <= '0;
    end else if (start) begin
      busy <= 1'b1;
      candidate <= '0;
    end else if (busy) begin
      candidate <= candidate + 1'b1;
      if (candidate == 4'(CANDIDATES - 1))
        busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      hold_recon <= recon;
      hold_source <= source;
      hold_res[0] <= res0;
      hold_res[1] <= res1;
      hold_counted <= counted;
    end
  end

  // SCALED RESIDUAL
  logic [2:0] scale_index;
  logic [7:0] scale_value;
  logic [7:0] res_value;

  assign scale_index = 3'(candidate - 1'b1);
  assign scale_value = scale[8*scale_index +: 8];
  assign res_value = candidate >= 4'd5 ? hold_res[1] : hold_res[0];

  logic        e1_valid;
  logic [3:0]  e1_candidate;
  logic        e1_counted;
  logic [9:0]  e1_recon;
  logic [9:0]  e1_source;
  logic [11:0] e1_scaled;        // product >>> 4

  always_ff @(posedge clk) begin
    if (!rst_n)
      e1_valid <= 1'b0;
    else
      e1_valid <= busy;
  end

  always_ff @(posedge clk) begin
    e1_candidate <= candidate;
    e1_counted <= hold_counted;
    e1_recon <= hold_recon;
    e1_source <= hold_source;
    e1_scaled <= 12'(16'($signed(res_value) * $signed(scale_value)) >> 4);
  end

  // CANDIDATE SAMPLE
  logic [12:0] unclipped;
  logic        e2_valid;
  logic [3:0]  e2_candidate;
  logic        e2_counted;
  logic [9:0]  e2_source;
  logic [9:0]  e2_sample;

  assign unclipped = 13'($signed({1'b0, e1_recon}) + $signed(e1_scaled));

  always_ff @(posedge clk) begin
    if (!rst_n)
      e2_valid <= 1'b0;
    else
      e2_valid <= e1_valid;
  end

  always_ff @(posedge clk) begin
    e2_candidate <= e1_candidate;
    e2_counted <= e1_counted;
    e2_source <= e1_source;
    if (e1_candidate == '0)
      e2_sample <= e1_recon;
    else if (unclipped[12])
      e2_sample <= 10'd0;
    else if (unclipped[11:10] != '0)
      e2_sample <= 10'd1023;
    else
      e2_sample <= unclipped[9:0];
  end

  // DIFFERENCE
  logic        e3_valid;
  logic [3:0]  e3_candidate;
  logic        e3_counted;
  logic [10:0] e3_diff;

  always_ff @(posedge clk) begin
    if (!rst_n)
      e3_valid <= 1'b0;
    else
      e3_valid <= e2_valid;
  end

  always_ff @(posedge clk) begin
    e3_candidate <= e2_candidate;
    e3_counted <= e2_counted;
    e3_diff <= {1'b0, e2_sample} - {1'b0, e2_source};
  end

  // SQUARE
  logic        e4_valid;
  logic [3:0]  e4_candidate;
  logic        e4_counted;
  logic [19:0] e4_square;

  always_ff @(posedge clk) begin
    if (!rst_n)
      e4_valid <= 1'b0;
    else
      e4_valid <= e3_valid;
  end

  always_ff @(posedge clk) begin
    e4_candidate <= e3_candidate;
    e4_counted <= e3_counted;
    e4_square <= 20'($signed(e3_diff) * $signed(e3_diff));
  end

  // SUMS
  always_ff @(posedge clk) begin
    if (clear) begin
      sums <= '0;
    end else if (e4_valid && e4_counted) begin
      for (int k = 0; k < CANDIDATES; k++) begin
        if (e4_candidate == 4'(k))
          sums[DIST_BITS*k +: DIST_BITS] <= sums[DIST_BITS*k +: DIST_BITS] + DIST_BITS'(e4_square);
      end
    end
  end

endmodule
