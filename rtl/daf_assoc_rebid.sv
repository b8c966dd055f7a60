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
  localparam int STACK = 4;

  // FIRST-BID STACK
  // Owners displaced one after another by ever cheaper first bids are queued newest first, so that the
  // cheapest bids again first and the others then lose without displacing it. While new queries arrive,
  // the top waits two cycles after the latest push before it goes to the queue. A push onto a full stack
  // sends the oldest entry on.
  logic [1:0] quiet;                             // cycles since the last new query's result

  always_ff @(posedge clk) begin
    if (reset || flush || fresh) begin
      quiet <= '0;
    end else if (quiet != 2'd3) begin
      quiet <= quiet + 1'b1;
    end
  end

  logic [STACK-1:0]                 stack_valid;
  logic [STACK-1:0][ENTRY_BITS-1:0] stack_data;
  logic [1:0]                       top_age;
  logic                             push;
  logic                             spill;
  logic                             pop;
  logic                             stack_out;
  logic [ENTRY_BITS-1:0]            stack_out_data;

  assign push = enqueue_valid[0];
  assign spill = push && stack_valid[STACK-1];
  assign pop = !spill && stack_valid[0] && (top_age == 2'd2 || quiet == 2'd3);
  assign stack_out = spill || pop;
  assign stack_out_data = spill ? stack_data[STACK-1] : stack_data[0];

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      stack_valid <= '0;
    end else if (push && !pop) begin
      stack_valid <= {stack_valid[STACK-2:0], 1'b1};
    end else if (pop && !push) begin
      stack_valid <= {1'b0, stack_valid[STACK-1:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush || push) begin
      top_age <= '0;
    end else if (top_age != 2'd2) begin
      top_age <= top_age + 1'b1;
    end
  end

  // A push with a pop replaces the top.
  for (genvar i = 0; i < STACK; i++) begin : g_stack
    logic clk_stack;

    daf_clock_gate u_gate_stack (
      .clk         (clk),
      .enable      (push || pop),
      .test_enable (scan_en),
      .gated_clk   (clk_stack)
    );

    if (i == 0) begin : g_top
      always_ff @(posedge clk_stack) begin
        if (push) begin
          stack_data[i] <= {enqueue_sid[0], enqueue_cost[0], enqueue_lid[0]};
        end else begin
          stack_data[i] <= stack_data[i+1];
        end
      end
    end else if (i < STACK - 1) begin : g_middle
      always_ff @(posedge clk_stack) begin
        if (push && !pop) begin
          stack_data[i] <= stack_data[i-1];
        end else if (!push) begin
          stack_data[i] <= stack_data[i+1];
        end
      end
    end else begin : g_bottom
      always_ff @(posedge clk_stack) begin
        if (push && !pop) begin
          stack_data[i] <= stack_data[i-1];
        end
      end
    end
  end

  logic [1:0]                 queue_valid;
  logic [1:0][ENTRY_BITS-1:0] queue_data;

  assign queue_valid = {enqueue_valid[1], stack_out};
  assign queue_data[0] = stack_out_data;
  assign queue_data[1] = {enqueue_sid[1], enqueue_cost[1], enqueue_lid[1]};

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
