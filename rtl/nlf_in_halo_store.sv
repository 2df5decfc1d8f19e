// Left-halo store: the previous block's last four columns for rows -4 to 63.
module nlf_in_halo_store (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         block_active,
  input  logic [10:0]  tick,
  input  logic         top_on,
  input  logic [1:0]   top_line,
  input  logic [4:0]   top_step,
  input  logic [2:0]   block_rows,
  input  logic [39:0]  recon_edge,      // columns 60 to 63 of the row buffer
  input  logic [39:0]  top_edge,        // columns 60 to 63 of the top halo register

  output logic [39:0]  left_halo,       // for the row in the row buffer
  output logic [39:0]  top_left_halo    // for the row in the top halo register
);

  // Entry y + 4 holds row y.
  logic        write;
  logic [6:0]  write_addr;
  logic [39:0] write_data;
  logic        read;
  logic [6:0]  read_addr;
  logic [63:0] read_data;

  logic [6:0]  row;
  logic [3:0]  phase;
  logic        row_read;
  logic        row_write;
  logic        top_read;
  logic        top_write;
  logic        in_picture;

  logic        fetch_row [2];
  logic        fetch_top [2];

  assign row = tick[10:4];
  assign phase = tick[3:0];
  assign in_picture = (block_rows == 3'd0) | (row[5:3] < block_rows);

  // SCHEDULE
  // Row y is read from phase 3 of its own row and written from phase 0 of the
  // next, once its last group is in. The top lines decode at phases 1 and 5
  // modulo 16, so the two streams never meet on one port.
  assign row_read = block_active & ~row[6] & (phase == 4'd3);
  assign row_write = block_active & (row >= 7'd1) & (row <= 7'd64) & (phase == 4'd0);
  assign top_read = top_on & (top_step == 5'd1);
  assign top_write = top_on & (top_step == 5'd21);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read <= 1'b0;
      write <= 1'b0;
    end else begin
      read <= row_read | top_read;
      write <= row_write | top_write;
    end
  end

  always_ff @(posedge clk) begin
    if (row_read) begin
      read_addr <= row + 7'd4;
    end else if (top_read) begin
      read_addr <= {5'd0, top_line};
    end
  end

  always_ff @(posedge clk) begin
    if (row_write) begin
      write_addr <= row + 7'd3;
      write_data <= recon_edge;
    end else if (top_write) begin
      write_addr <= {5'd0, top_line};
      write_data <= top_edge;
    end
  end

  nlf_rf_128x64 u_rf (
    .clk   (clk),
    .write (write),
    .waddr (write_addr),
    .wdata ({24'd0, write_data}),
    .read  (read),
    .raddr (read_addr),
    .rdata (read_data)
  );

  // CAPTURE
  // Rows below the picture keep the last picture row's halo.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_row[0] <= 1'b0;
      fetch_row[1] <= 1'b0;
      fetch_top[0] <= 1'b0;
      fetch_top[1] <= 1'b0;
    end else begin
      fetch_row[0] <= row_read & in_picture;
      fetch_row[1] <= fetch_row[0];
      fetch_top[0] <= top_read;
      fetch_top[1] <= fetch_top[0];
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_row[1]) begin
      left_halo <= read_data[39:0];
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_top[1]) begin
      top_left_halo <= read_data[39:0];
    end
  end

endmodule
