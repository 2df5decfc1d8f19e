// Output merger that reads decided blocks from the engines and sends them east.
module nlf_out_merge
  import nlf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   east_rst_n,     // synchronized core reset ahead of the pipeline

  input  logic                   out_valid,
  input  block_tag_t             out_tag,
  input  logic                   out_res_buffer,
  input  logic [3:0]             out_candidate,

  output logic                   fo_req_valid [4],
  output logic                   fo_req_in_buffer [4],
  output logic                   fo_req_res_buffer [4],
  output logic [7:0]             fo_req_beat [4],
  input  logic                   fo_valid [4],
  input  logic [4*SAMPLE_BITS-1:0] fo_data [4],

  output logic                   east_valid,
  output logic [EAST_BITS-1:0]   east_data,

  output logic                   done_valid,
  output block_tag_t             done_tag,
  output logic                   done_res_buffer
);

  // The request register, the engine's latency and the answer register.
  localparam int TRACK_STAGES = FO_LATENCY + 2;

  localparam int BEAT_BITS = $clog2(BLOCK_BEATS);

  // DECIDED BLOCKS
  // A slot is written two decisions after its last use, and the residual
  // buffers guarantee that this comes after that block's last east beat.
  block_tag_t  tag_entry [2];
  logic        buffer_entry [2];
  logic [3:0]  candidate_entry [2];
  logic [1:0]  pending;        // decided, requests not yet all issued
  logic        write_slot;
  logic        issue_slot;
  logic        retire_slot;

  always_ff @(posedge clk) begin
    if (out_valid) begin
      tag_entry[write_slot] <= out_tag;
      buffer_entry[write_slot] <= out_res_buffer;
      candidate_entry[write_slot] <= out_candidate;
    end
  end

  // REQUESTS
  logic [BEAT_BITS-1:0] beat;
  logic                 issuing;
  logic                 last_beat;
  logic [1:0]           engine;
  logic [7:0]           quadrant_beat;

  assign issuing = pending[issue_slot];
  assign last_beat = (beat == BEAT_BITS'(BLOCK_BEATS - 1));

  // Raster beat i is block row i[9:4] and column group i[3:0].
  assign engine = {beat[9], beat[3]};
  assign quadrant_beat = {beat[8:4], beat[2:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      write_slot <= 1'b0;
      issue_slot <= 1'b0;
      beat <= '0;
    end else begin
      if (issuing) begin
        beat <= beat + BEAT_BITS'(1);
      end
      if (issuing && last_beat) begin
        pending[issue_slot] <= 1'b0;
        issue_slot <= ~issue_slot;
      end
      if (out_valid) begin
        pending[write_slot] <= 1'b1;
        write_slot <= ~write_slot;
      end
    end
  end

  // ENGINE REQUEST REGISTERS
  // One copy per engine, each driving only its engine.
  logic select [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      select[q] = issuing & (engine == 2'(q));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++) begin
        fo_req_valid[q] <= 1'b0;
      end
    end else begin
      for (int q = 0; q < 4; q++) begin
        fo_req_valid[q] <= select[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (select[q]) begin
        fo_req_in_buffer[q] <= tag_entry[issue_slot].in_buffer;
        fo_req_res_buffer[q] <= buffer_entry[issue_slot];
        fo_req_beat[q] <= quadrant_beat;
      end
    end
  end

  // BEAT TRACKING
  // Each request's place in the block follows it down a delay line and meets
  // the answer in the answer register.
  logic [TRACK_STAGES-1:0] track_valid;
  logic [TRACK_STAGES-1:0] track_first;
  logic [TRACK_STAGES-1:0] track_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_valid <= '0;
    end else begin
      track_valid <= {track_valid[TRACK_STAGES-2:0], issuing};
    end
  end

  always_ff @(posedge clk) begin
    track_first <= {track_first[TRACK_STAGES-2:0], beat == '0};
    track_last <= {track_last[TRACK_STAGES-2:0], last_beat};
  end

  // ANSWER REGISTERS
  logic                   fo_valid_q [4];
  logic [4*SAMPLE_BITS-1:0] fo_data_q [4];
  logic [4*SAMPLE_BITS-1:0] samples;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++) begin
        fo_valid_q[q] <= 1'b0;
      end
    end else begin
      for (int q = 0; q < 4; q++) begin
        fo_valid_q[q] <= fo_valid[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      fo_data_q[q] <= fo_data[q];
    end
  end

  always_comb begin
    samples = '0;
    for (int q = 0; q < 4; q++) begin
      samples = samples | (fo_data_q[q] & {4*SAMPLE_BITS{fo_valid_q[q]}});
    end
  end

  // EAST PORT REGISTERS
  logic                   send;
  logic                   send_first;
  logic                   send_last;
  logic [EAST_BITS-1:0]   beat_data;

  assign send = track_valid[TRACK_STAGES-1];
  assign send_first = track_first[TRACK_STAGES-1];
  assign send_last = track_last[TRACK_STAGES-1];

  always_comb begin
    beat_data = '0;
    beat_data[4*SAMPLE_BITS-1:0] = samples;
    beat_data[EAST_CANDIDATE_LSB +: 4] = candidate_entry[retire_slot];
    beat_data[EAST_SOB] = send_first;
    beat_data[EAST_EOB] = send_last;
    beat_data[EAST_FORCED] = ~tag_entry[retire_slot].params_valid;
  end

  // The port register also takes the early reset, to stop the east stream on
  // the first edge of a core reset while the rest of the merger still runs.
  always_ff @(posedge clk) begin
    if (!rst_n || !east_rst_n) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    east_data <= send ? beat_data : '0;
  end

  // BLOCK DONE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      retire_slot <= 1'b0;
    end else begin
      done_valid <= send & send_last;
      if (send && send_last) begin
        retire_slot <= ~retire_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send && send_last) begin
      done_tag <= tag_entry[retire_slot];
      done_res_buffer <= buffer_entry[retire_slot];
    end
  end

endmodule
