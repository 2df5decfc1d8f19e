// Writes one engine's haloed quadrant into its input buffer.
module nlf_in_quadrant #(
  parameter int QUADRANT = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         block_active,
  input  logic [10:0]  tick,
  input  logic         top_emit,        // top halo word top_word of line top_line
  input  logic         top_prev,        // the previous block's corner of line top_line
  input  logic [2:0]   top_word,
  input  logic [1:0]   top_line,
  input  logic         first_in_row,
  input  logic         last_in_row,
  input  logic [2:0]   block_rows,
  input  logic [2:0]   prev_rows,
  input  logic         buffer,
  input  logic [639:0] recon_row,
  input  logic [639:0] source_row,
  input  logic [639:0] top_row,
  input  logic [39:0]  left_halo,
  input  logic [39:0]  top_left_halo,

  output logic         qw_valid,
  output logic         qw_buffer,
  output logic [8:0]   qw_addr,
  output logic [63:0]  qw_data,         // bits 63:60 are always 0
  output logic [5:0]   qw_rows
);

  localparam bit LEFT = (QUADRANT % 2) == 0;
  localparam bit UPPER = QUADRANT < 2;

  // Word codes: 0 to 7 recon words of a halo row, 8 to 13 source words, and
  // PREV for the previous block's right halo, taken from columns 0 to 3.
  localparam logic [3:0] PREV = 4'd14;
  localparam logic [3:0] NONE = 4'd15;

  typedef logic [59:0] word_table_t [16];

  logic [6:0]  row;
  logic [3:0]  phase;
  logic [3:0]  slot_word;
  logic        slot_wraps;
  logic [5:0]  word_row;
  logic        row_in_quadrant;
  logic        row_has_source;
  logic        row_hit;
  logic        top_hit;
  logic [3:0]  top_code;

  logic        slot_valid;
  logic [3:0]  slot_code;
  logic [5:0]  slot_row;
  logic        slot_top;

  logic        command_valid;
  logic        command_prev;
  logic [8:0]  command_addr;

  logic [5:0]  halo_row;
  logic [7:0]  source_offset;
  logic [15:0] row_pick;
  logic [15:0] top_pick;
  word_table_t row_words;
  word_table_t top_words;
  logic [59:0] picked_word;
  logic [59:0] data_word;

  // ROW SCHEDULE
  // Each word goes out while all its samples are in the row buffer: after its
  // last group has arrived and before its first group is overwritten by the
  // next row. The right quadrants finish a row in the first phases of the next.
  assign row = tick[10:4];
  assign phase = tick[3:0];

  always_comb begin
    slot_word = NONE;
    slot_wraps = 1'b0;
    if (LEFT) begin
      case (phase)
        4'd1:  slot_word = 4'd1;
        4'd2:  slot_word = 4'd2;
        4'd3:  slot_word = 4'd8;
        4'd4:  slot_word = 4'd3;
        4'd5:  slot_word = 4'd4;
        4'd6:  slot_word = 4'd9;
        4'd7:  slot_word = 4'd5;
        4'd8:  slot_word = 4'd6;
        4'd9:  slot_word = 4'd7;
        4'd10: slot_word = 4'd10;
        4'd11: slot_word = 4'd11;
        4'd12: slot_word = 4'd12;
        4'd13: slot_word = 4'd13;
        4'd14: slot_word = 4'd0;
        default: slot_word = NONE;
      endcase
    end else begin
      case (phase)
        4'd0:  slot_word = 4'd6;
        4'd1:  slot_word = 4'd7;
        4'd2:  slot_word = 4'd10;
        4'd3:  slot_word = 4'd11;
        4'd4:  slot_word = 4'd12;
        4'd5:  slot_word = 4'd13;
        4'd6:  slot_word = PREV;
        4'd7:  slot_word = 4'd0;
        4'd9:  slot_word = 4'd1;
        4'd10: slot_word = 4'd2;
        4'd11: slot_word = 4'd8;
        4'd12: slot_word = 4'd3;
        4'd13: slot_word = 4'd4;
        4'd14: slot_word = 4'd9;
        4'd15: slot_word = 4'd5;
        default: slot_word = NONE;
      endcase
      slot_wraps = phase <= 4'd5;
    end
  end

  assign word_row = slot_wraps ? row[5:0] - 6'd1 : row[5:0];

  // Ranges are compared on the counter's row, one higher for wrapped slots,
  // to keep the decrement off the hit path.
  function automatic logic row_between(input logic [6:0] first, input logic [6:0] last);
    return slot_wraps ? (row >= first + 7'd1 && row <= last + 7'd1) : (row >= first && row <= last);
  endfunction

  if (UPPER) begin : g_upper_rows
    assign row_in_quadrant = row_between(7'd0, 7'd35);
    assign row_has_source = row_between(7'd0, 7'd31);
  end else begin : g_lower_rows
    assign row_in_quadrant = row_between(7'd28, 7'd67);
    assign row_has_source = row_between(7'd32, 7'd63);
  end

  always_comb begin
    row_hit = block_active & row_in_quadrant;
    if (slot_word == NONE) begin
      row_hit = 1'b0;
    end else if (slot_word == PREV) begin
      row_hit = row_hit & ~first_in_row;
    end else if (slot_word[3]) begin
      row_hit = row_hit & row_has_source;
    end else if (!LEFT && slot_word == 4'd7) begin
      row_hit = row_hit & last_in_row;
    end
  end

  // TOP HALO SCHEDULE
  // The four rows above the block go to the upper quadrants from the top halo
  // register, one line every 32 cycles, timed by the framing unit.
  if (UPPER) begin : g_top_hit
    assign top_hit = (top_emit & (LEFT | (top_word != 3'd7) | last_in_row))
                     | (top_prev & ~LEFT & ~first_in_row);
  end else begin : g_no_top_hit
    assign top_hit = 1'b0;
  end

  assign top_code = top_prev ? PREV : {1'b0, top_word};

  // DECODE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= row_hit | top_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (top_hit) begin
      slot_code <= top_code;
      slot_row <= {4'd0, top_line} - 6'd4;
      slot_top <= 1'b1;
    end else begin
      slot_code <= slot_word;
      slot_row <= word_row;
      slot_top <= 1'b0;
    end
  end

  // ADDRESS
  // Recon word w of halo row r is at 8 r + w, source word w of core row r at
  // 320 + 6 r + w.
  if (UPPER) begin : g_upper_address
    assign halo_row = slot_row + 6'd4;
  end else begin : g_lower_address
    assign halo_row = slot_row - 6'd28;
  end

  assign source_offset = {1'b0, slot_row[4:0], 2'b00} + {2'b00, slot_row[4:0], 1'b0}
                         + {4'd0, slot_code - 4'd8};

  // COMMAND STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_pick <= (slot_valid && !slot_top) ? 16'd1 << slot_code : 16'd0;
    top_pick <= (slot_valid && slot_top) ? 16'd1 << slot_code : 16'd0;
    command_prev <= slot_code == PREV;
    if (slot_code == PREV) begin
      command_addr <= {halo_row, 3'd7};
    end else if (slot_code[3]) begin
      command_addr <= 9'd320 + {1'b0, source_offset};
    end else begin
      command_addr <= {halo_row, slot_code[2:0]};
    end
  end

  // WORD DATA
  // The words are kept in a table indexed by word code and picked by a one-hot
  // register, so the data stage is an AND-OR of depth four.
  function automatic word_table_t quadrant_words(
    input logic [639:0] recon,
    input logic [639:0] source,
    input logic [39:0]  halo,
    input logic         first
  );
    word_table_t words;
    for (int w = 0; w < 16; w++) begin
      words[w] = '0;
    end
    if (LEFT) begin
      words[0][39:0] = first ? {4{recon[9:0]}} : halo;
      for (int w = 1; w <= 5; w++) begin
        words[w] = recon[60 * (w - 1) +: 60];
        words[w + 7] = source[60 * (w - 1) +: 60];
      end
      words[6][19:0] = recon[319:300];
      words[7][39:0] = recon[359:320];
      words[13][19:0] = source[319:300];
    end else begin
      words[0][39:0] = recon[319:280];
      for (int w = 1; w <= 5; w++) begin
        words[w] = recon[320 + 60 * (w - 1) +: 60];
        words[w + 7] = source[320 + 60 * (w - 1) +: 60];
      end
      words[6][19:0] = recon[639:620];
      words[7][39:0] = {4{recon[639:630]}};
      words[13][19:0] = source[639:620];
      words[PREV][39:0] = recon[39:0];
    end
    return words;
  endfunction

  assign row_words = quadrant_words(recon_row, source_row, left_halo, first_in_row);

  if (UPPER) begin : g_top_words
    assign top_words = quadrant_words(top_row, '0, top_left_halo, first_in_row);
  end else begin : g_no_top_words
    always_comb begin
      for (int w = 0; w < 16; w++) begin
        top_words[w] = '0;
      end
    end
  end

  always_comb begin
    picked_word = '0;
    for (int w = 0; w < 16; w++) begin
      picked_word = picked_word | (row_words[w] & {60{row_pick[w]}}) | (top_words[w] & {60{top_pick[w]}});
    end
  end

  // QUADRANT ROWS
  // Rows of this quadrant inside the picture, from the block's rows in units
  // of 8 (0 meaning 64).
  function automatic logic [5:0] quadrant_rows(input logic [2:0] rows);
    logic [6:0] picture_rows;
    picture_rows = (rows == 3'd0) ? 7'd64 : {1'b0, rows, 3'b000};
    if (UPPER) begin
      return (picture_rows >= 7'd32) ? 6'd32 : picture_rows[5:0];
    end else begin
      return (picture_rows >= 7'd64) ? 6'd32
           : (picture_rows > 7'd32) ? 6'(picture_rows - 7'd32) : 6'd0;
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qw_valid <= 1'b0;
    end else begin
      qw_valid <= command_valid;
    end
  end

  // Only the data word is left without reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qw_buffer <= 1'b0;
      qw_rows <= '0;
      qw_addr <= '0;
    end else if (command_valid) begin
      qw_buffer <= command_prev ? ~buffer : buffer;
      qw_rows <= quadrant_rows(command_prev ? prev_rows : block_rows);
      qw_addr <= command_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      data_word <= picked_word;
    end
  end

  assign qw_data = {4'd0, data_word};

endmodule
