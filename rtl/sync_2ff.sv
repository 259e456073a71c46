// Two-flop synchronizer
module sync_2ff #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic data_in,
  output logic data_out
);

  logic stage_meta;
  logic stage_out;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_meta <= RESET_VALUE;
      stage_out <= RESET_VALUE;
    end else begin
      stage_meta <= data_in;
      stage_out <= stage_meta;
    end
  end

  assign data_out = stage_out;

endmodule
