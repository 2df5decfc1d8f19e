// Weight sequencer: the block schedule, sent to the engines with the weights.
module nlf_weight_seq
  import nlf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   ready_valid,
  input  block_tag_t             ready_tag,
  input  logic                   ready_off,
  input  logic                   wmem_write,
  input  logic                   wmem_pair,
  input  logic [5:0]             wmem_addr,
  input  logic [511:0]           wmem_data,
  input  logic                   wmem_write_next,
  input  logic                   wmem_pair_next,     // with wmem_write_next
  input  logic                   done_valid,
  input  block_tag_t             done_tag,
  input  logic                   done_res_buffer,
  output logic                   wt_valid [4],
  output logic [TOKEN_BITS-1:0]  wt_token [4],
  output logic [WEIGHT_BITS-1:0] wt_data [4],
  output logic                   compute_valid,
  output block_tag_t             compute_tag,
  output logic                   compute_off,
  output logic                   compute_res_buffer
);

  localparam int PARTS = MAC_PASSES;          // weight word halves a beat
  // The QP beat is sent so that it settles in QP conditioning in the cycle the
  // station takes it. Word 38 is read on beat 2 PARTS.
  localparam int QP_LATENCY = 5;              // QP conditioning registers, word 38 to the beat
  localparam int QP_BEAT = 2 * PARTS + QP_LATENCY;
  localparam int BUBBLE = 24;                 // last line buffer write of a segment
  localparam int DRAIN = 80;                  // last SSE sum after the last token
  localparam int LAST_STEP = 43;
  localparam logic [2:0] NO_BUFFER = 3'd7;

  // Only the residual buffer of a done block and the tag fields of the network are needed here.
  logic unused_tag_fields;

  // READY QUEUE
  logic [1:0] queue_count;
  block_tag_t queue_tag [2];
  logic       queue_off [2];
  logic       start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_tag[0] <= '0;
      queue_tag[1] <= '0;
      queue_off[0] <= 1'b0;
      queue_off[1] <= 1'b0;
    end else begin
      case ({ready_valid, start})
        2'b10: begin
          if (queue_count != 2'd2) begin
            queue_tag[queue_count[0]] <= ready_tag;
            queue_off[queue_count[0]] <= ready_off;
            queue_count <= queue_count + 1'b1;
          end
        end
        2'b01: begin
          queue_tag[0] <= queue_tag[1];
          queue_off[0] <= queue_off[1];
          queue_count <= queue_count - 1'b1;
        end
        2'b11: begin
          if (queue_count == 2'd1) begin
            queue_tag[0] <= ready_tag;
            queue_off[0] <= ready_off;
          end else begin
            queue_tag[0] <= queue_tag[1];
            queue_off[0] <= queue_off[1];
            queue_tag[1] <= ready_tag;
            queue_off[1] <= ready_off;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // RESIDUAL BUFFERS
  logic [1:0] res_busy;
  logic       next_res;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_busy <= '0;
      next_res <= 1'b0;
    end else begin
      if (done_valid)
        res_busy[done_res_buffer] <= 1'b0;
      if (start) begin
        res_busy[next_res] <= 1'b1;
        next_res <= !next_res;
      end
    end
  end

  // SCHEDULE STATE
  typedef enum logic [2:0] {
    IDLE,
    PARAM,
    SEGMENT,
    WAIT,
    EMIT,
    DRAIN_WAIT,
    DIST
  } state_t;

  state_t     state;
  block_tag_t block_tag;
  logic       block_res;
  logic [3:0] param_count;
  logic [5:0] step;
  logic [1:0] slot;
  logic [2:0] segment;          // layers 4, 3, 2, 1, then the layer 1 fill
  logic [5:0] column;
  logic       pass;
  logic [3:0] tap;
  logic [6:0] wait_count;
  logic [2:0] last_write;       // line buffer the previous segment wrote

  assign unused_tag_fields = ^{done_tag, block_tag.params_valid, block_tag.lcopy, block_tag.rows};
  assign start = state == IDLE && queue_count != '0 && !res_busy[next_res];

  // SEGMENT OF THE STEP
  // Layer l computes row step - 3 l, and the fill loads input row step. Layer 4
  // comes first, so each layer reads its rows before the layer below overwrites
  // the oldest of them.
  logic       is_fill;
  logic [1:0] layer;
  logic [5:0] row;
  logic       segment_valid;
  logic [2:0] reads;
  logic [2:0] writes;
  logic       last_column;
  logic       last_tap;
  logic       last_pass;

  // Segment k < 4 runs layer 4 - k over steps 12 - 3 k to 43 - k, on rows
  // 32 + 2 k wide. The checks of all four layers compare against constants, so
  // that only a select by the segment remains on the path to the state
  // register.
  logic [3:0] layer_runs;       // layer segments that run in this step
  logic [3:0] layer_last;       // layer segments whose last column this is

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      layer_runs[k] = step >= 6'(12 - 3 * k) && step < 6'(44 - k);
      layer_last[k] = column == 6'(31 + 2 * k);
    end
  end

  always_comb begin
    is_fill = segment == 3'd4;
    layer = 2'(3'd3 - segment);
    if (is_fill) begin
      row = step;
      reads = NO_BUFFER;
      writes = 3'd0;
    end else begin
      row = step - 6'(3 * (int'(layer) + 1));
      reads = {1'b0, layer};
      writes = layer == 2'd3 ? NO_BUFFER : 3'(layer + 1'b1);
    end
    segment_valid = is_fill ? step < 6'd40 : layer_runs[segment[1:0]];
    last_column = is_fill ? column == 6'd39 : layer_last[segment[1:0]];
    last_tap = is_fill || tap == 4'd8;
    last_pass = is_fill || pass == 1'(PARTS - 1);
  end

  // SCHEDULE
  logic next_segment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      block_tag <= '0;
      block_res <= 1'b0;
      param_count <= '0;
      step <= '0;
      slot <= '0;
      segment <= '0;
      column <= '0;
      pass <= 1'b0;
      tap <= '0;
      wait_count <= '0;
      last_write <= NO_BUFFER;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= PARAM;
            block_tag <= queue_tag[0];
            block_res <= next_res;
            param_count <= '0;
          end
        end

        PARAM: begin
          param_count <= param_count + 1'b1;
          if (param_count == 4'(QP_BEAT)) begin
            state <= SEGMENT;
            step <= '0;
            slot <= '0;
            segment <= '0;
            last_write <= NO_BUFFER;
          end
        end

        SEGMENT: begin
          column <= '0;
          pass <= 1'b0;
          tap <= '0;
          if (!segment_valid) begin
            if (next_segment && step == 6'(LAST_STEP)) begin
              state <= DRAIN_WAIT;
              wait_count <= 7'(DRAIN);
            end
            segment <= next_segment ? '0 : segment + 1'b1;
            if (next_segment) begin
              step <= step + 1'b1;
              slot <= slot == 2'd2 ? 2'd0 : slot + 1'b1;
            end
          end else if (reads != NO_BUFFER && reads == last_write) begin
            state <= WAIT;
            wait_count <= 7'(BUBBLE);
          end else begin
            state <= EMIT;
          end
        end

        WAIT: begin
          wait_count <= wait_count - 1'b1;
          if (wait_count == 7'd1)
            state <= EMIT;
        end

        EMIT: begin
          if (!last_tap) begin
            tap <= tap + 1'b1;
          end else begin
            tap <= '0;
            if (!last_pass) begin
              pass <= 1'b1;
            end else begin
              pass <= 1'b0;
              column <= column + 1'b1;
              if (last_column) begin
                last_write <= writes;
                state <= SEGMENT;
                segment <= next_segment ? '0 : segment + 1'b1;
                if (next_segment) begin
                  step <= step + 1'b1;
                  slot <= slot == 2'd2 ? 2'd0 : slot + 1'b1;
                  if (step == 6'(LAST_STEP)) begin
                    state <= DRAIN_WAIT;
                    wait_count <= 7'(DRAIN);
                  end
                end
              end
            end
          end
        end

        DRAIN_WAIT: begin
          wait_count <= wait_count - 1'b1;
          tap <= '0;
          if (wait_count == 7'd1)
            state <= DIST;
        end

        DIST: begin
          tap <= tap + 1'b1;
          if (tap == 4'(CANDIDATES - 1))
            state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign next_segment = segment == 3'd4;

  // COMPUTE START
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compute_valid <= 1'b0;
      compute_tag <= '0;
      compute_off <= 1'b0;
      compute_res_buffer <= 1'b0;
    end else begin
      compute_valid <= start;
      if (start) begin
        compute_tag <= queue_tag[0];
        compute_off <= queue_off[0];
        compute_res_buffer <= next_res;
      end
    end
  end

  // TOKEN
  token_t     token;
  logic       token_valid;
  logic       read_valid;
  logic [5:0] read_addr;
  logic       read_half;
  logic       qp_beat;

  always_comb begin
    token = '0;
    token.in_buffer = block_tag.in_buffer;
    token.res_buffer = block_res;
    token_valid = 1'b0;
    read_valid = 1'b0;
    read_addr = 6'(9 * int'(layer) + int'(tap));
    read_half = pass;
    qp_beat = 1'b0;
    case (state)
      PARAM: begin
        token.op = OP_PARAM;
        if (param_count < 4'(3 * PARTS)) begin
          token_valid = 1'b1;
          token.layer = 2'(int'(param_count) / PARTS);
          token.pass = 1'(int'(param_count) % PARTS);
          read_valid = 1'b1;
          read_addr = 6'(WORD_BIAS + int'(param_count) / PARTS);
          read_half = token.pass;
        end else if (param_count == 4'(QP_BEAT)) begin
          token_valid = 1'b1;
          token.layer = BEAT_QP;
          qp_beat = 1'b1;
        end
      end
      EMIT: begin
        token_valid = 1'b1;
        token.op = is_fill ? OP_FILL : OP_MAC;
        token.layer = is_fill ? 2'd0 : layer;
        token.tap = is_fill ? 4'd0 : tap;
        token.column = column;
        token.slot = slot;
        token.row = row;
        token.pass = is_fill ? 1'b0 : pass;
        read_valid = !is_fill;
      end
      DIST: begin
        token_valid = 1'b1;
        token.op = OP_DIST;
        token.tap = tap;
      end
      default: begin
      end
    endcase
  end

  // WEIGHT MEMORY READ
  logic       read_valid_next;
  logic [5:0] read_addr_q;
  logic       read_half_q;
  logic       read_half_q2;
  logic       qp_beat_q;
  logic       qp_beat_q2;
  logic       scales_read_q;
  logic       scales_read_q2;

  assign read_valid_next = rst_n && read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qp_beat_q <= 1'b0;
      qp_beat_q2 <= 1'b0;
      scales_read_q <= 1'b0;
      scales_read_q2 <= 1'b0;
    end else begin
      qp_beat_q <= qp_beat;
      qp_beat_q2 <= qp_beat_q;
      scales_read_q <= read_valid && read_addr == 6'(WORD_SCALES) && !read_half;
      scales_read_q2 <= scales_read_q;
    end
  end

  always_ff @(posedge clk) begin
    read_addr_q <= read_addr;
    read_half_q <= read_half;
    read_half_q2 <= read_half_q;
  end

  // WEIGHT MEMORIES, pair p in macros 2 p (bits 255:0) and 2 p + 1 (bits 511:256)
  logic [255:0] macro_rdata [4];

  for (genvar m = 0; m < 4; m++) begin : gen_weight
    localparam logic PAIR = 1'(m / 2);
    localparam logic HALF = 1'(m % 2);
    logic write_here;
    logic write_next;
    logic read_next;

    // Ring writes go only to the pair that no block in flight reads. A write wins
    // if they ever meet.
    assign write_here = wmem_write && wmem_pair == PAIR;

    // Chip enable one cycle ahead. block_tag changes only in IDLE, where no read
    // is issued, so it already holds the pair of the next read.
    assign write_next = wmem_write_next && wmem_pair_next == PAIR;
    assign read_next = read_valid_next && block_tag.pair == PAIR && (PARTS == 1 || read_half == HALF);

    nlf_sram_64x256 u_sram (
      .clk         (clk),
      .test_enable (scan_en),
      .enable_next (write_next | read_next),
      .write       (write_here),
      .addr        (write_here ? wmem_addr : read_addr_q),
      .wdata       (wmem_data[256*m % 512 +: 256]),
      .rdata       (macro_rdata[m])
    );
  end

  // QP CONDITIONING
  logic [255:0] low_rdata;
  logic [255:0] high_rdata;
  logic [79:0]  qp_beat_data;

  assign low_rdata = macro_rdata[2*block_tag.pair];
  assign high_rdata = macro_rdata[2*block_tag.pair + 1];

  nlf_qp_cond u_qp_cond (
    .clk   (clk),
    .load  (scales_read_q2),
    .qp    (block_tag.qp),
    .slice (block_tag.slice),
    .word  (low_rdata),
    .beat  (qp_beat_data)
  );

  // STATION
  logic [WEIGHT_BITS-1:0] station_data;

  always_comb begin
    if (qp_beat_q2)
      station_data = WEIGHT_BITS'(qp_beat_data);
    else if (PARTS == 1)
      station_data = WEIGHT_BITS'({high_rdata, low_rdata});
    else
      station_data = WEIGHT_BITS'(read_half_q2 ? high_rdata : low_rdata);
  end

  nlf_weight_station u_station0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .valid    (token_valid),
    .token    (token),
    .data     (station_data),
    .wt_valid (wt_valid[0]),
    .wt_token (wt_token[0]),
    .wt_data  (wt_data[0])
  );

  nlf_weight_station u_station1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .valid    (token_valid),
    .token    (token),
    .data     (station_data),
    .wt_valid (wt_valid[1]),
    .wt_token (wt_token[1]),
    .wt_data  (wt_data[1])
  );

  nlf_weight_station u_station2 (
    .clk      (clk),
    .rst_n    (rst_n),
    .valid    (token_valid),
    .token    (token),
    .data     (station_data),
    .wt_valid (wt_valid[2]),
    .wt_token (wt_token[2]),
    .wt_data  (wt_data[2])
  );

  nlf_weight_station u_station3 (
    .clk      (clk),
    .rst_n    (rst_n),
    .valid    (token_valid),
    .token    (token),
    .data     (station_data),
    .wt_valid (wt_valid[3]),
    .wt_token (wt_token[3]),
    .wt_data  (wt_data[3])
  );

endmodule
