// Dispatcher: inserts, queries, rebids and scan requests to the four lanes.
module daf_top_dispatch
  import daf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  // BEAT PIPELINE
  output logic                     advance,
  input  logic                     beat_short,       // S0
  input  logic [8:0]               beat_pair,
  input  logic [1:0]               slot_valid,       // E3 of both pipelines
  input  logic [63:0]              slot_record [2],
  input  logic [1:0]               slot_lane [2],
  output logic                     head_valid,
  // OVERFLOW RESERVATIONS
  input  logic [3:0]               overflow_space,
  output logic [1:0]               insert_count,
  // STAGING
  output logic                     write_request,
  output logic [8:0]               write_pair,       // short id bits 9:1
  output logic [127:0]             write_data,
  output logic                     rebid_request,
  output logic [ID_BITS-1:0]       rebid_sid,
  input  logic                     rebid_grant,
  input  logic [63:0]              rebid_record,     // the cycle after the grant
  // ASSOCIATION
  input  logic                     ctl_clear,        // the registered pulse at the partitions
  input  logic                     ctl_ready,
  input  logic                     rbd_credit,
  input  logic                     rbd_valid,
  input  logic [ID_BITS-1:0]       rbd_sid,
  output logic                     rbd_ready,
  input  logic                     ctl_scan_credit,
  // FRAME
  input  logic                     scan_start,
  output logic                     scan_done,
  output logic                     settled,
  // LANES
  output logic [LANES-1:0]         ins_valid,
  output logic [ID_BITS-1:0]       lane_id [LANES],
  output logic [63:0]              lane_record [LANES],
  output logic                     qry_valid,
  output logic [1:0]               qry_tag
);

  // A query must reach a lane's port at least three cycles after the lane's last insert, so that it
  // finds the insert written. The count covers the two cycles after an insert decision.
  localparam int QUIET_CYCLES = 2;

  // BOUNDARY REGISTERS
  logic ready_seen;
  logic credit_seen;
  logic rebid_seen;
  logic scan_credit_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      credit_seen <= 1'b0;
      rebid_seen <= 1'b0;
      scan_credit_seen <= 1'b0;
    end else begin
      ready_seen <= ctl_ready;
      credit_seen <= rbd_credit;
      rebid_seen <= rbd_valid;
      scan_credit_seen <= ctl_scan_credit;
    end
  end

  // HEAD KIND AND ID
  logic               short1;
  logic               short2;
  logic               head_short;
  logic [8:0]         pair1;
  logic [8:0]         pair2;
  logic [8:0]         head_pair;

  always_ff @(posedge clk) begin
    if (advance) begin
      short1 <= beat_short;
      short2 <= short1;
      head_short <= short2;
      pair1 <= beat_pair;
      pair2 <= pair1;
      head_pair <= pair2;
    end
  end

  // REBID REQUESTS
  logic rebid_pending;          // staging read done, the query goes out next

  daf_top_fifo #(
    .WIDTH (ID_BITS),
    .DEPTH (2)
  ) u_rebids (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (rbd_valid && rbd_ready),
    .push_data (rbd_sid),
    .pop       (rebid_grant),
    .ready     (rbd_ready),
    .out_valid (rebid_request),
    .out_data  (rebid_sid)
  );

  // CREDITS
  logic [$clog2(REBID_SLOTS+1)-1:0]  reservations;
  logic [$clog2(SCAN_CREDITS+1)-1:0] scan_credits;
  logic [1:0]                        quiet;
  logic                              scanning;
  logic                              scan_last;
  logic [7:0]                        bucket;

  // HEAD ISSUE
  logic [1:0] done;
  logic       written;
  logic       pending0;
  logic       pending1;
  logic       insert0;
  logic       insert1;
  logic       query_open;
  logic       query0;
  logic       query1;
  logic       scan_issue;
  logic       head_done;

  assign head_valid = |slot_valid;
  assign pending0 = slot_valid[0] && !done[0];
  assign pending1 = slot_valid[1] && !done[1];

  // Two records of one beat for one lane go in two cycles, the first one first.
  assign insert0 = !head_short && pending0 && overflow_space != '0;
  assign insert1 = !head_short && pending1
                && (pending0 ? slot_lane[0] != slot_lane[1] && overflow_space > 4'd1 : overflow_space != '0);

  assign query_open = ready_seen && quiet == '0 && !rebid_pending;
  // A credit pulse counts in the cycle after it is registered, one cycle before the counter shows it.
  assign query0 = head_short && pending0 && query_open && (reservations != '0 || credit_seen);
  assign query1 = head_short && !pending0 && pending1 && query_open && (reservations != '0 || credit_seen);
  assign scan_issue = scanning && !scan_last && query_open && (scan_credits != '0 || scan_credit_seen);

  assign head_done = (!pending0 || insert0 || query0) && (!pending1 || insert1 || query1);
  assign advance = !head_valid || head_done;
  assign insert_count = 2'(insert0) + 2'(insert1);

  // The staging word is written in the first cycle at the head, ahead of any rebid read.
  assign write_request = head_valid && head_short && !written;
  assign write_pair = head_pair;
  assign write_data = {slot_record[1], slot_record[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
      written <= 1'b0;
    end else if (advance) begin
      done <= '0;
      written <= 1'b0;
    end else begin
      done <= done | {insert1 || query1, insert0 || query0};
      written <= written || write_request;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reservations <= '0;
      scan_credits <= '0;
      quiet <= '0;
      rebid_pending <= 1'b0;
      scanning <= 1'b0;
      scan_last <= 1'b0;
      bucket <= '0;
    end else begin
      if (ctl_clear) begin
        reservations <= REBID_SLOTS[$bits(reservations)-1:0];
      end else begin
        reservations <= reservations + $bits(reservations)'(credit_seen) - $bits(reservations)'(query0 || query1);
      end
      if (ctl_clear) begin
        scan_credits <= SCAN_CREDITS[$bits(scan_credits)-1:0];
      end else begin
        scan_credits <= scan_credits + $bits(scan_credits)'(scan_credit_seen) - $bits(scan_credits)'(scan_issue);
      end
      if (ctl_clear || insert0 || insert1) begin
        quiet <= 2'(QUIET_CYCLES);
      end else if (quiet != '0) begin
        quiet <= quiet - 1'b1;
      end
      rebid_pending <= rebid_grant;
      if (scan_start) begin
        scanning <= 1'b1;
        scan_last <= 1'b0;
        bucket <= '0;
      end else if (scan_done) begin
        scanning <= 1'b0;
      end else if (scan_issue) begin
        bucket <= bucket + 1'b1;
        scan_last <= bucket == 8'hFF;
      end
    end
  end

  assign scan_done = scanning && scan_last && scan_credits == SCAN_CREDITS[$bits(scan_credits)-1:0];
  assign settled = reservations == REBID_SLOTS[$bits(reservations)-1:0]
                && !rebid_request && !rebid_pending && !rebid_seen;

  // LANE REGISTERS
  // Inserts and queries share each lane's id and record register; the lane never sees both in one cycle.
  logic               query_any;
  logic [ID_BITS-1:0] rebid_query_sid;

  assign query_any = query0 || query1 || rebid_pending || scan_issue;

  always_ff @(posedge clk) begin
    if (rebid_grant) begin
      rebid_query_sid <= rebid_sid;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic       insert;
    logic       second;
    logic       lane_clk;

    assign insert = (insert0 && slot_lane[0] == 2'(lane)) || (insert1 && slot_lane[1] == 2'(lane));
    assign second = (insert1 && slot_lane[1] == 2'(lane)) || query1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ins_valid[lane] <= 1'b0;
      end else begin
        ins_valid[lane] <= insert;
      end
    end

    daf_clock_gate u_gate (
      .clk         (clk),
      .enable      (insert || query_any),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    logic [ID_BITS-1:0] id;
    logic [63:0]        record;

    always_ff @(posedge lane_clk) begin
      if (rebid_pending) begin
        id <= rebid_query_sid;
        record <= rebid_record;
      end else if (scan_issue) begin
        id <= '0;
        record <= {56'd0, bucket};
      end else begin
        id <= {head_pair, second};
        record <= slot_record[second];
      end
    end

    assign lane_id[lane] = id;
    assign lane_record[lane] = record;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qry_valid <= 1'b0;
    end else begin
      qry_valid <= query_any;
    end
  end

  always_ff @(posedge clk) begin
    if (rebid_pending) begin
      qry_tag <= TAG_REBID;
    end else if (scan_issue) begin
      qry_tag <= TAG_SCAN;
    end else begin
      qry_tag <= TAG_QUERY;
    end
  end

endmodule
