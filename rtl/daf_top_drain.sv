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
      end else if (active && !found) begin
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
  logic [1:0]   entry_valid [2];
  logic [127:0] entry_data [2];
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   fill;
  logic [1:0]   taken;
  logic         pop;

  assign room = fill + 2'(reading) < 2'd2;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic entry_clk;

    daf_clock_gate u_gate (
      .clk         (clk),
      .enable      (reading && write_pointer == 1'(i)),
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

  assign out_valid = fill != '0 ? entry_valid[read_pointer] & ~taken : 2'b00;
  assign out_record[0] = entry_data[read_pointer][63:0];
  assign out_record[1] = entry_data[read_pointer][127:64];
  assign pop = fill != '0 && (out_valid & ~take) == 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      fill <= '0;
      taken <= '0;
    end else begin
      if (reading) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
        taken <= '0;
      end else begin
        taken <= taken | take;
      end
      fill <= fill + 2'(reading) - 2'(pop);
    end
  end

  assign done = !active && !reading && fill == '0;

endmodule
