// Find-first-set tree
module find_first #(
  parameter int WIDTH = 16,
  localparam int INDEX_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]       request,
  output logic                   found,
  output logic [INDEX_WIDTH-1:0] index
);

  genvar level;
  genvar node;
  generate
    for (level = 0; level <= INDEX_WIDTH; level++) begin : g_level
      logic [(WIDTH >> level)-1:0]                  level_found;
      logic [(WIDTH >> level)-1:0][INDEX_WIDTH-1:0] level_index;

      // Start from the request bits
      if (level == 0) begin : g_leaf
        assign level_found = request;
        assign level_index = '0;
      end else begin : g_pair

        // Pair the nodes, the lower index wins
        for (node = 0; node < (WIDTH >> level); node++) begin : g_node
          assign level_found[node] = g_level[level-1].level_found[2*node] | g_level[level-1].level_found[2*node+1];
          assign level_index[node] = g_level[level-1].level_found[2*node] ? g_level[level-1].level_index[2*node] : (g_level[level-1].level_index[2*node+1] | INDEX_WIDTH'(1 << (level - 1)));
        end
      end
    end
  endgenerate

  assign found = g_level[INDEX_WIDTH].level_found[0];
  assign index = g_level[INDEX_WIDTH].level_index[0];

endmodule
