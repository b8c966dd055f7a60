// Square of a signed difference, built as a carry-save tree.
module daf_lane_square #(
  parameter int WIDTH = 15
) (
  input  logic [WIDTH-1:0]   value,    // two's complement, never the most negative value
  output logic [2*WIDTH-3:0] square
);

  localparam int MAGNITUDE = WIDTH - 1;
  localparam int OUT = 2 * MAGNITUDE;
  localparam int FOLD = MAGNITUDE / 2 + 1;
  localparam int ROWS = FOLD + 1;

  function automatic int rows_at(int level);
    int rows;
    rows = ROWS;
    for (int step = 0; step < level; step++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int rows;
    int levels;
    rows = ROWS;
    levels = 0;
    while (rows > 2) begin
      rows = 2 * (rows / 3) + rows % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // ONES' COMPLEMENT
  // A negative value -m folds to m - 1, and value^2 = folded^2 + sign * (2 * folded + 1).
  logic                 sign;
  logic [MAGNITUDE-1:0] folded;

  assign sign = value[WIDTH-1];
  assign folded = value[MAGNITUDE-1:0] ^ {MAGNITUDE{sign}};

  // PARTIAL PRODUCTS
  // Row i spans bits 2i to i + MAGNITUDE, so rows i and i + FOLD share one vector.
  logic [OUT-1:0] partial [MAGNITUDE];
  logic [OUT-1:0] rows [ROWS];

  for (genvar i = 0; i < MAGNITUDE; i++) begin : g_partial
    if (i + 1 < MAGNITUDE) begin : g_cross
      assign partial[i] = (OUT'(folded[i]) << (2 * i))
                        | ((OUT'(folded >> (i + 1)) & {OUT{folded[i]}}) << (2 * i + 2));
    end else begin : g_diagonal
      assign partial[i] = OUT'(folded[i]) << (2 * i);
    end
  end

  for (genvar i = 0; i < FOLD; i++) begin : g_row
    if (i + FOLD < MAGNITUDE) begin : g_pair
      assign rows[i] = partial[i] | partial[i+FOLD];
    end else begin : g_single
      assign rows[i] = partial[i];
    end
  end

  assign rows[FOLD] = OUT'({folded, 1'b1} & {(MAGNITUDE + 1){sign}});

  // CARRY-SAVE TREE
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS = rows_at(level);
    localparam int GROUPS = INPUTS / 3;
    localparam int OUTPUTS = rows_at(level + 1);

    logic [OUT-1:0] source [INPUTS];
    logic [OUT-1:0] reduced [OUTPUTS];

    for (genvar row = 0; row < INPUTS; row++) begin : g_source
      if (level == 0) begin : g_first
        assign source[row] = rows[row];
      end else begin : g_next
        assign source[row] = g_level[level-1].reduced[row];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_compress
      logic [OUT-1:0] first;
      logic [OUT-1:0] second;
      logic [OUT-1:0] third;

      assign first = source[3*group];
      assign second = source[3*group+1];
      assign third = source[3*group+2];
      assign reduced[2*group] = first ^ second ^ third;
      assign reduced[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
    end

    for (genvar rest = 3 * GROUPS; rest < INPUTS; rest++) begin : g_pass
      assign reduced[rest-GROUPS] = source[rest];
    end
  end

  // CARRY PROPAGATE
  daf_lane_adder #(.WIDTH(OUT)) u_adder (
    .first    (g_level[LEVELS-1].reduced[0]),
    .second   (g_level[LEVELS-1].reduced[1]),
    .carry_in (1'b0),
    .sum      (square)
  );

endmodule
