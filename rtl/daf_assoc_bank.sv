// One bank of the price table with its three-cycle bid read-modify-write.
module daf_assoc_bank
  import daf_pkg::*;
#(
  localparam int WORD_BITS = 7,
  localparam int INDEX_BITS = WORD_BITS + 1     // word, then half
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   clearing,
  input  logic [WORD_BITS-1:0]   clear_word,
  // BID IN
  input  logic                   bid_valid,
  input  logic [ID_BITS-1:0]     bid_sid,
  input  logic [COST_BITS-1:0]   bid_cost,
  input  logic [INDEX_BITS-1:0]  bid_index,
  // SCAN LOOKUP
  input  logic                   lookup_valid,
  input  logic [INDEX_BITS-1:0]  lookup_index,
  output logic                   lookup_owned,    // valid the cycle after
  output logic [ID_BITS-1:0]     lookup_owner,
  // OUTCOME
  output logic                   write_valid,
  output logic                   write_win,
  output logic                   write_displaced,
  output logic [ID_BITS-1:0]     write_sid,       // displaced owner, or the losing bidder
  output logic [COST_BITS-1:0]   write_cost,
  output logic [INDEX_BITS-1:0]  write_index
);

  localparam int ENTRY_BITS = 1 + COST_BITS + ID_BITS;

  typedef struct packed {
    logic                 valid;
    logic [COST_BITS-1:0] cost;
    logic [ID_BITS-1:0]   owner;
  } entry_t;

  logic                  read_enable;
  logic [WORD_BITS-1:0]  read_address;
  logic [63:0]           read_data;
  logic                  write_enable;
  logic [WORD_BITS-1:0]  write_address;
  logic [63:0]           write_data;
  logic [63:0]           write_mask;

  assign read_enable = bid_valid || lookup_valid;
  assign read_address = bid_valid ? bid_index[INDEX_BITS-1:1] : lookup_index[INDEX_BITS-1:1];

  // COMPARE STAGE
  logic                  compare_valid;
  logic [ID_BITS-1:0]    compare_sid;
  logic [COST_BITS-1:0]  compare_cost;
  logic [INDEX_BITS-1:0] compare_index;
  logic                  match_write;     // bid one ahead, unwritten
  logic                  match_last;      // bid two ahead, just written
  logic                  clk_compare;
  entry_t                write_winner;
  entry_t                last_winner;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= bid_valid;
    end
  end

  daf_clock_gate u_gate_compare (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_compare)
  );

  always_ff @(posedge clk_compare) begin
    compare_sid <= bid_sid;
    compare_cost <= bid_cost;
    compare_index <= bid_valid ? bid_index : lookup_index;
    match_write <= compare_valid && compare_index == bid_index;
    match_last <= write_valid && write_index == bid_index;
  end

  // The bits above each entry are zero and are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] bank_data;
  /* verilator lint_on UNUSEDSIGNAL */
  entry_t      entry_read;

  assign bank_data = read_data;
  assign entry_read = compare_index[0] ? bank_data[32+:ENTRY_BITS] : bank_data[0+:ENTRY_BITS];
  assign lookup_owned = entry_read.valid;
  assign lookup_owner = entry_read.owner;

  // Keep this loop to the bypass mux, one compare and the winner mux, since it closes in one cycle.
  entry_t seen;
  entry_t bid_entry;
  entry_t winner;
  logic   win;

  assign seen = match_write ? write_winner : (match_last ? last_winner : entry_read);
  assign bid_entry = {1'b1, compare_cost, compare_sid};
  assign win = !seen.valid || {compare_cost, compare_sid} < {seen.cost, seen.owner};
  assign winner = win ? bid_entry : seen;

  // WRITE STAGE
  logic clk_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= compare_valid;
    end
  end

  daf_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (compare_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_write)
  );

  always_ff @(posedge clk_write) begin
    write_win <= win;
    write_displaced <= win && seen.valid;
    write_winner <= winner;
    write_index <= compare_index;
    write_sid <= win ? seen.owner : compare_sid;
    write_cost <= win ? seen.cost : compare_cost;
  end

  // LAST WRITE
  logic clk_last;

  daf_clock_gate u_gate_last (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_last)
  );

  always_ff @(posedge clk_last) begin
    last_winner <= write_winner;
  end

  // WRITE PORT
  assign write_enable = clearing || (write_valid && write_win);
  assign write_address = clearing ? clear_word : write_index[INDEX_BITS-1:1];
  assign write_data = clearing ? '0 : {2{5'b0, write_winner}};

  always_comb begin
    if (clearing) begin
      write_mask = '1;
    end else if (write_index[0]) begin
      write_mask = {32'hFFFF_FFFF, 32'h0};
    end else begin
      write_mask = {32'h0, 32'hFFFF_FFFF};
    end
  end

  daf_regfile_128x64 u_bank (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // ASSERTIONS
  bids_in_consecutive_cycles_see_each_other: assert property (
    @(posedge clk) disable iff (reset || !$past(1'b1, POWER_UP_EDGES))
    !(compare_valid && $past(compare_valid) && compare_index == $past(compare_index))
    || (seen == $past(winner))
  );

  bids_two_cycles_apart_see_each_other: assert property (
    @(posedge clk) disable iff (reset || !$past(1'b1, POWER_UP_EDGES))
    !(compare_valid && $past(compare_valid, 2) && compare_index == $past(compare_index, 2)
      && !($past(compare_valid) && compare_index == $past(compare_index)))
    || (seen == $past(winner, 2))
  );

  read_port_shared_by_one_user: assert property (
    @(posedge clk) disable iff (reset || !$past(1'b1, POWER_UP_EDGES))
    !(bid_valid && lookup_valid)
  );

endmodule
