// Link event crossing FIFO

module evt_cdc (
  input  logic       link_clk,
  input  logic       link_reset,
  input  logic       core_reset_link,
  input  logic [7:0] link_event,

  input  logic       core_clk,
  input  logic       core_reset,
  input  logic       link_reset_core,
  output logic [7:0] core_event
);

  // Link side
  logic       link_hold;
  logic [2:0] write_gray;
  logic [2:0] read_gray_link;
  logic [2:0] write_binary;
  logic [2:0] write_binary_next;
  logic       full;
  logic       write;
  logic [7:0] storage [4];

  assign link_hold = link_reset | core_reset_link;

  // Convert the write pointer and step it
  assign write_binary[2] = write_gray[2];
  assign write_binary[1] = write_gray[2] ^ write_gray[1];
  assign write_binary[0] = write_gray[2] ^ write_gray[1] ^ write_gray[0];
  assign write_binary_next = write_binary + 3'd1;

  // Drop an event when the FIFO is full
  assign full = write_gray == {~read_gray_link[2:1], read_gray_link[0]};
  assign write = (link_event[7:4] != 4'd0) & ~full & ~link_hold;

  always_ff @(posedge link_clk) begin
    if (link_hold) begin
      write_gray <= 3'd0;
    end else if (write) begin
      write_gray <= write_binary_next ^ {1'b0, write_binary_next[2:1]};
    end
  end

  always_ff @(posedge link_clk) begin
    if (write) begin
      storage[write_binary[1:0]] <= link_event;
    end
  end

  // Pointer synchronizers
  logic [2:0] read_gray;
  logic [2:0] write_gray_core;

  for (genvar i = 0; i < 3; i++) begin : g_sync
    sync_2ff u_read_sync (
      .clk      (link_clk),
      .reset    (link_reset),
      .data_in  (read_gray[i]),
      .data_out (read_gray_link[i])
    );

    sync_2ff u_write_sync (
      .clk      (core_clk),
      .reset    (core_reset),
      .data_in  (write_gray[i]),
      .data_out (write_gray_core[i])
    );
  end

  // Core side
  logic       core_hold;
  logic [2:0] read_binary;
  logic [2:0] read_binary_next;
  logic       available;

  assign core_hold = core_reset | link_reset_core;

  assign read_binary[2] = read_gray[2];
  assign read_binary[1] = read_gray[2] ^ read_gray[1];
  assign read_binary[0] = read_gray[2] ^ read_gray[1] ^ read_gray[0];
  assign read_binary_next = read_binary + 3'd1;

  assign available = write_gray_core != read_gray;

  // Read one event per cycle into the event register
  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      read_gray <= 3'd0;
      core_event <= 8'd0;
    end else if (available) begin
      read_gray <= read_binary_next ^ {1'b0, read_binary_next[2:1]};
      core_event <= storage[read_binary[1:0]];
    end else begin
      core_event <= 8'd0;
    end
  end

  // Check that only real events reach the core
  always_ff @(posedge core_clk) begin
    if (!core_hold && available) begin
      a_stored_event: assert (storage[read_binary[1:0]][7:4] != 4'd0);
    end
  end

endmodule
