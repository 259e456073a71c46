// Connection manager for one phy

module conn_mgr #(
  parameter logic [3:0] PHY = 4'd0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        link_reset,
  input  logic        init_busy,
  input  logic [15:0] inact_time,
  input  logic [19:0] max_connect,
  input  logic [3:0]  rsp_time,
  input  logic        rsp_tick,
  output logic        rsp_timeout,
  input  logic        rsp_timeout_clear,

  input  logic [7:0]  event_data,

  input  logic        grant_valid,
  input  logic [3:0]  grant_phy,
  input  logic [10:0] grant_target,
  input  logic [4:0]  grant_head_flags,

  output logic        state_req,
  output logic [1:0]  state_op,
  input  logic        state_ack,
  input  logic        state_rsp_valid,
  input  logic [3:0]  state_rsp_phy,
  input  logic [28:0] state_rsp_word,

  output logic        cmd_req,
  output logic [1:0]  cmd_opcode,
  output logic [32:0] open_fields,
  output logic [10:0] target,
  input  logic        cmd_ack,

  input  logic        frame_sent_valid,
  input  logic [3:0]  frame_sent_phy,
  input  logic        frame_sent_close_after,
  input  logic        frame_sent_hold,
  input  logic        context_empty,
  input  logic        context_busy,
  output logic        dispatch_enable,
  output logic [4:0]  dispatch_status,

  output logic        release_req,
  output logic [1:0]  release_kind,
  input  logic        release_done_valid,
  input  logic [3:0]  release_done_phy,

  output logic        phy_ready,
  output logic        link_up,
  output logic [15:0] phy_status
);

  typedef enum logic [3:0] {
    RESET_WAIT  = 4'd0,
    CANCEL      = 4'd1,
    CANCEL_WAIT = 4'd2,
    IDLE        = 4'd3,
    STATE_REQ   = 4'd4,
    STATE_WAIT  = 4'd5,
    OPEN_REQ    = 4'd6,
    OPEN_WAIT   = 4'd7,
    CONNECTED   = 4'd8,
    CLOSE_REQ   = 4'd9,
    CLOSE_WAIT  = 4'd10,
    FLUSH       = 4'd11,
    RELEASE     = 4'd12
  } conn_state_t;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_ACCEPT = 2'd1;
  localparam logic [1:0] OP_FAIL = 2'd2;

  localparam logic [1:0] CMD_OPEN = 2'b01;
  localparam logic [1:0] CMD_CLOSE = 2'b10;
  localparam logic [1:0] CMD_CANCEL = 2'b11;

  conn_state_t state;
  conn_state_t state_next;

  // Event decode
  logic [3:0] event_code;
  logic [3:0] event_arg;
  logic       event_accept;
  logic       event_reject;
  logic       event_closed;
  logic       event_activity;
  logic       event_up;
  logic       event_down;
  logic       event_ended;
  logic       reject_retry;
  logic       reject_pathway;

  assign event_code = event_data[7:4];
  assign event_arg = event_data[3:0];
  assign event_accept = event_code == 4'd1;
  assign event_reject = event_code == 4'd2;
  assign event_closed = event_code == 4'd3;
  assign event_activity = event_code == 4'd5;
  assign event_up = (event_code == 4'd6) & event_arg[0];
  assign event_down = (event_code == 4'd6) & ~event_arg[0];
  assign event_ended = event_closed | (event_code == 4'd4) | event_down;
  assign reject_retry = (event_arg == 4'd0) | (event_arg == 4'd7) | (event_arg == 4'd9);
  assign reject_pathway = event_arg == 4'd1;

  // Per-phy strobes
  logic grant_hit;
  logic response_hit;
  logic sent_hit;
  logic release_done;

  assign grant_hit = grant_valid & (grant_phy == PHY);
  assign response_hit = state_rsp_valid & (state_rsp_phy == PHY) & (state == STATE_WAIT);
  assign sent_hit = frame_sent_valid & (frame_sent_phy == PHY);
  assign release_done = release_done_valid & (release_done_phy == PHY);

  // Held target and OPEN fields
  logic        field_enable;
  logic        field_clk;
  logic [4:0]  head_flags;
  logic [15:0] wait_time;
  logic [7:0]  pathway_count;
  logic [3:0]  rate;

  assign field_enable = grant_hit | response_hit;

  clock_gate u_field_gate (
    .clk         (clk),
    .enable      (field_enable),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    if (grant_hit) begin
      target <= grant_target;
      head_flags <= grant_head_flags;
    end
    if (response_hit) begin
      wait_time <= state_rsp_word[15:0];
      pathway_count <= state_rsp_word[23:16];
      rate <= state_rsp_word[27:24];
    end
  end

  assign open_fields = {head_flags, rate, pathway_count, wait_time};

  // Connection timers
  logic        accept_load;
  logic        timer_enable;
  logic        timer_clk;
  logic [15:0] inact_count;
  logic [19:0] connect_count;
  logic        inact_restart;

  assign accept_load = (state == OPEN_WAIT) & event_accept;
  assign timer_enable = accept_load | (state == CONNECTED);
  assign inact_restart = sent_hit | event_activity;

  clock_gate u_timer_gate (
    .clk         (clk),
    .enable      (timer_enable),
    .test_enable (scan_en),
    .gated_clk   (timer_clk)
  );

  always_ff @(posedge timer_clk) begin
    if (accept_load) begin
      inact_count <= inact_time;
      connect_count <= max_connect;
    end else begin
      if (inact_restart) begin
        inact_count <= inact_time;
      end else if (inact_count != 16'd0) begin
        inact_count <= inact_count - 16'd1;
      end
      if (connect_count != 20'd0) begin
        connect_count <= connect_count - 20'd1;
      end
    end
  end

  // Response timer
  logic       waiting;
  logic [3:0] rsp_count;
  logic       rsp_end;
  logic       timed_out;

  assign waiting = (state == OPEN_WAIT) | (state == CLOSE_WAIT) | (state == CANCEL_WAIT);
  assign rsp_end = waiting & rsp_tick & (rsp_count == 4'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_count <= 4'd1;
    end else if (!waiting) begin
      rsp_count <= (rsp_time == 4'd0) ? 4'd1 : rsp_time;
    end else if (rsp_tick) begin
      rsp_count <= rsp_count - 4'd1;
    end
  end

  // Control flags
  logic       need_cancel;
  logic       orphan;
  logic       mark_pending;
  logic       clear_pending;
  logic       last_hold;
  logic [1:0] kind;
  logic       can_open;
  logic       hold_now;
  logic       close_now;
  logic       abort;

  assign can_open = link_up & ~link_reset & ~need_cancel;
  assign hold_now = sent_hit ? frame_sent_hold : last_hold;
  assign abort = link_reset | event_down;

  // Close on an empty queue, a close-after frame or a timer
  assign close_now = (context_empty & ~context_busy & ~hold_now)
                   | (sent_hit & frame_sent_close_after)
                   | ((inact_count == 16'd0) & ~inact_restart)
                   | (connect_count == 20'd0);

  // Next state
  always_comb begin
    state_next = state;
    timed_out = 1'b0;
    case (state)
      RESET_WAIT: begin
        if (!init_busy) begin
          state_next = CANCEL;
        end
      end
      CANCEL: begin
        if (cmd_ack) begin
          state_next = CANCEL_WAIT;
        end
      end
      CANCEL_WAIT: begin
        if (link_reset) begin
          state_next = CANCEL;
        end else if (event_closed) begin
          state_next = IDLE;
        end else if (rsp_end) begin
          state_next = CANCEL;
          timed_out = 1'b1;
        end
      end
      IDLE: begin
        if (link_reset | need_cancel) begin
          state_next = CANCEL;
        end else if (grant_hit & can_open) begin
          state_next = STATE_REQ;
        end
      end
      STATE_REQ: begin
        if (abort) begin
          state_next = RELEASE;
        end else if (state_ack) begin
          state_next = STATE_WAIT;
        end
      end
      // Release a grant whose phy went down before its target state returned
      STATE_WAIT: begin
        if (abort | (response_hit & ~link_up)) begin
          state_next = RELEASE;
        end else if (response_hit & state_rsp_word[28]) begin
          state_next = FLUSH;
        end else if (response_hit) begin
          state_next = OPEN_REQ;
        end
      end
      OPEN_REQ: begin
        if (abort) begin
          state_next = RELEASE;
        end else if (cmd_ack) begin
          state_next = OPEN_WAIT;
        end
      end
      OPEN_WAIT: begin
        if (link_reset | event_ended) begin
          state_next = RELEASE;
        end else if (event_accept) begin
          state_next = CONNECTED;
        end else if (event_reject & (reject_retry | reject_pathway)) begin
          state_next = RELEASE;
        end else if (event_reject) begin
          state_next = FLUSH;
        end else if (rsp_end) begin
          state_next = RELEASE;
          timed_out = 1'b1;
        end
      end
      CONNECTED: begin
        if (link_reset | event_ended) begin
          state_next = RELEASE;
        end else if (close_now) begin
          state_next = CLOSE_REQ;
        end
      end
      CLOSE_REQ: begin
        if (link_reset | event_ended) begin
          state_next = RELEASE;
        end else if (cmd_ack) begin
          state_next = CLOSE_WAIT;
        end
      end
      CLOSE_WAIT: begin
        if (link_reset | event_ended) begin
          state_next = RELEASE;
        end else if (rsp_end) begin
          state_next = RELEASE;
          timed_out = 1'b1;
        end
      end
      FLUSH: begin
        if (context_empty & ~context_busy) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (release_done & (need_cancel | link_reset)) begin
          state_next = CANCEL;
        end else if (release_done) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = RESET_WAIT;
      end
    endcase
  end

  // State and flags
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= RESET_WAIT;
      need_cancel <= 1'b1;
      orphan <= 1'b0;
      mark_pending <= 1'b0;
      clear_pending <= 1'b0;
      link_up <= 1'b0;
      dispatch_enable <= 1'b0;
      phy_ready <= 1'b0;
      dispatch_status <= 5'd0;
      kind <= 2'd0;
      last_hold <= 1'b0;
      rsp_timeout <= 1'b0;
    end else begin
      state <= state_next;
      dispatch_enable <= (state_next == CONNECTED) | (state_next == FLUSH);

      // Require a CANCEL after every link reset
      // An OPEN that ends unanswered can still be accepted once the link is up again, so it also owes a CANCEL.
      if (link_reset) begin
        need_cancel <= 1'b1;
      end else if ((state == OPEN_WAIT) & (event_ended | timed_out)) begin
        need_cancel <= 1'b1;
      end else if ((state == OPEN_REQ) & cmd_ack & event_down) begin
        need_cancel <= 1'b1;
      end else if ((state == CANCEL) & cmd_ack) begin
        need_cancel <= 1'b0;
      end

      // Release a grant that arrives when no OPEN can follow
      if (grant_hit & ~((state == IDLE) & can_open)) begin
        orphan <= 1'b1;
      end else if (orphan & release_done) begin
        orphan <= 1'b0;
      end

      if (link_reset) begin
        link_up <= 1'b0;
      end else if (event_up) begin
        link_up <= 1'b1;
      end else if (event_down) begin
        link_up <= 1'b0;
      end

      phy_ready <= (state_next == IDLE) & ~link_reset & ~need_cancel & ~orphan
                 & (event_up | (link_up & ~event_down));

      // Target-state updates
      if ((state == OPEN_WAIT) & ~link_reset & ~event_ended & event_reject
          & ~reject_retry & ~reject_pathway) begin
        mark_pending <= 1'b1;
      end else if (state_ack & (state_op == OP_FAIL)) begin
        mark_pending <= 1'b0;
      end

      if (accept_load & ~link_reset & ~event_ended
          & ((wait_time != 16'd0) | (pathway_count != 8'd0))) begin
        clear_pending <= 1'b1;
      end else if (state_ack & (state_op == OP_ACCEPT)) begin
        clear_pending <= 1'b0;
      end

      // Flush status and release kind
      if ((state == STATE_WAIT) & (state_next == FLUSH)) begin
        dispatch_status <= 5'h1F;
      end else if ((state == OPEN_WAIT) & (state_next == FLUSH)) begin
        dispatch_status <= {1'b1, event_arg};
      end else if (state_next == CONNECTED) begin
        dispatch_status <= 5'd0;
      end

      if ((state == OPEN_WAIT) & (state_next == RELEASE) & event_reject) begin
        kind <= reject_pathway ? 2'd2 : 2'd1;
      end else if ((state != RELEASE) & (state_next == RELEASE)) begin
        kind <= 2'd0;
      end

      // Keep a flag that meets its clearing write
      if (timed_out) begin
        rsp_timeout <= 1'b1;
      end else if (rsp_timeout_clear) begin
        rsp_timeout <= 1'b0;
      end

      if (accept_load) begin
        last_hold <= 1'b0;
      end else if (sent_hit) begin
        last_hold <= frame_sent_hold;
      end
    end
  end

  // Requests to the retry engine
  assign state_req = mark_pending | clear_pending | (state == STATE_REQ);

  always_comb begin
    if (mark_pending) begin
      state_op = OP_FAIL;
    end else if (clear_pending) begin
      state_op = OP_ACCEPT;
    end else begin
      state_op = OP_READ;
    end
  end

  // Requests to the command fan-in
  always_comb begin
    cmd_req = 1'b0;
    cmd_opcode = CMD_OPEN;
    case (state)
      CANCEL: begin
        cmd_req = ~link_reset;
        cmd_opcode = CMD_CANCEL;
      end
      OPEN_REQ: begin
        cmd_req = ~link_reset;
        cmd_opcode = CMD_OPEN;
      end
      // Hold CLOSE until the phy's last frame has left the dispatch bus, so that it cannot overtake it
      CLOSE_REQ: begin
        cmd_req = ~link_reset & ~context_busy;
        cmd_opcode = CMD_CLOSE;
      end
      default: begin
        cmd_req = 1'b0;
        cmd_opcode = CMD_OPEN;
      end
    endcase
  end

  // Release request
  assign release_req = orphan
                     | ((state == RELEASE) & ~context_busy & ~mark_pending & ~clear_pending);
  assign release_kind = orphan ? 2'd0 : kind;

  // Register view
  logic holding;

  assign holding = orphan | ((state >= STATE_REQ) & (state <= RELEASE));
  assign phy_status = {state, target, holding};

  // Protocol checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      a_grant_free: assert (!(grant_hit & holding));
      a_release_quiet: assert (!(release_req & (dispatch_enable | context_busy)));
      a_no_command_in_link_reset: assert (!(cmd_req & link_reset));
      a_open_after_cancel: assert (!(cmd_req & (cmd_opcode == CMD_OPEN) & need_cancel));
      a_link_reset_ends_connection: assert (!(link_reset & (state_next == CONNECTED)));
      a_single_update: assert (!((state == STATE_REQ) & (mark_pending | clear_pending)));
      a_orphan_outside_release: assert (!(orphan & (state == RELEASE)));
      a_timer_loaded: assert (!(waiting & (rsp_count == 4'd0)));
    end
  end

endmodule
