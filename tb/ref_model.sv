// Connection scheduler reference model

`timescale 1ns/1ps

package conn_sched_ref_pkg;

  localparam int TARGETS = 2048;
  localparam int PHYS = 16;
  localparam int POOL_DEPTH = 1024;
  localparam int SWEEP_WORDS = 2048;

  // Event codes
  localparam bit [3:0] EVT_NONE = 4'd0;
  localparam bit [3:0] EVT_OPEN_ACCEPT = 4'd1;
  localparam bit [3:0] EVT_OPEN_REJECT = 4'd2;
  localparam bit [3:0] EVT_CLOSED = 4'd3;
  localparam bit [3:0] EVT_BREAK = 4'd4;
  localparam bit [3:0] EVT_ACTIVITY = 4'd5;
  localparam bit [3:0] EVT_PHY_STATUS = 4'd6;

  // Reject kinds
  localparam bit [3:0] REJ_RETRY = 4'd0;
  localparam bit [3:0] REJ_PATHWAY = 4'd1;
  localparam bit [3:0] REJ_NO_DEST = 4'd2;
  localparam bit [3:0] REJ_STP_BUSY = 4'd7;
  localparam bit [3:0] REJ_OPEN_TIMEOUT = 4'd9;

  // Command opcodes
  localparam bit [1:0] CMD_OPEN = 2'b01;
  localparam bit [1:0] CMD_CLOSE = 2'b10;
  localparam bit [1:0] CMD_CANCEL = 2'b11;

  // Register addresses
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_STATUS = 16'h0001;
  localparam bit [15:0] REG_FREE_COUNT = 16'h0002;
  localparam bit [15:0] REG_INACT_TIME = 16'h0003;
  localparam bit [15:0] REG_MAX_CONNECT = 16'h0004;
  localparam bit [15:0] REG_BACKOFF = 16'h0005;
  localparam bit [15:0] REG_RSP_TIME = 16'h0006;
  localparam bit [15:0] REG_RSP_TIMEOUT = 16'h0007;
  localparam bit [15:0] REG_PHY_STATUS = 16'h0010;
  localparam bit [15:0] REG_TSTATE = 16'h1000;
  localparam bit [15:0] REG_SAS = 16'h2000;
  localparam bit [31:0] ID_VALUE = 32'h5243_5301;

  // Timing allowances, in core cycles
  localparam int CLOSE_EARLY = 8;
  localparam int CLOSE_LATE = 40;
  localparam int LATE_APPEND = 16;
  localparam int GRACE_FRAMES = 4;
  localparam int LINK_RESET_SEEN = 24;
  localparam int STATE_UPDATE_WINDOW = 32;

  // PHY_STATUS down against a grant. An OPEN that an idle command fan-in takes in the cycle of the down shows
  // four cycles after the delivery that the model estimates from the sampling link edge, and one more is allowed
  // for the cycle of phase in the crossing. Each cycle that other commands or a SAS register access held the
  // fan-in may delay it by one more, up to FANIN_HOLD. A grant given after PHY_STATUS up shows its OPEN no
  // earlier than READY_TO_OPEN cycles after the up, nine from the grant and one for the phase, so an OPEN
  // earlier than that cannot be a new grant. A return of a failed target may begin up to RETURN_CROSSING cycles
  // after the down. A phy that owes a CANCEL must send it within CANCEL_LATE cycles.
  localparam int OPEN_CROSSING = 5;
  localparam int FANIN_HOLD = 32;
  localparam int READY_TO_OPEN = 9;
  localparam int RETURN_CROSSING = 6;
  localparam int CANCEL_LATE = 64;

  // Response time: the end of a wait may lie two cycles either side of its unit boundaries. A CANCEL sent
  // again must reach the bus within RECANCEL_LATE cycles of the latest end. A register read samples up to
  // READ_WINDOW cycles before its acknowledge.
  localparam int RSP_MARGIN = 2;
  localparam int RECANCEL_LATE = 24;
  localparam int READ_WINDOW = 200;

  function automatic bit retry_class(bit [3:0] kind);
    return kind == REJ_RETRY || kind == REJ_STP_BUSY || kind == REJ_OPEN_TIMEOUT;
  endfunction

  function automatic bit pathway_class(bit [3:0] kind);
    return kind == REJ_PATHWAY;
  endfunction

  function automatic logic [83:0] make_desc(int target, bit [3:0] mask, bit [2:0] protocol,
                                            bit close_after, bit hold, int serial, bit [9:0] salt);
    logic [63:0] descriptor;
    descriptor = {8'hC5, 3'b000, target[10:0], salt, serial[31:0]};
    return {hold, close_after, protocol, mask, target[10:0], descriptor};
  endfunction

  typedef struct {
    logic [83:0] data;
    longint accepted;
  } frame_t;

  typedef struct {
    longint deliver;
    int phy;
    bit [7:0] code;
  } delivery_t;

  typedef enum int {
    PHY_NEED_CANCEL,
    PHY_CANCEL_WAIT,
    PHY_IDLE,
    PHY_OPEN_PENDING,
    PHY_OPEN,
    PHY_CLOSING,
    PHY_LINK_RESET
  } phy_state_e;

  class conn_sched_model;

    longint now;
    int errors;
    int max_errors = 20;

    // Queues per target
    frame_t queue[TARGETS][$];
    int accepted_count;
    int sent_count;
    int unsent_count;
    int discarded_count;
    int outstanding;
    int target_dispatched[TARGETS];
    int target_opened[TARGETS];
    longint last_open_cycle[TARGETS];

    // Target state, learned where the registers never set it
    bit [15:0] awt[TARGETS];
    bit awt_known[TARGETS];
    bit [7:0] pbc[TARGETS];
    bit pbc_known[TARGETS];
    bit [3:0] rate[TARGETS];
    bit rate_known[TARGETS];
    bit failed[TARGETS];
    bit failed_known[TARGETS];
    bit [63:0] sas[TARGETS];
    bit sas_lo_known[TARGETS];
    bit sas_hi_known[TARGETS];
    bit in_backoff[TARGETS];
    longint backoff_earliest[TARGETS];
    longint state_update_cycle[TARGETS];
    int backoff_count;
    int backoff_peak;

    // Core registers
    bit [15:0] inact_time;
    bit [19:0] max_connect;
    bit [23:0] backoff_word;
    bit [4:0] rsp_time;
    bit [15:0] timeout_flags;

    // Phy view
    phy_state_e state[PHYS];
    int target[PHYS];
    bit ready[PHYS];
    longint ready_lost[PHYS];
    int grace[PHYS];
    int grace_target[PHYS];
    bit close_after_seen[PHYS];
    longint close_after_cycle[PHYS];
    int conn_frames[PHYS];
    int return_target[PHYS];
    bit last_hold[PHYS];
    longint last_dispatch[PHYS];
    longint accept_cycle[PHYS];
    longint last_activity[PHYS];
    longint previous_activity[PHYS];
    longint activity_event_cycle[PHYS];
    bit link_end_pending[PHYS];
    longint link_end_cycle[PHYS];
    bit flush_valid[PHYS];
    int flush_target[PHYS];
    bit [3:0] flush_kind[PHYS];
    bit cancel_seen[PHYS];
    bit cancel_owed[PHYS];
    longint cancel_owed_cycle[PHYS];
    longint down_cycle[PHYS];
    longint ready_gained[PHYS];
    bit open_in_flight[PHYS];
    bit open_doubt[PHYS];
    bit doubt_reject[PHYS];
    bit close_check_pending[PHYS];
    longint close_check_due[PHYS];
    longint link_reset_effect;
    bit link_reset_pending;
    longint wait_start[PHYS];
    longint wait_early[PHYS];
    longint wait_late[PHYS];
    longint flag_cycle[PHYS];
    bit recancel_due[PHYS];
    longint recancel_deadline[PHYS];

    // Statistics
    int opens;
    int accepts;
    int rejects;
    int closes;
    int link_closes;
    int cancels;
    int owed_cancels;
    int opens_abandoned;
    int opens_doubtful;
    int doubts_cancelled;
    int close_reason[6];
    int timeouts[3];

    delivery_t deliveries[$];

    // Cycles in which the command fan-in was held by a command on the bus or by a SAS register access
    longint held_cycles[$];
    bit sas_access;

    function new();
      for (int t = 0; t < TARGETS; t++) begin
        awt_known[t] = 0;
        pbc_known[t] = 0;
        rate_known[t] = 0;
        failed_known[t] = 0;
        sas_lo_known[t] = 0;
        sas_hi_known[t] = 0;
        target_dispatched[t] = 0;
        target_opened[t] = 0;
        last_open_cycle[t] = 0;
        state_update_cycle[t] = -1000;
      end
      for (int p = 0; p < PHYS; p++)
        return_target[p] = -1;
      accepted_count = 0;
      sent_count = 0;
      unsent_count = 0;
      discarded_count = 0;
      backoff_peak = 0;
      opens = 0;
      accepts = 0;
      rejects = 0;
      closes = 0;
      link_closes = 0;
      cancels = 0;
      owed_cancels = 0;
      opens_abandoned = 0;
      opens_doubtful = 0;
      doubts_cancelled = 0;
      sas_access = 0;
      for (int i = 0; i < 6; i++)
        close_reason[i] = 0;
      for (int i = 0; i < 3; i++)
        timeouts[i] = 0;
      core_reset(0);
      errors = 0;
    endfunction

    // Print the first errors only and let the run finish, so that its figures still come out
    function void fail(string message);
      errors++;
      if (errors <= max_errors)
        $display("ERROR at core cycle %0d: %s", now, message);
      if (errors == max_errors)
        $display("further errors are counted but not printed");
    endfunction

    function void note_outstanding();
      if (outstanding > POOL_DEPTH + 8)
        fail($sformatf("%0d descriptors outstanding, pool depth is %0d", outstanding, POOL_DEPTH));
    endfunction

    // Reset effects
    function void core_reset(longint cycle);
      now = cycle;
      forget_recent_updates();
      for (int t = 0; t < TARGETS; t++) begin
        discarded_count += queue[t].size();
        queue[t].delete();
        in_backoff[t] = 0;
        backoff_earliest[t] = 0;
      end
      backoff_count = 0;
      outstanding = 0;
      inact_time = 16'd256;
      max_connect = 20'd65536;
      backoff_word = 24'h004021;
      rsp_time = 5'h0A;
      timeout_flags = '0;
      for (int p = 0; p < PHYS; p++) begin
        recancel_due[p] = 0;
        flag_cycle[p] = -1000;
        state[p] = PHY_NEED_CANCEL;
        target[p] = -1;
        ready[p] = 0;
        ready_lost[p] = cycle;
        grace[p] = 0;
        grace_target[p] = -1;
        close_after_seen[p] = 0;
        conn_frames[p] = 0;
        link_end_pending[p] = 0;
        flush_valid[p] = 0;
        cancel_seen[p] = 0;
        cancel_owed[p] = 0;
        down_cycle[p] = -1000;
        ready_gained[p] = -1000;
        open_in_flight[p] = 0;
        open_doubt[p] = 0;
        doubt_reject[p] = 0;
        close_check_pending[p] = 0;
        link_end_cycle[p] = -100;
        activity_event_cycle[p] = -100;
        previous_activity[p] = 0;
        last_activity[p] = 0;
        accept_cycle[p] = 0;
        last_dispatch[p] = 0;
        last_hold[p] = 0;
      end
      link_reset_pending = 0;
      link_reset_effect = 0;
      deliveries.delete();
      held_cycles.delete();
    endfunction

    // Mark a target state unknown
    function void forget_state(int t);
      awt_known[t] = 0;
      pbc_known[t] = 0;
      failed_known[t] = 0;
    endfunction

    // The design writes an accept or reject update up to about ten cycles after the event leaves its
    // crossing FIFO, and a reset in that window may lose it. Allow 32 cycles as a margin over the reset
    // synchronizer and the wait behind other updates, and count the events still on their way as well.
    function void forget_recent_updates();
      int p;
      for (int t = 0; t < TARGETS; t++)
        if (now - state_update_cycle[t] <= STATE_UPDATE_WINDOW)
          forget_state(t);
      foreach (deliveries[i]) begin
        p = deliveries[i].phy;
        if ((deliveries[i].code[7:4] == EVT_OPEN_ACCEPT || deliveries[i].code[7:4] == EVT_OPEN_REJECT)
            && state[p] == PHY_OPEN_PENDING && target[p] >= 0)
          forget_state(target[p]);
      end
    endfunction

    function void link_reset(longint cycle);
      now = cycle;
      link_reset_pending = 1;
      link_reset_effect = cycle + LINK_RESET_SEEN;
    endfunction

    function void link_reset_seen();
      link_reset_pending = 0;
      for (int p = 0; p < PHYS; p++) begin
        end_connection(p);
        state[p] = PHY_LINK_RESET;
        ready[p] = 0;
        ready_lost[p] = now;
        cancel_seen[p] = 0;
        cancel_owed[p] = 0;
        recancel_due[p] = 0;
        open_in_flight[p] = 0;
        open_doubt[p] = 0;
      end
    endfunction

    function void link_release(longint cycle);
      now = cycle;
      if (link_reset_pending)
        link_reset_seen();
      for (int p = 0; p < PHYS; p++)
        state[p] = PHY_NEED_CANCEL;
    endfunction

    function void end_connection(int p);
      if (state[p] == PHY_OPEN) begin
        if (grace[p] == 0 || grace_target[p] != target[p])
          grace[p] = GRACE_FRAMES;
        grace_target[p] = target[p];
      end
      if (state[p] == PHY_OPEN || state[p] == PHY_CLOSING || state[p] == PHY_OPEN_PENDING)
        link_end_cycle[p] = now;
      link_end_pending[p] = 0;
      state[p] = PHY_IDLE;
    endfunction

    // Note a CANCEL that the phy must send before its next OPEN
    function void owe_cancel(int p);
      cancel_owed[p] = 1;
      cancel_owed_cycle[p] = now;
      open_doubt[p] = 0;
    endfunction

    // Note a cycle in which the command fan-in was held
    function void note_held(longint cycle);
      if (held_cycles.size() == 0 || held_cycles[$] != cycle)
        held_cycles.push_back(cycle);
      while (held_cycles.size() > 0 && held_cycles[0] < cycle - FANIN_HOLD - OPEN_CROSSING)
        void'(held_cycles.pop_front());
    endfunction

    // Whether an OPEN that shows now can have been taken by the command fan-in in or before the cycle of the
    // phy's last PHY_STATUS down. The fan-in keeps a command beyond its own latency only while other commands or
    // a SAS register access hold it, so each cycle of a longer wait must show as held.
    function bit open_before_down(int p);
      int late;
      int held;
      if (!open_in_flight[p])
        return 0;
      late = int'(now - down_cycle[p]) - OPEN_CROSSING;
      if (late <= 0)
        return 1;
      if (late > FANIN_HOLD)
        return 0;
      held = 0;
      foreach (held_cycles[i])
        if (held_cycles[i] >= now - late && held_cycles[i] < now)
          held++;
      return held >= late;
    endfunction

    // Take a doubtful OPEN as the one that PHY_STATUS down abandoned, once its CANCEL shows. The phy then ignored
    // any answer to it, so undo what the model took from the answer.
    function void take_as_abandoned(int p);
      int t;
      t = target[p];
      if (t >= 0) begin
        forget_state(t);
        if (doubt_reject[p] && in_backoff[t]) begin
          in_backoff[t] = 0;
          backoff_count--;
        end
      end
      flush_valid[p] = 0;
      grace[p] = 0;
      link_end_cycle[p] = now;
      link_end_pending[p] = 0;
      state[p] = PHY_IDLE;
      owe_cancel(p);
      doubt_reject[p] = 0;
      doubts_cancelled++;
    endfunction

    // Response time of a wait that begins now
    function void start_wait(int p);
      longint units;
      longint unit;
      units = rsp_time[3:0] == 4'd0 ? 1 : rsp_time[3:0];
      unit = rsp_time[4] ? 128 : 131072;
      wait_start[p] = now;
      wait_early[p] = now + (units - 1) * unit - RSP_MARGIN;
      wait_late[p] = now + units * unit + RSP_MARGIN;
    endfunction

    function bit waiting(int p);
      return state[p] == PHY_OPEN_PENDING || state[p] == PHY_CLOSING || state[p] == PHY_CANCEL_WAIT;
    endfunction

    // End a wait at the response time
    function void time_out(int p);
      if (now < wait_early[p])
        fail($sformatf("phy %0d ended its wait in state %s %0d cycles after its command, before the response time (%0d cycles at the earliest)",
                       p, state[p].name(), now - wait_start[p], wait_early[p] - wait_start[p]));
      timeout_flags[p] = 1;
      flag_cycle[p] = now;
      case (state[p])
        PHY_OPEN_PENDING: begin
          timeouts[0]++;
          end_connection(p);
          owe_cancel(p);
        end
        PHY_CLOSING: begin
          timeouts[1]++;
          end_connection(p);
        end
        PHY_CANCEL_WAIT: begin
          timeouts[2]++;
          state[p] = PHY_NEED_CANCEL;
          cancel_seen[p] = 0;
          recancel_due[p] = 1;
          recancel_deadline[p] = wait_late[p] + RECANCEL_LATE;
        end
        default: ;
      endcase
    endfunction

    // Holding test
    function bit holds(int p, int t);
      if (target[p] != t)
        return 0;
      return state[p] == PHY_OPEN_PENDING || state[p] == PHY_OPEN || state[p] == PHY_CLOSING;
    endfunction

    // Descriptor input
    function void accept(logic [83:0] data, longint cycle);
      frame_t entry;
      int t;
      now = cycle;
      t = data[74:64];
      if (data[78:75] == 4'b0000)
        fail("testbench sent a descriptor with port mask 0");
      entry.data = data;
      entry.accepted = cycle;
      queue[t].push_back(entry);
      accepted_count++;
      outstanding++;
      note_outstanding();
    endfunction

    // Dispatch bus
    function void dispatch(logic [83:0] data, longint cycle);
      int t;
      int p;
      bit [4:0] status;
      frame_t head;
      bit [3:0] mask;
      int found;
      now = cycle;
      t = data[74:64];
      p = data[78:75];
      status = data[83:79];
      if (queue[t].size() == 0) begin
        fail($sformatf("frame %h for target %0d on phy %0d status %h, but no frame of that target is queued",
                       data[63:0], t, p, status));
        return;
      end
      head = queue[t][0];
      if (head.data[63:0] != data[63:0]) begin
        found = -1;
        for (int i = 1; i < queue[t].size(); i++)
          if (queue[t][i].data[63:0] == data[63:0])
            found = i;
        if (found > 0) begin
          fail($sformatf("frame %h of target %0d out of order: expected %h first (position %0d)",
                         data[63:0], t, head.data[63:0], found));
          queue[t].delete(found);
        end else begin
          fail($sformatf("frame %h for target %0d was never accepted or came out twice (expected %h)",
                         data[63:0], t, head.data[63:0]));
        end
        return;
      end
      void'(queue[t].pop_front());
      outstanding--;
      target_dispatched[t]++;
      mask = head.data[78:75];

      // Check status against the phy's connection
      if (open_doubt[p] && target[p] == t && ((status == 5'b00000 && state[p] == PHY_OPEN)
                                              || (status[4] && status != 5'b11111 && flush_valid[p])))
        open_doubt[p] = 0;
      if (status == 5'b00000) begin
        sent_count++;
        if (state[p] == PHY_OPEN && target[p] == t) begin
          if (close_after_seen[p])
            fail($sformatf("frame of target %0d sent on phy %0d after a close-after frame", t, p));
          conn_frames[p]++;
          last_dispatch[p] = cycle;
          last_activity[p] = cycle;
          last_hold[p] = head.data[83];
          if (head.data[82]) begin
            close_after_seen[p] = 1;
            close_after_cycle[p] = cycle;
          end
        end else if (grace[p] > 0 && grace_target[p] == t && !close_after_seen[p]) begin
          grace[p]--;
          conn_frames[p]++;
          last_dispatch[p] = cycle;
          last_hold[p] = head.data[83];
          if (head.data[82]) begin
            close_after_seen[p] = 1;
            close_after_cycle[p] = cycle;
          end
          if (close_check_pending[p] && close_reason_found(p)) begin
            close_check_pending[p] = 0;
            count_close_reason(p);
          end
        end else if (grace_target[p] == t && close_after_seen[p]) begin
          fail($sformatf("frame of target %0d sent on phy %0d after a close-after frame, connection ended", t, p));
        end else begin
          fail($sformatf("frame of target %0d sent on phy %0d with no open connection to it (phy state %s, target %0d)",
                         t, p, state[p].name(), target[p]));
        end
      end else if (status == 5'b11111) begin
        unsent_count++;
        if (failed_known[t] && !failed[t])
          fail($sformatf("frame of target %0d returned as failed, but the target is not failed", t));
        failed[t] = 1;
        failed_known[t] = 1;
        // Judge the port mask on the first frame of a return only, since the head frame's mask picks the port
        if (return_target[p] != t) begin
          if (!mask[p / 4])
            fail($sformatf("failed target %0d returned on phy %0d, outside its port mask %b", t, p, mask));
          if (!ready[p] && now - ready_lost[p] > RETURN_CROSSING)
            fail($sformatf("return of failed target %0d began on phy %0d %0d cycles after PHY_STATUS down reached it: a grant whose phy is no longer ready when its target-state read returns is released",
                           t, p, now - ready_lost[p]));
          if (cancel_owed[p])
            fail($sformatf("return of failed target %0d began on phy %0d, which owes a CANCEL: a phy takes no grant before the CANCEL that it owes",
                           t, p));
        end
        return_target[p] = t;
        if (state[p] == PHY_OPEN_PENDING || state[p] == PHY_OPEN || state[p] == PHY_CLOSING)
          fail($sformatf("failed target %0d returned on phy %0d, which has a connection to target %0d",
                         t, p, target[p]));
        for (int q = 0; q < PHYS; q++)
          if (holds(q, t))
            fail($sformatf("failed target %0d returned on phy %0d while phy %0d holds it", t, p, q));
      end else if (status[4] == 1'b1) begin
        unsent_count++;
        if (!(flush_valid[p] && flush_target[p] == t && flush_kind[p] == status[3:0]))
          fail($sformatf("frame of target %0d returned on phy %0d with status %h, but no such reject is in force",
                         t, p, status));
      end else begin
        fail($sformatf("frame of target %0d on phy %0d has undefined status %h", t, p, status));
      end
    endfunction

    // Connection command bus
    function void command(logic [127:0] data, longint cycle);
      bit [1:0] opcode;
      bit [15:0] select;
      int p;
      int t;
      bit before_down;
      bit fresh;
      frame_t head;
      now = cycle;
      opcode = data[109:108];
      select = data[125:110];
      if (!$onehot(select)) begin
        fail($sformatf("command %h has phy select %b, not one-hot", data, select));
        return;
      end
      p = $clog2(select);
      if (data[127:126] != 2'(p / 4))
        fail($sformatf("command for phy %0d names wide port %0d", p, data[127:126]));
      if (state[p] == PHY_LINK_RESET) begin
        fail($sformatf("command %h on phy %0d while the link domain is in reset", data, p));
        return;
      end
      case (opcode)
        CMD_OPEN: begin
          t = data[107:97];
          opens++;
          before_down = open_before_down(p);
          fresh = ready[p] && now - ready_gained[p] >= READY_TO_OPEN;
          open_in_flight[p] = 0;
          if (open_doubt[p] && state[p] != PHY_IDLE)
            fail($sformatf("OPEN for target %0d on phy %0d, whose OPEN for target %0d that PHY_STATUS down may have abandoned is neither answered nor followed by CANCEL: the phy sends CANCEL before its next OPEN",
                           t, p, target[p]));
          open_doubt[p] = 0;

          // Take an OPEN after the earliest end of a wait as the sign that the wait has ended
          if (state[p] == PHY_CLOSING && now >= wait_early[p])
            time_out(p);
          for (int q = 0; q < PHYS; q++)
            if (q != p && holds(q, t) && state[q] != PHY_OPEN && now >= wait_early[q])
              time_out(q);
          if (state[p] != PHY_IDLE)
            fail($sformatf("OPEN for target %0d on phy %0d in state %s", t, p, state[p].name()));
          if (!ready[p] && !before_down)
            fail($sformatf("OPEN for target %0d on phy %0d %0d cycles after it lost its ready flag, too late for the command fan-in to have taken it before: a grant whose phy is no longer ready when its target-state read returns is released without an OPEN",
                           t, p, now - ready_lost[p]));
          if (cancel_owed[p]) begin
            fail($sformatf("OPEN for target %0d on phy %0d before the CANCEL for its OPEN that ended without an answer",
                           t, p));
            cancel_owed[p] = 0;
          end
          for (int q = 0; q < PHYS; q++)
            if (q != p && holds(q, t))
              fail($sformatf("OPEN for target %0d on phy %0d while phy %0d holds it (state %s)",
                             t, p, q, state[q].name()));
          if (failed_known[t] && failed[t])
            fail($sformatf("OPEN for target %0d, which is marked failed", t));
          if (in_backoff[t] && now < backoff_earliest[t])
            fail($sformatf("OPEN for target %0d at cycle %0d, before its backoff can end (cycle %0d)",
                           t, now, backoff_earliest[t]));
          if (in_backoff[t]) begin
            in_backoff[t] = 0;
            backoff_count--;
          end
          if (queue[t].size() == 0) begin
            fail($sformatf("OPEN for target %0d on phy %0d with no queued frame", t, p));
          end else begin
            head = queue[t][0];
            if (!head.data[75 + p / 4])
              fail($sformatf("OPEN for target %0d on phy %0d, outside the head frame's port mask %b",
                             t, p, head.data[78:75]));
            if (data[94:92] != head.data[81:79] || data[95] != head.data[82] || data[96] != head.data[83])
              fail($sformatf("OPEN for target %0d carries head fields %b/%b/%b, head frame %h has %b/%b/%b",
                             t, data[94:92], data[95], data[96], head.data[63:0],
                             head.data[81:79], head.data[82], head.data[83]));
          end
          check_or_learn_open(t, data);
          if (close_check_pending[p]) begin
            close_check_pending[p] = 0;
            close_unjustified(p);
          end
          state[p] = PHY_OPEN_PENDING;
          start_wait(p);
          target[p] = t;
          close_after_seen[p] = 0;
          conn_frames[p] = 0;
          link_end_pending[p] = 0;
          flush_valid[p] = 0;
          grace[p] = 0;
          for (int q = 0; q < PHYS; q++)
            if (grace_target[q] == t)
              grace[q] = 0;
          target_opened[t]++;
          last_open_cycle[t] = now;
          return_target[p] = -1;

          // Judge an OPEN that the fan-in can have taken before PHY_STATUS down arrived. Too early for a new grant
          // after the up, it ended without an answer. Otherwise it may be either, and its CANCEL decides.
          if (before_down && !fresh) begin
            end_connection(p);
            owe_cancel(p);
            opens_abandoned++;
          end else if (before_down) begin
            open_doubt[p] = 1;
            doubt_reject[p] = 0;
            opens_doubtful++;
          end
        end
        CMD_CLOSE: begin
          closes++;
          if (data[107:0] != '0)
            fail($sformatf("CLOSE on phy %0d has nonzero fields %h", p, data[107:0]));
          open_doubt[p] = 0;
          if (state[p] == PHY_OPEN && !link_end_pending[p]) begin
            if (close_reason_found(p)) begin
              count_close_reason(p);
            end else begin
              close_check_pending[p] = 1;
              close_check_due[p] = now + 64;
            end
            state[p] = PHY_CLOSING;
            start_wait(p);
            grace[p] = close_after_seen[p] ? 0 : GRACE_FRAMES;
            grace_target[p] = target[p];
          end else if (link_end_pending[p] || (state[p] == PHY_IDLE && now - link_end_cycle[p] <= 8)) begin
            // The link ended the connection while the CLOSE was on its way
          end else begin
            fail($sformatf("CLOSE on phy %0d in state %s", p, state[p].name()));
          end
        end
        CMD_CANCEL: begin
          cancels++;
          return_target[p] = -1;
          if (data[107:0] != '0)
            fail($sformatf("CANCEL on phy %0d has nonzero fields %h", p, data[107:0]));
          if (open_doubt[p] && (state[p] == PHY_OPEN_PENDING || state[p] == PHY_IDLE
                                || (state[p] == PHY_OPEN && conn_frames[p] == 0)))
            take_as_abandoned(p);
          if (state[p] == PHY_CANCEL_WAIT && now >= wait_early[p])
            time_out(p);
          if (state[p] == PHY_OPEN_PENDING && ready[p] && now >= wait_early[p])
            time_out(p);
          if (state[p] == PHY_NEED_CANCEL && !cancel_seen[p]) begin
            state[p] = PHY_CANCEL_WAIT;
            start_wait(p);
            cancel_seen[p] = 1;
            recancel_due[p] = 0;
          end else if (state[p] == PHY_IDLE && cancel_owed[p]) begin
            state[p] = PHY_CANCEL_WAIT;
            start_wait(p);
            cancel_owed[p] = 0;
            owed_cancels++;
          end else begin
            fail($sformatf("CANCEL on phy %0d in state %s, neither once after a reset nor after an OPEN without an answer",
                           p, state[p].name()));
          end
        end
        default: fail($sformatf("command %h with opcode 0", data));
      endcase
      note_held(now);
    endfunction

    function void check_or_learn_open(int t, logic [127:0] data);
      if (sas_lo_known[t] && data[31:0] != sas[t][31:0])
        fail($sformatf("OPEN for target %0d has SAS address low %h, register holds %h", t, data[31:0], sas[t][31:0]));
      if (sas_hi_known[t] && data[63:32] != sas[t][63:32])
        fail($sformatf("OPEN for target %0d has SAS address high %h, register holds %h", t, data[63:32], sas[t][63:32]));
      if (awt_known[t] && data[79:64] != awt[t])
        fail($sformatf("OPEN for target %0d has wait time %h, expected %h", t, data[79:64], awt[t]));
      if (pbc_known[t] && data[87:80] != pbc[t])
        fail($sformatf("OPEN for target %0d has pathway blocked count %0d, expected %0d", t, data[87:80], pbc[t]));
      if (rate_known[t] && data[91:88] != rate[t])
        fail($sformatf("OPEN for target %0d has rate %h, expected %h", t, data[91:88], rate[t]));
      sas[t] = data[63:0];
      sas_lo_known[t] = 1;
      sas_hi_known[t] = 1;
      awt[t] = data[79:64];
      awt_known[t] = 1;
      pbc[t] = data[87:80];
      pbc_known[t] = 1;
      rate[t] = data[91:88];
      rate_known[t] = 1;
      failed[t] = 0;
      failed_known[t] = 1;
    endfunction

    // Justify a CLOSE, also with frames still on their way to the bus
    function int close_reason_of(int p);
      int t;
      int early;
      t = target[p];
      if (close_after_seen[p])
        return 1;
      if (conn_frames[p] > 0 && !last_hold[p]) begin
        early = 0;
        foreach (queue[t][i])
          if (queue[t][i].accepted < last_dispatch[p] - LATE_APPEND)
            early++;
        if (early == 0)
          return 0;
      end
      if (now - last_activity[p] >= longint'(inact_time) - CLOSE_EARLY)
        return 2;
      if (activity_event_cycle[p] == last_activity[p] && now - activity_event_cycle[p] <= 10
          && now - previous_activity[p] >= longint'(inact_time) - CLOSE_EARLY)
        return 2;
      if (now - accept_cycle[p] >= longint'(max_connect) - CLOSE_EARLY)
        return 3;
      return -1;
    endfunction

    function bit close_reason_found(int p);
      return close_reason_of(p) >= 0;
    endfunction

    function void count_close_reason(int p);
      close_reason[close_reason_of(p)]++;
    endfunction

    function void close_unjustified(int p);
      int t;
      t = target[p];
      fail($sformatf("CLOSE on phy %0d (target %0d) with no close condition: %0d frames sent, last hold %0b, %0d queued, idle %0d cycles, open %0d cycles",
                     p, t, conn_frames[p], last_hold[p], queue[t].size(), now - last_activity[p], now - accept_cycle[p]));
    endfunction

    // Link events
    function void sample_event(int p, bit [7:0] code, longint cycle);
      delivery_t item;
      now = cycle;
      if (code[7:4] == EVT_NONE || code[7:4] > EVT_PHY_STATUS)
        return;
      if (state[p] == PHY_OPEN && (code[7:4] == EVT_CLOSED || code[7:4] == EVT_BREAK
                                   || (code[7:4] == EVT_PHY_STATUS && !code[0])))
        link_end_pending[p] = 1;
      item.deliver = cycle + 3;
      item.phy = p;
      item.code = code;
      deliveries.push_back(item);
    endfunction

    function void deliver(int p, bit [7:0] code);
      bit [3:0] kind;
      int t;
      kind = code[3:0];
      t = target[p];
      case (code[7:4])
        EVT_OPEN_ACCEPT: begin
          if (state[p] == PHY_OPEN_PENDING) begin
            state[p] = PHY_OPEN;
            accept_cycle[p] = now;
            last_activity[p] = now;
            activity_event_cycle[p] = -1;
            state_update_cycle[t] = now;
            awt[t] = 0;
            awt_known[t] = 1;
            pbc[t] = 0;
            pbc_known[t] = 1;
            accepts++;
          end
        end
        EVT_OPEN_REJECT: begin
          if (state[p] == PHY_OPEN_PENDING) begin
            rejects++;
            doubt_reject[p] = open_doubt[p];
            state[p] = PHY_IDLE;
            state_update_cycle[t] = now;
            if (retry_class(kind) || pathway_class(kind)) begin
              if (retry_class(kind)) begin
                if (awt_known[t])
                  awt[t] = (32'(awt[t]) + 32'(backoff_word[23:8]) > 32'h7FFF) ? 16'h7FFF : awt[t] + backoff_word[23:8];
              end else begin
                if (pbc_known[t] && pbc[t] != 8'hFF)
                  pbc[t] = pbc[t] + 1;
              end
              if (!in_backoff[t])
                backoff_count++;
              in_backoff[t] = 1;
              backoff_earliest[t] = now + longint'(SWEEP_WORDS) * backoff_passes(pathway_class(kind)) - 64;
              if (backoff_count > backoff_peak)
                backoff_peak = backoff_count;
            end else begin
              failed[t] = 1;
              failed_known[t] = 1;
              flush_valid[p] = 1;
              flush_target[p] = t;
              flush_kind[p] = kind;
            end
          end
        end
        EVT_CLOSED: begin
          if (state[p] == PHY_OPEN) begin
            link_closes++;
            end_connection(p);
          end else if (state[p] == PHY_CLOSING) begin
            end_connection(p);
          end else if (state[p] == PHY_CANCEL_WAIT) begin
            state[p] = PHY_IDLE;
          end else if (state[p] == PHY_OPEN_PENDING) begin
            end_connection(p);
            owe_cancel(p);
          end
        end
        EVT_BREAK: begin
          if (state[p] == PHY_OPEN) begin
            link_closes++;
            end_connection(p);
          end else if (state[p] == PHY_CLOSING) begin
            end_connection(p);
          end else if (state[p] == PHY_OPEN_PENDING) begin
            end_connection(p);
            owe_cancel(p);
          end
        end
        EVT_ACTIVITY: begin
          if (state[p] == PHY_OPEN) begin
            previous_activity[p] = last_activity[p];
            activity_event_cycle[p] = now;
            last_activity[p] = now;
          end
        end
        EVT_PHY_STATUS: begin
          if (code[0]) begin
            if (!ready[p])
              ready_gained[p] = now;
            ready[p] = 1;
            return_target[p] = -1;
          end else begin
            // A granted phy shows as idle until its OPEN leaves, so an OPEN may still be in the fan-in
            if (ready[p] || !open_in_flight[p]) begin
              down_cycle[p] = now;
              open_in_flight[p] = state[p] == PHY_IDLE && !cancel_owed[p] && ready[p];
            end
            ready[p] = 0;
            ready_lost[p] = now;
            if (state[p] == PHY_OPEN_PENDING)
              owe_cancel(p);
            if (state[p] == PHY_OPEN || state[p] == PHY_CLOSING || state[p] == PHY_OPEN_PENDING) begin
              if (state[p] == PHY_OPEN)
                link_closes++;
              end_connection(p);
            end
          end
        end
        default: ;
      endcase
    endfunction

    function int backoff_passes(bit pathway);
      int passes;
      passes = pathway ? backoff_word[7:4] : backoff_word[3:0];
      if (passes == 0)
        passes = 1;
      return passes;
    endfunction

    // Per-cycle work after the outputs of a core edge are checked
    function void tick(longint cycle);
      int t;
      now = cycle;
      if (sas_access)
        note_held(now);
      if (link_reset_pending && now >= link_reset_effect)
        link_reset_seen();
      while (deliveries.size() > 0 && deliveries[0].deliver <= now) begin
        deliver(deliveries[0].phy, deliveries[0].code);
        void'(deliveries.pop_front());
      end

      // End every wait that has passed its response time, and check that a CANCEL follows a CANCEL wait
      for (int p = 0; p < PHYS; p++) begin
        if (waiting(p) && now > wait_late[p])
          time_out(p);
        if (cancel_owed[p] && !link_reset_pending && now - cancel_owed_cycle[p] == CANCEL_LATE)
          fail($sformatf("phy %0d has not sent the CANCEL that it owes %0d cycles after its OPEN for target %0d ended without an answer: the phy sends CANCEL as soon as it has released the target",
                         p, CANCEL_LATE, target[p]));
        if (recancel_due[p] && now > recancel_deadline[p]) begin
          recancel_due[p] = 0;
          fail($sformatf("no CANCEL again on phy %0d within %0d cycles of the latest end of its CANCEL wait", p,
                         RECANCEL_LATE));
        end
      end

      // Check that every close condition is acted on
      for (int p = 0; p < PHYS; p++) begin
        if (close_check_pending[p] && now >= close_check_due[p]) begin
          close_check_pending[p] = 0;
          close_unjustified(p);
        end
        if (state[p] != PHY_OPEN || link_end_pending[p])
          continue;
        t = target[p];
        if (close_after_seen[p] && now - close_after_cycle[p] > CLOSE_LATE)
          fail($sformatf("no CLOSE on phy %0d within %0d cycles of a close-after frame", p, CLOSE_LATE));
        if (now - last_activity[p] > longint'(inact_time) + CLOSE_LATE)
          fail($sformatf("no CLOSE on phy %0d (target %0d) after %0d idle cycles, INACT_TIME %0d",
                         p, t, now - last_activity[p], inact_time));
        if (now - accept_cycle[p] > longint'(max_connect) + CLOSE_LATE)
          fail($sformatf("no CLOSE on phy %0d after %0d connected cycles, MAX_CONNECT %0d",
                         p, now - accept_cycle[p], max_connect));
        if (conn_frames[p] > 0 && !last_hold[p] && !close_after_seen[p] && queue[t].size() == 0
            && now - last_dispatch[p] > CLOSE_LATE)
          fail($sformatf("no CLOSE on phy %0d after the queue of target %0d ran empty", p, t));
      end
    endfunction

    // Register writes take effect at the acknowledge
    function void reg_write(bit [15:0] address, bit [31:0] data);
      int t;
      if (address == REG_INACT_TIME)
        inact_time = data[15:0];
      else if (address == REG_MAX_CONNECT)
        max_connect = data[19:0];
      else if (address == REG_BACKOFF)
        backoff_word = data[23:0];
      else if (address == REG_RSP_TIME)
        rsp_time = data[4:0];
      else if (address == REG_RSP_TIMEOUT)
        timeout_flags &= ~data[15:0];
      else if (address[15:12] == 4'h1 && !address[0]) begin
        t = address[11:1];
        awt[t] = data[15:0];
        pbc[t] = data[23:16];
        rate[t] = data[27:24];
        failed[t] = data[28];
        awt_known[t] = 1;
        pbc_known[t] = 1;
        rate_known[t] = 1;
        failed_known[t] = 1;
      end else if (address[15:12] == 4'h2) begin
        t = address[11:1];
        if (address[0]) begin
          sas[t][63:32] = data;
          sas_hi_known[t] = 1;
        end else begin
          sas[t][31:0] = data;
          sas_lo_known[t] = 1;
        end
      end
    endfunction

    // Register reads, checked at the acknowledge
    function void reg_read(bit [15:0] address, bit [31:0] data, int outstanding_low, int outstanding_high,
                           bit quiet);
      int t;
      bit [31:0] expected;
      bit [15:0] flags;
      bit [15:0] unsure;
      if (address == REG_ID) begin
        if (data != ID_VALUE)
          fail($sformatf("ID reads %h", data));
      end else if (address == REG_STATUS) begin
        if (data[0] != 0 || data[31:18] != 0)
          fail($sformatf("STATUS reads %h", data));
        if (quiet) begin
          for (int p = 0; p < PHYS; p++)
            flags[p] = ready[p];
          if (data[17:2] != flags)
            fail($sformatf("STATUS phy ready flags %b, expected %b", data[17:2], flags));
          if (data[1] != 0)
            fail("STATUS says the link domain is in reset");
        end
      end else if (address == REG_FREE_COUNT) begin
        if (data[31:11] != 0)
          fail($sformatf("FREE_COUNT reads %h", data));
        if (int'(data[10:0]) > POOL_DEPTH - outstanding_low + 16 || int'(data[10:0]) < POOL_DEPTH - outstanding_high - 4)
          fail($sformatf("FREE_COUNT reads %0d with %0d to %0d descriptors outstanding",
                         data[10:0], outstanding_low, outstanding_high));
        if (quiet && int'(data[10:0]) != POOL_DEPTH - outstanding_low)
          fail($sformatf("FREE_COUNT reads %0d at rest, expected %0d", data[10:0], POOL_DEPTH - outstanding_low));
      end else if (address == REG_INACT_TIME) begin
        if (data != {16'b0, inact_time})
          fail($sformatf("INACT_TIME reads %h, expected %h", data, inact_time));
      end else if (address == REG_MAX_CONNECT) begin
        if (data != {12'b0, max_connect})
          fail($sformatf("MAX_CONNECT reads %h, expected %h", data, max_connect));
      end else if (address == REG_BACKOFF) begin
        if (data != {8'b0, backoff_word})
          fail($sformatf("BACKOFF reads %h, expected %h", data, backoff_word));
      end else if (address == REG_RSP_TIME) begin
        if (data != {27'b0, rsp_time})
          fail($sformatf("RSP_TIME reads %h, expected %h", data, rsp_time));
      end else if (address == REG_RSP_TIMEOUT) begin
        // Leave out a flag that may have changed while the read was in flight
        unsure = '0;
        for (int p = 0; p < PHYS; p++)
          if ((waiting(p) && now >= wait_early[p]) || now - flag_cycle[p] < READ_WINDOW)
            unsure[p] = 1;
        if (data[31:16] != 0 || ((data[15:0] ^ timeout_flags) & ~unsure) != 0)
          fail($sformatf("RSP_TIMEOUT reads %h, expected %h (bits %b may differ)", data, timeout_flags, unsure));
      end else if (address[15:4] == 12'h001) begin
        if (data[31:16] != 0)
          fail($sformatf("PHY_STATUS[%0d] reads %h", address[3:0], data));
      end else if (address[15:12] == 4'h1 && !address[0]) begin
        t = address[11:1];
        if (data[31:29] != 0)
          fail($sformatf("TSTATE_A[%0d] reads %h", t, data));
        if (quiet) begin
          if (awt_known[t] && data[15:0] != awt[t])
            fail($sformatf("TSTATE_A[%0d] wait time %h, expected %h", t, data[15:0], awt[t]));
          if (pbc_known[t] && data[23:16] != pbc[t])
            fail($sformatf("TSTATE_A[%0d] pathway count %0d, expected %0d", t, data[23:16], pbc[t]));
          if (rate_known[t] && data[27:24] != rate[t])
            fail($sformatf("TSTATE_A[%0d] rate %h, expected %h", t, data[27:24], rate[t]));
          if (failed_known[t] && data[28] != failed[t])
            fail($sformatf("TSTATE_A[%0d] failed %b, expected %b", t, data[28], failed[t]));
          awt[t] = data[15:0];
          pbc[t] = data[23:16];
          rate[t] = data[27:24];
          failed[t] = data[28];
          awt_known[t] = 1;
          pbc_known[t] = 1;
          rate_known[t] = 1;
          failed_known[t] = 1;
        end
      end else if (address[15:12] == 4'h1 && address[0]) begin
        t = address[11:1];
        if (data[31:10] != 0)
          fail($sformatf("TSTATE_B[%0d] reads %h", t, data));
      end else if (address[15:12] == 4'h2) begin
        t = address[11:1];
        if (address[0]) begin
          if (sas_hi_known[t] && data != sas[t][63:32])
            fail($sformatf("SAS_HI[%0d] reads %h, expected %h", t, data, sas[t][63:32]));
          sas[t][63:32] = data;
          sas_hi_known[t] = 1;
        end else begin
          if (sas_lo_known[t] && data != sas[t][31:0])
            fail($sformatf("SAS_LO[%0d] reads %h, expected %h", t, data, sas[t][31:0]));
          sas[t][31:0] = data;
          sas_lo_known[t] = 1;
        end
      end else begin
        if (data != 0)
          fail($sformatf("unlisted address %h reads %h", address, data));
      end
    endfunction

    // Queries for the tests
    function int queued(int t);
      return queue[t].size();
    endfunction

    function bit all_empty();
      return outstanding == 0;
    endfunction

    function bit all_idle();
      for (int p = 0; p < PHYS; p++)
        if (state[p] != PHY_IDLE)
          return 0;
      return 1;
    endfunction

    function int oldest_frame_target();
      longint oldest;
      int which;
      oldest = -1;
      which = -1;
      for (int t = 0; t < TARGETS; t++)
        if (queue[t].size() > 0 && (oldest < 0 || queue[t][0].accepted < oldest)) begin
          oldest = queue[t][0].accepted;
          which = t;
        end
      return which;
    endfunction

    function void summary();
      $display("model: %0d accepted, %0d sent, %0d returned unsent, %0d discarded by reset, %0d outstanding",
               accepted_count, sent_count, unsent_count, discarded_count, outstanding);
      $display("model: %0d OPEN, %0d accepted, %0d rejected, %0d CLOSE, %0d closed by the link, %0d CANCEL, %0d of them after an OPEN without an answer",
               opens, accepts, rejects, closes, link_closes, cancels, owed_cancels);
      $display("model: OPEN near PHY_STATUS down: %0d taken before it, %0d either way, %0d of these taken as abandoned at their CANCEL",
               opens_abandoned, opens_doubtful, doubts_cancelled);
      $display("model: close reasons: empty %0d, close after %0d, inactivity %0d, maximum time %0d",
               close_reason[0], close_reason[1], close_reason[2], close_reason[3]);
      $display("model: waits ended at the response time: OPEN %0d, CLOSE %0d, CANCEL %0d", timeouts[0], timeouts[1],
               timeouts[2]);
    endfunction

  endclass

endpackage
