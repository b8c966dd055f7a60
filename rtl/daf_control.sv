// Register interface of the engine: AHB-Lite slave, interrupt and the two clock-domain crossings.
module daf_control (
  // FABRIC DOMAIN
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,           // synchronous, straight from the pin
  input  logic        ahb_hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] ahb_haddr,              // byte lanes ignored
  input  logic [1:0]  ahb_htrans,             // SEQ and NONSEQ alike
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  // verilator lint_on UNUSEDSIGNAL
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] ahb_hwdata,             // no field above bit 19
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        ahb_irq,
  // CORE DOMAIN
  input  logic        core_clk,
  input  logic        core_rst_n,             // synchronous, the top's registered copy
  input  logic        core_idle,              // no list open
  output logic [3:0]  core_range_shift,
  output logic [2:0]  core_azimuth_shift,
  output logic [3:0]  core_weight_range,
  output logic [3:0]  core_weight_velocity,
  output logic [3:0]  core_weight_azimuth,
  output logic [15:0] core_gate,
  input  logic        status_valid,           // end of a merged list
  input  logic [15:0] status_cycles,
  input  logic [10:0] status_overflow,
  input  logic [10:0] status_fused,
  input  logic [15:0] status_rebids,
  input  logic [15:0] status_gated,
  input  logic [15:0] status_errors,
  // TEST
  input  logic        scan_en
);

  logic        commit_request;
  logic        commit_acknowledge;
  logic [3:0]  commit_range_shift;
  logic [2:0]  commit_azimuth_shift;
  logic [3:0]  commit_weight_range;
  logic [3:0]  commit_weight_velocity;
  logic [3:0]  commit_weight_azimuth;
  logic [15:0] commit_gate;

  logic        status_request;
  logic        status_acknowledge;
  logic [15:0] snapshot_frames;
  logic [15:0] snapshot_errors;
  logic        snapshot_errors_changed;
  logic [15:0] snapshot_cycles;
  logic [10:0] snapshot_overflow;
  logic [10:0] snapshot_fused;
  logic [15:0] snapshot_rebids;
  logic [15:0] snapshot_gated;

  // AHB RESPONSE
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // FABRIC SIDE
  daf_control_fabric u_fabric (
    .fabric_clk             (fabric_clk),
    .fabric_rst_n           (fabric_rst_n),
    .scan_en                (scan_en),
    .ahb_hsel               (ahb_hsel),
    .ahb_word               (ahb_haddr[11:2]),
    .ahb_htrans_active      (ahb_htrans[1]),
    .ahb_hwrite             (ahb_hwrite),
    .ahb_hsize              (ahb_hsize),
    .ahb_hwdata             (ahb_hwdata[19:0]),
    .ahb_hready             (ahb_hready),
    .ahb_hrdata             (ahb_hrdata),
    .ahb_irq                (ahb_irq),
    .commit_request         (commit_request),
    .commit_acknowledge     (commit_acknowledge),
    .commit_range_shift     (commit_range_shift),
    .commit_azimuth_shift   (commit_azimuth_shift),
    .commit_weight_range    (commit_weight_range),
    .commit_weight_velocity (commit_weight_velocity),
    .commit_weight_azimuth  (commit_weight_azimuth),
    .commit_gate            (commit_gate),
    .status_request         (status_request),
    .status_acknowledge     (status_acknowledge),
    .snapshot_frames        (snapshot_frames),
    .snapshot_errors        (snapshot_errors),
    .snapshot_errors_changed (snapshot_errors_changed),
    .snapshot_cycles        (snapshot_cycles),
    .snapshot_overflow      (snapshot_overflow),
    .snapshot_fused         (snapshot_fused),
    .snapshot_rebids        (snapshot_rebids),
    .snapshot_gated         (snapshot_gated)
  );

  // CORE SIDE
  daf_control_core u_core (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .scan_en                (scan_en),
    .core_idle              (core_idle),
    .commit_request         (commit_request),
    .commit_acknowledge     (commit_acknowledge),
    .commit_range_shift     (commit_range_shift),
    .commit_azimuth_shift   (commit_azimuth_shift),
    .commit_weight_range    (commit_weight_range),
    .commit_weight_velocity (commit_weight_velocity),
    .commit_weight_azimuth  (commit_weight_azimuth),
    .commit_gate            (commit_gate),
    .core_range_shift       (core_range_shift),
    .core_azimuth_shift     (core_azimuth_shift),
    .core_weight_range      (core_weight_range),
    .core_weight_velocity   (core_weight_velocity),
    .core_weight_azimuth    (core_weight_azimuth),
    .core_gate              (core_gate),
    .status_valid           (status_valid),
    .status_cycles          (status_cycles),
    .status_overflow        (status_overflow),
    .status_fused           (status_fused),
    .status_rebids          (status_rebids),
    .status_gated           (status_gated),
    .status_errors          (status_errors),
    .status_request         (status_request),
    .status_acknowledge     (status_acknowledge),
    .snapshot_frames        (snapshot_frames),
    .snapshot_errors        (snapshot_errors),
    .snapshot_errors_changed (snapshot_errors_changed),
    .snapshot_cycles        (snapshot_cycles),
    .snapshot_overflow      (snapshot_overflow),
    .snapshot_fused         (snapshot_fused),
    .snapshot_rebids        (snapshot_rebids),
    .snapshot_gated         (snapshot_gated)
  );

endmodule
