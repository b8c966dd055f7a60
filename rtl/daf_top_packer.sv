// Output packer: two records a beat from four sources, and the merged stream registers.
module daf_top_packer
  import daf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         port_open,
  // SOURCES
  input  logic         overflow_valid,
  input  logic [63:0]  overflow_record,
  output logic         overflow_pop,
  input  logic         long_valid,
  input  logic [63:0]  long_record,
  output logic         long_pop,
  input  logic         fused_valid,
  input  logic [63:0]  fused_record,
  output logic         fused_pop,
  input  logic [1:0]   drain_valid,
  input  logic [63:0]  drain_record [2],
  output logic [1:0]   drain_take,
  // LIST
  input  logic         list_open,
  input  logic         list_end,          // every record of the list has been offered
  output logic         list_done,         // the mrg_last beat has gone
  // MERGED STREAM
  output logic         mrg_valid,         // before the reset gating at the pin
  input  logic         mrg_ready,
  output logic [127:0] mrg_data,
  output logic [3:0]   mrg_kind,
  output logic         mrg_first,
  output logic         mrg_last
);

  // SOURCE SELECT
  // The first two records offered, in the order overflow, long-only, fused, drain.
  logic [4:0]  offered;
  logic [63:0] record [5];
  logic [1:0]  kind [5];
  logic [4:0]  first_select;
  logic [4:0]  rest;
  logic [4:0]  second_select;
  logic [63:0] first_record;
  logic [63:0] second_record;
  logic [1:0]  first_kind;
  logic [1:0]  second_kind;

  assign offered = {drain_valid, fused_valid, long_valid, overflow_valid};
  assign record[0] = overflow_record;
  assign record[1] = long_record;
  assign record[2] = fused_record;
  assign record[3] = drain_record[0];
  assign record[4] = drain_record[1];
  assign kind[0] = KIND_LONG;
  assign kind[1] = KIND_LONG;
  assign kind[2] = KIND_FUSED;
  assign kind[3] = KIND_SHORT;
  assign kind[4] = KIND_SHORT;

  assign first_select = offered & (~offered + 1'b1);
  assign rest = offered & ~first_select;
  assign second_select = rest & (~rest + 1'b1);

  always_comb begin
    first_record = '0;
    second_record = '0;
    first_kind = '0;
    second_kind = '0;
    for (int source = 0; source < 5; source++) begin
      first_record = first_record | ({64{first_select[source]}} & record[source]);
      second_record = second_record | ({64{second_select[source]}} & record[source]);
      first_kind = first_kind | ({2{first_select[source]}} & kind[source]);
      second_kind = second_kind | ({2{second_select[source]}} & kind[source]);
    end
  end

  // BEAT BUILDER
  // A full beat waits until another record or the end of the list is seen, so the last beat of a list
  // with an even count carries mrg_last itself.
  logic [1:0]   held;
  logic [63:0]  held_first_record;
  logic [63:0]  held_second_record;
  logic [1:0]   held_first_kind;
  logic [1:0]   held_second_kind;
  logic         first_pending;
  logic         last_sent;
  logic         skid_valid;
  logic         emit;
  logic [1:0]   base;
  logic         take_first;
  logic         take_second;
  logic [4:0]   taken;
  logic [133:0] beat;               // first, last, kinds, records

  assign emit = !skid_valid && !last_sent && ((held == 2'd2 && offered != '0) || list_end);
  assign base = emit ? 2'd0 : held;
  assign take_first = offered != '0 && base != 2'd2;
  assign take_second = rest != '0 && base == 2'd0;
  assign taken = (take_first ? first_select : '0) | (take_second ? second_select : '0);

  assign overflow_pop = taken[0];
  assign long_pop = taken[1];
  assign fused_pop = taken[2];
  assign drain_take = taken[4:3];

  assign beat = {first_pending, list_end,
                 held > 2'd1 ? held_second_kind : KIND_EMPTY, held != '0 ? held_first_kind : KIND_EMPTY,
                 held > 2'd1 ? held_second_record : 64'd0, held != '0 ? held_first_record : 64'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      first_pending <= 1'b0;
      last_sent <= 1'b1;
    end else begin
      held <= base + 2'(take_first) + 2'(take_second);
      if (list_open) begin
        first_pending <= 1'b1;
        last_sent <= 1'b0;
      end else if (emit) begin
        first_pending <= 1'b0;
        last_sent <= list_end;
      end
    end
  end

  logic held0_clk;
  logic held1_clk;

  daf_clock_gate u_held0_gate (
    .clk         (clk),
    .enable      (take_first && base == 2'd0),
    .test_enable (scan_en),
    .gated_clk   (held0_clk)
  );

  always_ff @(posedge held0_clk) begin
    held_first_record <= first_record;
    held_first_kind <= first_kind;
  end

  daf_clock_gate u_held1_gate (
    .clk         (clk),
    .enable      (take_second || (take_first && base == 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (held1_clk)
  );

  always_ff @(posedge held1_clk) begin
    held_second_record <= base == 2'd0 ? second_record : first_record;
    held_second_kind <= base == 2'd0 ? second_kind : first_kind;
  end

  // OUTPUT AND SKID REGISTERS
  // mrg_ready reaches only the valid flags and the two clock gate enables, to keep the pin's input
  // delay off the wide paths.
  logic         transfer;
  logic         output_load;
  logic [133:0] skid;
  logic         skid_clk;
  logic         output_clk;

  assign transfer = mrg_valid && port_open && mrg_ready;
  assign output_load = !mrg_valid || transfer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mrg_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_load) begin
        mrg_valid <= skid_valid || emit;
        skid_valid <= 1'b0;
      end else if (emit) begin
        skid_valid <= 1'b1;
      end
    end
  end

  daf_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (emit && !output_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= beat;
  end

  daf_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load && (skid_valid || emit)),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    mrg_data <= skid_valid ? skid[127:0] : beat[127:0];
  end

  // The list marks and kinds are reset, so they are never unknown even while mrg_valid is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {mrg_first, mrg_last, mrg_kind} <= '0;
    end else if (output_load && (skid_valid || emit)) begin
      {mrg_first, mrg_last, mrg_kind} <= skid_valid ? skid[133:128] : beat[133:128];
    end
  end

  assign list_done = transfer && mrg_last;

endmodule
