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

  // Keys carry their candidate position below the long id, so a bid's slot is known without a search.
  localparam int POS_BITS = $clog2(CANDIDATES);
  localparam int PKEY_BITS = KEY_BITS + POS_BITS;
  localparam int PAIRS = CANDIDATES / 2;
  localparam int GROUPS = CANDIDATES / 8;

  // BID SLOTS
  // Slot i keeps the latest first bid made from candidate position i (lane, way). A price entry is the least
  // bid ever made on it, so the entry of the slot's long lies at or below the kept bid from then on, and a
  // candidate above that bid on the same long would lose. Such candidates are dropped as if they had been
  // bid on and lost: at arrival against the slots (queries three and more ahead), one cycle later against
  // the bid of the query two ahead, and the cheapest one at the last level against the bid just made.
  logic [CANDIDATES-1:0]                 slot_valid;
  logic [CANDIDATES-1:0][ID_BITS-1:0]    slot_lid;
  logic [CANDIDATES-1:0][COST_BITS-1:0]  slot_cost;
  logic [CANDIDATES-1:0][ID_BITS-1:0]    slot_sid;
  logic                                  last_valid;
  logic [ID_BITS-1:0]                    last_lid;
  logic [COST_BITS-1:0]                  last_cost;
  logic [ID_BITS-1:0]                    last_sid;

  function automatic logic above_last(input logic [PKEY_BITS-1:0] key, input logic sid_above);
    logic [COST_BITS-1:0] key_cost;
    key_cost = key[POS_BITS+ID_BITS+:COST_BITS];
    return last_valid && key[POS_BITS+:ID_BITS] == last_lid
        && (key_cost > last_cost || (key_cost == last_cost && sid_above));
  endfunction

  // FLOOR, SLOTS AND FIRST LEVEL
  logic [CANDIDATES-1:0]                  found;
  logic [CANDIDATES-1:0][PKEY_BITS-1:0]   key;
  logic [PAIRS-1:0]                       first_found;
  logic [PAIRS-1:0][PKEY_BITS-1:0]        first_key;
  logic [PAIRS-1:0]                       first_second_found;
  logic [PAIRS-1:0][PKEY_BITS-1:0]        first_second_key;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      key[i] = {cost[i], lid[i], POS_BITS'(i)};
      found[i] = hit[i] && (!query_rebid || {cost[i], lid[i]} > floor_key)
              && !(slot_valid[i] && slot_lid[i] == lid[i] && {cost[i], query_sid} > {slot_cost[i], slot_sid[i]});
    end
  end

  daf_assoc_minimum #(
    .COUNT    (CANDIDATES),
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
  logic                              stage_one_valid;
  logic [ID_BITS-1:0]                stage_one_sid;
  logic [PAIRS-1:0]                  stage_one_found;
  logic [PAIRS-1:0][PKEY_BITS-1:0]   stage_one_key;
  logic [PAIRS-1:0]                  stage_one_second_found;
  logic [PAIRS-1:0][PKEY_BITS-1:0]   stage_one_second_key;
  logic                              clk_stage_one;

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

  // BID OF THE QUERY TWO AHEAD
  // The drop only clears found flags, and the merge below compares every key of two pairs while the flags
  // settle, so a pair may lose its smaller key and keep its larger one.
  logic                   one_sid_above;
  logic [PAIRS-1:0]       small_kept;
  logic [PAIRS-1:0]       large_kept;

  assign one_sid_above = stage_one_sid > last_sid;

  for (genvar p = 0; p < PAIRS; p++) begin : g_drop
    assign small_kept[p] = stage_one_found[p] && !above_last(stage_one_key[p], one_sid_above);
    assign large_kept[p] = stage_one_second_found[p] && !above_last(stage_one_second_key[p], one_sid_above);
  end

  logic [$clog2(CANDIDATES+1)-1:0] found_count;

  always_comb begin
    found_count = '0;
    for (int p = 0; p < PAIRS; p++) begin
      found_count = found_count + $bits(found_count)'(small_kept[p]) + $bits(found_count)'(large_kept[p]);
    end
  end

  // MERGE OF PAIRS
  // Node n takes the two smallest of pairs 2n and 2n+1, each sorted, with any of the four keys dropped.
  logic [PAIRS/2-1:0]                merge_found;
  logic [PAIRS/2-1:0][PKEY_BITS-1:0] merge_key;
  logic [PAIRS/2-1:0]                merge_second_found;
  logic [PAIRS/2-1:0][PKEY_BITS-1:0] merge_second_key;

  for (genvar n = 0; n < PAIRS / 2; n++) begin : g_merge
    logic [PKEY_BITS-1:0] a1;
    logic [PKEY_BITS-1:0] a2;
    logic [PKEY_BITS-1:0] b1;
    logic [PKEY_BITS-1:0] b2;
    logic                 a1_below_b1;
    logic                 a1_below_b2;
    logic                 a2_below_b1;
    logic                 a2_below_b2;
    logic                 a_found;       // the smaller kept key of each pair
    logic                 b_found;
    logic [PKEY_BITS-1:0] a_key;
    logic [PKEY_BITS-1:0] b_key;
    logic                 a_more;        // both keys of the pair kept
    logic                 b_more;
    logic                 a_first;
    logic                 a2_below_b;
    logic                 b2_below_a;

    assign a1 = stage_one_key[2*n];
    assign a2 = stage_one_second_key[2*n];
    assign b1 = stage_one_key[2*n+1];
    assign b2 = stage_one_second_key[2*n+1];
    assign a1_below_b1 = a1 < b1;
    assign a1_below_b2 = a1 < b2;
    assign a2_below_b1 = a2 < b1;
    assign a2_below_b2 = a2 < b2;

    assign a_found = small_kept[2*n] || large_kept[2*n];
    assign b_found = small_kept[2*n+1] || large_kept[2*n+1];
    assign a_key = small_kept[2*n] ? a1 : a2;
    assign b_key = small_kept[2*n+1] ? b1 : b2;
    assign a_more = small_kept[2*n] && large_kept[2*n];
    assign b_more = small_kept[2*n+1] && large_kept[2*n+1];

    always_comb begin
      case ({small_kept[2*n], small_kept[2*n+1]})
        2'b11: a_first = a1_below_b1;
        2'b10: a_first = a1_below_b2;
        2'b01: a_first = a2_below_b1;
        default: a_first = a2_below_b2;
      endcase
    end

    assign a2_below_b = small_kept[2*n+1] ? a2_below_b1 : a2_below_b2;
    assign b2_below_a = small_kept[2*n] ? !a1_below_b2 : !a2_below_b2;

    always_comb begin
      merge_found[n] = a_found || b_found;
      if (a_found && (!b_found || a_first)) begin
        merge_key[n] = a_key;
        merge_second_found[n] = a_more || b_found;
        merge_second_key[n] = (a_more && (!b_found || a2_below_b)) ? a2 : b_key;
      end else begin
        merge_key[n] = b_key;
        merge_second_found[n] = b_more || a_found;
        merge_second_key[n] = (b_more && (!a_found || b2_below_a)) ? b2 : a_key;
      end
    end
  end

  logic [GROUPS-1:0]                 second_found;
  logic [GROUPS-1:0][PKEY_BITS-1:0]  second_key;
  logic [GROUPS-1:0]                 second_second_found;
  logic [GROUPS-1:0][PKEY_BITS-1:0]  second_second_key;

  daf_assoc_minimum #(
    .COUNT    (PAIRS / 2),
    .LEVELS   (1),
    .KEY_BITS (PKEY_BITS)
  ) u_second (
    .in_found         (merge_found),
    .in_key           (merge_key),
    .in_second_found  (merge_second_found),
    .in_second_key    (merge_second_key),
    .out_found        (second_found),
    .out_key          (second_key),
    .out_second_found (second_second_found),
    .out_second_key   (second_second_key)
  );

  // STAGE TWO
  logic                               stage_two_valid;
  logic [ID_BITS-1:0]                 stage_two_sid;
  logic [GROUPS-1:0]                  stage_two_found;
  logic [GROUPS-1:0][PKEY_BITS-1:0]   stage_two_key;
  logic [GROUPS-1:0]                  stage_two_second_found;
  logic [GROUPS-1:0][PKEY_BITS-1:0]   stage_two_second_key;
  logic                               stage_two_more;
  logic                               clk_stage_two;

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

  // LAST LEVEL AND LATEST BID
  // The bid made in the cycle before reaches no slot in time. Each of the four keys is checked against it
  // while the last compare runs. If the cheapest would lose, the second cheapest is bid instead and no next
  // candidate is kept, since the third is not known here; a loss of that bid then goes to a rebid when more
  // candidates remain.
  logic                 two_sid_above;
  logic [PKEY_BITS-1:0] a1;
  logic [PKEY_BITS-1:0] a2;
  logic [PKEY_BITS-1:0] b1;
  logic [PKEY_BITS-1:0] b2;
  logic                 a1_lost;
  logic                 a2_lost;
  logic                 b1_lost;
  logic                 b2_lost;
  logic                 take_a;
  logic                 a2_first;      // a's runner-up below b's smallest
  logic                 b2_first;
  logic                 found_final;
  logic [PKEY_BITS-1:0] key_final;
  logic                 lost_final;
  logic                 second_found_final;
  logic [PKEY_BITS-1:0] second_key_final;
  logic                 skip;
  logic [PKEY_BITS-1:0] bid_key;
  logic [POS_BITS-1:0]  bid_pos;

  assign two_sid_above = stage_two_sid > last_sid;
  assign a1 = stage_two_key[0];
  assign a2 = stage_two_second_key[0];
  assign b1 = stage_two_key[1];
  assign b2 = stage_two_second_key[1];
  assign a1_lost = above_last(a1, two_sid_above);
  assign a2_lost = above_last(a2, two_sid_above);
  assign b1_lost = above_last(b1, two_sid_above);
  assign b2_lost = above_last(b2, two_sid_above);

  assign take_a = stage_two_found[0] && (!stage_two_found[1] || a1 < b1);
  assign a2_first = stage_two_second_found[0] && (!stage_two_found[1] || a2 < b1);
  assign b2_first = stage_two_second_found[1] && (!stage_two_found[0] || b2 < a1);

  always_comb begin
    found_final = stage_two_found[0] || stage_two_found[1];
    if (take_a) begin
      key_final = a1;
      lost_final = a1_lost;
      second_found_final = stage_two_second_found[0] || stage_two_found[1];
      second_key_final = a2_first ? a2 : b1;
    end else begin
      key_final = b1;
      lost_final = b1_lost;
      second_found_final = stage_two_second_found[1] || (stage_two_found[0] && stage_two_found[1]);
      second_key_final = b2_first ? b2 : a1;
    end
  end

  assign skip = found_final && lost_final;
  assign bid_key = skip ? second_key_final : key_final;
  assign bid_pos = bid_key[POS_BITS-1:0];

  assign bid_valid = stage_two_valid;
  assign bid_found = stage_two_valid && (skip ? second_found_final : found_final);
  assign bid_sid = stage_two_sid;
  assign bid_cost = bid_key[POS_BITS+ID_BITS+:COST_BITS];
  assign bid_lid = bid_key[POS_BITS+:ID_BITS];
  assign next_found = stage_two_valid && second_found_final && !skip;
  assign next_cost = second_key_final[POS_BITS+ID_BITS+:COST_BITS];
  assign next_lid = second_key_final[POS_BITS+:ID_BITS];
  assign more = stage_two_more;

  // SLOT AND LATEST BID REGISTERS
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

  // ASSERTIONS
  four_levels_of_candidates: assert property (
    @(posedge clk) disable iff (reset || !$past(1'b1, POWER_UP_EDGES))
    CANDIDATES == 16
  );

endmodule
