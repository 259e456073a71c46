diff --git a/design.json b/design.json
index 08385f2..981afed 100644
--- a/design.json
+++ b/design.json
@@ -76,7 +76,8 @@
       "+test=arbiter",
       "+test=reject",
       "+test=backoff",
-      "+test=close"
+      "+test=close",
+      "+test=response"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/tb/conn_sched_tb.sv b/tb/conn_sched_tb.sv
index d436856..fd9ea1a 100644
--- a/tb/conn_sched_tb.sv
+++ b/tb/conn_sched_tb.sv
@@ -12,6 +12,13 @@ module conn_sched_tb;
   localparam real RESET_MIN = 200.0;
   localparam int INIT_MIN = 4000;
   localparam int CSR_TIMEOUT = 1000;
+  localparam int SHORT_UNIT = 128;
+  localparam int RESPONSE_UNITS = 3;
+  // Cycles from the end of a wait to the command or OPEN that shows it. A command passes a request register,
+  // two fan-in levels and the output register, and an OPEN follows a release, a pick and about ten cycles from
+  // grant to OPEN.
+  localparam int COMMAND_ALLOWANCE = 10;
+  localparam int GRANT_ALLOWANCE = 32;
 
   // Clocks
   real core_period = 1.212;
@@ -178,6 +185,14 @@ module conn_sched_tb;
   int own_targets[4][$];
   longint own_short[4][$];
 
+  // Commands of each phy, as they leave on the bus
+  typedef struct {
+    longint cycle;
+    bit [1:0] opcode;
+    int target;
+  } command_t;
+  command_t command_log[PHYS][$];
+
   // Input values for the next clock edge, driven on the falling edge before it
   logic desc_valid_next = 1'b0;
   logic [83:0] desc_data_next = '0;
@@ -307,8 +322,11 @@ module conn_sched_tb;
         open_targets[link_cmd_data[127:126]].push_back(int'(link_cmd_data[107:97]));
         open_phys[link_cmd_data[127:126]].push_back($clog2(link_cmd_data[125:110]));
       end
-      if ($onehot(link_cmd_data[125:110]))
-        a2d_start[$clog2(link_cmd_data[125:110])] = 0;
+      if ($onehot(link_cmd_data[125:110])) begin
+        p = $clog2(link_cmd_data[125:110]);
+        a2d_start[p] = 0;
+        command_log[p].push_back('{core_cycle, link_cmd_data[109:108], int'(link_cmd_data[107:97])});
+      end
     end
 
     // Register access window
@@ -693,6 +711,101 @@ module conn_sched_tb;
     end
   endtask
 
+  // RSP_TIME word for a number of units of 128 cycles
+  function automatic bit [31:0] short_response(int units);
+    return 32'h0000_0010 | 32'(units);
+  endfunction
+
+  // Find the first command of a kind on a phy after a cycle, or -1
+  function automatic longint command_after(int p, bit [1:0] opcode, longint after);
+    foreach (command_log[p][i])
+      if (command_log[p][i].cycle > after && command_log[p][i].opcode == opcode)
+        return command_log[p][i].cycle;
+    return -1;
+  endfunction
+
+  // Find the first OPEN for a target on any phy after a cycle, or -1
+  function automatic longint open_after(int t, longint after, output int phy);
+    longint first;
+    first = -1;
+    phy = -1;
+    for (int p = 0; p < PHYS; p++)
+      foreach (command_log[p][i])
+        if (command_log[p][i].cycle > after && command_log[p][i].opcode == CMD_OPEN && command_log[p][i].target == t
+            && (first < 0 || command_log[p][i].cycle < first)) begin
+          first = command_log[p][i].cycle;
+          phy = p;
+        end
+    return first;
+  endfunction
+
+  function automatic string command_name(bit [1:0] opcode);
+    return opcode == CMD_OPEN ? "OPEN" : opcode == CMD_CLOSE ? "CLOSE" : opcode == CMD_CANCEL ? "CANCEL" : "no command";
+  endfunction
+
+  task automatic await_command(input int p, input bit [1:0] opcode, input longint after, input int limit,
+                               input string what, output longint cycle);
+    longint start;
+    start = core_cycle;
+    cycle = command_after(p, opcode, after);
+    while (cycle < 0 && core_cycle - start < limit) begin
+      @(posedge core_clk);
+      cycle = command_after(p, opcode, after);
+    end
+    if (cycle < 0)
+      error($sformatf("%s: no %s on phy %0d within %0d cycles", what, command_name(opcode), p, limit));
+  endtask
+
+  task automatic await_open(input int t, input longint after, input int limit, input string what, output longint cycle,
+                            output int phy);
+    longint start;
+    start = core_cycle;
+    cycle = open_after(t, after, phy);
+    while (cycle < 0 && core_cycle - start < limit) begin
+      @(posedge core_clk);
+      cycle = open_after(t, after, phy);
+    end
+    if (cycle < 0)
+      error($sformatf("%s: no OPEN for target %0d within %0d cycles", what, t, limit));
+  endtask
+
+  // Check that a wait of n short units ended in its window, two cycles either side of the unit boundaries, with
+  // a further allowance for what follows the end before it shows on the command bus
+  function automatic void check_response(string what, longint began, longint seen, int units, int allowance);
+    int low;
+    int high;
+    if (units == 0)
+      units = 1;
+    low = (units - 1) * SHORT_UNIT - 2;
+    high = units * SHORT_UNIT + 2 + allowance;
+    if (began < 0 || seen < 0)
+      return;
+    if (seen - began < low || seen - began > high)
+      error($sformatf("%s: %0d cycles, expected %0d to %0d for %0d units of %0d cycles", what, seen - began, low,
+                      high, units, SHORT_UNIT));
+    else
+      $display("[%0d] %s: %0d cycles (%0d to %0d allowed for %0d units)", core_cycle, what, seen - began, low, high,
+               units);
+  endfunction
+
+  // Check that ends of waits lie on one unit boundary, seen the same number of cycles later
+  function automatic void check_unit_phase(string what, longint cycles[$]);
+    int phase;
+    int first;
+    int offset;
+    if (cycles.size() == 0 || cycles[0] < 0)
+      return;
+    first = int'(cycles[0] % SHORT_UNIT);
+    foreach (cycles[i]) begin
+      phase = int'(cycles[i] % SHORT_UNIT);
+      offset = (phase - first + SHORT_UNIT + SHORT_UNIT / 2) % SHORT_UNIT - SHORT_UNIT / 2;
+      if (offset > 2 || offset < -2)
+        error($sformatf("%s: command at cycle %0d lies %0d cycles off the unit phase of cycle %0d", what, cycles[i],
+                        offset, cycles[0]));
+    end
+    $display("[%0d] %s: %0d commands at unit phase %0d", core_cycle, what, cycles.size(), first);
+  endfunction
+
   // Check the registers at rest
   task automatic check_rest(input string what);
     bit [31:0] data;
