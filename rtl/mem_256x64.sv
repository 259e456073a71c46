// 256x64 single-port memory
module mem_256x64 #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             write,
  input  logic [7:0]       address,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data;

  // Tie unused data bits
  generate
    if (WIDTH < 64) begin : g_narrow
      assign macro_write_data = {{(64 - WIDTH){1'b0}}, write_data};
    end else begin : g_full
      assign macro_write_data = write_data;
    end
  endgenerate

  assign read_data = macro_read_data[WIDTH-1:0];

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (macro_write_data),
    .rd_out  (macro_read_data)
  );

endmodule
