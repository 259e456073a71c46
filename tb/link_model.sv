// Link layer model for sixteen phys

`timescale 1ns/1ps

package link_model_pkg;

  localparam int PHYS = 16;

  typedef enum int {
    LINK_IDLE,
    LINK_OPEN_PENDING,
    LINK_OPEN,
    LINK_CLOSING
  } link_state_e;

  typedef struct {
    longint due;
    bit [7:0] code;
    bit lost;
  } pending_t;

  localparam real PERIOD = 6.666;

  class link_layer;

    longint cycle;

    // Per-phy state
    link_state_e state[PHYS];
    int target[PHYS];
    int connection[PHYS];
    longint answer_due[PHYS];
    bit up[PHYS];
    pending_t pending[PHYS][$];

    // Policy
    int delay_min = 1;
    int delay_max = 3;
    int accept_percent = 100;
    int retry_percent = 0;
    int pathway_percent = 0;
    int other_retry_percent = 0;
    int activity_permille = 0;
    int close_permille = 0;
    int break_permille = 0;
    int close_break_percent = 0;
    bit quiet = 0;
    bit status_after_cancel = 1;
    int dead[int];
    bit held[int];
    bit always_accept[int];
    int reject_all_kind = -1;
    bit [3:0] gang = 4'b0000;
    bit [3:0] gang_kind = 4'd0;
    int gang_lag[4] = '{0, 0, 0, 0};
    bit gang_hold = 0;
    bit [3:0] gang_waiting = 4'b0000;
    longint gang_due[4];
    bit [3:0] close_at_accept = 4'b0000;
    bit [PHYS-1:0] silent = '0;

    // Word clock, raised only for an overrun
    real period = PERIOD;
    real overrun_period = 1.0;
    int fast_cycles = 0;
    bit [PHYS-1:0] lost;

    // Statistics
    int opens_seen;
    int opens_ignored;
    int accepts_sent;
    int rejects_sent;
    int gang_rounds;

    function new();
      cycle = 0;
      opens_seen = 0;
      opens_ignored = 0;
      accepts_sent = 0;
      rejects_sent = 0;
      gang_rounds = 0;
      for (int p = 0; p < PHYS; p++) begin
        state[p] = LINK_IDLE;
        target[p] = -1;
        connection[p] = -1;
        up[p] = 0;
        answer_due[p] = 0;
      end
    endfunction

    function int delay();
      return $urandom_range(delay_max, delay_min);
    endfunction

    function void push(int p, bit [7:0] code, int wait_cycles, bit lost = 1'b0);
      pending_t item;
      item.due = cycle + wait_cycles;
      item.code = code;
      item.lost = lost;
      pending[p].push_back(item);
    endfunction

    function void clear_phy(int p);
      state[p] = LINK_IDLE;
      target[p] = -1;
      connection[p] = -1;
      pending[p].delete();
    endfunction

    function void reset_all();
      for (int p = 0; p < PHYS; p++) begin
        clear_phy(p);
        up[p] = 0;
      end
      gang_waiting = 4'b0000;
    endfunction

    // Take a command from the bus
    function void command(logic [127:0] data);
      bit [1:0] opcode;
      int p;
      opcode = data[109:108];
      if (!$onehot(data[125:110]))
        return;
      p = $clog2(data[125:110]);

      // Leave every command of a silent phy without an answer
      if (silent[p])
        return;
      case (opcode)
        // Ignore an OPEN on a link that is down, and one that meets an OPEN still pending
        2'b01: begin
          opens_seen++;
          if (!up[p] || state[p] == LINK_OPEN_PENDING) begin
            opens_ignored++;
            return;
          end
          state[p] = LINK_OPEN_PENDING;
          target[p] = data[107:97];
          answer_due[p] = cycle + delay();
        end
        2'b10: begin
          if (state[p] == LINK_OPEN) begin
            state[p] = LINK_CLOSING;
            if ($urandom_range(99, 0) < close_break_percent)
              push(p, 8'h40, delay());
            else
              push(p, 8'h30, delay());
          end
        end
        2'b11: begin
          clear_phy(p);
          push(p, 8'h30, delay());
          if (status_after_cancel && up[p])
            push(p, 8'h61, 1);
        end
        default: ;
      endcase
    endfunction

    // Choose the answer to an OPEN
    function bit [7:0] open_answer(int p);
      int t;
      int roll;
      t = target[p];
      if (dead.exists(t))
        return {4'h2, 4'(dead[t])};
      if (always_accept.exists(t))
        return 8'h10;
      if (reject_all_kind >= 0)
        return {4'h2, 4'(reject_all_kind)};
      roll = $urandom_range(99, 0);
      if (roll < retry_percent)
        return 8'h20;
      roll -= retry_percent;
      if (roll < pathway_percent)
        return 8'h21;
      roll -= pathway_percent;
      if (roll < other_retry_percent)
        return ($urandom_range(1, 0) == 0) ? 8'h27 : 8'h29;
      return 8'h10;
    endfunction

    function void answer(int p, bit [7:0] code);
      if (code[7:4] == 4'h1) begin
        state[p] = LINK_OPEN;
        connection[p] = target[p];
        accepts_sent++;
        if (close_at_accept[p / 4]) begin
          push(p, code, 0);
          push(p, 8'h30, 1);
          state[p] = LINK_IDLE;
          return;
        end
      end else begin
        state[p] = LINK_IDLE;
        rejects_sent++;
      end
      push(p, code, 0);
    endfunction

    // Answer the phys of the ganged ports once every one of them has its OPEN pending. Each port is answered
    // gang_lag[port] link cycles after that, so with no lag ports sharing targets start each round in step.
    function void gang_step();
      if (gang == 4'b0000) begin
        gang_waiting = 4'b0000;
        return;
      end
      if (gang_waiting == 4'b0000) begin
        if (gang_hold)
          return;
        for (int p = 0; p < PHYS; p++)
          if (gang[p / 4] && (state[p] != LINK_OPEN_PENDING || pending[p].size() != 0))
            return;
        gang_waiting = gang;
        for (int port = 0; port < 4; port++)
          gang_due[port] = cycle + gang_lag[port];
      end
      for (int port = 0; port < 4; port++) begin
        if (!gang_waiting[port] || cycle < gang_due[port])
          continue;
        gang_waiting[port] = 1'b0;
        gang_rounds++;
        for (int p = 4 * port; p < 4 * port + 4; p++)
          answer(p, {4'h2, gang_kind});
      end
    endfunction

    // Drive one link cycle
    function logic [127:0] step(longint link_cycle);
      logic [127:0] events;
      cycle = link_cycle;
      events = '0;
      lost = '0;
      if (fast_cycles > 0) begin
        fast_cycles--;
        if (fast_cycles == 0)
          period = PERIOD;
      end
      gang_step();
      for (int p = 0; p < PHYS; p++) begin
        if (state[p] == LINK_OPEN_PENDING && !gang[p / 4] && cycle >= answer_due[p] && !held.exists(target[p]))
          answer(p, open_answer(p));
        if (quiet)
          continue;
        if (pending[p].size() > 0) begin
          if (pending[p][0].due <= cycle) begin
            events[8 * p +: 8] = pending[p][0].code;
            lost[p] = pending[p][0].lost;
            void'(pending[p].pop_front());
          end
        end else if (state[p] == LINK_OPEN) begin
          if ($urandom_range(999, 0) < close_permille) begin
            events[8 * p +: 8] = 8'h30;
            state[p] = LINK_IDLE;
          end else if ($urandom_range(999, 0) < break_permille) begin
            events[8 * p +: 8] = 8'h40;
            state[p] = LINK_IDLE;
          end else if ($urandom_range(999, 0) < activity_permille) begin
            events[8 * p +: 8] = 8'h50;
          end
        end
      end
      return events;
    endfunction

    // Send an event ahead of anything queued
    function void inject(int p, bit [7:0] code);
      pending_t item;
      if (code[7:4] == 4'h6) begin
        up[p] = code[0];
        if (!code[0])
          clear_phy(p);
      end
      item.due = 0;
      item.code = code;
      item.lost = 1'b0;
      pending[p].push_front(item);
    endfunction

    // Send events on consecutive link cycles after a quiet gap
    // An overrun runs the word clock at overrun_period, outside the link protocol, until the burst has drained.
    // The FIFO then cannot report its first reads back before the fifth event, which is marked lost.
    function void burst(int p, bit [7:0] codes[$], bit overrun, int gap = 16, int drain = 32);
      clear_phy(p);
      foreach (codes[i])
        push(p, codes[i], gap + i, overrun && i == 4);
      if (overrun) begin
        period = overrun_period;
        fast_cycles = gap + codes.size() + drain;
      end
    endfunction

    // Answer a held OPEN now
    function void answer_now(int p, bit [7:0] code);
      answer(p, code);
    endfunction

  endclass

endpackage