@@ -701,6 +814,10 @@ module conn_sched_tb;
     csr_read_reg(REG_STATUS, data, 1'b1);
     for (int p = 0; p < PHYS; p += 5)
       csr_expect(REG_PHY_STATUS + 16'(p), 32'h0, 32'h1, $sformatf("%s, phy %0d holds no target", what, p));
+
+    // Check the response time flags against the model, which expects none in a run at the reset value
+    csr_read_reg(REG_RSP_TIMEOUT, data);
+    $display("[%0d] %s: RSP_TIMEOUT %h, RSP_TIME %h", core_cycle, what, data, model.rsp_time);
   endtask
 
   // Resets, each changed on the falling edge of the clock whose synchronizer samples it
@@ -853,9 +970,13 @@ module conn_sched_tb;
       csr_write_reg(REG_INACT_TIME, patterns[i] & 32'h0000_FFFF);
       csr_write_reg(REG_MAX_CONNECT, patterns[i] & 32'h000F_FFFF);
       csr_write_reg(REG_BACKOFF, patterns[i] & 32'h00FF_FFFF);
+      csr_write_reg(REG_RSP_TIME, patterns[i]);
+      csr_write_reg(REG_RSP_TIMEOUT, patterns[i]);
       csr_read_reg(REG_INACT_TIME, data);
       csr_read_reg(REG_MAX_CONNECT, data);
       csr_read_reg(REG_BACKOFF, data);
+      csr_read_reg(REG_RSP_TIME, data);
+      csr_read_reg(REG_RSP_TIMEOUT, data);
     end
     $display("[%0d] core registers read back", core_cycle);
   endtask
@@ -1017,32 +1138,52 @@ module conn_sched_tb;
 
   // Overrun one phy's event FIFO in mid-traffic
   // The same burst of eight events goes out at the stated link clock, where all of it must arrive, and then with
-  // link_clk faster than core_clk, where its fifth event (CLOSED) must be dropped and leave the phy waiting.
+  // link_clk faster than core_clk, where its fifth event must be dropped: a CLOSED, then an OPEN_ACCEPT and then an
+  // OPEN_REJECT (NO DESTINATION). Release 1.1 left the phy waiting for the dropped answer. Since release 1.2 the
+  // response time ends the wait, so RSP_TIME is set to a few units of 128 cycles for the overruns.
   task automatic event_overrun();
-    bit [7:0] codes[$] = '{8'h10, 8'h50, 8'h50, 8'h50, 8'h30, 8'h70, 8'hA0, 8'hF0};
+    bit [7:0] bursts[4][$];
+    string dropped[4] = '{"none", "CLOSED", "OPEN_ACCEPT", "OPEN_REJECT"};
     bit busy[int];
     int chosen[$];
     int t;
     int phy;
     int idle_phys;
     longint start;
+    longint began;
+    longint ended;
     longint sent_before[PHYS];
+    longint burst_sent;
+    int opened_on;
     bit [31:0] data;
     string counts;
 
+    bursts[0] = '{8'h10, 8'h50, 8'h50, 8'h50, 8'h30, 8'h70, 8'hA0, 8'hF0};
+    bursts[1] = bursts[0];
+    bursts[2] = '{8'h50, 8'h50, 8'h50, 8'h50, 8'h10, 8'h70, 8'hA0, 8'hF0};
+    bursts[3] = '{8'h50, 8'h50, 8'h50, 8'h50, {4'h2, REJ_NO_DEST}, 8'h70, 8'hA0, 8'hF0};
     if (link.overrun_period > core_period)
       error($sformatf("overrun link clock period %0.3f ns is slower than core_clk", link.overrun_period));
 
-    // Choose two targets outside the traffic
+    // Choose four targets outside the traffic
+    // Every OPEN to them is accepted, so that a random reject cannot keep their frames in backoff for longer than
+    // the checks wait.
     foreach (traffic_targets[i])
       busy[traffic_targets[i]] = 1'b1;
-    for (t = 1900; chosen.size() < 2; t++)
+    for (t = 1900; chosen.size() < 4; t++)
       if (!busy.exists(t))
         chosen.push_back(t);
     prepare_list(chosen);
+    foreach (chosen[i])
+      link.always_accept[chosen[i]] = 1'b1;
 
-    for (int round = 0; round < 2; round++) begin
+    for (int round = 0; round < 4; round++) begin
       t = chosen[round];
+      if (round == 1) begin
+        csr_write_reg(REG_RSP_TIME, short_response(RESPONSE_UNITS));
+        for (int p = 0; p < PHYS; p++)
+          sent_before[p] = phy_sent[p];
+      end
 
       // Hold an OPEN for the target on a phy of port 2
       target_mask[t] = 4'b0100;
@@ -1060,15 +1201,15 @@ module conn_sched_tb;
         error($sformatf("no OPEN for target %0d on port 2", t));
         return;
       end
+      began = open_after(t, start, opened_on);
       wait_core(20);
 
       // Send the burst
-      $display("[%0d] burst of %0d events on phy %0d for target %0d, link clock %0.3f ns", core_cycle, codes.size(),
-               phy, t, round == 0 ? LINK_PERIOD : link.overrun_period);
-      link.burst(phy, codes, round == 1);
+      $display("[%0d] burst of %0d events on phy %0d for target %0d, link clock %0.3f ns, %s dropped", core_cycle,
+               bursts[round].size(), phy, t, round == 0 ? LINK_PERIOD : link.overrun_period, dropped[round]);
+      link.burst(phy, bursts[round], round > 0);
       link.held.delete(t);
-      for (int p = 0; p < PHYS; p++)
-        sent_before[p] = phy_sent[p];
+      burst_sent = phy_sent[phy];
 
       if (round == 0) begin
         // Check that the fifth event ended the connection
@@ -1076,7 +1217,7 @@ module conn_sched_tb;
         csr_read_reg(REG_PHY_STATUS + 16'(phy), data);
         if (data[11:0] == {11'(t), 1'b1})
           error($sformatf("phy %0d still holds target %0d after a burst of %0d events at the stated link clock",
-                          phy, t, codes.size()));
+                          phy, t, bursts[round].size()));
         if (model.target[phy] == t && model.state[phy] != PHY_IDLE)
           error($sformatf("phy %0d in state %s after the CLOSED of its burst", phy, model.state[phy].name()));
         $display("[%0d] phy %0d: every event of the burst arrived, connection to target %0d ended by its CLOSED",
@@ -1084,58 +1225,74 @@ module conn_sched_tb;
         continue;
       end
 
-      // Check that the phy closes on inactivity and then waits for an answer
-      start = core_cycle;
-      while (model.state[phy] != PHY_CLOSING && core_cycle - start < 1000)
-        @(posedge core_clk);
-      if (model.state[phy] != PHY_CLOSING || model.target[phy] != t) begin
-        error($sformatf("phy %0d in state %s for target %0d after its CLOSED was dropped, expected a CLOSE for %0d",
-                        phy, model.state[phy].name(), model.target[phy], t));
-        return;
-      end
-      add_frames(t, 2);
-      wait_core(1500);
-      csr_read_reg(REG_PHY_STATUS + 16'(phy), data);
-      if (data[11:0] != {11'(t), 1'b1})
-        error($sformatf("PHY_STATUS[%0d] reads %h 1500 cycles after its CLOSE, expected target %0d held", phy, data,
-                        t));
-      if (model.state[phy] != PHY_CLOSING)
-        error($sformatf("phy %0d left the wait for CLOSED without an event (model state %s)", phy,
-                        model.state[phy].name()));
-      if (model.queued(t) != 2)
-        error($sformatf("%0d frames of target %0d queued while phy %0d holds it, expected 2", model.queued(t), t,
-                        phy));
-      $display("[%0d] phy %0d: CLOSED dropped, CLOSE sent, target %0d held with %0d frames waiting (PHY_STATUS %h)",
-               core_cycle, phy, t, model.queued(t), data[15:0]);
-
-      // Check that the other phys carried on
-      idle_phys = 0;
-      counts = "";
-      for (int p = 0; p < PHYS; p++) begin
-        counts = {counts, $sformatf(" %0d", phy_sent[p] - sent_before[p])};
-        if (p != phy && phy_sent[p] == sent_before[p])
-          idle_phys++;
+      if (round == 1) begin
+        // Check that the phy sends its frames, closes on inactivity and then waits for an answer
+        start = core_cycle;
+        while (model.state[phy] != PHY_CLOSING && core_cycle - start < 1000)
+          @(posedge core_clk);
+        if (model.state[phy] != PHY_CLOSING || model.target[phy] != t) begin
+          error($sformatf("phy %0d in state %s for target %0d after its CLOSED was dropped, expected a CLOSE for %0d",
+                          phy, model.state[phy].name(), model.target[phy], t));
+          return;
+        end
+        if (phy_sent[phy] != burst_sent + 3)
+          error($sformatf("phy %0d sent %0d frames after the burst, expected the 3 of target %0d", phy,
+                          phy_sent[phy] - burst_sent, t));
+        began = command_after(phy, CMD_CLOSE, start - 1);
+        add_frames(t, 2);
+      end else begin
+        // Check that the phy ends its attempt with CANCEL
+        await_command(phy, CMD_CANCEL, began, 1000, $sformatf("%s dropped on phy %0d", dropped[round], phy), ended);
+        if (ended >= 0 && ended - began < (RESPONSE_UNITS - 1) * SHORT_UNIT - 2)
+          error($sformatf("CANCEL on phy %0d %0d cycles after its OPEN, before the response time", phy,
+                          ended - began));
+        $display("[%0d] phy %0d: CANCEL %0d cycles after its OPEN", core_cycle, phy, ended - began);
       end
-      $display("[%0d] frames sent per phy during the overrun and the wait:%s", core_cycle, counts);
-      if (phy_sent[phy] != sent_before[phy] + 3)
-        error($sformatf("phy %0d sent %0d frames after the burst, expected the 3 of target %0d", phy,
-                        phy_sent[phy] - sent_before[phy], t));
-      if (idle_phys > 0)
-        error($sformatf("%0d of the other phys sent no frame during the overrun and the wait", idle_phys));
-
-      // End the wait with BREAK and send the waiting frames
-      link.inject(phy, 8'h40);
+
+      // Check the phy's flag before the earliest end of its wait and after the latest
+      csr_read_reg(REG_RSP_TIMEOUT, data);
+      if (data[phy] && core_cycle < began + (RESPONSE_UNITS - 1) * SHORT_UNIT - 2)
+        error($sformatf("RSP_TIMEOUT reads %h %0d cycles after the %s on phy %0d", data, core_cycle - began,
+                        round == 1 ? "CLOSE" : "OPEN", phy));
+      while (core_cycle < began + RESPONSE_UNITS * SHORT_UNIT + 2)
+        @(posedge core_clk);
+      csr_expect(REG_RSP_TIMEOUT, 32'(1 << phy), 32'hFFFF_FFFF,
+                 $sformatf("flag of phy %0d alone after its wait for the dropped %s", phy, dropped[round]));
+
+      // Check that the frames leave on a later connection
       start = core_cycle;
       while (model.queued(t) > 0 && core_cycle - start < 3000)
         @(posedge core_clk);
       if (model.queued(t) > 0)
-        error($sformatf("frames of target %0d still queued 3000 cycles after the BREAK on phy %0d", t, phy));
+        error($sformatf("frames of target %0d still queued 3000 cycles after the response time on phy %0d", t, phy));
       else
-        $display("[%0d] phy %0d released target %0d on BREAK, its frames sent in %0d cycles", core_cycle, phy, t,
-                 core_cycle - start);
+        $display("[%0d] phy %0d: wait for the dropped %s ended at the response time, target %0d sent its frames",
+                 core_cycle, phy, dropped[round], t);
+      if (round == 3)
+        csr_expect(REG_TSTATE + 16'(2 * t), 32'h0, 32'h1000_0000,
+                   $sformatf("target %0d not failed by an OPEN_REJECT that was dropped", t));
+
+      // Clear the flag by a write of 1
+      csr_write_reg(REG_RSP_TIMEOUT, 32'(1 << phy));
+      csr_expect(REG_RSP_TIMEOUT, 32'h0, 32'hFFFF_FFFF, $sformatf("RSP_TIMEOUT after a write of 1 to bit %0d", phy));
     end
-    if (lost_events != 1)
-      error($sformatf("%0d events dropped by full FIFOs, expected 1", lost_events));
+
+    // Check that the other phys carried on
+    idle_phys = 0;
+    counts = "";
+    for (int p = 0; p < PHYS; p++) begin
+      counts = {counts, $sformatf(" %0d", phy_sent[p] - sent_before[p])};
+      if (phy_sent[p] == sent_before[p])
+        idle_phys++;
+    end
+    $display("[%0d] frames sent per phy during the overruns and their waits:%s", core_cycle, counts);
+    if (idle_phys > 0)
+      error($sformatf("%0d phys sent no frame during the overruns and their waits", idle_phys));
+    if (lost_events != 3)
+      error($sformatf("%0d events dropped by full FIFOs, expected 3", lost_events));
+    csr_write_reg(REG_RSP_TIME, 32'h0000_000A);
+    foreach (chosen[i])
+      link.always_accept.delete(chosen[i]);
   endtask
 
   // End a connection on every phy in one link cycle, one release after a lone release on phy 4.
@@ -2076,6 +2233,7 @@ module conn_sched_tb;
     link.dead[102] = REJ_RETRY;
     target_mask[102] = 4'b0010;
     configure(16'd64, 20'd8000, 24'h00402F);
+    csr_write_reg(REG_RSP_TIME, 32'h0000_000F);
     add_frames(102, 2);
     start = core_cycle;
     while (!model.in_backoff[102] && core_cycle - start < 4000)
@@ -2123,6 +2281,8 @@ module conn_sched_tb;
     csr_expect(REG_INACT_TIME, 32'd256, 32'hFFFF_FFFF, "INACT_TIME after core reset");
     csr_expect(REG_MAX_CONNECT, 32'd65536, 32'hFFFF_FFFF, "MAX_CONNECT after core reset");
     csr_expect(REG_BACKOFF, 32'h0000_4021, 32'hFFFF_FFFF, "BACKOFF after core reset");
+    csr_expect(REG_RSP_TIME, 32'h0000_000A, 32'hFFFF_FFFF, "RSP_TIME after core reset");
+    csr_expect(REG_RSP_TIMEOUT, 32'h0, 32'hFFFF_FFFF, "RSP_TIMEOUT after core reset");
     csr_expect(REG_TSTATE + 16'(2 * 102 + 1), 32'h0, 32'h1, "backoff cleared by core reset");
     csr_read_reg(REG_TSTATE + 16'(2 * 100), data, 1'b1);
     csr_read_reg(REG_TSTATE + 16'(2 * 101), data, 1'b1);
@@ -2187,6 +2347,8 @@ module conn_sched_tb;
     if (data[17:2] != 16'hFFFF || data[1])
       error($sformatf("STATUS %h after the link reset and PHY_STATUS in its first cycle", data));
     wait_core(1000);
+
+    // Overrun an event FIFO, where each wait for a dropped answer ends at the response time
     event_overrun();
     wait_core(1000);
     stop_traffic_and_drain("after link reset");
@@ -2914,6 +3076,254 @@ module conn_sched_tb;
     check_rest("after close conditions");
   endtask
 
+  // Run 11: response time of the waits for an answer to OPEN, CLOSE and CANCEL
+  task automatic test_response();
+    bit [31:0] data;
+    longint began;
+    longint closed;
+    longint reopened;
+    longint injected;
+    longint ended;
+    longint cancels[$];
+    longint open_ends[$];
+    longint sent_before;
+    longint opened[PHYS];
+    longint first[PHYS];
+    longint second[PHYS];
+    int held_target[PHYS];
+    int phy;
+    int phys[2];
+    int t;
+    startup(16'hFFFF);
+    configure(16'd64, 20'd8000, 24'h004011);
+    prepare_targets(1700, 42, 1);
+
+    // Check the reset values and the writable bits
+    csr_expect(REG_RSP_TIME, 32'h0000_000A, 32'hFFFF_FFFF, "RSP_TIME after reset");
+    csr_expect(REG_RSP_TIMEOUT, 32'h0, 32'hFFFF_FFFF, "RSP_TIMEOUT after reset");
+    csr_write_reg(REG_RSP_TIME, 32'hFFFF_FFFF);
+    csr_expect(REG_RSP_TIME, 32'h0000_001F, 32'hFFFF_FFFF, "RSP_TIME after a write of ones");
+    csr_write_reg(REG_RSP_TIMEOUT, 32'hFFFF_FFFF);
+    csr_expect(REG_RSP_TIMEOUT, 32'h0, 32'hFFFF_FFFF, "RSP_TIMEOUT after a write of ones");
+    csr_write_reg(16'h0008, 32'hFFFF_FFFF);
+    csr_expect(16'h0008, 32'h0, 32'hFFFF_FFFF, "unlisted address after the response time registers");
+    csr_write_reg(REG_RSP_TIME, short_response(RESPONSE_UNITS));
+
+    // OPEN without an answer on phy 8, the lowest idle phy of port 2, and its CANCEL without an answer
+    t = 1700;
+    target_mask[t] = 4'b0100;
+    link.held[t] = 1'b1;
+    link.silent[8] = 1'b1;
+    add_frames(t, 3);
+    await_open(t, core_cycle, 2000, "OPEN without an answer", began, phy);
+    if (phy != 8)
+      error($sformatf("OPEN for target %0d on phy %0d, expected phy 8", t, phy));
+    csr_expect(REG_PHY_STATUS + 16'd8, {16'h0, 4'd7, 11'(t), 1'b1}, 32'hFFFF_FFFF,
+               "phy 8 waits for the answer to its OPEN");
+    await_command(8, CMD_CANCEL, began, 1000, "OPEN without an answer", ended);
+    check_response("OPEN without an answer on phy 8 to its CANCEL", began, ended, RESPONSE_UNITS, COMMAND_ALLOWANCE);
+    open_ends.push_back(ended);
+    cancels.push_back(ended);
+
+    // Check that the target is granted again at once, while phy 8 waits for the CLOSED of its CANCEL
+    await_open(t, began, 200, "target of an OPEN without an answer", reopened, phy);
+    check_response("OPEN without an answer on phy 8 to the next OPEN of its target", began, reopened,
+                   RESPONSE_UNITS, GRANT_ALLOWANCE);
+    if (phy == 8)
+      error($sformatf("target %0d opened again on phy 8, which waits for the CLOSED of its CANCEL", t));
+
+    // Send a late OPEN_ACCEPT to phy 8, then answer the OPEN on the other phy
+    sent_before = phy_sent[8];
+    link.inject(8, 8'h10);
+    wait_core(30);
+    link.held.delete(t);
+    csr_expect(REG_PHY_STATUS + 16'd8, {16'h0, 4'd2, 12'h0}, 32'h0000_F001,
+               "phy 8 ignores a late OPEN_ACCEPT while it waits for the CLOSED of its CANCEL");
+
+    // Check that CANCEL goes out again at each response time, and that a new n applies from the next wait
+    await_command(8, CMD_CANCEL, cancels[$], 1000, "CANCEL without an answer", ended);
+    check_response("CANCEL without an answer on phy 8", cancels[$], ended, RESPONSE_UNITS, COMMAND_ALLOWANCE);
+    cancels.push_back(ended);
+    csr_write_reg(REG_RSP_TIME, short_response(0));
+    await_command(8, CMD_CANCEL, cancels[$], 1000, "CANCEL without an answer", ended);
+    check_response("CANCEL wait on phy 8 begun before RSP_TIME was written with n = 0", cancels[$], ended,
+                   RESPONSE_UNITS, COMMAND_ALLOWANCE);
+    cancels.push_back(ended);
+    for (int i = 0; i < 2; i++) begin
+      await_command(8, CMD_CANCEL, cancels[$], 1000, "CANCEL without an answer", ended);
+      check_response("CANCEL without an answer on phy 8, n = 0 acting as 1", cancels[$], ended, 1,
+                     COMMAND_ALLOWANCE);
+      cancels.push_back(ended);
+    end
+    cancels.delete(0);
+    check_unit_phase("CANCEL sent again on phy 8", cancels);
+
+    // Send a late CLOSED, which must end the CANCEL wait under way
+    link.inject(8, 8'h30);
+    wait_core(2 * SHORT_UNIT + 64);
+    ended = command_after(8, CMD_CANCEL, cancels[$]);
+    if (ended >= 0)
+      error($sformatf("CANCEL on phy 8 %0d cycles after a late CLOSED met its CANCEL wait", ended - cancels[$]));
+    csr_expect(REG_PHY_STATUS + 16'd8, {16'h0, 4'd3, 12'h0}, 32'h0000_F001, "phy 8 idle after a late CLOSED");
+    link.silent[8] = 1'b0;
+    csr_write_reg(REG_RSP_TIME, short_response(RESPONSE_UNITS + 1));
+
+    // Check that a write of 0 keeps the flag and a write of 1 clears it
+    csr_expect(REG_RSP_TIMEOUT, 32'h0000_0100, 32'hFFFF_FFFF, "flag of phy 8 after its OPEN and CANCEL waits ended");
+    csr_write_reg(REG_RSP_TIMEOUT, 32'h0);
+    csr_expect(REG_RSP_TIMEOUT, 32'h0000_0100, 32'hFFFF_FFFF, "flag of phy 8 after a write of 0");
+    csr_write_reg(REG_RSP_TIMEOUT, 32'hFFFF_FEFF);
+    csr_expect(REG_RSP_TIMEOUT, 32'h0000_0100, 32'hFFFF_FFFF, "flag of phy 8 after a write of 1 to every other bit");
+    csr_write_reg(REG_RSP_TIMEOUT, 32'h0000_0100);
+    csr_expect(REG_RSP_TIMEOUT, 32'h0, 32'hFFFF_FFFF, "flag of phy 8 after a write of 1");
+    wait_drained(3000, "frames after an OPEN without an answer");
+    wait_idle(2000);
+    if (phy_sent[8] != sent_before)
+      error($sformatf("phy 8 sent %0d frames after a late OPEN_ACCEPT", phy_sent[8] - sent_before));
+
+    // CLOSE without an answer on phy 8, with frames appended while it waits
+    t = 1701;
+    target_mask[t] = 4'b0100;
+    add_frame(t, 1'b0, 1'b1);
+    await_open(t, core_cycle, 2000, "CLOSE without an answer", began, phy);
+    if (phy != 8)
+      error($sformatf("OPEN for target %0d on phy %0d, expected phy 8", t, phy));
+    link.silent[8] = 1'b1;
+    await_command(8, CMD_CLOSE, began, 2000, "CLOSE without an answer", closed);
+    link.held[t] = 1'b1;
+    add_frames(t, 2);
+    csr_expect(REG_PHY_STATUS + 16'd8, {16'h0, 4'd10, 11'(t), 1'b1}, 32'hFFFF_FFFF,
+               "phy 8 waits for the answer to its CLOSE");
+
+    // Check that the target is granted again at the response time, again to phy 8
+    await_open(t, closed, 1000, "CLOSE without an answer", reopened, phy);
+    check_response("CLOSE without an answer on phy 8 to the next OPEN of its target", closed, reopened,
+                   RESPONSE_UNITS + 1, GRANT_ALLOWANCE);
+    if (phy != 8)
+      error($sformatf("target %0d opened again on phy %0d after the CLOSE wait of phy 8, expected phy 8", t, phy));
+    csr_expect(REG_RSP_TIMEOUT, 32'h0000_0100, 32'hFFFF_FFFF, "flag of phy 8 after its CLOSE wait ended");
+    csr_write_reg(REG_RSP_TIMEOUT, 32'h0000_0100);
+
+    // Send a late CLOSED, which must end the OPEN sent since
+    link.silent[8] = 1'b0;
+    link.clear_phy(8);
+    link.inject(8, 8'h30);
+    injected = core_cycle;
+    await_command(8, CMD_CANCEL, reopened, 200, "late CLOSED meeting an OPEN", ended);
+    if (ended >= 0 && ended - injected > 64)
+      error($sformatf("CANCEL on phy 8 %0d cycles after a late CLOSED was sent, expected the CLOSED to end its OPEN",
+                      ended - injected));
+    link.held.delete(t);
+    wait_drained(3000, "frames after a CLOSE without an answer");
+    wait_idle(2000);
+    csr_expect(REG_RSP_TIMEOUT, 32'h0, 32'hFFFF_FFFF, "RSP_TIMEOUT after a late CLOSED ended an OPEN");
+    $display("[%0d] late CLOSED on phy 8 ended its OPEN, CANCEL %0d cycles after the CLOSED was sent", core_cycle,
+             ended - injected);
+
+    // OPEN without an answer on phys 4 and 12 together
+    csr_write_reg(REG_RSP_TIME, short_response(RESPONSE_UNITS));
+    began = core_cycle;
+    for (int i = 0; i < 2; i++) begin
+      t = 1702 + i;
+      target_mask[t] = i == 0 ? 4'b0010 : 4'b1000;
+      link.held[t] = 1'b1;
+      add_frames(t, 2);
+    end
+    for (int i = 0; i < 2; i++) begin
+      t = 1702 + i;
+      await_open(t, began, 2000, "OPEN without an answer on two phys", reopened, phys[i]);
+      if (phys[i] != 4 + 8 * i)
+        error($sformatf("OPEN for target %0d on phy %0d, expected phy %0d", t, phys[i], 4 + 8 * i));
+      await_command(phys[i], CMD_CANCEL, reopened, 1000, "OPEN without an answer on two phys", ended);
+      check_response($sformatf("OPEN without an answer on phy %0d to its CANCEL", phys[i]), reopened, ended,
+                     RESPONSE_UNITS, COMMAND_ALLOWANCE);
+      open_ends.push_back(ended);
+    end
+    check_unit_phase("CANCEL after an OPEN without an answer", open_ends);
+    link.held.delete(1702);
+    link.held.delete(1703);
+    wait_drained(3000, "frames after OPENs without an answer on two phys");
+    wait_idle(2000);
+    csr_expect(REG_RSP_TIMEOUT, 32'h0000_1010, 32'hFFFF_FFFF, "flags of phys 4 and 12");
+    csr_write_reg(REG_RSP_TIMEOUT, 32'h0000_0010);
+    csr_expect(REG_RSP_TIMEOUT, 32'h0000_1000, 32'hFFFF_FFFF, "flag of phy 12 after a write of 1 to bit 4");
+
+    // OPEN and then CANCEL without an answer on every phy, ended by a late CLOSED
+    // The phys' commands meet on the bus, which takes one in each cycle, so each is allowed a cycle per phy.
+    began = core_cycle;
+    link.silent = '1;
+    for (int p = 0; p < PHYS; p++) begin
+      t = 1710 + p;
+      target_mask[t] = 4'(1 << (p / 4));
+      add_frames(t, 2);
+    end
+    for (int p = 0; p < PHYS; p++)
+      await_command(p, CMD_OPEN, began, 2000, "OPEN without an answer on every phy", opened[p]);
+    for (int p = 0; p < PHYS; p++) begin
+      await_command(p, CMD_CANCEL, opened[p], 1000, "OPEN without an answer on every phy", first[p]);
+      check_response($sformatf("OPEN without an answer on phy %0d of 16 to its CANCEL", p), opened[p], first[p],
+                     RESPONSE_UNITS, COMMAND_ALLOWANCE + PHYS);
+    end
+    for (int p = 0; p < PHYS; p++) begin
+      await_command(p, CMD_CANCEL, first[p], 1000, "CANCEL without an answer on every phy", second[p]);
+      check_response($sformatf("CANCEL without an answer on phy %0d of 16", p), first[p], second[p],
+                     RESPONSE_UNITS, COMMAND_ALLOWANCE + PHYS);
+    end
+    for (int p = 0; p < PHYS; p++)
+      link.inject(p, 8'h30);
+    link.silent = '0;
+    wait_core(2 * SHORT_UNIT + 64);
+    for (int p = 0; p < PHYS; p++)
+      if (command_after(p, CMD_CANCEL, second[p]) >= 0)
+        error($sformatf("CANCEL on phy %0d after a late CLOSED met its CANCEL wait", p));
+    csr_expect(REG_RSP_TIMEOUT, 32'h0000_FFFF, 32'hFFFF_FFFF, "flags after OPEN and CANCEL waits on every phy");
+    csr_write_reg(REG_RSP_TIMEOUT, 32'h0000_5555);
+    csr_expect(REG_RSP_TIMEOUT, 32'h0000_AAAA, 32'hFFFF_FFFF, "flags after a write of 1 to every even bit");
+    csr_write_reg(REG_RSP_TIMEOUT, 32'h0000_AAAA);
+    csr_expect(REG_RSP_TIMEOUT, 32'h0, 32'hFFFF_FFFF, "flags after a write of 1 to every odd bit");
+    wait_drained(3000, "frames after OPENs without an answer on every phy");
+    wait_idle(2000);
+
+    // CLOSE without an answer on every phy, with a frame appended while each waits
+    // The releases that follow are served one at a time, so each OPEN is allowed four cycles per phy.
+    began = core_cycle;
+    for (int p = 0; p < PHYS; p++) begin
+      t = 1726 + p;
+      target_mask[t] = 4'(1 << (p / 4));
+      add_frame(t, 1'b0, 1'b1);
+    end
+    for (int p = 0; p < PHYS; p++) begin
+      await_command(p, CMD_OPEN, began, 2000, "CLOSE without an answer on every phy", opened[p]);
+      link.silent[p] = 1'b1;
+      held_target[p] = model.target[p];
+    end
+    for (int p = 0; p < PHYS; p++) begin
+      await_command(p, CMD_CLOSE, opened[p], 2000, "CLOSE without an answer on every phy", first[p]);
+      add_frame(held_target[p]);
+    end
+    link.silent = '0;
+    for (int p = 0; p < PHYS; p++) begin
+      await_open(held_target[p], first[p], 1000, "CLOSE without an answer on every phy", second[p], phy);
+      check_response($sformatf("CLOSE without an answer on phy %0d of 16 to the next OPEN of its target", p),
+                     first[p], second[p], RESPONSE_UNITS, GRANT_ALLOWANCE + 4 * PHYS);
+    end
+    wait_drained(3000, "frames after CLOSEs without an answer on every phy");
+    wait_idle(2000);
+    csr_expect(REG_RSP_TIMEOUT, 32'h0000_FFFF, 32'hFFFF_FFFF, "flags after CLOSE waits on every phy");
+    csr_write_reg(REG_RSP_TIMEOUT, 32'h0000_FFFF);
+    csr_expect(REG_RSP_TIMEOUT, 32'h0, 32'hFFFF_FFFF, "flags after a write of 1 to every bit");
+
+    // Check that a core reset clears the flags and the response time
+    core_reset_assert();
+    #(RESET_MIN);
+    core_reset_release();
+    wait_init(6000);
+    csr_expect(REG_RSP_TIME, 32'h0000_000A, 32'hFFFF_FFFF, "RSP_TIME after core reset");
+    csr_expect(REG_RSP_TIMEOUT, 32'h0, 32'hFFFF_FFFF, "RSP_TIMEOUT after core reset");
+    wait_ready(16'hFFFF, 3000);
+    check_rest("after the response times");
+  endtask
+
   // Run selection and watchdog
   initial begin
     int limit_us;
@@ -2957,6 +3367,7 @@ module conn_sched_tb;
       "reject": test_reject();
       "backoff": test_backoff();
       "close": test_close();
+      "response": test_response();
       default: error($sformatf("unknown test %s", test_name));
     endcase
     if (model.outstanding != 0 || source.size() != 0)
diff --git a/tb/link_model.sv b/tb/link_model.sv
index 49b3824..1fae51f 100644
--- a/tb/link_model.sv
+++ b/tb/link_model.sv
@@ -47,6 +47,7 @@ package link_model_pkg;
     bit status_after_cancel = 1;
     int dead[int];
     bit held[int];
+    bit always_accept[int];
     int reject_all_kind = -1;
     bit [3:0] gang = 4'b0000;
     bit [3:0] gang_kind = 4'd0;
@@ -55,6 +56,7 @@ package link_model_pkg;
     bit [3:0] gang_waiting = 4'b0000;
     longint gang_due[4];
     bit [3:0] close_at_accept = 4'b0000;
+    bit [PHYS-1:0] silent = '0;
 
     // Word clock, raised only for an overrun
     real period = PERIOD;
@@ -116,6 +118,10 @@ package link_model_pkg;
       if (!$onehot(data[125:110]))
         return;
       p = $clog2(data[125:110]);
+
+      // Leave every command of a silent phy without an answer
+      if (silent[p])
+        return;
       case (opcode)
         2'b01: begin
           opens_seen++;
@@ -153,6 +159,8 @@ package link_model_pkg;
       t = target[p];
       if (dead.exists(t))
         return {4'h2, 4'(dead[t])};
+      if (always_accept.exists(t))
+        return 8'h10;
       if (reject_all_kind >= 0)
         return {4'h2, 4'(reject_all_kind)};
       roll = $urandom_range(99, 0);
diff --git a/tb/ref_model.sv b/tb/ref_model.sv
index 456fd6b..cb6fc24 100644
--- a/tb/ref_model.sv
+++ b/tb/ref_model.sv
@@ -37,6 +37,8 @@ package conn_sched_ref_pkg;
   localparam bit [15:0] REG_INACT_TIME = 16'h0003;
   localparam bit [15:0] REG_MAX_CONNECT = 16'h0004;
   localparam bit [15:0] REG_BACKOFF = 16'h0005;
+  localparam bit [15:0] REG_RSP_TIME = 16'h0006;
+  localparam bit [15:0] REG_RSP_TIMEOUT = 16'h0007;
   localparam bit [15:0] REG_PHY_STATUS = 16'h0010;
   localparam bit [15:0] REG_TSTATE = 16'h1000;
   localparam bit [15:0] REG_SAS = 16'h2000;
@@ -50,6 +52,13 @@ package conn_sched_ref_pkg;
   localparam int LINK_RESET_SEEN = 24;
   localparam int STATE_UPDATE_WINDOW = 32;
 
+  // Response time: the end of a wait may lie two cycles either side of its unit boundaries. A CANCEL sent
+  // again must reach the bus within RECANCEL_LATE cycles of the latest end. A register read samples up to
+  // READ_WINDOW cycles before its acknowledge.
+  localparam int RSP_MARGIN = 2;
+  localparam int RECANCEL_LATE = 24;
+  localparam int READ_WINDOW = 200;
+
   function automatic bit retry_class(bit [3:0] kind);
     return kind == REJ_RETRY || kind == REJ_STP_BUSY || kind == REJ_OPEN_TIMEOUT;
   endfunction
@@ -125,6 +134,8 @@ package conn_sched_ref_pkg;
     bit [15:0] inact_time;
     bit [19:0] max_connect;
     bit [23:0] backoff_word;
+    bit [4:0] rsp_time;
+    bit [15:0] timeout_flags;
 
     // Phy view
     phy_state_e state[PHYS];
@@ -154,6 +165,12 @@ package conn_sched_ref_pkg;
     longint close_check_due[PHYS];
     longint link_reset_effect;
     bit link_reset_pending;
+    longint wait_start[PHYS];
+    longint wait_early[PHYS];
+    longint wait_late[PHYS];
+    longint flag_cycle[PHYS];
+    bit recancel_due[PHYS];
+    longint recancel_deadline[PHYS];
 
     // Statistics
     int opens;
@@ -164,6 +181,7 @@ package conn_sched_ref_pkg;
     int cancels;
     int owed_cancels;
     int close_reason[6];
+    int timeouts[3];
 
     delivery_t deliveries[$];
 
@@ -196,6 +214,8 @@ package conn_sched_ref_pkg;
       owed_cancels = 0;
       for (int i = 0; i < 6; i++)
         close_reason[i] = 0;
+      for (int i = 0; i < 3; i++)
+        timeouts[i] = 0;
       core_reset(0);
       errors = 0;
     endfunction
@@ -229,7 +249,11 @@ package conn_sched_ref_pkg;
       inact_time = 16'd256;
       max_connect = 20'd65536;
       backoff_word = 24'h004021;
+      rsp_time = 5'h0A;
+      timeout_flags = '0;
       for (int p = 0; p < PHYS; p++) begin
+        recancel_due[p] = 0;
+        flag_cycle[p] = -1000;
         state[p] = PHY_NEED_CANCEL;
         target[p] = -1;
         ready[p] = 0;
@@ -294,6 +318,7 @@ package conn_sched_ref_pkg;
         ready_lost[p] = now;
         cancel_seen[p] = 0;
         cancel_owed[p] = 0;
+        recancel_due[p] = 0;
       end
     endfunction
 
@@ -317,6 +342,49 @@ package conn_sched_ref_pkg;
       state[p] = PHY_IDLE;
     endfunction
 
+    // Response time of a wait that begins now
+    function void start_wait(int p);
+      longint units;
+      longint unit;
+      units = rsp_time[3:0] == 4'd0 ? 1 : rsp_time[3:0];
+      unit = rsp_time[4] ? 128 : 131072;
+      wait_start[p] = now;
+      wait_early[p] = now + (units - 1) * unit - RSP_MARGIN;
+      wait_late[p] = now + units * unit + RSP_MARGIN;
+    endfunction
+
+    function bit waiting(int p);
+      return state[p] == PHY_OPEN_PENDING || state[p] == PHY_CLOSING || state[p] == PHY_CANCEL_WAIT;
+    endfunction
+
+    // End a wait at the response time
+    function void time_out(int p);
+      if (now < wait_early[p])
+        fail($sformatf("phy %0d ended its wait in state %s %0d cycles after its command, before the response time (%0d cycles at the earliest)",
+                       p, state[p].name(), now - wait_start[p], wait_early[p] - wait_start[p]));
+      timeout_flags[p] = 1;
+      flag_cycle[p] = now;
+      case (state[p])
+        PHY_OPEN_PENDING: begin
+          timeouts[0]++;
+          end_connection(p);
+          cancel_owed[p] = 1;
+        end
+        PHY_CLOSING: begin
+          timeouts[1]++;
+          end_connection(p);
+        end
+        PHY_CANCEL_WAIT: begin
+          timeouts[2]++;
+          state[p] = PHY_NEED_CANCEL;
+          cancel_seen[p] = 0;
+          recancel_due[p] = 1;
+          recancel_deadline[p] = wait_late[p] + RECANCEL_LATE;
+        end
+        default: ;
+      endcase
+    endfunction
+
     // Holding test
     function bit holds(int p, int t);
       if (target[p] != t)
@@ -462,6 +530,13 @@ package conn_sched_ref_pkg;
         CMD_OPEN: begin
           t = data[107:97];
           opens++;
+
+          // Take an OPEN after the earliest end of a wait as the sign that the wait has ended
+          if (state[p] == PHY_CLOSING && now >= wait_early[p])
+            time_out(p);
+          for (int q = 0; q < PHYS; q++)
+            if (q != p && holds(q, t) && state[q] != PHY_OPEN && now >= wait_early[q])
+              time_out(q);
           if (state[p] != PHY_IDLE)
             fail($sformatf("OPEN for target %0d on phy %0d in state %s", t, p, state[p].name()));
           if (!ready[p] && now - ready_lost[p] > 16)
@@ -502,6 +577,7 @@ package conn_sched_ref_pkg;
             close_unjustified(p);
           end
           state[p] = PHY_OPEN_PENDING;
+          start_wait(p);
           target[p] = t;
           close_after_seen[p] = 0;
           conn_frames[p] = 0;
@@ -526,6 +602,7 @@ package conn_sched_ref_pkg;
               close_check_due[p] = now + 64;
             end
             state[p] = PHY_CLOSING;
+            start_wait(p);
             grace[p] = close_after_seen[p] ? 0 : GRACE_FRAMES;
             grace_target[p] = target[p];
           end else if (link_end_pending[p] || (state[p] == PHY_IDLE && now - link_end_cycle[p] <= 8)) begin
@@ -538,16 +615,24 @@ package conn_sched_ref_pkg;
           cancels++;
           if (data[107:0] != '0)
             fail($sformatf("CANCEL on phy %0d has nonzero fields %h", p, data[107:0]));
+          if (state[p] == PHY_CANCEL_WAIT && now >= wait_early[p])
+            time_out(p);
+          if (state[p] == PHY_OPEN_PENDING && ready[p] && now >= wait_early[p])
+            time_out(p);
           if (state[p] == PHY_NEED_CANCEL && !cancel_seen[p]) begin
             state[p] = PHY_CANCEL_WAIT;
+            start_wait(p);
             cancel_seen[p] = 1;
+            recancel_due[p] = 0;
           end else if (state[p] == PHY_IDLE && cancel_owed[p]) begin
             state[p] = PHY_CANCEL_WAIT;
+            start_wait(p);
             cancel_owed[p] = 0;
             owed_cancels++;
           end else if (state[p] == PHY_OPEN_PENDING && !ready[p] && now - ready_lost[p] <= 16) begin
             // Take the OPEN as abandoned, since it crossed PHY_STATUS down on its way to the bus
             state[p] = PHY_CANCEL_WAIT;
+            start_wait(p);
             owed_cancels++;
           end else begin
             fail($sformatf("CANCEL on phy %0d in state %s, neither once after a reset nor after an OPEN without an answer",
@@ -754,6 +839,17 @@ package conn_sched_ref_pkg;
         void'(deliveries.pop_front());
       end
 
+      // End every wait that has passed its response time, and check that a CANCEL follows a CANCEL wait
+      for (int p = 0; p < PHYS; p++) begin
+        if (waiting(p) && now > wait_late[p])
+          time_out(p);
+        if (recancel_due[p] && now > recancel_deadline[p]) begin
+          recancel_due[p] = 0;
+          fail($sformatf("no CANCEL again on phy %0d within %0d cycles of the latest end of its CANCEL wait", p,
+                         RECANCEL_LATE));
+        end
+      end
+
       // Check that every close condition is acted on
       for (int p = 0; p < PHYS; p++) begin
         if (close_check_pending[p] && now >= close_check_due[p]) begin
@@ -786,6 +882,10 @@ package conn_sched_ref_pkg;
         max_connect = data[19:0];
       else if (address == REG_BACKOFF)
         backoff_word = data[23:0];
+      else if (address == REG_RSP_TIME)
+        rsp_time = data[4:0];
+      else if (address == REG_RSP_TIMEOUT)
+        timeout_flags &= ~data[15:0];
       else if (address[15:12] == 4'h1 && !address[0]) begin
         t = address[11:1];
         awt[t] = data[15:0];
@@ -814,6 +914,7 @@ package conn_sched_ref_pkg;
       int t;
       bit [31:0] expected;
       bit [15:0] flags;
+      bit [15:0] unsure;
       if (address == REG_ID) begin
         if (data != ID_VALUE)
           fail($sformatf("ID reads %h", data));
@@ -845,6 +946,17 @@ package conn_sched_ref_pkg;
       end else if (address == REG_BACKOFF) begin
         if (data != {8'b0, backoff_word})
           fail($sformatf("BACKOFF reads %h, expected %h", data, backoff_word));
+      end else if (address == REG_RSP_TIME) begin
+        if (data != {27'b0, rsp_time})
+          fail($sformatf("RSP_TIME reads %h, expected %h", data, rsp_time));
+      end else if (address == REG_RSP_TIMEOUT) begin
+        // Leave out a flag that may have changed while the read was in flight
+        unsure = '0;
+        for (int p = 0; p < PHYS; p++)
+          if ((waiting(p) && now >= wait_early[p]) || now - flag_cycle[p] < READ_WINDOW)
+            unsure[p] = 1;
+        if (data[31:16] != 0 || ((data[15:0] ^ timeout_flags) & ~unsure) != 0)
+          fail($sformatf("RSP_TIMEOUT reads %h, expected %h (bits %b may differ)", data, timeout_flags, unsure));
       end else if (address[15:4] == 12'h001) begin
         if (data[31:16] != 0)
           fail($sformatf("PHY_STATUS[%0d] reads %h", address[3:0], data));
@@ -929,6 +1041,8 @@ package conn_sched_ref_pkg;
                opens, accepts, rejects, closes, link_closes, cancels, owed_cancels);
       $display("model: close reasons: empty %0d, close after %0d, inactivity %0d, maximum time %0d",
                close_reason[0], close_reason[1], close_reason[2], close_reason[3]);
+      $display("model: waits ended at the response time: OPEN %0d, CLOSE %0d, CANCEL %0d", timeouts[0], timeouts[1],
+               timeouts[2]);
     endfunction
 
   endclass
