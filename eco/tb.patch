diff -ru a/tb/nlf_tb.sv b/tb/nlf_tb.sv
--- a/tb/nlf_tb.sv
+++ b/tb/nlf_tb.sv
@@ -15,6 +15,9 @@
   localparam realtime RING_RESET_MIN_NS = 40.0;
   localparam realtime RING_HALF_NS = 5.0;
   localparam realtime RING_PHASE_NS = 3.183;
+  localparam int MAX_OFF_CHANGES = 256;     // CONTROL writes and ring resets a run may hold
+  localparam int WEST_OFF = 95;             // off bit of the sob beat
+  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
 
   // PORTS
   logic                   clk = 1'b0;
@@ -63,6 +66,7 @@
   longint  watchdog_cycle = 20000;
   int      command_line = 0;
   bit      finished = 1'b0;
+  string   bit95_mode = "";                 // random or x: a 1.0 sender's bit 95 in place of the case's
 
   // CASE DATA
   logic [WEST_BITS-1:0] west_mem [0:MAX_BLOCKS*BLOCK_BEATS-1];
@@ -73,7 +77,9 @@
   // PROGRAM
   typedef enum int {RING_WRITE, RING_READ, RING_QUEUE, RING_WAIT, SEND_BLOCK, IDLE, DRAIN,
                     RESET_CORE, RESET_RING, RESET_BOTH, NOISE} opcode_t;
