// Release arbiter

module release_arb (
  input  logic             clk,
  input  logic             reset,

  input  logic [15:0]      release_req,
  input  logic [15:0][1:0] release_kind_phy,
  output logic             release_done_valid,
  output logic [3:0]       release_done_phy,

  input  logic             backoff_room,
  output logic             backoff_reserve,

  output logic             release_valid,
  output logic [3:0]       release_phy,
  output logic [1:0]       release_kind,
  input  logic             release_ready
);

  logic [15:0] eligible;
  logic [3:0]  pointer;
  logic [3:0]  pick;
  logic        load;

  // Hold a backoff release back until the retry engine has room for its entry
  for (genvar p = 0; p < 16; p++) begin : g_eligible
    assign eligible[p] = release_req[p] & ~(release_done_valid & (release_done_phy == 4'(p)))
                       & ((release_kind_phy[p] == 2'd0) | backoff_room);
  end

  // Pick round robin after the last phy served
  always_comb begin
    pick = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (eligible[i]) begin
        pick = 4'(i);
      end
    end
    for (int i = 15; i >= 0; i--) begin
      if (eligible[i] && (4'(i) > pointer)) begin
        pick = 4'(i);
      end
    end
  end

  assign load = ~release_valid & (eligible != 16'd0);
  assign backoff_reserve = load & (release_kind_phy[pick] != 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
      release_phy <= 4'd0;
      release_kind <= 2'd0;
      pointer <= 4'd15;
      release_done_valid <= 1'b0;
      release_done_phy <= 4'd0;
    end else begin
      release_done_valid <= release_valid & release_ready;
      release_done_phy <= release_phy;
      if (load) begin
        release_valid <= 1'b1;
        release_phy <= pick;
        release_kind <= release_kind_phy[pick];
        pointer <= pick;
      end else if (release_ready) begin
        release_valid <= 1'b0;
      end
    end
  end

endmodule
