`timescale 1ns/1ps

module daf_xcheck_netlist_tb #(
  parameter int SCAN_CHAINS = 1
);

  // Both resets together, held for the longer minimum: 16 core_clk cycles, which also span 4 fabric_clk
  // cycles at these periods.
  localparam int RESET_CORE_CYCLES = 16;
  localparam int RESET_FABRIC_CYCLES = 4;
  localparam real CORE_PERIOD = 1.0718;
  localparam real FABRIC_PERIOD = 2.5;

  localparam int REGISTER_COUNT = 14;

  // Every register, a hole in the map and the last word
  logic [11:0] registers [REGISTER_COUNT] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018,
                                              12'h01C, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'hFFC};

  // Twice the core reset length by default, which covers the synchronizer, the reset copies and the port
  // hold. The register reads that follow keep the core outputs under check for about 70 more cycles.
  int idle_cycles = 32;

  // CLOCKS
  // The seed sets the phase between the clocks and the random inputs.
  int unsigned seed = 1;
  int unsigned first_seed;
  real core_phase;
  real fabric_phase;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("idle=%d", idle_cycles));
    first_seed = seed;
    core_phase = 0.1 + ($urandom(seed) % 1000) / 1000.0;
    fabric_phase = 0.1 + ($urandom(seed) % 1000) / 400.0;
    fork
      begin
        #(core_phase);
        forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
      end
      begin
        #(fabric_phase);
        forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
      end
    join
  end

  // DEVICE
  logic                   core_rst_n = 1'bx;
  logic                   fabric_rst_n = 1'bx;
  logic                   det_valid = 1'bx;
  logic [127:0]           det_data = 'x;
  logic                   det_first = 1'bx;
  logic                   det_last = 1'bx;
  logic                   mrg_ready = 1'bx;
  logic                   ahb_hsel = 1'bx;
  logic [11:0]            ahb_haddr = 'x;
  logic [1:0]             ahb_htrans = 'x;
  logic                   ahb_hwrite = 1'bx;
  logic [2:0]             ahb_hsize = 'x;
  logic [2:0]             ahb_hburst = 'x;
  logic [3:0]             ahb_hprot = 'x;
  logic [31:0]            ahb_hwdata = 'x;
  logic                   ahb_hready = 1'bx;
  logic [SCAN_CHAINS-1:0] scan_in = 'x;
  wire                    det_ready;
  wire                    mrg_valid;
  wire [127:0]            mrg_data;
  wire [3:0]              mrg_kind;
  wire                    mrg_first;
  wire                    mrg_last;
  wire                    ahb_hreadyout;
  wire [31:0]             ahb_hrdata;
  wire                    ahb_hresp;
  wire                    ahb_irq;
  wire [SCAN_CHAINS-1:0]  scan_out;

  daf_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .det_valid     (det_valid),
    .det_ready     (det_ready),
    .det_data      (det_data),
    .det_first     (det_first),
    .det_last      (det_last),
    .mrg_valid     (mrg_valid),
    .mrg_ready     (mrg_ready),
    .mrg_data      (mrg_data),
    .mrg_kind      (mrg_kind),
    .mrg_first     (mrg_first),
    .mrg_last      (mrg_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHECKS
  // A reduction XOR is unknown when any bit is X or Z, and is not subject to this simulator's
  // handling of $isunknown.
  localparam int SIGNALS = 10;

  function automatic string name(input int signal);
    case (signal)
      0: return "det_ready";
      1: return "mrg_valid";
      2: return "mrg_first";
      3: return "mrg_last";
      4: return "mrg_kind";
      5: return "mrg_data while mrg_valid";
      6: return "ahb_hreadyout";
      7: return "ahb_hresp";
      8: return "ahb_irq";
      default: return "ahb_hrdata in a read data phase";
    endcase
  endfunction

  int errors = 0;
  int unknown [SIGNALS];
  real first_seen [SIGNALS];
  int core_checks = 0;
  int fabric_checks = 0;
  int read_checks = 0;
  logic core_checking = 1'b0;
  logic fabric_checking = 1'b0;
  logic read_phase = 1'b0;
  real ready_seen = -1.0;

  task automatic report(input int signal, input logic known);
    if (!known) begin
      if (unknown[signal] == 0) begin
        first_seen[signal] = $realtime;
      end
      unknown[signal]++;
      errors++;
    end
  endtask

  always @(negedge core_clk) begin
    if (core_checking) begin
      core_checks++;
      report(0, (^det_ready) !== 1'bx);
      report(1, (^mrg_valid) !== 1'bx);
      report(2, (^mrg_first) !== 1'bx);
      report(3, (^mrg_last) !== 1'bx);
      report(4, (^mrg_kind) !== 1'bx);
      report(5, mrg_valid !== 1'b1 || (^mrg_data) !== 1'bx);
      if (det_ready === 1'b1 && ready_seen < 0.0) begin
        ready_seen = $realtime;
      end
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_checking) begin
      fabric_checks++;
      report(6, (^ahb_hreadyout) !== 1'bx);
      report(7, (^ahb_hresp) !== 1'bx);
      report(8, (^ahb_irq) !== 1'bx);
      if (read_phase) begin
        read_checks++;
        report(9, (^ahb_hrdata) !== 1'bx);
      end
    end
  end

  // IDLE INPUTS
  // Stream data stays unknown while its valid is low. mrg_ready, and the AHB signals of transfers to
  // other slaves, are random, as they may be on a shared bus.
  logic stream_idle = 1'b0;
  logic bus_idle = 1'b0;

  always @(posedge core_clk) begin
    if (stream_idle) begin
      #(CORE_PERIOD * 0.1);
      det_valid = 1'b0;
      det_data = 'x;
      det_first = 1'bx;
      det_last = 1'bx;
      mrg_ready = $urandom(seed);
    end
  end

  always @(posedge fabric_clk) begin
    if (bus_idle) begin
      #(FABRIC_PERIOD * 0.1);
      ahb_hsel = 1'b0;
      ahb_htrans = $urandom(seed);
      ahb_hready = $urandom(seed);
      ahb_haddr = 'x;
      ahb_hwrite = 1'bx;
      ahb_hsize = 'x;
      ahb_hburst = 'x;
      ahb_hprot = 'x;
      ahb_hwdata = 'x;
    end
  end

  // SEQUENCE
  int fabric_edges;
  real release_time;

  initial begin
    repeat (3) @(posedge core_clk);

    // Resets together. fabric_rst_n changes just after a fabric_clk edge, as HRESETn does, and the
    // AHB master drives IDLE while it is low.
    @(posedge fabric_clk);
    #(FABRIC_PERIOD * 0.1);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hready = 1'b1;
    fork
      begin
        repeat (RESET_CORE_CYCLES) @(posedge core_clk);
        #(CORE_PERIOD * 0.3);
        core_rst_n = 1'b1;
      end
      begin
        fabric_edges = 0;
        while (fabric_edges < RESET_FABRIC_CYCLES || core_rst_n !== 1'b1) begin
          @(posedge fabric_clk);
          fabric_edges++;
        end
        #(FABRIC_PERIOD * 0.1);
        fabric_rst_n = 1'b1;
      end
    join
    stream_idle = 1'b1;
    bus_idle = 1'b1;
    core_checking = 1'b1;
    fabric_checking = 1'b1;
    release_time = $realtime;
    $display("XCHECK NETLIST resets released at %0.3f ns after %0d fabric_clk edges", $realtime, fabric_edges);

    repeat (idle_cycles) @(posedge core_clk);

    // Register reads, each data phase checked for a known word
    bus_idle = 1'b0;
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      @(posedge fabric_clk);
      #(FABRIC_PERIOD * 0.1);
      read_phase = 1'b0;
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hready = 1'b1;
      ahb_haddr = registers[index];
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'b010;
      ahb_hburst = 3'b000;
      ahb_hprot = 4'b0011;
      @(posedge fabric_clk);
      #(FABRIC_PERIOD * 0.1);
      read_phase = 1'b1;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_haddr = 'x;
      ahb_hwrite = 1'bx;
    end
    @(posedge fabric_clk);
    #(FABRIC_PERIOD * 0.1);
    read_phase = 1'b0;
    repeat (4) @(posedge fabric_clk);

    // The first high of det_ready is printed, not checked, to show that the netlist left reset.
    if (ready_seen < 0.0) begin
      $display("XCHECK NETLIST det_ready never high after release");
    end else begin
      $display("XCHECK NETLIST det_ready high %0d core_clk cycles after release",
               $rtoi((ready_seen - release_time) / CORE_PERIOD + 0.5));
    end

    if (core_checks < idle_cycles || read_checks != REGISTER_COUNT) begin
      $display("XCHECK NETLIST FAIL %0d core and %0d read checks ran", core_checks, read_checks);
      errors++;
    end
    for (int signal = 0; signal < SIGNALS; signal++) begin
      if (unknown[signal] != 0) begin
        $display("XCHECK NETLIST FAIL %s unknown in %0d checks, first at %0.3f ns", name(signal),
                 unknown[signal], first_seen[signal]);
      end
    end
    if (errors == 0) begin
      $display("XCHECK NETLIST PASS %0d core_clk and %0d fabric_clk cycles, %0d register reads, seed %0d",
               core_checks, fabric_checks, read_checks, first_seed);
    end else begin
      $display("XCHECK NETLIST FAIL %0d unknown outputs, seed %0d", errors, first_seed);
    end
    $finish;
  end

endmodule
