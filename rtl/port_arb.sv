// Wide-port arbiter
module port_arb #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [1:0]  phase,
  input  logic        port_active,
  output logic        read_valid,
  output logic [6:0]  read_row,
  input  logic [63:0] read_data,
  input  logic        write_valid,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_mask,
  input  logic [63:0] write_data,
  input  logic        summary_set_valid,
  input  logic [6:0]  summary_set_row,
  input  logic [3:0]  summary_set_ports,
  input  logic        summary_clear_valid,
  input  logic [6:0]  summary_clear_row,
  input  logic [3:0]  summary_clear_ports,
  output logic        pick_pending,
  output logic        pick_valid,
  output logic [10:0] pick_target,
  output logic [3:0]  pick_empty_ports,
  input  logic        pick_grant,
  input  logic        ahead_pending,
  input  logic [10:0] ahead_target
);

  localparam logic [1:0] PHASE_SEARCH = 2'(PORT);
  localparam logic [1:0] PHASE_READ = 2'(PORT + 1);
  localparam logic [1:0] PHASE_SCAN = 2'(PORT + 2);
  localparam logic [1:0] PHASE_PICK = 2'(PORT + 3);

  logic [127:0] summary_q;
  logic [127:0] summary_view;
  logic [7:0]   group_any;
  logic [6:0]   pointer_row_q;
  logic [3:0]   pointer_bit_q;
  logic         search_found_q;
  logic [6:0]   search_row_q;
  logic         candidate_valid_q;
  logic         miss_q;
  logic [3:0]   candidate_bit_q;
  logic [63:0]  view_q;

  // Search the pointer row from the pointer bit
  logic [2:0]  pointer_group;
  logic [15:0] own_bits;
  logic        own_found;
  logic [3:0]  own_index;

  assign pointer_group = pointer_row_q[6:4];
  assign own_bits = summary_view[pointer_group*16 +: 16] & (16'hFFFF << pointer_row_q[3:0]);

  find_first #(.WIDTH(16)) u_own (
    .request (own_bits),
    .found   (own_found),
    .index   (own_index)
  );

  // Search the later groups
  logic [7:0]  later_groups;
  logic        later_found;
  logic [2:0]  later_group;
  logic [15:0] later_bits;
  logic        later_bit_found;
  logic [3:0]  later_index;

  // Mark the summary groups that hold a set bit
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |summary_view[g*16 +: 16];
    end
  end

  assign later_groups = group_any & 8'(8'hFE << pointer_group);

  find_first #(.WIDTH(8)) u_later_group (
    .request (later_groups),
    .found   (later_found),
    .index   (later_group)
  );

  assign later_bits = summary_view[later_group*16 +: 16];

  find_first #(.WIDTH(16)) u_later_bit (
    .request (later_bits),
    .found   (later_bit_found),
    .index   (later_index)
  );

  // Wrap to the first group
  logic        wrap_found;
  logic [2:0]  wrap_group;
  logic [15:0] wrap_bits;
  logic        wrap_bit_found;
  logic [3:0]  wrap_index;

  find_first #(.WIDTH(8)) u_wrap_group (
    .request (group_any),
    .found   (wrap_found),
    .index   (wrap_group)
  );

  assign wrap_bits = summary_view[wrap_group*16 +: 16];

  find_first #(.WIDTH(16)) u_wrap_bit (
    .request (wrap_bits),
    .found   (wrap_bit_found),
    .index   (wrap_index)
  );

  // Choose the search result
  logic       search_found;
  logic [6:0] search_row;

  always_comb begin
    search_found = port_active & (own_found | later_found | wrap_found);
    if (own_found) begin
      search_row = {pointer_group, own_index};
    end else if (later_found) begin
      search_row = {later_group, later_index};
    end else begin
      search_row = {wrap_group, wrap_index};
    end
  end

  // Scan the row as read, from the pointer bit in the pointer row
  logic        scan_phase;
  logic [15:0] scan_field;
  logic [3:0]  scan_start;
  logic        scan_found;
  logic [3:0]  scan_index;
  logic        scan_miss;
  logic        scan_empty;

  assign scan_phase = (phase == PHASE_SCAN) & search_found_q;
  assign scan_field = read_data[PORT*16 +: 16];
  assign scan_start = (search_row_q == pointer_row_q) ? pointer_bit_q : 4'd0;

  // Skip the target that the port one phase ahead picks in this cycle. Its grant is decided
  // after this row was read, so a pick of the same target would be dropped and the round lost.
  logic [15:0] ahead_bits;

  assign ahead_bits = (ahead_pending && ahead_target[10:4] == search_row_q) ? 16'(1 << ahead_target[3:0]) : 16'd0;

  find_first #(.WIDTH(16)) u_scan (
    .request (scan_field & ~ahead_bits & (16'hFFFF << scan_start)),
    .found   (scan_found),
    .index   (scan_index)
  );

  assign scan_miss = scan_phase & ~scan_found;
  assign scan_empty = scan_miss & (scan_field == 16'd0);

  // Apply the eligibility write of this cycle to the row
  logic        pick_phase;
  logic [63:0] view;
  logic [63:0] target_mask;
  logic [63:0] rest;
  logic        more_above;

  assign pick_phase = (phase == PHASE_PICK) & candidate_valid_q;
  assign pick_pending = pick_phase;

  always_comb begin
    view = view_q;
    if (write_valid && write_row == search_row_q) begin
      view = (view_q & ~write_mask) | (write_data & write_mask);
    end
  end

  always_comb begin
    target_mask = '0;
    for (int q = 0; q < 4; q++) begin
      target_mask[q*16 + int'(candidate_bit_q)] = 1'b1;
    end
  end

  assign rest = view & ~target_mask;

  // Offer the pick while its bit is still set
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      pick_empty_ports[q] = rest[q*16 +: 16] == 16'd0;
    end
  end

  assign more_above = |(rest[PORT*16 +: 16] & (16'hFFFE << candidate_bit_q));
  assign pick_valid = pick_phase & view[PORT*16 + int'(candidate_bit_q)];
  assign pick_target = {search_row_q, candidate_bit_q};

  // Read the found row
  assign read_valid = (phase == PHASE_READ) & search_found_q;
  assign read_row = search_row_q;

  // Apply the registered summary changes of the decision stage for the search, then the clear
  // of a row that this port found empty. A set wins over a clear.
  logic [127:0] set_bits;
  logic [127:0] clear_bits;
  logic [127:0] empty_bits;
  logic [127:0] summary_next;

  always_comb begin
    set_bits = '0;
    clear_bits = '0;
    empty_bits = '0;
    if (summary_set_valid && summary_set_ports[PORT]) begin
      set_bits[summary_set_row] = 1'b1;
    end
    if (summary_clear_valid && summary_clear_ports[PORT]) begin
      clear_bits[summary_clear_row] = 1'b1;
    end
    if (scan_empty) begin
      empty_bits[search_row_q] = 1'b1;
    end
    summary_view = (summary_q & ~clear_bits) | set_bits;
    summary_next = (summary_view & ~empty_bits) | set_bits;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      summary_q <= '0;
      pointer_row_q <= 7'(PORT * 32);
      pointer_bit_q <= '0;
      search_found_q <= 1'b0;
      candidate_valid_q <= 1'b0;
      miss_q <= 1'b0;
    end else begin
      summary_q <= summary_next;

      // Search
      if (phase == PHASE_SEARCH) begin
        search_found_q <= search_found;
      end

      // Scan
      if (phase == PHASE_SCAN) begin
        candidate_valid_q <= scan_phase & scan_found;
        miss_q <= scan_miss;
      end else if (phase == PHASE_PICK) begin
        candidate_valid_q <= 1'b0;
        miss_q <= 1'b0;
      end

      // Move the pointer after a miss or a grant, both in the pick phase. The search phase
      // that follows is the first to use the pointer.
      if (miss_q) begin
        pointer_row_q <= search_row_q + 7'd1;
        pointer_bit_q <= 4'd0;
      end else if (pick_grant && more_above) begin
        pointer_row_q <= search_row_q;
        pointer_bit_q <= candidate_bit_q + 4'd1;
      end else if (pick_grant) begin
        pointer_row_q <= search_row_q + 7'd1;
        pointer_bit_q <= 4'd0;
      end
    end
  end

  // Hold the search row and the row view
  always_ff @(posedge clk) begin
    if (phase == PHASE_SEARCH) begin
      search_row_q <= search_row;
    end
    if (scan_phase) begin
      candidate_bit_q <= scan_index;
      view_q <= read_data;
    end
  end

  // Check the grant and its summary clear, which arrives one cycle later
  logic       emptied_q;
  logic [6:0] emptied_row_q;

  always_ff @(posedge clk) begin
    emptied_q <= ~reset & pick_grant & pick_empty_ports[PORT];
    emptied_row_q <= search_row_q;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(pick_grant && !pick_valid));
      assert (!(miss_q && candidate_valid_q));
      assert (!(emptied_q && !(summary_clear_valid && summary_clear_row == emptied_row_q && summary_clear_ports[PORT])));
    end
  end

endmodule
