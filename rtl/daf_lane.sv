// Lane partition: one interleave of the spatial hash and its gating pipelines.
module daf_lane
  import daf_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,
  input  logic                          scan_mode,
  input  logic [LANE_SCAN_CHAINS-1:0]   scan_in,
  output logic [LANE_SCAN_CHAINS-1:0]   scan_out,

  input  logic [1:0]                    cfg_lane,
  input  logic [3:0]                    cfg_range_shift,
  input  logic [2:0]                    cfg_azimuth_shift,
  input  logic [3:0]                    cfg_weight_range,
  input  logic [3:0]                    cfg_weight_velocity,
  input  logic [3:0]                    cfg_weight_azimuth,
  input  logic [COST_BITS-1:0]          cfg_gate,
  input  logic                          ctl_clear,

  input  logic                          ins_valid,
  input  logic [ID_BITS-1:0]            ins_id,
  input  logic [63:0]                   ins_record,
  output logic                          ins_overflow_valid,
  output logic [63:0]                   ins_overflow_record,

  input  logic                          qry_valid,
  input  logic [1:0]                    qry_tag,
  input  logic [ID_BITS-1:0]            qry_sid,
  input  logic [63:0]                   qry_record,
  output logic                          cand_valid,
  output logic [1:0]                    cand_tag,
  output logic [ID_BITS-1:0]            cand_sid,
  output logic [HASH_WAYS-1:0]          cand_hit,
  output logic [ID_BITS*HASH_WAYS-1:0]  cand_lid,
  output logic [64*HASH_WAYS-1:0]       cand_data
);

  localparam int WAY_BITS = $clog2(HASH_WAYS);

  // Index of the lane's cell along one axis, within the 2x2 block around a query.
  // The window holds cell bits 4:0 above the bit just below the cell.
  function automatic logic [3:0] block_index(logic [5:0] window, logic parity, logic nearest);
    logic [3:0] above;
    logic [3:0] below;
    above = window[5:2] + 4'd1;
    below = window[5:2] - 4'd1;
    if (nearest && window[0] && window[1] && !parity) begin
      return above;
    end else if (nearest && !window[0] && !window[1] && parity) begin
      return below;
    end else begin
      return window[5:2];
    end
  endfunction

  // SCAN
  // Chains are stitched by the flow.
  assign scan_out = '0;

  // RESET
  logic reset_n_copy;
  logic reset;

  always_ff @(posedge core_clk) begin
    reset_n_copy <= core_rst_n;
  end

  assign reset = !reset_n_copy;

  // CONFIGURATION
  logic [1:0]           lane;
  logic [3:0]           range_shift;
  logic [2:0]           azimuth_shift;
  logic [3:0]           weight_range;
  logic [3:0]           weight_velocity;
  logic [3:0]           weight_azimuth;
  logic [COST_BITS-1:0] gate;
  logic                 gate_open;
  logic [13:0]          range_mask;
  logic [10:0]          azimuth_mask;

  always_ff @(posedge core_clk) begin
    lane <= cfg_lane;
    range_shift <= cfg_range_shift;
    azimuth_shift <= cfg_azimuth_shift;
    weight_range <= cfg_weight_range;
    weight_velocity <= cfg_weight_velocity;
    weight_azimuth <= cfg_weight_azimuth;
    gate <= cfg_gate;
  end

  assign gate_open = &gate;
  assign range_mask = 14'(5'h1f) << range_shift;
  assign azimuth_mask = 11'(5'h1f) << azimuth_shift;

  // The shifts are static, so their one-hot selects are registered once more to keep
  // the decode off the path into the SRAM address.
  logic [RANGE_BITS-1:0]   range_select;
  logic [AZIMUTH_BITS-1:0] azimuth_select;

  always_ff @(posedge core_clk) begin
    range_select <= RANGE_BITS'(1) << range_shift;
    azimuth_select <= AZIMUTH_BITS'(1) << azimuth_shift;
  end

  // STAGE 1 INPUT REGISTERS
  logic                 clear_s1;
  logic                 insert_valid_s1;
  logic                 query_valid_s1;
  logic                 insert_clk_s1;
  logic [ID_BITS-1:0]   insert_id_s1;
  logic [63:0]          insert_record_s1;
  logic                 query_clk_s1;
  logic [1:0]           query_tag_s1;
  logic [ID_BITS-1:0]   query_sid_s1;
  logic [63:0]          query_record_s1;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      clear_s1 <= 1'b0;
      insert_valid_s1 <= 1'b0;
      query_valid_s1 <= 1'b0;
    end else begin
      clear_s1 <= ctl_clear;
      insert_valid_s1 <= ins_valid;
      query_valid_s1 <= qry_valid;
    end
  end

  daf_clock_gate u_gate_insert_s1 (
    .clk         (core_clk),
    .enable      (ins_valid),
    .test_enable (scan_en),
    .gated_clk   (insert_clk_s1)
  );

  always_ff @(posedge insert_clk_s1) begin
    insert_id_s1 <= ins_id;
    insert_record_s1 <= ins_record;
  end

  daf_clock_gate u_gate_query_s1 (
    .clk         (core_clk),
    .enable      (qry_valid),
    .test_enable (scan_en),
    .gated_clk   (query_clk_s1)
  );

  always_ff @(posedge query_clk_s1) begin
    query_tag_s1 <= qry_tag;
    query_sid_s1 <= qry_sid;
    query_record_s1 <= qry_record;
  end

  // BUCKET
  // An insert goes to its own cell. A query reads this lane's cell of the 2x2 block
  // nearest to it, and a scan names the bucket.
  logic                    scan_s1;
  logic                    nearest_s1;
  logic [63:0]             record_s1;
  logic [AZIMUTH_BITS-1:0] azimuth_unsigned_s1;
  logic [5:0]              range_window_s1;
  logic [5:0]              azimuth_window_s1;
  logic [7:0]              bucket_s1;

  assign scan_s1 = query_tag_s1 == TAG_SCAN;
  assign nearest_s1 = query_valid_s1 && !scan_s1;
  assign record_s1 = query_valid_s1 ? query_record_s1 : insert_record_s1;
  assign azimuth_unsigned_s1 = {!record_s1[AZIMUTH_LSB+AZIMUTH_BITS-1], record_s1[AZIMUTH_LSB +: AZIMUTH_BITS-1]};
  always_comb begin
    range_window_s1 = '0;
    azimuth_window_s1 = '0;
    for (int shift = 1; shift < RANGE_BITS - 4; shift++) begin
      range_window_s1 |= {6{range_select[shift]}} & record_s1[RANGE_LSB+shift-1 +: 6];
    end
    for (int shift = 1; shift < AZIMUTH_BITS - 4; shift++) begin
      azimuth_window_s1 |= {6{azimuth_select[shift]}} & 6'({1'b0, azimuth_unsigned_s1} >> (shift - 1));
    end
  end

  always_comb begin
    if (query_valid_s1 && scan_s1) begin
      bucket_s1 = query_record_s1[7:0];
    end else begin
      bucket_s1[7:4] = block_index(range_window_s1, lane[1], nearest_s1);
      bucket_s1[3:0] = block_index(azimuth_window_s1, lane[0], nearest_s1);
    end
  end

  // STAGE 2 SRAM ADDRESS
  logic               insert_valid_s2;
  logic               query_valid_s2;
  logic               clk_s2;
  logic [7:0]         bucket_s2;
  logic [63:0]        record_s2;
  logic [ID_BITS-1:0] id_s2;
  logic [1:0]         tag_s2;
  logic               scan_s2;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      insert_valid_s2 <= 1'b0;
      query_valid_s2 <= 1'b0;
    end else begin
      insert_valid_s2 <= insert_valid_s1;
      query_valid_s2 <= query_valid_s1;
    end
  end

  daf_clock_gate u_gate_s2 (
    .clk         (core_clk),
    .enable      (insert_valid_s1 || query_valid_s1),
    .test_enable (scan_en),
    .gated_clk   (clk_s2)
  );

  always_ff @(posedge clk_s2) begin
    bucket_s2 <= bucket_s1;
    record_s2 <= record_s1;
    id_s2 <= query_valid_s1 ? query_sid_s1 : insert_id_s1;
    tag_s2 <= query_tag_s1;
  end

  assign scan_s2 = tag_s2 == TAG_SCAN;

  // FILL COUNTERS
  logic [FILL_BITS-1:0] fill_count;
  logic                 bucket_full;

  daf_lane_fill u_fill (
    .clk     (core_clk),
    .reset   (reset),
    .scan_en (scan_en),
    .clear   (clear_s1),
    .insert  (insert_valid_s2),
    .bucket  (bucket_s2),
    .count   (fill_count),
    .full    (bucket_full)
  );

  // STAGE 3 INSERT
  logic                store_s3;
  logic                overflow_s3;
  logic                insert_clk_s3;
  logic [WAY_BITS-1:0] way_s3;
  logic [7:0]          bucket_s3;
  logic [63:0]         record_s3;
  logic [ID_BITS-1:0]  id_s3;
  logic [63:0]         slot_s3;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      store_s3 <= 1'b0;
      overflow_s3 <= 1'b0;
    end else begin
      store_s3 <= insert_valid_s2 && !bucket_full;
      overflow_s3 <= insert_valid_s2 && bucket_full;
    end
  end

  daf_clock_gate u_gate_insert_s3 (
    .clk         (core_clk),
    .enable      (insert_valid_s2),
    .test_enable (scan_en),
    .gated_clk   (insert_clk_s3)
  );

  always_ff @(posedge insert_clk_s3) begin
    way_s3 <= WAY_BITS'(fill_count);
    bucket_s3 <= bucket_s2;
    record_s3 <= record_s2;
    id_s3 <= id_s2;
  end

  // The long id takes the place of the cell bits in the slot.
  always_comb begin
    slot_s3 = record_s3;
    slot_s3[RANGE_LSB +: RANGE_BITS] = (record_s3[RANGE_LSB +: RANGE_BITS] & ~range_mask)
                                     | (14'(id_s3[4:0]) << range_shift);
    slot_s3[AZIMUTH_LSB +: AZIMUTH_BITS] = (record_s3[AZIMUTH_LSB +: AZIMUTH_BITS] & ~azimuth_mask)
                                         | (11'(id_s3[9:5]) << azimuth_shift);
  end

  // HASH WAYS
  // A stored insert writes its way at the edge that ends stage 3, while a query or scan
  // reads every way at the edge that ends stage 1. The two never meet, because queries
  // come in a later phase of the frame than inserts.
  logic [63:0] read_data [HASH_WAYS];

  for (genvar way = 0; way < HASH_WAYS; way++) begin : g_way_ram
    daf_sram_256x64 u_sram (
      .clk        (core_clk),
      .enable     (query_valid_s1 || (store_s3 && way_s3 == WAY_BITS'(way))),
      .write      (store_s3),
      .address    (store_s3 ? bucket_s3 : bucket_s1),
      .write_data (slot_s3),
      .read_data  (read_data[way])
    );
  end

  // RESTORE VALUES
  logic [13:0] range_cells;
  logic [10:0] azimuth_cells;
  logic [13:0] short_range;
  logic [11:0] short_velocity;
  logic [10:0] short_azimuth;

  assign range_cells = 14'({bucket_s2[7:4], lane[1]}) << range_shift;
  assign azimuth_cells = ((11'({bucket_s2[3:0], lane[0]}) << azimuth_shift) ^ 11'h400) & azimuth_mask;
  assign short_range = scan_s2 ? '0 : record_s2[RANGE_LSB +: RANGE_BITS];
  assign short_velocity = scan_s2 ? '0 : record_s2[VELOCITY_LSB +: VELOCITY_BITS];
  assign short_azimuth = scan_s2 ? '0 : record_s2[AZIMUTH_LSB +: AZIMUTH_BITS];

  // STAGE 3 QUERY
  logic               query_valid_s3;
  logic               query_clk_s3;
  logic [1:0]         tag_s3;
  logic [ID_BITS-1:0] sid_s3;
  logic [2:0]         short_exponent_range_s3;
  logic [2:0]         short_exponent_velocity_s3;
  logic [2:0]         short_exponent_azimuth_s3;
  logic               scan_s3;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      query_valid_s3 <= 1'b0;
    end else begin
      query_valid_s3 <= query_valid_s2;
    end
  end

  daf_clock_gate u_gate_query_s3 (
    .clk         (core_clk),
    .enable      (query_valid_s2),
    .test_enable (scan_en),
    .gated_clk   (query_clk_s3)
  );

  always_ff @(posedge query_clk_s3) begin
    tag_s3 <= tag_s2;
    sid_s3 <= id_s2;
    short_exponent_range_s3 <= record_s2[EXP_RANGE_LSB +: EXP_BITS];
    short_exponent_velocity_s3 <= record_s2[EXP_VELOCITY_LSB +: EXP_BITS];
    short_exponent_azimuth_s3 <= record_s2[EXP_AZIMUTH_LSB +: EXP_BITS];
  end

  assign scan_s3 = tag_s3 == TAG_SCAN;

  // STAGE 4 QUERY
  logic               query_valid_s4;
  logic               query_clk_s4;
  logic [1:0]         tag_s4;
  logic [ID_BITS-1:0] sid_s4;
  logic               scan_s4;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      query_valid_s4 <= 1'b0;
    end else begin
      query_valid_s4 <= query_valid_s3;
    end
  end

  daf_clock_gate u_gate_query_s4 (
    .clk         (core_clk),
    .enable      (query_valid_s3),
    .test_enable (scan_en),
    .gated_clk   (query_clk_s4)
  );

  always_ff @(posedge query_clk_s4) begin
    tag_s4 <= tag_s3;
    sid_s4 <= sid_s3;
  end

  assign scan_s4 = tag_s4 == TAG_SCAN;

  // DISTANCE PIPELINES
  for (genvar way = 0; way < HASH_WAYS; way++) begin : g_way
    daf_lane_way u_way (
      .clk                     (core_clk),
      .scan_en                 (scan_en),
      .read_valid              (query_valid_s2),
      .read_data               (read_data[way]),
      .slot_valid              (fill_count > FILL_BITS'(way)),
      .range_shift             (range_shift),
      .azimuth_shift           (azimuth_shift),
      .range_mask              (range_mask),
      .range_cells             (range_cells),
      .azimuth_mask            (azimuth_mask),
      .azimuth_cells           (azimuth_cells),
      .short_range             (short_range),
      .short_velocity          (short_velocity),
      .short_azimuth           (short_azimuth),
      .valid_s3                (query_valid_s3),
      .scan_s3                 (scan_s3),
      .short_exponent_range    (short_exponent_range_s3),
      .short_exponent_velocity (short_exponent_velocity_s3),
      .short_exponent_azimuth  (short_exponent_azimuth_s3),
      .weight_range            (weight_range),
      .weight_velocity         (weight_velocity),
      .weight_azimuth          (weight_azimuth),
      .valid_s4                (query_valid_s4),
      .scan_s4                 (scan_s4),
      .gate                    (gate),
      .gate_open               (gate_open),
      .hit                     (cand_hit[way]),
      .long_id                 (cand_lid[ID_BITS*way +: ID_BITS]),
      .data                    (cand_data[64*way +: 64])
    );
  end

  // OUTPUT REGISTERS
  logic output_clk;
  logic overflow_clk;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      cand_valid <= 1'b0;
      ins_overflow_valid <= 1'b0;
    end else begin
      cand_valid <= query_valid_s4;
      ins_overflow_valid <= overflow_s3;
    end
  end

  daf_clock_gate u_gate_output (
    .clk         (core_clk),
    .enable      (query_valid_s4),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    cand_tag <= tag_s4;
    cand_sid <= sid_s4;
  end

  daf_clock_gate u_gate_overflow (
    .clk         (core_clk),
    .enable      (overflow_s3),
    .test_enable (scan_en),
    .gated_clk   (overflow_clk)
  );

  always_ff @(posedge overflow_clk) begin
    ins_overflow_record <= record_s3;
  end

  // PHASE ORDER
  // A query must find every earlier insert written to its SRAM word and fill counter.
  assert property (@(posedge core_clk) disable iff (reset || !$past(1'b1, POWER_UP_EDGES))
                   !(query_valid_s1 && (insert_valid_s1 || insert_valid_s2 || store_s3 || overflow_s3)));

endmodule
