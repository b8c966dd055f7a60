// Overflow records returned by the lanes, buffered for the output as long-only records.
module daf_top_overflow
  import daf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  // INSERTS
  input  logic [LANES-1:0]      lane_insert,       // the ins_valid registers
  input  logic [1:0]            insert_count,      // inserts decided in this cycle
  output logic [3:0]            space,             // unreserved buffer entries
  // LANE RETURNS
  input  logic [LANES-1:0]      overflow_valid,
  input  logic [63:0]           overflow_record [LANES],
  // PACKER
  output logic                  out_valid,
  output logic [63:0]           out_record,
  input  logic                  pop,
  // FIGURES
  input  logic                  list_open,
  output logic [COUNT_BITS-1:0] overflow_total,
  output logic                  empty
);

  localparam int BANK_DEPTH = 7;
  localparam int ENTRIES = 2 * BANK_DEPTH;
  localparam int POINTER_BITS = $clog2(BANK_DEPTH);
  localparam int BANK_FILL_BITS = $clog2(BANK_DEPTH + 1);

  // Every insert holds one entry from its issue until its outcome is known, so a buffer that the packer
  // does not empty while mrg_ready is low can never overflow. The outcome is known five cycles after the
  // issue, so two inserts a cycle keep ten entries reserved, and the other four take records that wait
  // for the packer.

  // INSERT OUTCOMES
  // The buffer entries are the boundary registers for the returns. An insert's outcome is at the lane's
  // port LANE_INSERT_LATENCY cycles after the insert's own port cycle.
  logic [LANES-1:0] returned;
  logic [LANES-1:0] outcome [LANE_INSERT_LATENCY];
  logic [LANES-1:0] released;
  logic [2:0]       release_count;
  logic [2:0]       return_count;
  logic [3:0]       reserved;

  assign returned = overflow_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < LANE_INSERT_LATENCY; stage++) begin
        outcome[stage] <= '0;
      end
    end else begin
      outcome[0] <= lane_insert;
      for (int stage = 1; stage < LANE_INSERT_LATENCY; stage++) begin
        outcome[stage] <= outcome[stage-1];
      end
    end
  end

  assign released = outcome[LANE_INSERT_LATENCY-1] & ~returned;
  assign release_count = 3'(released[0]) + 3'(released[1]) + 3'(released[2]) + 3'(released[3]);
  assign return_count = 3'(returned[0]) + 3'(returned[1]) + 3'(returned[2]) + 3'(returned[3]);
  assign space = 4'(ENTRIES) - reserved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 4'(insert_count) - 4'(release_count) - 4'(pop);
    end
  end

  // RETURN COMPACTION
  // At most two lanes return in one cycle, since at most two inserts go out in one.
  logic [LANES-1:0] first_select;
  logic [LANES-1:0] second_select;
  logic [63:0]      first_record;
  logic [63:0]      second_record;

  assign first_select = returned & (~returned + 1'b1);
  assign second_select = (returned & ~first_select) & (~(returned & ~first_select) + 1'b1);

  always_comb begin
    first_record = '0;
    second_record = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      first_record = first_record | ({64{first_select[lane]}} & overflow_record[lane]);
      second_record = second_record | ({64{second_select[lane]}} & overflow_record[lane]);
    end
  end

  // TWO BANKS
  // Pushes and pops alternate between the banks, so two returns of one cycle go to different banks and
  // the order of records is kept.
  logic        write_bank;
  logic        read_bank;
  logic [1:0]  bank_push;
  logic [63:0] bank_data [2];
  logic [1:0]  bank_valid;
  logic [63:0] bank_head [2];

  assign bank_push[0] = write_bank ? second_select != '0 : first_select != '0;
  assign bank_push[1] = write_bank ? first_select != '0 : second_select != '0;
  assign bank_data[0] = write_bank ? second_record : first_record;
  assign bank_data[1] = write_bank ? first_record : second_record;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [63:0]               entry [BANK_DEPTH];
    logic [POINTER_BITS-1:0]   write_pointer;
    logic [POINTER_BITS-1:0]   read_pointer;
    logic [BANK_FILL_BITS-1:0] fill;
    logic                      bank_pop;

    assign bank_pop = pop && read_bank == 1'(bank);

    for (genvar i = 0; i < BANK_DEPTH; i++) begin : g_entry
      logic entry_clk;

      daf_clock_gate u_gate (
        .clk         (clk),
        .enable      (bank_push[bank] && write_pointer == POINTER_BITS'(i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [63:0] value;

      always_ff @(posedge entry_clk) begin
        value <= bank_data[bank];
      end

      assign entry[i] = value;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        fill <= '0;
      end else begin
        if (bank_push[bank]) begin
          write_pointer <= write_pointer == POINTER_BITS'(BANK_DEPTH - 1) ? '0 : write_pointer + 1'b1;
        end
        if (bank_pop) begin
          read_pointer <= read_pointer == POINTER_BITS'(BANK_DEPTH - 1) ? '0 : read_pointer + 1'b1;
        end
        fill <= fill + BANK_FILL_BITS'(bank_push[bank]) - BANK_FILL_BITS'(bank_pop);
      end
    end

    assign bank_valid[bank] = fill != '0;
    assign bank_head[bank] = entry[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      write_bank <= write_bank ^ (return_count == 3'd1);
      read_bank <= read_bank ^ pop;
    end
  end

  assign out_valid = bank_valid[read_bank];
  assign out_record = bank_head[read_bank];
  assign empty = reserved == '0;

  // OVERFLOW FIGURE
  // The returns are counted a cycle late. The lanes' return flags come straight from their port
  // registers across the die, and the adder behind them missed setup in the flat timing (run F3).
  // Every list ends at least two cycles after its last return, so the figure is complete by then.
  logic [2:0] counted_returns;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted_returns <= '0;
      overflow_total <= '0;
    end else if (list_open) begin
      counted_returns <= '0;
      overflow_total <= '0;
    end else begin
      counted_returns <= return_count;
      overflow_total <= overflow_total + COUNT_BITS'(counted_returns);
    end
  end

endmodule
