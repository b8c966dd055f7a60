// Valid/ready output register with one spare entry, so the ready pin only steers flop loads.
module daf_assoc_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,     // from state only
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             out_free;
  logic             load_out;
  logic             load_spare;
  logic             clk_out;
  logic             clk_spare;

  assign in_ready = !spare_valid;
  assign push = in_valid && in_ready;
  assign out_free = !out_valid || out_ready;
  assign load_out = out_free && (spare_valid || push);
  assign load_spare = !out_free && push;

  // VALID BITS
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= spare_valid || push;
        spare_valid <= 1'b0;
      end else if (push) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // DATA REGISTERS
  daf_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (load_out),
    .test_enable (scan_en),
    .gated_clk   (clk_out)
  );

  daf_clock_gate u_gate_spare (
    .clk         (clk),
    .enable      (load_spare),
    .test_enable (scan_en),
    .gated_clk   (clk_spare)
  );

  always_ff @(posedge clk_out) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge clk_spare) begin
    spare_data <= in_data;
  end

endmodule
