// Line store: the last four rows of the CTU row above, and the top halo register.
module nlf_in_line_store (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         block_active,
  input  logic [10:0]  tick,
  input  logic         top_on,
  input  logic [1:0]   top_line,
  input  logic [4:0]  top_step,
  input  logic         first_ctu_row,
  input  logic [5:0]   column,
  input  logic [639:0] recon_row,

  output logic [639:0] top_row          // block row top_line - 4, sample j in bits 10j+9:10j
);

  logic        mem_enable;
  logic        mem_write;
  logic [10:0] mem_addr;
  logic [79:0] write_data;
  logic [38:0] mem_wdata [3];
  logic [38:0] mem_rdata [3];

  logic [6:0]  row;
  logic [3:0]  phase;
  logic        this_row_stored;
  logic        last_row_stored;
  logic [1:0]  line;
  logic [2:0]  pair;
  logic        store_line;
  logic        write_hit;
  logic        read_hit;
  logic [1:0]  read_line;
  logic        access_valid;
  logic        access_write;
  logic [10:0] access_addr;

  logic        read_valid [3];
  logic [2:0]  read_pair [3];

  // WRITE SCHEDULE
  // Two groups (eight samples) go out every second cycle, once the
  // second group is in the row buffer. Rows 60 to 63 fill lines 0 to 3. In
  // the first CTU row, row 0 goes to line 0 and stands in for all four lines.
  assign row = tick[10:4];
  assign phase = tick[3:0];
  assign pair = phase[3:1] - 3'd1;
  assign this_row_stored = (row >= 7'd60 && row <= 7'd63) || (row == 7'd0 && first_ctu_row);
  assign last_row_stored = (row >= 7'd61 && row <= 7'd64) || (row == 7'd1 && first_ctu_row);
  assign store_line = (phase == 4'd0) ? last_row_stored : this_row_stored;
  assign line = (phase == 4'd0) ? row[1:0] - 2'd1 : row[1:0];
  assign write_hit = block_active & ~phase[0] & store_line;

  // READ SCHEDULE
  assign read_hit = top_on & (top_step < 5'd8);
  assign read_line = first_ctu_row ? 2'd0 : top_line;

  // ACCESS STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
    end else begin
      access_valid <= write_hit | read_hit;
      access_write <= write_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (write_hit) begin
      access_addr <= {column, line, pair};
    end else begin
      access_addr <= {column, read_line, top_step[2:0]};
    end
  end

  // PIN STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
    end else begin
      mem_enable <= access_valid;
      mem_write <= access_write;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      mem_addr <= access_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (access_write) begin
      write_data <= recon_row[80 * access_addr[2:0] +: 80];
    end
  end

  // MACROS
  // Eight samples a row address: three in each of the first two macros and
  // two in the third.
  assign mem_wdata[0] = {9'd0, write_data[29:0]};
  assign mem_wdata[1] = {9'd0, write_data[59:30]};
  assign mem_wdata[2] = {19'd0, write_data[79:60]};

  for (genvar m = 0; m < 3; m++) begin : g_macro
    nlf_sram_2048x39 u_sram (
      .clk    (clk),
      .enable (mem_enable),
      .write  (mem_write),
      .addr   (mem_addr),
      .wdata  (mem_wdata[m]),
      .rdata  (mem_rdata[m])
    );
  end

  // TOP HALO REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid[0] <= 1'b0;
      read_valid[1] <= 1'b0;
      read_valid[2] <= 1'b0;
    end else begin
      read_valid[0] <= read_hit;
      read_valid[1] <= read_valid[0];
      read_valid[2] <= read_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    read_pair[0] <= top_step[2:0];
    read_pair[1] <= read_pair[0];
    read_pair[2] <= read_pair[1];
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (read_valid[2] && read_pair[2] == 3'(p)) begin
        top_row[80 * p +: 80] <= {mem_rdata[2][19:0], mem_rdata[1][29:0], mem_rdata[0][29:0]};
      end
    end
  end

endmodule
