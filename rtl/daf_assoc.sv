// Association partition: auction over the price table, owner lookup and merge of the scanned records.
module daf_assoc
  import daf_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  // TEST
  input  logic                            scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                            scan_mode,   // for the inserted scan logic
  input  logic [ASSOC_SCAN_CHAINS-1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [ASSOC_SCAN_CHAINS-1:0]    scan_out,
  // CANDIDATE BUSES
  input  logic                            cand0_valid,
  input  logic [1:0]                      cand0_tag,
  input  logic [ID_BITS-1:0]              cand0_sid,
  input  logic [HASH_WAYS-1:0]            cand0_hit,
  input  logic [ID_BITS*HASH_WAYS-1:0]    cand0_lid,
  input  logic [64*HASH_WAYS-1:0]         cand0_data,
  input  logic                            cand1_valid,
  input  logic [1:0]                      cand1_tag,
  input  logic [ID_BITS-1:0]              cand1_sid,
  input  logic [HASH_WAYS-1:0]            cand1_hit,
  input  logic [ID_BITS*HASH_WAYS-1:0]    cand1_lid,
  input  logic [64*HASH_WAYS-1:0]         cand1_data,
  input  logic                            cand2_valid,
  input  logic [1:0]                      cand2_tag,
  input  logic [ID_BITS-1:0]              cand2_sid,
  input  logic [HASH_WAYS-1:0]            cand2_hit,
  input  logic [ID_BITS*HASH_WAYS-1:0]    cand2_lid,
  input  logic [64*HASH_WAYS-1:0]         cand2_data,
  input  logic                            cand3_valid,
  input  logic [1:0]                      cand3_tag,
  input  logic [ID_BITS-1:0]              cand3_sid,
  input  logic [HASH_WAYS-1:0]            cand3_hit,
  input  logic [ID_BITS*HASH_WAYS-1:0]    cand3_lid,
  input  logic [64*HASH_WAYS-1:0]         cand3_data,
  // CONTROL
  input  logic                            ctl_clear,
  output logic                            ctl_ready,
  output logic                            ctl_scan_credit,
  // REBIDS
  output logic                            rbd_credit,
  output logic                            rbd_valid,
  output logic [ID_BITS-1:0]              rbd_sid,
  input  logic                            rbd_ready,
  // STAGING
  output logic                            stg_read_valid,
  output logic [ID_BITS-1:0]              stg_read_sid,
  input  logic                            stg_read_ready,
  input  logic                            stg_data_valid,
  input  logic [63:0]                     stg_data_record,
  output logic                            stg_fused_valid,
  output logic [ID_BITS-1:0]              stg_fused_sid,
  output logic [63:0]                     stg_fused_record,
  input  logic                            stg_fused_ready,
  // LONG-ONLY RECORDS
  output logic                            lng_valid,
  output logic [63:0]                     lng_record,
  input  logic                            lng_ready,
  // STATUS
  output logic [COUNT_BITS-1:0]           sts_fused_count,
  output logic [15:0]                     sts_rebid_count,
  output logic [15:0]                     sts_gated_count
);

  localparam int SLOT_BITS = $clog2(SCAN_CREDITS);
  localparam int TALLY_BITS = $clog2(CANDIDATES + 1);

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // RESET
  logic reset_n;
  logic reset;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  assign reset = !reset_n;

  // CONTROL INPUTS
  logic clear;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      clear <= 1'b0;
    end else begin
      clear <= ctl_clear;
    end
  end

  // CANDIDATE REGISTERS
  logic [LANES-1:0]                           lane_valid;
  logic [LANES-1:0][HASH_WAYS-1:0]            lane_hit;
  logic [LANES-1:0][ID_BITS*HASH_WAYS-1:0]    lane_lid;
  logic [LANES-1:0][64*HASH_WAYS-1:0]         lane_data;

  assign lane_valid = {cand3_valid, cand2_valid, cand1_valid, cand0_valid};
  assign lane_hit = {cand3_hit, cand2_hit, cand1_hit, cand0_hit};
  assign lane_lid = {cand3_lid, cand2_lid, cand1_lid, cand0_lid};
  assign lane_data = {cand3_data, cand2_data, cand1_data, cand0_data};

  logic                                       result_valid;
  logic [1:0]                                 result_tag;
  logic [ID_BITS-1:0]                         result_sid;
  logic [CANDIDATES-1:0]                      hit;
  logic [CANDIDATES-1:0][ID_BITS-1:0]         lid;
  logic [CANDIDATES-1:0][COST_BITS-1:0]       cost;
  logic                                       scan_arrive;
  logic [CANDIDATES-1:0][ID_BITS-1:0]         arrive_lid;
  logic [CANDIDATES-1:0][63:0]                arrive_record;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= cand0_valid;
    end
  end

  // Each lane's registers sit at its own pins. Scan records go straight into the scan slots.
  assign scan_arrive = cand0_valid && cand0_tag == TAG_SCAN;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic clk_lane;

    daf_clock_gate u_gate_lane (
      .clk         (core_clk),
      .enable      (lane_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (clk_lane)
    );

    logic [HASH_WAYS-1:0]                  way_hit;
    logic [HASH_WAYS-1:0][ID_BITS-1:0]     way_lid;
    logic [HASH_WAYS-1:0][COST_BITS-1:0]   way_cost;

    always_ff @(posedge clk_lane) begin
      way_hit <= lane_hit[lane];
      way_lid <= lane_lid[lane];
      for (int way = 0; way < HASH_WAYS; way++) begin
        way_cost[way] <= lane_data[lane][64*way+:COST_BITS];
      end
    end

    for (genvar way = 0; way < HASH_WAYS; way++) begin : g_way
      assign hit[lane*HASH_WAYS+way] = way_hit[way];
      assign lid[lane*HASH_WAYS+way] = way_lid[way];
      assign cost[lane*HASH_WAYS+way] = way_cost[way];
      assign arrive_lid[lane*HASH_WAYS+way] = lane_lid[lane][ID_BITS*way+:ID_BITS];
      assign arrive_record[lane*HASH_WAYS+way] = lane_data[lane][64*way+:64];
    end
  end

  logic clk_header;

  daf_clock_gate u_gate_header (
    .clk         (core_clk),
    .enable      (cand0_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_header)
  );

  always_ff @(posedge clk_header) begin
    result_tag <= cand0_tag;
    result_sid <= cand0_sid;
  end

  logic query_valid;
  logic query_rebid;
  logic scan_valid;

  assign query_valid = result_valid && (result_tag == TAG_QUERY || result_tag == TAG_REBID);
  assign query_rebid = result_valid && result_tag == TAG_REBID;
  assign scan_valid = result_valid && result_tag == TAG_SCAN;

  // REBID QUEUE
  logic [1:0]                   enqueue_valid;
  logic [1:0][ID_BITS-1:0]      enqueue_sid;
  logic [1:0][COST_BITS-1:0]    enqueue_cost;
  logic [1:0][ID_BITS-1:0]      enqueue_lid;
  logic [ID_BITS-1:0]           floor_sid;
  logic [COST_BITS-1:0]         floor_cost;
  logic [ID_BITS-1:0]           floor_lid;

  daf_assoc_rebid u_rebid (
    .clk           (core_clk),
    .reset         (reset),
    .flush         (clear),
    .scan_en       (scan_en),
    .enqueue_valid (enqueue_valid),
    .enqueue_sid   (enqueue_sid),
    .enqueue_cost  (enqueue_cost),
    .enqueue_lid   (enqueue_lid),
    .retire        (query_rebid),
    .fresh         (query_valid && !query_rebid),
    .floor_sid     (floor_sid),
    .floor_cost    (floor_cost),
    .floor_lid     (floor_lid),
    .rbd_valid     (rbd_valid),
    .rbd_sid       (rbd_sid),
    .rbd_ready     (rbd_ready)
  );

  // CANDIDATE SELECTION
  logic                  bid_valid;
  logic                  bid_found;
  logic [ID_BITS-1:0]    bid_sid;
  logic [COST_BITS-1:0]  bid_cost;
  logic [ID_BITS-1:0]    bid_lid;
  logic                  next_found;
  logic [COST_BITS-1:0]  next_cost;
  logic [ID_BITS-1:0]    next_lid;
  logic                  more;

  daf_assoc_select u_select (
    .clk         (core_clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .query_valid (query_valid),
    .query_rebid (query_rebid),
    .query_sid   (result_sid),
    .hit         (hit),
    .lid         (lid),
    .cost        (cost),
    .floor_key   ({floor_cost, floor_lid}),
    .forget      (!ctl_ready),
    .bid_valid   (bid_valid),
    .bid_found   (bid_found),
    .bid_sid     (bid_sid),
    .bid_cost    (bid_cost),
    .bid_lid     (bid_lid),
    .next_found  (next_found),
    .next_cost   (next_cost),
    .next_lid    (next_lid),
    .more        (more)
  );

  // PRICE TABLE AND RETRIES
  logic                lookup_valid;
  logic [ID_BITS-1:0]  lookup_lid;
  logic                lookup_owned;
  logic [ID_BITS-1:0]  lookup_owner;

  daf_assoc_price u_price (
    .clk           (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .clear_request (ctl_clear),
    .flush         (clear),
    .table_ready   (ctl_ready),
    .bid_valid     (bid_valid),
    .bid_found     (bid_found),
    .bid_sid       (bid_sid),
    .bid_cost      (bid_cost),
    .bid_lid       (bid_lid),
    .next_found    (next_found),
    .next_cost     (next_cost),
    .next_lid      (next_lid),
    .more          (more),
    .credit        (rbd_credit),
    .enqueue_valid (enqueue_valid),
    .enqueue_sid   (enqueue_sid),
    .enqueue_cost  (enqueue_cost),
    .enqueue_lid   (enqueue_lid),
    .lookup_valid  (lookup_valid),
    .lookup_lid    (lookup_lid),
    .lookup_owned  (lookup_owned),
    .lookup_owner  (lookup_owner)
  );

  // SCAN
  logic                  owned_valid;
  logic [ID_BITS-1:0]    owned_sid;
  logic [SLOT_BITS-1:0]  owned_slot;
  logic [63:0]           owned_record;
  logic                  owned_ready;
  logic [SLOT_BITS-1:0]  read_slot;
  logic                  fused_taken;

  daf_assoc_scan u_scan (
    .clk              (core_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .arrive           (scan_arrive),
    .arrive_lid       (arrive_lid),
    .arrive_record    (arrive_record),
    .result_valid     (scan_valid),
    .hit              (hit),
    .lookup_valid     (lookup_valid),
    .lookup_lid       (lookup_lid),
    .lookup_owned     (lookup_owned),
    .lookup_owner     (lookup_owner),
    .owned_valid      (owned_valid),
    .owned_sid        (owned_sid),
    .owned_slot       (owned_slot),
    .owned_record     (owned_record),
    .owned_ready      (owned_ready),
    .read_valid       (stg_read_valid),
    .read_slot        (read_slot),
    .read_ready       (stg_read_ready),
    .lng_valid        (lng_valid),
    .lng_record       (lng_record),
    .lng_ready        (lng_ready),
    .scan_credit      (ctl_scan_credit)
  );

  // MERGE
  daf_assoc_merge u_merge (
    .clk              (core_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .request_valid    (owned_valid),
    .request_sid      (owned_sid),
    .request_slot     (owned_slot),
    .request_record   (owned_record),
    .request_ready    (owned_ready),
    .stg_read_valid   (stg_read_valid),
    .stg_read_sid     (stg_read_sid),
    .read_slot        (read_slot),
    .stg_read_ready   (stg_read_ready),
    .stg_data_valid   (stg_data_valid),
    .stg_data_record  (stg_data_record),
    .stg_fused_valid  (stg_fused_valid),
    .stg_fused_sid    (stg_fused_sid),
    .stg_fused_record (stg_fused_record),
    .stg_fused_ready  (stg_fused_ready),
    .fused_taken      (fused_taken)
  );

  // STATUS COUNTERS
  logic [TALLY_BITS-1:0] gated;
  logic [16:0]           gated_sum;

  always_comb begin
    gated = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      gated = gated + TALLY_BITS'(hit[i]);
    end
  end

  assign gated_sum = {1'b0, sts_gated_count} + 17'(gated);

  always_ff @(posedge core_clk) begin
    if (reset || clear) begin
      sts_fused_count <= '0;
      sts_rebid_count <= '0;
      sts_gated_count <= '0;
    end else begin
      if (fused_taken) begin
        sts_fused_count <= sts_fused_count + 1'b1;
      end
      if (query_rebid && !(&sts_rebid_count)) begin
        sts_rebid_count <= sts_rebid_count + 1'b1;
      end
      if (query_valid && !query_rebid) begin
        sts_gated_count <= gated_sum[16] ? 16'hFFFF : gated_sum[15:0];
      end
    end
  end

  // ASSERTIONS
  candidate_buses_arrive_together: assert property (
    @(posedge core_clk) disable iff (reset || !$past(1'b1, POWER_UP_EDGES))
    cand0_valid == cand1_valid && cand0_valid == cand2_valid && cand0_valid == cand3_valid
    && (!cand0_valid || (cand0_tag == cand1_tag && cand0_tag == cand2_tag && cand0_tag == cand3_tag
                         && cand0_sid == cand1_sid && cand0_sid == cand2_sid && cand0_sid == cand3_sid))
  );

  rebid_results_return_in_issue_order: assert property (
    @(posedge core_clk) disable iff (reset || !$past(1'b1, POWER_UP_EDGES))
    !(query_rebid)
    || (result_sid == floor_sid)
  );

endmodule
