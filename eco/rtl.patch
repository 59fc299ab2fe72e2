diff -ruN a/rtl/qae_cmd_buf.sv b/rtl/qae_cmd_buf.sv
--- a/rtl/qae_cmd_buf.sv	2026-12-23 15:34:13.914637600 +0000
+++ b/rtl/qae_cmd_buf.sv	2026-12-23 15:54:18.264465695 +0000
@@ -1,7 +1,10 @@
 // Command buffer with age matrix and oldest-ready issue.
 // Every accepted command keeps its entry until the commit stage gives it a final outcome, so an
 // operation that is squashed or waits for a fill simply becomes ready again and keeps its age.
-// One entry is always left free for a wake-up from the waiter lists.
+// One entry is always left free for a wake-up from the waiter lists. An entry that missed is marked
+// as waiting for a fill until it issues again, which decides its LINK_ERROR at a mesh reset. An entry
+// that missed on its own line also keeps the line of that fill until a pass finds the line at S3,
+// and only such an entry lets a snoop to the line stay in its hold window.
 module qae_cmd_buf
   import qae_pkg::*;
 #(
@@ -48,8 +51,12 @@
 
   input  logic [MISS_ENTRIES-1:0] entry_done,
   input  logic                any_event,
+  input  logic                filled_valid,
+  input  logic [2:0]          filled_entry,
+  input  logic [7:0]          filled_line,
+  input  logic                miss_own_line,
 
-  input  logic [QUEUE_W-1:0]  probe_queue,
+  input  logic [7:0]          probe_line,
   output logic                probe_hit
 );
 
@@ -62,6 +69,10 @@
   logic [2:0]          state [CMD_DEPTH];
   logic [2:0]          wait_entry [CMD_DEPTH];
   logic                link_error [CMD_DEPTH];
+  logic                fill_wait [CMD_DEPTH];
+  logic                line_wait [CMD_DEPTH];
+  logic                fill_seen [CMD_DEPTH];
+  logic [7:0]          fill_line [CMD_DEPTH];
   logic [CMD_DEPTH-1:0][63:0]         payload;
   logic [CMD_DEPTH-1:0][QUEUE_W-1:0]  queue;
   logic [CMD_DEPTH-1:0][1:0]          opcode;
@@ -132,7 +143,7 @@
   always_comb begin
     probe_hit = 1'b0;
     for (int i = 0; i < CMD_DEPTH; i++) begin
-      if (used[i] && queue[i] == probe_queue) begin
+      if (fill_seen[i] && fill_line[i] == probe_line) begin
         probe_hit = 1'b1;
       end
     end
@@ -217,12 +228,17 @@
     end
   end
 
-  // entry state
+  // entry state and fill waits
+  // The line of a fill is taken only by an entry that missed on that line and waits for its miss
+  // entry, or whose result names the entry of the fill acknowledged in the same cycle. A flush
+  // completion gives no line. A later fill into the same way and set means the line was given up.
   always_ff @(posedge clk) begin
     for (int i = 0; i < CMD_DEPTH; i++) begin
       if (!rst_q_n) begin
         state[i] <= E_FREE;
         link_error[i] <= 1'b0;
+        fill_wait[i] <= 1'b0;
+        fill_seen[i] <= 1'b0;
       end else if (!rst_eng_n) begin
         if (state[i] == E_FLIGHT) begin
           state[i] <= E_READY;
@@ -231,9 +247,15 @@
           state[i] <= E_READY;
           link_error[i] <= 1'b1;
         end
