// Dispatch contexts and descriptor read
module dispatch #(
  parameter int POOL_DEPTH = 1024,
  localparam int BANKS = POOL_DEPTH / 256,
  localparam int INDEX_WIDTH = $clog2(POOL_DEPTH),
  localparam int HEAD_WIDTH = INDEX_WIDTH + 9,
  localparam int NEXT_WIDTH = INDEX_WIDTH + 10
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic [15:0]                      dispatch_enable,
  input  logic [15:0][4:0]                 dispatch_status,
  output logic [15:0]                      context_empty,
  output logic [15:0]                      context_busy,
  output logic                             frame_sent_valid,
  output logic [3:0]                       frame_sent_phy,
  output logic                             frame_sent_close_after,
  output logic                             frame_sent_hold,
  output logic                             disp_valid,
  input  logic                             disp_ready,
  output logic [83:0]                      disp_data,
  output logic [15:0][HEAD_WIDTH-1:0]      context_head,
  input  logic                             grant_valid,
  input  logic [3:0]                       grant_phy,
  input  logic [10:0]                      grant_target,
  input  logic [INDEX_WIDTH-1:0]           grant_index,
  input  logic [8:0]                       grant_sideband,
  input  logic                             append_load_valid,
  input  logic [3:0]                       append_load_phy,
  input  logic [INDEX_WIDTH-1:0]           append_load_index,
  input  logic [8:0]                       append_load_sideband,
  input  logic                             eoq_found,
  input  logic [INDEX_WIDTH-1:0]           eoq_next_index,
  input  logic [8:0]                       eoq_next_sideband,
  input  logic                             clear_valid,
  input  logic [3:0]                       clear_phy,
  output logic                             eoq_valid,
  output logic [3:0]                       eoq_phy,
  output logic [INDEX_WIDTH-1:0]           eoq_index,
  output logic                             free_valid,
  output logic [INDEX_WIDTH-1:0]           free_index,
  input  logic                             link_valid,
  input  logic [INDEX_WIDTH-1:0]           link_index,
  input  logic [HEAD_WIDTH-1:0]            link_word,
  output logic [BANKS-1:0]                 link_space,
  input  logic                             alloc_request,
  input  logic [63:0]                      alloc_data,
  input  logic [BANKS-1:0]                 alloc_bank_free,
  input  logic [BANKS-1:0][7:0]            alloc_candidate,
  output logic                             alloc_accept,
  output logic [BANKS-1:0]                 alloc_bank,
  output logic [BANKS-1:0]                 desc_enable,
  output logic [BANKS-1:0]                 desc_write,
  output logic [BANKS-1:0][7:0]            desc_address,
  output logic [63:0]                      desc_write_data,
  input  logic [BANKS-1:0][63:0]           desc_read_data,
  output logic [BANKS-1:0]                 next_enable,
  output logic [BANKS-1:0]                 next_write,
  output logic [BANKS-1:0][7:0]            next_address,
  output logic [BANKS-1:0][NEXT_WIDTH-1:0] next_write_data,
  input  logic [BANKS-1:0][NEXT_WIDTH-1:0] next_read_data
);

  localparam int BANK_WIDTH = INDEX_WIDTH - 8;
  localparam int ITEM_WIDTH = 86;

  logic [15:0]                  context_valid_q;
  logic [15:0][INDEX_WIDTH-1:0] context_index_q;
  logic [15:0][8:0]             context_sideband_q;
  logic [15:0][10:0]            context_target_q;

  logic                   read_valid_q;
  logic [3:0]             read_phy_q;
  logic [INDEX_WIDTH-1:0] read_index_q;
  logic [1:0]             read_flags_q;
  logic [4:0]             read_status_q;
  logic                   forward_hit_q;
  logic [HEAD_WIDTH-1:0]  forward_word_q;
  logic [3:0]             round_robin_q;

  logic                   eoq_valid_q;
  logic [3:0]             eoq_phy_q;
  logic [INDEX_WIDTH-1:0] eoq_index_q;
  logic                   free_valid_q;
  logic [INDEX_WIDTH-1:0] free_index_q;

  logic [BANKS-1:0][1:0]            buffer_count_q;
  logic [7:0]             buffer_address_q [BANKS][2];
  logic [HEAD_WIDTH-1:0]  buffer_word_q [BANKS][2];
  logic [$clog2(BANKS)-1:0]         alloc_pointer_q;

  logic                  out_valid_q;
  logic [ITEM_WIDTH-1:0] out_q;
  logic [1:0]            skid_count_q;
  logic                  skid_write_pointer_q;
  logic                  skid_read_pointer_q;
  logic [ITEM_WIDTH-1:0] skid_q [2];

  // Take the next-pointer word of the last read
  logic [BANK_WIDTH-1:0]  read_bank;
  logic [NEXT_WIDTH-1:0]  next_word;
  logic                   next_present;
  logic [INDEX_WIDTH-1:0] next_index;
  logic [8:0]             next_sideband;

  assign read_bank = read_index_q[INDEX_WIDTH-1:8];
  assign next_word = forward_hit_q ? {1'b1, forward_word_q} : next_read_data[read_bank];
  assign next_present = read_valid_q & next_word[NEXT_WIDTH-1];
  assign next_index = next_word[NEXT_WIDTH-2:9];
  assign next_sideband = next_word[8:0];

  // Reserve room in the output stage for every read
  logic [2:0] occupancy;
  logic       credit;

  assign occupancy = {2'b0, out_valid_q} + {1'b0, skid_count_q} + {2'b0, read_valid_q};
  assign credit = occupancy < 3'd3;

  // Pick a ready context round robin
  logic [15:0] ready;
  logic [15:0] ready_upper;
  logic        upper_found;
  logic [3:0]  upper_phy;
  logic        any_found;
  logic [3:0]  any_phy;
  logic [3:0]  alternate_phy;

  logic [15:0] stopped_q;
  assign ready = context_valid_q & dispatch_enable & ~stopped_q;
  assign ready_upper = ready & (16'hFFFE << round_robin_q);

  find_first #(.WIDTH(16)) u_upper (
    .request (ready_upper),
    .found   (upper_found),
    .index   (upper_phy)
  );

  find_first #(.WIDTH(16)) u_any (
    .request (ready),
    .found   (any_found),
    .index   (any_phy)
  );

  assign alternate_phy = upper_found ? upper_phy : any_phy;

  // Chase the same context when no other is ready
  logic                   issue_alternate;
  logic                   issue_chase;
  logic                   issue;
  logic [3:0]             issue_phy;
  logic [INDEX_WIDTH-1:0] issue_index;
  logic [8:0]             issue_sideband;
  logic [BANK_WIDTH-1:0]  issue_bank;
  logic [BANKS-1:0]       bank_read;

  assign issue_alternate = credit & any_found;
  assign issue_chase = credit & ~any_found & next_present & dispatch_enable[read_phy_q] & ~stopped_q[read_phy_q]
                     & ~(read_flags_q[0] & (read_status_q == 5'd0));
  assign issue = issue_alternate | issue_chase;
  assign issue_phy = issue_alternate ? alternate_phy : read_phy_q;
  assign issue_index = issue_alternate ? context_index_q[alternate_phy] : next_index;
  assign issue_sideband = issue_alternate ? context_sideband_q[alternate_phy] : next_sideband;
  assign issue_bank = issue_index[INDEX_WIDTH-1:8];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = issue & (issue_bank == BANK_WIDTH'(b));
    end
  end

  // Forward a link word that is not yet in its bank
  logic                  forward_hit;
  logic [HEAD_WIDTH-1:0] forward_word;
  logic [BANK_WIDTH-1:0] link_bank;
  logic [BANKS-1:0]      arrive;

  assign link_bank = link_index[INDEX_WIDTH-1:8];

  always_comb begin
    forward_hit = link_valid & (link_index == issue_index);
    forward_word = link_word;
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < 2; e++) begin
        if (buffer_count_q[b] > 2'(e) && {BANK_WIDTH'(b), buffer_address_q[b][e]} == issue_index) begin
          forward_hit = 1'b1;
          forward_word = buffer_word_q[b][e];
        end
      end
    end
  end

  // Write each bank's link words while dispatch leaves the bank alone
  logic [BANKS-1:0]                 link_write;
  logic [BANKS-1:0][7:0]            link_address;
  logic [BANKS-1:0][HEAD_WIDTH-1:0] link_data;
  logic [BANKS-1:0]                 buffer_pop;
  logic [BANKS-1:0]                 buffer_push;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      arrive[b] = link_valid & (link_bank == BANK_WIDTH'(b));
      buffer_pop[b] = ~bank_read[b] & (buffer_count_q[b] != 2'd0);
      buffer_push[b] = arrive[b] & ~(~bank_read[b] & (buffer_count_q[b] == 2'd0));
      link_write[b] = ~bank_read[b] & ((buffer_count_q[b] != 2'd0) | arrive[b]);
      link_address[b] = (buffer_count_q[b] != 2'd0) ? buffer_address_q[b][0] : link_index[7:0];
      link_data[b] = (buffer_count_q[b] != 2'd0) ? buffer_word_q[b][0] : link_word;
      link_space[b] = ({1'b0, buffer_count_q[b]} + {2'b0, arrive[b]}) <= 3'd1;
    end
  end

  // Allocate in a bank with no read and no link write, rotating the start
  logic [BANKS-1:0]         alloc_free;
  logic [$clog2(BANKS)-1:0] alloc_choice;
  logic                     alloc_found;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      alloc_free[b] = alloc_bank_free[b] & ~bank_read[b] & (buffer_count_q[b] == 2'd0) & ~arrive[b];
    end
    alloc_found = 1'b0;
    alloc_choice = '0;
    for (int i = BANKS - 1; i >= 0; i--) begin
      int b;
      b = int'(alloc_pointer_q) + i;
      if (b >= BANKS) begin
        b = b - BANKS;
      end
      if (alloc_free[b]) begin
        alloc_found = 1'b1;
        alloc_choice = $clog2(BANKS)'(b);
      end
    end
  end

  assign alloc_accept = alloc_request & alloc_found;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      alloc_bank[b] = alloc_accept & (alloc_choice == $clog2(BANKS)'(b));
    end
  end

  // Drive the descriptor and next-pointer banks
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      desc_enable[b] = bank_read[b] | alloc_bank[b];
      desc_write[b] = alloc_bank[b];
      desc_address[b] = bank_read[b] ? issue_index[7:0] : alloc_candidate[b];
      next_enable[b] = bank_read[b] | link_write[b] | alloc_bank[b];
      next_write[b] = link_write[b] | alloc_bank[b];
      if (bank_read[b]) begin
        next_address[b] = issue_index[7:0];
      end else if (link_write[b]) begin
        next_address[b] = link_address[b];
      end else begin
        next_address[b] = alloc_candidate[b];
      end
      next_write_data[b] = link_write[b] ? {1'b1, link_data[b]} : '0;
    end
  end

  assign desc_write_data = alloc_data;

  // Stop a connection after its close-after frame until it ends
  // A return (nonzero status) ignores close after and runs until the context is empty.
  always_ff @(posedge clk) begin
    for (int q = 0; q < 16; q++) begin
      if (reset | ~dispatch_enable[q]) stopped_q[q] <= 1'b0;
      else if (issue && issue_phy == 4'(q) && issue_sideband[7] && dispatch_status[q] == 5'd0) stopped_q[q] <= 1'b1;
    end
  end

  // Read stage, end-of-queue and free reports
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_q <= 1'b0;
      round_robin_q <= 4'd15;
      eoq_valid_q <= 1'b0;
      free_valid_q <= 1'b0;
      alloc_pointer_q <= '0;
    end else begin
      read_valid_q <= issue;
      if (issue) begin
        round_robin_q <= issue_phy;
      end
      eoq_valid_q <= read_valid_q & ~next_word[NEXT_WIDTH-1];
      free_valid_q <= next_present;
      if (alloc_accept) begin
        alloc_pointer_q <= (int'(alloc_choice) == BANKS - 1) ? '0 : alloc_choice + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_phy_q <= issue_phy;
      read_index_q <= issue_index;
      read_flags_q <= issue_sideband[8:7];
      read_status_q <= dispatch_status[issue_phy];
      forward_hit_q <= forward_hit;
      forward_word_q <= forward_word;
    end
    if (read_valid_q) begin
      eoq_phy_q <= read_phy_q;
      eoq_index_q <= read_index_q;
      free_index_q <= read_index_q;
    end
  end

  assign eoq_valid = eoq_valid_q;
  assign eoq_phy = eoq_phy_q;
  assign eoq_index = eoq_index_q;
  assign free_valid = free_valid_q;
  assign free_index = free_index_q;

  // Link buffers
  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_count_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        buffer_count_q[b] <= buffer_count_q[b] - {1'b0, buffer_pop[b]} + {1'b0, buffer_push[b]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (buffer_pop[b]) begin
        buffer_address_q[b][0] <= buffer_address_q[b][1];
        buffer_word_q[b][0] <= buffer_word_q[b][1];
      end
      if (buffer_push[b]) begin
        if (buffer_count_q[b] - {1'b0, buffer_pop[b]} == 2'd0) begin
          buffer_address_q[b][0] <= link_index[7:0];
          buffer_word_q[b][0] <= link_word;
        end else begin
          buffer_address_q[b][1] <= link_index[7:0];
          buffer_word_q[b][1] <= link_word;
        end
      end
    end
  end

  // Dispatch contexts
  logic [15:0] load_grant;
  logic [15:0] load_append;
  logic [15:0] load_eoq;
  logic [15:0] capture;
  logic [15:0] consume;
  logic [15:0] clear;
  logic [15:0] context_load;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      load_grant[p] = grant_valid & (grant_phy == 4'(p));
      load_append[p] = append_load_valid & (append_load_phy == 4'(p));
      load_eoq[p] = eoq_valid_q & eoq_found & (eoq_phy_q == 4'(p));
      capture[p] = next_present & ~issue_chase & (read_phy_q == 4'(p));
      consume[p] = issue_alternate & (alternate_phy == 4'(p));
      clear[p] = clear_valid & (clear_phy == 4'(p));
      context_load[p] = load_grant[p] | load_append[p] | load_eoq[p] | capture[p];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      context_valid_q <= '0;
    end else begin
      context_valid_q <= (context_valid_q & ~consume & ~clear) | context_load;
    end
  end

  genvar p;
  generate
    for (p = 0; p < 16; p++) begin : g_context
      logic                   context_clk;
      logic                   target_clk;
      logic [INDEX_WIDTH-1:0] index_q;
      logic [8:0]             sideband_q;
      logic [10:0]            target_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (context_load[p]),
        .test_enable (scan_en),
        .gated_clk   (context_clk)
      );

      clock_gate u_target_gate (
        .clk         (clk),
        .enable      (load_grant[p]),
        .test_enable (scan_en),
        .gated_clk   (target_clk)
      );

      always_ff @(posedge context_clk) begin
        if (load_grant[p]) begin
          index_q <= grant_index;
          sideband_q <= grant_sideband;
        end else if (load_append[p]) begin
          index_q <= append_load_index;
          sideband_q <= append_load_sideband;
        end else if (load_eoq[p]) begin
          index_q <= eoq_next_index;
          sideband_q <= eoq_next_sideband;
        end else begin
          index_q <= next_index;
          sideband_q <= next_sideband;
        end
      end

      always_ff @(posedge target_clk) begin
        target_q <= grant_target;
      end

      assign context_index_q[p] = index_q;
      assign context_sideband_q[p] = sideband_q;
      assign context_target_q[p] = target_q;

      assign context_head[p] = {context_index_q[p], context_sideband_q[p]};
    end
  endgenerate

  // Output register with two skid entries
  logic [ITEM_WIDTH-1:0] push_item;
  logic                  out_pop;
  logic                  out_load;
  logic                  skid_take;
  logic                  skid_push;

  assign push_item = {read_flags_q, read_status_q, read_phy_q, context_target_q[read_phy_q], desc_read_data[read_bank]};
  assign out_pop = out_valid_q & disp_ready;
  assign out_load = ~out_valid_q | out_pop;
  assign skid_take = out_load & (skid_count_q != 2'd0);
  assign skid_push = read_valid_q & ~(out_load & (skid_count_q == 2'd0));

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
      skid_count_q <= 2'd0;
      skid_write_pointer_q <= 1'b0;
      skid_read_pointer_q <= 1'b0;
      frame_sent_valid <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid_q <= (skid_count_q != 2'd0) | read_valid_q;
      end
      skid_count_q <= skid_count_q - {1'b0, skid_take} + {1'b0, skid_push};
      if (skid_push) begin
        skid_write_pointer_q <= ~skid_write_pointer_q;
      end
      if (skid_take) begin
        skid_read_pointer_q <= ~skid_read_pointer_q;
      end
      frame_sent_valid <= out_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (out_pop) begin
      frame_sent_phy <= out_q[78:75];
      frame_sent_close_after <= out_q[84];
      frame_sent_hold <= out_q[85];
    end
  end

  logic out_clk;
  logic out_write;

  assign out_write = out_load & ((skid_count_q != 2'd0) | read_valid_q);

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_write),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_q <= (skid_count_q != 2'd0) ? skid_q[skid_read_pointer_q] : push_item;
  end

  genvar s;
  generate
    for (s = 0; s < 2; s++) begin : g_skid
      logic                  skid_clk;
      logic                  skid_write;
      logic [ITEM_WIDTH-1:0] entry_q;

      assign skid_write = skid_push & (skid_write_pointer_q == 1'(s));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (skid_write),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
      );

      always_ff @(posedge skid_clk) begin
        entry_q <= push_item;
      end

      assign skid_q[s] = entry_q;
    end
  endgenerate

  assign disp_valid = out_valid_q;
  assign disp_data = out_q[83:0];

  // Report empty and busy contexts
  always_comb begin
    for (int q = 0; q < 16; q++) begin
      logic in_read;
      logic in_eoq;
      logic in_output;
      in_read = read_valid_q & (read_phy_q == 4'(q));
      in_eoq = eoq_valid_q & (eoq_phy_q == 4'(q));
      in_output = out_valid_q & (out_q[78:75] == 4'(q));
      for (int e = 0; e < 2; e++) begin
        if (skid_count_q > 2'(e) && skid_q[1'(skid_read_pointer_q + 1'(e))][78:75] == 4'(q)) begin
          in_output = 1'b1;
        end
      end
      context_empty[q] = ~context_valid_q[q] & ~in_read & ~in_eoq;
      context_busy[q] = in_read | in_eoq | in_output;
    end
  end

  // Check the context and buffer rules
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(read_valid_q && skid_count_q == 2'd2 && !out_load));
      assert (!(free_valid_q && eoq_valid_q));
      for (int q = 0; q < 16; q++) begin
        assert (!((load_grant[q] || load_append[q] || load_eoq[q]) && (context_valid_q[q] || capture[q])));
        assert (!(clear[q] && (context_load[q] || consume[q])));
      end
      for (int b = 0; b < BANKS; b++) begin
        assert (!(buffer_push[b] && buffer_count_q[b] == 2'd2 && !buffer_pop[b]));
        assert (!(alloc_bank[b] && (bank_read[b] || link_write[b] || buffer_count_q[b] != 2'd0)));
      end
    end
  end

endmodule
