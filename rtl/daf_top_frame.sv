// Frame sequencer: list phases, the clear pulse and the figures of each list.
module daf_top_frame
  import daf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  // LIST EVENTS
  input  logic                  header_arrival,
  input  logic                  list_open,
  input  logic                  list_finish,
  input  logic                  list_done,
  output logic                  list_busy,         // holds the input while a list is finished
  output logic                  core_idle,
  output logic                  ctl_clear,
  // PHASES
  input  logic                  pipeline_empty,
  input  logic                  settled,
  output logic                  scan_start,
  input  logic                  scan_done,
  input  logic                  flag_busy,
  input  logic                  merge_read,        // a staging read for the association taken
  input  logic                  merge_fused,       // a fused record taken
  output logic                  drain_start,
  input  logic                  drain_done,
  input  logic                  sources_empty,
  output logic                  list_end,
  // FIGURES
  input  logic [COUNT_BITS-1:0] overflow_total,
  input  logic [15:0]           error_count,
  input  logic [10:0]           sts_fused_count,   // straight from the association
  input  logic [15:0]           sts_rebid_count,
  input  logic [15:0]           sts_gated_count,
  output logic                  status_valid,
  output logic [15:0]           status_cycles,
  output logic [10:0]           status_overflow,
  output logic [10:0]           status_fused,
  output logic [15:0]           status_rebids,
  output logic [15:0]           status_gated,
  output logic [15:0]           status_errors
);

  typedef enum logic [2:0] {
    IDLE,
    ISSUE,          // short-range records still in the pipeline
    SETTLE,         // bids in flight
    SCAN,
    FLAGS,          // last merges and their fused flags
    DRAIN,
    FINISH          // last records and the mrg_last beat
  } phase_t;

  phase_t      phase;
  logic [6:0]  merges;
  logic        active;
  logic        opening;
  logic        opened;
  logic [15:0] cycles;

  assign opening = (header_arrival || list_open) && !active;
  assign list_busy = phase != IDLE;
  assign core_idle = !active;
  assign scan_start = phase == SETTLE && settled;
  assign drain_start = phase == FLAGS && !flag_busy && merges == '0;
  assign list_end = phase == FINISH && sources_empty;

  // PHASES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      active <= 1'b0;
      ctl_clear <= 1'b0;
      cycles <= '0;
      opened <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (list_finish) begin
            phase <= ISSUE;
          end
        end
        ISSUE: begin
          if (pipeline_empty) begin
            phase <= SETTLE;
          end
        end
        SETTLE: begin
          if (settled) begin
            phase <= SCAN;
          end
        end
        SCAN: begin
          if (scan_done) begin
            phase <= FLAGS;
          end
        end
        FLAGS: begin
          if (drain_start) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_done) begin
            phase <= FINISH;
          end
        end
        default: begin
          if (list_done) begin
            phase <= IDLE;
          end
        end
      endcase

      // A header taken at the port while no list is open will open one, so the count starts at its
      // transfer. One that ends a stored list first waits in the input, and its count starts when it
      // opens its own list.
      if (opening) begin
        active <= 1'b1;
      end else if (list_done) begin
        active <= 1'b0;
      end
      ctl_clear <= list_open;

      // The count starts a cycle after the opening, at 2, so that det_valid reaches only one flop.
      opened <= opening;
      if (opened) begin
        cycles <= 16'd2;
      end else if (active && cycles != 16'hFFFF) begin
        cycles <= cycles + 1'b1;
      end
    end
  end

  // MERGES IN FLIGHT
  // The association returns a scan credit once the staging reads of its owned records are taken, before
  // their fused records come back. Every such read yields one fused record, so the drain waits until
  // the two counts agree.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merges <= '0;
    end else begin
      merges <= merges + 7'(merge_read) - 7'(merge_fused);
    end
  end

  // FIGURES
  // The association's counters are taken straight into the figure registers, which are its boundary
  // registers on this side.
  logic status_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_valid <= 1'b0;
    end else begin
      status_valid <= list_done;
    end
  end

  daf_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (list_done),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_cycles <= cycles == 16'hFFFF ? cycles : cycles + 1'b1;
    status_overflow <= overflow_total;
    status_fused <= sts_fused_count;
    status_rebids <= sts_rebid_count;
    status_gated <= sts_gated_count;
    status_errors <= error_count;
  end

endmodule
