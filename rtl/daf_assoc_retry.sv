// Retry contexts: losers waiting to bid on their next candidate without a query.
module daf_assoc_retry
  import daf_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  flush,            // ctl_clear
  input  logic                  scan_en,
  // LOSER IN
  input  logic                  allocate,
  input  logic [ID_BITS-1:0]    allocate_sid,
  input  logic [COST_BITS-1:0]  allocate_cost,
  input  logic [ID_BITS-1:0]    allocate_lid,
  input  logic                  allocate_more,
  output logic                  space,
  // BANK OF THIS CYCLE'S FIRST BID
  input  logic                  blocked_valid,
  input  logic [1:0]            blocked_bank,
  // RETRY BID OUT
  output logic                  retry_valid,
  output logic [ID_BITS-1:0]    retry_sid,
  output logic [COST_BITS-1:0]  retry_cost,
  output logic [ID_BITS-1:0]    retry_lid,
  output logic                  retry_more
);

  localparam int CONTEXTS = RETRY_CONTEXTS;
  localparam int CONTEXT_BITS = $clog2(CONTEXTS);

  logic [CONTEXTS-1:0]                  held;
  logic [CONTEXTS-1:0]                  older [CONTEXTS];    // [i][j]: context i was taken before context j
  logic [CONTEXTS-1:0][ID_BITS-1:0]     sid;
  logic [CONTEXTS-1:0][COST_BITS-1:0]   cost;
  logic [ID_BITS-1:0]                   lid [CONTEXTS];
  logic [CONTEXTS-1:0]                  more;

  // FREE CONTEXT
  logic [CONTEXT_BITS-1:0] free_index;

  always_comb begin
    free_index = '0;
    for (int i = CONTEXTS - 1; i >= 0; i--) begin
      if (!held[i]) begin
        free_index = CONTEXT_BITS'(i);
      end
    end
  end

  assign space = !(&held);

  // OLDEST READY CONTEXT
  logic [CONTEXTS-1:0] ready;
  logic [CONTEXTS-1:0] pick;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      ready[i] = held[i] && !(blocked_valid && lid[i][1:0] == blocked_bank);
    end
    for (int i = 0; i < CONTEXTS; i++) begin
      pick[i] = ready[i];
      for (int j = 0; j < CONTEXTS; j++) begin
        if (j != i && ready[j] && older[j][i]) begin
          pick[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    retry_valid = |ready;
    retry_sid = '0;
    retry_cost = '0;
    retry_lid = '0;
    retry_more = 1'b0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (pick[i]) begin
        retry_sid = retry_sid | sid[i];
        retry_cost = retry_cost | cost[i];
        retry_lid = retry_lid | lid[i];
        retry_more = retry_more | more[i];
      end
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      held <= '0;
    end else begin
      for (int i = 0; i < CONTEXTS; i++) begin
        if (allocate && free_index == CONTEXT_BITS'(i)) begin
          held[i] <= 1'b1;
        end else if (pick[i]) begin
          held[i] <= 1'b0;
        end
      end
    end
  end

  // A new context is younger than every other.
  always_ff @(posedge clk) begin
    if (allocate) begin
      for (int i = 0; i < CONTEXTS; i++) begin
        for (int j = 0; j < CONTEXTS; j++) begin
          if (free_index == CONTEXT_BITS'(i)) begin
            older[i][j] <= 1'b0;
          end else if (free_index == CONTEXT_BITS'(j)) begin
            older[i][j] <= 1'b1;
          end
        end
      end
    end
  end

  // CONTEXT REGISTERS
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_context
    logic clk_context;

    daf_clock_gate u_gate_context (
      .clk         (clk),
      .enable      (allocate && free_index == CONTEXT_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (clk_context)
    );

    logic [ID_BITS-1:0]   context_sid;
    logic [COST_BITS-1:0] context_cost;
    logic [ID_BITS-1:0]   context_lid;
    logic                 context_more;

    always_ff @(posedge clk_context) begin
      context_sid <= allocate_sid;
      context_cost <= allocate_cost;
      context_lid <= allocate_lid;
      context_more <= allocate_more;
    end

    assign sid[i] = context_sid;
    assign cost[i] = context_cost;
    assign lid[i] = context_lid;
    assign more[i] = context_more;
  end

  // ASSERTIONS
  allocate_only_with_space: assert property (
    @(posedge clk) disable iff (reset || !$past(1'b1, POWER_UP_EDGES))
    !(allocate)
    || (space)
  );

  one_retry_a_cycle: assert property (
    @(posedge clk) disable iff (reset || !$past(1'b1, POWER_UP_EDGES))
    $onehot0(pick)
  );

endmodule