-  typedef enum int {START_PERIOD, START_GAP, START_NOW} start_t;
+  typedef enum int {START_PERIOD, START_GAP, START_NOW, START_EDGE} start_t;
+
+  typedef enum int {OFF_CLEAR, OFF_SET, OFF_EITHER} off_mark_t;
 
   typedef struct {
     opcode_t     op;
@@ -82,6 +88,10 @@
     int          east;                      // east.hex block, -1 when dropped
     start_t      start;
     longint      gap;
+    longint      change_edge;               // clk edge after the last off_enable change
+    off_mark_t   off;                       // tag off as the case expects it
+    int          other;                     // east.hex block of the other outcome
+    bit          early;                     // ring reset returns at its first ring edge
     logic [15:0] address;
     logic [31:0] data;
     logic [31:0] mask;
@@ -104,6 +114,23 @@
   bit     record_late [MAX_RECORDS];
   int     record_mismatches [MAX_RECORDS];
   int     record_candidate [MAX_RECORDS];
+  off_mark_t record_off [MAX_RECORDS];
+  int     record_other [MAX_RECORDS];
+  logic   record_bit95 [MAX_RECORDS];
+  logic [1:0] record_seen [MAX_RECORDS];    // tag off may be clear (bit 0) or set (bit 1)
+  int     record_other_mismatches [MAX_RECORDS];
+  int     record_expected [MAX_RECORDS];    // east.hex block compared, -1 while either may come
+
+  // OFF_ENABLE CHANGES
+  // Each change is kept with the number of rising clk edges up to it, so that
+  // the edge of a sob beat tells how far after the change it was taken.
+  int     off_changes = 0;
+  longint off_change_edges [MAX_OFF_CHANGES];
+  bit     off_change_value [MAX_OFF_CHANGES];
+  longint off_maybe_edges = -1;             // CONTROL write in the ring drop window, kept if answered
+  bit     off_maybe_value = 1'b0;
+  longint last_edge_ps = -1;                // time of the last rising clk edge counted
+  longint clk_period_ps = 0;                // as the simulator spaces the edges
 
   // CORE MONITOR STATE
   longint cycle = 0;
@@ -202,6 +229,12 @@
   // CORE MONITOR
   always @(posedge clk) begin
     cycle = cycle + 1;
+    if (last_edge_ps >= 0) begin
+      if (clk_period_ps > 0 && now_ps() - last_edge_ps != clk_period_ps)
+        fail($sformatf("clk edges %0d ps apart after %0d ps", now_ps() - last_edge_ps, clk_period_ps));
+      clk_period_ps = now_ps() - last_edge_ps;
+    end
+    last_edge_ps = now_ps();
 
     if (!rst_n) begin
       if (!core_in_reset) begin
@@ -221,7 +254,12 @@
           fail($sformatf("east_valid is %b during a core reset", east_valid));
       end else begin
         check_east();
+        if (east_valid !== 1'b1 && $isunknown(east_data[EAST_BITS-1:EAST_CANDIDATE_LSB]))
+          fail($sformatf("east_data bits %0d:%0d have X or Z bits between blocks: %b", EAST_BITS - 1,
+                         EAST_CANDIDATE_LSB, east_data[EAST_BITS-1:EAST_CANDIDATE_LSB]));
       end
+      if (!core_in_reset && ring_reset_seen && !ring_in_reset && $isunknown(scan_out))
+        fail($sformatf("scan_out has X or Z bits after reset: %h", scan_out));
     end
 
     check_west();
@@ -280,12 +318,13 @@
     end
 
     record = pending[0];
-    east = record_east[record];
-    expected = east_mem[east * BLOCK_BEATS + east_beat];
     if (east_beat == 0) begin
       record_first_east[record] = cycle;
       record_candidate[record] = int'(east_data[EAST_CANDIDATE_LSB +: 4]);
+      choose_outcome(record);
     end
+    east = record_expected[record] >= 0 ? record_expected[record] : record_east[record];
+    expected = east_mem[east * BLOCK_BEATS + east_beat];
 
     if ($isunknown(east_data)) begin
       fail($sformatf("east_data has X or Z bits on beat %0d of block %0d: %h",
@@ -295,6 +334,12 @@
       fail($sformatf("east framing: block %0d (east %0d) beat %0d has sob %b, eob %b",
                      record_block[record], east, east_beat, east_data[EAST_SOB], east_data[EAST_EOB]));
       record_mismatches[record]++;
+    end else if (record_expected[record] < 0) begin
+      // Either outcome may come, so both are counted and judged at the last beat.
+      if (east_data !== expected)
+        record_mismatches[record]++;
+      if (east_data !== east_mem[record_other[record] * BLOCK_BEATS + east_beat])
+        record_other_mismatches[record]++;
     end else if (east_data !== expected) begin
       record_mismatches[record]++;
       if (printed < PRINT_LIMIT)
@@ -313,15 +358,133 @@
       pending_count--;
       east_beat = 0;
       compared_blocks++;
+      if (record_expected[record] < 0) begin
+        if (record_mismatches[record] == 0) begin
+          record_expected[record] = east;
+        end else if (record_other_mismatches[record] == 0) begin
+          record_expected[record] = record_other[record];
+          record_mismatches[record] = 0;
+        end else begin
+          fail($sformatf("block %0d matches neither outcome: %0d beats differ from east %0d (off clear), %0d from east %0d (off set)",
+                         record_block[record], record_mismatches[record], east,
+                         record_other_mismatches[record], record_other[record]));
+        end
+      end
       if (record_mismatches[record] > 0)
         $display("ERROR: block %0d (east %0d): %0d of %0d beats differ, candidate expected %0d, got %0d",
                  record_block[record], east, record_mismatches[record], BLOCK_BEATS,
                  east_mem[east * BLOCK_BEATS][EAST_CANDIDATE_LSB +: 4], record_candidate[record]);
       else
-        $display("block %0d (east %0d): first west %0d, first east %0d, last east %0d, candidate %0d, forced %b",
-                 record_block[record], east, record_first_west[record], record_first_east[record], cycle,
-                 record_candidate[record], east_mem[east * BLOCK_BEATS][EAST_FORCED]);
+        $display("block %0d (east %0d): first west %0d, first east %0d, last east %0d, candidate %0d, forced %b%s",
+                 record_block[record], record_expected[record], record_first_west[record], record_first_east[record],
+                 cycle, record_candidate[record], east_mem[record_expected[record] * BLOCK_BEATS][EAST_FORCED],
+                 off_note(record));
+    end
+  endfunction
+
+  // OFF RULE
+  // A sob beat taken at the first clk edge after an off_enable change sees the
+  // old value, one taken at the third or later the new one, one at the second
+  // either. Bit 0 of the result stands for 0, bit 1 for 1.
+  function automatic logic [1:0] off_enable_seen(longint sob_edge);
+    logic [1:0] seen;
+    logic [1:0] change;
+    longint after;
+    seen = 2'b11;
+    for (int i = 0; i < off_changes; i++) begin
+      after = sob_edge - off_change_edges[i];
+      if (after < 1)
+        break;
+      change = off_change_value[i] ? 2'b10 : 2'b01;
+      if (after >= 3)
+        seen = change;
+      else if (after == 2)
+        seen = seen | change;
+    end
+    return seen;
+  endfunction
+
+  // The case's expectation must agree with the rule, which also picks the
+  // outcome where the case leaves it open.
+  function automatic void choose_outcome(int record);
+    logic [1:0] seen;
+    seen = off_enable_seen(record_first_west[record]);
+    if (record_bit95[record] === 1'b0)
+      seen = 2'b01;
+    else if (record_bit95[record] !== 1'b1)
+      seen = seen | 2'b01;
+    record_seen[record] = seen;
+    record_expected[record] = record_east[record];
+    case (record_off[record])
+      OFF_CLEAR:
+        if (seen != 2'b01)
+          fail($sformatf("block %0d: the case expects off clear, the off rule allows %s",
+                         record_block[record], seen == 2'b10 ? "off set alone" : "either"));
+      OFF_SET:
+        if (seen != 2'b10)
+          fail($sformatf("block %0d: the case expects off set, the off rule allows %s",
+                         record_block[record], seen == 2'b01 ? "off clear alone" : "either"));
+      default:
+        if (seen == 2'b10)
+          record_expected[record] = record_other[record];
+        else if (seen == 2'b11)
+          record_expected[record] = -1;
+    endcase
+  endfunction
+
+  function automatic string off_note(int record);
+    longint after;
+    string note;
+    if (record_bit95[record] === 1'b0 && record_off[record] == OFF_CLEAR)
+      return "";
+    if (record_off[record] == OFF_SET || record_expected[record] != record_east[record])
+      note = ", off set";
+    else
+      note = ", off clear";
+    if (record_seen[record] == 2'b11)
+      note = {note, " (either allowed)"};
+    for (int i = off_changes - 1; i >= 0; i--) begin
+      after = record_first_west[record] - off_change_edges[i];
+      if (after >= 1 && after <= 3)
+        return {note, $sformatf(", sob at clk edge %0d after an off_enable change", after)};
+      if (after > 3)
+        break;
     end
+    return note;
+  endfunction
+
+  function automatic void add_off_change(longint edges, bit value);
+    if (off_changes == MAX_OFF_CHANGES) begin
+      fail("too many off_enable changes in one run");
+      return;
+    end
+    off_change_edges[off_changes] = edges;
+    off_change_value[off_changes] = value;
+    off_changes++;
+  endfunction
+
+  // CLK EDGE ARITHMETIC
+  // Rising clk edges are evenly spaced, so the edges up to a time can be
+  // counted from the last one, also when an edge at that very time has not
+  // been seen yet inside its step.
+  // $realtime goes through a variable, because Verilator truncates it to
+  // whole nanoseconds when it is scaled in one expression.
+  function automatic longint now_ps();
+    realtime now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  function automatic longint edges_at(longint ps);
+    if (clk_period_ps == 0)
+      return cycle;
+    if (ps >= last_edge_ps)
+      return cycle + (ps - last_edge_ps) / clk_period_ps;
+    return cycle - (last_edge_ps - ps - 1) / clk_period_ps - 1;
+  endfunction
+
+  function automatic longint edge_ps(longint number);
+    return last_edge_ps + (number - cycle) * clk_period_ps;
   endfunction
 
   // West contract, held by the bench and checked on its own port.
@@ -352,6 +515,7 @@
 
     if (west_beat == 0) begin
       record_first_west[record] = cycle;
+      record_bit95[record] = west_data[WEST_OFF];
       if (since_reset.size() > 0) begin
         previous = since_reset[since_reset.size() - 1];
         spacing = cycle - record_first_west[previous];
@@ -426,6 +590,7 @@
         ring_in_reset = 1'b1;
         ring_reset_seen = 1'b1;
         ring_reset_edges = 0;
+        add_off_change(edges_at(now_ps()), 1'b0);
       end
       ring_reset_edges++;
       ring_release_edges = 0;
@@ -451,6 +616,8 @@
           fail($sformatf("ring answer to %h is %h, expected %h", flit_request, ring_out_data, expected));
         ring_answer[index] = ring_out_data;
         ring_answered[index] = 1'b1;
+        if (off_maybe_edges >= 0)
+          add_off_change(off_maybe_edges, off_maybe_value);
       end else if (ring_out_valid === 1'b0) begin
         if (flit_kind == ANSWER_MUST)
           fail($sformatf("ring flit %h was not sent on one ring cycle later", flit_request));
@@ -458,6 +625,7 @@
         fail($sformatf("ring_out_valid is %b", ring_out_valid));
       end
       ring_resolved = flit_seq;
+      off_maybe_edges = -1;
     end else if (ring_reset_seen && !(ring_in_reset && ring_reset_edges == 1) && ring_out_valid !== 1'b0) begin
       fail($sformatf("ring_out_valid is %b with no flit due (data %h)", ring_out_valid, ring_out_data));
     end
@@ -477,6 +645,15 @@
         flit_kind = ANSWER_MAY;
       else
         flit_kind = ANSWER_MUST;
+      // A CONTROL write changes off_enable at this edge, or at none if it is dropped.
+      if (ring_in_data[63:56] == 8'h40 && ring_in_data[55:40] == ADDR_CONTROL) begin
+        if (flit_kind == ANSWER_MUST) begin
+          add_off_change(edges_at(now_ps()), ring_in_data[0]);
+        end else if (flit_kind == ANSWER_MAY) begin
+          off_maybe_edges = edges_at(now_ps());
+          off_maybe_value = ring_in_data[0];
+        end
+      end
       ring_taken = flit_seq;
     end
   end
@@ -623,6 +800,9 @@
     bit ok;
     logic [31:0] value;
     longint east;
+    longint other;
+    int position;
+    int others [$];
 
     fd = $fopen(path, "r");
     if (fd == 0) begin
@@ -659,6 +839,10 @@
       command.address = '0;
       command.data = '0;
       command.mask = '0;
+      command.change_edge = 0;
+      command.off = OFF_CLEAR;
+      command.other = -1;
+      command.early = 1'b0;
       ok = 1'b0;
 
       if ((word[0] == "ring" || word[0] == "ringq") && count >= 4 && word[1] == "W") begin
@@ -674,7 +858,7 @@
       end else if (word[0] == "ringwait" && count == 1) begin
         command.op = RING_WAIT;
         ok = 1'b1;
-      end else if (word[0] == "block" && (count == 3 || count == 4 || count == 5)) begin
+      end else if (word[0] == "block" && count >= 3) begin
         command.op = SEND_BLOCK;
         ok = parse_decimal(word[1], command.number) && command.number < west_blocks;
         if (word[2] != "-") begin
@@ -682,13 +866,30 @@
           command.east = int'(east);
           next_east++;
         end
-        if (count == 4) begin
+        position = 3;
+        if (position < count && word[position] == "now") begin
           command.start = START_NOW;
-          ok = ok && word[3] == "now";
-        end else if (count == 5) begin
+          position++;
+        end else if (position + 1 < count && word[position] == "gap") begin
           command.start = START_GAP;
-          ok = ok && word[3] == "gap" && parse_decimal(word[4], command.gap) && command.gap > 0;
+          ok = ok && parse_decimal(word[position + 1], command.gap) && command.gap > 0;
+          position += 2;
+        end else if (position + 1 < count && word[position] == "edge") begin
+          command.start = START_EDGE;
+          ok = ok && parse_decimal(word[position + 1], command.change_edge) && command.change_edge > 0;
+          position += 2;
+        end
+        if (position < count && word[position] == "off") begin
+          command.off = OFF_SET;
+          position++;
+        end else if (position + 1 < count && word[position] == "or") begin
+          command.off = OFF_EITHER;
+          ok = ok && parse_decimal(word[position + 1], other);
+          command.other = int'(other);
+          others.push_back(command.other);
+          position += 2;
         end
+        ok = ok && position == count && (command.east >= 0 || command.off == OFF_CLEAR);
       end else if (word[0] == "wait" && count == 2) begin
         command.op = IDLE;
         ok = parse_decimal(word[1], command.number);
@@ -698,11 +899,15 @@
       end else if (word[0] == "drain" && count == 1) begin
         command.op = DRAIN;
         ok = 1'b1;
-      end else if (word[0] == "reset" && count == 3) begin
+      end else if (word[0] == "reset" && (count == 3 || count == 4)) begin
         command.op = word[1] == "core" ? RESET_CORE : word[1] == "ring" ? RESET_RING : RESET_BOTH;
         ok = (word[1] == "core" || word[1] == "ring" || word[1] == "both")
              && parse_decimal(word[2], command.number) && command.number > 0;
+        command.early = count == 4;
+        ok = ok && (count == 3 || (word[1] == "ring" && word[3] == "early"));
       end
+      if (ok && bit95_mode != "" && command.op inside {RING_WRITE, RING_QUEUE} && command.address == ADDR_CONTROL)
+        fail($sformatf("%s line %0d writes CONTROL, which a 1.0 host (+bit95) never does", path, line_number));
 
       if (!ok)
         fail($sformatf("%s line %0d cannot be read: %s", path, line_number, line));
@@ -711,8 +916,12 @@
     end
     $fclose(fd);
 
-    if (next_east != east_blocks)
-      fail($sformatf("the program expects %0d east blocks, east.hex holds %0d", next_east, east_blocks));
+    // The other outcomes of either blocks follow all others in east.hex, in program order.
+    foreach (others[i])
+      if (others[i] != next_east + i)
+        fail($sformatf("other outcome %0d of the program is east %0d, not %0d", i, others[i], next_east + i));
+    if (next_east + others.size() != east_blocks)
+      fail($sformatf("the program expects %0d east blocks, east.hex holds %0d", next_east + others.size(), east_blocks));
   endfunction
 
   // Frames of the expected data are checked once, so a framing error later is the design's.
@@ -737,26 +946,49 @@
       @(negedge clk);
   endtask
 
-  task automatic send_block(int number, int east, start_t start, longint gap);
+  task automatic send_block(command_t command);
     longint target;
+    longint drive;
     int record;
+    int number;
 
+    number = int'(command.number);
     if (record_count == MAX_RECORDS) begin
       fail("too many blocks in one program");
       return;
     end
-    @(negedge clk);
-    if (start == START_NOW || last_block_start < 0)
-      target = cycle + 1;
-    else
-      target = last_block_start + (start == START_GAP ? gap : T);
-    watchdog_cycle = (target > cycle ? target : cycle) + BLOCK_BEATS + 64;
-    wait_cycle(target - 1);
+    if (command.start == START_EDGE) begin
+      // The first beat is driven half a period before its rising edge, or at
+      // once if that time has passed, which still leaves a picosecond or more.
+      if (off_changes == 0) begin
+        fail("block at an edge after an off_enable change, but there was none");
+        return;
+      end
+      target = off_change_edges[off_changes - 1] + command.change_edge;
+      if (now_ps() >= edge_ps(target)) begin
+        fail($sformatf("clk edge %0d after the last off_enable change has passed", command.change_edge));
+        return;
+      end
+      watchdog_cycle = target + BLOCK_BEATS + 64;
+      drive = edge_ps(target) - clk_period_ps / 2;
+      if (drive > now_ps())
+        #(real'(drive - now_ps()) / 1000.0);
+    end else begin
+      @(negedge clk);
+      if (command.start == START_NOW || last_block_start < 0)
+        target = cycle + 1;
+      else
+        target = last_block_start + (command.start == START_GAP ? command.gap : T);
+      watchdog_cycle = (target > cycle ? target : cycle) + BLOCK_BEATS + 64;
+      wait_cycle(target - 1);
+    end
 
     record = record_count;
     record_count++;
     record_block[record] = number;
-    record_east[record] = east;
+    record_east[record] = command.east;
+    record_off[record] = command.off;
+    record_other[record] = command.other;
     record_row_first[record] = west_mem[number * BLOCK_BEATS][WEST_ROW_FIRST];
     record_row_last[record] = west_mem[number * BLOCK_BEATS][WEST_ROW_LAST];
     west_record = record;
@@ -765,10 +997,16 @@
     for (int beat = 0; beat < BLOCK_BEATS; beat++) begin
       west_valid = 1'b1;
       west_data = west_mem[number * BLOCK_BEATS + beat];
+      if (bit95_mode == "random")
+        west_data[WEST_OFF] = beat == 0 ? 1'b1 : 1'($urandom);
+      else if (bit95_mode == "x")
+        west_data[WEST_OFF] = 1'bx;
       @(negedge clk);
     end
     west_valid = 1'b0;
     west_data = '0;
+    if (bit95_mode == "x")
+      west_data[WEST_OFF] = 1'bx;
   endtask
 
   // Random blocks with random gaps on the west port and random flits on the ring,
@@ -797,10 +1035,14 @@
           gap = $urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 64);
       end
       west_data = data;
+      if (bit95_mode == "x")
+        west_data[WEST_OFF] = 1'bx;
       @(negedge clk);
     end
     west_valid = 1'b0;
     west_data = '0;
+    if (bit95_mode == "x")
+      west_data[WEST_OFF] = 1'bx;
     noise_ring = 1'b0;
   endtask
 
@@ -841,6 +1083,28 @@
       fail($sformatf("ring reset of %0.3f ns is under its minimum of 40 ns", $realtime - start));
   endtask
 
+  // Returns at the first ring edge of the reset, so that a block can follow it
+  // closely. The release runs on in the background.
+  task automatic reset_ring_early(longint cycles);
+    int changes;
+    @(posedge ring_clk);
+    #(RING_HALF_NS / 2);
+    changes = off_changes;
+    ring_rst_n = 1'b0;
+    fork
+      release_ring(cycles, $realtime);
+    join_none
+    wait (off_changes > changes);
+  endtask
+
+  task automatic release_ring(longint cycles, realtime start);
+    repeat (cycles) @(posedge ring_clk);
+    #(RING_HALF_NS / 2);
+    ring_rst_n = 1'b1;
+    if ($realtime - start < RING_RESET_MIN_NS)
+      fail($sformatf("ring reset of %0.3f ns is under its minimum of 40 ns", $realtime - start));
+  endtask
+
   // Both fall together and each rises on its own clock once the time has passed.
   task automatic reset_both(longint nanoseconds);
     realtime start;
@@ -886,7 +1150,7 @@
       SEND_BLOCK: begin
         if (!core_reset_seen)
           fail("block sent before any core reset");
-        send_block(int'(command.number), command.east, command.start, command.gap);
+        send_block(command);
       end
       IDLE: begin
         watchdog_cycle = cycle + command.number + 64;
@@ -905,7 +1169,10 @@
       end
       RESET_RING: begin
         watchdog_cycle = cycle + longint'($ceil(real'(command.number) * 10.0 / (clk_high + clk_low))) + 64;
-        reset_ring(command.number);
+        if (command.early)
+          reset_ring_early(command.number);
+        else
+          reset_ring(command.number);
       end
       RESET_BOTH: begin
         watchdog_cycle = cycle + longint'($ceil(real'(command.number + 10) / (clk_high + clk_low))) + 64;
@@ -981,6 +1248,12 @@
       record_late[i] = 1'b0;
       record_mismatches[i] = 0;
       record_candidate[i] = 0;
+      record_off[i] = OFF_CLEAR;
+      record_other[i] = -1;
+      record_bit95[i] = 1'b0;
+      record_seen[i] = 2'b01;
+      record_other_mismatches[i] = 0;
+      record_expected[i] = -1;
     end
     foreach (ring_answered[i]) begin
       ring_answered[i] = 1'b0;
@@ -993,6 +1266,17 @@
       wait (1'b0);
     end
     case_dir = {"tests/cases/", test_name, "/"};
+    void'($value$plusargs("bit95=%s", bit95_mode));
+    if (bit95_mode != "" && bit95_mode != "random" && bit95_mode != "x") begin
+      fail($sformatf("+bit95=%s: use random or x", bit95_mode));
+      finish_run();
+      wait (1'b0);
+    end
+    if (bit95_mode == "x")
+      west_data[WEST_OFF] = 1'bx;
+    if (bit95_mode != "")
+      $display("note: west_data[95] is %s on every beat, as a 1.0 sender may drive it",
+               bit95_mode == "x" ? "X" : "random (1 on sob beats)");
 
     west_blocks = count_hex_lines({case_dir, "west.hex"}, WEST_BITS / 4) / BLOCK_BEATS;
     east_blocks = count_hex_lines({case_dir, "east.hex"}, EAST_BITS / 4) / BLOCK_BEATS;
