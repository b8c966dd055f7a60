// Fill counters of the lane's buckets.
module daf_lane_fill
  import daf_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 clear,
  input  logic                 insert,
  input  logic [7:0]           bucket,
  output logic [FILL_BITS-1:0] count,    // fill of bucket before this insert
  output logic                 full
);

  logic [FILL_BITS-1:0] fill [BUCKETS];
  logic [FILL_BITS-1:0] next_count;
  logic                 store;
  logic                 gated_clk;

  // READ
  assign count = fill[bucket];
  assign full = count == FILL_BITS'(HASH_WAYS);
  assign next_count = count + 1'b1;
  assign store = insert && !full;

  // UPDATE
  // The counter is read, incremented and written back in one cycle, so an insert
  // sees the count left by the insert just before it.
  daf_clock_gate u_gate (
    .clk         (clk),
    .enable      (reset || clear || insert),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < BUCKETS; index++) begin
      if (reset || clear) begin
        fill[index] <= '0;
      end else if (store && bucket == 8'(index)) begin
        fill[index] <= next_count;
      end
    end
  end

endmodule
