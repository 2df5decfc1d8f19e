// Sizes, field layouts and shared types of the filter.
package nlf_pkg;

  // SIZING
  // The build is at 8 columns. A bench may define NLF_MAC_COLUMNS as 4, the
  // only other width that the memory plan supports.
`ifdef NLF_MAC_COLUMNS
  localparam int MAC_COLUMNS = `NLF_MAC_COLUMNS;
`else
  localparam int MAC_COLUMNS = 8;
`endif
  localparam int WEIGHT_BITS = 64 * MAC_COLUMNS;
  localparam int BLOCK_PERIOD = 704000 / MAC_COLUMNS;  // cycles between block starts

  // SAMPLES AND BEATS
  localparam int SAMPLE_BITS = 10;
  localparam int WEST_BITS = 96;
  localparam int EAST_BITS = 48;
  localparam int BLOCK_BEATS = 1024;

  // WEST SIDEBAND
  localparam int WEST_QP_LSB = 80;
  localparam int WEST_SLICE_LSB = 86;
  localparam int WEST_SOB = 88;
  localparam int WEST_ROW_FIRST = 89;
  localparam int WEST_ROW_LAST = 90;
  localparam int WEST_CTU_FIRST = 91;
  localparam int WEST_ROWS_LSB = 92;

  // EAST FIELDS
  localparam int EAST_CANDIDATE_LSB = 40;
  localparam int EAST_SOB = 44;
  localparam int EAST_EOB = 45;
  localparam int EAST_FORCED = 46;

  // ENGINE INTERFACE
  localparam int TOKEN_BITS = 26;
  localparam int QW_ADDR_BITS = 9;
  localparam int DIST_BITS = 30;
  localparam int CANDIDATES = 9;

  // SCAN
  localparam int ENGINE_CHAINS = 8;
  localparam int TOP_CLK_CHAINS = 6;
  localparam int TOP_RING_CHAINS = 2;
  localparam int SCAN_CHAINS = 4 * ENGINE_CHAINS + TOP_CLK_CHAINS + TOP_RING_CHAINS;

  // WEIGHT SET
  localparam int WEIGHT_WORDS = 64;
  localparam int USED_WEIGHT_WORDS = 39;
  localparam int WORD_BIAS = 36;
  localparam int WORD_REQUANT = 37;
  localparam int WORD_SCALES = 38;

  // BLOCK TAG
  typedef struct packed {
    logic       params_valid;
    logic       lcopy;          // lambda and rate copy
    logic       pair;           // weight pair
    logic       in_buffer;      // input buffer of every engine
    logic [2:0] rows;           // picture rows in units of 8, 0 meaning 64
    logic [1:0] slice;
    logic [5:0] qp;
  } block_tag_t;

  // SCHEDULE TOKEN
  localparam int MAC_PASSES = 8 / MAC_COLUMNS;         // passes a pixel
  localparam int TOKEN_LEAD = 2;                       // cycles a token runs ahead of its weights
  localparam int FO_LATENCY = 6;                       // fo_req_valid to fo_valid at the pins

  // LAMBDA AND RATE LOOKUP
  localparam int LOOKUP_LATENCY = 2;                   // cycles from lut_qp and lut_copy to lut_lambda and lut_rates

  localparam logic [2:0] OP_IDLE = 3'd0;
  localparam logic [2:0] OP_PARAM = 3'd1;
  localparam logic [2:0] OP_FILL = 3'd2;
  localparam logic [2:0] OP_MAC = 3'd3;
  localparam logic [2:0] OP_DIST = 3'd4;

  // parameter beats, in token field layer
  localparam logic [1:0] BEAT_BIAS = 2'd0;             // weight word 36
  localparam logic [1:0] BEAT_REQUANT = 2'd1;          // weight word 37
  localparam logic [1:0] BEAT_SCALES = 2'd2;           // weight word 38
  localparam logic [1:0] BEAT_QP = 2'd3;               // plane and offsets from QP conditioning

  // QP beat: plane in 7:0, offset[l] sign-extended in 16 l + 15 : 16 l
  localparam int QP_OFFSET_BITS = 16;

  typedef struct packed {
    logic       pass;         // channel half at 4 columns, word half of a parameter beat
    logic [5:0] row;          // output row (mac), input row (fill)
    logic [1:0] slot;         // line buffer slot of the row
    logic [5:0] column;       // output column (mac), input column (fill)
    logic [3:0] tap;          // 3 dy + dx (mac), candidate (dist)
    logic [1:0] layer;        // layer - 1 (mac), beat (param)
    logic       res_buffer;
    logic       in_buffer;
    logic [2:0] op;
  } token_t;

  // pixel in flight through requantization, heads and SSE
  typedef struct packed {
    logic [1:0] layer;
    logic       pass;
    logic [5:0] row;
    logic [1:0] slot;
    logic [5:0] column;
    logic       res_buffer;
    logic       in_buffer;
  } pixel_meta_t;

endpackage
