// Scan results: owner lookup of each long record and its dispatch as owned or long-only.
module daf_assoc_scan
  import daf_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(SCAN_CREDITS)
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,
  // SCAN RESULT
  input  logic                                  arrive,            // from the candidate pins
  input  logic [CANDIDATES-1:0][ID_BITS-1:0]    arrive_lid,
  input  logic [CANDIDATES-1:0][63:0]           arrive_record,
  input  logic                                  result_valid,      // registered
  input  logic [CANDIDATES-1:0]                 hit,
  // OWNER LOOKUP
  output logic                                  lookup_valid,
  output logic [ID_BITS-1:0]                    lookup_lid,
  input  logic                                  lookup_owned,
  input  logic [ID_BITS-1:0]                    lookup_owner,
  // OWNED RECORDS TO THE MERGE
  output logic                                  owned_valid,
  output logic [ID_BITS-1:0]                    owned_sid,
  output logic [SLOT_BITS-1:0]                  owned_slot,
  output logic [63:0]                           owned_record,
  input  logic                                  owned_ready,
  input  logic                                  read_valid,        // stg_read_ output register
  input  logic [SLOT_BITS-1:0]                  read_slot,
  input  logic                                  read_ready,        // stg_read_ready pin
  // LONG-ONLY RECORDS
  output logic                                  lng_valid,
  output logic [63:0]                           lng_record,
  input  logic                                  lng_ready,
  // CREDIT
  output logic                                  scan_credit
);

  localparam int SLOTS = SCAN_CREDITS;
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
  logic [SLOTS-1:0][TALLY_BITS-1:0]      remaining;           // records not yet dispatched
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
  // The slots take the record bits straight from the candidate pins, so they double as the input
  // registers. Every scan result loads the next free slot, and an empty one is simply overwritten.
  // Each lane's part of a slot has a clock gate of its own. One gate for a slot's 1,184 flops was
  // clocked far ahead of them and its branch ended 86 ps from the mean register clock (sign-off
  // run R6, clocks and gating checks); a gate for each candidate gave 64 gated trees over the pins,
  // whose clock nets the global route could not fit (runs R8, R9). All gates of a slot share one
  // enable.
  logic                   filled;
  logic                   empty;
  logic [SLOT_BITS-1:0]   load_slot;

  assign filled = result_valid && hit != '0;
  assign empty = result_valid && hit == '0;
  assign load_slot = write_slot + SLOT_BITS'(filled);

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                               load;
    wire [CANDIDATES-1:0][ID_BITS-1:0]  stored_lid;
    wire [CANDIDATES-1:0][63:0]         stored_record;

    assign load = arrive && load_slot == SLOT_BITS'(s);

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic                                clk_lane;
      logic [HASH_WAYS-1:0][ID_BITS-1:0]   lane_lid;
      logic [HASH_WAYS-1:0][63:0]          lane_record;

      daf_clock_gate u_gate_slot (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (clk_lane)
      );

      always_ff @(posedge clk_lane) begin
        lane_lid <= arrive_lid[lane*HASH_WAYS+:HASH_WAYS];
        lane_record <= arrive_record[lane*HASH_WAYS+:HASH_WAYS];
      end

      assign stored_lid[lane*HASH_WAYS+:HASH_WAYS] = lane_lid;
      assign stored_record[lane*HASH_WAYS+:HASH_WAYS] = lane_record;
    end

    assign slot_lid[s] = stored_lid;
    assign slot_record[s] = stored_record;
  end

  // PICK NEXT RECORD
  // With no older slot left to look up, a result is picked in the cycle it arrives, which takes one
  // cycle out of the credit loop. Each slot finds its first pending record in parallel, and the pick
  // is a one-hot select over slots and positions, so the reads below are AND-OR trees.
  logic                                  lookup_allocated;
  logic                                  lookup_arriving;
  logic [SLOTS-1:0]                      lookup_onehot;
  logic [SLOTS-1:0][CANDIDATES-1:0]      source;
  logic [SLOTS-1:0][CANDIDATES-1:0]      first;
  logic [SLOTS-1:0][CANDIDATES-1:0]      pick_select;
  logic [CANDIDATES-1:0]                 lookup_pending;
  logic [CANDIDATES-1:0]                 lookup_first;
  logic                                  pick;
  logic                                  lookup_done;

  assign lookup_allocated = lookup_pointer != write_pointer;
  assign lookup_arriving = !lookup_allocated && filled;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      lookup_onehot[s] = lookup_slot == SLOT_BITS'(s);
      source[s] = lookup_arriving ? hit : (lookup_allocated ? pending[s] : '0);
      first[s] = source[s] & (~source[s] + 1'b1);
    end
  end

  always_comb begin
    lookup_pending = '0;
    lookup_first = '0;
    for (int s = 0; s < SLOTS; s++) begin
      pick_select[s] = lookup_onehot[s] ? first[s] : '0;
      lookup_pending = lookup_pending | (lookup_onehot[s] ? source[s] : '0);
      lookup_first = lookup_first | pick_select[s];
    end
  end

  // LOOKUP STAGE
  logic                               stage_valid;
  logic [SLOT_BITS-1:0]               stage_slot;
  logic [SLOTS-1:0][CANDIDATES-1:0]   stage_select;
  logic [ID_BITS-1:0]                 stage_lid;
  logic [ID_BITS-1:0]                 pick_lid;
  logic                               long_space;
  logic                               advance;
  logic                               leave;
  logic                               clk_stage;

  // Pick only when the record in the stage leaves whatever its owner, so the pick never waits on read data.
  assign advance = !stage_valid || (long_space && owned_ready);
  assign pick = advance && |lookup_pending;
  assign lookup_done = (lookup_allocated || lookup_arriving)
                    && (lookup_pending & ~(pick ? lookup_first : '0)) == '0;

  logic [SLOTS-1:0][ID_BITS-1:0] pick_part;

  for (genvar s = 0; s < SLOTS; s++) begin : g_pick_part
    logic [CANDIDATES-1:0][ID_BITS-1:0] candidates;

    assign candidates = slot_lid[s];

    always_comb begin
      pick_part[s] = '0;
      for (int i = 0; i < CANDIDATES; i++) begin
        pick_part[s] = pick_part[s] | (pick_select[s][i] ? candidates[i] : '0);
      end
    end
  end

  always_comb begin
    pick_lid = '0;
    for (int s = 0; s < SLOTS; s++) begin
      pick_lid = pick_lid | pick_part[s];
    end
  end

  // A stalled record reads its entry again, since read data is valid for one cycle only.
  assign lookup_valid = advance ? pick : stage_valid;
  assign lookup_lid = advance ? pick_lid : stage_lid;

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
    stage_select <= pick_select;
    stage_lid <= pick_lid;
  end

  // The record stays in its slot until the slot retires, so it is read here through the registered select.
  logic [63:0] stage_record;

  logic [SLOTS-1:0][63:0] stage_part;

  for (genvar s = 0; s < SLOTS; s++) begin : g_stage_part
    logic [CANDIDATES-1:0][63:0] candidates;

    assign candidates = slot_record[s];

    always_comb begin
      stage_part[s] = '0;
      for (int i = 0; i < CANDIDATES; i++) begin
        stage_part[s] = stage_part[s] | (stage_select[s][i] ? candidates[i] : '0);
      end
    end
  end

  always_comb begin
    stage_record = '0;
    for (int s = 0; s < SLOTS; s++) begin
      stage_record = stage_record | stage_part[s];
    end
  end

  assign owned_valid = stage_valid && lookup_owned;
  assign owned_sid = lookup_owner;
  assign owned_slot = stage_slot;
  assign owned_record = stage_record;
  assign leave = stage_valid && (lookup_owned ? owned_ready : long_space);

  // LONG-ONLY OUTPUT
  logic [SLOT_BITS-1:0]   long_slot;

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

  // DISPATCHED RECORDS
  // Transfers are counted a cycle late, and the credit logic adds the ones in flight.
  logic                  long_taken;
  logic [SLOT_BITS-1:0]  long_taken_slot;
  logic                  read_taken;
  logic [SLOT_BITS-1:0]  read_taken_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      long_taken <= 1'b0;
      read_taken <= 1'b0;
    end else begin
      long_taken <= lng_valid && lng_ready;
      read_taken <= read_valid && read_ready;
    end
  end

  always_ff @(posedge clk) begin
    long_taken_slot <= long_slot;
    read_taken_slot <= read_slot;
  end

  // CREDIT
  // The ready pins arrive late. The terms they gate are formed from registers alone: the records of
  // the retiring slot still outstanding, and which of them sit in the two output registers. The terms
  // are kept as nets, so that synthesis cannot fold the pins into the deep logic behind them. The
  // retire pointer follows from the registered pulse, and the slot after it waits that one cycle.
  logic [SLOTS-1:0][TALLY_BITS-1:0] decrement;
  logic [TALLY_BITS-1:0]            outstanding;
  logic                             retire_open;
  logic                             long_closing;
  logic                             read_closing;
  (* keep *) logic                  done_now;
  (* keep *) logic                  done_on_long;
  (* keep *) logic                  done_on_read;
  (* keep *) logic                  done_on_both;
  logic                             retire_possible;
  logic                             retire;
  logic                             retired;

  assign outstanding = remaining[retire_slot] - decrement[retire_slot];
  assign retire_open = retire_pointer != lookup_pointer && !retired;
  assign long_closing = lng_valid && long_slot == retire_slot;
  assign read_closing = read_valid && read_slot == retire_slot;

  assign done_now = retire_open && outstanding == '0;
  assign done_on_long = retire_open && outstanding == TALLY_BITS'(1) && long_closing;
  assign done_on_read = retire_open && outstanding == TALLY_BITS'(1) && read_closing;
  assign done_on_both = retire_open && outstanding == TALLY_BITS'(2) && long_closing && read_closing;
  assign retire_possible = done_now || done_on_long || done_on_read || done_on_both;

  assign retire = done_now
               || (done_on_long && lng_ready)
               || (done_on_read && read_ready)
               || (done_on_both && lng_ready && read_ready);

  // EMPTY RESULT CREDITS
  // These go out only in cycles in which no slot can retire, so they never depend on the pins.
  logic [SLOT_BITS:0] empty_credits;
  (* keep *) logic    empty_credit;

  assign empty_credit = !retire_possible && (empty || empty_credits != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      empty_credits <= '0;
    end else if (empty && !empty_credit) begin
      empty_credits <= empty_credits + 1'b1;
    end else if (!empty && empty_credit) begin
      empty_credits <= empty_credits - 1'b1;
    end
  end

  // SLOT STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      lookup_pointer <= '0;
      retire_pointer <= '0;
      retired <= 1'b0;
      scan_credit <= 1'b0;
    end else begin
      if (filled) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (lookup_done) begin
        lookup_pointer <= lookup_pointer + 1'b1;
      end
      if (retired) begin
        retire_pointer <= retire_pointer + 1'b1;
      end
      retired <= retire;
      scan_credit <= retire || empty_credit;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_state
    assign decrement[s] = TALLY_BITS'(long_taken && long_taken_slot == SLOT_BITS'(s))
                        + TALLY_BITS'(read_taken && read_taken_slot == SLOT_BITS'(s));

    always_ff @(posedge clk) begin
      if (reset) begin
        pending[s] <= '0;
        remaining[s] <= '0;
      end else if (filled && write_slot == SLOT_BITS'(s)) begin
        pending[s] <= hit & ~(lookup_arriving && pick ? lookup_first : '0);
        remaining[s] <= hit_count;
      end else begin
        if (pick && lookup_onehot[s]) begin
          pending[s] <= pending[s] & ~first[s];
        end
        remaining[s] <= remaining[s] - decrement[s];
      end
    end
  end

  // ASSERTIONS
  scan_results_within_credit: assert property (
    @(posedge clk) disable iff (reset || !$past(1'b1, POWER_UP_EDGES))
    !(arrive)
    || ((write_pointer + (SLOT_BITS+1)'(filled) - retire_pointer) < (SLOT_BITS+1)'(SLOTS))
  );

  for (genvar s = 0; s < SLOTS; s++) begin : g_check
    records_counted_once: assert property (
      @(posedge clk) disable iff (reset || !$past(1'b1, POWER_UP_EDGES))
      decrement[s] <= remaining[s]
    );
  end

  retired_slot_fully_dispatched: assert property (
    @(posedge clk) disable iff (reset || !$past(1'b1, POWER_UP_EDGES))
    !(retire)
    || (pending[retire_slot] == '0)
  );

  one_credit_a_cycle: assert property (
    @(posedge clk) disable iff (reset || !$past(1'b1, POWER_UP_EDGES))
    !(retire && empty_credit)
  );

endmodule
