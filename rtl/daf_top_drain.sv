// Fused flags of the short-range list and the drain of unfused shorts.
module daf_top_drain
  import daf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  // FLAGS
  input  logic                  flag_clear,        // short-range header taken
  input  logic                  fused_take,        // a fused record crossed the port
  input  logic [ID_BITS-1:0]    fused_sid,
  output logic                  flag_busy,
  // LIST
  input  logic                  list_finish,
  input  logic [COUNT_BITS-1:0] short_count,
  input  logic                  start,
  output logic                  done,
  // STAGING READS
  output logic                  request,
  output logic [8:0]            pair,
  input  logic                  grant,
  input  logic [127:0]          read_data,         // the cycle after the grant
  // PACKER
  output logic [1:0]            out_valid,
  output logic [63:0]           out_record [2],
  input  logic [1:0]            take
);

  // FLAG REGISTER
  logic                 set_valid;
  logic [ID_BITS-1:0]   set_sid;
  logic [MAX_RECORDS-1:0] flag;
  logic [63:0]          set_bit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_valid <= 1'b0;
    end else begin
      set_valid <= fused_take;
    end
  end

  always_ff @(posedge clk) begin
    set_sid <= fused_sid;
  end

  assign flag_busy = set_valid;
  assign set_bit = {63'd0, set_valid} << set_sid[5:0];

  for (genvar group = 0; group < 16; group++) begin : g_flag
    logic group_clk;

    daf_clock_gate u_gate (
      .clk         (clk),
      .enable      (flag_clear || (set_valid && set_sid[9:6] == 4'(group))),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    logic [63:0] group_bits;

    always_ff @(posedge group_clk) begin
      group_bits <= (group_bits & {64{!flag_clear}}) | set_bit;
    end

    assign flag[64*group +: 64] = group_bits;
  end

  // SCAN POINTER
  // Eight pairs (16 flags) are looked at each cycle, so pairs whose shorts are both fused cost nothing.
  logic [COUNT_BITS-1:0] count;
  logic [9:0]            pair_count;
  logic                  odd;
  logic                  active;
  logic [9:0]            pointer;
  logic [5:0]            group_index;
  logic [15:0]           group_flag;
  logic [7:0]            from_pointer;
  logic [7:0]            need;
  logic [7:0]            need_second;
  logic [2:0]            first;
  logic                  found;
  logic                  more;            // another pair of the group needs a read after this one
  logic                  in_range;
  logic                  room;
  logic                  reading;
  logic [1:0]            reading_valid;

  always_ff @(posedge clk) begin
    if (list_finish) begin
      count <= short_count;
    end
  end

  assign pair_count = 10'((count + 1'b1) >> 1);
  assign odd = count[0];
  assign group_index = pointer[8:3];
  assign group_flag = flag[16*group_index +: 16];

  assign from_pointer = 8'hFF << pointer[2:0];

  for (genvar j = 0; j < 8; j++) begin : g_pair
    logic [9:0] index;

    assign index = {1'b0, group_index, 3'(j)};
    assign need_second[j] = !group_flag[2*j+1] && !(odd && index == pair_count - 1'b1);
    assign need[j] = from_pointer[j] && index < pair_count && (!group_flag[2*j] || need_second[j]);
  end

  always_comb begin
    first = '0;
    for (int j = 7; j >= 0; j--) begin
      if (need[j]) begin
        first = 3'(j);
      end
    end
  end

  assign found = |need;
  assign more = (need & (need - 1'b1)) != '0;
  assign in_range = pointer < pair_count;
  assign request = active && in_range && found && room;
  assign pair = {group_index, first};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      pointer <= '0;
      reading <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
        pointer <= '0;
      end else if (active && !in_range) begin
        active <= 1'b0;
      end else if ((active && !found) || (grant && !more)) begin
        pointer <= {1'b0, group_index, 3'd0} + 10'd8;
      end else if (grant) begin
        pointer <= {1'b0, pair} + 1'b1;
      end
      reading <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      reading_valid <= {need_second[first], !group_flag[2*first]};
    end
  end

  // DRAIN BUFFER
  // Three entries let one read go out every cycle while the packer takes the entry read two cycles
  // before. The packer sees the first two records left in the two oldest entries, so entries with one
  // record each still leave two records a cycle.
  localparam int ENTRIES = 3;

  logic [1:0]   entry_valid [ENTRIES];
  logic [127:0] entry_data [ENTRIES];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [1:0]   next_pointer;
  logic [1:0]   fill;
  logic [1:0]   taken;             // records of the oldest entry already taken

  assign room = 3'(fill) + 3'(reading) < 3'(ENTRIES);

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;

    daf_clock_gate u_gate (
      .clk         (clk),
      .enable      (reading && write_pointer == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [1:0]   valid;
    logic [127:0] data;

    always_ff @(posedge entry_clk) begin
      valid <= reading_valid;
      data <= read_data;
    end

    assign entry_valid[i] = valid;
    assign entry_data[i] = data;
  end

  // OLDEST TWO ENTRIES
  // Every entry holds at least one record, so the oldest entry offers one while it is there.
  logic [1:0]   head_valid;
  logic [127:0] head_data;
  logic [1:0]   next_valid;
  logic [127:0] next_data;
  logic         head_both;
  logic [63:0]  head_first;
  logic [63:0]  next_first;
  logic [1:0]   head_left;
  logic [1:0]   used;
  logic [1:0]   pops;
  logic         next_taken;

  assign next_pointer = read_pointer == 2'(ENTRIES - 1) ? '0 : read_pointer + 1'b1;
  assign head_valid = fill != '0 ? entry_valid[read_pointer] & ~taken : 2'b00;
  assign head_data = entry_data[read_pointer];
  assign next_valid = fill > 2'd1 ? entry_valid[next_pointer] : 2'b00;
  assign next_data = entry_data[next_pointer];
  assign head_both = head_valid == 2'b11;
  assign head_first = head_valid[0] ? head_data[63:0] : head_data[127:64];
  assign next_first = next_valid[0] ? next_data[63:0] : next_data[127:64];

  assign out_valid = {head_both || (head_valid != '0 && next_valid != '0), head_valid != '0};
  assign out_record[0] = head_first;
  assign out_record[1] = head_both ? head_data[127:64] : next_first;

  // A take of both records can empty the two oldest entries at once.
  assign head_left = 2'(head_valid[0]) + 2'(head_valid[1]);
  assign used = 2'(take[0]) + 2'(take[1]);
  assign next_taken = used > head_left;
  assign pops = used == '0 || used < head_left ? 2'd0 : 2'd1 + 2'(next_taken && next_valid != 2'b11);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      taken <= '0;
    end else begin
      if (reading) begin
        write_pointer <= write_pointer == 2'(ENTRIES - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pops == 2'd1) begin
        read_pointer <= next_pointer;
      end else if (pops == 2'd2) begin
        read_pointer <= next_pointer == 2'(ENTRIES - 1) ? '0 : next_pointer + 1'b1;
      end
      if (pops == 2'd0) begin
        taken <= taken | (take[0] ? (head_valid & ~(head_valid - 1'b1)) : 2'b00);
      end else if (pops == 2'd1 && next_taken) begin
        taken <= next_valid & ~(next_valid - 1'b1);
      end else begin
        taken <= '0;
      end
      fill <= fill + 2'(reading) - pops;
    end
  end

  assign done = !active && !reading && fill == '0;

endmodule
