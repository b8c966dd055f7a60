// Pairwise minimum tree over candidate keys, reduced by a given number of levels.
module daf_assoc_minimum #(
  parameter int COUNT = 16,                     // inputs, a power of two
  parameter int LEVELS = 1,
  parameter int KEY_BITS = 26,
  localparam int OUTPUTS = COUNT >> LEVELS
) (
  input  logic [COUNT-1:0]                  in_found,
  input  logic [COUNT-1:0][KEY_BITS-1:0]    in_key,
  output logic [OUTPUTS-1:0]                out_found,
  output logic [OUTPUTS-1:0][KEY_BITS-1:0]  out_key
);

  // Node n holds the minimum of nodes 2n and 2n+1, and the inputs are nodes COUNT to 2 COUNT - 1.
  logic                node_found [OUTPUTS:2*COUNT-1];
  logic [KEY_BITS-1:0] node_key   [OUTPUTS:2*COUNT-1];

  // LEAVES
  for (genvar i = 0; i < COUNT; i++) begin : g_leaf
    assign node_found[COUNT+i] = in_found[i];
    assign node_key[COUNT+i] = in_key[i];
  end

  // PAIRS
  for (genvar n = OUTPUTS; n < COUNT; n++) begin : g_node
    logic take_left;

    assign take_left = node_found[2*n] && (!node_found[2*n+1] || node_key[2*n] < node_key[2*n+1]);
    assign node_found[n] = node_found[2*n] || node_found[2*n+1];
    assign node_key[n] = take_left ? node_key[2*n] : node_key[2*n+1];
  end

  // OUTPUTS
  for (genvar j = 0; j < OUTPUTS; j++) begin : g_out
    assign out_found[j] = node_found[OUTPUTS+j];
    assign out_key[j] = node_key[OUTPUTS+j];
  end

endmodule
