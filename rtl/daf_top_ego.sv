// Ego-motion propagation, Doppler correction and lane choice of one record.
module daf_top_ego
  import daf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        in_valid,
  input  logic [63:0] in_record,
  input  logic [11:0] interval,       // unsigned, 2^-12 s
  input  logic [11:0] speed,          // signed, 1/16 m/s
  input  logic [12:0] yaw_term,       // rnd(yaw x interval, 12)
  input  logic [3:0]  range_shift,
  input  logic [2:0]  azimuth_shift,
  output logic        busy,           // a record in E1 or E2
  output logic        out_valid,
  output logic [63:0] out_record,
  output logic [1:0]  out_lane
);

  localparam int OTHER_BITS = 64 - ELEVATION_LSB;

  // COSINE TABLE
  function automatic logic [10:0] cosine(input logic [6:0] degree);
    case (degree)
      7'd0:  cosine = 11'd1024;
      7'd1:  cosine = 11'd1024;
      7'd2:  cosine = 11'd1023;
      7'd3:  cosine = 11'd1023;
      7'd4:  cosine = 11'd1022;
      7'd5:  cosine = 11'd1020;
      7'd6:  cosine = 11'd1018;
      7'd7:  cosine = 11'd1016;
      7'd8:  cosine = 11'd1014;
      7'd9:  cosine = 11'd1011;
      7'd10: cosine = 11'd1008;
      7'd11: cosine = 11'd1005;
      7'd12: cosine = 11'd1002;
      7'd13: cosine = 11'd998;
      7'd14: cosine = 11'd994;
      7'd15: cosine = 11'd989;
      7'd16: cosine = 11'd984;
      7'd17: cosine = 11'd979;
      7'd18: cosine = 11'd974;
      7'd19: cosine = 11'd968;
      7'd20: cosine = 11'd962;
      7'd21: cosine = 11'd956;
      7'd22: cosine = 11'd949;
      7'd23: cosine = 11'd943;
      7'd24: cosine = 11'd935;
      7'd25: cosine = 11'd928;
      7'd26: cosine = 11'd920;
      7'd27: cosine = 11'd912;
      7'd28: cosine = 11'd904;
      7'd29: cosine = 11'd896;
      7'd30: cosine = 11'd887;
      7'd31: cosine = 11'd878;
      7'd32: cosine = 11'd868;
      7'd33: cosine = 11'd859;
      7'd34: cosine = 11'd849;
      7'd35: cosine = 11'd839;
      7'd36: cosine = 11'd828;
      7'd37: cosine = 11'd818;
      7'd38: cosine = 11'd807;
      7'd39: cosine = 11'd796;
      7'd40: cosine = 11'd784;
      7'd41: cosine = 11'd773;
      7'd42: cosine = 11'd761;
      7'd43: cosine = 11'd749;
      7'd44: cosine = 11'd737;
      7'd45: cosine = 11'd724;
      7'd46: cosine = 11'd711;
      7'd47: cosine = 11'd698;
      7'd48: cosine = 11'd685;
      7'd49: cosine = 11'd672;
      7'd50: cosine = 11'd658;
      7'd51: cosine = 11'd644;
      7'd52: cosine = 11'd630;
      7'd53: cosine = 11'd616;
      7'd54: cosine = 11'd602;
      7'd55: cosine = 11'd587;
      7'd56: cosine = 11'd573;
      7'd57: cosine = 11'd558;
      7'd58: cosine = 11'd543;
      7'd59: cosine = 11'd527;
      7'd60: cosine = 11'd512;
      7'd61: cosine = 11'd496;
      7'd62: cosine = 11'd481;
      7'd63: cosine = 11'd465;
      default: cosine = 11'd449;
    endcase
  endfunction

  // INPUT FIELDS
  logic [RANGE_BITS-1:0]    range0;
  logic [VELOCITY_BITS-1:0] velocity0;
  logic [AZIMUTH_BITS-1:0]  azimuth0;
  logic [AZIMUTH_BITS-1:0]  magnitude0;

  assign range0 = in_record[RANGE_LSB +: RANGE_BITS];
  assign velocity0 = in_record[VELOCITY_LSB +: VELOCITY_BITS];
  assign azimuth0 = in_record[AZIMUTH_LSB +: AZIMUTH_BITS];

  // |a| is at most 1,024, so min(|a|, 1024) needs no compare.
  assign magnitude0 = azimuth0[AZIMUTH_BITS-1] ? ~azimuth0 + 1'b1 : azimuth0;

  // E1 MULTIPLY AND TABLE
  logic                     valid1;
  logic                     clk1;
  logic [RANGE_BITS-1:0]    range1;
  logic [VELOCITY_BITS-1:0] velocity1;
  logic [AZIMUTH_BITS-1:0]  azimuth1;
  logic [OTHER_BITS-1:0]    other1;
  logic signed [24:0]       motion1;        // v x interval
  logic [10:0]              cosine1;

  daf_clock_gate u_gate1 (
    .clk         (clk),
    .enable      (advance && in_valid),
    .test_enable (scan_en),
    .gated_clk   (clk1)
  );

  always_ff @(posedge clk1) begin
    range1 <= range0;
    velocity1 <= velocity0;
    azimuth1 <= azimuth0;
    other1 <= in_record[63:ELEVATION_LSB];
    motion1 <= $signed(velocity0) * $signed({1'b0, interval});
    cosine1 <= cosine(7'(magnitude0 >> 4));
  end

  // E2 RANGE, AZIMUTH AND SECOND MULTIPLY
  logic signed [26:0]       range_sum;
  logic signed [15:0]       range_moved;
  logic [RANGE_BITS-1:0]    range_clamped;
  logic signed [13:0]       azimuth_moved;
  logic [AZIMUTH_BITS-1:0]  azimuth_clamped;

  // r + rnd(v dt, 11) as one sum: (r 2^11 + v dt + 2^10) >> 11
  assign range_sum = $signed({2'b00, range1, 11'd0}) + 27'(motion1) + 27'sd1024;
  assign range_moved = 16'(range_sum >>> 11);
  always_comb begin
    if (range_moved[15]) begin
      range_clamped = '0;
    end else if (range_moved[14]) begin
      range_clamped = '1;
    end else begin
      range_clamped = range_moved[RANGE_BITS-1:0];
    end
  end

  assign azimuth_moved = 14'($signed(azimuth1)) - 14'($signed(yaw_term));
  always_comb begin
    if (azimuth_moved < -14'sd1024) begin
      azimuth_clamped = 11'h400;
    end else if (azimuth_moved > 14'sd1023) begin
      azimuth_clamped = 11'h3FF;
    end else begin
      azimuth_clamped = azimuth_moved[AZIMUTH_BITS-1:0];
    end
  end

  logic                     valid2;
  logic                     clk2;
  logic [RANGE_BITS-1:0]    range2;
  logic [VELOCITY_BITS-1:0] velocity2;
  logic [AZIMUTH_BITS-1:0]  azimuth2;
  logic [OTHER_BITS-1:0]    other2;
  logic signed [23:0]       doppler2;       // s x COS[k]

  daf_clock_gate u_gate2 (
    .clk         (clk),
    .enable      (advance && valid1),
    .test_enable (scan_en),
    .gated_clk   (clk2)
  );

  always_ff @(posedge clk2) begin
    range2 <= range_clamped;
    velocity2 <= velocity1;
    azimuth2 <= azimuth_clamped;
    other2 <= other1;
    doppler2 <= $signed(speed) * $signed({1'b0, cosine1});
  end

  // E3 VELOCITY AND LANE
  logic signed [24:0]       velocity_sum;
  logic signed [14:0]       velocity_moved;
  logic [VELOCITY_BITS-1:0] velocity_clamped;
  logic                     clk3;

  // v + rnd(s COS[k], 10) as one sum: (v 2^10 + s COS[k] + 2^9) >> 10
  assign velocity_sum = 25'($signed({velocity2, 10'd0})) + 25'(doppler2) + 25'sd512;
  assign velocity_moved = 15'(velocity_sum >>> 10);
  always_comb begin
    if (velocity_moved < -15'sd2048) begin
      velocity_clamped = 12'h800;
    end else if (velocity_moved > 15'sd2047) begin
      velocity_clamped = 12'h7FF;
    end else begin
      velocity_clamped = velocity_moved[VELOCITY_BITS-1:0];
    end
  end

  daf_clock_gate u_gate3 (
    .clk         (clk),
    .enable      (advance && valid2),
    .test_enable (scan_en),
    .gated_clk   (clk3)
  );

  // Bit ca of u = a' + 1024 equals bit ca of a', since ca is at most 6.
  always_ff @(posedge clk3) begin
    out_record <= {other2, azimuth2, velocity_clamped, range2};
    out_lane <= {range2[range_shift], azimuth2[{1'b0, azimuth_shift}]};
  end

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      out_valid <= 1'b0;
    end else if (advance) begin
      valid1 <= in_valid;
      valid2 <= valid1;
      out_valid <= valid2;
    end
  end

  assign busy = valid1 || valid2;

endmodule
