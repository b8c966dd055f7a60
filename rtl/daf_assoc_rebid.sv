// Rebid queue: each entry waits to be issued, then holds its floor until its result returns.
module daf_assoc_rebid
  import daf_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  flush,          // ctl_clear
  input  logic                  scan_en,
  input  logic [1:0]            enqueue_valid,   // first-bid and retry outcomes
  input  logic [1:0][ID_BITS-1:0]    enqueue_sid,
  input  logic [1:0][COST_BITS-1:0]  enqueue_cost,
  input  logic [1:0][ID_BITS-1:0]    enqueue_lid,
  input  logic                  retire,         // rebid result arrived
  input  logic                  fresh,          // a new query's result arrived
  output logic [ID_BITS-1:0]    floor_sid,
  output logic [COST_BITS-1:0]  floor_cost,
  output logic [ID_BITS-1:0]    floor_lid,
  output logic                  rbd_valid,
  output logic [ID_BITS-1:0]    rbd_sid,
  input  logic                  rbd_ready
);

  localparam int INDEX_BITS = $clog2(REBID_SLOTS);
  localparam int ENTRY_BITS = ID_BITS + COST_BITS + ID_BITS;
  localparam int STACK = 14;                  // entries held for ordering (see OUTCOME STACK)

  // OUTCOME STACK
  // Owners displaced one after another by ever cheaper bids (shorts of one cluster sent farthest first) must
  // bid again cheapest first, so that the later ones lose to it instead of displacing it. Rebid entries of
  // both outcomes therefore go through a stack of STACK entries, which holds them while results of new
  // queries (tag 1) arrive. Cycles with a rebid result neither count as quiet nor end it, so the stack also
  // holds while its own entries come back as rebids. Once three cycles have passed with no result, the top
  // goes to the queue every cycle until a new query's result arrives.
  //
  // A push onto a full stack starts a drain. The newest run of entries (each one cheaper than the one below
  // it, such as the owners displaced so far by a cluster that is still arriving) stays, with every entry
  // pushed during the drain, above the others, and the others go to the queue one a cycle, newest first.
  // The queue still takes at most two entries a cycle: the stack's and, when both outcomes arrive in one
  // cycle, the first bid's, which then goes past the stack. Every entry holds its reservation.
  localparam int COUNT_BITS_STACK = $clog2(STACK + 1);
  localparam int INDEX_BITS_STACK = $clog2(STACK);

  // OUTCOME REGISTERS
  // The outcomes are registered before the stack, since its push decision fans out to every entry.
  logic [1:0]                  outcome_valid;
  logic [1:0][ID_BITS-1:0]     outcome_sid;
  logic [1:0][COST_BITS-1:0]   outcome_cost;
  logic [1:0][ID_BITS-1:0]     outcome_lid;
  logic                        clk_outcome;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      outcome_valid <= '0;
    end else begin
      outcome_valid <= enqueue_valid;
    end
  end

  daf_clock_gate u_gate_outcome (
    .clk         (clk),
    .enable      (|enqueue_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_outcome)
  );

  always_ff @(posedge clk_outcome) begin
    outcome_sid <= enqueue_sid;
    outcome_cost <= enqueue_cost;
    outcome_lid <= enqueue_lid;
  end

  logic [1:0] quiet;                             // result-free cycles since the last new query's result

  always_ff @(posedge clk) begin
    if (reset || flush || fresh) begin
      quiet <= '0;
    end else if (quiet != 2'd3 && !retire) begin
      quiet <= quiet + 1'b1;
    end
  end

  logic [STACK-1:0]                  stack_valid;
  logic [STACK-1:0][ENTRY_BITS-1:0]  stack_data;
  logic [STACK-1:0]                  stack_head;    // the entry began a run: it was not cheaper than the top
  logic                              push;
  logic [ENTRY_BITS-1:0]             stack_in;
  logic                              in_head;
  logic [COUNT_BITS_STACK-1:0]       run;           // entries of the newest run
  logic                              run_below;     // an older entry lies below the newest run
  logic                              drain;
  logic [COUNT_BITS_STACK-1:0]       parked;        // entries above those that the drain sends
  logic                              draining;
  logic                              start;
  logic                              pop;
  logic [INDEX_BITS_STACK-1:0]       pop_index;
  logic [ENTRY_BITS-1:0]             stack_out_data;
  logic                              direct;
  logic [ENTRY_BITS-1:0]             direct_data;

  assign push = |outcome_valid;
  assign stack_in = outcome_valid[1] ? {outcome_sid[1], outcome_cost[1], outcome_lid[1]}
                                     : {outcome_sid[0], outcome_cost[0], outcome_lid[0]};
  assign in_head = !(stack_valid[0] && stack_in[ID_BITS+:COST_BITS] < stack_data[0][ID_BITS+:COST_BITS]);
  assign direct = &outcome_valid;
  assign direct_data = {outcome_sid[0], outcome_cost[0], outcome_lid[0]};

  always_comb begin
    run = COUNT_BITS_STACK'(STACK);
    for (int i = STACK - 1; i >= 0; i--) begin
      if (stack_head[i] || !stack_valid[i]) begin
        run = COUNT_BITS_STACK'(i + 1);
      end
    end
  end

  assign run_below = run < COUNT_BITS_STACK'(STACK) && stack_valid[run[INDEX_BITS_STACK-1:0]];
  assign draining = drain && parked < COUNT_BITS_STACK'(STACK) && stack_valid[parked[INDEX_BITS_STACK-1:0]];
  assign start = !draining && push && stack_valid[STACK-1];
  assign pop = draining || (stack_valid[0] && (quiet == 2'd3 || start));
  assign pop_index = draining ? parked[INDEX_BITS_STACK-1:0]
                   : (start && run_below) ? run[INDEX_BITS_STACK-1:0] : '0;
  assign stack_out_data = stack_data[pop_index];

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      drain <= 1'b0;
      parked <= '0;
    end else if (draining) begin
      parked <= parked + COUNT_BITS_STACK'(push);
    end else if (start) begin
      drain <= 1'b1;
      parked <= run_below ? run + 1'b1 : COUNT_BITS_STACK'(1);
    end else begin
      drain <= 1'b0;
      parked <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      stack_valid <= '0;
    end else if (push && !pop) begin
      stack_valid <= {stack_valid[STACK-2:0], 1'b1};
    end else if (pop && !push) begin
      stack_valid <= {1'b0, stack_valid[STACK-1:1]};
    end
  end

  // A push enters at the top and moves the entries above the sent one down; a pop alone moves the entries
  // below the sent one up.
  logic clk_stack;

  daf_clock_gate u_gate_stack (
    .clk         (clk),
    .enable      (push || pop),
    .test_enable (scan_en),
    .gated_clk   (clk_stack)
  );

  always_ff @(posedge clk_stack) begin
    for (int i = 0; i < STACK; i++) begin
      if (push && i == 0) begin
        stack_data[i] <= stack_in;
        stack_head[i] <= in_head;
      end else if (i > 0 && push && (!pop || i <= int'(pop_index))) begin
        stack_data[i] <= stack_data[i-1];
        stack_head[i] <= stack_head[i-1];
      end else if (!push && i >= int'(pop_index) && i < STACK - 1) begin
        stack_data[i] <= stack_data[i+1];
        stack_head[i] <= stack_head[i+1];
      end
    end
  end

  logic [1:0]                 queue_valid;
  logic [1:0][ENTRY_BITS-1:0] queue_data;

  assign queue_valid = {direct, pop};
  assign queue_data[0] = stack_out_data;
  assign queue_data[1] = direct_data;

  // Pointers carry one wrap bit. Every entry between retire and write is held by a reservation.
  logic [INDEX_BITS:0]   write_pointer;
  logic [INDEX_BITS:0]   issue_pointer;
  logic [INDEX_BITS:0]   retire_pointer;
  logic [INDEX_BITS:0]   occupancy;
  logic [INDEX_BITS:0]   pushes;
  logic                  issue;
  logic                  issue_ready;

  logic [ID_BITS-1:0]    entry_sid  [REBID_SLOTS];
  logic [COST_BITS-1:0]  entry_cost [REBID_SLOTS];
  logic [ID_BITS-1:0]    entry_lid  [REBID_SLOTS];

  assign occupancy = write_pointer - retire_pointer;
  assign pushes = (INDEX_BITS+1)'(queue_valid[0]) + (INDEX_BITS+1)'(queue_valid[1]);
  assign issue = issue_pointer != write_pointer && issue_ready;

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      write_pointer <= '0;
      issue_pointer <= '0;
      retire_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + pushes;
      if (issue) begin
        issue_pointer <= issue_pointer + 1'b1;
      end
      if (retire) begin
        retire_pointer <= retire_pointer + 1'b1;
      end
    end
  end

  // PUSH ORDER
  // The earlier push goes to the write pointer and the later one after it. Entries of even and odd
  // index each take one input, so only the two inputs are steered, not every entry.
  logic                               leading_retry;    // only the retry outcome pushes
  logic [1:0][ID_BITS+COST_BITS+ID_BITS-1:0] push_data;
  logic [ID_BITS+COST_BITS+ID_BITS-1:0] leading_data;
  logic [1:0][ID_BITS+COST_BITS+ID_BITS-1:0] parity_data;
  logic [1:0]                         parity_valid;
  logic                               odd_start;

  assign leading_retry = !queue_valid[0];
  assign push_data[0] = queue_data[0];
  assign push_data[1] = queue_data[1];
  assign leading_data = leading_retry ? push_data[1] : push_data[0];
  assign odd_start = write_pointer[0];
  assign parity_data[0] = odd_start ? push_data[1] : leading_data;
  assign parity_data[1] = odd_start ? leading_data : push_data[1];
  assign parity_valid[0] = odd_start ? &queue_valid : |queue_valid;
  assign parity_valid[1] = odd_start ? |queue_valid : &queue_valid;

  // ENTRIES
  for (genvar i = 0; i < REBID_SLOTS; i++) begin : g_entry
    logic clk_entry;
    logic load;

    // An entry of the leading parity is at the write pointer, one of the other parity just after it.
    if (i % 2 == 0) begin : g_even
      assign load = parity_valid[0]
                 && write_pointer[INDEX_BITS-1:1] + (INDEX_BITS-1)'(odd_start) == (INDEX_BITS-1)'(i / 2);
    end else begin : g_odd
      assign load = parity_valid[1] && write_pointer[INDEX_BITS-1:1] == (INDEX_BITS-1)'(i / 2);
    end

    daf_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    logic [ID_BITS-1:0]   sid;
    logic [COST_BITS-1:0] cost;
    logic [ID_BITS-1:0]   lid;

    always_ff @(posedge clk_entry) begin
      {sid, cost, lid} <= parity_data[i % 2];
    end

    assign entry_sid[i] = sid;
    assign entry_cost[i] = cost;
    assign entry_lid[i] = lid;
  end

  // FLOOR OF THE RETURNING REBID
  // The floor is registered from the entry the retire pointer reaches next, so the candidate compare
  // starts from flops. An entry is written long before its rebid result returns.
  logic [INDEX_BITS-1:0] floor_index;

  assign floor_index = retire_pointer[INDEX_BITS-1:0] + INDEX_BITS'(retire);

  always_ff @(posedge clk) begin
    floor_sid <= entry_sid[floor_index];
    floor_cost <= entry_cost[floor_index];
    floor_lid <= entry_lid[floor_index];
  end

  // HEAD TO THE TOP
  daf_assoc_skid #(
    .WIDTH (ID_BITS)
  ) u_output (
    .clk       (clk),
    .reset     (reset || flush),
    .scan_en   (scan_en),
    .in_valid  (issue_pointer != write_pointer),
    .in_data   (entry_sid[issue_pointer[INDEX_BITS-1:0]]),
    .in_ready  (issue_ready),
    .out_valid (rbd_valid),
    .out_data  (rbd_sid),
    .out_ready (rbd_ready)
  );

  // ASSERTIONS
  stack_never_overflows: assert property (
    @(posedge clk) disable iff (reset || !$past(1'b1, POWER_UP_EDGES))
    !(push && !pop && stack_valid[STACK-1])
  );

  rebid_queue_never_overflows: assert property (
    @(posedge clk) disable iff (reset || !$past(1'b1, POWER_UP_EDGES))
    (occupancy + pushes) <= (INDEX_BITS+1)'(REBID_SLOTS)
  );

  rebid_result_has_an_issued_entry: assert property (
    @(posedge clk) disable iff (reset || !$past(1'b1, POWER_UP_EDGES))
    !(retire)
    || (retire_pointer != issue_pointer)
  );

endmodule
