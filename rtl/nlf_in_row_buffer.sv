// One block row of west samples, held until its words have been written.
module nlf_in_row_buffer (
  input  logic         clk,

  input  logic         port_valid,
  input  logic [79:0]  port_samples,    // west bits 79:0
  input  logic [3:0]   group,           // tick bits 3:0
  input  logic [2:0]   row_band,        // tick bits 9:7, the row in units of 8
  input  logic         beats_done,      // tick bit 10
  input  logic [2:0]   block_rows,

  output logic [639:0] recon_row,       // sample j in bits 10j+9:10j
  output logic [639:0] source_row
);

  logic       beat_valid;
  logic       in_picture;

  // The counter rests at 0 between blocks, when nothing reads the row buffer,
  // so idle beats may land in group 0. This keeps the start decision off the
  // wide write enable.
  assign beat_valid = port_valid & ~beats_done;

  // Recon stops at the last picture row, so every later row and the bottom
  // halo repeat it without further work. Source keeps the beats as they come.
  // The sob beat is written while block_rows still holds the previous block's
  // value, unloaded after power-up. Row band 0 is always in the picture, and
  // the explicit term keeps an unknown block_rows off that first write.
  assign in_picture = (row_band == 3'd0) | (block_rows == 3'd0) | (row_band < block_rows);

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      if (beat_valid && group == 4'(g)) begin
        if (in_picture) begin
          recon_row[40 * g +: 40] <= port_samples[39:0];
        end
        source_row[40 * g +: 40] <= port_samples[79:40];
      end
    end
  end

endmodule
