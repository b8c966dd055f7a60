// Cheapest and second cheapest candidates above the floor of each query, in (cost, long id) order.
module daf_assoc_select
  import daf_pkg::*;
#(
  localparam int KEY_BITS = COST_BITS + ID_BITS
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,
  input  logic                                  query_valid,     // tag 1 or 2 result
  input  logic                                  query_rebid,
  input  logic [ID_BITS-1:0]                    query_sid,
  input  logic [CANDIDATES-1:0]                 hit,
  input  logic [CANDIDATES-1:0][ID_BITS-1:0]    lid,
  input  logic [CANDIDATES-1:0][COST_BITS-1:0]  cost,
  input  logic [KEY_BITS-1:0]                   floor_key,       // rebid floor (cost, long id)
  input  logic                                  forget,          // table clear
  output logic                                  bid_valid,
  output logic                                  bid_found,
  output logic [ID_BITS-1:0]                    bid_sid,
  output logic [COST_BITS-1:0]                  bid_cost,
  output logic [ID_BITS-1:0]                    bid_lid,
  output logic                                  next_found,      // second cheapest
  output logic [COST_BITS-1:0]                  next_cost,
  output logic [ID_BITS-1:0]                    next_lid,
  output logic                                  more            // a third candidate exists
);

  localparam int TOTAL_LEVELS = $clog2(CANDIDATES);
  localparam int PADDED = 1 << TOTAL_LEVELS;
  localparam int SECOND_LEVELS = (TOTAL_LEVELS >= 3) ? 2 : TOTAL_LEVELS - 1;
  localparam int FINAL_LEVELS = TOTAL_LEVELS - 1 - SECOND_LEVELS;
  localparam int FIRST_OUTPUTS = PADDED >> 1;
  localparam int SECOND_OUTPUTS = FIRST_OUTPUTS >> SECOND_LEVELS;

  // BID SLOTS
  // Slot i keeps the latest first bid made from candidate position i (lane, way): its long, cost and short.
  // The long's price entry is at most that bid from then on, since the entry is the least bid made on it.
  // Keys carry their position below the long id, so the bid's slot is known without a search.
  localparam int POS_BITS = $clog2(CANDIDATES);
  localparam int PKEY_BITS = KEY_BITS + POS_BITS;

  logic [CANDIDATES-1:0]                 slot_valid;
  logic [CANDIDATES-1:0][ID_BITS-1:0]    slot_lid;
  logic [CANDIDATES-1:0][COST_BITS-1:0]  slot_cost;
  logic [CANDIDATES-1:0][ID_BITS-1:0]    slot_sid;
  logic [POS_BITS-1:0]                   bid_pos;

  // FLOOR AND FIRST LEVEL
  logic [PADDED-1:0]                found;
  logic [PADDED-1:0][PKEY_BITS-1:0] key;
  logic [FIRST_OUTPUTS-1:0]         first_found;
  logic [FIRST_OUTPUTS-1:0][PKEY_BITS-1:0] first_key;
  logic [FIRST_OUTPUTS-1:0]         first_second_found;
  logic [FIRST_OUTPUTS-1:0][PKEY_BITS-1:0] first_second_key;

  always_comb begin
    found = '0;
    key = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      key[i] = {cost[i], lid[i], POS_BITS'(i)};
      found[i] = hit[i] && (!query_rebid || {cost[i], lid[i]} > floor_key);
    end
  end

  daf_assoc_minimum #(
    .COUNT    (PADDED),
    .LEVELS   (1),
    .KEY_BITS (PKEY_BITS)
  ) u_first (
    .in_found         (found),
    .in_key           (key),
    .in_second_found  ('0),
    .in_second_key    ('0),
    .out_found        (first_found),
    .out_key          (first_key),
    .out_second_found (first_second_found),
    .out_second_key   (first_second_key)
  );

  // STAGE ONE
  logic                                   stage_one_valid;
  logic [ID_BITS-1:0]                     stage_one_sid;
  logic [FIRST_OUTPUTS-1:0]               stage_one_found;
  logic [FIRST_OUTPUTS-1:0][PKEY_BITS-1:0] stage_one_key;
  logic [FIRST_OUTPUTS-1:0]               stage_one_second_found;
  logic [FIRST_OUTPUTS-1:0][PKEY_BITS-1:0] stage_one_second_key;
  logic                                   clk_stage_one;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_one_valid <= 1'b0;
    end else begin
      stage_one_valid <= query_valid;
    end
  end

  daf_clock_gate u_gate_stage_one (
    .clk         (clk),
    .enable      (query_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_stage_one)
  );

  always_ff @(posedge clk_stage_one) begin
    stage_one_sid <= query_sid;
    stage_one_found <= first_found;
    stage_one_key <= first_key;
    stage_one_second_found <= first_second_found;
    stage_one_second_key <= first_second_key;
  end

  // KNOWN LOSSES
  // A candidate whose (cost, short id) lies above the bid in its position's slot, on the same long, would
  // lose, and prices only fall, so it is dropped as if it had been bid on and lost. The drop is made on the
  // first level's pairs, a cycle after arrival, so the slots hold the bids of every query up to two ahead
  // of this one. A pair whose smaller key is dropped moves its larger key up.
  logic [FIRST_OUTPUTS-1:0]                kept_found;
  logic [FIRST_OUTPUTS-1:0][PKEY_BITS-1:0] kept_key;
  logic [FIRST_OUTPUTS-1:0]                kept_second_found;
  logic [FIRST_OUTPUTS-1:0][PKEY_BITS-1:0] kept_second_key;

  function automatic logic lost(input logic [PKEY_BITS-1:0] k, input logic [ID_BITS-1:0] sid,
                                input logic held, input logic [ID_BITS-1:0] held_lid,
                                input logic [COST_BITS-1:0] held_cost, input logic [ID_BITS-1:0] held_sid);
    return held && held_lid == k[POS_BITS+:ID_BITS]
        && {k[POS_BITS+ID_BITS+:COST_BITS], sid} > {held_cost, held_sid};
  endfunction

  for (genvar p = 0; p < FIRST_OUTPUTS; p++) begin : g_drop
    logic [POS_BITS-1:0] pa;
    logic [POS_BITS-1:0] pb;
    logic drop_a;
    logic drop_b;
    // Both keys of pair p come from positions 2p and 2p + 1.
    assign pa = {POS_BITS'(p)} << 1 | POS_BITS'(stage_one_key[p][0]);
    assign pb = {POS_BITS'(p)} << 1 | POS_BITS'(stage_one_second_key[p][0]);
    assign drop_a = lost(stage_one_key[p], stage_one_sid,
                         slot_valid[pa], slot_lid[pa], slot_cost[pa], slot_sid[pa]);
    assign drop_b = lost(stage_one_second_key[p], stage_one_sid,
                         slot_valid[pb], slot_lid[pb], slot_cost[pb], slot_sid[pb]);
    always_comb begin
      if (stage_one_found[p] && !drop_a) begin
        kept_found[p] = 1'b1;
        kept_key[p] = stage_one_key[p];
        kept_second_found[p] = stage_one_second_found[p] && !drop_b;
      end else begin
        kept_found[p] = stage_one_second_found[p] && !drop_b;
        kept_key[p] = stage_one_second_key[p];
        kept_second_found[p] = 1'b0;
      end
      kept_second_key[p] = stage_one_second_key[p];
    end
  end

  // CANDIDATES BEYOND THE SECOND
  logic [$clog2(CANDIDATES+1)-1:0] found_count;

  always_comb begin
    found_count = '0;
    for (int i = 0; i < FIRST_OUTPUTS; i++) begin
      found_count = found_count + $bits(found_count)'(kept_found[i])
                  + $bits(found_count)'(kept_second_found[i]);
    end
  end

  // SECOND LEVELS
  logic [SECOND_OUTPUTS-1:0]               second_found;
  logic [SECOND_OUTPUTS-1:0][PKEY_BITS-1:0] second_key;
  logic [SECOND_OUTPUTS-1:0]               second_second_found;
  logic [SECOND_OUTPUTS-1:0][PKEY_BITS-1:0] second_second_key;

  daf_assoc_minimum #(
    .COUNT    (FIRST_OUTPUTS),
    .LEVELS   (SECOND_LEVELS),
    .KEY_BITS (PKEY_BITS)
  ) u_second (
    .in_found         (kept_found),
    .in_key           (kept_key),
    .in_second_found  (kept_second_found),
    .in_second_key    (kept_second_key),
    .out_found        (second_found),
    .out_key          (second_key),
    .out_second_found (second_second_found),
    .out_second_key   (second_second_key)
  );

  // STAGE TWO
  logic                                    stage_two_valid;
  logic [ID_BITS-1:0]                      stage_two_sid;
  logic [SECOND_OUTPUTS-1:0]               stage_two_found;
  logic [SECOND_OUTPUTS-1:0][PKEY_BITS-1:0] stage_two_key;
  logic [SECOND_OUTPUTS-1:0]               stage_two_second_found;
  logic [SECOND_OUTPUTS-1:0][PKEY_BITS-1:0] stage_two_second_key;
  logic                                    stage_two_more;
  logic                                    clk_stage_two;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_two_valid <= 1'b0;
    end else begin
      stage_two_valid <= stage_one_valid;
    end
  end

  daf_clock_gate u_gate_stage_two (
    .clk         (clk),
    .enable      (stage_one_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_stage_two)
  );

  always_ff @(posedge clk_stage_two) begin
    stage_two_sid <= stage_one_sid;
    stage_two_found <= second_found;
    stage_two_key <= second_key;
    stage_two_second_found <= second_second_found;
    stage_two_second_key <= second_second_key;
    stage_two_more <= found_count > $bits(found_count)'(2);
  end

  // FINAL LEVELS
  logic                found_final;
  logic [PKEY_BITS-1:0] key_final;
  logic                second_found_final;
  logic [PKEY_BITS-1:0] second_key_final;

  daf_assoc_minimum #(
    .COUNT    (SECOND_OUTPUTS),
    .LEVELS   (FINAL_LEVELS),
    .KEY_BITS (PKEY_BITS)
  ) u_final (
    .in_found         (stage_two_found),
    .in_key           (stage_two_key),
    .in_second_found  (stage_two_second_found),
    .in_second_key    (stage_two_second_key),
    .out_found        (found_final),
    .out_key          (key_final),
    .out_second_found (second_found_final),
    .out_second_key   (second_key_final)
  );

  // LATEST BID
  // The bid of the query one ahead reaches no slot in time, so the cheapest candidate is checked against it
  // here. If it would lose, the second cheapest is bid instead and no next candidate is kept: the third is
  // not known here, so a loss of that bid sends the short to a rebid when more candidates remain.
  logic                  last_valid;
  logic [ID_BITS-1:0]    last_lid;
  logic [COST_BITS-1:0]  last_cost;
  logic [ID_BITS-1:0]    last_sid;
  logic                  skip;
  logic [PKEY_BITS-1:0]  bid_key;

  assign skip = found_final && last_valid && last_lid == key_final[POS_BITS+:ID_BITS]
             && {key_final[POS_BITS+ID_BITS+:COST_BITS], stage_two_sid} > {last_cost, last_sid};
  assign bid_key = skip ? second_key_final : key_final;

  assign bid_valid = stage_two_valid;
  assign bid_found = stage_two_valid && (skip ? second_found_final : found_final);
  assign bid_sid = stage_two_sid;
  assign bid_cost = bid_key[POS_BITS+ID_BITS+:COST_BITS];
  assign bid_lid = bid_key[POS_BITS+:ID_BITS];
  assign bid_pos = bid_key[POS_BITS-1:0];
  assign next_found = stage_two_valid && second_found_final && !skip;
  assign next_cost = second_key_final[POS_BITS+ID_BITS+:COST_BITS];
  assign next_lid = second_key_final[POS_BITS+:ID_BITS];
  assign more = stage_two_more;

  always_ff @(posedge clk) begin
    if (reset || forget) begin
      last_valid <= 1'b0;
      slot_valid <= '0;
    end else begin
      last_valid <= bid_found;
      if (bid_found) begin
        slot_valid[bid_pos] <= 1'b1;
      end
    end
  end

  logic clk_slot;

  daf_clock_gate u_gate_slot (
    .clk         (clk),
    .enable      (bid_found),
    .test_enable (scan_en),
    .gated_clk   (clk_slot)
  );

  always_ff @(posedge clk_slot) begin
    last_lid <= bid_lid;
    last_cost <= bid_cost;
    last_sid <= bid_sid;
    slot_lid[bid_pos] <= bid_lid;
    slot_cost[bid_pos] <= bid_cost;
    slot_sid[bid_pos] <= bid_sid;
  end

endmodule
