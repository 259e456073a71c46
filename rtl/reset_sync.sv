// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic raw_reset_n,
  output logic reset
);

  // Sample the raw reset, since the scan flops have no asynchronous clear
  sync_2ff u_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (~raw_reset_n),
    .data_out (reset)
  );

endmodule
