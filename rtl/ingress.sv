// Descriptor input buffer
module ingress (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        desc_in_valid,
  output logic        desc_in_ready,
  input  logic [83:0] desc_in_data,
  input  logic        queue_init_busy,
  input  logic        state_init_busy,
  input  logic [10:0] free_count,
  output logic        out_valid,
  output logic [83:0] out_data,
  input  logic        out_take
);

  logic        ready_q;
  logic [1:0]  count_q;
  logic        write_pointer_q;
  logic        read_pointer_q;
  logic [83:0] entry_q [2];
  logic        push;
  logic [1:0]  count_next;
  logic [11:0] needed;
  logic        ready_next;

  // Count the buffered descriptors
  assign push = desc_in_valid & ready_q;
  assign count_next = count_q + {1'b0, push} - {1'b0, out_take};

  // Keep one free index for every buffered descriptor
  assign needed = {10'd0, count_q} + {11'd0, push};
  assign ready_next = ~queue_init_busy & ~state_init_busy & (count_next != 2'd2) & ({1'b0, free_count} > needed);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      count_q <= 2'd0;
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      count_q <= count_next;
      if (push) begin
        write_pointer_q <= ~write_pointer_q;
      end
      if (out_take) begin
        read_pointer_q <= ~read_pointer_q;
      end
    end
  end

  // Store each entry on a gated clock
  genvar i;
  generate
    for (i = 0; i < 2; i++) begin : g_entry
      logic        entry_clk;
      logic        entry_write;
      logic [83:0] data_q;

      assign entry_write = push & (write_pointer_q == 1'(i));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data_q <= desc_in_data;
      end

      assign entry_q[i] = data_q;
    end
  endgenerate

  assign desc_in_ready = ready_q;
  assign out_valid = count_q != 2'd0;
  assign out_data = entry_q[read_pointer_q];

  // Check the buffer bounds
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(out_take && count_q == 2'd0));
      assert (!(push && count_q == 2'd2 && !out_take));
    end
  end

endmodule
