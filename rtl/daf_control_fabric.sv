// AHB-Lite register file with the fabric halves of the configuration and status crossings.
module daf_control_fabric
  import daf_pkg::*;
(
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,           // synchronous, released on a fabric_clk edge
  input  logic        scan_en,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [9:0]  ahb_word,               // haddr[11:2]
  input  logic        ahb_htrans_active,      // htrans[1]
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [19:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_irq,

  // COMMIT CROSSING
  output logic        commit_request,
  input  logic        commit_acknowledge,     // core_clk domain
  output logic [3:0]  commit_range_shift,
  output logic [2:0]  commit_azimuth_shift,
  output logic [3:0]  commit_weight_range,
  output logic [3:0]  commit_weight_velocity,
  output logic [3:0]  commit_weight_azimuth,
  output logic [15:0] commit_gate,

  // STATUS CROSSING
  input  logic        status_request,         // core_clk domain
  output logic        status_acknowledge,
  input  logic [15:0] snapshot_frames,        // core_clk domain, held while requested
  input  logic [15:0] snapshot_errors,
  input  logic        snapshot_errors_changed,
  input  logic [15:0] snapshot_cycles,
  input  logic [10:0] snapshot_overflow,
  input  logic [10:0] snapshot_fused,
  input  logic [15:0] snapshot_rebids,
  input  logic [15:0] snapshot_gated
);

  // REGISTER SELECTS
  localparam int ID = 0;
  localparam int CELL = 1;
  localparam int WEIGHT = 2;
  localparam int GATE = 3;
  localparam int COMMIT = 4;
  localparam int IRQ_STATUS = 5;
  localparam int IRQ_ENABLE = 6;
  localparam int STS_FRAMES = 7;
  localparam int STS_CYCLES = 8;
  localparam int STS_OVERFLOW = 9;
  localparam int STS_ASSOC = 10;
  localparam int STS_GATED = 11;
  localparam int REGISTERS = 12;

  localparam logic [31:0] ID_VALUE = {16'hDAF0, 8'd1, 8'(HASH_WAYS)};

  // SHIFT LIMITS
  localparam logic [3:0] RANGE_SHIFT_MIN = 4'd1;
  localparam logic [3:0] RANGE_SHIFT_MAX = 4'd9;
  localparam logic [2:0] AZIMUTH_SHIFT_MIN = 3'd1;
  localparam logic [2:0] AZIMUTH_SHIFT_MAX = 3'd6;

  logic                 access;
  logic [REGISTERS-1:0] decode;
  logic [REGISTERS-1:0] select;             // data phase, one-hot or zero
  logic                 write_phase;
  logic                 write_cell;
  logic                 write_weight;
  logic                 write_gate;
  logic                 write_commit;
  logic                 write_irq_status;
  logic                 write_irq_enable;

  logic [3:0]  range_shift;
  logic [2:0]  azimuth_shift;
  logic [3:0]  weight_range;
  logic [3:0]  weight_velocity;
  logic [3:0]  weight_azimuth;
  logic [15:0] gate;
  logic        cell_clk;
  logic        weight_clk;
  logic        gate_clk;

  logic       commit_seen;
  logic       commit_release;              // request withdrawn, acknowledge still high
  logic       commit_busy;
  logic       commit_start;
  logic       commit_done;
  logic       commit_clk;
  logic [3:0] range_shift_clamped;
  logic [2:0] azimuth_shift_clamped;

  logic        status_seen;
  logic        status_copy;
  logic        status_copied;
  logic        status_clk;
  logic [15:0] sts_frames;
  logic [15:0] sts_errors;
  logic [15:0] sts_cycles;
  logic [10:0] sts_overflow;
  logic [10:0] sts_fused;
  logic [15:0] sts_rebids;
  logic [15:0] sts_gated;
  logic        errors_changed;

  logic [2:0] irq_status;
  logic [2:0] irq_enable;
  logic [2:0] irq_set;
  logic [2:0] irq_clear;

  // ADDRESS PHASE
  assign access = ahb_hsel & ahb_htrans_active & ahb_hready;

  assign decode[ID] = ahb_word == 10'h000;
  assign decode[CELL] = ahb_word == 10'h001;
  assign decode[WEIGHT] = ahb_word == 10'h002;
  assign decode[GATE] = ahb_word == 10'h003;
  assign decode[COMMIT] = ahb_word == 10'h004;
  assign decode[IRQ_STATUS] = ahb_word == 10'h005;
  assign decode[IRQ_ENABLE] = ahb_word == 10'h006;
  assign decode[STS_FRAMES] = ahb_word == 10'h008;
  assign decode[STS_CYCLES] = ahb_word == 10'h009;
  assign decode[STS_OVERFLOW] = ahb_word == 10'h00A;
  assign decode[STS_ASSOC] = ahb_word == 10'h00B;
  assign decode[STS_GATED] = ahb_word == 10'h00C;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      select <= '0;
      write_phase <= 1'b0;
    end else begin
      select <= access ? decode : '0;
      write_phase <= access & ahb_hwrite & (ahb_hsize == 3'd2);
    end
  end

  // DATA PHASE WRITES
  assign write_cell = write_phase & select[CELL];
  assign write_weight = write_phase & select[WEIGHT];
  assign write_gate = write_phase & select[GATE];
  assign write_commit = write_phase & select[COMMIT];
  assign write_irq_status = write_phase & select[IRQ_STATUS];
  assign write_irq_enable = write_phase & select[IRQ_ENABLE];

  // CONFIGURATION SHADOWS
  daf_clock_gate u_cell_clock (
    .clk         (fabric_clk),
    .enable      (write_cell | !fabric_rst_n),
    .test_enable (scan_en),
    .gated_clk   (cell_clk)
  );

  always_ff @(posedge cell_clk) begin
    if (!fabric_rst_n) begin
      range_shift <= DEFAULT_RANGE_SHIFT;
      azimuth_shift <= DEFAULT_AZIMUTH_SHIFT;
    end else begin
      range_shift <= ahb_hwdata[3:0];
      azimuth_shift <= ahb_hwdata[10:8];
    end
  end

  daf_clock_gate u_weight_clock (
    .clk         (fabric_clk),
    .enable      (write_weight | !fabric_rst_n),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    if (!fabric_rst_n) begin
      weight_range <= DEFAULT_WEIGHT_RANGE;
      weight_velocity <= DEFAULT_WEIGHT_VELOCITY;
      weight_azimuth <= DEFAULT_WEIGHT_AZIMUTH;
    end else begin
      weight_range <= ahb_hwdata[3:0];
      weight_velocity <= ahb_hwdata[11:8];
      weight_azimuth <= ahb_hwdata[19:16];
    end
  end

  daf_clock_gate u_gate_clock (
    .clk         (fabric_clk),
    .enable      (write_gate | !fabric_rst_n),
    .test_enable (scan_en),
    .gated_clk   (gate_clk)
  );

  always_ff @(posedge gate_clk) begin
    if (!fabric_rst_n) begin
      gate <= DEFAULT_GATE;
    end else begin
      gate <= ahb_hwdata[15:0];
    end
  end

  // COMMIT HANDSHAKE
  // The acknowledge is part of busy, so a commit cannot start while a handshake cut by a fabric
  // reset is still closing in the core.
  daf_sync2 u_commit_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_rst_n),
    .async_in (commit_acknowledge),
    .sync_out (commit_seen)
  );

  assign commit_busy = commit_request | commit_release | commit_seen;
  assign commit_start = write_commit & ahb_hwdata[0] & !commit_busy;
  assign commit_done = commit_release & !commit_seen;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      commit_request <= 1'b0;
      commit_release <= 1'b0;
    end else begin
      commit_request <= commit_start | (commit_request & !commit_seen);
      commit_release <= (commit_request | commit_release) & commit_seen;
    end
  end

  // COMMIT REGISTER
  // Clamped here rather than in the core, so the crossing carries plain register bits. The register
  // has no reset because the core may still sample it after a fabric reset.
  assign range_shift_clamped = range_shift < RANGE_SHIFT_MIN ? RANGE_SHIFT_MIN
                             : range_shift > RANGE_SHIFT_MAX ? RANGE_SHIFT_MAX
                             : range_shift;
  assign azimuth_shift_clamped = azimuth_shift < AZIMUTH_SHIFT_MIN ? AZIMUTH_SHIFT_MIN
                               : azimuth_shift > AZIMUTH_SHIFT_MAX ? AZIMUTH_SHIFT_MAX
                               : azimuth_shift;

  daf_clock_gate u_commit_clock (
    .clk         (fabric_clk),
    .enable      (commit_start),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_range_shift <= range_shift_clamped;
    commit_azimuth_shift <= azimuth_shift_clamped;
    commit_weight_range <= weight_range;
    commit_weight_velocity <= weight_velocity;
    commit_weight_azimuth <= weight_azimuth;
    commit_gate <= gate;
  end

  // STATUS HANDSHAKE
  daf_sync2 u_status_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_rst_n),
    .async_in (status_request),
    .sync_out (status_seen)
  );

  assign status_copy = status_seen & !status_acknowledge;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      status_acknowledge <= 1'b0;
      status_copied <= 1'b0;
    end else begin
      status_acknowledge <= status_seen;
      status_copied <= status_copy;
    end
  end

  // STATUS REGISTERS
  daf_clock_gate u_status_clock (
    .clk         (fabric_clk),
    .enable      (status_copy | !fabric_rst_n),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!fabric_rst_n) begin
      sts_frames <= '0;
      sts_errors <= '0;
      sts_cycles <= '0;
      sts_overflow <= '0;
      sts_fused <= '0;
      sts_rebids <= '0;
      sts_gated <= '0;
      errors_changed <= 1'b0;
    end else begin
      sts_frames <= snapshot_frames;
      sts_errors <= snapshot_errors;
      sts_cycles <= snapshot_cycles;
      sts_overflow <= snapshot_overflow;
      sts_fused <= snapshot_fused;
      sts_rebids <= snapshot_rebids;
      sts_gated <= snapshot_gated;
      errors_changed <= snapshot_errors_changed;
    end
  end

  // INTERRUPT
  // A hardware set wins over a write-one-to-clear in the same cycle.
  assign irq_set = {status_copied & errors_changed, commit_done, status_copied};
  assign irq_clear = write_irq_status ? ahb_hwdata[2:0] : 3'b000;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      ahb_irq <= 1'b0;
    end else begin
      irq_status <= irq_set | (irq_status & ~irq_clear);
      if (write_irq_enable) begin
        irq_enable <= ahb_hwdata[2:0];
      end
      ahb_irq <= |(irq_status & irq_enable);
    end
  end

  // READ DATA
  assign ahb_hrdata = ({32{select[ID]}} & ID_VALUE)
                    | ({32{select[CELL]}} & {21'd0, azimuth_shift, 4'd0, range_shift})
                    | ({32{select[WEIGHT]}} & {12'd0, weight_azimuth, 4'd0, weight_velocity, 4'd0, weight_range})
                    | ({32{select[GATE]}} & {16'd0, gate})
                    | ({32{select[COMMIT]}} & {31'd0, commit_busy})
                    | ({32{select[IRQ_STATUS]}} & {29'd0, irq_status})
                    | ({32{select[IRQ_ENABLE]}} & {29'd0, irq_enable})
                    | ({32{select[STS_FRAMES]}} & {sts_errors, sts_frames})
                    | ({32{select[STS_CYCLES]}} & {16'd0, sts_cycles})
                    | ({32{select[STS_OVERFLOW]}} & {21'd0, sts_overflow})
                    | ({32{select[STS_ASSOC]}} & {sts_rebids, 5'd0, sts_fused})
                    | ({32{select[STS_GATED]}} & {16'd0, sts_gated});

endmodule
