// Detection input: beat buffer, header decode and sub-frame order.
module daf_top_input
  import daf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  port_open,
  // DETECTION STREAM
  input  logic                  det_valid,
  input  logic [127:0]          det_data,
  input  logic                  det_first,
  input  logic                  det_last,
  output logic                  det_ready,
  output logic                  header_arrival,   // a header beat taken at the port
  // BEAT PIPELINE
  input  logic                  advance,
  input  logic                  pipeline_busy,    // records in E1 or E2
  output logic                  beat_valid,
  output logic                  beat_short,
  output logic [1:0]            beat_slots,
  output logic [8:0]            beat_pair,        // short or long id bits 9:1 of slot 0
  output logic [127:0]          beat_records,
  output logic [11:0]           interval,
  output logic [11:0]           speed,
  output logic [12:0]           yaw_term,
  // LIST EVENTS
  input  logic                  list_busy,        // a list is being finished
  output logic                  list_open,
  output logic                  short_start,
  output logic                  list_finish,
  output logic [COUNT_BITS-1:0] short_count,
  output logic [15:0]           error_count
);

  // BEAT BUFFER
  // The head beat always sits in the first entry, so the pipelines compute from it without a read mux.
  logic [1:0]   fill;
  logic [1:0]   fill_next;
  logic         head_valid;
  logic         head_first;
  logic         head_last;
  logic [127:0] head_data;
  logic         spare_first;
  logic         spare_last;
  logic [127:0] spare_data;
  logic         buffer_ready;
  logic         push;
  logic         pop;
  logic         head_load;
  logic         spare_load;
  logic         head_clk;
  logic         spare_clk;

  assign det_ready = buffer_ready && port_open;
  assign push = det_valid && det_ready;
  assign head_valid = fill != '0;
  assign head_load = (push && (fill == 2'd0 || (fill == 2'd1 && pop))) || (pop && fill == 2'd2);
  assign spare_load = push && fill != 2'd0 && !(fill == 2'd1 && pop);
  assign fill_next = fill + 2'(push) - 2'(pop);

  // BOUNDARY HOLD
  // A beat with det_first or det_last can end a list, and the beat after it may be a header that must
  // not enter the buffer before that list's mrg_last. The port closes on such a beat and opens again
  // once the buffer has emptied and no list is being finished.
  logic hold;
  logic hold_next;

  assign hold_next = (push && (det_first || det_last)) || (hold && (fill != '0 || list_busy));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      hold <= 1'b0;
      buffer_ready <= 1'b0;
    end else begin
      fill <= fill_next;
      hold <= hold_next;
      buffer_ready <= fill_next != 2'd2 && !hold_next;
    end
  end

  assign header_arrival = push && det_first;

  daf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (fill == 2'd2) begin
      {head_first, head_last, head_data} <= {spare_first, spare_last, spare_data};
    end else begin
      {head_first, head_last, head_data} <= {det_first, det_last, det_data};
    end
  end

  daf_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    {spare_first, spare_last, spare_data} <= {det_first, det_last, det_data};
  end

  // HEADER FIELDS
  logic                  header_short;
  logic [COUNT_BITS-1:0] header_raw_count;
  logic                  header_over;
  logic [COUNT_BITS-1:0] header_count;
  logic [11:0]           header_speed;
  logic [11:0]           header_yaw;
  logic [11:0]           header_interval;

  assign header_short = head_data[HDR_KIND_LSB];
  assign header_raw_count = head_data[HDR_COUNT_LSB +: COUNT_BITS];
  assign header_over = header_raw_count > COUNT_BITS'(MAX_RECORDS);
  assign header_count = header_over ? COUNT_BITS'(MAX_RECORDS) : header_raw_count;
  assign header_speed = head_data[HDR_EGO_SPEED_LSB +: HDR_FIELD_BITS];
  assign header_yaw = head_data[HDR_YAW_RATE_LSB +: HDR_FIELD_BITS];
  assign header_interval = head_data[HDR_INTERVAL_LSB +: HDR_FIELD_BITS];

  // SUB-FRAME STATE
  logic                  open;            // a sub-frame is open
  logic                  open_short;
  logic                  full;            // count reached, beats dropped up to det_last
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] received;
  logic                  stored;          // a long-range list is stored
  logic                  after_reset;
  logic                  counted;         // the held header's errors are already counted

  // BEAT DECODE
  logic                  product_load;
  logic                  step;
  logic                  close_early;
  logic                  header_wait;
  logic                  force_finish;
  logic                  take_header;
  logic                  take_data;
  logic                  drop_stray;
  logic [COUNT_BITS-1:0] remaining;
  logic [COUNT_BITS-1:0] received_next;
  logic                  reach_count;
  logic [1:0]            errors;

  assign step = head_valid && !list_busy;
  assign close_early = step && head_first && open;
  assign header_wait = pipeline_busy;
  assign force_finish = step && head_first && !open && !header_wait && !header_short && stored && !counted;
  assign take_header = step && head_first && !open && !header_wait && !force_finish;
  // The first data beat waits one cycle after a header for the yaw term.
  assign take_data = step && !head_first && open && advance && !product_load;
  assign drop_stray = step && !head_first && !open;
  assign pop = take_header || take_data || drop_stray;

  assign remaining = count - received;
  always_comb begin
    received_next = received;
    if (!full) begin
      received_next = remaining > COUNT_BITS'(1) ? received + COUNT_BITS'(2) : count;
    end
  end
  assign reach_count = !full && received_next == count && !head_last;

  // Up to three errors can come from one header: count above 1,024, a short-range list without a
  // stored long-range list, and det_last on a header with a non-zero count.
  always_comb begin
    errors = 2'd0;
    if (close_early) begin
      errors = 2'd1;
    end else if (force_finish) begin
      errors = 2'd1 + 2'(header_over);
    end else if (take_header) begin
      errors = 2'(header_over && !counted)
             + 2'(header_short && !stored)
             + 2'(header_count == '0 && !head_last)
             + 2'(header_count != '0 && head_last);
    end else if (take_data) begin
      errors = 2'(reach_count) + 2'(head_last && received_next < count);
    end else if (drop_stray) begin
      errors = 2'(!after_reset);
    end
  end

  // LIST EVENTS
  assign list_open = take_header && (!header_short || !stored);
  assign short_start = take_header && header_short;

  always_comb begin
    list_finish = 1'b0;
    short_count = received;
    if (close_early) begin
      list_finish = open_short;
    end else if (force_finish) begin
      list_finish = 1'b1;
      short_count = '0;
    end else if (take_header) begin
      list_finish = header_short && head_last;
      short_count = '0;
    end else if (take_data) begin
      list_finish = open_short && head_last;
      short_count = received_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      open_short <= 1'b0;
      full <= 1'b0;
      count <= '0;
      received <= '0;
      stored <= 1'b0;
      after_reset <= 1'b1;
      counted <= 1'b0;
      error_count <= '0;
    end else begin
      if (close_early) begin
        open <= 1'b0;
        stored <= !open_short;
      end
      if (force_finish) begin
        stored <= 1'b0;
        counted <= 1'b1;
      end
      if (take_header) begin
        open <= !head_last;
        open_short <= header_short;
        full <= header_count == '0;
        count <= header_count;
        received <= '0;
        after_reset <= 1'b0;
        counted <= 1'b0;
        stored <= !header_short && head_last;
      end
      if (take_data) begin
        received <= received_next;
        if (reach_count) begin
          full <= 1'b1;
        end
        if (head_last) begin
          open <= 1'b0;
          stored <= !open_short;
        end
      end
      if (error_count > 16'hFFFF - 16'(errors)) begin
        error_count <= 16'hFFFF;
      end else begin
        error_count <= error_count + 16'(errors);
      end
    end
  end

  // BEAT TO THE PIPELINES
  assign beat_valid = take_data && !full;
  assign beat_short = open_short;
  assign beat_slots = {remaining > COUNT_BITS'(1), 1'b1};
  assign beat_pair = received[ID_BITS-1:1];
  assign beat_records = head_data;

  // SUB-FRAME PARAMETERS
  // A short-range sub-frame gets a zero interval and yaw, so the shared pipelines leave its range and
  // azimuth unchanged and apply the Doppler correction alone.
  logic               header_clk;
  logic [11:0]        yaw;
  logic               term_load;
  logic               product_clk;
  logic               term_clk;
  logic signed [24:0] yaw_product;

  daf_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (take_header),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    interval <= header_short ? '0 : header_interval;
    yaw <= header_short ? '0 : header_yaw;
    speed <= header_speed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_load <= 1'b0;
      term_load <= 1'b0;
    end else begin
      product_load <= take_header;
      term_load <= product_load;
    end
  end

  daf_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    yaw_product <= $signed(yaw) * $signed({1'b0, interval});
  end

  daf_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (term_load),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  // rnd(yaw x interval, 12), once a sub-frame
  always_ff @(posedge term_clk) begin
    yaw_term <= 13'((yaw_product + 25'sd2048) >>> 12);
  end

endmodule