+        if (fill_wait[i]) begin
+          link_error[i] <= 1'b1;
+        end
+        fill_wait[i] <= 1'b0;
+        fill_seen[i] <= 1'b0;
       end else begin
         if (issue_take && issue_index == INDEX_W'(i)) begin
           state[i] <= E_FLIGHT;
+          fill_wait[i] <= 1'b0;
         end
         if (result_valid && result_index == INDEX_W'(i)) begin
           case (result_action)
@@ -243,6 +265,17 @@
             default: state[i] <= any_event ? E_READY : E_WAIT_ANY;
           endcase
           wait_entry[i] <= result_entry;
+          fill_wait[i] <= result_action == RES_WAIT_ENTRY || result_action == RES_WAIT_ANY;
+          line_wait[i] <= result_action == RES_WAIT_ENTRY && miss_own_line;
+          // A pass that found its line at S3 ends the wait. A miss keeps it, because a pass right
+          // behind its own fill can miss on tags that are not forwarded.
+          if (result_action == RES_FREE || result_action == RES_READY) begin
+            fill_seen[i] <= 1'b0;
+          end else if (result_action == RES_WAIT_ENTRY && miss_own_line && filled_valid
+                       && filled_entry == result_entry) begin
+            fill_seen[i] <= 1'b1;
+            fill_line[i] <= filled_line;
+          end
         end
         if ((kill1_valid && kill1_index == INDEX_W'(i)) || (kill2_valid && kill2_index == INDEX_W'(i))) begin
           state[i] <= E_READY;
@@ -250,6 +283,13 @@
         if (state[i] == E_WAIT_ENTRY && entry_done[wait_entry[i]]) begin
           state[i] <= E_READY;
         end
+        if (state[i] == E_WAIT_ENTRY && line_wait[i] && filled_valid && wait_entry[i] == filled_entry) begin
+          fill_seen[i] <= 1'b1;
+          fill_line[i] <= filled_line;
+        end else if (!(result_valid && result_index == INDEX_W'(i)) && fill_seen[i] && filled_valid
+                     && filled_line == fill_line[i]) begin
+          fill_seen[i] <= 1'b0;
+        end
         if (state[i] == E_WAIT_ANY && any_event) begin
           state[i] <= E_READY;
         end
diff -ruN a/rtl/qae_core.sv b/rtl/qae_core.sv
--- a/rtl/qae_core.sv	2026-12-23 15:34:13.914912124 +0000
+++ b/rtl/qae_core.sv	2026-12-23 15:34:38.120271969 +0000
@@ -84,7 +84,11 @@
   logic [INDEX_W-1:0]  kill2_index;
   logic [MISS_ENTRIES-1:0] entry_done;
   logic                any_event;
-  logic [QUEUE_W-1:0]  probe_queue;
+  logic                filled_valid;
+  logic [2:0]          filled_entry;
+  logic [7:0]          filled_line;
+  logic                miss_own_line;
+  logic [7:0]          probe_line;
   logic                probe_hit;
 
   // waiter lists
@@ -220,7 +224,11 @@
     .kill2_index      (kill2_index),
     .entry_done       (entry_done),
     .any_event        (any_event),
-    .probe_queue      (probe_queue),
+    .filled_valid     (filled_valid),
+    .filled_entry     (filled_entry),
+    .filled_line      (filled_line),
+    .miss_own_line    (miss_own_line),
+    .probe_line       (probe_line),
     .probe_hit        (probe_hit)
   );
 
@@ -484,7 +492,11 @@
     .busy4_line        (busy4_line),
     .entry_done        (entry_done),
     .any_event         (any_event),
-    .probe_queue       (probe_queue),
+    .filled_valid      (filled_valid),
+    .filled_entry      (filled_entry),
+    .filled_line       (filled_line),
+    .miss_own_line     (miss_own_line),
+    .probe_line        (probe_line),
     .probe_hit         (probe_hit)
   );
 
diff -ruN a/rtl/qae_own.sv b/rtl/qae_own.sv
--- a/rtl/qae_own.sv	2026-12-23 15:34:13.915127337 +0000
+++ b/rtl/qae_own.sv	2026-12-23 15:34:38.119597155 +0000
@@ -109,7 +109,11 @@
   // command buffer
   output logic [MISS_ENTRIES-1:0] entry_done,
   output logic                any_event,
-  output logic [QUEUE_W-1:0]  probe_queue,
+  output logic                filled_valid,
+  output logic [2:0]          filled_entry,
+  output logic [7:0]          filled_line,
+  output logic                miss_own_line,
+  output logic [7:0]          probe_line,
   input  logic                probe_hit
 );
 
@@ -218,7 +222,6 @@
   logic                hold_valid [HOLDS];
   // verilator lint_off MULTIDRIVEN
   logic [HOLDS-1:0][7:0]          hold_line;
-  logic [HOLDS-1:0][QUEUE_W-1:0]  hold_queue;
   logic [HOLDS-1:0][15:0]         hold_count;
   // verilator lint_on MULTIDRIVEN
   logic [2:0]          hold_next;
@@ -281,17 +284,21 @@
     miss_entry = low_free;
     alloc_valid = 1'b0;
     alloc_upgrade = 1'b0;
+    miss_own_line = 1'b0;
     if (!miss_closed) begin
       if (any_free) begin
         miss_action = RES_WAIT_ENTRY;
         alloc_valid = miss_valid;
         alloc_upgrade = miss_hit;
+        miss_own_line = 1'b1;
       end
+      // The line is the victim of this entry, whose fill brings another line.
       for (int e = ENTRIES - 1; e >= 0; e--) begin
         if (entry_placed[e] && entry_set[e] == miss_line[5:0] && miss_tag_match[entry_way[e]]) begin
           miss_action = RES_WAIT_ENTRY;
           miss_entry = 3'(e);
           alloc_valid = 1'b0;
+          miss_own_line = 1'b0;
         end
       end
       for (int e = ENTRIES - 1; e >= 0; e--) begin
