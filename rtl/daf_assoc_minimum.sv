// Tree that keeps the two smallest candidate keys, reduced by a given number of levels.
module daf_assoc_minimum #(
  parameter int COUNT = 16,                     // inputs, a power of two
  parameter int LEVELS = 1,
  parameter int KEY_BITS = 26,
  localparam int OUTPUTS = COUNT >> LEVELS
) (
  input  logic [COUNT-1:0]                  in_found,
  input  logic [COUNT-1:0][KEY_BITS-1:0]    in_key,
  input  logic [COUNT-1:0]                  in_second_found,
  input  logic [COUNT-1:0][KEY_BITS-1:0]    in_second_key,
  output logic [OUTPUTS-1:0]                out_found,
  output logic [OUTPUTS-1:0][KEY_BITS-1:0]  out_key,
  output logic [OUTPUTS-1:0]                out_second_found,
  output logic [OUTPUTS-1:0][KEY_BITS-1:0]  out_second_key
);

  // Node n holds the two smallest of nodes 2n and 2n+1, and the inputs are nodes COUNT to 2 COUNT - 1.
  logic                node_found        [OUTPUTS:2*COUNT-1];
  logic [KEY_BITS-1:0] node_key          [OUTPUTS:2*COUNT-1];
  logic                node_second_found [OUTPUTS:2*COUNT-1];
  logic [KEY_BITS-1:0] node_second_key   [OUTPUTS:2*COUNT-1];

  // LEAVES
  for (genvar i = 0; i < COUNT; i++) begin : g_leaf
    assign node_found[COUNT+i] = in_found[i];
    assign node_key[COUNT+i] = in_key[i];
    assign node_second_found[COUNT+i] = in_second_found[i];
    assign node_second_key[COUNT+i] = in_second_key[i];
  end

  // PAIRS
  // The three compares run in parallel, and the winner's side picks which of the last two applies.
  for (genvar n = OUTPUTS; n < COUNT; n++) begin : g_node
    logic left_found;
    logic right_found;
    logic left_second_found;
    logic right_second_found;
    logic take_left;
    logic left_second_first;     // left runner-up below the right minimum
    logic right_second_first;    // right runner-up below the left minimum

    assign left_found = node_found[2*n];
    assign right_found = node_found[2*n+1];
    assign left_second_found = node_second_found[2*n];
    assign right_second_found = node_second_found[2*n+1];

    assign take_left = left_found && (!right_found || node_key[2*n] < node_key[2*n+1]);
    assign left_second_first = left_second_found
                            && (!right_found || node_second_key[2*n] < node_key[2*n+1]);
    assign right_second_first = right_second_found
                             && (!left_found || node_second_key[2*n+1] < node_key[2*n]);

    assign node_found[n] = left_found || right_found;
    assign node_key[n] = take_left ? node_key[2*n] : node_key[2*n+1];

    assign node_second_found[n] = take_left ? left_second_found || right_found
                                            : right_second_found || (left_found && right_found);
    assign node_second_key[n] = take_left ? (left_second_first ? node_second_key[2*n] : node_key[2*n+1])
                                          : (right_second_first ? node_second_key[2*n+1] : node_key[2*n]);
  end

  // OUTPUTS
  for (genvar j = 0; j < OUTPUTS; j++) begin : g_out
    assign out_found[j] = node_found[OUTPUTS+j];
    assign out_key[j] = node_key[OUTPUTS+j];
    assign out_second_found[j] = node_second_found[OUTPUTS+j];
    assign out_second_key[j] = node_second_key[OUTPUTS+j];
  end

endmodule
