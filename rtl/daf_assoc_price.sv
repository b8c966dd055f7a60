// Price table of four bank pipelines fed by first bids and retries, with the outcome of every bid.
module daf_assoc_price
  import daf_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        clear_request,   // ctl_clear pin
  input  logic                        flush,           // ctl_clear, registered
  output logic                        table_ready,
  // FIRST BID IN
  input  logic                        bid_valid,
  input  logic                        bid_found,
  input  logic [ID_BITS-1:0]          bid_sid,
  input  logic [COST_BITS-1:0]        bid_cost,
  input  logic [ID_BITS-1:0]          bid_lid,
  input  logic                        next_found,
  input  logic [COST_BITS-1:0]        next_cost,
  input  logic [ID_BITS-1:0]          next_lid,
  input  logic                        more,
  // OUTCOME
  output logic                        credit,          // rbd_credit pin
  output logic [1:0]                  enqueue_valid,   // first-bid outcome, retry outcome
  output logic [1:0][ID_BITS-1:0]     enqueue_sid,
  output logic [1:0][COST_BITS-1:0]   enqueue_cost,
  output logic [1:0][ID_BITS-1:0]     enqueue_lid,
  // SCAN LOOKUP
  input  logic                        lookup_valid,
  input  logic [ID_BITS-1:0]          lookup_lid,
  output logic                        lookup_owned,    // valid the cycle after
  output logic [ID_BITS-1:0]          lookup_owner
);

  localparam int BANKS = 4;
  localparam int WORD_BITS = 7;
  localparam int INDEX_BITS = WORD_BITS + 1;

  // CLEAR SEQUENCE
  logic [WORD_BITS-1:0] clear_word;
  logic                 clearing;

  assign clearing = !table_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_ready <= 1'b0;
      clear_word <= '0;
    end else if (clear_request) begin
      table_ready <= 1'b0;
      clear_word <= '0;
    end else if (clearing) begin
      clear_word <= clear_word + 1'b1;
      if (&clear_word) begin
        table_ready <= 1'b1;
      end
    end
  end

  // ISSUE STAGE
  logic                  issue_active;
  logic                  issue_found;
  logic [ID_BITS-1:0]    issue_sid;
  logic [COST_BITS-1:0]  issue_cost;
  logic [ID_BITS-1:0]    issue_lid;
  logic                  issue_next_found;
  logic [COST_BITS-1:0]  issue_next_cost;
  logic [ID_BITS-1:0]    issue_next_lid;
  logic                  issue_more;
  logic                  clk_issue;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_active <= 1'b0;
      issue_found <= 1'b0;
    end else begin
      issue_active <= bid_valid;
      issue_found <= bid_found;
    end
  end

  daf_clock_gate u_gate_issue (
    .clk         (clk),
    .enable      (bid_found),
    .test_enable (scan_en),
    .gated_clk   (clk_issue)
  );

  always_ff @(posedge clk_issue) begin
    issue_sid <= bid_sid;
    issue_cost <= bid_cost;
    issue_lid <= bid_lid;
    issue_next_found <= next_found;
    issue_next_cost <= next_cost;
    issue_next_lid <= next_lid;
    issue_more <= more;
  end

  // RETRY CONTEXTS
  logic                  allocate;
  logic [ID_BITS-1:0]    allocate_sid;
  logic [COST_BITS-1:0]  allocate_cost;
  logic [ID_BITS-1:0]    allocate_lid;
  logic                  allocate_more;
  logic                  context_space;
  logic                  retry_valid;
  logic [ID_BITS-1:0]    retry_sid;
  logic [COST_BITS-1:0]  retry_cost;
  logic [ID_BITS-1:0]    retry_lid;
  logic                  retry_more;
  logic                  first_next_found;
  logic [COST_BITS-1:0]  first_next_cost;
  logic [ID_BITS-1:0]    first_next_lid;
  logic                  first_more;

  daf_assoc_retry u_retry (
    .clk           (clk),
    .reset         (reset),
    .flush         (flush),
    .scan_en       (scan_en),
    .allocate      (allocate),
    .allocate_sid  (allocate_sid),
    .allocate_cost (allocate_cost),
    .allocate_lid  (allocate_lid),
    .allocate_more (allocate_more),
    .space         (context_space),
    .blocked_valid (issue_found),
    .blocked_bank  (issue_lid[1:0]),
    .retry_valid   (retry_valid),
    .retry_sid     (retry_sid),
    .retry_cost    (retry_cost),
    .retry_lid     (retry_lid),
    .retry_more    (retry_more)
  );

  // BANKS
  logic [BANKS-1:0]                   bank_bid;
  logic [BANKS-1:0]                   bank_lookup;
  logic [INDEX_BITS-1:0]              lookup_index;
  logic [BANKS-1:0]                   bank_owned;
  logic [BANKS-1:0][ID_BITS-1:0]      bank_owner;
  logic [BANKS-1:0]                   write_valid;
  logic [BANKS-1:0]                   write_win;
  logic [BANKS-1:0]                   write_displaced;
  logic [BANKS-1:0][ID_BITS-1:0]      write_sid;
  logic [BANKS-1:0][COST_BITS-1:0]    write_cost;
  logic [BANKS-1:0][INDEX_BITS-1:0]   write_index;

  assign lookup_index = lookup_lid[ID_BITS-1:2];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                  first_here;
    logic [ID_BITS-1:0]    sid;
    logic [COST_BITS-1:0]  cost;
    logic [INDEX_BITS-1:0] index;

    // A retry never meets a first bid in its bank, so the first bid steers the mux.
    assign first_here = issue_found && issue_lid[1:0] == 2'(b);
    assign bank_bid[b] = first_here || (retry_valid && retry_lid[1:0] == 2'(b));
    assign bank_lookup[b] = lookup_valid && lookup_lid[1:0] == 2'(b);
    assign sid = first_here ? issue_sid : retry_sid;
    assign cost = first_here ? issue_cost : retry_cost;
    assign index = first_here ? issue_lid[ID_BITS-1:2] : retry_lid[ID_BITS-1:2];

    daf_assoc_bank u_bank (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .clearing        (clearing),
      .clear_word      (clear_word),
      .bid_valid       (bank_bid[b]),
      .bid_sid         (sid),
      .bid_cost        (cost),
      .bid_index       (index),
      .lookup_valid    (bank_lookup[b]),
      .lookup_index    (lookup_index),
      .lookup_owned    (bank_owned[b]),
      .lookup_owner    (bank_owner[b]),
      .write_valid     (write_valid[b]),
      .write_win       (write_win[b]),
      .write_displaced (write_displaced[b]),
      .write_sid       (write_sid[b]),
      .write_cost      (write_cost[b]),
      .write_index     (write_index[b])
    );
  end

  // SCAN LOOKUP RESULT
  logic [1:0] lookup_bank;

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      lookup_bank <= lookup_lid[1:0];
    end
  end

  assign lookup_owned = bank_owned[lookup_bank];
  assign lookup_owner = bank_owner[lookup_bank];

  // OUTCOME TRACKING
  // The bank and the second candidate of each bid follow it through the compare and write stages.
  logic                  compare_first_active;
  logic                  compare_first_found;
  logic [1:0]            compare_first_bank;
  logic [ID_BITS-1:0]    compare_first_sid;
  logic                  compare_next_found;
  logic [COST_BITS-1:0]  compare_next_cost;
  logic [ID_BITS-1:0]    compare_next_lid;
  logic                  compare_more;
  logic                  compare_retry;
  logic [1:0]            compare_retry_bank;
  logic                  compare_retry_more;
  logic                  first_active;
  logic                  first_found;
  logic [1:0]            first_bank;
  logic [ID_BITS-1:0]    first_sid;
  logic                  retry_done;
  logic [1:0]            retry_bank;
  logic                  retry_done_more;
  logic                  clk_compare_first;
  logic                  clk_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_first_active <= 1'b0;
      compare_first_found <= 1'b0;
      compare_retry <= 1'b0;
      first_active <= 1'b0;
      first_found <= 1'b0;
      retry_done <= 1'b0;
    end else begin
      compare_first_active <= issue_active;
      compare_first_found <= issue_found;
      compare_retry <= retry_valid;
      first_active <= compare_first_active;
      first_found <= compare_first_found;
      retry_done <= compare_retry;
    end
  end

  daf_clock_gate u_gate_compare_first (
    .clk         (clk),
    .enable      (issue_found),
    .test_enable (scan_en),
    .gated_clk   (clk_compare_first)
  );

  daf_clock_gate u_gate_first (
    .clk         (clk),
    .enable      (compare_first_found),
    .test_enable (scan_en),
    .gated_clk   (clk_first)
  );

  always_ff @(posedge clk_compare_first) begin
    compare_first_bank <= issue_lid[1:0];
    compare_first_sid <= issue_sid;
    compare_next_found <= issue_next_found;
    compare_next_cost <= issue_next_cost;
    compare_next_lid <= issue_next_lid;
    compare_more <= issue_more;
  end

  always_ff @(posedge clk_first) begin
    first_bank <= compare_first_bank;
    first_sid <= compare_first_sid;
    first_next_found <= compare_next_found;
    first_next_cost <= compare_next_cost;
    first_next_lid <= compare_next_lid;
    first_more <= compare_more;
  end

  // Three bits each, loaded every cycle.
  always_ff @(posedge clk) begin
    compare_retry_bank <= retry_lid[1:0];
    compare_retry_more <= retry_more;
    retry_bank <= compare_retry_bank;
    retry_done_more <= compare_retry_more;
  end

  // OUTCOMES
  logic first_win;
  logic first_displaced;
  logic retry_win;
  logic retry_displaced;
  logic first_credit;
  logic retry_credit;
  logic first_lost_to_context;

  assign first_win = write_win[first_bank];
  assign first_displaced = write_displaced[first_bank];
  assign retry_win = write_win[retry_bank];
  assign retry_displaced = write_displaced[retry_bank];

  // WINNERS' NEXT CANDIDATES
  // The latest first-bid winners keep their second candidate. An owner displaced by a first bid while its
  // entry is kept bids on that candidate from a retry context, as a loser does, instead of in a rebid query.
  // An entry goes when it is used, when its short wins again or when a retry displaces its short.
  localparam int WINNERS = 8;

  logic [WINNERS-1:0]                 winner_valid;
  logic [WINNERS-1:0][ID_BITS-1:0]    winner_sid;
  logic [WINNERS-1:0][COST_BITS-1:0]  winner_cost;
  logic [WINNERS-1:0][ID_BITS-1:0]    winner_lid;
  logic [WINNERS-1:0]                 winner_more;
  logic [WINNERS-1:0]                 winner_hit;
  logic [WINNERS-1:0]                 winner_same;
  logic [WINNERS-1:0]                 winner_gone;
  logic                               winner_insert;
  logic [$clog2(WINNERS)-1:0]         winner_pointer;
  logic [COST_BITS-1:0]               hit_cost;
  logic [ID_BITS-1:0]                 hit_lid;
  logic                               hit_more;
  logic                               displaced_retry;
  logic                               clk_winner;

  assign winner_insert = first_found && first_win && first_next_found;

  always_comb begin
    hit_cost = '0;
    hit_lid = '0;
    hit_more = 1'b0;
    for (int i = 0; i < WINNERS; i++) begin
      winner_hit[i] = winner_valid[i] && first_found && first_displaced
                   && winner_sid[i] == write_sid[first_bank];
      winner_same[i] = winner_valid[i] && winner_insert && winner_sid[i] == first_sid;
      winner_gone[i] = winner_valid[i] && retry_done && retry_displaced
                    && winner_sid[i] == write_sid[retry_bank];
      if (winner_hit[i]) begin
        hit_cost = hit_cost | winner_cost[i];
        hit_lid = hit_lid | winner_lid[i];
        hit_more = hit_more | winner_more[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      winner_valid <= '0;
      winner_pointer <= '0;
    end else begin
      for (int i = 0; i < WINNERS; i++) begin
        if (winner_hit[i] || winner_same[i] || winner_gone[i]) begin
          winner_valid[i] <= 1'b0;
        end
      end
      if (winner_insert) begin
        winner_valid[winner_pointer] <= 1'b1;
        winner_pointer <= winner_pointer + 1'b1;
      end
    end
  end

  daf_clock_gate u_gate_winner (
    .clk         (clk),
    .enable      (winner_insert),
    .test_enable (scan_en),
    .gated_clk   (clk_winner)
  );

  always_ff @(posedge clk_winner) begin
    winner_sid[winner_pointer] <= first_sid;
    winner_cost[winner_pointer] <= first_next_cost;
    winner_lid[winner_pointer] <= first_next_lid;
    winner_more[winner_pointer] <= first_more;
  end

  // CONTEXTS FOR LOSERS AND DISPLACED WINNERS
  // A loser with a second candidate, or a displaced owner with a kept entry, takes a context. A first bid
  // either wins or loses, so at most one context is taken a cycle.
  assign first_lost_to_context = first_found && !first_win && first_next_found && context_space;
  assign displaced_retry = |winner_hit && context_space;
  assign allocate = first_lost_to_context || displaced_retry;
  assign allocate_sid = write_sid[first_bank];
  assign allocate_cost = displaced_retry ? hit_cost : first_next_cost;
  assign allocate_lid = displaced_retry ? hit_lid : first_next_lid;
  assign allocate_more = displaced_retry ? hit_more : first_more;

  // A loser without a next candidate goes to a rebid when the selection saw more candidates beyond its bid.
  assign first_credit = first_active
                     && (!first_found || (first_win && !first_displaced)
                         || (!first_win && !first_next_found && !first_more));
  assign retry_credit = retry_done && ((retry_win && !retry_displaced) || (!retry_win && !retry_done_more));

  assign enqueue_valid[0] = first_found
                         && ((first_displaced && !displaced_retry)
                             || (!first_win && (first_next_found ? !context_space : first_more)));
  assign enqueue_sid[0] = write_sid[first_bank];
  assign enqueue_cost[0] = write_cost[first_bank];
  assign enqueue_lid[0] = {write_index[first_bank], first_bank};

  assign enqueue_valid[1] = retry_done && (retry_displaced || (!retry_win && retry_done_more));
  assign enqueue_sid[1] = write_sid[retry_bank];
  assign enqueue_cost[1] = write_cost[retry_bank];
  assign enqueue_lid[1] = {write_index[retry_bank], retry_bank};

  // RETURNED RESERVATIONS
  // Up to two come back a cycle and leave one a cycle, so the count never exceeds the reservations.
  localparam int RETURN_BITS = $clog2(REBID_SLOTS + 1);

  logic [RETURN_BITS-1:0] returned;
  logic [RETURN_BITS-1:0] returned_total;

  assign returned_total = returned + RETURN_BITS'(first_credit) + RETURN_BITS'(retry_credit);

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      returned <= '0;
      credit <= 1'b0;
    end else begin
      credit <= returned_total != '0;
      returned <= returned_total - RETURN_BITS'(returned_total != '0);
    end
  end

  // ASSERTIONS
  bids_only_on_a_clear_table: assert property (
    @(posedge clk) disable iff (reset || !$past(1'b1, POWER_UP_EDGES))
    !(bid_valid)
    || (table_ready)
  );

  one_bid_a_bank: assert property (
    @(posedge clk) disable iff (reset || !$past(1'b1, POWER_UP_EDGES))
    !(issue_found && retry_valid && issue_lid[1:0] == retry_lid[1:0])
  );

  outcomes_match_bank_pipelines: assert property (
    @(posedge clk) disable iff (reset || !$past(1'b1, POWER_UP_EDGES))
    (!first_found || write_valid[first_bank]) && (!retry_done || write_valid[retry_bank])
    && !(first_found && retry_done && first_bank == retry_bank)
  );

  returned_reservations_bounded: assert property (
    @(posedge clk) disable iff (reset || !$past(1'b1, POWER_UP_EDGES))
    returned_total <= RETURN_BITS'(REBID_SLOTS)
  );

endmodule
