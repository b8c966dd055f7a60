// Core halves of the configuration and status crossings.
module daf_control_core
  import daf_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,             // synchronous, the top's registered copy
  input  logic        scan_en,
  input  logic        core_idle,

  // COMMIT CROSSING
  input  logic        commit_request,         // fabric_clk domain
  output logic        commit_acknowledge,
  input  logic [3:0]  commit_range_shift,     // fabric_clk domain, held while requested
  input  logic [2:0]  commit_azimuth_shift,
  input  logic [3:0]  commit_weight_range,
  input  logic [3:0]  commit_weight_velocity,
  input  logic [3:0]  commit_weight_azimuth,
  input  logic [15:0] commit_gate,

  // CONFIGURATION
  output logic [3:0]  core_range_shift,
  output logic [2:0]  core_azimuth_shift,
  output logic [3:0]  core_weight_range,
  output logic [3:0]  core_weight_velocity,
  output logic [3:0]  core_weight_azimuth,
  output logic [15:0] core_gate,

  // LIST FIGURES
  input  logic        status_valid,
  input  logic [15:0] status_cycles,
  input  logic [10:0] status_overflow,
  input  logic [10:0] status_fused,
  input  logic [15:0] status_rebids,
  input  logic [15:0] status_gated,
  input  logic [15:0] status_errors,

  // STATUS CROSSING
  output logic        status_request,
  input  logic        status_acknowledge,     // fabric_clk domain
  output logic [15:0] snapshot_frames,
  output logic [15:0] snapshot_errors,
  output logic        snapshot_errors_changed,  // against the previous snapshot, 0 after a core reset
  output logic [15:0] snapshot_cycles,
  output logic [10:0] snapshot_overflow,
  output logic [10:0] snapshot_fused,
  output logic [15:0] snapshot_rebids,
  output logic [15:0] snapshot_gated
);

  logic commit_seen;
  logic commit_take;
  logic configuration_clk;

  logic [15:0] lists;
  logic [15:0] lists_next;
  logic        lists_clk;
  logic        status_seen;
  logic        status_pending;             // a list ended that no snapshot has reported
  logic        status_load;
  logic        snapshot_clk;
  logic [15:0] reported_errors;
  logic        reported_clk;

  // COMMIT HANDSHAKE
  // The commit register is taken once per request, and only between lists.
  daf_sync2 u_commit_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (commit_request),
    .sync_out (commit_seen)
  );

  assign commit_take = commit_seen & !commit_acknowledge & core_idle;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      commit_acknowledge <= 1'b0;
    end else begin
      commit_acknowledge <= commit_seen & (commit_acknowledge | core_idle);
    end
  end

  // CONFIGURATION REGISTERS
  daf_clock_gate u_configuration_clock (
    .clk         (core_clk),
    .enable      (commit_take | !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (configuration_clk)
  );

  always_ff @(posedge configuration_clk) begin
    if (!core_rst_n) begin
      core_range_shift <= DEFAULT_RANGE_SHIFT;
      core_azimuth_shift <= DEFAULT_AZIMUTH_SHIFT;
      core_weight_range <= DEFAULT_WEIGHT_RANGE;
      core_weight_velocity <= DEFAULT_WEIGHT_VELOCITY;
      core_weight_azimuth <= DEFAULT_WEIGHT_AZIMUTH;
      core_gate <= DEFAULT_GATE;
    end else begin
      core_range_shift <= commit_range_shift;
      core_azimuth_shift <= commit_azimuth_shift;
      core_weight_range <= commit_weight_range;
      core_weight_velocity <= commit_weight_velocity;
      core_weight_azimuth <= commit_weight_azimuth;
      core_gate <= commit_gate;
    end
  end

  // LIST COUNTER
  assign lists_next = lists + 16'd1;

  daf_clock_gate u_lists_clock (
    .clk         (core_clk),
    .enable      (status_valid | !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (lists_clk)
  );

  always_ff @(posedge lists_clk) begin
    if (!core_rst_n) begin
      lists <= '0;
    end else begin
      lists <= lists_next;
    end
  end

  // STATUS HANDSHAKE
  // A list that ends while a snapshot is in transfer stays pending and goes with the next one.
  daf_sync2 u_status_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (status_acknowledge),
    .sync_out (status_seen)
  );

  assign status_load = (status_valid | status_pending) & !status_request & !status_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_pending <= 1'b0;
      status_request <= 1'b0;
    end else begin
      status_pending <= (status_valid | status_pending) & !status_load;
      status_request <= status_load | (status_request & !status_seen);
    end
  end

  // SNAPSHOT
  daf_clock_gate u_snapshot_clock (
    .clk         (core_clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_frames <= status_valid ? lists_next : lists;
    snapshot_errors <= status_errors;
    snapshot_errors_changed <= status_errors != reported_errors;
    snapshot_cycles <= status_cycles;
    snapshot_overflow <= status_overflow;
    snapshot_fused <= status_fused;
    snapshot_rebids <= status_rebids;
    snapshot_gated <= status_gated;
  end

  // ERRORS AT THE PREVIOUS SNAPSHOT
  // Kept apart from the snapshot, which must not change while the fabric may be copying it.
  daf_clock_gate u_reported_clock (
    .clk         (core_clk),
    .enable      (status_load | !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (reported_clk)
  );

  always_ff @(posedge reported_clk) begin
    if (!core_rst_n) begin
      reported_errors <= '0;
    end else begin
      reported_errors <= status_errors;
    end
  end

endmodule