@@ -299,6 +306,7 @@
           miss_action = RES_WAIT_ENTRY;
           miss_entry = 3'(e);
           alloc_valid = 1'b0;
+          miss_own_line = 1'b1;
         end
       end
     end
@@ -904,22 +912,26 @@
   logic                hold_hit;
   logic                alloc_hold;
   logic [7:0]          alloc_hold_line;
-  logic [QUEUE_W-1:0]  alloc_hold_queue;
 
   always_comb begin
     hold_hit = 1'b0;
-    probe_queue = '0;
     for (int h = 0; h < HOLDS; h++) begin
       if (hold_valid[h] && hold_count[h] != 16'd0 && hold_line[h] == snoop_id) begin
         hold_hit = 1'b1;
-        probe_queue = hold_queue[h];
       end
     end
   end
 
   assign alloc_hold = ack_push;
   assign alloc_hold_line = {entry_way[ack_entry], entry_set[ack_entry]};
-  assign alloc_hold_queue = entry_queue[ack_entry];
+  assign probe_line = snoop_id;
+
+  // fill acknowledged, seen by the command buffer in the cycle of its entry_done
+  always_ff @(posedge clk) begin
+    filled_valid <= rst_eng_n && ack_push;
+    filled_entry <= ack_entry;
+    filled_line <= alloc_hold_line;
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_eng_n) begin
@@ -946,7 +958,7 @@
     logic count_load;
     logic count_clk;
 
-    // line and queue of the slot
+    // line of the slot
     assign line_load = rst_eng_n && alloc_hold && hold_next == 3'(h);
 
     qae_clock_gate u_gate_hold_line (
@@ -958,7 +970,6 @@
 
     always_ff @(posedge line_clk) begin
       hold_line[h] <= alloc_hold_line;
-      hold_queue[h] <= alloc_hold_queue;
     end
 
     // window count
diff -ruN a/rtl/qae_regs.sv b/rtl/qae_regs.sv
--- a/rtl/qae_regs.sv	2026-12-23 15:34:13.915492050 +0000
+++ b/rtl/qae_regs.sv	2026-12-23 17:31:10.266815258 +0000
@@ -179,6 +179,7 @@
   logic [31:0]   access_wdata;
   logic [6:0]    access_queue;
   logic          access_table;
+  logic          access_link;
   logic          access_cfg;
 
   qae_sync u_sync_request (
@@ -196,6 +197,7 @@
   );
 
   assign access_table = access_word[9:8] == 2'b01;
+  assign access_link = access_word == ADDR_WINDOW || access_word == ADDR_HOLD || access_word == ADDR_NODE;
   assign access_cfg = access_word[0];
   assign access_queue = access_word[7:1];
 
@@ -229,7 +231,10 @@
           end
         end
         ACCESS: begin
-          if (access_wr && access_table && access_cfg) begin
+          // WINDOW, HOLD and NODE belong to the link reset, so an access to them waits it out.
+          if (access_link && !rst_eng_n) begin
+            state <= ACCESS;
+          end else if (access_wr && access_table && access_cfg) begin
             state <= INIT;
             qt_init_valid <= 1'b1;
           end else begin
diff -ruN a/rtl/qae_slot_pipe.sv b/rtl/qae_slot_pipe.sv
--- a/rtl/qae_slot_pipe.sv	2026-12-23 15:34:13.915602447 +0000
+++ b/rtl/qae_slot_pipe.sv	2026-12-23 15:34:13.924976711 +0000
@@ -599,12 +599,15 @@
 
   // An operation whose ticket came from a speculative stage repeats that operation's behind
   // outcome, because the counter did not move. If a write to the queue's counters came between
-  // the two, the repeat is not safe and the operation is squashed instead.
+  // the two, the repeat is not safe and the operation is squashed instead. It is squashed as well
+  // while a snoop has a line closed, and issues again with its real ticket. A repeat looked up the
+  // slot of its guessed ticket, so the drain cannot see which line it repeats from, and a run of
+  // repeats could hold the snoop back for as long as it lasts, or outlast the answer.
   assign s3_chain_near = s3_source == 2'd1;
   assign s3_chain_far = s3_source == 2'd2;
   assign s4_wrote_queue = s4_valid && (s4_wr_tail || s4_wr_head) && s4_queue == s3_queue;
   assign s3_chained = (s3_chain_near && s4_behind) || (s3_chain_far && s5_behind);
-  assign s3_chain_squash = s3_chain_far && s5_behind && s4_wrote_queue;
+  assign s3_chain_squash = (s3_chain_far && s5_behind && s4_wrote_queue) || (s3_chained && closed_valid);
 
   always_comb begin
     s3_miss = 1'b0;
