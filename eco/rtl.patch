diff -ru a/rtl/nlf_in_dist.sv b/rtl/nlf_in_dist.sv
--- a/rtl/nlf_in_dist.sv
+++ b/rtl/nlf_in_dist.sv
@@ -12,11 +12,13 @@
   input  logic        cur_pair,
   input  logic        cur_lcopy,
   input  logic        params_valid,
+  input  logic        off_enable,
 
   output logic        start_valid,
   output block_tag_t  start_tag,
   output logic        ready_valid,
   output block_tag_t  ready_tag,
+  output logic        ready_off,
 
   output logic        qw_valid  [4],
   output logic        qw_buffer [4],
@@ -84,6 +86,7 @@
     .cur_pair      (cur_pair),
     .cur_lcopy     (cur_lcopy),
     .params_valid  (params_valid),
+    .off_enable    (off_enable),
     .block_active  (block_active),
     .tick          (tick),
     .top_on        (top_on),
@@ -102,7 +105,8 @@
     .start_valid   (start_valid),
     .start_tag     (start_tag),
     .ready_valid   (ready_valid),
-    .ready_tag     (ready_tag)
+    .ready_tag     (ready_tag),
+    .ready_off     (ready_off)
   );
 
   nlf_in_row_buffer u_row (
diff -ru a/rtl/nlf_in_frame.sv b/rtl/nlf_in_frame.sv
--- a/rtl/nlf_in_frame.sv
+++ b/rtl/nlf_in_frame.sv
@@ -10,6 +10,7 @@
   input  logic        cur_pair,
   input  logic        cur_lcopy,
   input  logic        params_valid,
+  input  logic        off_enable,       // synchronized CONTROL bit
 
   output logic        block_active,
   output logic [10:0] tick,             // cycles since the sob beat, 0 when idle
@@ -31,7 +32,8 @@
   output logic        start_valid,
   output block_tag_t  start_tag,
   output logic        ready_valid,
-  output block_tag_t  ready_tag
+  output block_tag_t  ready_tag,
+  output logic        ready_off
 );
 
   // The top halo is read from the line store once the top engines have
@@ -39,11 +41,14 @@
   localparam logic [10:0] TOP_START = 11'd592;
   localparam logic [10:0] READY_TICK = 11'd1100;
   localparam logic [10:0] LAST_TICK = 11'd1102;
+  localparam int WEST_OFF = 95;
 
   logic       synced;
   logic       next_buffer;
   block_tag_t tag_store [2];
   block_tag_t new_tag;
+  logic       store_off [2];            // off bit of each tag_store entry
+  logic       new_off;
 
   logic       sob;
   logic       block_start;
@@ -130,6 +135,8 @@
     new_tag.qp = port_data[WEST_QP_LSB +: 6];
   end
 
+  assign new_off = port_data[WEST_OFF] & off_enable;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       next_buffer <= 1'b0;
@@ -146,6 +153,7 @@
   always_ff @(posedge clk) begin
     if (capture) begin
       tag_store[next_buffer] <= new_tag;
+      store_off[next_buffer] <= new_off;
       first_in_row <= port_data[WEST_ROW_FIRST];
       last_in_row <= port_data[WEST_ROW_LAST];
       first_ctu_row <= port_data[WEST_CTU_FIRST];
@@ -192,8 +200,10 @@
   always_ff @(posedge clk) begin
     if (tick == READY_TICK) begin
       ready_tag <= tag_store[~buffer];
