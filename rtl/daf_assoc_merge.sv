// Staging reads for owned long records and the merge of each pair into a fused record.
module daf_assoc_merge
  import daf_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(SCAN_CREDITS)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  // OWNED RECORDS
  input  logic                  request_valid,
  input  logic [ID_BITS-1:0]    request_sid,
  input  logic [SLOT_BITS-1:0]  request_slot,
  input  logic [63:0]           request_record,
  output logic                  request_ready,
  // STAGING
  output logic                  stg_read_valid,
  output logic [ID_BITS-1:0]    stg_read_sid,
  output logic [SLOT_BITS-1:0]  read_slot,         // scan slot of the read at stg_read_
  input  logic                  stg_read_ready,
  input  logic                  stg_data_valid,
  input  logic [63:0]           stg_data_record,
  // FUSED RECORDS
  output logic                  stg_fused_valid,
  output logic [ID_BITS-1:0]    stg_fused_sid,
  output logic [63:0]           stg_fused_record,
  input  logic                  stg_fused_ready,
  output logic                  fused_taken
);

  // Eight pairs cover the staging round trip at one read a cycle.
  localparam int WAIT_DEPTH = 8;
  localparam int WAIT_BITS = $clog2(WAIT_DEPTH);

  // STAGING DATA INPUT
  logic        data_valid;
  logic [63:0] data_record;
  logic        clk_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= stg_data_valid;
    end
  end

  daf_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (stg_data_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_data)
  );

  always_ff @(posedge clk_data) begin
    data_record <= stg_data_record;
  end

  // WAIT BUFFER
  // An entry is allocated with its staging read, filled by the read data in order, and freed into the merge.
  logic [WAIT_BITS:0]     allocate_pointer;
  logic [WAIT_BITS:0]     fill_pointer;
  logic [WAIT_BITS:0]     read_pointer;
  logic                   read_space;
  logic                   allocate;
  logic                   head_filled;
  logic                   available;
  logic                   advance;
  logic                   take;
  logic                   store_short;

  logic [ID_BITS-1:0]     wait_sid    [WAIT_DEPTH];
  logic [63:0]            wait_long   [WAIT_DEPTH];
  logic [63:0]            wait_short  [WAIT_DEPTH];

  assign request_ready = read_space && (allocate_pointer - read_pointer) < (WAIT_BITS+1)'(WAIT_DEPTH);
  assign allocate = request_valid && request_ready;
  assign head_filled = read_pointer != fill_pointer;
  assign available = head_filled || data_valid;
  assign take = advance && available;
  assign store_short = data_valid && !(take && !head_filled);

  always_ff @(posedge clk) begin
    if (reset) begin
      allocate_pointer <= '0;
      fill_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (allocate) begin
        allocate_pointer <= allocate_pointer + 1'b1;
      end
      if (data_valid) begin
        fill_pointer <= fill_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  for (genvar i = 0; i < WAIT_DEPTH; i++) begin : g_wait
    logic clk_long;
    logic clk_short;

    daf_clock_gate u_gate_long (
      .clk         (clk),
      .enable      (allocate && allocate_pointer[WAIT_BITS-1:0] == WAIT_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (clk_long)
    );

    daf_clock_gate u_gate_short (
      .clk         (clk),
      .enable      (store_short && fill_pointer[WAIT_BITS-1:0] == WAIT_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (clk_short)
    );

    logic [ID_BITS-1:0]   sid;
    logic [63:0]          long_record;
    logic [63:0]          short_record;

    always_ff @(posedge clk_long) begin
      sid <= request_sid;
      long_record <= request_record;
    end

    always_ff @(posedge clk_short) begin
      short_record <= data_record;
    end

    assign wait_sid[i] = sid;
    assign wait_long[i] = long_record;
    assign wait_short[i] = short_record;
  end

  // STAGING READ OUTPUT
  daf_assoc_skid #(
    .WIDTH (SLOT_BITS + ID_BITS)
  ) u_read (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (request_valid && request_ready),
    .in_data   ({request_slot, request_sid}),
    .in_ready  (read_space),
    .out_valid (stg_read_valid),
    .out_data  ({read_slot, stg_read_sid}),
    .out_ready (stg_read_ready)
  );

  // PAIR AT THE HEAD
  // Read data for the head entry goes straight into the merge when the entry has not been filled yet.
  logic [63:0] head_long;
  logic [63:0] head_short;

  assign head_long = wait_long[read_pointer[WAIT_BITS-1:0]];
  assign head_short = head_filled ? wait_short[read_pointer[WAIT_BITS-1:0]] : data_record;

  // MERGE PIPELINE
  logic                   first_valid;
  logic                   second_valid;
  logic [ID_BITS-1:0]     first_sid;
  logic [ID_BITS-1:0]     second_sid;
  logic [SNR_BITS-1:0]    first_snr;
  logic [SNR_BITS-1:0]    second_snr;
  logic [SNR_BITS-1:0]    short_snr;
  logic [SNR_BITS-1:0]    long_snr;
  logic                   clk_first;
  logic                   clk_second;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (advance) begin
      first_valid <= take;
      second_valid <= first_valid;
    end
  end

  daf_clock_gate u_gate_first (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (clk_first)
  );

  daf_clock_gate u_gate_second (
    .clk         (clk),
    .enable      (advance && first_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_second)
  );

  assign short_snr = head_short[SNR_LSB+:SNR_BITS];
  assign long_snr = head_long[SNR_LSB+:SNR_BITS];

  always_ff @(posedge clk_first) begin
    first_sid <= wait_sid[read_pointer[WAIT_BITS-1:0]];
    first_snr <= (short_snr > long_snr) ? short_snr : long_snr;
  end

  always_ff @(posedge clk_second) begin
    second_sid <= first_sid;
    second_snr <= first_snr;
  end

  // DIMENSIONS
  logic [RANGE_BITS-1:0]     fused_range;
  logic [VELOCITY_BITS-1:0]  fused_velocity;
  logic [AZIMUTH_BITS-1:0]   fused_azimuth;
  logic [ELEVATION_BITS-1:0] fused_elevation;
  logic [EXP_BITS-1:0]       fused_exp_range;
  logic [EXP_BITS-1:0]       fused_exp_velocity;
  logic [EXP_BITS-1:0]       fused_exp_azimuth;
  logic [EXP_BITS-1:0]       fused_exp_elevation;
  logic [63:0]               fused_record;

  daf_assoc_average #(
    .WIDTH  (RANGE_BITS),
    .SIGNED (1'b0)
  ) u_range (
    .clk_first      (clk_first),
    .clk_second     (clk_second),
    .short_value    (head_short[RANGE_LSB+:RANGE_BITS]),
    .short_exponent (head_short[EXP_RANGE_LSB+:EXP_BITS]),
    .long_value     (head_long[RANGE_LSB+:RANGE_BITS]),
    .long_exponent  (head_long[EXP_RANGE_LSB+:EXP_BITS]),
    .value          (fused_range),
    .exponent       (fused_exp_range)
  );

  daf_assoc_average #(
    .WIDTH  (VELOCITY_BITS),
    .SIGNED (1'b1)
  ) u_velocity (
    .clk_first      (clk_first),
    .clk_second     (clk_second),
    .short_value    (head_short[VELOCITY_LSB+:VELOCITY_BITS]),
    .short_exponent (head_short[EXP_VELOCITY_LSB+:EXP_BITS]),
    .long_value     (head_long[VELOCITY_LSB+:VELOCITY_BITS]),
    .long_exponent  (head_long[EXP_VELOCITY_LSB+:EXP_BITS]),
    .value          (fused_velocity),
    .exponent       (fused_exp_velocity)
  );

  daf_assoc_average #(
    .WIDTH  (AZIMUTH_BITS),
    .SIGNED (1'b1)
  ) u_azimuth (
    .clk_first      (clk_first),
    .clk_second     (clk_second),
    .short_value    (head_short[AZIMUTH_LSB+:AZIMUTH_BITS]),
    .short_exponent (head_short[EXP_AZIMUTH_LSB+:EXP_BITS]),
    .long_value     (head_long[AZIMUTH_LSB+:AZIMUTH_BITS]),
    .long_exponent  (head_long[EXP_AZIMUTH_LSB+:EXP_BITS]),
    .value          (fused_azimuth),
    .exponent       (fused_exp_azimuth)
  );

  daf_assoc_average #(
    .WIDTH  (ELEVATION_BITS),
    .SIGNED (1'b1)
  ) u_elevation (
    .clk_first      (clk_first),
    .clk_second     (clk_second),
    .short_value    (head_short[ELEVATION_LSB+:ELEVATION_BITS]),
    .short_exponent (head_short[EXP_ELEVATION_LSB+:EXP_BITS]),
    .long_value     (head_long[ELEVATION_LSB+:ELEVATION_BITS]),
    .long_exponent  (head_long[EXP_ELEVATION_LSB+:EXP_BITS]),
    .value          (fused_elevation),
    .exponent       (fused_exp_elevation)
  );

  assign fused_record = {fused_exp_elevation, fused_exp_azimuth, fused_exp_velocity, fused_exp_range,
                         second_snr, fused_elevation, fused_azimuth, fused_velocity, fused_range};

  // FUSED OUTPUT
  daf_assoc_skid #(
    .WIDTH (ID_BITS + 64)
  ) u_fused (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (second_valid),
    .in_data   ({second_sid, fused_record}),
    .in_ready  (advance),
    .out_valid (stg_fused_valid),
    .out_data  ({stg_fused_sid, stg_fused_record}),
    .out_ready (stg_fused_ready)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      fused_taken <= 1'b0;
    end else begin
      fused_taken <= stg_fused_valid && stg_fused_ready;
    end
  end

  // ASSERTIONS
  staging_data_only_for_issued_reads: assert property (
    @(posedge clk) disable iff (reset || !$past(1'b1, POWER_UP_EDGES))
    !(data_valid)
    || (fill_pointer != allocate_pointer)
  );

endmodule
