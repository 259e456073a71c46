// Retry engine and target-state port

module retry (
  input  logic              clk,
  input  logic              reset,

  input  logic [15:0]       state_req,
  input  logic [15:0][1:0]  state_op,
  input  logic [15:0][10:0] state_target,
  output logic [15:0]       state_ack,
  output logic              state_rsp_valid,
  output logic [3:0]        state_rsp_phy,
  output logic [38:0]       state_rsp_word,

  input  logic              reg_req,
  input  logic              reg_write,
  input  logic [10:0]       reg_target,
  input  logic [28:0]       reg_wdata,
  output logic              reg_ack,

  input  logic              backoff_valid,
  input  logic [10:0]       backoff_target,
  input  logic [3:0]        backoff_ports,
  input  logic              backoff_kind,
  input  logic              backoff_reserve,
  output logic              backoff_room,

  input  logic [3:0]        retry_backoff,
  input  logic [3:0]        pathway_backoff,
  input  logic [15:0]       awt_step,

  output logic              elig_set_valid,
  output logic [10:0]       elig_set_target,
  output logic [3:0]        elig_set_ports,
  input  logic              elig_set_ready,

  output logic              state_init_busy,

  output logic              mem_enable,
  output logic              mem_write,
  output logic [10:0]       mem_address,
  output logic [38:0]       mem_write_data,
  input  logic [38:0]       mem_read_data
);

  typedef enum logic [2:0] {
    OP_GRANT_READ = 3'd0,
    OP_ACCEPT     = 3'd1,
    OP_FAIL       = 3'd2,
    OP_BACKOFF    = 3'd3,
    OP_REG_READ   = 3'd4,
    OP_REG_WRITE  = 3'd5,
    OP_INIT       = 3'd6,
    OP_SWEEP      = 3'd7
  } op_kind_t;

  // Word fields
  localparam int FAILED = 28;
  localparam int IN_BACKOFF = 29;

  // Operation register: phase 0 reads, phase 1 writes back the same word
  logic        op_valid;
  logic        op_phase;
  op_kind_t    op_kind;
  logic [10:0] op_address;
  logic [28:0] op_param;
  logic        op_probe;
  logic        op_read_only;
  logic        issue_free;

  assign op_read_only = (op_kind == OP_GRANT_READ) | (op_kind == OP_REG_READ) | ((op_kind == OP_SWEEP) & op_probe);
  assign issue_free = ~op_valid | op_phase | op_read_only;

  // Backoff entries
  logic [1:0]       backoff_used;
  logic [1:0]       fifo_count;
  logic             fifo_write_pointer;
  logic             fifo_read_pointer;
  logic [1:0][15:0] fifo_entry;
  logic [15:0]      fifo_head;

  assign backoff_room = backoff_used != 2'd2;
  assign fifo_head = fifo_entry[fifo_read_pointer];

  // Sweep and initialization walk
  logic        init_active;
  logic [10:0] walk_address;
  logic [4:0]  pass;
  logic [5:0]  sweep_wait;
  logic        sweep_starved;

  assign sweep_starved = sweep_wait == 6'd63;

  // Visit the next word only when its return can leave at once, so that no expired word is skipped.
  // The return in its write cycle decides from the word just read.
  logic sweep_ok;
  logic sweep_return;

  assign sweep_ok = ~elig_set_valid & ~sweep_return;

  // Sweep probes
  // A visit is a read alone, so that it never holds the port from a grant read. A word found
  // expired gets a read-modify-write of its own, and the walk goes back to the word after it.
  // Word 0 waits until no probe is in flight, so that a pass is never counted twice.
  logic        probe_read;
  logic        probe_check;
  logic        probe_hit;
  logic [10:0] probe_address;
  logic        return_pending;
  logic [10:0] return_address;
  logic        probe_allowed;

  assign probe_read = op_valid & ~op_phase & (op_kind == OP_SWEEP) & op_probe;
  assign probe_allowed = ~return_pending & ~probe_hit & ~((walk_address == 11'd0) & (probe_read | probe_check));

  // Connection requests, round robin
  logic [3:0] conn_pointer;
  logic [3:0] conn_pick;
  logic       conn_any;

  always_comb begin
    conn_pick = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (state_req[i]) begin
        conn_pick = 4'(i);
      end
    end
    for (int i = 15; i >= 0; i--) begin
      if (state_req[i] && (4'(i) > conn_pointer)) begin
        conn_pick = 4'(i);
      end
    end
  end

  assign conn_any = state_req != 16'd0;

  // Issue priority: initialization, backoff entry, register access, starved sweep,
  // connection requests, then the sweep in spare cycles
  logic        reg_busy;
  logic        issue;
  op_kind_t    issue_kind;
  logic [10:0] issue_address;
  logic [28:0] issue_param;
  logic        issue_backoff;
  logic        issue_conn;
  logic        issue_sweep;
  logic        issue_probe;
  logic        issue_reg;
  logic [3:0]  backoff_passes;
  logic [4:0]  backoff_expiry;

  assign backoff_passes = fifo_head[0] ? pathway_backoff : retry_backoff;
  assign backoff_expiry = pass + ((backoff_passes == 4'd0) ? 5'd2 : 5'({1'b0, backoff_passes} + 5'd1));

  always_comb begin
    issue = 1'b0;
    issue_kind = OP_SWEEP;
    issue_address = walk_address;
    issue_param = 29'd0;
    issue_backoff = 1'b0;
    issue_conn = 1'b0;
    issue_sweep = 1'b0;
    issue_probe = 1'b0;
    issue_reg = 1'b0;
    if (issue_free) begin
      if (init_active) begin
        issue = 1'b1;
        issue_kind = OP_INIT;
      end else if (state_init_busy) begin
        issue = 1'b0;
      end else if (fifo_count != 2'd0) begin
        issue = 1'b1;
        issue_backoff = 1'b1;
        issue_kind = OP_BACKOFF;
        issue_address = fifo_head[15:5];
        issue_param = {19'd0, backoff_expiry, fifo_head[4:0]};
      end else if (reg_req & ~reg_busy) begin
        issue = 1'b1;
        issue_reg = 1'b1;
        if (reg_write) begin
          issue_kind = OP_REG_WRITE;
        end else begin
          issue_kind = OP_REG_READ;
        end
        issue_address = reg_target;
        issue_param = reg_wdata;
      end else if (conn_any & ~(sweep_starved & ~elig_set_valid)) begin
        issue = 1'b1;
        issue_conn = 1'b1;
        issue_kind = op_kind_t'({1'b0, state_op[conn_pick]});
        issue_address = state_target[conn_pick];
        issue_param = {25'd0, conn_pick};
      end else if (sweep_ok & (return_pending | probe_allowed)) begin
        issue = 1'b1;
        issue_sweep = 1'b1;
        issue_probe = ~return_pending;
        issue_kind = OP_SWEEP;
        if (return_pending) begin
          issue_address = return_address;
        end
      end
    end
  end

  for (genvar p = 0; p < 16; p++) begin : g_ack
    assign state_ack[p] = issue_conn & (conn_pick == 4'(p));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      op_valid <= 1'b0;
      op_phase <= 1'b0;
      op_kind <= OP_INIT;
    end else if (issue) begin
      op_valid <= 1'b1;
      op_phase <= 1'b0;
      op_kind <= issue_kind;
    end else if (op_valid & ~op_phase & ~op_read_only) begin
      op_phase <= 1'b1;
    end else begin
      op_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      op_address <= issue_address;
      op_param <= issue_param;
      op_probe <= issue_probe;
    end
  end

  // Read-modify-write data
  logic [38:0] read_word;
  logic        not_due;
  logic        expire;
  logic [16:0] wait_sum;
  logic [15:0] wait_next;
  logic [7:0]  pathway_next;
  logic        write_phase;

  assign read_word = mem_read_data;
  assign not_due = (pass - read_word[34:30]) >= 5'd16;
  assign expire = read_word[IN_BACKOFF] & ~not_due;
  assign wait_sum = {1'b0, read_word[15:0]} + {1'b0, awt_step};
  assign wait_next = (wait_sum > 17'h07FFF) ? 16'h7FFF : wait_sum[15:0];
  assign pathway_next = (read_word[23:16] == 8'hFF) ? 8'hFF : read_word[23:16] + 8'd1;
  assign write_phase = op_valid & op_phase;

  always_comb begin
    mem_write_data = read_word;
    case (op_kind)
      OP_ACCEPT: begin
        mem_write_data = {read_word[38:24], 24'd0};
      end
      OP_FAIL: begin
        mem_write_data[FAILED] = 1'b1;
      end
      OP_BACKOFF: begin
        mem_write_data = {op_param[4:1], op_param[9:5], 1'b1, read_word[28:24],
                          op_param[0] ? pathway_next : read_word[23:16],
                          op_param[0] ? read_word[15:0] : wait_next};
      end
      OP_REG_WRITE: begin
        mem_write_data = {read_word[38:29], op_param};
      end
      OP_INIT: begin
        mem_write_data = {10'd0, read_word[28:0]};
      end
      default: begin
        mem_write_data[IN_BACKOFF] = 1'b0;
      end
    endcase
  end

  assign probe_hit = probe_check & expire;
  assign sweep_return = write_phase & (op_kind == OP_SWEEP) & expire;
  assign mem_write = write_phase & ((op_kind != OP_SWEEP) | expire);
  assign mem_enable = (op_valid & ~op_phase) | mem_write;
  assign mem_address = op_address;

  // Responses
  logic read_for_conn;
  logic read_for_reg;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_for_conn <= 1'b0;
      read_for_reg <= 1'b0;
      state_rsp_valid <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      read_for_conn <= op_valid & ~op_phase & (op_kind == OP_GRANT_READ);
      read_for_reg <= op_valid & ~op_phase & (op_kind == OP_REG_READ);
      state_rsp_valid <= read_for_conn;
      reg_ack <= read_for_reg | (write_phase & (op_kind == OP_REG_WRITE));
    end
  end

  logic [3:0] read_phy;

  always_ff @(posedge clk) begin
    read_phy <= op_param[3:0];
    state_rsp_phy <= read_phy;
    state_rsp_word <= read_word;
  end

  // Request state
  always_ff @(posedge clk) begin
    if (reset) begin
      reg_busy <= 1'b0;
      conn_pointer <= 4'd15;
      sweep_wait <= 6'd0;
    end else begin
      if (reg_ack) begin
        reg_busy <= 1'b0;
      end else if (issue_reg) begin
        reg_busy <= 1'b1;
      end
      if (issue_conn) begin
        conn_pointer <= conn_pick;
      end
      if (issue_sweep | state_init_busy) begin
        sweep_wait <= 6'd0;
      end else if (~sweep_starved) begin
        sweep_wait <= sweep_wait + 6'd1;
      end
    end
  end

  // Walk counter for initialization and sweep
  always_ff @(posedge clk) begin
    if (reset) begin
      init_active <= 1'b1;
      state_init_busy <= 1'b1;
      walk_address <= 11'd0;
      pass <= 5'd0;
    end else begin
      if ((issue_kind == OP_INIT) & issue) begin
        walk_address <= walk_address + 11'd1;
        if (walk_address == 11'd2047) begin
          init_active <= 1'b0;
        end
      end
      if (issue_probe) begin
        walk_address <= walk_address + 11'd1;
        if (walk_address == 11'd0) begin
          pass <= pass + 5'd1;
        end
      end
      if (probe_hit) begin
        walk_address <= probe_address + 11'd1;
      end
      if (write_phase & (op_kind == OP_INIT) & (op_address == 11'd2047)) begin
        state_init_busy <= 1'b0;
      end
    end
  end

  // Backoff entry queue. Count a reservation one cycle late, which is safe because the release
  // arbiter loads no other release in the cycle after a reservation.
  logic reserve_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      reserve_q <= 1'b0;
      backoff_used <= 2'd0;
      fifo_count <= 2'd0;
      fifo_write_pointer <= 1'b0;
      fifo_read_pointer <= 1'b0;
    end else begin
      reserve_q <= backoff_reserve;
      backoff_used <= backoff_used + {1'b0, reserve_q} - {1'b0, issue_backoff};
      fifo_count <= fifo_count + {1'b0, backoff_valid} - {1'b0, issue_backoff};
      if (backoff_valid) begin
        fifo_write_pointer <= ~fifo_write_pointer;
      end
      if (issue_backoff) begin
        fifo_read_pointer <= ~fifo_read_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (backoff_valid) begin
      fifo_entry[fifo_write_pointer] <= {backoff_target, backoff_ports, backoff_kind};
    end
  end

  // Probe results
  always_ff @(posedge clk) begin
    if (reset) begin
      probe_check <= 1'b0;
      return_pending <= 1'b0;
    end else begin
      probe_check <= probe_read & ~probe_hit;
      if (probe_hit) begin
        return_pending <= 1'b1;
      end else if (issue_sweep) begin
        return_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (probe_read) begin
      probe_address <= op_address;
    end
    if (probe_hit) begin
      return_address <= probe_address;
    end
  end

  // Eligibility return
  always_ff @(posedge clk) begin
    if (reset) begin
      elig_set_valid <= 1'b0;
    end else if (sweep_return) begin
      elig_set_valid <= 1'b1;
    end else if (elig_set_ready) begin
      elig_set_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_return) begin
      elig_set_target <= op_address;
      elig_set_ports <= read_word[38:35];
    end
  end

  // Port checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      a_backoff_space: assert (!(backoff_valid & (fifo_count == 2'd2) & ~issue_backoff));
      a_backoff_reserved: assert (backoff_used >= fifo_count);
      a_reserve_apart: assert (!(backoff_reserve & reserve_q));
      a_reserve_room: assert (!(reserve_q & (backoff_used == 2'd2) & ~issue_backoff));
      a_write_follows_read: assert (!(mem_write & ~write_phase));
      a_issue_after_write: assert (!(issue & op_valid & ~op_phase & ~op_read_only));
      a_return_free: assert (!(write_phase & (op_kind == OP_SWEEP) & elig_set_valid));
      a_probe_no_write: assert (!(write_phase & (op_kind == OP_SWEEP) & op_probe));
    end
  end

endmodule
