diff -Nru a/tb/qae_clk_sel_tb.sv b/tb/qae_clk_sel_tb.sv
--- a/tb/qae_clk_sel_tb.sv
+++ b/tb/qae_clk_sel_tb.sv
@@ -1,12 +1,42 @@
 `timescale 1ns/1ps
 // Clock selector alone: switch time and narrowest clk_q pulse under repeated switching
+package qae_clk_sel_tb_pkg;
+  int enable_overlaps = 0;
+endpackage
+
+// selector interlock, at every edge of both sources
+module qae_clk_sel_probe (
+  input logic clk_a,
+  input logic clk_b,
+  input logic enable_a,
+  input logic enable_b
+);
+  import qae_clk_sel_tb_pkg::*;
+
+  always @(posedge clk_a or negedge clk_a or posedge clk_b or negedge clk_b)
+    assert (!(enable_a === 1'b1 && enable_b === 1'b1))
+    else begin
+      enable_overlaps++;
+      $error("qae_clk_sel: both enables high at %0.3f ns", $realtime);
+    end
+endmodule
+
+bind qae_clk_sel qae_clk_sel_probe u_enable_probe (
+  .clk_a(clk_a),
+  .clk_b(clk_b),
+  .enable_a(enable_a),
+  .enable_b(enable_b)
+);
+
 module qae_clk_sel_tb;
+  import qae_clk_sel_tb_pkg::*;
 
   localparam real PERIOD_A = 1.25;
   localparam real PERIOD_B = 2.5;
   localparam real SWITCH_LIMIT_CYCLES = 8.0;
   localparam real PULSE_LIMIT_NS = 0.625;
   localparam int SWITCHES = 400;
+  localparam int REVERSALS = 200;
 
   logic clk_a = 1'b0;
   logic clk_b = 1'b0;
@@ -116,6 +146,61 @@
     end
   endtask
 
+  // Switch to target and reverse clk_sel 1 ps after the clk_pb edge at which sel_ack follows, the
+  // earliest change that the select rule allows. The new source's first edge may come after the
+  // reversal, so both switches are timed in one loop.
+  task automatic switch_and_reverse(bit target, output real cycles_there, output real cycles_back);
+    realtime there_start;
+    realtime back_start = -1.0;
+    bit there_done = 1'b0;
+    bit back_done = 1'b0;
+    sel = target;
+    there_start = $realtime;
+    cycles_there = 0.0;
+    cycles_back = 0.0;
+    while (!back_done) begin
+      @(posedge clk_out or posedge clk_a or posedge clk_b);
+      #0.001;
+      if (out_rise >= there_start && $realtime - out_rise < 0.002) begin
+        int source = source_of_edge();
+        if (source == -1) begin
+          fail("output edge made by neither source");
+        end else if (!there_done && (source == int'(target) || source == 2)) begin
+          there_done = 1'b1;
+          cycles_there = (out_rise - there_start) / PERIOD_B;
+        end else if (there_done && back_start >= 0.0 && (source == int'(!target) || source == 2)) begin
+          back_done = 1'b1;
+          cycles_back = (out_rise - back_start) / PERIOD_B;
+        end
+      end
+      if (back_start < 0.0 && sel_ack === target) begin
+        sel = !target;
+        back_start = $realtime;
+      end
+      if ($realtime - there_start > 8.0 * SWITCH_LIMIT_CYCLES * PERIOD_B) begin
+        fail($sformatf("switch to %0d and back not done after %0.1f ns (there %0d, reversed %0d)",
+                       target, $realtime - there_start, there_done, back_start >= 0.0));
+        back_done = 1'b1;
+      end
+    end
+    while (sel_ack !== !target) begin
+      @(posedge clk_b);
+      if ($realtime - there_start > 8.0 * SWITCH_LIMIT_CYCLES * PERIOD_B) begin
+        fail($sformatf("sel_ack still %b after switching back to %0d", sel_ack, !target));
+        break;
+      end
+    end
+  endtask
+
+  // planted fault, a reversal before sel_ack follows
+  task automatic reverse_early(bit target, real delay);
+    sel = target;
+    #(delay);
+    sel = !target;
+    repeat (24) @(posedge clk_b);
+    if (sel_ack !== !target) fail($sformatf("sel_ack %b after an early reversal to %0d", sel_ack, !target));
+  endtask
+
   // steady state: every output edge comes from the selected source
   task automatic check_steady(bit source, int edges);
     repeat (edges) begin
@@ -145,7 +230,11 @@
     real worst = 0.0;
     real worst_a = 0.0;
     real worst_b = 0.0;
+    real cycles_back;
+    real worst_back_a = 0.0;
+    real worst_back_b = 0.0;
     int seed = 1;
+    bit plant = $test$plusargs("plant_early_reversal");
     void'($value$plusargs("seed=%d", seed));
     random_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
 
@@ -163,14 +252,45 @@
       check_steady(target, 4);
     end
 
+    // reversals in both directions, each pair followed by a plain switch
+    for (int i = 0; i < REVERSALS; i++) begin
+      bit target;
+      target = !sel;
+      #(real'(random_word() % 40000) / 1000.0 + 1.0);
+      if (plant) begin
+        reverse_early(target, 2.0 + 0.25 * real'(i % 32));
+      end else begin
+        switch_and_reverse(target, cycles, cycles_back);
+        if (cycles > worst) worst = cycles;
+        if (cycles_back > worst) worst = cycles_back;
+        if (target && cycles > worst_b) worst_b = cycles;
+        if (!target && cycles > worst_a) worst_a = cycles;
+        if (target && cycles_back > worst_back_a) worst_back_a = cycles_back;
+        if (!target && cycles_back > worst_back_b) worst_back_b = cycles_back;
+      end
+      check_steady(!target, 4);
+      #(real'(random_word() % 40000) / 1000.0 + 1.0);
+      switch_to(target, cycles);
+      if (cycles > worst) worst = cycles;
+      if (target && cycles > worst_b) worst_b = cycles;
+      if (!target && cycles > worst_a) worst_a = cycles;
+      check_steady(target, 4);
+    end
+
     $display("switches %0d, to clk_pb at most %0.2f cycles, to clk_pa at most %0.2f cycles of clk_pb",
-             SWITCHES, worst_b, worst_a);
+             SWITCHES + (plant ? 1 : 3) * REVERSALS, worst_b, worst_a);
+    if (plant)
+      $display("reversals %0d, planted before sel_ack followed", REVERSALS);
+    else
+      $display("reversals %0d at the clk_pb edge where sel_ack followed, back to clk_pa at most %0.2f cycles, back to clk_pb at most %0.2f cycles of clk_pb",
+               REVERSALS, worst_back_a, worst_back_b);
     $display("narrowest clk_q high %0.3f ns, low %0.3f ns", min_high, min_low);
     $display("FIGURE selector_switch_cycles_max %0.2f", worst);
     $display("FIGURE selector_min_pulse_ns %0.3f", min_high < min_low ? min_high : min_low);
     if (worst > SWITCH_LIMIT_CYCLES) fail($sformatf("switch took %0.2f cycles of clk_pb", worst));
     if (min_high < PULSE_LIMIT_NS || min_low < PULSE_LIMIT_NS)
       fail($sformatf("clk_q pulse of %0.3f ns", min_high < min_low ? min_high : min_low));
+    if (enable_overlaps > 0) fail($sformatf("both selector enables high at %0d edges", enable_overlaps));
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
     $finish;
diff -Nru a/tb/qae_tb.sv b/tb/qae_tb.sv
--- a/tb/qae_tb.sv
+++ b/tb/qae_tb.sv
@@ -557,6 +557,13 @@
     command_source.push_back(c);
   endfunction
 
+  // first cmd_ready after a core reset
+  realtime core_open_at = 0.0;
+
+  always @(posedge clk_mesh)
+    if (!rst_q_n) core_open_at = 0.0;
+    else if (cmd_ready && core_open_at == 0.0) core_open_at = $realtime;
+
   // first cmd_ready after a mesh reset, and when one watched command was taken
   realtime cmd_ready_first_at = 0.0;
   int watched_tag = -1;
@@ -2806,8 +2813,58 @@
       end
     endtask
 
+    // STATUS from the first clk_reg cycle after a core reset to the end of the automatic flush.
+    // The flush has ended once cmd_ready rises, which trails it by up to four clk_mesh cycles, so
+    // a read answered before that must show flush_done at 0. STATUS may trail the flush by three
+    // clk_reg cycles, so a read asked that long after cmd_ready must show 1.
+    task automatic watch_flush_done();
+      bit [31:0] value;
+      realtime asked;
+      realtime released;
+      realtime wrong_at;
+      int in_flush;
+      int wrong;
+      bit done_seen;
+      bit finished;
+      released = $realtime;
+      wrong_at = 0.0;
+      in_flush = 0;
+      wrong = 0;
+      done_seen = 1'b0;
+      finished = 1'b0;
+      while (!finished) begin
+        asked = $realtime;
+        reg_read(REG_STATUS, value);
+        if (core_open_at == 0.0) begin
+          in_flush++;
+          if (value[0] && wrong == 0) wrong_at = asked;
+          if (value[0]) wrong++;
+        end else if (asked >= core_open_at + 3.0 * period_reg) begin
+          if (!value[0])
+            fail($sformatf("STATUS %h asked at %0.1f ns: flush_done still 0 after the automatic flush ended (cmd_ready at %0.1f ns)",
+                           value, asked, core_open_at));
+          finished = 1'b1;
+        end
+        if (done_seen && !value[0])
+          fail($sformatf("STATUS %h asked at %0.1f ns: flush_done fell again after the automatic flush", value, asked));
+        done_seen |= value[0];
+        if (!finished && $realtime - released > 20000.0) begin
+          fail("cmd_ready never rose after the core reset");
+          finished = 1'b1;
+        end
+      end
+      if (in_flush == 0) fail("no STATUS read was answered inside the automatic flush");
+      if (wrong > 0)
+        fail($sformatf("STATUS.flush_done read 1 in %0d of %0d reads inside the automatic flush after the core reset, the first asked at %0.1f ns (released at %0.1f ns, cmd_ready at %0.1f ns)",
+                       wrong, in_flush, wrong_at, released, core_open_at));
+      note($sformatf("STATUS after the core reset: %0d reads inside the automatic flush, cmd_ready at %0.1f ns",
+                     in_flush, core_open_at));
+    endtask
+
     // a command sits at the port when the reset ends, so the first open cycle carries it
     task automatic run_reset_q();
+      bit [31:0] status;
+      int completions_before;
       configure(7'd5, 7'd32, 8'h70, 64);
       setup_queue(40, 40'h06_0000_0000, 3, 40000);
       setup_queue(41, 40'h06_0000_0100, 4, 0);
@@ -2851,6 +2908,31 @@
       flush();
       audit(40, 42);
 
+      // STATUS.flush_done through the automatic flush of a core reset in traffic
+      mixed_traffic(40, 42, 400, 5);
+      completions_before = completions_seen;
+      while (completions_seen < completions_before + 150) @(posedge clk_mesh);
+      reg_read(REG_STATUS, status);
+      if (!status[0]) fail($sformatf("STATUS %h before the core reset: flush_done 0 with no flush running", status));
+      set_pin_rst_q_n(1'b0);
+      make_uncertain();
+      reset_core_registers();
+      command_source.delete();
+
+      // Six clk_reg cycles of reset leave STATUS time to follow it. The reset ends just after a
+      // rising clk_reg edge, so the first read is taken at the next.
+      #60.0;
+      @(posedge clk_reg);
+      #1.0;
+      first_open_after_core_reset = 1'b1;
+      set_pin_rst_q_n(1'b1);
+      watch_flush_done();
+      setup_queue_again(40, 40'h06_0000_0000, 3);
+      setup_queue_again(41, 40'h06_0000_0100, 4);
+      setup_queue_again(42, 40'h06_0000_0200, 3);
+      enable(1'b1);
+      wait_quiet();
+
       // a core reset on an idle block disables every queue until QCFG is written again
       for (int queue = 0; queue < QUEUES; queue++)
         if (queue < 40 || queue > 42) reg_write(reg_qcfg(queue), {1'b1, 19'h0, 4'd2, 8'(queue)});
