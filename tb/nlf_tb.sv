`timescale 1ns/1ps

module nlf_tb;
  import nlf_pkg::*;

  // LIMITS
  localparam longint T = BLOCK_PERIOD;
  localparam int MAX_BLOCKS = 48;           // blocks a case file may hold
  localparam int MAX_RECORDS = 256;         // blocks a program may send
  localparam int EAST_GRACE = 1;            // a registered port may still show one beat after rst_n falls
  localparam int RING_DROP_EDGES = 4;       // ring edges after ring_rst_n rises in which flits may be dropped
  localparam int PRINT_LIMIT = 8;           // mismatch lines printed in a run
  localparam int QUIET_DELAY = 256;         // cycles from the last beat or reset to a quiet core
  localparam realtime CORE_RESET_MIN_NS = 100.0;
  localparam realtime RING_RESET_MIN_NS = 40.0;
  localparam realtime RING_HALF_NS = 5.0;
  localparam realtime RING_PHASE_NS = 3.183;
  localparam int MAX_OFF_CHANGES = 256;     // CONTROL writes and ring resets a run may hold
  localparam int WEST_OFF = 95;             // off bit of the sob beat
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;

  // PORTS
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b1;
  logic                   ring_clk = 1'b0;
  logic                   ring_rst_n = 1'b1;
  logic                   west_valid = 1'b0;
  logic [WEST_BITS-1:0]   west_data = '0;
  logic                   east_valid;
  logic [EAST_BITS-1:0]   east_data;
  logic                   ring_in_valid = 1'b0;
  logic [63:0]            ring_in_data = '0;
  logic                   ring_out_valid;
  logic [63:0]            ring_out_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  nlf_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .west_valid     (west_valid),
    .west_data      (west_data),
    .east_valid     (east_valid),
    .east_data      (east_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ({SCAN_CHAINS{1'b0}}),
    .scan_out       (scan_out)
  );

  // RUN STATE
  string   test_name = "";
  string   case_dir = "";
  real     period_ns = 0.7407;
  realtime clk_high = 0.370;
  realtime clk_low = 0.371;
  realtime reset_phase = 0.222;             // rst_n moves this long after a clk rise
  int      errors = 0;
  int      printed = 0;
  longint  stop_cycle = 0;
  longint  watchdog_cycle = 20000;
  int      command_line = 0;
  bit      finished = 1'b0;
  string   bit95_mode = "";                 // random or x: a 1.0 sender's bit 95 in place of the case's

  // CASE DATA
  logic [WEST_BITS-1:0] west_mem [0:MAX_BLOCKS*BLOCK_BEATS-1];
  logic [EAST_BITS-1:0] east_mem [0:MAX_BLOCKS*BLOCK_BEATS-1];
  int west_blocks = 0;
  int east_blocks = 0;

  // PROGRAM
  typedef enum int {RING_WRITE, RING_READ, RING_QUEUE, RING_WAIT, SEND_BLOCK, IDLE, DRAIN,
                    RESET_CORE, RESET_RING, RESET_BOTH, NOISE} opcode_t;
  typedef enum int {START_PERIOD, START_GAP, START_NOW, START_EDGE} start_t;

  typedef enum int {OFF_CLEAR, OFF_SET, OFF_EITHER} off_mark_t;

  typedef struct {
    opcode_t     op;
    int          line;
    longint      number;                    // block, clk cycles, ring cycles or ns
    int          east;                      // east.hex block, -1 when dropped
    start_t      start;
    longint      gap;
    longint      change_edge;               // clk edge after the last off_enable change
    off_mark_t   off;                       // tag off as the case expects it
    int          other;                     // east.hex block of the other outcome
    bit          early;                     // ring reset returns at its first ring edge
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] mask;
  } command_t;

  command_t program_list [$];

  // BLOCK RECORDS
  int     record_count = 0;
  int     record_block [MAX_RECORDS];
  int     record_east [MAX_RECORDS];
  bit     record_row_last [MAX_RECORDS];
  bit     record_row_first [MAX_RECORDS];
  longint record_first_west [MAX_RECORDS];
  longint record_last_west [MAX_RECORDS];
  longint record_first_east [MAX_RECORDS];
  longint record_last_east [MAX_RECORDS];
  bit     record_done [MAX_RECORDS];
  bit     record_skipped [MAX_RECORDS];
  bit     record_late [MAX_RECORDS];
  int     record_mismatches [MAX_RECORDS];
  int     record_candidate [MAX_RECORDS];
  off_mark_t record_off [MAX_RECORDS];
  int     record_other [MAX_RECORDS];
  logic   record_bit95 [MAX_RECORDS];
  logic [1:0] record_seen [MAX_RECORDS];    // tag off may be clear (bit 0) or set (bit 1)
  int     record_other_mismatches [MAX_RECORDS];
  int     record_expected [MAX_RECORDS];    // east.hex block compared, -1 while either may come

  // OFF_ENABLE CHANGES
  // Each change is kept with the number of rising clk edges up to it, so that
  // the edge of a sob beat tells how far after the change it was taken.
  int     off_changes = 0;
  longint off_change_edges [MAX_OFF_CHANGES];
  bit     off_change_value [MAX_OFF_CHANGES];
  longint off_maybe_edges = -1;             // CONTROL write in the ring drop window, kept if answered
  bit     off_maybe_value = 1'b0;
  longint last_edge_ps = -1;                // time of the last rising clk edge counted
  longint clk_period_ps = 0;                // as the simulator spaces the edges

  // CORE MONITOR STATE
  longint cycle = 0;
  bit     core_reset_seen = 1'b0;
  bit     core_in_reset = 1'b0;
  longint core_reset_edges = 0;
  int     west_record = -1;
  int     west_beat = 0;
  int     pending [$];
  int     pending_count = 0;
  int     east_beat = 0;
  int     since_reset [$];                  // records sent since the last core reset
  int     accepted [$];                     // of those, the ones expected east
  longint last_block_start = -1;
  int     compared_blocks = 0;
  int     skipped_blocks = 0;
  longint last_activity = 0;
  bit     core_quiet = 1'b0;                // no block in flight, so every core enable must be low

  // RING STATE
  localparam int ANSWER_MUST = 0;
  localparam int ANSWER_MAY = 1;
  localparam int ANSWER_NEVER = 2;

  logic [63:0] ring_queue [$];
  longint      ring_pushed = 0;
  longint      ring_driven = 0;
  longint      ring_taken = 0;
  longint      ring_resolved = 0;
  longint      ring_in_seq = 0;
  bit          ring_reset_seen = 1'b0;
  bit          ring_in_reset = 1'b0;
  longint      ring_reset_edges = 0;
  longint      ring_release_edges = 0;
  bit          flit_live = 1'b0;
  bit          noise_ring = 1'b0;           // random flits before the first ring reset
  bit          noise_seen = 1'b0;
  logic [63:0] flit_request = '0;
  longint      flit_seq = 0;
  int          flit_kind = 0;
  logic [63:0] ring_answer [256];
  bit          ring_answered [256];
  int          ring_flits = 0;

  // REPORTING
  function automatic void fail(string message);
    if (finished)
      return;
    errors++;
    if (errors == 1)
      stop_cycle = cycle + BLOCK_BEATS + 64;
    if (printed < 4 * PRINT_LIMIT) begin
      printed++;
      $display("ERROR: %s (cycle %0d, program line %0d)", message, cycle, command_line);
    end
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("case %s: %0d blocks sent, %0d compared, %0d skipped after core resets, %0d ring flits",
             test_name, record_count, compared_blocks, skipped_blocks, ring_flits);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  function automatic string east_fields(logic [EAST_BITS-1:0] beat);
    return $sformatf("%h (samples %0d %0d %0d %0d, candidate %0d, sob %b, eob %b, forced %b)", beat,
                     beat[9:0], beat[19:10], beat[29:20], beat[39:30], beat[EAST_CANDIDATE_LSB +: 4],
                     beat[EAST_SOB], beat[EAST_EOB], beat[EAST_FORCED]);
  endfunction

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("note: no +period_ns given, clk runs at %0.4f ns", period_ns);
    clk_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - clk_high;
    reset_phase = $floor(period_ns * 300.0 + 0.5) / 1000.0;
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  // The ring clock starts at an odd offset so that its edges drift against clk.
  initial begin
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // CORE MONITOR
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (last_edge_ps >= 0) begin
      if (clk_period_ps > 0 && now_ps() - last_edge_ps != clk_period_ps)
        fail($sformatf("clk edges %0d ps apart after %0d ps", now_ps() - last_edge_ps, clk_period_ps));
      clk_period_ps = now_ps() - last_edge_ps;
    end
    last_edge_ps = now_ps();

    if (!rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        core_reset_seen = 1'b1;
        core_reset_edges = 0;
        drop_pending();
      end
      core_reset_edges++;
    end else begin
      core_in_reset = 1'b0;
    end

    if (core_reset_seen) begin
      if (core_in_reset) begin
        if (core_reset_edges > EAST_GRACE && east_valid !== 1'b0)
          fail($sformatf("east_valid is %b during a core reset", east_valid));
      end else begin
        check_east();
        if (east_valid !== 1'b1 && $isunknown(east_data[EAST_BITS-1:EAST_CANDIDATE_LSB]))
          fail($sformatf("east_data bits %0d:%0d have X or Z bits between blocks: %b", EAST_BITS - 1,
                         EAST_CANDIDATE_LSB, east_data[EAST_BITS-1:EAST_CANDIDATE_LSB]));
      end
      if (!core_in_reset && ring_reset_seen && !ring_in_reset && $isunknown(scan_out))
        fail($sformatf("scan_out has X or Z bits after reset: %h", scan_out));
    end

    check_west();
    check_latency();

    if (!rst_n || west_valid || east_valid)
      last_activity = cycle;
    core_quiet = core_reset_seen && pending_count == 0 && cycle - last_activity >= QUIET_DELAY;

    if (cycle > watchdog_cycle) begin
      fail($sformatf("watchdog: the command on program line %0d has not finished", command_line));
      finish_run();
    end
    if (errors > 0 && cycle >= stop_cycle)
      finish_run();
  end

  // Blocks sent but not fully out are no longer expected after a core reset.
  function automatic void drop_pending();
    foreach (pending[i]) begin
      record_skipped[pending[i]] = 1'b1;
      skipped_blocks++;
    end
    pending.delete();
    pending_count = 0;
    east_beat = 0;
    since_reset.delete();
    accepted.delete();
  endfunction

  function automatic void check_east();
    int record;
    int east;
    logic [EAST_BITS-1:0] expected;

    if ($isunknown(east_valid)) begin
      fail($sformatf("east_valid is %b after reset", east_valid));
      return;
    end

    if (!east_valid) begin
      if (east_beat != 0) begin
        record = pending[0];
        fail($sformatf("east block of block %0d (east %0d) stopped after %0d beats",
                       record_block[record], record_east[record], east_beat));
        void'(pending.pop_front());
        pending_count--;
        east_beat = 0;
      end
      return;
    end

    if (pending_count == 0) begin
      fail($sformatf("east beat with no block expected: %s", east_fields(east_data)));
      return;
    end

    record = pending[0];
    if (east_beat == 0) begin
      record_first_east[record] = cycle;
      record_candidate[record] = int'(east_data[EAST_CANDIDATE_LSB +: 4]);
      choose_outcome(record);
    end
    east = record_expected[record] >= 0 ? record_expected[record] : record_east[record];
    expected = east_mem[east * BLOCK_BEATS + east_beat];

    if ($isunknown(east_data)) begin
      fail($sformatf("east_data has X or Z bits on beat %0d of block %0d: %h",
                     east_beat, record_block[record], east_data));
      record_mismatches[record]++;
    end else if (east_data[EAST_SOB] !== (east_beat == 0) || east_data[EAST_EOB] !== (east_beat == BLOCK_BEATS - 1)) begin
      fail($sformatf("east framing: block %0d (east %0d) beat %0d has sob %b, eob %b",
                     record_block[record], east, east_beat, east_data[EAST_SOB], east_data[EAST_EOB]));
      record_mismatches[record]++;
    end else if (record_expected[record] < 0) begin
      // Either outcome may come, so both are counted and judged at the last beat.
      if (east_data !== expected)
        record_mismatches[record]++;
      if (east_data !== east_mem[record_other[record] * BLOCK_BEATS + east_beat])
        record_other_mismatches[record]++;
    end else if (east_data !== expected) begin
      record_mismatches[record]++;
      if (printed < PRINT_LIMIT)
        fail($sformatf("east mismatch: block %0d (east %0d) beat %0d (row %0d, columns %0d to %0d): expected %s, got %s",
                       record_block[record], east, east_beat, east_beat / 16, 4 * (east_beat % 16),
                       4 * (east_beat % 16) + 3, east_fields(expected), east_fields(east_data)));
      else
        errors++;
    end

    east_beat++;
    if (east_beat == BLOCK_BEATS) begin
      record_last_east[record] = cycle;
      record_done[record] = 1'b1;
      void'(pending.pop_front());
      pending_count--;
      east_beat = 0;
      compared_blocks++;
      if (record_expected[record] < 0) begin
        if (record_mismatches[record] == 0) begin
          record_expected[record] = east;
        end else if (record_other_mismatches[record] == 0) begin
          record_expected[record] = record_other[record];
          record_mismatches[record] = 0;
        end else begin
          fail($sformatf("block %0d matches neither outcome: %0d beats differ from east %0d (off clear), %0d from east %0d (off set)",
                         record_block[record], record_mismatches[record], east,
                         record_other_mismatches[record], record_other[record]));
        end
      end
      if (record_mismatches[record] > 0)
        $display("ERROR: block %0d (east %0d): %0d of %0d beats differ, candidate expected %0d, got %0d",
                 record_block[record], east, record_mismatches[record], BLOCK_BEATS,
                 east_mem[east * BLOCK_BEATS][EAST_CANDIDATE_LSB +: 4], record_candidate[record]);
      else
        $display("block %0d (east %0d): first west %0d, first east %0d, last east %0d, candidate %0d, forced %b%s",
                 record_block[record], record_expected[record], record_first_west[record], record_first_east[record],
                 cycle, record_candidate[record], east_mem[record_expected[record] * BLOCK_BEATS][EAST_FORCED],
                 off_note(record));
    end
  endfunction

  // OFF RULE
  // A sob beat taken at the first clk edge after an off_enable change sees the
  // old value, one taken at the third or later the new one, one at the second
  // either. Bit 0 of the result stands for 0, bit 1 for 1.
  function automatic logic [1:0] off_enable_seen(longint sob_edge);
    logic [1:0] seen;
    logic [1:0] change;
    longint after;
    seen = 2'b11;
    for (int i = 0; i < off_changes; i++) begin
      after = sob_edge - off_change_edges[i];
      if (after < 1)
        break;
      change = off_change_value[i] ? 2'b10 : 2'b01;
      if (after >= 3)
        seen = change;
      else if (after == 2)
        seen = seen | change;
    end
    return seen;
  endfunction

  // The case's expectation must agree with the rule, which also picks the
  // outcome where the case leaves it open.
  function automatic void choose_outcome(int record);
    logic [1:0] seen;
    seen = off_enable_seen(record_first_west[record]);
    if (record_bit95[record] === 1'b0)
      seen = 2'b01;
    else if (record_bit95[record] !== 1'b1)
      seen = seen | 2'b01;
    record_seen[record] = seen;
    record_expected[record] = record_east[record];
    case (record_off[record])
      OFF_CLEAR:
        if (seen != 2'b01)
          fail($sformatf("block %0d: the case expects off clear, the off rule allows %s",
                         record_block[record], seen == 2'b10 ? "off set alone" : "either"));
      OFF_SET:
        if (seen != 2'b10)
          fail($sformatf("block %0d: the case expects off set, the off rule allows %s",
                         record_block[record], seen == 2'b01 ? "off clear alone" : "either"));
      default:
        if (seen == 2'b10)
          record_expected[record] = record_other[record];
        else if (seen == 2'b11)
          record_expected[record] = -1;
    endcase
  endfunction

  function automatic string off_note(int record);
    longint after;
    string note;
    if (record_bit95[record] === 1'b0 && record_off[record] == OFF_CLEAR)
      return "";
    if (record_off[record] == OFF_SET || record_expected[record] != record_east[record])
      note = ", off set";
    else
      note = ", off clear";
    if (record_seen[record] == 2'b11)
      note = {note, " (either allowed)"};
    for (int i = off_changes - 1; i >= 0; i--) begin
      after = record_first_west[record] - off_change_edges[i];
      if (after >= 1 && after <= 3)
        return {note, $sformatf(", sob at clk edge %0d after an off_enable change", after)};
      if (after > 3)
        break;
    end
    return note;
  endfunction

  function automatic void add_off_change(longint edges, bit value);
    if (off_changes == MAX_OFF_CHANGES) begin
      fail("too many off_enable changes in one run");
      return;
    end
    off_change_edges[off_changes] = edges;
    off_change_value[off_changes] = value;
    off_changes++;
  endfunction

  // CLK EDGE ARITHMETIC
  // Rising clk edges are evenly spaced, so the edges up to a time can be
  // counted from the last one, also when an edge at that very time has not
  // been seen yet inside its step.
  // $realtime goes through a variable, because Verilator truncates it to
  // whole nanoseconds when it is scaled in one expression.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic longint edges_at(longint ps);
    if (clk_period_ps == 0)
      return cycle;
    if (ps >= last_edge_ps)
      return cycle + (ps - last_edge_ps) / clk_period_ps;
    return cycle - (last_edge_ps - ps - 1) / clk_period_ps - 1;
  endfunction

  function automatic longint edge_ps(longint number);
    return last_edge_ps + (number - cycle) * clk_period_ps;
  endfunction

  // West contract, held by the bench and checked on its own port.
  function automatic void check_west();
    int record;
    int previous;
    longint spacing;

    if (!core_reset_seen)
      return;
    if (!west_valid) begin
      if (west_beat != 0)
        fail($sformatf("west block broken after %0d beats", west_beat));
      west_beat = 0;
      if (since_reset.size() > 0) begin
        previous = since_reset[since_reset.size() - 1];
        if (!record_row_last[previous] && !record_late[previous] && cycle - record_first_west[previous] > T * 12 / 5) begin
          record_late[previous] = 1'b1;
          fail($sformatf("west contract: no block follows block %0d in its row within 2.4 T", record_block[previous]));
        end
      end
      return;
    end

    record = west_record;
    if (west_data[WEST_SOB] !== (west_beat == 0))
      fail($sformatf("west beat %0d of block %0d has sob %b", west_beat, record_block[record], west_data[WEST_SOB]));

    if (west_beat == 0) begin
      record_first_west[record] = cycle;
      record_bit95[record] = west_data[WEST_OFF];
      if (since_reset.size() > 0) begin
        previous = since_reset[since_reset.size() - 1];
        spacing = cycle - record_first_west[previous];
        if (spacing < T)
          fail($sformatf("west contract: block %0d starts %0d cycles after block %0d, under T = %0d",
                         record_block[record], spacing, record_block[previous], T));
        if (!record_row_last[previous] && spacing > T * 12 / 5)
          fail($sformatf("west contract: block %0d starts %0d cycles after block %0d of its row, over 2.4 T",
                         record_block[record], spacing, record_block[previous]));
        if (record_row_last[previous] != record_row_first[record])
          fail($sformatf("west contract: block %0d has row0 %b after a block with rowN %b",
                         record_block[record], record_row_first[record], record_row_last[previous]));
      end
      since_reset.push_back(record);

      if (record_east[record] >= 0) begin
        if (accepted.size() >= 2) begin
          previous = accepted[accepted.size() - 2];
          if (!record_done[previous] || record_last_east[previous] >= cycle)
            fail($sformatf("block %0d's last east beat has not come before the first west beat of block %0d",
                           record_block[previous], record_block[record]));
        end
        accepted.push_back(record);
        pending.push_back(record);
        pending_count++;
      end
    end

    west_beat++;
    if (west_beat == BLOCK_BEATS) begin
      record_last_west[record] = cycle;
      west_beat = 0;
    end
  endfunction

  // Only the oldest block can be late first, since blocks leave in order.
  function automatic void check_latency();
    int record;
    if (pending_count == 0)
      return;
    record = pending[0];
    if (!record_late[record] && east_beat == 0 && cycle - record_first_west[record] > 3 * T) begin
      record_late[record] = 1'b1;
      fail($sformatf("block %0d (east %0d) has no east beat %0d cycles after its first west beat, over 3 T",
                     record_block[record], record_east[record], cycle - record_first_west[record]));
    end
  endfunction

  // RING DRIVER
  always @(negedge ring_clk) begin
    if (noise_ring) begin
      ring_in_valid <= 1'($urandom_range(0, 3) != 0);
      ring_in_data <= noise_flit();
    end else if (ring_queue.size() > 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_queue.pop_front();
      ring_driven++;
      ring_in_seq <= ring_driven;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
    end
  end

  // RING MONITOR
  always @(posedge ring_clk) begin
    logic [63:0] expected;
    int index;

    if (!ring_rst_n) begin
      if (!ring_in_reset) begin
        ring_in_reset = 1'b1;
        ring_reset_seen = 1'b1;
        ring_reset_edges = 0;
        add_off_change(edges_at(now_ps()), 1'b0);
      end
      ring_reset_edges++;
      ring_release_edges = 0;
    end else begin
      ring_in_reset = 1'b0;
      ring_release_edges++;
    end

    // answer to the flit taken one edge ago
    if (flit_live) begin
      index = int'(flit_seq % 256);
      if (ring_in_reset && flit_kind == ANSWER_MUST)
        flit_kind = ANSWER_MAY;
      expected = ring_expected(flit_request);
      ring_answered[index] = 1'b0;
      if (ring_out_valid === 1'b1) begin
        if (flit_kind == ANSWER_NEVER)
          fail($sformatf("ring flit %h should have been dropped in ring reset but came out as %h",
                         flit_request, ring_out_data));
        else if (ring_taken_read(flit_request) && ring_out_data[63:32] !== expected[63:32])
          fail($sformatf("ring answer to read %h is %h, expected %h in bits 63:32", flit_request, ring_out_data, expected[63:32]));
        else if (!ring_taken_read(flit_request) && ring_out_data !== expected)
          fail($sformatf("ring answer to %h is %h, expected %h", flit_request, ring_out_data, expected));
        ring_answer[index] = ring_out_data;
        ring_answered[index] = 1'b1;
        if (off_maybe_edges >= 0)
          add_off_change(off_maybe_edges, off_maybe_value);
      end else if (ring_out_valid === 1'b0) begin
        if (flit_kind == ANSWER_MUST)
          fail($sformatf("ring flit %h was not sent on one ring cycle later", flit_request));
      end else begin
        fail($sformatf("ring_out_valid is %b", ring_out_valid));
      end
      ring_resolved = flit_seq;
      off_maybe_edges = -1;
    end else if (ring_reset_seen && !(ring_in_reset && ring_reset_edges == 1) && ring_out_valid !== 1'b0) begin
      fail($sformatf("ring_out_valid is %b with no flit due (data %h)", ring_out_valid, ring_out_data));
    end

    // flit taken at this edge
    flit_live = 1'b0;
    if (ring_in_valid && !(noise_seen && !ring_reset_seen)) begin
      flit_live = 1'b1;
      flit_request = ring_in_data;
      flit_seq = ring_in_seq;
      ring_flits++;
      if (!ring_reset_seen)
        fail("ring flit sent before any ring reset");
      if (ring_in_reset || ring_release_edges == 1)
        flit_kind = ANSWER_NEVER;
      else if (ring_release_edges <= RING_DROP_EDGES)
        flit_kind = ANSWER_MAY;
      else
        flit_kind = ANSWER_MUST;
      // A CONTROL write changes off_enable at this edge, or at none if it is dropped.
      if (ring_in_data[63:56] == 8'h40 && ring_in_data[55:40] == ADDR_CONTROL) begin
        if (flit_kind == ANSWER_MUST) begin
          add_off_change(edges_at(now_ps()), ring_in_data[0]);
        end else if (flit_kind == ANSWER_MAY) begin
          off_maybe_edges = edges_at(now_ps());
          off_maybe_value = ring_in_data[0];
        end
      end
      ring_taken = flit_seq;
    end
  end

  function automatic bit ring_taken_read(logic [63:0] flit);
    return !flit[63] && flit[61:56] == 0 && !flit[62];
  endfunction

  // Flits with answer set pass unchanged, others lose a hop or are taken.
  function automatic logic [63:0] ring_expected(logic [63:0] flit);
    if (flit[63])
      return flit;
    if (flit[61:56] != 0)
      return {flit[63:62], flit[61:56] - 6'd1, flit[55:0]};
    return {1'b1, flit[62:0]};
  endfunction

  // Pushes a flit and returns its number, so the caller can wait for it.
  task automatic ring_push(logic [63:0] flit, output longint seq);
    ring_queue.push_back(flit);
    ring_pushed++;
    seq = ring_pushed;
  endtask

  task automatic ring_access(bit write, logic [15:0] address, logic [31:0] data, logic [31:0] mask, bit wait_answer);
    longint seq;
    logic [63:0] answer;
    int index;
    ring_push({1'b0, write, 6'd0, address, 8'd0, data}, seq);
    wait (ring_taken >= seq);
    if (!wait_answer)
      return;
    wait (ring_resolved >= seq);
    index = int'(seq % 256);
    if (!ring_answered[index]) begin
      if (!write && mask != 0)
        fail($sformatf("ring read of %h was dropped, so its value cannot be checked", address));
      else
        $display("note: ring %s of %h dropped (ring reset)", write ? "write" : "read", address);
      return;
    end
    answer = ring_answer[index];
    if (!write && (answer[31:0] & mask) !== data)
      fail($sformatf("ring read of %h gave %h, expected %h under mask %h", address, answer[31:0], data, mask));
  endtask

  // Half the noise flits are taken by this node, mostly at mapped registers.
  function automatic logic [63:0] noise_flit();
    logic [63:0] flit;
    logic [15:0] address;
    flit = {$urandom, $urandom};
    case ($urandom_range(0, 3))
      0: address = 16'($urandom_range(0, 3));
      1: address = 16'h0010 + 16'($urandom_range(0, 31));
      2: address = 16'h0100 + 16'($urandom_range(0, 72));
      default: address = 16'($urandom);
    endcase
    flit[55:40] = address;
    if ($urandom_range(0, 1) == 0)
      flit[63:56] = {1'b0, flit[62], 6'd0};
    return flit;
  endfunction

  // PASS-THROUGH FLITS
  // Flits for other nodes and answers are sent at the end, when nothing else is on the ring.
  task automatic ring_pass_through();
    longint seq;
    ring_push({1'b0, 1'b1, 6'd1, 16'h0003, 8'h00, 32'h0000_0001}, seq);
    ring_push({1'b0, 1'b0, 6'd63, 16'hA5C3, 8'h5A, 32'h3C96_A50F}, seq);
    ring_push({1'b1, 1'b1, 6'd0, 16'h0003, 8'h00, 32'h0000_0001}, seq);
    ring_push({1'b1, 1'b0, 6'd21, 16'h5A3C, 8'hA5, 32'hC369_5AF0}, seq);
    wait (ring_resolved >= seq);
  endtask

  // CASE FILES
  function automatic int count_hex_lines(string path, int digits);
    int fd;
    int count;
    string line;
    string word;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return 0;
    end
    count = 0;
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%s", word) != 1 || word.substr(0, 1) == "//")
        continue;
      if (word.len() != digits)
        fail($sformatf("%s line %0d has %0d digits, not %0d", path, count + 1, word.len(), digits));
      count++;
    end
    $fclose(fd);
    return count;
  endfunction

  function automatic bit parse_hex(string text, output logic [31:0] value);
    int first;
    byte character;
    logic [3:0] digit;
    value = '0;
    first = (text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X")) ? 2 : 0;
    if (text.len() <= first || text.len() - first > 8)
      return 1'b0;
    for (int i = first; i < text.len(); i++) begin
      character = text[i];
      if (character >= "0" && character <= "9")
        digit = 4'(character - "0");
      else if (character >= "a" && character <= "f")
        digit = 4'(character - "a" + 10);
      else if (character >= "A" && character <= "F")
        digit = 4'(character - "A" + 10);
      else
        return 1'b0;
      value = {value[27:0], digit};
    end
    return 1'b1;
  endfunction

  function automatic bit parse_decimal(string text, output longint value);
    byte character;
    value = 0;
    if (text.len() == 0 || text.len() > 15)
      return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      character = text[i];
      if (character < "0" || character > "9")
        return 1'b0;
      value = value * 10 + longint'(character - "0");
    end
    return 1'b1;
  endfunction

  function automatic void read_program(string path);
    int fd;
    int line_number;
    int count;
    int next_east;
    int hash;
    string line;
    string word [7];
    command_t command;
    bit ok;
    logic [31:0] value;
    longint east;
    longint other;
    int position;
    int others [$];

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    next_east = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      hash = -1;
      for (int i = 0; i < line.len() && hash < 0; i++)
        if (line[i] == "#")
          hash = i;
      if (hash == 0)
        continue;
      if (hash > 0)
        line = line.substr(0, hash - 1);
      foreach (word[i])
        word[i] = "";
      // Some simulators return -1 once the line runs out, so the words are counted here.
      void'($sscanf(line, "%s %s %s %s %s %s %s", word[0], word[1], word[2], word[3], word[4], word[5], word[6]));
      count = 0;
      while (count < 7 && word[count] != "")
        count++;
      if (count == 0)
        continue;

      command.line = line_number;
      command.number = 0;
      command.east = -1;
      command.start = START_PERIOD;
      command.gap = 0;
      command.address = '0;
      command.data = '0;
      command.mask = '0;
      command.change_edge = 0;
      command.off = OFF_CLEAR;
      command.other = -1;
      command.early = 1'b0;
      ok = 1'b0;

      if ((word[0] == "ring" || word[0] == "ringq") && count >= 4 && word[1] == "W") begin
        command.op = word[0] == "ring" ? RING_WRITE : RING_QUEUE;
        ok = count == 4 && parse_hex(word[2], value) && value < 32'h1_0000;
        command.address = value[15:0];
        ok = ok && parse_hex(word[3], command.data);
      end else if (word[0] == "ring" && count == 5 && word[1] == "R") begin
        command.op = RING_READ;
        ok = parse_hex(word[2], value) && value < 32'h1_0000;
        command.address = value[15:0];
        ok = ok && parse_hex(word[3], command.data) && parse_hex(word[4], command.mask);
      end else if (word[0] == "ringwait" && count == 1) begin
        command.op = RING_WAIT;
        ok = 1'b1;
      end else if (word[0] == "block" && count >= 3) begin
        command.op = SEND_BLOCK;
        ok = parse_decimal(word[1], command.number) && command.number < west_blocks;
        if (word[2] != "-") begin
          ok = ok && parse_decimal(word[2], east) && east == next_east;
          command.east = int'(east);
          next_east++;
        end
        position = 3;
        if (position < count && word[position] == "now") begin
          command.start = START_NOW;
          position++;
        end else if (position + 1 < count && word[position] == "gap") begin
          command.start = START_GAP;
          ok = ok && parse_decimal(word[position + 1], command.gap) && command.gap > 0;
          position += 2;
        end else if (position + 1 < count && word[position] == "edge") begin
          command.start = START_EDGE;
          ok = ok && parse_decimal(word[position + 1], command.change_edge) && command.change_edge > 0;
          position += 2;
        end
        if (position < count && word[position] == "off") begin
          command.off = OFF_SET;
          position++;
        end else if (position + 1 < count && word[position] == "or") begin
          command.off = OFF_EITHER;
          ok = ok && parse_decimal(word[position + 1], other);
          command.other = int'(other);
          others.push_back(command.other);
          position += 2;
        end
        ok = ok && position == count && (command.east >= 0 || command.off == OFF_CLEAR);
      end else if (word[0] == "wait" && count == 2) begin
        command.op = IDLE;
        ok = parse_decimal(word[1], command.number);
      end else if (word[0] == "noise" && count == 2) begin
        command.op = NOISE;
        ok = program_list.size() == 0 && parse_decimal(word[1], command.number) && command.number > 0;
      end else if (word[0] == "drain" && count == 1) begin
        command.op = DRAIN;
        ok = 1'b1;
      end else if (word[0] == "reset" && (count == 3 || count == 4)) begin
        command.op = word[1] == "core" ? RESET_CORE : word[1] == "ring" ? RESET_RING : RESET_BOTH;
        ok = (word[1] == "core" || word[1] == "ring" || word[1] == "both")
             && parse_decimal(word[2], command.number) && command.number > 0;
        command.early = count == 4;
        ok = ok && (count == 3 || (word[1] == "ring" && word[3] == "early"));
      end
      if (ok && bit95_mode != "" && command.op inside {RING_WRITE, RING_QUEUE} && command.address == ADDR_CONTROL)
        fail($sformatf("%s line %0d writes CONTROL, which a 1.0 host (+bit95) never does", path, line_number));

      if (!ok)
        fail($sformatf("%s line %0d cannot be read: %s", path, line_number, line));
      else
        program_list.push_back(command);
    end
    $fclose(fd);

    // The other outcomes of either blocks follow all others in east.hex, in program order.
    foreach (others[i])
      if (others[i] != next_east + i)
        fail($sformatf("other outcome %0d of the program is east %0d, not %0d", i, others[i], next_east + i));
    if (next_east + others.size() != east_blocks)
      fail($sformatf("the program expects %0d east blocks, east.hex holds %0d", next_east + others.size(), east_blocks));
  endfunction

  // Frames of the expected data are checked once, so a framing error later is the design's.
  function automatic void check_case_data();
    for (int block = 0; block < west_blocks; block++)
      for (int beat = 0; beat < BLOCK_BEATS; beat++)
        if (west_mem[block * BLOCK_BEATS + beat][WEST_SOB] !== (beat == 0))
          fail($sformatf("west.hex block %0d beat %0d has sob wrong", block, beat));
    for (int block = 0; block < east_blocks; block++)
      for (int beat = 0; beat < BLOCK_BEATS; beat++)
        if (east_mem[block * BLOCK_BEATS + beat][EAST_SOB] !== (beat == 0)
            || east_mem[block * BLOCK_BEATS + beat][EAST_EOB] !== (beat == BLOCK_BEATS - 1))
          fail($sformatf("east.hex block %0d beat %0d has sob or eob wrong", block, beat));
  endfunction

  // COMMANDS
  // Long waits jump most of the way in one delay, since waking on every edge is slow.
  task automatic wait_cycle(longint last);
    if (last - cycle > 4)
      #(real'(last - cycle - 2) * (clk_high + clk_low));
    while (cycle < last)
      @(negedge clk);
  endtask

  task automatic send_block(command_t command);
    longint target;
    longint drive;
    int record;
    int number;

    number = int'(command.number);
    if (record_count == MAX_RECORDS) begin
      fail("too many blocks in one program");
      return;
    end
    if (command.start == START_EDGE) begin
      // The first beat is driven half a period before its rising edge, or at
      // once if that time has passed, which still leaves a picosecond or more.
      if (off_changes == 0) begin
        fail("block at an edge after an off_enable change, but there was none");
        return;
      end
      target = off_change_edges[off_changes - 1] + command.change_edge;
      if (now_ps() >= edge_ps(target)) begin
        fail($sformatf("clk edge %0d after the last off_enable change has passed", command.change_edge));
        return;
      end
      watchdog_cycle = target + BLOCK_BEATS + 64;
      drive = edge_ps(target) - clk_period_ps / 2;
      if (drive > now_ps())
        #(real'(drive - now_ps()) / 1000.0);
    end else begin
      @(negedge clk);
      if (command.start == START_NOW || last_block_start < 0)
        target = cycle + 1;
      else
        target = last_block_start + (command.start == START_GAP ? command.gap : T);
      watchdog_cycle = (target > cycle ? target : cycle) + BLOCK_BEATS + 64;
      wait_cycle(target - 1);
    end

    record = record_count;
    record_count++;
    record_block[record] = number;
    record_east[record] = command.east;
    record_off[record] = command.off;
    record_other[record] = command.other;
    record_row_first[record] = west_mem[number * BLOCK_BEATS][WEST_ROW_FIRST];
    record_row_last[record] = west_mem[number * BLOCK_BEATS][WEST_ROW_LAST];
    west_record = record;
    last_block_start = cycle + 1;

    for (int beat = 0; beat < BLOCK_BEATS; beat++) begin
      west_valid = 1'b1;
      west_data = west_mem[number * BLOCK_BEATS + beat];
      if (bit95_mode == "random")
        west_data[WEST_OFF] = beat == 0 ? 1'b1 : 1'($urandom);
      else if (bit95_mode == "x")
        west_data[WEST_OFF] = 1'bx;
      @(negedge clk);
    end
    west_valid = 1'b0;
    west_data = '0;
    if (bit95_mode == "x")
      west_data[WEST_OFF] = 1'bx;
  endtask

  // Random blocks with random gaps on the west port and random flits on the ring,
  // so that the resets after it start from a busy, arbitrary state.
  task automatic noise(longint cycles);
    longint last;
    int beat;
    int gap;
    logic [95:0] data;
    last = cycle + cycles;
    noise_seen = 1'b1;
    noise_ring = 1'b1;
    beat = 0;
    gap = 0;
    @(negedge clk);
    while (cycle < last) begin
      data = {$urandom, $urandom, $urandom};
      data[WEST_SOB] = beat == 0;
      if (gap > 0) begin
        west_valid = 1'b0;
        gap--;
      end else begin
        west_valid = 1'b1;
        beat = (beat + 1) % BLOCK_BEATS;
        if (beat == 0)
          gap = $urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 64);
      end
      west_data = data;
      if (bit95_mode == "x")
        west_data[WEST_OFF] = 1'bx;
      @(negedge clk);
    end
    west_valid = 1'b0;
    west_data = '0;
    if (bit95_mode == "x")
      west_data[WEST_OFF] = 1'bx;
    noise_ring = 1'b0;
  endtask

  task automatic drain();
    longint deadline;
    deadline = cycle + 4 * T;
    watchdog_cycle = deadline + 64;
    while (pending_count != 0 && cycle < deadline)
      wait_cycle(cycle + 64);
    if (pending_count != 0)
      fail($sformatf("drain timed out with %0d blocks still expected east", pending_count));
  endtask

  task automatic reset_core(longint cycles);
    realtime start;
    @(posedge clk);
    #(reset_phase);
    rst_n = 1'b0;
    start = $realtime;
    repeat (cycles) @(posedge clk);
    #(reset_phase);
    rst_n = 1'b1;
    if ($realtime - start < CORE_RESET_MIN_NS)
      fail($sformatf("core reset of %0.3f ns is under its minimum of 100 ns", $realtime - start));
  endtask

  // ring_rst_n moves a quarter cycle after a ring_clk rise, away from the flit driver's edge.
  task automatic reset_ring(longint cycles);
    realtime start;
    @(posedge ring_clk);
    #(RING_HALF_NS / 2);
    ring_rst_n = 1'b0;
    start = $realtime;
    repeat (cycles) @(posedge ring_clk);
    #(RING_HALF_NS / 2);
    ring_rst_n = 1'b1;
    if ($realtime - start < RING_RESET_MIN_NS)
      fail($sformatf("ring reset of %0.3f ns is under its minimum of 40 ns", $realtime - start));
  endtask

  // Returns at the first ring edge of the reset, so that a block can follow it
  // closely. The release runs on in the background.
  task automatic reset_ring_early(longint cycles);
    int changes;
    @(posedge ring_clk);
    #(RING_HALF_NS / 2);
    changes = off_changes;
    ring_rst_n = 1'b0;
    fork
      release_ring(cycles, $realtime);
    join_none
    wait (off_changes > changes);
  endtask

  task automatic release_ring(longint cycles, realtime start);
    repeat (cycles) @(posedge ring_clk);
    #(RING_HALF_NS / 2);
    ring_rst_n = 1'b1;
    if ($realtime - start < RING_RESET_MIN_NS)
      fail($sformatf("ring reset of %0.3f ns is under its minimum of 40 ns", $realtime - start));
  endtask

  // Both fall together and each rises on its own clock once the time has passed.
  task automatic reset_both(longint nanoseconds);
    realtime start;
    longint cycles;
    cycles = longint'($ceil(real'(nanoseconds) / (clk_high + clk_low)));
    @(posedge clk);
    #(reset_phase);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    start = $realtime;
    fork
      begin
        repeat (cycles) @(posedge clk);
        #(reset_phase);
        rst_n = 1'b1;
      end
      begin
        #(real'(nanoseconds));
        @(posedge ring_clk);
        #(RING_HALF_NS / 2);
        ring_rst_n = 1'b1;
      end
    join
    if (nanoseconds < CORE_RESET_MIN_NS)
      fail($sformatf("core reset of %0d ns is under its minimum of 100 ns", nanoseconds));
  endtask

  task automatic run_command(command_t command);
    longint ring_budget;
    ring_budget = longint'($ceil(1000.0 / (clk_high + clk_low)));   // a microsecond of ring traffic
    command_line = command.line;
    case (command.op)
      RING_WRITE, RING_READ, RING_QUEUE: begin
        watchdog_cycle = cycle + ring_budget;
        if (!ring_reset_seen)
          fail("ring command before any ring reset");
        ring_access(command.op != RING_READ, command.address, command.data, command.mask, command.op != RING_QUEUE);
      end
      RING_WAIT: begin
        watchdog_cycle = cycle + ring_budget;
        wait (ring_resolved >= ring_pushed);
      end
      SEND_BLOCK: begin
        if (!core_reset_seen)
          fail("block sent before any core reset");
        send_block(command);
      end
      IDLE: begin
        watchdog_cycle = cycle + command.number + 64;
        @(negedge clk);
        wait_cycle(cycle + command.number - 1);
      end
      DRAIN:
        drain();
      NOISE: begin
        watchdog_cycle = cycle + command.number + 64;
        noise(command.number);
      end
      RESET_CORE: begin
        watchdog_cycle = cycle + command.number + 64;
        reset_core(command.number);
      end
      RESET_RING: begin
        watchdog_cycle = cycle + longint'($ceil(real'(command.number) * 10.0 / (clk_high + clk_low))) + 64;
        if (command.early)
          reset_ring_early(command.number);
        else
          reset_ring(command.number);
      end
      RESET_BOTH: begin
        watchdog_cycle = cycle + longint'($ceil(real'(command.number + 10) / (clk_high + clk_low))) + 64;
        reset_both(command.number);
      end
      default:
        fail("unknown command");
    endcase
  endtask

  // FIGURES
  // Ready is the last west beat of the next block of the row, or the block's own at a row end.
  task automatic report_figures();
    longint ready;
    longint begin_service;
    longint service;
    longint latency;
    longint block_cycles;
    longint latency_cycles;
    int previous;

    block_cycles = 0;
    latency_cycles = 0;
    previous = -1;
    for (int record = 0; record < record_count; record++) begin
      if (!record_done[record])
        continue;
      if (record_row_last[record])
        ready = record_last_west[record];
      else if (record + 1 < record_count)
        ready = record_last_west[record + 1];
      else begin
        fail($sformatf("block %0d has no next block of its row to make it ready", record_block[record]));
        ready = record_last_west[record];
      end
      begin_service = ready;
      if (previous >= 0 && record_first_east[previous] > begin_service)
        begin_service = record_first_east[previous];
      service = record_last_east[record] - begin_service;
      latency = record_first_east[record] - record_first_west[record];
      if (service > block_cycles)
        block_cycles = service;
      if (latency > latency_cycles)
        latency_cycles = latency;
      previous = record;
    end
    block_cycles += BLOCK_BEATS;

    if (previous < 0)
      fail("no block came out, so the figures cannot be measured");
    $display("FIGURE block_cycles %0d", block_cycles);
    $display("FIGURE latency_cycles %0d", latency_cycles);
    $display("FIGURE mac_columns %0d", MAC_COLUMNS);
    if (block_cycles > T)
      fail($sformatf("block_cycles %0d is over T = %0d", block_cycles, T));
    if (latency_cycles > 3 * T)
      fail($sformatf("latency_cycles %0d is over 3 T = %0d", latency_cycles, 3 * T));
  endtask

  // PROGRAM INTERPRETER
  initial begin
    foreach (record_done[i]) begin
      record_block[i] = 0;
      record_east[i] = -1;
      record_row_first[i] = 1'b0;
      record_row_last[i] = 1'b0;
      record_first_west[i] = 0;
      record_last_west[i] = 0;
      record_first_east[i] = 0;
      record_last_east[i] = 0;
      record_done[i] = 1'b0;
      record_skipped[i] = 1'b0;
      record_late[i] = 1'b0;
      record_mismatches[i] = 0;
      record_candidate[i] = 0;
      record_off[i] = OFF_CLEAR;
      record_other[i] = -1;
      record_bit95[i] = 1'b0;
      record_seen[i] = 2'b01;
      record_other_mismatches[i] = 0;
      record_expected[i] = -1;
    end
    foreach (ring_answered[i]) begin
      ring_answered[i] = 1'b0;
      ring_answer[i] = '0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      finish_run();
      wait (1'b0);
    end
    case_dir = {"tests/cases/", test_name, "/"};
    void'($value$plusargs("bit95=%s", bit95_mode));
    if (bit95_mode != "" && bit95_mode != "random" && bit95_mode != "x") begin
      fail($sformatf("+bit95=%s: use random or x", bit95_mode));
      finish_run();
      wait (1'b0);
    end
    if (bit95_mode == "x")
      west_data[WEST_OFF] = 1'bx;
    if (bit95_mode != "")
      $display("note: west_data[95] is %s on every beat, as a 1.0 sender may drive it",
               bit95_mode == "x" ? "X" : "random (1 on sob beats)");

    west_blocks = count_hex_lines({case_dir, "west.hex"}, WEST_BITS / 4) / BLOCK_BEATS;
    east_blocks = count_hex_lines({case_dir, "east.hex"}, EAST_BITS / 4) / BLOCK_BEATS;
    if (west_blocks > MAX_BLOCKS || east_blocks > MAX_BLOCKS)
      fail($sformatf("a case holds at most %0d blocks a file", MAX_BLOCKS));
    if (errors == 0) begin
      if (west_blocks > 0)
        $readmemh({case_dir, "west.hex"}, west_mem, 0, west_blocks * BLOCK_BEATS - 1);
      if (east_blocks > 0)
        $readmemh({case_dir, "east.hex"}, east_mem, 0, east_blocks * BLOCK_BEATS - 1);
      check_case_data();
      read_program({case_dir, "program.txt"});
    end
    if (program_list.size() == 0)
      fail("the program is empty");
    if (errors > 0) begin
      finish_run();
      wait (1'b0);
    end
    $display("case %s: %0d west blocks, %0d east blocks, %0d commands, T = %0d cycles, clk %0.4f ns",
             test_name, west_blocks, east_blocks, program_list.size(), T, clk_high + clk_low);

    foreach (program_list[i]) begin
      run_command(program_list[i]);
      if (errors > 0)
        break;
    end

    // closing checks
    command_line = 0;
    if (errors == 0 && pending_count != 0)
      drain();
    if (errors == 0) begin
      watchdog_cycle = cycle + 2 * BLOCK_BEATS + 1000;
      wait (ring_resolved >= ring_pushed);
      wait_cycle(cycle + 2 * BLOCK_BEATS);
      if (ring_reset_seen && ring_rst_n) begin
        ring_pass_through();
        wait (ring_resolved >= ring_pushed);
      end
    end
    if (errors == 0 && test_name == "workload")
      report_figures();

    // a failing run still finishes the block in progress for its summary
    if (errors > 0) begin
      watchdog_cycle = stop_cycle + 64;
      while (cycle < stop_cycle)
        @(negedge clk);
    end
    @(negedge clk);
    finish_run();
  end

endmodule
