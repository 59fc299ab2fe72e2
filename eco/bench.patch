diff -ruN a/tb/qae_tb.sv b/tb/qae_tb.sv
--- a/tb/qae_tb.sv	2026-12-23 22:51:58.654036014 +0000
+++ b/tb/qae_tb.sv	2026-12-23 22:55:11.416225677 +0000
@@ -557,9 +557,17 @@
     command_source.push_back(c);
   endfunction
 
+  // first cmd_ready after a mesh reset, and when one watched command was taken
+  realtime cmd_ready_first_at = 0.0;
+  int watched_tag = -1;
+  realtime watched_taken_at = 0.0;
+
   always @(posedge clk_mesh) begin
     automatic bit busy = cmd_valid;
+    if (!rst_mesh_n) cmd_ready_first_at = 0.0;
+    else if (cmd_ready && cmd_ready_first_at == 0.0) cmd_ready_first_at = $realtime;
     if (cmd_valid && cmd_ready) begin
+      if (int'(command_current.tag) == watched_tag) watched_taken_at = $realtime;
       accept_command(command_current);
       busy = 1'b0;
     end
@@ -621,6 +629,25 @@
     end
   end
 
+  // Transmit channels in a mesh reset. A monitor sees at each edge the flit launched at the
+  // edge before, so a flit seen at the third edge after rst_mesh_n falls was already leaving,
+  // and from the fourth on no transmit flitv may be 1 until the reset ends. An edge in the same
+  // time step as the fall is not counted.
+  int mesh_reset_edges = 0;
+
+  always @(posedge clk_mesh) begin
+    if (rst_mesh_n) mesh_reset_edges = 0;
+    else if ($realtime > mesh_reset_at) mesh_reset_edges++;
+    if (checks_on && mesh_reset_edges > 3) begin
+      if (chi_txreq_flitv)
+        fail($sformatf("REQ flit at clk_mesh edge %0d of a mesh reset", mesh_reset_edges));
+      if (chi_txrsp_flitv)
+        fail($sformatf("RSP flit at clk_mesh edge %0d of a mesh reset", mesh_reset_edges));
+      if (chi_txdat_flitv)
+        fail($sformatf("DAT flit at clk_mesh edge %0d of a mesh reset", mesh_reset_edges));
+    end
+  end
+
   // Every clocked output comes from a flop of its own clock, so in zero-delay simulation it
   // changes only at a rising edge, while that clock is high. A change while the clock is low
   // means the port was launched from the falling edge.
@@ -654,6 +681,19 @@
   transfer_t fills_open[int];
   transfer_t writebacks_open[int];
 
+  // snoop answers in the order taken, hold windows of filled lines and credit gaps
+  int snoop_order[$];
+  int last_answer_edge = 0;
+  realtime fill_acked_at[bit [41:0]];
+  int fill_hold[bit [41:0]];
+  int hold_ceiling = 64;
+  int credit_gaps = 0;
+  int credit_gap_history[$];
+  int rsp_credits_held = 0;
+  int dat_credits_held = 0;
+  int snoops_bounded = 0;
+  real snoop_bound_worst = 0.0;
+
   bit link_up = 1'b0;
   int credit_rsp = 0;
   int credit_snp = 0;
@@ -674,25 +714,6 @@
   int beat_gap_max = 0;
 
   always @(posedge clk_mesh) begin
-    if (!rst_mesh_n) begin
-      link_up = 1'b0;
-      credit_rsp = 0;
-      credit_snp = 0;
-      credit_dat = 0;
-      grant_req = 0;
-      grant_rsp = 0;
-      grant_dat = 0;
-    end else begin
-      if (chi_rxrsp_lcrdv) credit_rsp++;
-      if (chi_rxsnp_lcrdv) credit_snp++;
-      if (chi_rxdat_lcrdv) credit_dat++;
-      if (chi_rxrsp_lcrdv || chi_rxsnp_lcrdv || chi_rxdat_lcrdv) link_up = 1'b1;
-      if (credit_rsp > 15 || credit_snp > 15 || credit_dat > 15)
-        fail("more than 15 link credits granted on one channel");
-    end
-  end
-
-  always @(posedge clk_mesh) begin
     chi_txreq_lcrdv <= 1'b0;
     chi_txrsp_lcrdv <= 1'b0;
     chi_txdat_lcrdv <= 1'b0;
@@ -714,17 +735,41 @@
 
   int data_beats_sent[int];
 
+  // times of the first SNP credit after a reset and of the first snoop sent
+  realtime first_snp_credit_at = 0.0;
+  realtime first_snoop_sent_at = 0.0;
+
+  // Credits are counted in the process that sends, so that a flit can go out at the edge
+  // where its credit is first seen.
   always @(posedge clk_mesh) begin
     chi_rxrsp_flitv <= 1'b0;
     chi_rxsnp_flitv <= 1'b0;
     chi_rxdat_flitv <= 1'b0;
     if (!rst_mesh_n) begin
+      link_up = 1'b0;
+      credit_rsp = 0;
+      credit_snp = 0;
+      credit_dat = 0;
+      grant_req = 0;
+      grant_rsp = 0;
+      grant_dat = 0;
+      first_snp_credit_at = 0.0;
+      first_snoop_sent_at = 0.0;
       rsp_out.delete();
       snp_out.delete();
       dat_out.delete();
       held_beats.delete();
       held_until.delete();
-    end else if (link_up) begin
+    end else begin
+      if (chi_rxrsp_lcrdv) credit_rsp++;
+      if (chi_rxsnp_lcrdv) credit_snp++;
+      if (chi_rxdat_lcrdv) credit_dat++;
+      if (chi_rxrsp_lcrdv || chi_rxsnp_lcrdv || chi_rxdat_lcrdv) link_up = 1'b1;
+      if (chi_rxsnp_lcrdv && first_snp_credit_at == 0.0) first_snp_credit_at = $realtime;
+      if (credit_rsp > 15 || credit_snp > 15 || credit_dat > 15)
+        fail("more than 15 link credits granted on one channel");
+    end
+    if (rst_mesh_n && link_up) begin
       if (rsp_out.size() > 0 && credit_rsp > 0 && chance(send_percent)) begin
         automatic rsp_t answer = rsp_out.pop_front();
         if (answer.opcode == COMP_DBID_RESP && writebacks_open.exists(int'(answer.dbid)))
@@ -734,9 +779,12 @@
         credit_rsp--;
       end
       if (snp_out.size() > 0 && credit_snp > 0 && chance(send_percent)) begin
-        chi_rxsnp_flit <= snp_out.pop_front();
+        automatic bit [61:0] flit = snp_out.pop_front();
+        chi_rxsnp_flit <= flit;
         chi_rxsnp_flitv <= 1'b1;
         credit_snp--;
+        snoop_taken(int'(flit[14:7]));
+        if (first_snoop_sent_at == 0.0) first_snoop_sent_at = $realtime;
       end
       if (dat_out.size() > 0 && credit_dat > 0 && chance(send_percent)) begin
         automatic int pick = reorder_data ? random_range(0, dat_out.size() - 1) : 0;
@@ -770,6 +818,8 @@
     bit with_data;
     bit race;
     bit starved;
+    bit unheld;
+    int taken_edge;
     int beats;
     bit [1:0] ids;
     bit [511:0] data;
@@ -1020,6 +1070,8 @@
             fail($sformatf("CompAck for dbid %0d after %0d of 2 CompData beats", dbid,
                            data_beats_sent[dbid]));
           fill_busy.delete(fills_open[dbid].line);
+          fill_acked_at[fills_open[dbid].line] = $realtime;
+          fill_hold[fills_open[dbid].line] = hold_ceiling;
           fills_open.delete(dbid);
         end
       end
@@ -1122,8 +1174,84 @@
       set_owner(s.line, (s.kind == SNP_SHARED && (resp == RESP_SC || resp == RESP_SC_PD)) ?
                 HELD_SHARED : NOT_HELD);
     snoops[txn] = s;
+    check_snoop_bound(txn);
+  endfunction
+
+  // Snoop answer bound of the interface specification: 125 clk_q plus 18 clk_mesh cycles from
+  // the latest of the edge that takes the snoop, the departure of the answer before it and the
+  // end of the line's hold window, not counting cycles without an RSP or DAT credit.
+  localparam int SNOOP_BOUND_Q = 125;
+  localparam int SNOOP_BOUND_MESH = 18;
+  localparam realtime FIRST_MESH_EDGE = 0.55;
+
+  function automatic int mesh_edge(realtime at);
+    return int'($floor((at - FIRST_MESH_EDGE) / period_mesh + 0.5));
+  endfunction
+
+  function automatic int mesh_edge_after(realtime at);
+    return int'($ceil((at - FIRST_MESH_EDGE) / period_mesh - 0.001));
+  endfunction
+
+  // the slower clk_q source whenever the selector is on clk_pb or on its way
+  function automatic real clk_q_period();
+    return (clk_sel || clk_sel_ack) ? period_pb + 2.0 * drift_pb : period_pa;
+  endfunction
+
+  function automatic void snoop_taken(int txn);
+    if (!snoops.exists(txn)) return;
+    snoops[txn].taken_edge = mesh_edge($realtime) + 1;
+    snoop_order.push_back(txn);
   endfunction
 
+  function automatic void check_snoop_bound(int txn);
+    snoop_t s = snoops[txn];
+    int answer_edge = mesh_edge($realtime) - 1;
+    int start = s.taken_edge;
+    int position[$] = snoop_order.find_first_index(x) with (x == txn);
+    int counted;
+    real limit;
+    string reason = "taken";
+    if (position.size() == 0) return;
+    if (position[0] == 0 && last_answer_edge > start) begin
+      start = last_answer_edge;
+      reason = "answer before it";
+    end
+    snoop_order.delete(position[0]);
+    if (!s.unheld && fill_acked_at.exists(s.line) && mesh_edge(fill_acked_at[s.line]) < s.taken_edge) begin
+      int window_end = mesh_edge_after(fill_acked_at[s.line] + fill_hold[s.line] * clk_q_period());
+      if (window_end > start) begin
+        start = window_end;
+        reason = "hold window end";
+      end
+    end
+    if (answer_edge > last_answer_edge) last_answer_edge = answer_edge;
+    counted = answer_edge - start;
+    if (counted > 0 && start >= 0 && answer_edge < credit_gap_history.size())
+      counted -= credit_gap_history[answer_edge] - credit_gap_history[start];
+    limit = SNOOP_BOUND_Q * clk_q_period() + SNOOP_BOUND_MESH * period_mesh;
+    snoops_bounded++;
+    if (counted * period_mesh / limit > snoop_bound_worst) snoop_bound_worst = counted * period_mesh / limit;
+    if (counted * period_mesh > limit)
+      fail($sformatf("snoop of line %h answered %0d clk_mesh cycles after its %s, the limit is %0.2f ns",
+                     s.line, counted, reason, limit));
+  endfunction
+
+  // Credits that the block holds on RSP and DAT in the cycle before this edge, whose flits
+  // show only at this edge
+  always @(posedge clk_mesh) begin
+    rsp_credits_held -= int'(chi_txrsp_flitv);
+    dat_credits_held -= int'(chi_txdat_flitv);
+    if (rsp_credits_held <= 0 || dat_credits_held <= 0) credit_gaps++;
+    credit_gap_history.push_back(credit_gaps);
+    if (!rst_mesh_n) begin
+      rsp_credits_held = 0;
+      dat_credits_held = 0;
+    end else begin
+      rsp_credits_held += int'(chi_txrsp_lcrdv);
+      dat_credits_held += int'(chi_txdat_lcrdv);
+    end
+  end
+
   // monitors of the three outgoing channels
   always @(posedge clk_mesh) begin
     if (rst_mesh_n) begin
@@ -1162,6 +1290,9 @@
       release_snoop_answers.delete();
       foreach (snoops[i]) snoops[i].done = 1'b1;
       snoops_open = 0;
+      snoop_order.delete();
+      fill_acked_at.delete();
+      fill_hold.delete();
       foreach (owner[line]) set_owner(line, NOT_HELD);
     end
   endfunction
@@ -1174,6 +1305,7 @@
   typedef struct {
     bit [41:0] line;
     bit [4:0] kind;
+    bit unheld;
     int id;
   } snoop_request_t;
 
@@ -1183,7 +1315,7 @@
   realtime snoop_latency[int];
 
   // snoop record and flit
-  function automatic int open_snoop(bit [41:0] line, bit [4:0] kind);
+  function automatic int open_snoop(bit [41:0] line, bit [4:0] kind, bit unheld = 1'b0);
     snoop_t s;
     int txn;
     while (snoops.exists(next_snoop_txn) && !snoops[next_snoop_txn].done)
@@ -1198,6 +1330,8 @@
     s.with_data = 1'b0;
     s.race = 1'b0;
     s.starved = 1'b0;
+    s.unheld = unheld;
+    s.taken_edge = -1;
     s.beats = 0;
     s.ids = 2'b00;
     s.data = '0;
@@ -1269,7 +1403,7 @@
       r = snoop_requests.pop_front();
       peer_hold[r.line] = peer_hold.exists(r.line) ? peer_hold[r.line] + 1 : 1;
       wait_line_free(r.line);
-      txn = open_snoop(r.line, r.kind);
+      txn = open_snoop(r.line, r.kind, r.unheld);
       start = $realtime;
       wait_snoop_answer(txn);
       snoop_latency[r.id] = snoops[txn].answered - start;
@@ -1310,6 +1444,10 @@
     return read_mask(address) != 0;
   endfunction
 
+  function automatic bit on_link_side(bit [11:0] address);
+    return address == REG_WINDOW || address == REG_HOLD || address == REG_NODE;
+  endfunction
+
   function automatic void reset_core_registers();
     foreach (shadow[address])
       if (address == REG_CTRL || address == REG_POLL || address >= 12'h400) shadow[address] = 0;
@@ -1320,6 +1458,7 @@
   function automatic void reset_link_registers();
     shadow[REG_WINDOW] = 32'h0;
     shadow[REG_HOLD] = 32'd64;
+    hold_ceiling = 64;
     shadow[REG_NODE] = 32'h0;
     window = 8'h00;
     home_id = 7'd0;
@@ -1341,7 +1480,8 @@
 
   // The master moves on falling edges so that the block and the monitors, which act on
   // rising edges, never see it change in the same step. It drops its request when the
-  // port resets under it.
+  // port resets under it. Once it has seen reg_ack it moves the address to another register
+  // answered on clk_reg, which the block must not read while it still acknowledges.
   initial begin : register_master
     forever begin
       reg_request_t r;
@@ -1370,6 +1510,8 @@
         if (reg_ack) begin
           reg_values[r.id] = reg_rdata;
           reg_req <= 1'b0;
+          reg_addr <= r.address == REG_ID ? 12'h01C : REG_ID;
+          reg_wdata <= random_word();
           do @(negedge clk_reg); while (reg_ack && rst_reg_n);
           break;
         end
@@ -1384,7 +1526,16 @@
   // runs processes at one edge then cannot change what the checker sees.
   bit reg_ack_before = 1'b0;
   bit reg_req_at_rise = 1'b0;
-  always @(posedge clk_reg) reg_req_at_rise = reg_req;
+  bit [11:0] reg_addr_at_rise = '0;
+  bit reg_wr_at_rise = 1'b0;
+  bit read_acknowledged = 1'b0;
+  bit [31:0] read_data_at_ack = '0;
+
+  always @(posedge clk_reg) begin
+    reg_req_at_rise = reg_req;
+    reg_addr_at_rise = reg_addr;
+    reg_wr_at_rise = reg_wr;
+  end
 
   always @(negedge clk_reg) begin
     if (checks_on) begin
@@ -1392,8 +1543,18 @@
       if (reg_ack && $isunknown(reg_rdata)) fail("reg_rdata unknown while reg_ack");
       if (reg_ack && !reg_ack_before && !reg_req_at_rise && rst_reg_n) fail("reg_ack rose without reg_req");
       if (reg_ack && reg_closed()) fail("reg_ack while the register port is in reset");
-      if (reg_ack && !reg_ack_before && core_closed() && on_core_side(reg_addr))
-        fail($sformatf("register %h acknowledged while the core is in reset", reg_addr));
+      if (reg_ack && !reg_ack_before && core_closed() && on_core_side(reg_addr_at_rise))
+        fail($sformatf("register %h acknowledged while the core is in reset", reg_addr_at_rise));
+      if (reg_ack && !reg_ack_before && !rst_mesh_n && $realtime - mesh_reset_at > REG_GRACE &&
+          on_link_side(reg_addr_at_rise))
+        fail($sformatf("register %h acknowledged while the mesh side is in reset", reg_addr_at_rise));
+      if (reg_ack && reg_ack_before && read_acknowledged && reg_rdata != read_data_at_ack)
+        fail($sformatf("reg_rdata changed from %h to %h while reg_ack stayed 1", read_data_at_ack,
+                       reg_rdata));
+    end
+    if (reg_ack && !reg_ack_before) begin
+      read_acknowledged = !reg_wr_at_rise;
+      read_data_at_ack = reg_rdata;
     end
     reg_ack_before = reg_ack;
   end
@@ -1576,6 +1737,7 @@
   end
 
   int next_expect_row = 5000;
+  bit hold_written = 1'b0;
   bit during_reset_done = 1'b0;
 
   // Software and test sequences live in a class so that the simulator keeps each
@@ -1652,10 +1814,13 @@
       return c;
     endfunction
 
-    task automatic snoop_line(bit [41:0] line, bit [4:0] kind, output realtime latency);
+    // A snoop that no command can hold (unheld) is held to the bound from the edge that takes it,
+    // even inside its line's hold window.
+    task automatic snoop_line(bit [41:0] line, bit [4:0] kind, output realtime latency, input bit unheld = 1'b0);
       snoop_request_t r;
       r.line = line;
       r.kind = kind;
+      r.unheld = unheld;
       r.id = ++snoop_request_count;
       snoop_requests.push_back(r);
       while (snoop_requests_done < r.id) @(posedge clk_mesh);
@@ -1761,8 +1926,12 @@
     task automatic reg_write(bit [11:0] address, bit [31:0] data);
       bit [31:0] unused;
       if (address == REG_CTRL && data[1]) flush_requested = 1'b1;
+      // A fill while a HOLD write is on its way may take either value, so its window is judged
+      // with the larger one.
+      if (address == REG_HOLD && int'(data[15:0]) > hold_ceiling) hold_ceiling = int'(data[15:0]);
       reg_access(1'b1, address, data, unused);
       if (reg_aborted) return;
+      if (address == REG_HOLD) hold_ceiling = int'(data[15:0]);
       if (on_core_side(address)) shadow[address] = data;
       if (address == REG_WINDOW) window = data[7:0];
       if (address == REG_NODE) begin
@@ -2090,6 +2259,7 @@
       int parked_start;
       configure(7'd5, 7'd32, 8'h21, 64);
       enable(1'b1);
+      park_and_wake();
       run_case("full_empty.hex");
       wait_quiet();
 
@@ -2136,6 +2306,23 @@
       if (rate < 0.99) fail($sformatf("%0.4f operations per cycle with FULL and EMPTY outcomes", rate));
       wait_quiet();
 
+      // A snoop to the line of a one-line ring meets a long run of FULL, then of EMPTY outcomes
+      // on that line. Its answer must not wait for the end of the run.
+      setup_queue(20, 40'h02_0050_0000, 2);
+      setup_queue(21, 40'h02_0050_0040, 2);
+      fill_ring(20, 4);
+      wait_quiet();
+      for (int pass = 0; pass < 2; pass++) begin
+        realtime latency;
+        int queue = 20 + pass;
+        for (int i = 0; i < 1500; i++) send(make_command(queue, pass == 0 ? ENQ : DEQ_POLL, new_payload(queue, 0)));
+        repeat (200) @(posedge clk_mesh);
+        snoop_line(line_of(queue, 0), SNP_UNIQUE, latency);
+        note($sformatf("snoop against a run of %s outcomes answered after %0.1f ns, %0d commands still to send",
+                       status_name(pass == 0 ? FULL : EMPTY), latency, command_source.size()));
+        wait_quiet();
+      end
+
       // Completions held back keep the command buffer full, so its entries are taken again in
       // turn while older ones wait beside them. On resident lines with no retry the queue must
       // still complete in the order of the command port.
@@ -2158,12 +2345,11 @@
 
     task automatic run_snoop();
       realtime latency;
-      realtime bound;
+      realtime start;
       bit [41:0] line;
       int reads_before;
       int hold = 200;
       configure(7'd9, 7'd40, 8'h44, hold);
-      bound = (hold + 150) * period_pa;
       setup_queue(20, 40'h03_0000_0000, 4);
       setup_queue(21, 40'h03_0000_0100, 4);
       setup_queue(22, 40'h03_0000_0200, 5, 0, SHARED);
@@ -2175,7 +2361,6 @@
       while (owner_of(line) != HELD_UNIQUE) @(posedge clk_mesh);
       snoop_line(line, SNP_UNIQUE, latency);
       note($sformatf("snoop inside the hold window answered after %0.1f ns", latency));
-      if (latency > bound) fail($sformatf("snoop inside the hold window took %0.1f ns", latency));
       wait_quiet();
 
       // after the window, all three kinds
@@ -2183,7 +2368,6 @@
       for (int i = 0; i < 4; i++) begin
         line = line_of(20, longint'(4 * i));
         snoop_line(line, i == 0 ? SNP_SHARED : (i == 1 ? SNP_CLEAN_INVALID : SNP_UNIQUE), latency);
-        if (latency > 150 * period_pa) fail($sformatf("snoop after the window took %0.1f ns", latency));
       end
 
       // a line no longer unique is requested again
@@ -2204,7 +2388,6 @@
       repeat (300) @(posedge clk_mesh);
       snoop_line(line, SNP_UNIQUE, latency);
       note($sformatf("snoop with cpl_ready low answered after %0.1f ns", latency));
-      if (latency > bound) fail($sformatf("snoop with cpl_ready low took %0.1f ns", latency));
       cpl_hold_low = 1'b0;
       wait_quiet();
 
@@ -2218,7 +2401,6 @@
         snoop_line(line_of(21, head_ticket[21]), SNP_UNIQUE, latency);
         note($sformatf("snoop against steady polling, HOLD %0d, answered after %0.1f ns",
                        shadow[REG_HOLD], latency));
-        if (latency > bound) fail($sformatf("snoop against steady polling took %0.1f ns", latency));
         wait_quiet();
       end
 
@@ -2294,16 +2476,200 @@
       // a snoop to a line that is not held, in the window and outside it
       snoop_line(line_of(20, 0), SNP_UNIQUE, latency);
       snoop_line(line_of(20, 0), SNP_UNIQUE, latency);
-      if (latency > 100 * period_pa) fail($sformatf("snoop of a line not held took %0.1f ns", latency));
       mixed_traffic(20, 20, 20);
       wait_quiet();
       line = line_of(20, head_ticket[20]);
       if (owner_of(line) != HELD_UNIQUE) fail($sformatf("line %h not held after traffic on it", line));
       line[41:34] = window + 8'd1;
       snoop_line(line, SNP_CLEAN_INVALID, latency);
-      if (latency > 100 * period_pa) fail($sformatf("snoop outside the window took %0.1f ns", latency));
+
+      // A snoop inside the hold window of line A of queue 28, while a command of the queue waits
+      // for line B, whose fill the home holds back, and another is only ready with CTRL.enable
+      // at 0. Neither waits for line A, so the answer must not wait for the window.
+      reg_write(REG_HOLD, 32'd4000);
+      setup_queue(28, 40'h03_0030_0000, 3);
+      fill_ring(28, 4);
+      wait_quiet();
+      line = line_of(28, 0);
+      if (owner_of(line) != HELD_UNIQUE) fail($sformatf("line %h not held after enqueues on it", line));
+      fills_held = 1'b1;
+      reads_before = read_uniques;
+      fill_ring(28, 1);
+      start = $realtime;
+      while (read_uniques == reads_before && $realtime - start < 5000.0) @(posedge clk_mesh);
+      if (read_uniques == reads_before) fail("no ReadUnique for the second line of queue 28");
+      enable(1'b0);
+      drain_ring(28, 1);
+      while (command_source.size() > 0 || cmd_valid) @(posedge clk_mesh);
+      repeat (50) @(posedge clk_mesh);
+      snoop_line(line, SNP_UNIQUE, latency, 1'b1);
+      note($sformatf("snoop in the hold window with no command waiting for its line answered after %0.1f ns",
+                     latency));
+      fills_held = 1'b0;
+      enable(1'b1);
+      wait_quiet();
+
+      // Four resident lines fill one set, and a miss on a fifth line of the set evicts one of them.
+      // A command on the evicted line waits for that miss entry only because its line is the
+      // victim, so once the fifth line's own waiter has completed on it, nothing may hold a snoop
+      // to it, although the victim's command still waits for its own refill.
+      begin
+        bit [41:0] set_lines[$];
+        for (int k = 0; k < 5; k++) begin
+          setup_queue(32 + k, 40'h03_0040_0C00 + 40'(k) * 40'h1000, 2);
+          set_lines.push_back(line_of(32 + k, 0));
+        end
+        for (int k = 0; k < 4; k++) fill_ring(32 + k, 1);
+        wait_quiet();
+        fills_held = 1'b1;
+        reads_before = read_uniques;
+        fill_ring(36, 1);
+        start = $realtime;
+        while (!read_unique_open(set_lines[4]) && $realtime - start < 5000.0) @(posedge clk_mesh);
+        if (!read_unique_open(set_lines[4])) fail($sformatf("no ReadUnique for line %h", set_lines[4]));
+        for (int k = 0; k < 4; k++) drain_ring(32 + k, 1);
+        while (command_source.size() > 0 || cmd_valid) @(posedge clk_mesh);
+        repeat (200) @(posedge clk_mesh);
+        for (int k = 0; k < 4; k++) peer_hold[set_lines[k]] = 1;
+        fills_held = 1'b0;
+        start = $realtime;
+        while (certain_outstanding > 1 && $realtime - start < 5000.0) @(posedge clk_mesh);
+        if (certain_outstanding != 1)
+          fail($sformatf("%0d commands outstanding with one victim's refill held back, expected 1",
+                         certain_outstanding));
+        repeat (100) @(posedge clk_mesh);
+        snoop_line(set_lines[4], SNP_UNIQUE, latency, 1'b1);
+        note($sformatf("snoop in the hold window with only a victim's command waiting answered after %0.1f ns",
+                       latency));
+        for (int k = 0; k < 4; k++) peer_hold[set_lines[k]] = 0;
+        wait_quiet();
+      end
+      squashed_waiter();
+      reg_write(REG_HOLD, 32'd64);
+      flush();
+      audit(20, 37);
+    endtask
+
+    // A snoop waits in the hold window of the tail line of queue 37, and the one command that
+    // waits for that fill is squashed on its next pass. An older dequeue of the queue waits for
+    // the head line, which a peer has emptied. Both fills arrive with CTRL.enable at 0, so when
+    // issue resumes the dequeue goes first and the waiter one clk_q cycle behind it. The fill
+    // moved the head past its line, so the dequeue misses at S3 with the waiter in S2 and
+    // squashes it. The snoop must still wait for the waiter's next pass, which commits on the line.
+    task automatic squashed_waiter();
+      bit [41:0] head_line;
+      bit [41:0] next_line;
+      bit [41:0] tail_line;
+      command_t dequeue;
+      command_t waiter;
+      bit [2:0] status;
+      bit [63:0] payload;
+      int held_snoop;
+      bit refetched;
+      realtime start;
+      realtime resumed_at;
+      realtime missed_at;
+      realtime waiter_done_at;
+      realtime tail_acked_at;
+      real limit;
+      int hold = 1000;
+
+      // ten items, lines written back, the first four taken by a peer
+      reg_write(REG_HOLD, 32'(hold));
+      setup_queue(37, 40'h03_0050_0000, 4);
+      fill_ring(37, 10);
+      wait_quiet();
       flush();
-      audit(20, 22);
+      head_line = line_of(37, 0);
+      next_line = line_of(37, 4);
+      tail_line = line_of(37, 10);
+      peers[0].queue = 37;
+      peers[0].head = 0;
+      peers[0].tail = 10;
+      for (int i = 0; i < 4; i++) begin
+        peer_dequeue(0, status, payload);
+        if (status != OK) fail($sformatf("peer dequeue %0d of queue 37 found no item", i));
+      end
+
+      // both miss, then both fills arrive with issue off
+      fills_held = 1'b1;
+      dequeue = make_command(37, DEQ_POLL);
+      waiter = make_command(37, ENQ, new_payload(37, 0));
+      send(dequeue);
+      send(waiter);
+      start = $realtime;
+      while (!(read_unique_open(head_line) && read_unique_open(tail_line)) && $realtime - start < 5000.0)
+        @(posedge clk_mesh);
+      if (!read_unique_open(head_line) || !read_unique_open(tail_line))
+        fail($sformatf("no ReadUnique for line %h or %h of queue 37", head_line, tail_line));
+      enable(1'b0);
+      peer_hold[next_line] = 1;
+      fill_acked_at.delete(head_line);
+      fill_acked_at.delete(tail_line);
+      fills_held = 1'b0;
+      start = $realtime;
+      while (!(fill_acked_at.exists(head_line) && fill_acked_at.exists(tail_line)) && $realtime - start < 5000.0)
+        @(posedge clk_mesh);
+      if (!fill_acked_at.exists(tail_line)) fail($sformatf("no CompAck for line %h", tail_line));
+      else tail_acked_at = fill_acked_at[tail_line];
+
+      // snoop in the window, held while issue is off
+      wait_line_free(tail_line);
+      held_snoop = open_snoop(tail_line, SNP_UNIQUE);
+      repeat (100) @(posedge clk_mesh);
+      if (snoops[held_snoop].done)
+        fail($sformatf("snoop of line %h answered with CTRL.enable at 0 while a command waits for its fill",
+                       tail_line));
+      if (!outstanding.exists(int'(dequeue.tag)) || !outstanding.exists(int'(waiter.tag)))
+        fail("a command of queue 37 completed with CTRL.enable at 0");
+
+      // issue resumes, the dequeue misses on the next line, the waiter is squashed behind it
+      refetched = 1'b0;
+      missed_at = 0.0;
+      waiter_done_at = 0.0;
+      start = $realtime;
+      fork
+        begin
+          enable(1'b1);
+          resumed_at = $realtime;
+        end
+        while ((!snoops[held_snoop].done || outstanding.exists(int'(waiter.tag))) && $realtime - start < 5000.0) begin
+          @(posedge clk_mesh);
+          if (missed_at == 0.0 && read_unique_open(next_line)) missed_at = $realtime;
+          if (read_unique_open(tail_line)) refetched = 1'b1;
+          if (waiter_done_at == 0.0 && !outstanding.exists(int'(waiter.tag))) waiter_done_at = $realtime;
+        end
+      join
+      if (missed_at == 0.0 || !outstanding.exists(int'(dequeue.tag)))
+        fail($sformatf("the dequeue of queue 37 did not miss on line %h after its fill", next_line));
+      else
+        note($sformatf("squashed waiter: CTRL.enable acknowledged at %0.1f ns, the dequeue ahead of the waiter missed after its own fill (ReadUnique for line %h at %0.1f ns, %0.1f ns after the CompAck of line %h), so the waiter, issued one clk_q cycle behind it, was squashed in S2",
+                       resumed_at, next_line, missed_at, missed_at - fill_acked_at[head_line], head_line));
+      if (!snoops[held_snoop].done) fail($sformatf("snoop of line %h never answered", tail_line));
+      if (waiter_done_at == 0.0) fail("the squashed waiter of queue 37 never completed");
+      if (refetched)
+        fail($sformatf("line %h fetched again before its squashed waiter completed, so the snoop closed it first",
+                       tail_line));
+
+      // the answer holds the waiter's commit and leaves within the bound after its pass
+      if (snoops[held_snoop].done) begin
+        snoop_t s = snoops[held_snoop];
+        int position = position_of(37, 10);
+        if (!s.with_data || s.resp != RESP_I_PD)
+          fail($sformatf("snoop of line %h after the waiter's commit answered resp %b, data %0d", tail_line,
+                         s.resp, s.with_data));
+        else if (slot_seq(s.data, position) != 64'd11 || slot_payload(s.data, position) != waiter.payload)
+          fail($sformatf("snoop data of line %h holds sequence %0d and payload %h in slot 10, not the waiter's commit",
+                         tail_line, slot_seq(s.data, position), slot_payload(s.data, position)));
+        limit = SNOOP_BOUND_Q * clk_q_period() + SNOOP_BOUND_MESH * period_mesh;
+        if (waiter_done_at > 0.0 && s.answered - waiter_done_at > limit)
+          fail($sformatf("snoop of line %h answered %0.1f ns after its waiter completed, the limit is %0.2f ns",
+                         tail_line, s.answered - waiter_done_at, limit));
+        note($sformatf("snoop held in the window of line %h answered %0.1f ns after the CompAck, the waiter completed at %0.1f ns",
+                       tail_line, s.answered - tail_acked_at, waiter_done_at));
+      end
+      peer_hold[next_line] = 0;
+      wait_quiet();
     endtask
 
     task automatic run_peer_lap();
@@ -2381,6 +2747,19 @@
           else drain_ring(queue, random_range(4, 20));
         end
       end
+
+      // Snoops to lines in use while fills and writebacks are in flight and completions are
+      // held back, each held to the specification's bound
+      cpl_ready_percent = 30;
+      for (int i = 0; i < 60; i++) begin
+        realtime latency;
+        int queue = random_range(0, 23);
+        int kind = random_range(0, 2);
+        repeat (random_range(10, 80)) @(posedge clk_mesh);
+        snoop_line(line_of(queue, head_ticket[queue] + longint'(random_range(0, 7))),
+                   kind == 0 ? SNP_SHARED : (kind == 1 ? SNP_UNIQUE : SNP_CLEAN_INVALID), latency);
+      end
+      cpl_ready_percent = 100;
       wait_quiet(0, 80000.0);
       note($sformatf("%0d fills, %0d writebacks, %0d evictions", data_fills, writebacks, evicts));
       if (writebacks == 0 || evicts == 0) fail("no writeback or no eviction in the interleave run");
@@ -2490,6 +2869,56 @@
       wait_quiet();
     endtask
 
+    // A blocking dequeue parks on an empty ring, and a poll of an empty marker queue behind it
+    // completes only once the park is linked.
+    task automatic park(int queue);
+      send(make_command(queue, DEQ_BLOCK));
+      send(make_command(19, DEQ_POLL));
+      wait_quiet(-1);
+    endtask
+
+    task automatic wake(int queue);
+      send(make_command(queue, ENQ, new_payload(queue, 0)));
+      wait_quiet(-1);
+    endtask
+
+    // Waiter lists of queues 7, 68 and 96 are started, linked and popped on their own and beside
+    // other lists. Waiters on queues 9 and 18 take the low waiter entries in the last round, so that
+    // the lists of 68 and 96 start on other entries than in the first.
+    task automatic park_and_wake();
+      int queues[] = '{7, 8, 9, 18, 19, 68, 96};
+      foreach (queues[i]) setup_queue(queues[i], 40'h02_0040_0000 + 40'(queues[i]) * 40'h40, 2);
+      foreach (queues[i]) begin
+        fill_ring(queues[i], 4);
+        wait_quiet();
+        drain_ring(queues[i], 4);
+        wait_quiet();
+      end
+
+      // three waiters on queue 7 behind one on queue 8, which is woken first
+      park(8);
+      repeat (3) park(7);
+      wake(8);
+      repeat (3) wake(7);
+
+      // one waiter alone on queues 68 and 96, twice
+      park(68);
+      park(96);
+      wake(68);
+      wake(96);
+      park(9);
+      park(18);
+      park(9);
+      park(68);
+      park(96);
+      wake(68);
+      wake(96);
+      wake(9);
+      wake(18);
+      wake(9);
+      wait_quiet();
+    endtask
+
     // reprogram a queue after a core reset without touching its ring in memory
     task automatic setup_queue_again(int queue, bit [39:0] base, int log2n);
       reg_write(reg_qbase(queue), {base[31:6], 6'h00});
@@ -2504,8 +2933,6 @@
       int reads_before;
       int waiting_lines[] = '{COMMAND_ENTRIES, 4, 5};
       bit [41:0] line;
-      command_t waiting;
-      int held_snoop;
       configure(7'd0, 7'd0, 8'h00, 64);
       fill_delay_max = 300;
       setup_queue(50, 40'h00_0700_0000, 6);
@@ -2583,6 +3010,28 @@
         fail($sformatf("the command port took %0d commands before the mesh resets and %0d after",
                        capacity_before, capacity_after));
 
+      // A mesh reset that falls while the first of seven ReadUniques is on chi_txreq and the
+      // others still cross to the port, so that the transmit check meets flits at the edges
+      // where the reset reaches the REQ channel. The flit is looked for at a falling edge,
+      // where its value does not depend on the order of processes at the rising one.
+      for (int k = 0; k < COMMAND_ENTRIES; k++) setup_queue(56 + k, 40'h00_0718_0000 + 40'(k) * 40'h40, 2);
+      fills_held = 1'b1;
+      for (int k = 0; k < COMMAND_ENTRIES; k++) send(make_command(56 + k, ENQ, new_payload(56 + k, 0)));
+      do @(negedge clk_mesh); while (!chi_txreq_flitv);
+      set_pin_rst_mesh_n(1'b0);
+      make_uncertain();
+      for (int k = 0; k < COMMAND_ENTRIES; k++) queue_mode[56 + k] = UNKNOWN;
+      fills_held = 1'b0;
+      reset_link_registers();
+      #40.0;
+      command_source.delete();
+      set_pin_rst_mesh_n(1'b1);
+      wait_port_open();
+      while ($realtime - last_completion_at < 2000.0) @(posedge clk_mesh);
+      purge_uncertain();
+      uncertain_enqueues.delete();
+      for (int k = 0; k < COMMAND_ENTRIES; k++) uncertain_dequeues[56 + k] = 0;
+
       // Every command waiting for a fill when the mesh reset comes completes with LINK_ERROR.
       // The usable buffer entries are filled three times, first with one miss each, then on four
       // lines so that three commands wait behind a miss that another one opened, and last on
@@ -2634,55 +3083,13 @@
         for (int k = 0; k < lines; k++) uncertain_dequeues[56 + k] = 0;
       end
 
-      // A mesh reset while a snoop waits for a line inside its hold window, with a dequeue of that
-      // line held in the command buffer by CTRL.enable at 0. The reset voids the snoop, so no
-      // answer may follow, and drops the line without a writeback. The dequeue was neither in
-      // the crossing nor in the pipeline nor waiting for a fill, so it completes once issue
-      // resumes, and not with LINK_ERROR. The ring itself is undefined after the reset.
+      // Commands whose fill arrived while CTRL.enable was 0, first with no hold window, then with
+      // a snoop held in the window of the waiting command's line
       fill_delay_max = 0;
+      reg_write(REG_HOLD, 32'd0);
+      reset_with_fill_waiter(66, 67, 1'b0);
       reg_write(REG_HOLD, 32'd4000);
-      setup_queue(63, 40'h00_0720_0000, 3);
-      send(make_command(63, ENQ, new_payload(63, 0)));
-      wait_quiet();
-      line = line_of(63, 0);
-      if (owner_of(line) != HELD_UNIQUE) fail($sformatf("line %h not held after an enqueue on it", line));
-      enable(1'b0);
-      waiting = make_command(63, DEQ_POLL);
-      send(waiting);
-      while (command_source.size() > 0 || cmd_valid) @(posedge clk_mesh);
-      repeat (50) @(posedge clk_mesh);
-      held_snoop = open_snoop(line, SNP_UNIQUE);
-      repeat (400) @(posedge clk_mesh);
-      if (snoops[held_snoop].done)
-        fail($sformatf("snoop of line %h answered inside its hold window with a dequeue waiting, so the mesh reset met no held snoop",
-                       line));
-      must_complete[int'(waiting.tag)] = 1'b1;
-      set_pin_rst_mesh_n(1'b0);
-      make_uncertain();
-      queue_mode[63] = UNKNOWN;
-      reset_link_registers();
-      #40.0;
-      set_pin_rst_mesh_n(1'b1);
-      wait_port_open();
-      reg_expect(REG_HOLD);
-      snoop_line(line, SNP_UNIQUE, latency);
-      if (latency > 100 * period_pa)
-        fail($sformatf("snoop of line %h, dropped by the mesh reset, took %0.1f ns", line, latency));
-      repeat (200) @(posedge clk_mesh);
-      if (must_complete.size() != 1) fail("the waiting dequeue completed while CTRL.enable was 0");
-      enable(1'b1);
-      start_time = $realtime;
-      while (must_complete.size() > 0) begin
-        @(posedge clk_mesh);
-        if ($realtime - start_time > 10000.0) begin
-          fail("the dequeue waiting in the command buffer at the mesh reset never completed");
-          break;
-        end
-      end
-      wait_quiet();
-      purge_uncertain();
-      uncertain_enqueues.delete();
-      uncertain_dequeues[63] = 0;
+      reset_with_fill_waiter(68, 69, 1'b1);
 
       // HOLD applies to fills after its write. Ten fills under a long window leave every hold
       // entry in use, HOLD then goes to 0 and one more line is filled. A snoop to that line must
@@ -2704,8 +3111,6 @@
       repeat (50) @(posedge clk_mesh);
       snoop_line(line, SNP_UNIQUE, latency);
       note($sformatf("snoop of a line filled with HOLD at 0 answered after %0.1f ns", latency));
-      if (latency > 150 * period_pa)
-        fail($sformatf("snoop of line %h, filled with HOLD at 0, took %0.1f ns", line, latency));
       enable(1'b1);
       wait_quiet();
       reg_write(REG_HOLD, 32'd64);
@@ -2713,6 +3118,123 @@
       audit(64, 65);
     endtask
 
+    // A command misses with its fill held back, and CTRL.enable goes to 0 before the fill arrives,
+    // so it still waits for that fill when the mesh reset comes and must complete with
+    // LINK_ERROR. A dequeue of a resident line behind it never missed and completes normally.
+    // With with_snoop, a snoop to the waiting line is held in its hold window and another one is in
+    // the SNP crossing. The reset must void both. A command, a snoop and a HOLD write are each
+    // ready for the first moment that the block may take them after the reset.
+    task automatic reset_with_fill_waiter(int waiting_queue, int ready_queue, bit with_snoop);
+      bit [41:0] line;
+      command_t waiter;
+      command_t ready;
+      command_t first;
+      int held_snoop;
+      int first_snoop;
+      int reads_before;
+      realtime start_time;
+      setup_queue(waiting_queue, 40'h00_0730_0000 + 40'(waiting_queue) * 40'h40, 2);
+      setup_queue(ready_queue, 40'h00_0730_0000 + 40'(ready_queue) * 40'h40, 2);
+      setup_queue(70, 40'h00_0730_1000, 2);
+      enable(1'b1);
+      send(make_command(ready_queue, ENQ, new_payload(ready_queue, 0)));
+      wait_quiet();
+      line = line_of(waiting_queue, 0);
+
+      // miss, issue off, then the fill
+      fills_held = 1'b1;
+      reads_before = read_uniques;
+      waiter = make_command(waiting_queue, ENQ, new_payload(waiting_queue, 0));
+      send(waiter);
+      start_time = $realtime;
+      while (read_uniques == reads_before && $realtime - start_time < 5000.0) @(posedge clk_mesh);
+      if (read_uniques == reads_before) fail($sformatf("no ReadUnique for line %h", line));
+      enable(1'b0);
+      ready = make_command(ready_queue, DEQ_POLL);
+      send(ready);
+      fills_held = 1'b0;
+      start_time = $realtime;
+      while (!fill_acked_at.exists(line) && $realtime - start_time < 5000.0) @(posedge clk_mesh);
+      if (!fill_acked_at.exists(line)) fail($sformatf("no CompAck for line %h", line));
+      while (command_source.size() > 0 || cmd_valid) @(posedge clk_mesh);
+      repeat (50) @(posedge clk_mesh);
+      if (outstanding.size() != 2)
+        fail($sformatf("%0d commands outstanding before the mesh reset, expected 2", outstanding.size()));
+      expect_link_error[int'(waiter.tag)] = 1'b1;
+      must_complete[int'(ready.tag)] = 1'b1;
+      if (with_snoop) begin
+        held_snoop = open_snoop(line, SNP_UNIQUE);
+        repeat (400) @(posedge clk_mesh);
+        if (snoops[held_snoop].done)
+          fail($sformatf("snoop of line %h answered in its hold window with a command waiting for its fill, so the mesh reset met no held snoop",
+                         line));
+
+        // a second snoop is still in the SNP crossing when the reset comes
+        void'(open_snoop(line_of(ready_queue, 0), SNP_UNIQUE));
+        @(posedge clk_mesh iff chi_rxsnp_flitv);
+        #0.2;
+      end
+
+      // Reset, with accesses waiting for its end. They start once the ports have closed, because
+      // the block may still take a command in the first cycles of the reset and lose it.
+      set_pin_rst_mesh_n(1'b0);
+      make_uncertain();
+      queue_mode[waiting_queue] = UNKNOWN;
+      queue_mode[ready_queue] = UNKNOWN;
+      reset_link_registers();
+      #20.0;
+      if (with_snoop) begin
+        first = make_command(70, ENQ, new_payload(70, 0));
+        watched_tag = int'(first.tag);
+        watched_taken_at = 0.0;
+        send(first);
+        hold_written = 1'b0;
+        fork
+          begin
+            reg_write(REG_HOLD, 32'd3000);
+            hold_written = 1'b1;
+          end
+        join_none
+      end
+      // long enough for the HOLD write to reach clk_q while the link reset holds it
+      #300.0;
+      set_pin_rst_mesh_n(1'b1);
+      wait (rst_mesh_n);
+      if (with_snoop) first_snoop = open_snoop(line, SNP_UNIQUE);
+      wait_port_open();
+      if (with_snoop) begin
+        while (!hold_written) @(posedge clk_reg);
+        reg_expect(REG_HOLD);
+        wait_snoop_answer(first_snoop);
+        if (first_snoop_sent_at != first_snp_credit_at)
+          fail($sformatf("the first snoop after the mesh reset went out at %0.1f ns, its credit came at %0.1f ns",
+                         first_snoop_sent_at, first_snp_credit_at));
+        start_time = $realtime;
+        while (watched_taken_at == 0.0 && $realtime - start_time < 5000.0) @(posedge clk_mesh);
+        if (watched_taken_at == 0.0 || watched_taken_at != cmd_ready_first_at)
+          fail($sformatf("the command waiting at the port was taken at %0.1f ns, the first cmd_ready came at %0.1f ns",
+                         watched_taken_at, cmd_ready_first_at));
+        note($sformatf("after the mesh reset: first SNP credit at %0.1f ns, first cmd_ready at %0.1f ns",
+                       first_snp_credit_at, cmd_ready_first_at));
+      end
+      repeat (200) @(posedge clk_mesh);
+      if (must_complete.size() != 1 || expect_link_error.size() != 1)
+        fail("a command completed while CTRL.enable was 0");
+
+      // issue resumes
+      enable(1'b1);
+      start_time = $realtime;
+      while ((must_complete.size() > 0 || expect_link_error.size() > 0) && $realtime - start_time < 10000.0)
+        @(posedge clk_mesh);
+      if (must_complete.size() > 0 || expect_link_error.size() > 0)
+        fail("a command held in the command buffer across the mesh reset never completed");
+      wait_quiet();
+      purge_uncertain();
+      uncertain_enqueues.delete();
+      uncertain_dequeues[waiting_queue] = 0;
+      uncertain_dequeues[ready_queue] = 0;
+    endtask
+
     task automatic run_reset_reg();
       configure(7'd5, 7'd32, 8'h71, 64);
       setup_queue(60, 40'h08_0000_0000, 4);
@@ -2969,6 +3491,8 @@
     endcase
     note($sformatf("%0d completions, %0d fills, %0d writebacks, %0d evictions", completions_seen,
                    data_fills, writebacks, evicts));
+    note($sformatf("%0d snoop answers held to the bound, the longest at %0.1f%% of it", snoops_bounded,
+                   100.0 * snoop_bound_worst));
     finish_run();
   end
 
