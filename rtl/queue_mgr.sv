// Queue manager and decision stage
module queue_mgr #(
  parameter int POOL_DEPTH = 1024,
  localparam int BANKS = POOL_DEPTH / 256,
  localparam int INDEX_WIDTH = $clog2(POOL_DEPTH),
  localparam int HEAD_WIDTH = INDEX_WIDTH + 9
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        in_valid,
  input  logic [83:0]                 in_data,
  output logic                        in_take,
  output logic                        alloc_request,
  output logic [63:0]                 alloc_data,
  output logic [BANKS-1:0]            alloc_bank_free,
  output logic [BANKS-1:0][7:0]       alloc_candidate,
  input  logic                        alloc_accept,
  input  logic [BANKS-1:0]            alloc_bank,
  output logic                        link_valid,
  output logic [INDEX_WIDTH-1:0]      link_index,
  output logic [HEAD_WIDTH-1:0]       link_word,
  input  logic [BANKS-1:0]            link_space,
  input  logic                        free_valid,
  input  logic [INDEX_WIDTH-1:0]      free_index,
  input  logic                        eoq_valid,
  input  logic [3:0]                  eoq_phy,
  input  logic [INDEX_WIDTH-1:0]      eoq_index,
  output logic                        eoq_found,
  output logic [INDEX_WIDTH-1:0]      eoq_next_index,
  output logic [8:0]                  eoq_next_sideband,
  output logic                        append_load_valid,
  output logic [3:0]                  append_load_phy,
  output logic [INDEX_WIDTH-1:0]      append_load_index,
  output logic [8:0]                  append_load_sideband,
  output logic                        clear_valid,
  output logic [3:0]                  clear_phy,
  input  logic [15:0]                 context_empty,
  input  logic [15:0][HEAD_WIDTH-1:0] context_head,
  output logic                        grant_valid,
  output logic [3:0]                  grant_phy,
  output logic [10:0]                 grant_target,
  output logic [8:0]                  grant_sideband,
  output logic [INDEX_WIDTH-1:0]      grant_index,
  input  logic [15:0]                 phy_ready,
  input  logic                        release_valid,
  input  logic [3:0]                  release_phy,
  input  logic [1:0]                  release_kind,
  output logic                        release_ready,
  output logic                        backoff_valid,
  output logic [10:0]                 backoff_target,
  output logic [3:0]                  backoff_ports,
  output logic                        backoff_kind,
  input  logic                        elig_set_valid,
  input  logic [10:0]                 elig_set_target,
  input  logic [3:0]                  elig_set_ports,
  output logic                        elig_set_ready,
  output logic                        queue_init_busy,
  output logic [10:0]                 free_count,
  output logic [1:0]                  arb_phase,
  output logic [3:0]                  arb_port_active,
  input  logic [3:0]                  arb_read_valid,
  input  logic [3:0][6:0]             arb_read_row,
  output logic [63:0]                 arb_read_data,
  output logic                        summary_set_valid,
  output logic [6:0]                  summary_set_row,
  output logic [3:0]                  summary_set_ports,
  output logic                        summary_clear_valid,
  output logic [6:0]                  summary_clear_row,
  output logic [3:0]                  summary_clear_ports,
  input  logic [3:0]                  pick_pending,
  input  logic [3:0]                  pick_valid,
  input  logic [3:0][10:0]            pick_target,
  input  logic [3:0][3:0]             pick_empty_ports,
  output logic [3:0]                  pick_grant,
  output logic                        tail_enable,
  output logic                        tail_write,
  output logic [10:0]                 tail_address,
  output logic [INDEX_WIDTH-1:0]      tail_write_data,
  input  logic [INDEX_WIDTH-1:0]      tail_read_data,
  output logic                        head_enable,
  output logic                        head_write,
  output logic [10:0]                 head_address,
  output logic [HEAD_WIDTH-1:0]       head_write_data,
  input  logic [HEAD_WIDTH-1:0]       head_read_data,
  output logic                        elig_read_enable,
  output logic [6:0]                  elig_read_address,
  input  logic [63:0]                 elig_read_data,
  output logic                        elig_write_enable,
  output logic [6:0]                  elig_write_address,
  output logic [63:0]                 elig_write_data,
  output logic [63:0]                 elig_write_mask
);

  localparam int BANK_WIDTH = INDEX_WIDTH - 8;
  localparam int GROUPS = POOL_DEPTH / 16;

  // Spread a port mask over the four port fields of a row
  function automatic logic [63:0] port_bits(input logic [3:0] ports, input logic [3:0] column);
    logic [63:0] bits;
    bits = '0;
    for (int q = 0; q < 4; q++) begin
      bits[q*16 + int'(column)] = ports[q];
    end
    return bits;
  endfunction

  // Initialization of the eligibility rows
  logic       init_busy_q;
  logic [6:0] init_row_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_busy_q <= 1'b1;
      init_row_q <= '0;
    end else if (init_busy_q) begin
      init_row_q <= init_row_q + 7'd1;
      if (init_row_q == 7'd127) begin
        init_busy_q <= 1'b0;
      end
    end
  end

  assign queue_init_busy = init_busy_q;

  // Pick loop phase
  logic [1:0] phase_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_q <= '0;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  assign arb_phase = phase_q;

  // Held-target table
  logic [15:0]       held_valid_q;
  logic [15:0][10:0] held_target_q;

  // Mark the ports that have an idle phy
  logic [3:0] port_active_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_active_q <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        port_active_q[q] <= ~init_busy_q & |(phy_ready[q*4 +: 4] & ~held_valid_q[q*4 +: 4]);
      end
    end
  end

  assign arb_port_active = port_active_q;

  // Free bitmap with a registered group summary and one candidate per bank
  logic [POOL_DEPTH-1:0]        free_q;
  logic [GROUPS-1:0]            group_free_q;
  logic [BANKS-1:0][7:0]        candidate_q;
  logic [BANKS-1:0]             candidate_valid_q;
  logic [BANKS-1:0]             alloc_recent_q;
  logic [10:0]                  free_count_q;
  logic [BANK_WIDTH-1:0]        alloc_bank_index;
  logic [INDEX_WIDTH-1:0]       alloc_index;
  logic                         release_free;
  logic [INDEX_WIDTH-1:0]       release_free_index;
  logic [POOL_DEPTH-1:0]        free_next;
  logic [GROUPS-1:0]            group_free_next;

  always_comb begin
    alloc_bank_index = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (alloc_bank[b]) begin
        alloc_bank_index = BANK_WIDTH'(b);
      end
    end
  end

  assign alloc_index = {alloc_bank_index, alloc_candidate[alloc_bank_index]};

  // Free a dispatched descriptor or the one an end-of-queue report names
  assign release_free = free_valid | eoq_valid;
  assign release_free_index = free_valid ? free_index : eoq_index;

  // Register both bitmap updates and apply them one cycle later, which keeps the dispatch
  // arbiter out of the bitmap's input cone. The candidate search masks the pending allocation.
  logic                   alloc_taken_q;
  logic [INDEX_WIDTH-1:0] alloc_taken_index_q;
  logic                   release_taken_q;
  logic [INDEX_WIDTH-1:0] release_taken_index_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_taken_q <= 1'b0;
      release_taken_q <= 1'b0;
    end else begin
      alloc_taken_q <= alloc_accept;
      release_taken_q <= release_free;
    end
  end

  always_ff @(posedge clk) begin
    alloc_taken_index_q <= alloc_index;
    release_taken_index_q <= release_free_index;
  end

  // Decode both bitmap ports as group and column selects, and set every bit at reset
  logic [GROUPS-1:0] alloc_group;
  logic [15:0]       alloc_column;
  logic [GROUPS-1:0] release_group;
  logic [15:0]       release_column;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      alloc_group[g] = ~reset & alloc_taken_q & (alloc_taken_index_q[INDEX_WIDTH-1:4] == (INDEX_WIDTH-4)'(g));
      release_group[g] = reset | (release_taken_q & (release_taken_index_q[INDEX_WIDTH-1:4] == (INDEX_WIDTH-4)'(g)));
    end
    for (int c = 0; c < 16; c++) begin
      alloc_column[c] = alloc_taken_index_q[3:0] == 4'(c);
      release_column[c] = reset | (release_taken_index_q[3:0] == 4'(c));
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int c = 0; c < 16; c++) begin
        free_next[g*16 + c] = (free_q[g*16 + c] & ~(alloc_group[g] & alloc_column[c])) | (release_group[g] & release_column[c]);
      end
      group_free_next[g] = |free_next[g*16 +: 16];
    end
  end

  always_ff @(posedge clk) begin
    free_q <= free_next;
    group_free_q <= group_free_next;
  end

  // Count an allocation at once and a release with its bitmap update. Prepare both counts, so
  // that the allocation only selects one.
  logic [10:0] count_kept;
  logic [10:0] count_taken;

  assign count_kept = free_count_q + {10'd0, release_taken_q};
  assign count_taken = count_kept - 11'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_count_q <= 11'(POOL_DEPTH);
      alloc_recent_q <= '0;
    end else begin
      free_count_q <= alloc_accept ? count_taken : count_kept;
      alloc_recent_q <= alloc_bank;
    end
  end

  genvar b;
  generate
    for (b = 0; b < BANKS; b++) begin : g_bank
      logic        group_found;
      logic [3:0]  group_index;
      logic [15:0] group_bits;
      logic        pending_hit;
      logic [15:0] pending_mask;
      logic        bit_found;
      logic [3:0]  bit_index;

      find_first #(.WIDTH(16)) u_group (
        .request (group_free_q[b*16 +: 16]),
        .found   (group_found),
        .index   (group_index)
      );

      // Hide the allocation that the bitmap has not taken yet
      assign pending_hit = alloc_taken_q & (alloc_taken_index_q[INDEX_WIDTH-1:4] == {BANK_WIDTH'(b), group_index});
      assign pending_mask = pending_hit ? (16'd1 << alloc_taken_index_q[3:0]) : 16'd0;
      assign group_bits = free_q[b*256 + int'(group_index)*16 +: 16] & ~pending_mask;

      find_first #(.WIDTH(16)) u_bit (
        .request (group_bits),
        .found   (bit_found),
        .index   (bit_index)
      );

      always_ff @(posedge clk) begin
        if (reset) begin
          candidate_valid_q[b] <= 1'b0;
        end else begin
          candidate_valid_q[b] <= group_found & bit_found;
        end
      end

      always_ff @(posedge clk) begin
        candidate_q[b] <= {group_index, bit_index};
      end
    end
  endgenerate

  // Skip a bank whose candidate was taken in the last cycle
  assign alloc_bank_free = candidate_valid_q & ~alloc_recent_q;
  assign alloc_candidate = candidate_q;
  assign free_count = free_count_q;

  // Enqueue stage E0: allocate and read the tail
  logic [10:0]            in_target;
  logic [8:0]             in_sideband;
  logic                   e1_valid_q;
  logic                   e1_first_q;
  logic [10:0]            e1_target_q;
  logic [8:0]             e1_sideband_q;
  logic [INDEX_WIDTH-1:0] e1_index_q;
  logic                   e1_queued_q;
  logic [INDEX_WIDTH-1:0] e1_old_tail_q;
  logic [2047:0]          queued_q;

  assign in_target = in_data[74:64];
  assign in_sideband = in_data[83:75];
  assign alloc_request = in_valid & ~e1_valid_q & ~init_busy_q;
  assign alloc_data = in_data[63:0];
  assign in_take = alloc_accept;

  // Write the tail in every cycle of E1, since the value never changes
  assign tail_enable = e1_valid_q | alloc_request;
  assign tail_write = e1_valid_q;
  assign tail_address = e1_valid_q ? e1_target_q : in_target;
  assign tail_write_data = e1_index_q;

  // Decision stage inputs
  logic [INDEX_WIDTH-1:0] old_tail;
  logic [1:0]             pick_port;
  logic                   candidate_pick;
  logic [10:0]            candidate_target;
  logic [3:0]             candidate_empty;
  logic [15:0]            pick_held_hit;
  logic [3:0]             idle_phys;
  logic                   idle_found;
  logic [1:0]             idle_index;
  logic                   grant;
  logic [3:0]             grant_phy_new;
  logic [15:0]            append_held_hit;
  logic                   append_held;
  logic [3:0]             append_phy;
  logic                   append_link;
  logic                   append_empty;
  logic                   append_dry;
  logic                   append_go;
  logic                   side_free;
  logic [10:0]            release_target;
  logic                   release_frames;
  logic [HEAD_WIDTH-1:0]  release_head;
  logic                   release_sets;
  logic                   release_go;
  logic                   elig_set_go;
  logic [10:0]            eoq_target;
  logic                   match_now;
  logic                   match_last;
  logic                   match_before;
  logic                   eoq_clear;

  logic                   link_valid_q;
  logic [INDEX_WIDTH-1:0] link_index_q;
  logic [HEAD_WIDTH-1:0]  link_word_q;
  logic                   history_valid_q;
  logic [INDEX_WIDTH-1:0] history_index_q;
  logic [HEAD_WIDTH-1:0]  history_word_q;

  assign old_tail = e1_first_q ? tail_read_data : e1_old_tail_q;

  // Validate the pick of the port in its fourth phase
  assign pick_port = phase_q + 2'd1;
  assign candidate_pick = pick_valid[pick_port];
  assign candidate_target = pick_target[pick_port];
  assign candidate_empty = pick_empty_ports[pick_port];

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      pick_held_hit[q] = held_valid_q[q] & (held_target_q[q] == candidate_target);
      append_held_hit[q] = held_valid_q[q] & (held_target_q[q] == e1_target_q);
    end
    idle_phys = phy_ready[pick_port*4 +: 4] & ~held_valid_q[pick_port*4 +: 4];
  end

  find_first #(.WIDTH(4)) u_idle (
    .request (idle_phys),
    .found   (idle_found),
    .index   (idle_index)
  );

  assign grant = candidate_pick & ~|pick_held_hit & idle_found & ~init_busy_q;

  // Reserve the eligibility write port for a pick that may be granted, so that the other
  // changes of the cycle need not wait for the validation
  logic grant_possible;

  assign grant_possible = pick_pending[pick_port] & idle_found & ~init_busy_q;
  assign grant_phy_new = {pick_port, idle_index};

  always_comb begin
    pick_grant = '0;
    pick_grant[pick_port] = grant;
  end

  // Classify the append against the held table and the queue-valid vector
  always_comb begin
    append_phy = '0;
    for (int q = 0; q < 16; q++) begin
      if (append_held_hit[q]) begin
        append_phy = 4'(q);
      end
    end
  end

  assign append_held = |append_held_hit;
  assign append_link = e1_queued_q;
  assign append_empty = ~e1_queued_q & ~append_held;
  assign append_dry = ~e1_queued_q & append_held;

  // Decide the append once it has an index and its resources are free. An append to an empty
  // queue whose eligibility set cannot be written in this cycle parks the set in a small queue
  // instead of waiting, since grants can take the write port for many cycles in a row.
  localparam int PARK_DEPTH = 4;

  logic [2:0]                  park_count_q;
  logic [1:0]                  park_write_pointer_q;
  logic [1:0]                  park_read_pointer_q;
  logic [14:0]                 park_entry_q [PARK_DEPTH];
  logic                        park_valid;
  logic                        park_full;
  logic [10:0]                 park_target;
  logic [3:0]                  park_ports;
  logic                        park_push;
  logic                        park_pop;

  assign park_valid = park_count_q != 3'd0;
  assign park_full = park_count_q == 3'(PARK_DEPTH);
  assign {park_target, park_ports} = park_entry_q[park_read_pointer_q];

  assign append_go = e1_valid_q & ~init_busy_q & ~(append_link & ~link_space[old_tail[INDEX_WIDTH-1:8]]) & ~(append_empty & park_full);

  // Take a release or a returned target in a cycle without an append
  assign side_free = ~append_go & ~init_busy_q;
  assign release_target = held_target_q[release_phy];
  assign release_frames = ~context_empty[release_phy];
  assign release_head = context_head[release_phy];
  assign release_sets = (release_kind == 2'd0) & release_frames;
  assign release_ready = side_free & ~(release_sets & (grant_possible | park_valid));
  assign release_go = release_valid & release_ready;
  assign elig_set_ready = side_free & ~grant_possible & ~park_valid & ~release_valid;
  assign elig_set_go = elig_set_valid & elig_set_ready;

  // Resolve an end-of-queue report against the links decided since its read
  assign eoq_target = held_target_q[eoq_phy];
  assign match_now = append_go & append_link & (old_tail == eoq_index);
  assign match_last = link_valid_q & (link_index_q == eoq_index);
  assign match_before = history_valid_q & (history_index_q == eoq_index);
  assign eoq_found = eoq_valid & (match_now | match_last | match_before);
  assign eoq_clear = eoq_valid & ~(match_now | match_last | match_before);

  always_comb begin
    if (match_now) begin
      {eoq_next_index, eoq_next_sideband} = {e1_index_q, e1_sideband_q};
    end else if (match_last) begin
      {eoq_next_index, eoq_next_sideband} = link_word_q;
    end else begin
      {eoq_next_index, eoq_next_sideband} = history_word_q;
    end
  end

  // Load a dry context or clear a released one
  assign append_load_valid = append_go & append_dry;
  assign append_load_phy = append_phy;
  assign append_load_index = e1_index_q;
  assign append_load_sideband = e1_sideband_q;
  assign clear_valid = release_go & release_frames;
  assign clear_phy = release_phy;

  // E1 registers
  logic queued_lookup;

  assign queued_lookup = queued_view(in_target) & ~(eoq_clear & (eoq_target == in_target));

  always_ff @(posedge clk) begin
    if (reset) begin
      e1_valid_q <= 1'b0;
      e1_first_q <= 1'b0;
    end else if (alloc_accept) begin
      e1_valid_q <= 1'b1;
      e1_first_q <= 1'b1;
    end else begin
      e1_first_q <= 1'b0;
      if (append_go) begin
        e1_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_accept) begin
      e1_target_q <= in_target;
      e1_sideband_q <= in_sideband;
      e1_index_q <= alloc_index;
      e1_queued_q <= queued_lookup;
    end else begin
      e1_queued_q <= e1_queued_q & ~(eoq_clear & (eoq_target == e1_target_q));
    end
    if (e1_first_q) begin
      e1_old_tail_q <= tail_read_data;
    end
  end

  // Register the queue-valid updates and apply them one cycle later, so that the decision
  // stage's cone ends at two registers instead of 2,048 flops
  logic        queue_set;
  logic        set_pending_q;
  logic [10:0] set_pending_target_q;
  logic        clear_pending_q;
  logic [10:0] clear_pending_target_q;

  assign queue_set = append_go & ~e1_queued_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      set_pending_q <= 1'b0;
      clear_pending_q <= 1'b0;
    end else begin
      set_pending_q <= queue_set;
      clear_pending_q <= eoq_clear;
    end
  end

  always_ff @(posedge clk) begin
    set_pending_target_q <= e1_target_q;
    clear_pending_target_q <= eoq_target;
  end

  // Decode the set and the clear as row and column selects, and clear every bit at reset
  logic [2047:0] queued_next;
  logic [63:0]   set_row;
  logic [31:0]   set_column;
  logic [63:0]   clear_row;
  logic [31:0]   clear_column;

  always_comb begin
    for (int r = 0; r < 64; r++) begin
      set_row[r] = ~reset & set_pending_q & (set_pending_target_q[10:5] == 6'(r));
      clear_row[r] = reset | (clear_pending_q & (clear_pending_target_q[10:5] == 6'(r)));
    end
    for (int c = 0; c < 32; c++) begin
      set_column[c] = set_pending_target_q[4:0] == 5'(c);
      clear_column[c] = reset | (clear_pending_target_q[4:0] == 5'(c));
    end
    for (int r = 0; r < 64; r++) begin
      for (int c = 0; c < 32; c++) begin
        queued_next[r*32 + c] = (queued_q[r*32 + c] & ~(clear_row[r] & clear_column[c])) | (set_row[r] & set_column[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    queued_q <= queued_next;
  end

  // Look a target up with the pending updates applied
  function automatic logic queued_view(input logic [10:0] target);
    logic set_hit;
    logic clear_hit;
    set_hit = set_pending_q & (set_pending_target_q == target);
    clear_hit = clear_pending_q & (clear_pending_target_q == target);
    return (queued_q[target] | set_hit) & ~clear_hit;
  endfunction

  // Held-target table updates
  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid_q <= '0;
    end else begin
      for (int q = 0; q < 16; q++) begin
        if (grant && grant_phy_new == 4'(q)) begin
          held_valid_q[q] <= 1'b1;
        end else if (release_go && release_phy == 4'(q)) begin
          held_valid_q[q] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 16; q++) begin
      if (grant && grant_phy_new == 4'(q)) begin
        held_target_q[q] <= candidate_target;
      end
    end
  end

  // Link request and the link of the cycle before
  always_ff @(posedge clk) begin
    if (reset) begin
      link_valid_q <= 1'b0;
      history_valid_q <= 1'b0;
    end else begin
      link_valid_q <= append_go & append_link;
      history_valid_q <= link_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    link_index_q <= old_tail;
    link_word_q <= {e1_index_q, e1_sideband_q};
    history_index_q <= link_index_q;
    history_word_q <= link_word_q;
  end

  assign link_valid = link_valid_q;
  assign link_index = link_index_q;
  assign link_word = link_word_q;

  // Choose the one eligibility change of this cycle
  logic        change_valid;
  logic        change_set;
  logic [10:0] change_target;
  logic [3:0]  change_ports;

  always_comb begin
    change_valid = 1'b1;
    change_set = 1'b1;
    change_target = elig_set_target;
    change_ports = elig_set_ports;
    if (grant) begin
      change_set = 1'b0;
      change_target = candidate_target;
      change_ports = 4'hF;
    end else if (grant_possible) begin
      change_valid = 1'b0;
    end else if (park_valid) begin
      change_target = park_target;
      change_ports = park_ports;
    end else if (append_go && append_empty) begin
      change_target = e1_target_q;
      change_ports = e1_sideband_q[3:0];
    end else if (release_go && release_sets) begin
      change_target = release_target;
      change_ports = release_head[3:0];
    end else if (!elig_set_go) begin
      change_valid = 1'b0;
    end
  end

  // Park the eligibility sets that a grant or an earlier parked set keeps from the write port
  assign park_push = append_go & append_empty & (grant_possible | park_valid);
  assign park_pop = park_valid & ~grant_possible;

  always_ff @(posedge clk) begin
    if (reset) begin
      park_count_q <= '0;
      park_write_pointer_q <= '0;
      park_read_pointer_q <= '0;
    end else begin
      park_count_q <= park_count_q + {2'd0, park_push} - {2'd0, park_pop};
      if (park_push) begin
        park_write_pointer_q <= park_write_pointer_q + 2'd1;
      end
      if (park_pop) begin
        park_read_pointer_q <= park_read_pointer_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (park_push) begin
      park_entry_q[park_write_pointer_q] <= {e1_target_q, e1_sideband_q[3:0]};
    end
  end

  // Announce summary sets and the clears of emptied rows at a grant. Register them, so that the
  // grant does not reach the summaries in its own cycle. The arbiters search with them applied.
  always_ff @(posedge clk) begin
    if (reset) begin
      summary_set_valid <= 1'b0;
      summary_clear_valid <= 1'b0;
    end else begin
      summary_set_valid <= change_valid & change_set;
      summary_clear_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    summary_set_row <= change_target[10:4];
    summary_set_ports <= change_ports;
    summary_clear_row <= candidate_target[10:4];
    summary_clear_ports <= candidate_empty;
  end

  // Eligibility write register and the write of the cycle before
  logic        write_valid_q;
  logic [6:0]  write_row_q;
  logic [63:0] write_mask_q;
  logic [63:0] write_data_q;
  logic        last_valid_q;
  logic [6:0]  last_row_q;
  logic [63:0] last_mask_q;
  logic [63:0] last_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid_q <= 1'b0;
      last_valid_q <= 1'b0;
    end else begin
      write_valid_q <= init_busy_q | change_valid;
      last_valid_q <= write_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (init_busy_q) begin
      write_row_q <= init_row_q;
      write_mask_q <= '1;
      write_data_q <= '0;
    end else begin
      write_row_q <= change_target[10:4];
      write_mask_q <= port_bits(change_ports, change_target[3:0]);
      write_data_q <= change_set ? port_bits(change_ports, change_target[3:0]) : '0;
    end
    last_row_q <= write_row_q;
    last_mask_q <= write_mask_q;
    last_data_q <= write_data_q;
  end

  assign elig_write_enable = write_valid_q;
  assign elig_write_address = write_row_q;
  assign elig_write_data = write_data_q;
  assign elig_write_mask = write_mask_q;

  // Read the row of the port in its second phase
  logic [6:0] read_row_q;

  always_comb begin
    elig_read_enable = |arb_read_valid;
    elig_read_address = '0;
    for (int q = 0; q < 4; q++) begin
      if (arb_read_valid[q]) begin
        elig_read_address = elig_read_address | arb_read_row[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_row_q <= elig_read_address;
  end

  // Merge the writes that the read cannot have seen
  logic        hit_last;
  logic        hit_current;
  logic [63:0] merge_mask;
  logic [63:0] merge_data;

  assign hit_last = last_valid_q & (last_row_q == read_row_q);
  assign hit_current = write_valid_q & (write_row_q == read_row_q);

  always_comb begin
    merge_mask = (hit_last ? last_mask_q : '0) | (hit_current ? write_mask_q : '0);
    for (int i = 0; i < 64; i++) begin
      merge_data[i] = (hit_current & write_mask_q[i]) ? write_data_q[i] : last_data_q[i];
    end
  end

  assign arb_read_data = (elig_read_data & ~merge_mask) | (merge_data & merge_mask);

  // Head writes take the port first, grant reads follow from the grant queue
  logic                  head_write_valid_q;
  logic [10:0]           head_write_target_q;
  logic [HEAD_WIDTH-1:0] head_write_data_q;
  logic [4:0]            grant_count_q;
  logic [3:0]            grant_write_pointer_q;
  logic [3:0]            grant_read_pointer_q;
  logic [14:0]           grant_entry [16];
  logic                  head_read;
  logic                  head_read_valid_q;
  logic [14:0]           head_read_entry_q;
  logic                  grant_valid_q;
  logic [3:0]            grant_phy_q;
  logic [10:0]           grant_target_q;
  logic [HEAD_WIDTH-1:0] grant_head_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_write_valid_q <= 1'b0;
    end else begin
      head_write_valid_q <= (append_go & append_empty) | (release_go & release_frames);
    end
  end

  always_ff @(posedge clk) begin
    if (append_go && append_empty) begin
      head_write_target_q <= e1_target_q;
      head_write_data_q <= {e1_index_q, e1_sideband_q};
    end else begin
      head_write_target_q <= release_target;
      head_write_data_q <= release_head;
    end
  end

  assign head_read = ~head_write_valid_q & (grant_count_q != 5'd0);
  assign head_enable = head_write_valid_q | head_read;
  assign head_write = head_write_valid_q;
  assign head_address = head_write_valid_q ? head_write_target_q : grant_entry[grant_read_pointer_q][10:0];
  assign head_write_data = head_write_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_count_q <= '0;
      grant_write_pointer_q <= '0;
      grant_read_pointer_q <= '0;
      head_read_valid_q <= 1'b0;
      grant_valid_q <= 1'b0;
    end else begin
      grant_count_q <= grant_count_q + {4'd0, grant} - {4'd0, head_read};
      if (grant) begin
        grant_write_pointer_q <= grant_write_pointer_q + 4'd1;
      end
      if (head_read) begin
        grant_read_pointer_q <= grant_read_pointer_q + 4'd1;
      end
      head_read_valid_q <= head_read;
      grant_valid_q <= head_read_valid_q;
    end
  end

  genvar e;
  generate
    for (e = 0; e < 16; e++) begin : g_grant_entry
      logic        entry_clk;
      logic        entry_write;
      logic [14:0] entry_q;

      assign entry_write = grant & (grant_write_pointer_q == 4'(e));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= {grant_phy_new, candidate_target};
      end

      assign grant_entry[e] = entry_q;
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (head_read) begin
      head_read_entry_q <= grant_entry[grant_read_pointer_q];
    end
    if (head_read_valid_q) begin
      grant_phy_q <= head_read_entry_q[14:11];
      grant_target_q <= head_read_entry_q[10:0];
      grant_head_q <= head_read_data;
    end
  end

  assign grant_valid = grant_valid_q;
  assign grant_phy = grant_phy_q;
  assign grant_target = grant_target_q;
  assign grant_index = grant_head_q[HEAD_WIDTH-1:9];
  assign grant_sideband = grant_head_q[8:0];

  // Report a target that enters backoff
  always_ff @(posedge clk) begin
    if (reset) begin
      backoff_valid <= 1'b0;
    end else begin
      backoff_valid <= release_go & (release_kind != 2'd0) & release_frames;
    end
  end

  always_ff @(posedge clk) begin
    if (release_go) begin
      backoff_target <= release_target;
      backoff_ports <= release_head[3:0];
      backoff_kind <= release_kind == 2'd2;
    end
  end

  // Check the protocol rules of the decision stage
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(alloc_accept && !free_q[alloc_index]));
      assert (!(append_go && append_link && free_q[old_tail]));
      assert (!(append_go && append_link && old_tail == e1_index_q));
      assert (!(append_go && append_empty && append_held));
      assert (!(grant && !queued_view(candidate_target)));
      assert (!(eoq_valid && !held_valid_q[eoq_phy]));
      assert (!(eoq_clear && !queued_view(eoq_target)));
      assert (!(match_now && match_last) && !(match_now && match_before) && !(match_last && match_before));
      assert (!(append_go && !e1_queued_q && eoq_clear && eoq_target == e1_target_q));
      assert (!(release_go && !held_valid_q[release_phy]));
      assert (!(release_go && release_frames != queued_view(release_target)));
      assert (!(release_go && eoq_valid && eoq_phy == release_phy));
      assert (!(elig_set_go && !queued_view(elig_set_target)));
      assert (!(grant && grant_count_q == 5'd16));
      assert (!(release_taken_q && !alloc_accept && free_count_q == 11'(POOL_DEPTH)));
      assert (!(release_taken_q && free_q[release_taken_index_q]));
      assert (!(alloc_accept && alloc_taken_q && alloc_index == alloc_taken_index_q));
      assert (32'(free_count_q) == $countones(free_q) - 32'(alloc_taken_q));
      assert (!(park_push && park_full));
      assert (!(grant && !grant_possible));
      assert (!(park_valid && !queued_view(park_target)));
      for (int i = 0; i < PARK_DEPTH; i++) begin
        if (3'(i) < park_count_q) begin
          assert (!(grant && park_entry_q[2'(park_read_pointer_q + 2'(i))][14:4] == candidate_target));
        end
      end
      for (int q = 0; q < 16; q++) begin
        for (int r = q + 1; r < 16; r++) begin
          assert (!(held_valid_q[q] && held_valid_q[r] && held_target_q[q] == held_target_q[r]));
        end
      end
    end
  end

endmodule