+      ready_off <= store_off[~buffer];
     end else if (tick == READY_TICK + 11'd1) begin
       ready_tag <= tag_store[buffer];
+      ready_off <= store_off[buffer];
     end
   end
 
diff -ru a/rtl/nlf_rd_decision.sv b/rtl/nlf_rd_decision.sv
--- a/rtl/nlf_rd_decision.sv
+++ b/rtl/nlf_rd_decision.sv
@@ -10,6 +10,7 @@
 
   input  logic                       compute_valid,
   input  block_tag_t                 compute_tag,
+  input  logic                       compute_off,
   input  logic                       compute_res_buffer,
 
   output logic                       lut_copy,
@@ -42,12 +43,14 @@
   // LOOKUP_LATENCY + 2 cycles after the previous block's last one. The schedule
   // puts a whole block of compute between them.
   block_tag_t tag_entry [2];
+  logic       entry_off [2];
   logic       buffer_entry [2];
   logic [1:0] entry_valid;
   logic       write_slot;
   logic       lookup_slot;
   logic       head_slot;
   block_tag_t head_tag;
+  logic       head_off;
   logic       head_buffer;
   logic       lookup_copy;
   logic [5:0] lookup_qp;
@@ -58,6 +61,7 @@
   always_ff @(posedge clk) begin
     if (compute_valid) begin
       tag_entry[write_slot] <= compute_tag;
+      entry_off[write_slot] <= compute_off;
       buffer_entry[write_slot] <= compute_res_buffer;
     end
   end
@@ -84,6 +88,7 @@
   end
 
   assign head_tag = tag_entry[head_slot];
+  assign head_off = entry_off[head_slot];
   assign head_buffer = buffer_entry[head_slot];
   assign lookup_copy = tag_entry[lookup_slot].lcopy;
   assign lookup_qp = tag_entry[lookup_slot].qp;
@@ -357,6 +362,8 @@
   end
 
   // RESULT
+  // A block sent with off takes candidate 0. Forced follows params_valid
+  // alone, since result_tag takes the tag unchanged.
   logic [3:0]              result_candidate;
   logic                    result_buffer;
   block_tag_t              result_tag;
@@ -364,7 +371,7 @@
 
   always_ff @(posedge clk) begin
     if (decide) begin
-      result_candidate <= head_tag.params_valid ? best_index : 4'd0;
+      result_candidate <= (head_tag.params_valid & ~head_off) ? best_index : 4'd0;
       result_buffer <= head_buffer;
       result_tag <= head_tag;
     end
diff -ru a/rtl/nlf_ring_node.sv b/rtl/nlf_ring_node.sv
--- a/rtl/nlf_ring_node.sv
+++ b/rtl/nlf_ring_node.sv
@@ -22,7 +22,10 @@
   // FROM THE PARAMETER STORE
   input  logic          xfer_ack,
   input  logic          commit_ack,
-  input  logic [4:0]    core_status     // copy_busy, core_in_reset, pair_busy, active_pair, params_valid
+  input  logic [4:0]    core_status,    // copy_busy, core_in_reset, pair_busy, active_pair, params_valid
+
+  // TO THE DISTRIBUTOR
+  output logic          off_enable
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4E4C_4631;
@@ -30,6 +33,7 @@
   localparam logic [15:0] ADDR_STATUS = 16'h0001;
   localparam logic [15:0] ADDR_CLEAR = 16'h0002;
   localparam logic [15:0] ADDR_COMMIT = 16'h0003;
+  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
   localparam logic [15:0] ADDR_WADDR = 16'h0010;
   localparam logic [11:0] PAGE_WDATA = 12'h002;     // 0x0020 to 0x002F
   localparam logic [9:0]  PAGE_LAMBDA = 10'h004;    // 0x0100 to 0x013F
@@ -76,6 +80,7 @@
   logic       hit_status;
   logic       hit_clear;
   logic       hit_commit;
+  logic       hit_control;
   logic       hit_waddr;
   logic       hit_wdata;
   logic       hit_lambda;
@@ -88,6 +93,7 @@
   assign hit_status = flit_address == ADDR_STATUS;
   assign hit_clear = flit_address == ADDR_CLEAR;
   assign hit_commit = flit_address == ADDR_COMMIT;
+  assign hit_control = flit_address == ADDR_CONTROL;
   assign hit_waddr = flit_address == ADDR_WADDR;
   assign hit_wdata = flit_address[15:4] == PAGE_WDATA;
   assign hit_lambda = flit_address[15:6] == PAGE_LAMBDA;
@@ -130,6 +136,15 @@
 
   assign clear_write = write_taken & hit_clear;
 
+  // CONTROL
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      off_enable <= 1'b0;
+    end else if (write_taken && hit_control) begin
+      off_enable <= flit_data[0];
+    end
+  end
+
   // CLOCK GATES
   logic stage_clk;
   logic hold_clk;
@@ -337,6 +352,9 @@
     if (hit_status) begin
       read_value = {19'd0, status};
     end
+    if (hit_control) begin
+      read_value = {31'd0, off_enable};
+    end
     if (hit_waddr) begin
       read_value = {26'd0, waddr};
     end
diff -ru a/rtl/nlf_top.sv b/rtl/nlf_top.sv
--- a/rtl/nlf_top.sv
+++ b/rtl/nlf_top.sv
@@ -76,8 +76,10 @@
   block_tag_t start_tag;
   logic       ready_valid;
   block_tag_t ready_tag;
+  logic       ready_off;
   logic       compute_valid;
   block_tag_t compute_tag;
+  logic       compute_off;
   logic       compute_res_buffer;
   logic       out_valid;
   block_tag_t out_tag;
@@ -111,6 +113,8 @@
   logic           xfer_ack;
   logic           commit_ack;
   logic [4:0]     core_status;
+  logic           off_enable;
+  logic           off_enable_sync;
 
   // ENGINE PORTS
   logic                     wt_valid [4];
@@ -140,10 +144,12 @@
     .cur_pair     (cur_pair),
     .cur_lcopy    (cur_lcopy),
     .params_valid (params_valid),
+    .off_enable   (off_enable_sync),
     .start_valid  (start_valid),
     .start_tag    (start_tag),
     .ready_valid  (ready_valid),
     .ready_tag    (ready_tag),
+    .ready_off    (ready_off),
     .qw_valid     (qw_valid),
     .qw_buffer    (qw_buffer),
     .qw_addr      (qw_addr),
@@ -169,7 +175,14 @@
     .table_rates    (table_rates),
     .xfer_ack       (xfer_ack),
     .commit_ack     (commit_ack),
-    .core_status    (core_status)
+    .core_status    (core_status),
+    .off_enable     (off_enable)
+  );
+
+  nlf_sync u_off_sync (
+    .clk (clk),
+    .d   (off_enable),
+    .q   (off_enable_sync)
   );
 
   // PARAMETER STORE
@@ -210,6 +223,7 @@
     .rst_n              (seq_rst_n),
     .ready_valid        (ready_valid),
     .ready_tag          (ready_tag),
+    .ready_off          (ready_off),
     .wmem_write         (wmem_write),
     .wmem_pair          (wmem_pair),
     .wmem_addr          (wmem_addr),
@@ -222,6 +236,7 @@
     .wt_data            (wt_data),
     .compute_valid      (compute_valid),
     .compute_tag        (compute_tag),
+    .compute_off        (compute_off),
     .compute_res_buffer (compute_res_buffer)
   );
 
@@ -237,6 +252,7 @@
     .dist_sum           (dist_sum),
     .compute_valid      (compute_valid),
     .compute_tag        (compute_tag),
+    .compute_off        (compute_off),
     .compute_res_buffer (compute_res_buffer),
     .lut_copy           (lut_copy),
     .lut_qp             (lut_qp),
diff -ru a/rtl/nlf_weight_seq.sv b/rtl/nlf_weight_seq.sv
--- a/rtl/nlf_weight_seq.sv
+++ b/rtl/nlf_weight_seq.sv
@@ -6,6 +6,7 @@
   input  logic                   rst_n,
   input  logic                   ready_valid,
   input  block_tag_t             ready_tag,
+  input  logic                   ready_off,
   input  logic                   wmem_write,
   input  logic                   wmem_pair,
   input  logic [5:0]             wmem_addr,
@@ -18,6 +19,7 @@
   output logic [WEIGHT_BITS-1:0] wt_data [4],
   output logic                   compute_valid,
   output block_tag_t             compute_tag,
+  output logic                   compute_off,
   output logic                   compute_res_buffer
 );
 
@@ -37,6 +39,7 @@
   // READY QUEUE
   logic [1:0] queue_count;
   block_tag_t queue_tag [2];
+  logic       queue_off [2];
   logic       start;
 
   always_ff @(posedge clk) begin
@@ -44,24 +47,31 @@
       queue_count <= '0;
       queue_tag[0] <= '0;
       queue_tag[1] <= '0;
+      queue_off[0] <= 1'b0;
+      queue_off[1] <= 1'b0;
     end else begin
       case ({ready_valid, start})
         2'b10: begin
           if (queue_count != 2'd2) begin
             queue_tag[queue_count[0]] <= ready_tag;
+            queue_off[queue_count[0]] <= ready_off;
             queue_count <= queue_count + 1'b1;
           end
         end
         2'b01: begin
           queue_tag[0] <= queue_tag[1];
+          queue_off[0] <= queue_off[1];
           queue_count <= queue_count - 1'b1;
         end
         2'b11: begin
           if (queue_count == 2'd1) begin
             queue_tag[0] <= ready_tag;
+            queue_off[0] <= ready_off;
           end else begin
             queue_tag[0] <= queue_tag[1];
+            queue_off[0] <= queue_off[1];
             queue_tag[1] <= ready_tag;
+            queue_off[1] <= ready_off;
           end
         end
         default: begin
@@ -282,11 +292,13 @@
     if (!rst_n) begin
       compute_valid <= 1'b0;
       compute_tag <= '0;
+      compute_off <= 1'b0;
       compute_res_buffer <= 1'b0;
     end else begin
       compute_valid <= start;
       if (start) begin
         compute_tag <= queue_tag[0];
+        compute_off <= queue_off[0];
         compute_res_buffer <= next_res;
       end
     end
