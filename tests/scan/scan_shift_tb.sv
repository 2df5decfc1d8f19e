// Shift testbench that drives every scan input with its own pattern and logs every scan output.
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef LEVEL_TOP
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 8;
`endif

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  int                cycles;
  int                log_file;
  string             log_name;
  logic [31:0]       lfsr [CHAINS];

  // DESIGN
`ifdef LEVEL_TOP
  nlf_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .ring_clk      (clk),
    .ring_rst_n    (1'b1),
    .west_valid    (1'b0),
    .west_data     ('0),
    .east_valid    (),
    .east_data     (),
    .ring_in_valid (1'b0),
    .ring_in_data  ('0),
    .ring_out_valid(),
    .ring_out_data (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  nlf_engine dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .wt_valid         (1'b0),
    .wt_token         ('0),
    .wt_data          ('0),
    .qw_valid         (1'b0),
    .qw_buffer        (1'b0),
    .qw_addr          ('0),
    .qw_data          ('0),
    .qw_rows          ('0),
    .dist_valid       (),
    .dist_sum         (),
    .dec_valid        (1'b0),
    .dec_buffer       (1'b0),
    .dec_candidate    ('0),
    .fo_req_valid     (1'b0),
    .fo_req_in_buffer (1'b0),
    .fo_req_res_buffer(1'b0),
    .fo_req_beat      ('0),
    .fo_valid         (),
    .fo_data          ()
  );
`endif

  // SHIFT
  // Inputs change on the falling edge and outputs are read just before the
  // rising edge, so the log pairs each input bit with the output of that cycle.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift_tb: no +cycles given");
      $finish;
    end
    if (!$value$plusargs("log=%s", log_name))
      log_name = "scan_shift.log";
    log_file = $fopen(log_name, "w");
    foreach (lfsr[chain])
      lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));

    for (int cycle = 0; cycle < cycles; cycle++) begin
      foreach (lfsr[chain]) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
      end
      #4.5;
      $fwrite(log_file, "%b %b\n", scan_in, scan_out);
      #0.5 clk = 1'b1;
      #5.0 clk = 1'b0;
    end
    $fclose(log_file);
    $finish;
  end

endmodule
