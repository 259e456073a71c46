diff --git a/rtl/conn_mgr.sv b/rtl/conn_mgr.sv
index 0e54c4f..c67cb1b 100644
--- a/rtl/conn_mgr.sv
+++ b/rtl/conn_mgr.sv
@@ -10,6 +10,10 @@ module conn_mgr #(
   input  logic        init_busy,
   input  logic [15:0] inact_time,
   input  logic [19:0] max_connect,
+  input  logic [3:0]  rsp_time,
+  input  logic        rsp_tick,
+  output logic        rsp_timeout,
+  input  logic        rsp_timeout_clear,
 
   input  logic [7:0]  event_data,
 
@@ -179,6 +183,25 @@ module conn_mgr #(
     end
   end
 
+  // Response timer
+  logic       waiting;
+  logic [3:0] rsp_count;
+  logic       rsp_end;
+  logic       timed_out;
+
+  assign waiting = (state == OPEN_WAIT) | (state == CLOSE_WAIT) | (state == CANCEL_WAIT);
+  assign rsp_end = waiting & rsp_tick & (rsp_count == 4'd1);
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      rsp_count <= 4'd1;
+    end else if (!waiting) begin
+      rsp_count <= (rsp_time == 4'd0) ? 4'd1 : rsp_time;
+    end else if (rsp_tick) begin
+      rsp_count <= rsp_count - 4'd1;
+    end
+  end
+
   // Control flags
   logic       need_cancel;
   logic       orphan;
@@ -204,6 +227,7 @@ module conn_mgr #(
   // Next state
   always_comb begin
     state_next = state;
+    timed_out = 1'b0;
     case (state)
       RESET_WAIT: begin
         if (!init_busy) begin
@@ -220,6 +244,9 @@ module conn_mgr #(
           state_next = CANCEL;
         end else if (event_closed) begin
           state_next = IDLE;
+        end else if (rsp_end) begin
+          state_next = CANCEL;
+          timed_out = 1'b1;
         end
       end
       IDLE: begin
@@ -261,6 +288,9 @@ module conn_mgr #(
           state_next = RELEASE;
         end else if (event_reject) begin
           state_next = FLUSH;
+        end else if (rsp_end) begin
+          state_next = RELEASE;
+          timed_out = 1'b1;
         end
       end
       CONNECTED: begin
@@ -280,6 +310,9 @@ module conn_mgr #(
       CLOSE_WAIT: begin
         if (link_reset | event_ended) begin
           state_next = RELEASE;
+        end else if (rsp_end) begin
+          state_next = RELEASE;
+          timed_out = 1'b1;
         end
       end
       FLUSH: begin
@@ -314,6 +347,7 @@ module conn_mgr #(
       dispatch_status <= 5'd0;
       kind <= 2'd0;
       last_hold <= 1'b0;
+      rsp_timeout <= 1'b0;
     end else begin
       state <= state_next;
       dispatch_enable <= (state_next == CONNECTED) | (state_next == FLUSH);
@@ -322,7 +356,7 @@ module conn_mgr #(
       // An OPEN that ends unanswered can still be accepted once the link is up again, so it also owes a CANCEL.
       if (link_reset) begin
         need_cancel <= 1'b1;
-      end else if ((state == OPEN_WAIT) & event_ended) begin
+      end else if ((state == OPEN_WAIT) & (event_ended | timed_out)) begin
         need_cancel <= 1'b1;
       end else if ((state == CANCEL) & cmd_ack) begin
         need_cancel <= 1'b0;
@@ -376,6 +410,13 @@ module conn_mgr #(
         kind <= 2'd0;
       end
 
+      // Keep a flag that meets its clearing write
+      if (timed_out) begin
+        rsp_timeout <= 1'b1;
+      end else if (rsp_timeout_clear) begin
+        rsp_timeout <= 1'b0;
+      end
+
       if (accept_load) begin
         last_hold <= 1'b0;
       end else if (sent_hit) begin
@@ -443,6 +484,7 @@ module conn_mgr #(
       a_link_reset_ends_connection: assert (!(link_reset & (state_next == CONNECTED)));
       a_single_update: assert (!((state == STATE_REQ) & (mark_pending | clear_pending)));
       a_orphan_outside_release: assert (!(orphan & (state == RELEASE)));
+      a_timer_loaded: assert (!(waiting & (rsp_count == 4'd0)));
     end
   end
 
diff --git a/rtl/conn_sched.sv b/rtl/conn_sched.sv
index 70b0401..9e6d404 100644
--- a/rtl/conn_sched.sv
+++ b/rtl/conn_sched.sv
@@ -477,6 +477,10 @@ module conn_sched #(
   logic [3:0]  retry_backoff;
   logic [3:0]  pathway_backoff;
   logic [15:0] awt_step;
+  logic [3:0]  rsp_time;
+  logic        rsp_tick;
+  logic [15:0] rsp_timeout;
+  logic [15:0] rsp_timeout_clear;
   logic        init_busy;
 
   assign init_busy = state_init_busy | queue_init_busy;
@@ -524,6 +528,10 @@ module conn_sched #(
       .init_busy              (init_busy),
       .inact_time             (inact_time),
       .max_connect            (max_connect),
+      .rsp_time               (rsp_time),
+      .rsp_tick               (rsp_tick),
+      .rsp_timeout            (rsp_timeout[p]),
+      .rsp_timeout_clear      (rsp_timeout_clear[p]),
       .event_data             (core_event),
       .grant_valid            (grant_valid),
       .grant_phy              (grant_phy),
@@ -708,6 +716,10 @@ module conn_sched #(
     .retry_backoff    (retry_backoff),
     .pathway_backoff  (pathway_backoff),
     .awt_step         (awt_step),
+    .rsp_time         (rsp_time),
+    .rsp_tick         (rsp_tick),
+    .rsp_timeout      (rsp_timeout),
+    .rsp_timeout_clear(rsp_timeout_clear),
     .reg_state_req    (reg_state_req),
     .reg_state_write  (reg_state_write),
     .reg_state_target (reg_state_target),
diff --git a/rtl/csr.sv b/rtl/csr.sv
index 234f719..792426e 100644
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -24,6 +24,10 @@ module csr (
   output logic [3:0]        retry_backoff,
   output logic [3:0]        pathway_backoff,
   output logic [15:0]       awt_step,
+  output logic [3:0]        rsp_time,
+  output logic              rsp_tick,
+  input  logic [15:0]       rsp_timeout,
+  output logic [15:0]       rsp_timeout_clear,
 
   output logic              reg_state_req,
   output logic              reg_state_write,
@@ -134,6 +138,7 @@ module csr (
   logic [31:0] local_rdata;
   logic        rdata_enable;
   logic        rdata_core_clk;
+  logic        rsp_unit;
 
   assign local_space = hold_addr[15:12] == 4'h0;
   assign state_space = hold_addr[15:12] == 4'h1;
@@ -155,6 +160,8 @@ module csr (
           4'h3: local_rdata = {16'd0, inact_time};
           4'h4: local_rdata = {12'd0, max_connect};
           4'h5: local_rdata = {8'd0, awt_step, pathway_backoff, retry_backoff};
+          4'h6: local_rdata = {27'd0, rsp_unit, rsp_time};
+          4'h7: local_rdata = {16'd0, rsp_timeout};
           default: local_rdata = 32'd0;
         endcase
       end
@@ -229,6 +236,8 @@ module csr (
   // Configuration registers
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
+      rsp_time <= 4'd10;
+      rsp_unit <= 1'b0;
       inact_time <= 16'd256;
       max_connect <= 20'd65536;
       retry_backoff <= 4'd1;
@@ -246,6 +255,25 @@ module csr (
         pathway_backoff <= hold_wdata[7:4];
         awt_step <= hold_wdata[23:8];
       end
+      if (hold_addr[15:0] == 16'h0006) begin
+        rsp_time <= hold_wdata[3:0];
+        rsp_unit <= hold_wdata[4];
+      end
+    end
+  end
+
+  assign rsp_timeout_clear = (local_write & (hold_addr[15:0] == 16'h0007)) ? hold_wdata[15:0] : 16'd0;
+
+  // Response time units for every phy
+  logic [16:0] prescale;
+
+  always_ff @(posedge core_clk) begin
+    if (core_reset) begin
+      prescale <= 17'd0;
+      rsp_tick <= 1'b0;
+    end else begin
+      prescale <= prescale + 17'd1;
+      rsp_tick <= rsp_unit ? (&prescale[6:0]) : (&prescale);
     end
   end
 
