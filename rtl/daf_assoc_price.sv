// Price-and-owner table with its bid read-modify-write, clear and scan lookup.
module daf_assoc_price
  import daf_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  clear_request,   // ctl_clear pin
  output logic                  table_ready,
  // BID IN
  input  logic                  bid_valid,
  input  logic                  bid_found,
  input  logic [ID_BITS-1:0]    bid_sid,
  input  logic [COST_BITS-1:0]  bid_cost,
  input  logic [ID_BITS-1:0]    bid_lid,
  // OUTCOME
  output logic                  credit,
  output logic                  enqueue_valid,
  output logic [ID_BITS-1:0]    enqueue_sid,
  output logic [COST_BITS-1:0]  enqueue_cost,
  output logic [ID_BITS-1:0]    enqueue_lid,
  // SCAN LOOKUP
  input  logic                  lookup_valid,
  input  logic [ID_BITS-1:0]    lookup_lid,
  output logic                  lookup_owned,    // valid the cycle after
  output logic [ID_BITS-1:0]    lookup_owner
);

  localparam int BANKS = 4;
  localparam int WORD_BITS = 7;
  localparam int ENTRY_BITS = 1 + COST_BITS + ID_BITS;

  typedef struct packed {
    logic                 valid;
    logic [COST_BITS-1:0] cost;
    logic [ID_BITS-1:0]   owner;
  } entry_t;

  logic [BANKS-1:0]           read_enable;
  logic [WORD_BITS-1:0]       read_address;
  logic [BANKS-1:0][63:0]     read_data;
  logic [BANKS-1:0]           write_enable;
  logic [WORD_BITS-1:0]       write_address;
  logic [63:0]                write_data;
  logic [63:0]                write_mask;

  // CLEAR SEQUENCE
  logic [WORD_BITS-1:0] clear_word;
  logic                 clearing;

  assign clearing = !table_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_ready <= 1'b0;
      clear_word <= '0;
    end else if (clear_request) begin
      table_ready <= 1'b0;
      clear_word <= '0;
    end else if (clearing) begin
      clear_word <= clear_word + 1'b1;
      if (&clear_word) begin
        table_ready <= 1'b1;
      end
    end
  end

  // READ PORTS
  logic [1:0] read_bank;
  logic       read_half;
  entry_t     entry_read;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_enable[b] = (bid_found && bid_lid[1:0] == 2'(b)) || (lookup_valid && lookup_lid[1:0] == 2'(b));
    end
  end

  assign read_address = bid_found ? bid_lid[ID_BITS-1:3] : lookup_lid[ID_BITS-1:3];

  always_ff @(posedge clk) begin
    if (bid_found) begin
      read_bank <= bid_lid[1:0];
      read_half <= bid_lid[2];
    end else if (lookup_valid) begin
      read_bank <= lookup_lid[1:0];
      read_half <= lookup_lid[2];
    end
  end

  // The bits above each entry are zero and are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] bank_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign bank_data = read_data[read_bank];
  assign entry_read = read_half ? bank_data[32+:ENTRY_BITS] : bank_data[0+:ENTRY_BITS];
  assign lookup_owned = entry_read.valid;
  assign lookup_owner = entry_read.owner;

  // COMPARE STAGE
  logic                 compare_active;
  logic                 compare_found;
  logic [ID_BITS-1:0]   compare_sid;
  logic [COST_BITS-1:0] compare_cost;
  logic [ID_BITS-1:0]   compare_lid;
  logic                 match_write;     // bid one ahead, unwritten
  logic                 match_last;      // bid two ahead, just written
  logic                 clk_compare;

  logic                 write_found;
  logic                 write_win;
  entry_t               write_winner;
  logic [ID_BITS-1:0]   write_lid;
  entry_t               last_winner;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_active <= 1'b0;
      compare_found <= 1'b0;
    end else begin
      compare_active <= bid_valid;
      compare_found <= bid_found;
    end
  end

  daf_clock_gate u_gate_compare (
    .clk         (clk),
    .enable      (bid_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_compare)
  );

  always_ff @(posedge clk_compare) begin
    compare_sid <= bid_sid;
    compare_cost <= bid_cost;
    compare_lid <= bid_lid;
    match_write <= compare_found && compare_lid == bid_lid;
    match_last <= write_found && write_lid == bid_lid;
  end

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
      write_found <= 1'b0;
      enqueue_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      write_found <= compare_found;
      enqueue_valid <= compare_found && (!win || seen.valid);
      credit <= compare_active && (!compare_found || !seen.valid);
    end
  end

  daf_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (compare_found),
    .test_enable (scan_en),
    .gated_clk   (clk_write)
  );

  always_ff @(posedge clk_write) begin
    write_win <= win;
    write_winner <= winner;
    write_lid <= compare_lid;
    enqueue_sid <= win ? seen.owner : compare_sid;
    enqueue_cost <= win ? seen.cost : compare_cost;
  end

  assign enqueue_lid = write_lid;

  // LAST WRITE
  logic clk_last;

  daf_clock_gate u_gate_last (
    .clk         (clk),
    .enable      (write_found),
    .test_enable (scan_en),
    .gated_clk   (clk_last)
  );

  always_ff @(posedge clk_last) begin
    last_winner <= write_winner;
  end

  // WRITE PORTS
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_enable[b] = clearing || (write_found && write_win && write_lid[1:0] == 2'(b));
    end
  end

  assign write_address = clearing ? clear_word : write_lid[ID_BITS-1:3];
  assign write_data = clearing ? '0 : {2{5'b0, write_winner}};

  always_comb begin
    if (clearing) begin
      write_mask = '1;
    end else if (write_lid[2]) begin
      write_mask = {32'hFFFF_FFFF, 32'h0};
    end else begin
      write_mask = {32'h0, 32'hFFFF_FFFF};
    end
  end

  // BANKS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    daf_regfile_128x64 u_bank (
      .clk           (clk),
      .read_enable   (read_enable[b]),
      .read_address  (read_address),
      .read_data     (read_data[b]),
      .write_enable  (write_enable[b]),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );
  end

  // ASSERTIONS
  bids_in_consecutive_cycles_see_each_other: assert property (
    @(posedge clk) disable iff (reset)
    !(compare_found && $past(compare_found) && compare_lid == $past(compare_lid))
    || (seen == $past(winner))
  );

  bids_two_cycles_apart_see_each_other: assert property (
    @(posedge clk) disable iff (reset)
    !(compare_found && $past(compare_found, 2) && compare_lid == $past(compare_lid, 2)
      && !($past(compare_found) && compare_lid == $past(compare_lid)))
    || (seen == $past(winner, 2))
  );

  read_port_shared_by_one_user: assert property (
    @(posedge clk) disable iff (reset)
    !(bid_found && lookup_valid)
  );

  bids_only_on_a_clear_table: assert property (
    @(posedge clk) disable iff (reset)
    !(bid_valid)
    || (table_ready)
  );

endmodule
