// Scan results: owner lookup of each long record and its hand-over as fused or long-only.
module daf_assoc_scan
  import daf_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(SCAN_CREDITS)
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,
  // SCAN RESULT
  input  logic                                  result_valid,
  input  logic [CANDIDATES-1:0]                 hit,
  input  logic [CANDIDATES-1:0][ID_BITS-1:0]    lid,
  input  logic [CANDIDATES-1:0][63:0]           record,
  // OWNER LOOKUP
  output logic                                  lookup_valid,
  output logic [ID_BITS-1:0]                    lookup_lid,
  input  logic                                  lookup_owned,
  input  logic [ID_BITS-1:0]                    lookup_owner,
  // OWNED RECORDS TO THE MERGE
  output logic                                  fused_valid,
  output logic [ID_BITS-1:0]                    fused_sid,
  output logic [SLOT_BITS-1:0]                  fused_slot,
  output logic [63:0]                           fused_record,
  input  logic                                  fused_ready,
  input  logic                                  fused_taken,       // fused record handed over
  input  logic [SLOT_BITS-1:0]                  fused_taken_slot,
  // LONG-ONLY RECORDS
  output logic                                  lng_valid,
  output logic [63:0]                           lng_record,
  input  logic                                  lng_ready,
  // CREDIT
  output logic                                  scan_credit
);

  localparam int SLOTS = SCAN_CREDITS;
  localparam int INDEX_BITS = $clog2(CANDIDATES);
  localparam int TALLY_BITS = $clog2(CANDIDATES + 1);

  // Pointers carry one wrap bit and keep retire <= lookup <= write.
  logic [SLOT_BITS:0]      write_pointer;
  logic [SLOT_BITS:0]      lookup_pointer;
  logic [SLOT_BITS:0]      retire_pointer;
  logic [SLOT_BITS-1:0]    write_slot;
  logic [SLOT_BITS-1:0]    lookup_slot;
  logic [SLOT_BITS-1:0]    retire_slot;

  assign write_slot = write_pointer[SLOT_BITS-1:0];
  assign lookup_slot = lookup_pointer[SLOT_BITS-1:0];
  assign retire_slot = retire_pointer[SLOT_BITS-1:0];

  logic [CANDIDATES-1:0]                 pending   [SLOTS];   // records not yet looked up
  logic [SLOTS-1:0][TALLY_BITS-1:0]      remaining;           // records not yet handed over
  logic [CANDIDATES-1:0][ID_BITS-1:0]    slot_lid    [SLOTS];
  logic [CANDIDATES-1:0][63:0]           slot_record [SLOTS];

  // HIT COUNT
  logic [TALLY_BITS-1:0] hit_count;

  always_comb begin
    hit_count = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      hit_count = hit_count + TALLY_BITS'(hit[i]);
    end
  end

  // SLOT STORAGE
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic clk_slot;

    daf_clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (result_valid && write_slot == SLOT_BITS'(s)),
      .test_enable (scan_en),
      .gated_clk   (clk_slot)
    );

    logic [CANDIDATES-1:0][ID_BITS-1:0] stored_lid;
    logic [CANDIDATES-1:0][63:0]        stored_record;

    always_ff @(posedge clk_slot) begin
      stored_lid <= lid;
      stored_record <= record;
    end

    assign slot_lid[s] = stored_lid;
    assign slot_record[s] = stored_record;
  end

  // PICK NEXT RECORD
  logic                       lookup_allocated;
  logic [CANDIDATES-1:0]      lookup_pending;
  logic [INDEX_BITS-1:0]      pick_index;
  logic [CANDIDATES-1:0]      pick_onehot;
  logic                       pick;
  logic                       lookup_done;

  assign lookup_allocated = lookup_pointer != write_pointer;
  assign lookup_pending = lookup_allocated ? pending[lookup_slot] : '0;

  always_comb begin
    pick_index = '0;
    for (int i = CANDIDATES - 1; i >= 0; i--) begin
      if (lookup_pending[i]) begin
        pick_index = INDEX_BITS'(i);
      end
    end
  end

  assign pick_onehot = CANDIDATES'(1) << pick_index;

  // LOOKUP STAGE
  logic                   stage_valid;
  logic [SLOT_BITS-1:0]   stage_slot;
  logic [ID_BITS-1:0]     stage_lid;
  logic [63:0]            stage_record;
  logic                   long_space;
  logic                   sure_to_leave;
  logic                   advance;
  logic                   leave;
  logic                   clk_stage;

  // Pick only when the record in the stage leaves whatever its owner, so the pick never waits on read data.
  assign sure_to_leave = long_space && fused_ready;
  assign advance = !stage_valid || sure_to_leave;
  assign pick = advance && |lookup_pending;
  assign lookup_done = lookup_allocated && (lookup_pending & ~(pick ? pick_onehot : '0)) == '0;

  // A stalled record reads its entry again, since read data is valid for one cycle only.
  assign lookup_valid = advance ? pick : stage_valid;
  assign lookup_lid = advance ? slot_lid[lookup_slot][pick_index] : stage_lid;

  assign fused_valid = stage_valid && lookup_owned;
  assign fused_sid = lookup_owner;
  assign fused_slot = stage_slot;
  assign fused_record = stage_record;
  assign leave = stage_valid && (lookup_owned ? fused_ready : long_space);

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else if (pick) begin
      stage_valid <= 1'b1;
    end else if (leave) begin
      stage_valid <= 1'b0;
    end
  end

  daf_clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (pick),
    .test_enable (scan_en),
    .gated_clk   (clk_stage)
  );

  always_ff @(posedge clk_stage) begin
    stage_slot <= lookup_slot;
    stage_lid <= slot_lid[lookup_slot][pick_index];
    stage_record <= slot_record[lookup_slot][pick_index];
  end

  // LONG-ONLY OUTPUT
  logic [SLOT_BITS-1:0]   long_slot;
  logic                   long_taken;
  logic [SLOT_BITS-1:0]   long_taken_slot;

  daf_assoc_skid #(
    .WIDTH (SLOT_BITS + 64)
  ) u_long (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (stage_valid && !lookup_owned),
    .in_data   ({stage_slot, stage_record}),
    .in_ready  (long_space),
    .out_valid (lng_valid),
    .out_data  ({long_slot, lng_record}),
    .out_ready (lng_ready)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      long_taken <= 1'b0;
    end else begin
      long_taken <= lng_valid && lng_ready;
    end
  end

  always_ff @(posedge clk) begin
    long_taken_slot <= long_slot;
  end

  // SLOT STATE
  logic [SLOTS-1:0][TALLY_BITS-1:0] decrement;
  logic                  retire;

  // A slot retires in the cycle its last record is counted, to keep the credit loop short.
  assign retire = retire_pointer != lookup_pointer && remaining[retire_slot] == decrement[retire_slot];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      lookup_pointer <= '0;
      retire_pointer <= '0;
      scan_credit <= 1'b0;
    end else begin
      if (result_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (lookup_done) begin
        lookup_pointer <= lookup_pointer + 1'b1;
      end
      if (retire) begin
        retire_pointer <= retire_pointer + 1'b1;
      end
      scan_credit <= retire;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_state
    assign decrement[s] = TALLY_BITS'(long_taken && long_taken_slot == SLOT_BITS'(s))
                        + TALLY_BITS'(fused_taken && fused_taken_slot == SLOT_BITS'(s));

    always_ff @(posedge clk) begin
      if (reset) begin
        pending[s] <= '0;
        remaining[s] <= '0;
      end else if (result_valid && write_slot == SLOT_BITS'(s)) begin
        pending[s] <= hit;
        remaining[s] <= hit_count;
      end else begin
        if (pick && lookup_slot == SLOT_BITS'(s)) begin
          pending[s] <= pending[s] & ~pick_onehot;
        end
        remaining[s] <= remaining[s] - decrement[s];
      end
    end
  end

  // ASSERTIONS
  scan_results_within_credit: assert property (
    @(posedge clk) disable iff (reset)
    !(result_valid)
    || ((write_pointer - retire_pointer) < (SLOT_BITS+1)'(SLOTS))
  );

  for (genvar s = 0; s < SLOTS; s++) begin : g_check
    records_counted_once: assert property (
      @(posedge clk) disable iff (reset)
      decrement[s] <= remaining[s]
    );
  end

endmodule
