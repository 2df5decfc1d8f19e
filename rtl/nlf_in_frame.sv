// Block framing, block tags, the distributor's timeline and ready events.
module nlf_in_frame
  import nlf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        port_valid,
  input  logic [WEST_BITS-1:0] port_data,
  input  logic        cur_pair,
  input  logic        cur_lcopy,
  input  logic        params_valid,
  input  logic        off_enable,       // synchronized CONTROL bit

  output logic        block_active,
  output logic [10:0] tick,             // cycles since the sob beat, 0 when idle
  output logic        top_on,           // top halo phase
  output logic [1:0]  top_line,
  output logic [4:0]  top_step,
  output logic        top_emit,         // the upper quadrants write word top_word
  output logic        top_prev,         // the top-right quadrant writes the previous corner
  output logic [2:0]  top_word,

  output logic        first_in_row,
  output logic        last_in_row,
  output logic        first_ctu_row,
  output logic [2:0]  block_rows,
  output logic [2:0]  prev_rows,
  output logic [5:0]  column,
  output logic        buffer,

  output logic        start_valid,
  output block_tag_t  start_tag,
  output logic        ready_valid,
  output block_tag_t  ready_tag,
  output logic        ready_off
);

  // The top halo is read from the line store once the top engines have
  // finished the rows of their own quadrant.
  localparam logic [10:0] TOP_START = 11'd592;
  localparam logic [10:0] READY_TICK = 11'd1100;
  localparam logic [10:0] LAST_TICK = 11'd1102;
  localparam int WEST_OFF = 95;

  logic       synced;
  logic       next_buffer;
  block_tag_t tag_store [2];
  block_tag_t new_tag;
  logic       store_off [2];            // off bit of each tag_store entry
  logic       new_off;

  logic       sob;
  logic       block_start;
  logic       capture;
  logic       block_idle;               // copy of ~block_active for the capture enables
  logic       picture_start;

  // FRAMING
  assign sob = port_data[WEST_SOB];
  assign picture_start = port_data[WEST_ROW_FIRST] & port_data[WEST_CTU_FIRST];
  assign block_start = port_valid & sob & ~block_active & (synced | picture_start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced <= 1'b0;
    end else if (block_start) begin
      synced <= 1'b1;
    end
  end

  // TIMELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_active <= 1'b0;
      block_idle <= 1'b1;
      tick <= '0;
    end else if (block_start) begin
      block_active <= 1'b1;
      block_idle <= 1'b0;
      tick <= 11'd1;
    end else if (block_active) begin
      if (tick == LAST_TICK) begin
        block_active <= 1'b0;
        block_idle <= 1'b1;
        tick <= '0;
      end else begin
        tick <= tick + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_on <= 1'b0;
      top_line <= '0;
      top_step <= '0;
    end else if (block_active && tick == TOP_START - 11'd1) begin
      top_on <= 1'b1;
      top_line <= '0;
      top_step <= '0;
    end else if (top_on) begin
      if (top_line == 2'd3 && top_step == 5'd31) begin
        top_on <= 1'b0;
      end
      {top_line, top_step} <= {top_line, top_step} + 7'd1;
    end
  end

  // Registered here, a cycle after the step they decode, to keep the decode
  // off the four writers' paths.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_emit <= 1'b0;
      top_prev <= 1'b0;
    end else begin
      top_emit <= top_on & (top_step >= 5'd12) & (top_step <= 5'd19);
      top_prev <= top_on & (top_step == 5'd20);
    end
  end

  always_ff @(posedge clk) begin
    top_word <= top_step[2:0] - 3'd4;
  end

  // BLOCK TAG
  always_comb begin
    new_tag = '0;
    new_tag.params_valid = params_valid;
    new_tag.lcopy = cur_lcopy;
    new_tag.pair = cur_pair;
    new_tag.in_buffer = next_buffer;
    new_tag.rows = port_data[WEST_ROWS_LSB +: 3];
    new_tag.slice = port_data[WEST_SLICE_LSB +: 2];
    new_tag.qp = port_data[WEST_QP_LSB +: 6];
  end

  assign new_off = port_data[WEST_OFF] & off_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_buffer <= 1'b0;
    end else if (block_start) begin
      next_buffer <= ~next_buffer;
    end
  end

  // Any sob beat seen while idle loads the block's fields. None of them is
  // read between blocks, so a dropped beat may load them too, and only the
  // counters wait for the full start decision.
  assign capture = sob & block_idle;

  always_ff @(posedge clk) begin
    if (capture) begin
      tag_store[next_buffer] <= new_tag;
      store_off[next_buffer] <= new_off;
      first_in_row <= port_data[WEST_ROW_FIRST];
      last_in_row <= port_data[WEST_ROW_LAST];
      first_ctu_row <= port_data[WEST_CTU_FIRST];
      block_rows <= port_data[WEST_ROWS_LSB +: 3];
      buffer <= next_buffer;
      start_tag <= new_tag;
    end
  end

  // The line store is laid out by block column, counted from the row's first block.
  always_ff @(posedge clk) begin
    if (block_start) begin
      if (port_data[WEST_ROW_FIRST]) begin
        column <= '0;
      end else begin
        column <= column + 6'd1;
      end
    end
  end

  assign prev_rows = tag_store[~buffer].rows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= block_start;
    end
  end

  // READY EVENTS
  // The previous block of the row is complete once this block has written its
  // right halo, and it goes first to keep block order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_valid <= 1'b0;
    end else begin
      ready_valid <= block_active
                     & ((tick == READY_TICK & ~first_in_row)
                        | (tick == READY_TICK + 11'd1 & last_in_row));
    end
  end

  always_ff @(posedge clk) begin
    if (tick == READY_TICK) begin
      ready_tag <= tag_store[~buffer];
      ready_off <= store_off[~buffer];
    end else if (tick == READY_TICK + 11'd1) begin
      ready_tag <= tag_store[buffer];
      ready_off <= store_off[buffer];
    end
  end

endmodule
