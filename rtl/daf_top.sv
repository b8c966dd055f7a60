// Top level of the detection association and fusion engine.
module daf_top
  import daf_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   fabric_clk,
  input  logic                   fabric_rst_n,
  // DETECTIONS IN
  input  logic                   det_valid,
  output logic                   det_ready,
  input  logic [127:0]           det_data,
  input  logic                   det_first,
  input  logic                   det_last,
  // MERGED OUT
  output logic                   mrg_valid,
  input  logic                   mrg_ready,
  output logic [127:0]           mrg_data,
  output logic [3:0]             mrg_kind,
  output logic                   mrg_first,
  output logic                   mrg_last,
  // AHB-LITE
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hresp,
  output logic                   ahb_irq,
  // TEST
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int PORT_DELAY = 8;
  localparam int LANE_SCAN_LSB = 0;
  localparam int ASSOC_SCAN_LSB = LANES * LANE_SCAN_CHAINS;
  localparam int TOP_SCAN_LSB = ASSOC_SCAN_LSB + ASSOC_SCAN_CHAINS;

  // CORE RESET
  // In scan mode the pin drives the reset directly, so the tester controls it.
  logic             reset_synced_n;
  logic             reset_n;
  logic [LANES-1:0] lane_reset_n;
  logic             assoc_reset_n;
  logic             control_reset_n;
  logic             core_reset_n;

  daf_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (reset_synced_n)
  );

  assign reset_n = scan_mode ? core_rst_n : reset_synced_n;

  always_ff @(posedge core_clk) begin
    lane_reset_n <= {LANES{reset_n}};
    assoc_reset_n <= reset_n;
    control_reset_n <= reset_n;
    core_reset_n <= reset_n;
  end

  // PORT HOLD AFTER RESET
  // det_ready and mrg_valid are gated by the synchronized reset itself, so both fall before the next edge
  // once core_rst_n is asserted.
  logic [3:0] port_count;
  logic       port_open;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      port_count <= '0;
      port_open <= 1'b0;
    end else if (!port_open) begin
      port_count <= port_count + 1'b1;
      port_open <= port_count == 4'(PORT_DELAY - 1);
    end
  end

  // CONFIGURATION
  logic [3:0]  range_shift;
  logic [2:0]  azimuth_shift;
  logic [3:0]  weight_range;
  logic [3:0]  weight_velocity;
  logic [3:0]  weight_azimuth;
  logic [15:0] gate;

  // INPUT AND HEADERS
  logic                  input_ready;
  logic                  header_arrival;
  logic                  advance;
  logic                  pipeline_busy;
  logic                  beat_valid;
  logic                  beat_short;
  logic [1:0]            beat_slots;
  logic [8:0]            beat_pair;
  logic [127:0]          beat_records;
  logic [11:0]           interval;
  logic [11:0]           speed;
  logic [12:0]           yaw_term;
  logic                  list_busy;
  logic                  list_open;
  logic                  short_start;
  logic                  list_finish;
  logic [COUNT_BITS-1:0] short_count;
  logic [15:0]           error_count;

  daf_top_input u_input (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .port_open      (port_open),
    .det_valid      (det_valid),
    .det_data       (det_data),
    .det_first      (det_first),
    .det_last       (det_last),
    .det_ready      (input_ready),
    .header_arrival (header_arrival),
    .advance        (advance),
    .pipeline_busy  (pipeline_busy),
    .beat_valid     (beat_valid),
    .beat_short     (beat_short),
    .beat_slots     (beat_slots),
    .beat_pair      (beat_pair),
    .beat_records   (beat_records),
    .interval       (interval),
    .speed          (speed),
    .yaw_term       (yaw_term),
    .list_busy      (list_busy),
    .list_open      (list_open),
    .short_start    (short_start),
    .list_finish    (list_finish),
    .short_count    (short_count),
    .error_count    (error_count)
  );

  assign det_ready = input_ready && reset_n;

  // EGO MOTION
  logic [1:0]  ego_busy;
  logic [1:0]  slot_valid;
  logic [63:0] slot_record [2];
  logic [1:0]  slot_lane [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_ego
    daf_top_ego u_ego (
      .clk           (core_clk),
      .rst_n         (core_reset_n),
      .scan_en       (scan_en),
      .advance       (advance),
      .in_valid      (beat_valid && beat_slots[slot]),
      .in_record     (beat_records[64*slot +: 64]),
      .interval      (interval),
      .speed         (speed),
      .yaw_term      (yaw_term),
      .range_shift   (range_shift),
      .azimuth_shift (azimuth_shift),
      .busy          (ego_busy[slot]),
      .out_valid     (slot_valid[slot]),
      .out_record    (slot_record[slot]),
      .out_lane      (slot_lane[slot])
    );
  end

  assign pipeline_busy = ego_busy != '0;

  // DISPATCH
  logic                 head_valid;
  logic [3:0]           overflow_space;
  logic [1:0]           insert_count;
  logic                 write_request;
  logic [8:0]           write_pair;
  logic [127:0]         write_data;
  logic                 rebid_request;
  logic [ID_BITS-1:0]   rebid_sid;
  logic                 rebid_grant;
  logic [63:0]          rebid_record;
  logic                 ctl_clear;
  logic                 ctl_ready;
  logic                 rbd_credit;
  logic                 rbd_valid;
  logic [ID_BITS-1:0]   rbd_sid;
  logic                 rbd_ready;
  logic                 ctl_scan_credit;
  logic                 scan_start;
  logic                 scan_done;
  logic                 settled;
  logic [LANES-1:0]     ins_valid;
  logic [ID_BITS-1:0]   lane_id [LANES];
  logic [63:0]          lane_record [LANES];
  logic                 qry_valid;
  logic [1:0]           qry_tag;

  daf_top_dispatch u_dispatch (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .beat_short      (beat_short),
    .beat_pair       (beat_pair),
    .slot_valid      (slot_valid),
    .slot_record     (slot_record),
    .slot_lane       (slot_lane),
    .head_valid      (head_valid),
    .overflow_space  (overflow_space),
    .insert_count    (insert_count),
    .write_request   (write_request),
    .write_pair      (write_pair),
    .write_data      (write_data),
    .rebid_request   (rebid_request),
    .rebid_sid       (rebid_sid),
    .rebid_grant     (rebid_grant),
    .rebid_record    (rebid_record),
    .ctl_clear       (ctl_clear),
    .ctl_ready       (ctl_ready),
    .rbd_credit      (rbd_credit),
    .rbd_valid       (rbd_valid),
    .rbd_sid         (rbd_sid),
    .rbd_ready       (rbd_ready),
    .ctl_scan_credit (ctl_scan_credit),
    .scan_start      (scan_start),
    .scan_done       (scan_done),
    .settled         (settled),
    .ins_valid       (ins_valid),
    .lane_id         (lane_id),
    .lane_record     (lane_record),
    .qry_valid       (qry_valid),
    .qry_tag         (qry_tag)
  );

  // OVERFLOW RETURNS
  logic [LANES-1:0]      overflow_valid;
  logic [63:0]           overflow_record [LANES];
  logic                  overflow_out_valid;
  logic [63:0]           overflow_out_record;
  logic                  overflow_pop;
  logic [COUNT_BITS-1:0] overflow_total;
  logic                  overflow_empty;

  daf_top_overflow u_overflow (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .lane_insert     (ins_valid),
    .insert_count    (insert_count),
    .space           (overflow_space),
    .overflow_valid  (overflow_valid),
    .overflow_record (overflow_record),
    .out_valid       (overflow_out_valid),
    .out_record      (overflow_out_record),
    .pop             (overflow_pop),
    .list_open       (list_open),
    .overflow_total  (overflow_total),
    .empty           (overflow_empty)
  );

  // STAGING
  logic               stg_read_valid;
  logic [ID_BITS-1:0] stg_read_sid;
  logic               stg_read_ready;
  logic               stg_data_valid;
  logic [63:0]        stg_data_record;
  logic               drain_request;
  logic [8:0]         drain_pair;
  logic               drain_grant;
  logic [127:0]       drain_data;

  daf_top_staging u_staging (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .write_request   (write_request),
    .write_pair      (write_pair),
    .write_data      (write_data),
    .rebid_request   (rebid_request),
    .rebid_sid       (rebid_sid),
    .rebid_grant     (rebid_grant),
    .rebid_record    (rebid_record),
    .stg_read_valid  (stg_read_valid),
    .stg_read_sid    (stg_read_sid),
    .stg_read_ready  (stg_read_ready),
    .stg_data_valid  (stg_data_valid),
    .stg_data_record (stg_data_record),
    .drain_request   (drain_request),
    .drain_pair      (drain_pair),
    .drain_grant     (drain_grant),
    .drain_data      (drain_data)
  );

  // ASSOCIATION RECORDS
  logic               lng_valid;
  logic [63:0]        lng_record;
  logic               lng_ready;
  logic               long_valid;
  logic [63:0]        long_record;
  logic               long_pop;
  logic               stg_fused_valid;
  logic [ID_BITS-1:0] stg_fused_sid;
  logic [63:0]        stg_fused_record;
  logic               stg_fused_ready;
  logic               fused_take;
  logic               fused_valid;
  logic [63:0]        fused_record;
  logic               fused_pop;

  daf_top_fifo #(
    .WIDTH (64),
    .DEPTH (2)
  ) u_long_buffer (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .push      (lng_valid && lng_ready),
    .push_data (lng_record),
    .pop       (long_pop),
    .ready     (lng_ready),
    .out_valid (long_valid),
    .out_data  (long_record)
  );

  assign fused_take = stg_fused_valid && stg_fused_ready;

  daf_top_fifo #(
    .WIDTH (64),
    .DEPTH (2)
  ) u_fused_buffer (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .push      (fused_take),
    .push_data (stg_fused_record),
    .pop       (fused_pop),
    .ready     (stg_fused_ready),
    .out_valid (fused_valid),
    .out_data  (fused_record)
  );

  // FLAGS AND DRAIN
  logic        flag_busy;
  logic        drain_start;
  logic        drain_done;
  logic [1:0]  drain_valid;
  logic [63:0] drain_record [2];
  logic [1:0]  drain_take;

  daf_top_drain u_drain (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .flag_clear  (short_start),
    .fused_take  (fused_take),
    .fused_sid   (stg_fused_sid),
    .flag_busy   (flag_busy),
    .list_finish (list_finish),
    .short_count (short_count),
    .start       (drain_start),
    .done        (drain_done),
    .request     (drain_request),
    .pair        (drain_pair),
    .grant       (drain_grant),
    .read_data   (drain_data),
    .out_valid   (drain_valid),
    .out_record  (drain_record),
    .take        (drain_take)
  );

  // OUTPUT PACKER
  logic list_end;
  logic list_done;
  logic packer_valid;

  daf_top_packer u_packer (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .port_open       (port_open),
    .overflow_valid  (overflow_out_valid),
    .overflow_record (overflow_out_record),
    .overflow_pop    (overflow_pop),
    .long_valid      (long_valid),
    .long_record     (long_record),
    .long_pop        (long_pop),
    .fused_valid     (fused_valid),
    .fused_record    (fused_record),
    .fused_pop       (fused_pop),
    .drain_valid     (drain_valid),
    .drain_record    (drain_record),
    .drain_take      (drain_take),
    .list_open       (list_open),
    .list_end        (list_end),
    .list_done       (list_done),
    .mrg_valid       (packer_valid),
    .mrg_ready       (mrg_ready),
    .mrg_data        (mrg_data),
    .mrg_kind        (mrg_kind),
    .mrg_first       (mrg_first),
    .mrg_last        (mrg_last)
  );

  assign mrg_valid = packer_valid && port_open && reset_n;

  // FRAME SEQUENCE
  logic        core_idle;
  logic [10:0] sts_fused_count;
  logic [15:0] sts_rebid_count;
  logic [15:0] sts_gated_count;
  logic        status_valid;
  logic [15:0] status_cycles;
  logic [10:0] status_overflow;
  logic [10:0] status_fused;
  logic [15:0] status_rebids;
  logic [15:0] status_gated;
  logic [15:0] status_errors;

  daf_top_frame u_frame (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .header_arrival  (header_arrival),
    .list_open       (list_open),
    .list_finish     (list_finish),
    .list_done       (list_done),
    .list_busy       (list_busy),
    .core_idle       (core_idle),
    .ctl_clear       (ctl_clear),
    .pipeline_empty  (!pipeline_busy && !head_valid),
    .settled         (settled),
    .scan_start      (scan_start),
    .scan_done       (scan_done),
    .flag_busy       (flag_busy),
    .merge_read      (stg_read_valid && stg_read_ready),
    .merge_fused     (fused_take),
    .drain_start     (drain_start),
    .drain_done      (drain_done),
    .sources_empty   (overflow_empty && !long_valid && !fused_valid && drain_done),
    .list_end        (list_end),
    .overflow_total  (overflow_total),
    .error_count     (error_count),
    .sts_fused_count (sts_fused_count),
    .sts_rebid_count (sts_rebid_count),
    .sts_gated_count (sts_gated_count),
    .status_valid    (status_valid),
    .status_cycles   (status_cycles),
    .status_overflow (status_overflow),
    .status_fused    (status_fused),
    .status_rebids   (status_rebids),
    .status_gated    (status_gated),
    .status_errors   (status_errors)
  );

  // LANES
  logic [LANES-1:0]                  cand_valid;
  logic [1:0]                        cand_tag [LANES];
  logic [ID_BITS-1:0]                cand_sid [LANES];
  logic [HASH_WAYS-1:0]              cand_hit [LANES];
  logic [ID_BITS*HASH_WAYS-1:0]      cand_lid [LANES];
  logic [64*HASH_WAYS-1:0]           cand_data [LANES];

  daf_lane u_lane0 (
    .core_clk            (core_clk),
    .core_rst_n          (lane_reset_n[0]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[LANE_SCAN_LSB +: LANE_SCAN_CHAINS]),
    .scan_out            (scan_out[LANE_SCAN_LSB +: LANE_SCAN_CHAINS]),
    .cfg_lane            (2'd0),
    .cfg_range_shift     (range_shift),
    .cfg_azimuth_shift   (azimuth_shift),
    .cfg_weight_range    (weight_range),
    .cfg_weight_velocity (weight_velocity),
    .cfg_weight_azimuth  (weight_azimuth),
    .cfg_gate            (gate),
    .ctl_clear           (ctl_clear),
    .ins_valid           (ins_valid[0]),
    .ins_id              (lane_id[0]),
    .ins_record          (lane_record[0]),
    .ins_overflow_valid  (overflow_valid[0]),
    .ins_overflow_record (overflow_record[0]),
    .qry_valid           (qry_valid),
    .qry_tag             (qry_tag),
    .qry_sid             (lane_id[0]),
    .qry_record          (lane_record[0]),
    .cand_valid          (cand_valid[0]),
    .cand_tag            (cand_tag[0]),
    .cand_sid            (cand_sid[0]),
    .cand_hit            (cand_hit[0]),
    .cand_lid            (cand_lid[0]),
    .cand_data           (cand_data[0])
  );

  daf_lane u_lane1 (
    .core_clk            (core_clk),
    .core_rst_n          (lane_reset_n[1]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[LANE_SCAN_LSB + LANE_SCAN_CHAINS*1 +: LANE_SCAN_CHAINS]),
    .scan_out            (scan_out[LANE_SCAN_LSB + LANE_SCAN_CHAINS*1 +: LANE_SCAN_CHAINS]),
    .cfg_lane            (2'd1),
    .cfg_range_shift     (range_shift),
    .cfg_azimuth_shift   (azimuth_shift),
    .cfg_weight_range    (weight_range),
    .cfg_weight_velocity (weight_velocity),
    .cfg_weight_azimuth  (weight_azimuth),
    .cfg_gate            (gate),
    .ctl_clear           (ctl_clear),
    .ins_valid           (ins_valid[1]),
    .ins_id              (lane_id[1]),
    .ins_record          (lane_record[1]),
    .ins_overflow_valid  (overflow_valid[1]),
    .ins_overflow_record (overflow_record[1]),
    .qry_valid           (qry_valid),
    .qry_tag             (qry_tag),
    .qry_sid             (lane_id[1]),
    .qry_record          (lane_record[1]),
    .cand_valid          (cand_valid[1]),
    .cand_tag            (cand_tag[1]),
    .cand_sid            (cand_sid[1]),
    .cand_hit            (cand_hit[1]),
    .cand_lid            (cand_lid[1]),
    .cand_data           (cand_data[1])
  );

  daf_lane u_lane2 (
    .core_clk            (core_clk),
    .core_rst_n          (lane_reset_n[2]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[LANE_SCAN_LSB + LANE_SCAN_CHAINS*2 +: LANE_SCAN_CHAINS]),
    .scan_out            (scan_out[LANE_SCAN_LSB + LANE_SCAN_CHAINS*2 +: LANE_SCAN_CHAINS]),
    .cfg_lane            (2'd2),
    .cfg_range_shift     (range_shift),
    .cfg_azimuth_shift   (azimuth_shift),
    .cfg_weight_range    (weight_range),
    .cfg_weight_velocity (weight_velocity),
    .cfg_weight_azimuth  (weight_azimuth),
    .cfg_gate            (gate),
    .ctl_clear           (ctl_clear),
    .ins_valid           (ins_valid[2]),
    .ins_id              (lane_id[2]),
    .ins_record          (lane_record[2]),
    .ins_overflow_valid  (overflow_valid[2]),
    .ins_overflow_record (overflow_record[2]),
    .qry_valid           (qry_valid),
    .qry_tag             (qry_tag),
    .qry_sid             (lane_id[2]),
    .qry_record          (lane_record[2]),
    .cand_valid          (cand_valid[2]),
    .cand_tag            (cand_tag[2]),
    .cand_sid            (cand_sid[2]),
    .cand_hit            (cand_hit[2]),
    .cand_lid            (cand_lid[2]),
    .cand_data           (cand_data[2])
  );

  daf_lane u_lane3 (
    .core_clk            (core_clk),
    .core_rst_n          (lane_reset_n[3]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[LANE_SCAN_LSB + LANE_SCAN_CHAINS*3 +: LANE_SCAN_CHAINS]),
    .scan_out            (scan_out[LANE_SCAN_LSB + LANE_SCAN_CHAINS*3 +: LANE_SCAN_CHAINS]),
    .cfg_lane            (2'd3),
    .cfg_range_shift     (range_shift),
    .cfg_azimuth_shift   (azimuth_shift),
    .cfg_weight_range    (weight_range),
    .cfg_weight_velocity (weight_velocity),
    .cfg_weight_azimuth  (weight_azimuth),
    .cfg_gate            (gate),
    .ctl_clear           (ctl_clear),
    .ins_valid           (ins_valid[3]),
    .ins_id              (lane_id[3]),
    .ins_record          (lane_record[3]),
    .ins_overflow_valid  (overflow_valid[3]),
    .ins_overflow_record (overflow_record[3]),
    .qry_valid           (qry_valid),
    .qry_tag             (qry_tag),
    .qry_sid             (lane_id[3]),
    .qry_record          (lane_record[3]),
    .cand_valid          (cand_valid[3]),
    .cand_tag            (cand_tag[3]),
    .cand_sid            (cand_sid[3]),
    .cand_hit            (cand_hit[3]),
    .cand_lid            (cand_lid[3]),
    .cand_data           (cand_data[3])
  );

  // ASSOCIATION
  daf_assoc u_assoc (
    .core_clk         (core_clk),
    .core_rst_n       (assoc_reset_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[ASSOC_SCAN_LSB +: ASSOC_SCAN_CHAINS]),
    .scan_out         (scan_out[ASSOC_SCAN_LSB +: ASSOC_SCAN_CHAINS]),
    .cand0_valid      (cand_valid[0]),
    .cand0_tag        (cand_tag[0]),
    .cand0_sid        (cand_sid[0]),
    .cand0_hit        (cand_hit[0]),
    .cand0_lid        (cand_lid[0]),
    .cand0_data       (cand_data[0]),
    .cand1_valid      (cand_valid[1]),
    .cand1_tag        (cand_tag[1]),
    .cand1_sid        (cand_sid[1]),
    .cand1_hit        (cand_hit[1]),
    .cand1_lid        (cand_lid[1]),
    .cand1_data       (cand_data[1]),
    .cand2_valid      (cand_valid[2]),
    .cand2_tag        (cand_tag[2]),
    .cand2_sid        (cand_sid[2]),
    .cand2_hit        (cand_hit[2]),
    .cand2_lid        (cand_lid[2]),
    .cand2_data       (cand_data[2]),
    .cand3_valid      (cand_valid[3]),
    .cand3_tag        (cand_tag[3]),
    .cand3_sid        (cand_sid[3]),
    .cand3_hit        (cand_hit[3]),
    .cand3_lid        (cand_lid[3]),
    .cand3_data       (cand_data[3]),
    .ctl_clear        (ctl_clear),
    .ctl_ready        (ctl_ready),
    .rbd_credit       (rbd_credit),
    .rbd_valid        (rbd_valid),
    .rbd_sid          (rbd_sid),
    .rbd_ready        (rbd_ready),
    .ctl_scan_credit  (ctl_scan_credit),
    .stg_read_valid   (stg_read_valid),
    .stg_read_sid     (stg_read_sid),
    .stg_read_ready   (stg_read_ready),
    .stg_data_valid   (stg_data_valid),
    .stg_data_record  (stg_data_record),
    .stg_fused_valid  (stg_fused_valid),
    .stg_fused_sid    (stg_fused_sid),
    .stg_fused_record (stg_fused_record),
    .stg_fused_ready  (stg_fused_ready),
    .lng_valid        (lng_valid),
    .lng_record       (lng_record),
    .lng_ready        (lng_ready),
    .sts_fused_count  (sts_fused_count),
    .sts_rebid_count  (sts_rebid_count),
    .sts_gated_count  (sts_gated_count)
  );

  // REGISTERS AND CROSSINGS
  daf_control u_control (
    .fabric_clk           (fabric_clk),
    .fabric_rst_n         (fabric_rst_n),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hburst           (ahb_hburst),
    .ahb_hprot            (ahb_hprot),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hresp            (ahb_hresp),
    .ahb_irq              (ahb_irq),
    .core_clk             (core_clk),
    .core_rst_n           (control_reset_n),
    .core_idle            (core_idle),
    .core_range_shift     (range_shift),
    .core_azimuth_shift   (azimuth_shift),
    .core_weight_range    (weight_range),
    .core_weight_velocity (weight_velocity),
    .core_weight_azimuth  (weight_azimuth),
    .core_gate            (gate),
    .status_valid         (status_valid),
    .status_cycles        (status_cycles),
    .status_overflow      (status_overflow),
    .status_fused         (status_fused),
    .status_rebids        (status_rebids),
    .status_gated         (status_gated),
    .status_errors        (status_errors),
    .scan_en              (scan_en)
  );

  // The top's own chains are tied off here and stitched by the scan insertion step.
  assign scan_out[SCAN_CHAINS-1:TOP_SCAN_LSB] = '0;

  // QUERY LATENCY
  // Every query reaches all four lanes at once, so its candidate set is complete LANE_QUERY_LATENCY
  // cycles later and registered in the association one cycle after that, well inside 10 cycles.
  query_latency: assert property (
    @(posedge core_clk) disable iff (!core_reset_n || !$past(1'b1, POWER_UP_EDGES))
    cand_valid == {LANES{$past(qry_valid, LANE_QUERY_LATENCY)}}
  );

endmodule
