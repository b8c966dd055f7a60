// Kogge-Stone adder for the carry chains on the lane's critical paths.
module daf_lane_adder #(
  parameter int WIDTH = 28
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // Carries out of bits WIDTH-2 to 0 are needed, the carry out of the top bit is not.
  localparam int CARRIES = WIDTH - 1;
  localparam int LEVELS = $clog2(CARRIES);

  // BIT TERMS
  // The carry in joins the generate term of bit 0.
  logic [WIDTH-1:0]   bit_propagate;
  logic [CARRIES-1:0] bit_generate;

  assign bit_propagate = first ^ second;
  assign bit_generate[0] = (first[0] && second[0]) || (bit_propagate[0] && carry_in);

  for (genvar position = 1; position < CARRIES; position++) begin : g_bit
    assign bit_generate[position] = first[position] && second[position];
  end

  // PREFIX TREE
  // At span S only the group propagate terms of positions S and above are used.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    logic [CARRIES-1:0] source_generate;
    logic [CARRIES-1:0] group_generate;
    logic [CARRIES-1:SPAN] source_propagate;

    if (level == 0) begin : g_first
      assign source_generate = bit_generate;
      assign source_propagate = bit_propagate[CARRIES-1:SPAN];
    end else begin : g_next
      assign source_generate = g_level[level-1].group_generate;
      assign source_propagate = g_level[level-1].g_span.group_propagate;
    end

    for (genvar position = 0; position < CARRIES; position++) begin : g_generate
      if (position >= SPAN) begin : g_combine
        assign group_generate[position] = source_generate[position]
                                       || (source_propagate[position] && source_generate[position-SPAN]);
      end else begin : g_keep
        assign group_generate[position] = source_generate[position];
      end
    end

    if (level + 1 < LEVELS) begin : g_span
      logic [CARRIES-1:2*SPAN] group_propagate;

      for (genvar position = 2 * SPAN; position < CARRIES; position++) begin : g_propagate
        assign group_propagate[position] = source_propagate[position] && source_propagate[position-SPAN];
      end
    end
  end

  // SUM
  assign sum = bit_propagate ^ {g_level[LEVELS-1].group_generate, carry_in};

endmodule
