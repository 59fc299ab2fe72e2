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
