// One station copy of the weight bus, placed under its engine's weight pins.
module nlf_weight_station
  import nlf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   valid,
  input  logic [TOKEN_BITS-1:0]  token,
  input  logic [WEIGHT_BITS-1:0] data,
  output logic                   wt_valid,
  output logic [TOKEN_BITS-1:0]  wt_token,
  output logic [WEIGHT_BITS-1:0] wt_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wt_valid <= 1'b0;
      wt_token <= '0;
    end else begin
      wt_valid <= valid;
      wt_token <= token;
    end
  end

  always_ff @(posedge clk) begin
    wt_data <= data;
  end

endmodule
