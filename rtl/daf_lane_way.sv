// Distance and gate pipeline of one hash way.
module daf_lane_way
  import daf_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,

  // STAGE 2
  input  logic                 read_valid,           // read data of a query or scan arrives now
  input  logic [63:0]          read_data,
  input  logic                 slot_valid,           // way below the bucket's fill count
  input  logic [3:0]           range_shift,
  input  logic [2:0]           azimuth_shift,
  input  logic [13:0]          range_mask,
  input  logic [13:0]          range_cells,
  input  logic [10:0]          azimuth_mask,
  input  logic [10:0]          azimuth_cells,
  input  logic [13:0]          short_range,          // zero for a scan
  input  logic [11:0]          short_velocity,
  input  logic [10:0]          short_azimuth,

  // STAGE 3
  input  logic                 valid_s3,
  input  logic                 scan_s3,
  input  logic [2:0]           short_exponent_range,
  input  logic [2:0]           short_exponent_velocity,
  input  logic [2:0]           short_exponent_azimuth,
  input  logic [3:0]           weight_range,
  input  logic [3:0]           weight_velocity,
  input  logic [3:0]           weight_azimuth,

  // STAGE 4
  input  logic                 valid_s4,
  input  logic                 scan_s4,
  input  logic [COST_BITS-1:0] gate,
  input  logic                 gate_open,            // gate at the largest cost

  // OUTPUT
  output logic                 hit,
  output logic [ID_BITS-1:0]   long_id,
  output logic [63:0]          data
);

  localparam int UPPER_LSB = ELEVATION_LSB;
  localparam int UPPER_BITS = 64 - UPPER_LSB;
  localparam int RANGE_SQUARE_BITS = 2 * RANGE_BITS;
  localparam int VELOCITY_SQUARE_BITS = 2 * VELOCITY_BITS;
  localparam int AZIMUTH_SQUARE_BITS = 2 * AZIMUTH_BITS;
  localparam int TERM_BITS = RANGE_SQUARE_BITS + VELOCITY_SQUARE_BITS + AZIMUTH_SQUARE_BITS;
  localparam int SUM_BITS = COST_BITS + 2;
  localparam int MARGIN_BITS = COST_BITS + 4;

  function automatic logic [4:0] weighted_shift(logic [2:0] short_exponent, logic [2:0] long_exponent,
                                                logic [3:0] weight);
    logic [2:0] larger;
    larger = (short_exponent > long_exponent) ? short_exponent : long_exponent;
    return 5'(larger) + 5'(weight);
  endfunction

  // RESTORE
  // The slot holds the long id in the ten cell bits, which lane and bucket give back.
  logic [RANGE_BITS-1:0]    slot_range;
  logic [AZIMUTH_BITS-1:0]  slot_azimuth;
  logic [RANGE_BITS-1:0]    long_range;
  logic [VELOCITY_BITS-1:0] long_velocity;
  logic [AZIMUTH_BITS-1:0]  long_azimuth;
  logic [ID_BITS-1:0]       slot_id;

  assign slot_range = read_data[RANGE_LSB +: RANGE_BITS];
  assign slot_azimuth = read_data[AZIMUTH_LSB +: AZIMUTH_BITS];
  assign long_range = (slot_range & ~range_mask) | range_cells;
  assign long_velocity = read_data[VELOCITY_LSB +: VELOCITY_BITS];
  assign long_azimuth = (slot_azimuth & ~azimuth_mask) | azimuth_cells;
  assign slot_id[4:0] = 5'(slot_range >> range_shift);
  assign slot_id[9:5] = 5'(slot_azimuth >> azimuth_shift);

  // STAGE 3 DIFFERENCES
  // Long minus short, so that a scan, whose short is zero, carries the long record itself.
  logic                       gated_clk_s3;
  logic [RANGE_BITS:0]        difference_range_s3;
  logic [VELOCITY_BITS:0]     difference_velocity_s3;
  logic [AZIMUTH_BITS:0]      difference_azimuth_s3;
  logic [UPPER_BITS-1:0]      upper_s3;
  logic [ID_BITS-1:0]         long_id_s3;
  logic                       slot_valid_s3;

  daf_clock_gate u_gate_s3 (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_s3)
  );

  logic [RANGE_BITS:0]    difference_range;
  logic [VELOCITY_BITS:0] difference_velocity;
  logic [AZIMUTH_BITS:0]  difference_azimuth;

  daf_lane_adder #(.WIDTH(RANGE_BITS + 1)) u_range_difference (
    .first    ({1'b0, long_range}),
    .second   (~{1'b0, short_range}),
    .carry_in (1'b1),
    .sum      (difference_range)
  );

  daf_lane_adder #(.WIDTH(VELOCITY_BITS + 1)) u_velocity_difference (
    .first    ({long_velocity[VELOCITY_BITS-1], long_velocity}),
    .second   (~{short_velocity[VELOCITY_BITS-1], short_velocity}),
    .carry_in (1'b1),
    .sum      (difference_velocity)
  );

  daf_lane_adder #(.WIDTH(AZIMUTH_BITS + 1)) u_azimuth_difference (
    .first    ({long_azimuth[AZIMUTH_BITS-1], long_azimuth}),
    .second   (~{short_azimuth[AZIMUTH_BITS-1], short_azimuth}),
    .carry_in (1'b1),
    .sum      (difference_azimuth)
  );

  always_ff @(posedge gated_clk_s3) begin
    difference_range_s3 <= difference_range;
    difference_velocity_s3 <= difference_velocity;
    difference_azimuth_s3 <= difference_azimuth;
    upper_s3 <= read_data[63:UPPER_LSB];
    long_id_s3 <= slot_id;
    slot_valid_s3 <= slot_valid;
  end

  // STAGE 4 SQUARES
  logic [RANGE_SQUARE_BITS-1:0]    range_square;
  logic [VELOCITY_SQUARE_BITS-1:0] velocity_square;
  logic [AZIMUTH_SQUARE_BITS-1:0]  azimuth_square;
  logic [63:0]                     scan_record_s3;
  logic                            gated_clk_s4;
  logic [TERM_BITS-1:0]            terms_s4;
  logic [4:0]                      shift_range_s4;
  logic [4:0]                      shift_velocity_s4;
  logic [4:0]                      shift_azimuth_s4;
  logic [ID_BITS-1:0]              long_id_s4;
  logic                            slot_valid_s4;

  daf_lane_square #(.WIDTH(RANGE_BITS + 1)) u_range_square (
    .value  (difference_range_s3),
    .square (range_square)
  );

  daf_lane_square #(.WIDTH(VELOCITY_BITS + 1)) u_velocity_square (
    .value  (difference_velocity_s3),
    .square (velocity_square)
  );

  daf_lane_square #(.WIDTH(AZIMUTH_BITS + 1)) u_azimuth_square (
    .value  (difference_azimuth_s3),
    .square (azimuth_square)
  );

  assign scan_record_s3 = {upper_s3,
                           difference_azimuth_s3[AZIMUTH_BITS-1:0],
                           difference_velocity_s3[VELOCITY_BITS-1:0],
                           difference_range_s3[RANGE_BITS-1:0]};

  daf_clock_gate u_gate_s4 (
    .clk         (clk),
    .enable      (valid_s3),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_s4)
  );

  // A scan result rides in the square registers to the output.
  always_ff @(posedge gated_clk_s4) begin
    if (scan_s3) begin
      terms_s4 <= TERM_BITS'(scan_record_s3);
    end else begin
      terms_s4 <= {azimuth_square, velocity_square, range_square};
    end
    shift_range_s4 <= weighted_shift(short_exponent_range, upper_s3[EXP_RANGE_LSB-UPPER_LSB +: EXP_BITS],
                                     weight_range);
    shift_velocity_s4 <= weighted_shift(short_exponent_velocity,
                                        upper_s3[EXP_VELOCITY_LSB-UPPER_LSB +: EXP_BITS], weight_velocity);
    shift_azimuth_s4 <= weighted_shift(short_exponent_azimuth,
                                       upper_s3[EXP_AZIMUTH_LSB-UPPER_LSB +: EXP_BITS], weight_azimuth);
    long_id_s4 <= long_id_s3;
    slot_valid_s4 <= slot_valid_s3;
  end

  // WEIGHTED TERMS
  // Each term keeps its low 16 bits and a flag for anything above, which saturates the cost.
  logic [RANGE_SQUARE_BITS-1:0]    range_shifted;
  logic [VELOCITY_SQUARE_BITS-1:0] velocity_shifted;
  logic [AZIMUTH_SQUARE_BITS-1:0]  azimuth_shifted;
  logic                            oversize;

  assign range_shifted = terms_s4[0 +: RANGE_SQUARE_BITS] >> shift_range_s4;
  assign velocity_shifted = terms_s4[RANGE_SQUARE_BITS +: VELOCITY_SQUARE_BITS] >> shift_velocity_s4;
  assign azimuth_shifted = terms_s4[RANGE_SQUARE_BITS+VELOCITY_SQUARE_BITS +: AZIMUTH_SQUARE_BITS]
                         >> shift_azimuth_s4;
  assign oversize = (|range_shifted[RANGE_SQUARE_BITS-1:COST_BITS])
              || (|velocity_shifted[VELOCITY_SQUARE_BITS-1:COST_BITS])
              || (|azimuth_shifted[AZIMUTH_SQUARE_BITS-1:COST_BITS]);

  // SUM AND GATE
  // The gate compare adds the inverted gate to the carry-save sum, so it takes one
  // carry chain in parallel with the cost instead of one after it.
  logic [SUM_BITS-1:0]    first_term;
  logic [SUM_BITS-1:0]    second_term;
  logic [SUM_BITS-1:0]    third_term;
  logic [SUM_BITS-1:0]    partial_sum;
  logic [SUM_BITS-1:0]    partial_carry;
  logic [SUM_BITS-1:0]    total;
  logic [COST_BITS-1:0]   cost;
  logic [MARGIN_BITS-1:0] gate_inverse;
  logic [MARGIN_BITS-1:0] margin_sum;
  logic [MARGIN_BITS-1:0] margin_carry;
  logic [MARGIN_BITS-1:0] margin;
  logic                   within_gate;

  assign first_term = SUM_BITS'(range_shifted[COST_BITS-1:0]);
  assign second_term = SUM_BITS'(velocity_shifted[COST_BITS-1:0]);
  assign third_term = SUM_BITS'(azimuth_shifted[COST_BITS-1:0]);
  assign partial_sum = first_term ^ second_term ^ third_term;
  assign partial_carry = ((first_term & second_term) | (first_term & third_term) | (second_term & third_term)) << 1;
  daf_lane_adder #(.WIDTH(SUM_BITS)) u_total (
    .first    (partial_sum),
    .second   (partial_carry),
    .carry_in (1'b0),
    .sum      (total)
  );

  assign cost = (oversize || (|total[SUM_BITS-1:COST_BITS])) ? '1 : total[COST_BITS-1:0];

  assign gate_inverse = ~MARGIN_BITS'(gate);
  assign margin_sum = MARGIN_BITS'(partial_sum) ^ MARGIN_BITS'(partial_carry) ^ gate_inverse;
  assign margin_carry = ((MARGIN_BITS'(partial_sum) & MARGIN_BITS'(partial_carry))
                       | (MARGIN_BITS'(partial_sum) & gate_inverse)
                       | (MARGIN_BITS'(partial_carry) & gate_inverse)) << 1;
  daf_lane_adder #(.WIDTH(MARGIN_BITS)) u_margin (
    .first    (margin_sum),
    .second   (margin_carry),
    .carry_in (1'b0),
    .sum      (margin)
  );

  assign within_gate = margin[MARGIN_BITS-1] && !oversize;

  // STAGE 5 OUTPUT
  logic gated_clk_s5;

  daf_clock_gate u_gate_s5 (
    .clk         (clk),
    .enable      (valid_s4),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_s5)
  );

  always_ff @(posedge gated_clk_s5) begin
    hit <= slot_valid_s4 && (scan_s4 || gate_open || within_gate);
    long_id <= long_id_s4;
    if (scan_s4) begin
      data <= terms_s4[63:0];
    end else begin
      data <= 64'(cost);
    end
  end

endmodule
