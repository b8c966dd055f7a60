// Inverse-variance weighted average of one dimension of a matched pair.
module daf_assoc_average #(
  parameter int WIDTH = 14,
  parameter bit SIGNED = 1'b0
) (
  input  logic             clk_first,      // gated, loads the first stage
  input  logic             clk_second,     // gated, loads the second stage
  input  logic [WIDTH-1:0] short_value,
  input  logic [2:0]       short_exponent,
  input  logic [WIDTH-1:0] long_value,
  input  logic [2:0]       long_exponent,
  output logic [WIDTH-1:0] value,
  output logic [2:0]       exponent
);

  localparam int DIFFERENCE_BITS = WIDTH + 1;
  localparam int PART_BITS = DIFFERENCE_BITS + 6;
  localparam int SUM_BITS = WIDTH + 12;

  // ORDER BY PRECISION
  logic                              short_first;
  logic [WIDTH-1:0]                  base;
  logic [WIDTH-1:0]                  other;
  logic signed [DIFFERENCE_BITS-1:0] base_extended;
  logic signed [DIFFERENCE_BITS-1:0] other_extended;
  logic [2:0]                        base_exponent;
  logic [2:0]                        distance;
  logic [11:0]                       weight;
  logic [2:0]                        fused_exponent;

  assign short_first = short_exponent <= long_exponent;
  assign base = short_first ? short_value : long_value;
  assign other = short_first ? long_value : short_value;
  assign base_extended = {SIGNED ? base[WIDTH-1] : 1'b0, base};
  assign other_extended = {SIGNED ? other[WIDTH-1] : 1'b0, other};
  assign base_exponent = short_first ? short_exponent : long_exponent;
  assign distance = short_first ? long_exponent - short_exponent : short_exponent - long_exponent;

  // Weight of the less precise value, round(4096 / (1 + 2^d)).
  always_comb begin
    case (distance)
      3'd0: weight = 12'd2048;
      3'd1: weight = 12'd1365;
      3'd2: weight = 12'd819;
      3'd3: weight = 12'd455;
      3'd4: weight = 12'd241;
      3'd5: weight = 12'd124;
      3'd6: weight = 12'd63;
      default: weight = 12'd32;
    endcase
  end

  assign fused_exponent = (distance <= 3'd1 && base_exponent != 3'd0) ? base_exponent - 3'd1 : base_exponent;

  // FIRST STAGE
  logic [WIDTH-1:0]                  first_base;
  logic signed [DIFFERENCE_BITS-1:0] first_difference;
  logic [11:0]                       first_weight;
  logic [2:0]                        first_exponent;

  always_ff @(posedge clk_first) begin
    first_base <= base;
    first_difference <= other_extended - base_extended;
    first_weight <= weight;
    first_exponent <= fused_exponent;
  end

  // PARTIAL PRODUCTS
  // The 12-bit weight is split in two 6-bit halves so that each product fits one stage.
  logic signed [PART_BITS-1:0] low_part;
  logic signed [PART_BITS-1:0] high_part;

  assign low_part = first_difference * $signed({1'b0, first_weight[5:0]});
  assign high_part = first_difference * $signed({1'b0, first_weight[11:6]});

  // SECOND STAGE
  logic [WIDTH-1:0]                  second_base;
  logic signed [PART_BITS-1:0]       second_low;
  logic signed [PART_BITS-1:0]       second_high;

  always_ff @(posedge clk_second) begin
    second_base <= first_base;
    second_low <= low_part;
    second_high <= high_part;
    exponent <= first_exponent;
  end

  // ROUND AND ADD
  // Only the low bits of the sum are kept, since the result always lies between the two values.
  assign value = second_base + WIDTH'((SUM_BITS'(second_low) + (SUM_BITS'(second_high) << 6) + SUM_BITS'(2048)) >> 12);

endmodule
