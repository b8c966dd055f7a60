// Rebid queue: each entry waits to be issued, then holds its floor until its result returns.
module daf_assoc_rebid
  import daf_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  flush,          // ctl_clear
  input  logic                  scan_en,
  input  logic                  enqueue_valid,
  input  logic [ID_BITS-1:0]    enqueue_sid,
  input  logic [COST_BITS-1:0]  enqueue_cost,
  input  logic [ID_BITS-1:0]    enqueue_lid,
  input  logic                  retire,         // rebid result arrived
  output logic [ID_BITS-1:0]    floor_sid,
  output logic [COST_BITS-1:0]  floor_cost,
  output logic [ID_BITS-1:0]    floor_lid,
  output logic                  rbd_valid,
  output logic [ID_BITS-1:0]    rbd_sid,
  input  logic                  rbd_ready
);

  localparam int INDEX_BITS = $clog2(REBID_SLOTS);

  // Pointers carry one wrap bit. Every entry between retire and write is held by a reservation.
  logic [INDEX_BITS:0]   write_pointer;
  logic [INDEX_BITS:0]   issue_pointer;
  logic [INDEX_BITS:0]   retire_pointer;
  logic [INDEX_BITS:0]   occupancy;
  logic                  issue;
  logic                  issue_ready;

  logic [ID_BITS-1:0]    entry_sid  [REBID_SLOTS];
  logic [COST_BITS-1:0]  entry_cost [REBID_SLOTS];
  logic [ID_BITS-1:0]    entry_lid  [REBID_SLOTS];

  assign occupancy = write_pointer - retire_pointer;
  assign issue = issue_pointer != write_pointer && issue_ready;

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      write_pointer <= '0;
      issue_pointer <= '0;
      retire_pointer <= '0;
    end else begin
      if (enqueue_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (issue) begin
        issue_pointer <= issue_pointer + 1'b1;
      end
      if (retire) begin
        retire_pointer <= retire_pointer + 1'b1;
      end
    end
  end

  // ENTRIES
  for (genvar i = 0; i < REBID_SLOTS; i++) begin : g_entry
    logic clk_entry;

    daf_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (enqueue_valid && write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    logic [ID_BITS-1:0]   sid;
    logic [COST_BITS-1:0] cost;
    logic [ID_BITS-1:0]   lid;

    always_ff @(posedge clk_entry) begin
      sid <= enqueue_sid;
      cost <= enqueue_cost;
      lid <= enqueue_lid;
    end

    assign entry_sid[i] = sid;
    assign entry_cost[i] = cost;
    assign entry_lid[i] = lid;
  end

  // FLOOR OF THE RETURNING REBID
  assign floor_sid = entry_sid[retire_pointer[INDEX_BITS-1:0]];
  assign floor_cost = entry_cost[retire_pointer[INDEX_BITS-1:0]];
  assign floor_lid = entry_lid[retire_pointer[INDEX_BITS-1:0]];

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
    @(posedge clk) disable iff (reset)
    !(enqueue_valid)
    || (occupancy < (INDEX_BITS+1)'(REBID_SLOTS))
  );

  rebid_result_has_an_issued_entry: assert property (
    @(posedge clk) disable iff (reset)
    !(retire)
    || (retire_pointer != issue_pointer)
  );

endmodule
