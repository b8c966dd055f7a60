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
  logic                 gated_clk;

  // READ
  assign count = fill[bucket];
  assign full = count == FILL_BITS'(HASH_WAYS);

  // UPDATE
  // The counter is read, incremented and written back in one cycle, so an insert
  // sees the count left by the insert just before it. Each counter decides its own
  // increment from its own value, so the 256-way read above stays out of the loop
  // (placement timed the loop through the read at -46.9 ps at the slow corner).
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
      end else if (insert && bucket == 8'(index) && fill[index] != FILL_BITS'(HASH_WAYS)) begin
        fill[index] <= fill[index] + 1'b1;
      end
    end
  end

endmodule
