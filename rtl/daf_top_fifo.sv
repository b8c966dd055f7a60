// Small first-in first-out buffer whose ready is a register.
module daf_top_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             ready,       // a push is taken in this cycle
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]        entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_next;

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    daf_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

  assign out_data = entry[read_pointer];
  assign out_valid = count != '0;

  // POINTERS
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
      ready <= count_next < COUNT_BITS'(DEPTH);
    end
  end

endmodule
