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
  input  logic [3:0]                            known_valid,     // entry after each bank's latest bid
  input  logic [3:0][7:0]                       known_index,
  input  logic [3:0]                            known_owned,
  input  logic [3:0][COST_BITS-1:0]             known_cost,
  input  logic [3:0][ID_BITS-1:0]               known_owner,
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

  // KNOWN LOSSES
  // A candidate whose entry a bank has just shown held by a cheaper (cost, short id) would lose its bid,
  // and prices only fall, so it is dropped from the set as if it had been bid on and lost. Costs are
  // compared on their low byte when both lie below 256, and a cost from 256 up is beaten by a held cost
  // below it. Any other pair keeps its candidate, which the bid then settles.
  localparam int LOW_BITS = 8;

  logic [3:0]                       sid_above;
  logic [3:0]                       known_low;
  logic [CANDIDATES-1:0]            beaten;

  for (genvar b = 0; b < 4; b++) begin : g_known
    logic [COST_BITS-1:0] held;

    assign held = known_cost[b];
    assign sid_above[b] = query_sid > known_owner[b];
    assign known_low[b] = known_valid[b] && known_owned[b] && held[COST_BITS-1:LOW_BITS] == '0;
  end

  for (genvar i = 0; i < CANDIDATES; i++) begin : g_beaten
    logic [ID_BITS-1:0]   long_id;
    logic [COST_BITS-1:0] bid;
    logic [1:0]           bank;
    logic [7:0]           index;
    logic [COST_BITS-1:0] held;

    assign long_id = lid[i];
    assign bid = cost[i];
    assign bank = long_id[1:0];
    assign index = known_index[bank];
    assign held = known_cost[bank];
    assign beaten[i] = known_low[bank] && index == long_id[ID_BITS-1:2]
                    && (bid[COST_BITS-1:LOW_BITS] != '0
                        || {bid[LOW_BITS-1:0], sid_above[bank]} > {held[LOW_BITS-1:0], 1'b0});
  end

  // FLOOR AND FIRST LEVEL
  logic [PADDED-1:0]                found;
  logic [PADDED-1:0][KEY_BITS-1:0]  key;
  logic [FIRST_OUTPUTS-1:0]         first_found;
  logic [FIRST_OUTPUTS-1:0][KEY_BITS-1:0] first_key;
  logic [FIRST_OUTPUTS-1:0]         first_second_found;
  logic [FIRST_OUTPUTS-1:0][KEY_BITS-1:0] first_second_key;

  always_comb begin
    found = '0;
    key = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      key[i] = {cost[i], lid[i]};
      found[i] = hit[i] && (!query_rebid || key[i] > floor_key) && !beaten[i];
    end
  end

  daf_assoc_minimum #(
    .COUNT    (PADDED),
    .LEVELS   (1),
    .KEY_BITS (KEY_BITS)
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
  logic [FIRST_OUTPUTS-1:0][KEY_BITS-1:0] stage_one_key;
  logic [FIRST_OUTPUTS-1:0]               stage_one_second_found;
  logic [FIRST_OUTPUTS-1:0][KEY_BITS-1:0] stage_one_second_key;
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

  // CANDIDATES BEYOND THE SECOND
  logic [$clog2(CANDIDATES+1)-1:0] found_count;

  always_comb begin
    found_count = '0;
    for (int i = 0; i < FIRST_OUTPUTS; i++) begin
      found_count = found_count + $bits(found_count)'(stage_one_found[i])
                  + $bits(found_count)'(stage_one_second_found[i]);
    end
  end

  // SECOND LEVELS
  logic [SECOND_OUTPUTS-1:0]               second_found;
  logic [SECOND_OUTPUTS-1:0][KEY_BITS-1:0] second_key;
  logic [SECOND_OUTPUTS-1:0]               second_second_found;
  logic [SECOND_OUTPUTS-1:0][KEY_BITS-1:0] second_second_key;

  daf_assoc_minimum #(
    .COUNT    (FIRST_OUTPUTS),
    .LEVELS   (SECOND_LEVELS),
    .KEY_BITS (KEY_BITS)
  ) u_second (
    .in_found         (stage_one_found),
    .in_key           (stage_one_key),
    .in_second_found  (stage_one_second_found),
    .in_second_key    (stage_one_second_key),
    .out_found        (second_found),
    .out_key          (second_key),
    .out_second_found (second_second_found),
    .out_second_key   (second_second_key)
  );

  // STAGE TWO
  logic                                    stage_two_valid;
  logic [ID_BITS-1:0]                      stage_two_sid;
  logic [SECOND_OUTPUTS-1:0]               stage_two_found;
  logic [SECOND_OUTPUTS-1:0][KEY_BITS-1:0] stage_two_key;
  logic [SECOND_OUTPUTS-1:0]               stage_two_second_found;
  logic [SECOND_OUTPUTS-1:0][KEY_BITS-1:0] stage_two_second_key;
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
  logic [KEY_BITS-1:0] key_final;
  logic                second_found_final;
  logic [KEY_BITS-1:0] second_key_final;

  daf_assoc_minimum #(
    .COUNT    (SECOND_OUTPUTS),
    .LEVELS   (FINAL_LEVELS),
    .KEY_BITS (KEY_BITS)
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

  assign bid_valid = stage_two_valid;
  assign bid_found = stage_two_valid && found_final;
  assign bid_sid = stage_two_sid;
  assign bid_cost = key_final[KEY_BITS-1:ID_BITS];
  assign bid_lid = key_final[ID_BITS-1:0];
  assign next_found = stage_two_valid && second_found_final;
  assign next_cost = second_key_final[KEY_BITS-1:ID_BITS];
  assign next_lid = second_key_final[ID_BITS-1:0];
  assign more = stage_two_more;

endmodule
