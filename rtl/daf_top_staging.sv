// Short-range staging in two SRAM banks, shared by ingest, rebids, the association and the drain.
module daf_top_staging
  import daf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  // SHORT INGEST
  input  logic               write_request,    // always served
  input  logic [8:0]         write_pair,       // short id bits 9:1
  input  logic [127:0]       write_data,
  // REBIDS
  input  logic               rebid_request,
  input  logic [ID_BITS-1:0] rebid_sid,
  output logic               rebid_grant,
  output logic [63:0]        rebid_record,     // the cycle after the grant
  // ASSOCIATION
  input  logic               stg_read_valid,
  input  logic [ID_BITS-1:0] stg_read_sid,
  output logic               stg_read_ready,
  output logic               stg_data_valid,
  output logic [63:0]        stg_data_record,
  // DRAIN
  input  logic               drain_request,
  input  logic [8:0]         drain_pair,       // short id bits 9:1
  output logic               drain_grant,
  output logic [127:0]       drain_data        // the cycle after the grant
);

  // ASSOCIATION READS
  logic               read_request;
  logic [ID_BITS-1:0] read_sid;
  logic               read_grant;

  daf_top_fifo #(
    .WIDTH (ID_BITS),
    .DEPTH (2)
  ) u_reads (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (stg_read_valid && stg_read_ready),
    .push_data (stg_read_sid),
    .pop       (read_grant),
    .ready     (stg_read_ready),
    .out_valid (read_request),
    .out_data  (read_sid)
  );

  // BANK ARBITRATION
  // bank = sid[1], word = sid[9:2], half = sid[0]. The write always goes, and one read a cycle follows in
  // the order rebid, association, drain. Rebids end before the scan and the drain starts after it, so the
  // three readers never compete in practice.
  logic [1:0] write_on;
  logic       read_on;
  logic       read_bank;
  logic [7:0] read_word;
  logic       read_half;

  assign write_on = {write_request && write_pair[0], write_request && !write_pair[0]};
  assign rebid_grant = rebid_request && !write_on[rebid_sid[1]];
  assign read_grant = read_request && !write_on[read_sid[1]] && !rebid_grant;
  assign drain_grant = drain_request && !write_on[drain_pair[0]] && !rebid_grant && !read_grant;
  assign read_on = rebid_grant || read_grant || drain_grant;

  always_comb begin
    if (rebid_grant) begin
      {read_word, read_bank, read_half} = rebid_sid;
    end else if (read_grant) begin
      {read_word, read_bank, read_half} = read_sid;
    end else begin
      {read_word, read_bank, read_half} = {drain_pair, 1'b0};
    end
  end

  // BANKS
  logic [127:0] read_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic read_here;

    assign read_here = read_on && read_bank == 1'(bank);

    daf_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (write_on[bank] || read_here),
      .write      (write_on[bank]),
      .address    (write_on[bank] ? write_pair[8:1] : read_word),
      .write_data (write_data),
      .read_data  (read_data[bank])
    );
  end

  // READ RETURN
  logic        read_returning;
  logic        return_bank;
  logic        return_half;
  logic [63:0] return_record;
  logic        return_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_returning <= 1'b0;
      stg_data_valid <= 1'b0;
    end else begin
      read_returning <= read_grant;
      stg_data_valid <= read_returning;
    end
  end

  always_ff @(posedge clk) begin
    return_bank <= read_bank;
    return_half <= read_half;
  end

  assign drain_data = read_data[return_bank];
  assign return_record = return_half ? drain_data[127:64] : drain_data[63:0];
  assign rebid_record = return_record;

  daf_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (read_returning),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    stg_data_record <= return_record;
  end

endmodule
