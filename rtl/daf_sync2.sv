// Two-flop synchronizer for one level signal.
module daf_sync2 (
  input  logic clk,
  input  logic rst_n,         // synchronous, of the receiving domain
  input  logic async_in,
  output logic sync_out
);

  logic stage1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      sync_out <= 1'b0;
    end else begin
      stage1 <= async_in;
      sync_out <= stage1;
    end
  end

endmodule
