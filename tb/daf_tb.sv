`timescale 1ns/1ps

module daf_tb;

  import daf_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CELL = 12'h004;
  localparam logic [11:0] REG_WEIGHT = 12'h008;
  localparam logic [11:0] REG_GATE = 12'h00C;
  localparam logic [11:0] REG_COMMIT = 12'h010;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h014;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] REG_STS_FRAMES = 12'h020;
  localparam logic [11:0] REG_STS_CYCLES = 12'h024;
  localparam logic [11:0] REG_STS_OVERFLOW = 12'h028;
  localparam logic [11:0] REG_STS_ASSOC = 12'h02C;
  localparam logic [11:0] REG_STS_GATED = 12'h030;
  localparam logic [11:0] REG_UNUSED = 12'h01C;

  localparam logic [2:0] IRQ_FRAME = 3'b001;
  localparam logic [2:0] IRQ_COMMIT = 3'b010;
  localparam logic [2:0] IRQ_ERROR = 3'b100;

  // LIMITS
  localparam int MAX_BEATS = 16384;
  localparam int MAX_CHECK_BEATS = 64;
  localparam int CORE_RESET_CORE_CYCLES = 16;
  localparam int CORE_RESET_FABRIC_CYCLES = 4;
  localparam int FABRIC_RESET_FABRIC_CYCLES = 4;
  localparam int FABRIC_RESET_CORE_CYCLES = 8;
  localparam int READY_LOW_CYCLES = 8;
  localparam int FRAME_CYCLE_LIMIT = 4096;
  localparam int PROGRESS_LIMIT = 20000;     // core cycles without any transfer
  localparam int POLL_LIMIT = 1000;          // AHB reads while waiting on a register
  localparam realtime RUN_LIMIT = 3ms;

  // CLOCKS
  real core_period = 1.0718;
  real core_skew;                            // stream inputs change this long after a rising edge
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  longint core_cycle = 0;

  // The fabric clock starts at a phase that is no simple fraction of the core period.
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_skew = core_period * 0.1;
    #0.3711;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.0137;
    forever #1.25 fabric_clk = ~fabric_clk;
  end

  // Rising edges so far. It is read at falling edges, where it is stable.
  always @(posedge core_clk) core_cycle = core_cycle + 1;

  // DEVICE UNDER TEST
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         det_valid = 1'b0;
  logic         det_ready;
  logic [127:0] det_data = '0;
  logic         det_first = 1'b0;
  logic         det_last = 1'b0;
  logic         mrg_valid;
  logic         mrg_ready = 1'b1;
  logic [127:0] mrg_data;
  logic [3:0]   mrg_kind;
  logic         mrg_first;
  logic         mrg_last;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic [SCAN_CHAINS-1:0] scan_out;
  int           ahb_transfers;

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
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ({SCAN_CHAINS{1'b0}}),
    .scan_out      (scan_out)
  );

  daf_tb_ahb u_ahb (
    .clk       (fabric_clk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp),
    .transfers (ahb_transfers)
  );

  daf_tb_monitor u_monitor (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .valid (mrg_valid),
    .ready (mrg_ready),
    .data  (mrg_data),
    .kind  (mrg_kind),
    .first (mrg_first),
    .last  (mrg_last),
    .cycle (core_cycle)
  );

  // RUN STATE
  string test;
  string cases;
  int unsigned seed = 1;
  int unsigned random_state;
  logic [31:0] meta [0:15];
  logic [131:0] stimulus [0:MAX_BEATS-1];
  logic [131:0] check_frame [0:MAX_CHECK_BEATS-1];
  int beats = 0;
  int flags = 0;                             // beats with the core reset flag
  int check_beats = 0;
  int det_transfers = 0;
  longint long_header_cycles [$];
  bit stall_output = 1'b0;
  bit stall_input = 1'b0;
  int output_stall = 0;
  bit hold_output = 1'b0;
  int carried_errors = 0;                    // input errors of an earlier case in the same run
  int least_rebids = 0;                      // rebid queries that the last list forces
  int most_rebids = 65535;                   // rebid queries that the last list allows

  function automatic void fail(input string message);
    $display("BENCH FAIL: %0t %s", $realtime, message);
    $finish;
  endfunction

  // Own generator, so that a run depends on its seed alone.
  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return random_next() % limit;
  endfunction

  // WATCHDOG
  longint last_progress_cycle = 0;
  int last_progress_count = 0;

  always @(posedge core_clk) begin
    if (det_transfers + u_monitor.transfers + ahb_transfers != last_progress_count) begin
      last_progress_count = det_transfers + u_monitor.transfers + ahb_transfers;
      last_progress_cycle = core_cycle;
    end else if (core_cycle - last_progress_cycle > PROGRESS_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d core cycles (%0d beats sent, %0d lists received)",
                     PROGRESS_LIMIT, det_transfers, u_monitor.lists_done));
    end
  end

  initial begin
    #(RUN_LIMIT);
    fail("watchdog: run time limit");
  end

  // STREAM PORTS IN RESET
  // det_ready and mrg_valid must follow core_rst_n down without a clock, and stay low for eight edges
  // after its release. Levels are sampled at falling edges, for the rising edge that follows.
  bit port_checks = 1'b0;
  int cycles_after_release = READY_LOW_CYCLES;

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      cycles_after_release = 0;
      if (port_checks && (det_ready !== 1'b0 || mrg_valid !== 1'b0)) begin
        fail($sformatf("det_ready %b mrg_valid %b at cycle %0d while core_rst_n is low", det_ready, mrg_valid,
                       core_cycle));
      end
    end else if (cycles_after_release < READY_LOW_CYCLES) begin
      cycles_after_release++;
      if (port_checks && (det_ready !== 1'b0 || mrg_valid !== 1'b0)) begin
        fail($sformatf("det_ready %b mrg_valid %b in cycle %0d after core_rst_n rose", det_ready, mrg_valid,
                       cycles_after_release));
      end
    end
  end

  always @(negedge core_rst_n) begin
    #0.010;
    if (port_checks && (det_ready !== 1'b0 || mrg_valid !== 1'b0)) begin
      fail($sformatf("det_ready %b mrg_valid %b 10 ps after core_rst_n fell", det_ready, mrg_valid));
    end
  end

  // CONSUMER
  always @(posedge core_clk) begin
    #(core_skew);
    if (hold_output) begin
      mrg_ready = 1'b0;
    end else if (!stall_output) begin
      mrg_ready = 1'b1;
    end else if (output_stall > 0) begin
      output_stall--;
      mrg_ready = 1'b0;
    end else begin
      if (random_below(128) == 0) output_stall = 20 + random_below(300);
      mrg_ready = random_below(3) != 0;
    end
  end

  // RESETS
  task automatic core_reset_assert();
    @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 1'b0;
  endtask

  // Holds the reset for the minimum, then releases it between core edges.
  task automatic core_reset_release();
    fork
      repeat (CORE_RESET_CORE_CYCLES) @(posedge core_clk);
      repeat (CORE_RESET_FABRIC_CYCLES) @(posedge fabric_clk);
    join
    @(posedge core_clk);
    #(core_period * 0.45);
    core_rst_n = 1'b1;
  endtask

  // Reset of one kind, asserted now and held for its minimum: 0 core alone, 1 fabric alone, 2 both. A
  // fabric reset is asserted just after a fabric edge and released just after one.
  task automatic reset_now(input int kind);
    longint start;
    int edges;
    int core_cycles;
    if (kind == 0) begin
      core_rst_n = 1'b0;
      core_reset_release();
    end else begin
      fabric_rst_n = 1'b0;
      if (kind == 2) core_rst_n = 1'b0;
      core_cycles = kind == 2 ? CORE_RESET_CORE_CYCLES : FABRIC_RESET_CORE_CYCLES;
      start = core_cycle;
      edges = 0;
      do begin
        u_ahb.align();
        edges++;
      end while (edges < FABRIC_RESET_FABRIC_CYCLES || core_cycle - start < core_cycles);
      fabric_rst_n = 1'b1;
      if (kind == 2) core_rst_n = 1'b1;
    end
  endtask

  // fabric_rst_n changes on fabric edges only, as HRESETn does. The caller may place an AHB address phase
  // right after this returns, in the first cycle out of reset.
  task automatic fabric_reset();
    u_ahb.align();
    reset_now(1);
  endtask

  task automatic power_on_reset();
    repeat (2) @(posedge fabric_clk);
    u_ahb.checking = 1'b1;
    repeat (24) @(posedge core_clk);
    #(core_period * 0.45);
    core_rst_n = 1'b1;
    u_ahb.align();
    fabric_rst_n = 1'b1;
    port_checks = 1'b1;
  endtask

  // REGISTER ACCESS
  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    u_ahb.read(address, value);
    if (value !== expected) fail($sformatf("%s: read %08h at %03h, expected %08h", what, value, address, expected));
  endtask

  task automatic wait_commit_done();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      u_ahb.read(REG_COMMIT, value);
      polls++;
      if (polls > POLL_LIMIT) fail("COMMIT busy never fell");
    end while (value[0] !== 1'b0);
  endtask

  task automatic commit(input logic [31:0] cell_value, input logic [31:0] weight_value,
                        input logic [31:0] gate_value);
    logic [31:0] value;
    u_ahb.write(REG_CELL, cell_value);
    u_ahb.write(REG_WEIGHT, weight_value);
    u_ahb.write(REG_GATE, gate_value);
    u_ahb.write(REG_COMMIT, 32'd1);
    u_ahb.read(REG_COMMIT, value);
    if (value !== 32'd1) fail($sformatf("COMMIT reads %08h right after the commit write, expected busy", value));
    wait_commit_done();
  endtask

  task automatic expect_irq(input logic level, input string what);
    repeat (3) @(posedge fabric_clk);
    if (ahb_irq !== level) fail($sformatf("ahb_irq %b, expected %b %s", ahb_irq, level, what));
  endtask

  // Register file after reset, field masks, the write-then-read data phase, ignored accesses.
  task automatic register_checks();
    logic [31:0] value;
    read_expect(REG_ID, {16'hDAF0, 8'd1, 8'(HASH_WAYS)}, "ID");
    read_expect(REG_CELL, 32'h0000_0506, "CELL reset value");
    read_expect(REG_WEIGHT, 32'h0002_0202, "WEIGHT reset value");
    read_expect(REG_GATE, 32'd64, "GATE reset value");
    read_expect(REG_COMMIT, 32'd0, "COMMIT reset value");
    read_expect(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS reset value");
    read_expect(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE reset value");
    read_expect(REG_STS_FRAMES, 32'd0, "STS_FRAMES reset value");
    read_expect(REG_STS_GATED, 32'd0, "STS_GATED reset value");

    u_ahb.write_read(REG_GATE, 32'h0000_1234, value);
    if (value !== 32'h0000_1234) fail($sformatf("GATE read in the data phase after its write: %08h", value));
    u_ahb.write_sized(REG_GATE, 32'h0000_5555, 3'd1);
    read_expect(REG_GATE, 32'h0000_1234, "GATE after a halfword write, which is ignored");
    u_ahb.write(REG_CELL, 32'hFFFF_FFFF);
    read_expect(REG_CELL, 32'h0000_070F, "CELL fields");
    u_ahb.write(REG_WEIGHT, 32'hFFFF_FFFF);
    read_expect(REG_WEIGHT, 32'h000F_0F0F, "WEIGHT fields");
    u_ahb.write(REG_GATE, 32'hFFFF_FFFF);
    read_expect(REG_GATE, 32'h0000_FFFF, "GATE fields");
    u_ahb.write(REG_UNUSED, 32'hFFFF_FFFF);
    read_expect(REG_UNUSED, 32'd0, "unmapped address");
    u_ahb.write(REG_STS_FRAMES, 32'hFFFF_FFFF);
    read_expect(REG_STS_FRAMES, 32'd0, "STS_FRAMES after a write, which is ignored");
    if (ahb_irq !== 1'b0) fail("ahb_irq high after reset");
  endtask

  // Commit done raises the interrupt once enabled, and a write of 1 clears it.
  task automatic irq_checks();
    read_expect(REG_IRQ_STATUS, {29'd0, IRQ_COMMIT}, "IRQ_STATUS after the first commit");
    expect_irq(1'b0, "with no enable");
    u_ahb.write(REG_IRQ_ENABLE, {29'd0, IRQ_COMMIT});
    expect_irq(1'b1, "with commit done enabled");
    u_ahb.write(REG_IRQ_STATUS, {29'd0, IRQ_COMMIT});
    expect_irq(1'b0, "after commit done was cleared");
    read_expect(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after the clear");
    u_ahb.write(REG_IRQ_ENABLE, {29'd0, IRQ_FRAME});
  endtask

  // STIMULUS WALK
  // Follows the sub-frame rules of the specification over beats [0, upto): the lists that those beats
  // complete, the input errors since the last core reset, and that count as it stood when the last of
  // those lists was complete, which its status snapshot reports. A flag restarts the engine before its
  // beat, and the beats that follow it are dropped without an error until a header.
  function automatic void walk_stimulus(input int upto, output int lists, output int errors,
                                        output int list_errors);
    bit open;
    bit open_short;
    bit long_stored;
    bit full;
    bit dropping;
    int count;
    int taken;
    lists = 0;
    errors = 0;
    list_errors = 0;
    open = 1'b0;
    open_short = 1'b0;
    long_stored = 1'b0;
    full = 1'b0;
    dropping = 1'b1;
    count = 0;
    taken = 0;
    for (int i = 0; i < upto; i++) begin
      if (stimulus[i][131]) begin
        open = 1'b0;
        long_stored = 1'b0;
        dropping = 1'b1;
        errors = 0;
      end

      // A cut sub-frame is one error, however many of its records are missing.
      if (stimulus[i][129]) begin
        dropping = 1'b0;
        if (open) begin
          errors++;
          if (open_short) begin
            lists++;
            list_errors = errors;
          end
          long_stored = !open_short;
        end
        count = int'(stimulus[i][26:16]);
        if (count > MAX_RECORDS) begin
          errors++;
          count = MAX_RECORDS;
        end
        open_short = stimulus[i][0];
        if (!open_short && long_stored) begin
          errors++;
          lists++;
          list_errors = errors;
        end
        if (open_short && !long_stored) errors++;
        if (!open_short) long_stored = 1'b0;
        open = 1'b1;
        taken = 0;
        full = count == 0 && !stimulus[i][128];
        if (full) errors++;
      end else if (!open) begin
        if (!dropping) errors++;
      end else if (!full) begin
        taken = taken + 2 > count ? count : taken + 2;
        if (taken == count && !stimulus[i][128]) begin
          errors++;
          full = 1'b1;
        end
      end

      if (open && stimulus[i][128]) begin
        if (taken < count) errors++;
        if (open_short) begin
          lists++;
          list_errors = errors;
        end
        long_stored = !open_short;
        open = 1'b0;
      end
    end
  endfunction

  // DETECTION SOURCE
  // Returns a skew after the rising edge that takes the beat on det_data. Inputs change only in that
  // window, since a change at the edge itself can reach the design in the same edge under Verilator.
  longint taken_cycle;

  task automatic core_align();
    @(posedge core_clk);
    #(core_skew);
  endtask

  task automatic wait_taken();
    bit taken;
    do begin
      @(negedge core_clk);
      taken = core_rst_n && det_ready === 1'b1;
      taken_cycle = core_cycle;
      @(posedge core_clk);
      #(core_skew);
    end while (!taken || !core_rst_n);
    det_transfers++;
  endtask

  // Holds each beat until it is taken.
  task automatic send_beat(input logic [131:0] beat);
    if (stall_input && random_below(4) == 0) begin
      det_valid = 1'b0;
      repeat (random_below(64) == 0 ? 50 + random_below(250) : 1 + random_below(8)) @(posedge core_clk);
      #(core_skew);
    end
    det_valid = 1'b1;
    det_first = beat[129];
    det_last = beat[128];
    det_data = beat[127:0];
    wait_taken();
    if (beat[129] && !beat[0]) long_header_cycles.push_back(taken_cycle);
    det_valid = 1'b0;
  endtask

  // A flagged beat is held through a core reset once the lists before it have ended. The commit is
  // written while the core is in reset, so that the configuration is in place before the beat is taken.
  task automatic flagged_reset(input int index);
    int lists;
    int errors;
    int list_errors;
    longint release_cycle;
    walk_stimulus(index, lists, errors, list_errors);
    while (u_monitor.lists_done < lists) @(posedge core_clk);
    if (u_monitor.lists_since_reset > 0) wait_snapshot(list_errors, $sformatf("before the reset at beat %0d", index));
    u_ahb.write(REG_CELL, meta[3]);
    u_ahb.write(REG_WEIGHT, meta[4]);
    u_ahb.write(REG_GATE, meta[5]);
    core_align();

    det_valid = 1'b1;
    det_first = stimulus[index][129];
    det_last = stimulus[index][128];
    det_data = stimulus[index][127:0];
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    fork
      core_reset_release();
      begin
        u_ahb.write(REG_COMMIT, 32'd1);
        read_expect(REG_COMMIT, 32'd1, "COMMIT during a core reset");
      end
    join
    release_cycle = core_cycle;

    wait_taken();
    if (stimulus[index][129] && !stimulus[index][0]) long_header_cycles.push_back(taken_cycle);
    det_valid = 1'b0;
    $display("%0t beat %0d taken at edge %0d after the core reset ended (%0d lists before it)",
             $realtime, index, taken_cycle - release_cycle + 1, lists);
    wait_commit_done();
    core_align();
  endtask

  // A header must not be taken before the lists of the earlier sub-frames have ended.
  task automatic send_stimulus(input int from, input int upto);
    int lists;
    int errors;
    int list_errors;
    core_align();
    for (int i = from; i < upto; i++) begin
      if (stimulus[i][130]) begin
        fail($sformatf("beat %0d carries a fabric reset flag, which only the error_irq run serves", i));
      end else if (stimulus[i][131]) begin
        flagged_reset(i);
      end else begin
        send_beat(stimulus[i]);
        if (stimulus[i][129]) begin
          walk_stimulus(i, lists, errors, list_errors);
          if (u_monitor.lists_done < lists) begin
            fail($sformatf("header beat %0d taken at cycle %0d while list %0d has not ended", i, taken_cycle,
                           u_monitor.lists_done));
          end
        end
      end
    end
    det_valid = 1'b0;
  endtask

  task automatic wait_lists(input int lists);
    while (u_monitor.lists_done < lists) @(posedge core_clk);
  endtask

  // STATUS
  // The snapshot crossing trails the last list, so STS_FRAMES is polled before the other figures. The
  // input error count is the one at the end of the latest list, counted from the last core reset.
  task automatic wait_snapshot(input int errors, input string what);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      u_ahb.read(REG_STS_FRAMES, value);
      polls++;
      if (polls > POLL_LIMIT) begin
        fail($sformatf("STS_FRAMES reads %0d, expected %0d lists since the last core reset", value[15:0],
                       u_monitor.lists_since_reset));
      end
    end while (value[15:0] !== 16'(u_monitor.lists_since_reset));
    if (int'(value[31:16]) != (errors > 16'hFFFF ? 16'hFFFF : errors)) begin
      fail($sformatf("STS_FRAMES input errors %0d %s, expected %0d", value[31:16], what, errors));
    end
  endtask

  task automatic check_status(input bit figures);
    logic [31:0] value;
    int fused;
    int lists;
    int errors;
    int list_errors;
    int last;
    int rebids;
    int gated;

    walk_stimulus(beats, lists, errors, list_errors);
    if (lists != int'(meta[1])) begin
      $display("note: the sub-frame walk gives %0d lists, the case file %0d", lists, meta[1]);
    end
    if (flags == 0) list_errors += carried_errors;
    wait_snapshot(list_errors, "after the last list");
    if (list_errors != 0) begin
      u_ahb.read(REG_STS_FRAMES, value);
      $display("input errors in STS_FRAMES: %0d", value[31:16]);
      u_ahb.read(REG_IRQ_STATUS, value);
      if ((value[2:0] & IRQ_ERROR) == 3'd0) fail($sformatf("IRQ_STATUS %08h: input error bit not set", value));
    end

    if (figures && meta[1] != 0) begin
      read_expect(REG_STS_OVERFLOW, meta[6], "STS_OVERFLOW of the last list");
      read_expect(REG_STS_GATED, meta[7], "STS_GATED of the last list");
      last = int'(meta[1]) - 1;
      fused = 0;
      for (int i = u_monitor.list_first[last]; i < u_monitor.list_first[last + 1]; i++) begin
        if (u_monitor.expected[i][65:64] == KIND_FUSED) fused++;
      end
      u_ahb.read(REG_STS_ASSOC, value);
      if (int'(value[10:0]) != fused) fail($sformatf("STS_ASSOC fused %0d, expected %0d", value[10:0], fused));

      // Every rebid query follows a lost or displaced bid, each gated pair is bid on at most once, and
      // the owners' final bids cause none, so the rebids stay within the gated pairs less the fused ones.
      rebids = int'(value[31:16]);
      gated = int'(meta[7]);
      $display("rebid queries of the last list: %0d", rebids);
      if (gated < 16'hFFFF && rebids > gated - fused) begin
        fail($sformatf("STS_ASSOC rebids %0d above the %0d gated pairs less %0d fused", rebids, gated, fused));
      end
      if (rebids < least_rebids) begin
        fail($sformatf("STS_ASSOC rebids %0d, below the %0d displacements that the list forces", rebids,
                       least_rebids));
      end
      if (rebids > most_rebids) begin
        fail($sformatf("STS_ASSOC rebids %0d, above the %0d that the list allows", rebids, most_rebids));
      end
    end
  endtask

  // Frame done is pending and enabled after the lists, and a write of 1 clears it.
  task automatic frame_irq_check();
    logic [31:0] value;
    if (u_monitor.lists_since_reset == 0) return;
    u_ahb.read(REG_IRQ_STATUS, value);
    if (value[0] !== 1'b1) fail($sformatf("IRQ_STATUS %08h: frame done not set after the lists", value));
    expect_irq(1'b1, "with frame done pending");
    u_ahb.write(REG_IRQ_STATUS, 32'h7);
    expect_irq(1'b0, "after the status was cleared");
    read_expect(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after the clear");
  endtask

  // CASE FILES
  task automatic load_case(input string name);
    string prefix;
    int lists;
    int errors;
    int list_errors;
    prefix = {cases, "/", name};
    foreach (meta[i]) meta[i] = '0;
    $readmemh({prefix, ".meta.hex"}, meta);
    beats = int'(meta[0]);
    if (beats == 0 || beats > MAX_BEATS) fail($sformatf("%s.meta.hex: %0d beats", prefix, beats));
    $readmemh({prefix, ".stim.hex"}, stimulus, 0, beats - 1);
    flags = 0;
    for (int i = 0; i < beats; i++) flags += int'(stimulus[i][131]);
    check_beats = int'(meta[8]);
    if (check_beats > MAX_CHECK_BEATS) fail($sformatf("%s.meta.hex: check frame of %0d beats", prefix, check_beats));
    if (check_beats > 0) begin
      int records [0:2];
      $readmemh({prefix, ".check.hex"}, check_frame, 0, check_beats - 1);
      records = '{int'(meta[12]), int'(meta[13]), int'(meta[14])};
      u_monitor.load_check(prefix, records);
    end
    u_monitor.lists_done = 0;
    u_monitor.load_expected({prefix, ".expect.hex"}, int'(meta[2]), int'(meta[1]));
    $display("case %s: %0d beats, %0d lists, %0d records, core period %0.4f ns, seed %0d", name, beats, meta[1],
             meta[2], core_period, seed);
    walk_stimulus(beats, lists, errors, list_errors);
    $display("stimulus: %0d core reset flags, %0d lists and %0d input errors by the sub-frame rules", flags, lists,
             list_errors);
  endtask

  // RUNS
  task automatic run_plain();
    send_stimulus(0, beats);
    wait_lists(int'(meta[1]));
    check_status(1'b1);
  endtask

  // Each frame's snapshot is read while the next frame runs. A list takes thousands of cycles and a snapshot
  // crosses in a few, so STS_FRAMES read again after the figures shows that they belong to this frame. The
  // figures are kept by list number since the core reset, across the cases of a run.
  int frame_status_cycles [$];
  logic [31:0] frame_status_assoc [$];

  task automatic read_frame_status(input int earlier, input int lists);
    logic [31:0] frames;
    logic [31:0] cycles;
    logic [31:0] assoc;
    logic [31:0] again;
    int polls;
    for (int i = 0; i < lists; i++) begin
      wait (u_monitor.lists_done > i);
      polls = 0;
      do begin
        u_ahb.read(REG_STS_FRAMES, frames);
        polls++;
        if (polls > POLL_LIMIT) begin
          fail($sformatf("STS_FRAMES reads %0d after list %0d ended", frames[15:0], earlier + i));
        end
      end while (frames[15:0] < 16'(earlier + i + 1));
      u_ahb.read(REG_STS_CYCLES, cycles);
      u_ahb.read(REG_STS_ASSOC, assoc);
      u_ahb.read(REG_STS_FRAMES, again);
      if (frames[15:0] != 16'(earlier + i + 1) || again[15:0] != 16'(earlier + i + 1)) begin
        fail($sformatf("status of frame %0d not read before the next snapshot (STS_FRAMES %0d, then %0d)",
                       earlier + i, frames[15:0], again[15:0]));
      end
      frame_status_cycles.push_back(int'(cycles[15:0]));
      frame_status_assoc.push_back(assoc);
    end
  endtask

  // Plays the loaded case as back-to-back frames and prints each frame's figures, numbered from the start of
  // the run. Returns the largest frame, the number of status figures that differ and the last frame's cycles.
  task automatic play_frames(output longint largest, output int status_faults, output longint cycles);
    int earlier;
    int lists;
    int fused;
    earlier = u_monitor.end_cycles.size();
    if (frame_status_cycles.size() != earlier) fail($sformatf("%0d frame snapshots for %0d earlier lists",
                                                              frame_status_cycles.size(), earlier));
    fork
      begin
        send_stimulus(0, beats);
        wait_lists(int'(meta[1]));
      end
      read_frame_status(earlier, int'(meta[1]));
    join
    check_status(1'b1);

    lists = u_monitor.end_cycles.size();
    if (long_header_cycles.size() != lists) fail($sformatf("%0d long-range headers for %0d lists",
                                                           long_header_cycles.size(), lists));
    largest = 0;
    cycles = 0;
    status_faults = 0;
    for (int i = earlier; i < lists; i++) begin
      cycles = u_monitor.end_cycles[i] - long_header_cycles[i] + 1;
      fused = 0;
      for (int j = u_monitor.list_first[i - earlier]; j < u_monitor.list_first[i - earlier + 1]; j++) begin
        if (u_monitor.expected[j][65:64] == KIND_FUSED) fused++;
      end
      $display("frame %0d: %0d cycles, STS_CYCLES %0d, rebid queries %0d, fused %0d", i, cycles,
               frame_status_cycles[i], frame_status_assoc[i][31:16], frame_status_assoc[i][10:0]);
      if (frame_status_cycles[i] != (cycles > 65535 ? 65535 : cycles)) begin
        $display("BENCH FAIL: frame %0d: STS_CYCLES %0d, measured %0d", i, frame_status_cycles[i], cycles);
        status_faults++;
      end
      if (int'(frame_status_assoc[i][10:0]) != fused) begin
        $display("BENCH FAIL: frame %0d: STS_ASSOC fused %0d, expected %0d", i, frame_status_assoc[i][10:0], fused);
        status_faults++;
      end
      if (cycles > largest) largest = cycles;
    end
  endtask

  // The last frame's cycle count, and the gated candidates and overflow of the last list.
  task automatic frames_summary(input longint cycles);
    logic [31:0] value;
    int short_count;
    read_expect(REG_STS_CYCLES, 32'(cycles), "STS_CYCLES of the last frame");

    short_count = 0;
    for (int i = 0; i < beats; i++) begin
      if (stimulus[i][129] && stimulus[i][0]) short_count = int'(stimulus[i][26:16]);
    end
    u_ahb.read(REG_STS_GATED, value);
    $display("gated candidates per query: %0.2f (%0d over %0d queries)",
             real'(value[15:0]) / real'(short_count > 0 ? short_count : 1), value[15:0], short_count);
    u_ahb.read(REG_STS_OVERFLOW, value);
    $display("overflow records: %0d", value[10:0]);
  endtask

  task automatic run_workload();
    longint largest;
    longint cycles;
    int status_faults;
    play_frames(largest, status_faults, cycles);
    $display("FIGURE frame_cycles %0d", largest);
    if (status_faults > 0) fail($sformatf("%0d frame status figures differ", status_faults));
    frames_summary(cycles);
    if (largest > FRAME_CYCLE_LIMIT) fail($sformatf("frame_cycles %0d above %0d", largest, FRAME_CYCLE_LIMIT));
  endtask

  // The next case of a chained run, on its own configuration. No core reset lies between the cases, so the
  // input errors counted so far stay in STS_FRAMES.
  task automatic chain_case(input string name);
    int lists;
    int errors;
    int list_errors;
    walk_stimulus(beats, lists, errors, list_errors);
    carried_errors += list_errors;
    load_case(name);
    commit(meta[3], meta[4], meta[5]);
  endtask

  // Every frame of the five cases is judged by the same limit, and the figure is the largest of them all.
  // A case that misses the limit does not stop the run, so every frame is printed.
  string frames_chain [0:4] = '{"frames", "frames_spread", "frames_sorted", "frames_tail", "frames_dense"};

  task automatic run_frames();
    longint largest;
    longint case_largest;
    longint cycles;
    int status_faults;
    largest = 0;
    foreach (frames_chain[k]) begin
      if (k > 0) chain_case(frames_chain[k]);
      play_frames(case_largest, status_faults, cycles);
      if (status_faults > 0) fail($sformatf("%s: %0d frame status figures differ", frames_chain[k], status_faults));
      frames_summary(cycles);
      $display("%s: largest frame %0d cycles", frames_chain[k], case_largest);
      if (case_largest > largest) largest = case_largest;
    end
    $display("FIGURE frame_cycles %0d", largest);
    if (largest > FRAME_CYCLE_LIMIT) fail($sformatf("frame_cycles %0d above %0d", largest, FRAME_CYCLE_LIMIT));
  endtask

  // The winners and drain cases follow the auction case without a reset. Their rebid counts are exact: the
  // owners that must come back through a rebid query are those displaced with no kept next candidate, each
  // once, and every other displacement must be answered by a retry or by the order of the stack's entries.
  task automatic run_auction();
    // The last list's shorts share one position, so they rank the longs alike. The 180 that gate come in
    // groups of four of equal cost, each group cheaper than the one before, and their first bids meet on
    // one long in short id order. Each group's first short displaces the owner, which is then queued.
    least_rebids = 44;
    run_plain();

    // Short 0, X, W and the six pads need one rebid each. Every other displaced owner retries from the
    // next candidate kept for it, also short 0 when X takes its second long in the tail.
    chain_case("winners");
    least_rebids = 9;
    most_rebids = 9;
    run_plain();

    // Fifteen displaced owners, one rebid each. The older owners leave the full stack first, so the newer
    // owners lose the contested longs to them and are never displaced there.
    chain_case("drain");
    least_rebids = 15;
    most_rebids = 15;
    run_plain();
  endtask

  // The empty case follows the order case without a reset: empty sub-frames and single detections.
  task automatic run_order();
    run_plain();
    chain_case("empty");
    run_plain();
  endtask

  // The distance case follows the merge case without a reset: costs at and around the gate in every lane
  // and way, from an alias 32 cells away and from terms whose carry-save sum carries into bit 10.
  task automatic run_merge();
    int lists;
    int errors;
    int list_errors;
    run_plain();
    walk_stimulus(beats, lists, errors, carried_errors);
    load_case("distance");
    commit(meta[3], meta[4], meta[5]);
    run_plain();

    // In the last datapath list no owner is displaced, and each loser has two candidates and comes eight
    // queries after the one before, so its retry finds a context and no rebid may be queued.
    walk_stimulus(beats, lists, errors, list_errors);
    carried_errors += list_errors;
    load_case("datapath");
    commit(meta[3], meta[4], meta[5]);
    most_rebids = 0;
    run_plain();

    // At a gate of 65,535 saturated candidates are bid on too, so their cost words set the bid order.
    walk_stimulus(beats, lists, errors, list_errors);
    carried_errors += list_errors;
    load_case("saturation");
    commit(meta[3], meta[4], meta[5]);
    most_rebids = 65535;
    run_plain();
  endtask

  // The flood list's returns outrun the output. Holding mrg_ready low lets the overflow buffer fill, and
  // short releases of one to three cycles move the banks' pointers, so it is full at every alignment.
  task automatic run_overflow();
    fork
      run_plain();
      begin
        wait (u_monitor.lists_done >= 1);
        repeat (200) @(posedge core_clk);
        for (int release_count = 0; release_count < 42; release_count++) begin
          hold_output = 1'b1;
          repeat (24) @(posedge core_clk);
          hold_output = 1'b0;
          repeat (1 + release_count % 3) @(posedge core_clk);
        end
      end
    join
  endtask

  task automatic run_stalls();
    stall_input = 1'b1;
    stall_output = 1'b1;
    send_stimulus(0, beats);
    wait_lists(int'(meta[1]));
    stall_output = 1'b0;
    check_status(1'b1);
  endtask

  // Two fabric resets in mid-traffic: one during ingest, one just after a list ends so that a status
  // snapshot is in transfer. Each is followed by a write in the first fabric cycle out of reset.
  task automatic run_fabric_reset();
    logic [31:0] unused;
    logic [31:0] frames;
    fork
      send_stimulus(0, beats);
      begin
        wait (det_transfers >= beats / 3);
        fabric_reset();
        u_ahb.transfer(1'b1, REG_IRQ_ENABLE, {29'd0, IRQ_FRAME}, 3'd2, unused);
        read_expect(REG_IRQ_ENABLE, {29'd0, IRQ_FRAME}, "IRQ_ENABLE written in the first cycle after fabric reset");
        read_expect(REG_GATE, 32'd64, "GATE after fabric reset");
        if (meta[1] >= 2) begin
          wait (u_monitor.lists_done >= int'(meta[1]) - 1);
          repeat (3) @(posedge core_clk);
          fabric_reset();
          u_ahb.transfer(1'b1, REG_GATE, 32'h0000_0ACE, 3'd2, unused);
          read_expect(REG_GATE, 32'h0000_0ACE, "GATE written in the first cycle after fabric reset");
          u_ahb.write(REG_IRQ_ENABLE, {29'd0, IRQ_FRAME});
        end
      end
    join
    wait_lists(int'(meta[1]));
    check_status(1'b1);
    frame_irq_check();
    u_ahb.read(REG_STS_FRAMES, frames);

    // Accesses while the core is in reset are answered, and a commit waits for the core.
    core_reset_assert();
    fork
      core_reset_release();
      begin
        read_expect(REG_ID, {16'hDAF0, 8'd1, 8'(HASH_WAYS)}, "ID during a core reset");
        read_expect(REG_STS_FRAMES, frames, "STS_FRAMES during a core reset");
        u_ahb.write(REG_CELL, meta[3]);
        u_ahb.write(REG_WEIGHT, meta[4]);
        u_ahb.write(REG_GATE, meta[5]);
        read_expect(REG_GATE, meta[5], "GATE written during a core reset");
        u_ahb.write(REG_COMMIT, 32'd1);
        read_expect(REG_COMMIT, 32'd1, "COMMIT busy during a core reset");
      end
    join
    wait_commit_done();
    read_expect(REG_STS_FRAMES, frames, "STS_FRAMES after a core reset");
  endtask

  // A commit during the second frame, started once its long-range header is in, must wait until that
  // frame's list has ended and apply from the third list on.
  task automatic run_config();
    logic [31:0] value;
    int polls;
    fork
      send_stimulus(0, beats);
      begin
        wait (long_header_cycles.size() >= 2);
        u_ahb.write(REG_CELL, meta[9]);
        u_ahb.write(REG_WEIGHT, meta[10]);
        u_ahb.write(REG_GATE, meta[11]);
        u_ahb.write(REG_COMMIT, 32'd1);
        $display("%0t commit of the second configuration during list %0d", $realtime, u_monitor.lists_done);
        polls = 0;
        do begin
          u_ahb.read(REG_COMMIT, value);
          polls++;
          if (polls > 20 * POLL_LIMIT) fail("COMMIT busy never fell during the config run");
        end while (value[0] !== 1'b0);
        if (u_monitor.lists_done < 2) fail($sformatf("commit done while list %0d was open", u_monitor.lists_done));
      end
    join
    wait_lists(int'(meta[1]));
    check_status(1'b1);
  endtask

  // INPUT ERROR INTERRUPT
  // Three cases, each from both resets and one clean frame. The case file flags the first beat after each
  // reset: core (bit 131), fabric (bit 130) or both. IRQ_STATUS is cleared before each judged list, so its
  // read shows that list's snapshot alone. A wrong interrupt is reported and the next case still runs, so
  // one run shows every case that misses.
  localparam int ERROR_IRQ_FLAGS [0:4] = '{2'b10, 2'b11, 2'b10, 2'b11, 2'b01};

  int error_irq_misses = 0;

  // Core reset alone at its minimum: asserted 0.4 of a period after a core edge and released 0.45 after the
  // sixteenth edge, which is later than four fabric cycles.
  task automatic core_reset_minimum();
    realtime start;
    core_reset_assert();
    start = $realtime;
    repeat (CORE_RESET_CORE_CYCLES) @(posedge core_clk);
    while ($realtime - start < CORE_RESET_FABRIC_CYCLES * 2.5) @(posedge core_clk);
    #(core_period * 0.45);
    core_rst_n = 1'b1;
  endtask

  // The flagged beat goes first, since send_stimulus would serve its flag again.
  task automatic send_after_reset(input int from, input int upto);
    core_align();
    send_beat(stimulus[from]);
    send_stimulus(from + 1, upto);
  endtask

  // Lists up to the beat, their snapshot, and the whole STS_FRAMES word.
  task automatic error_irq_snapshot(input int upto, input logic [31:0] frames, input string what);
    int lists;
    int errors;
    int list_errors;
    walk_stimulus(upto, lists, errors, list_errors);
    wait_lists(lists);
    wait_snapshot(list_errors, what);
    read_expect(REG_STS_FRAMES, frames, {"STS_FRAMES ", what});
  endtask

  task automatic error_irq_judge(input int number, input logic [31:0] expected, input string what);
    logic [31:0] value;
    u_ahb.read(REG_IRQ_STATUS, value);
    if (value !== expected) begin
      $display("BENCH FAIL: %0t error_irq case %0d (%s): IRQ_STATUS %08h, expected %08h", $realtime, number, what,
               value, expected);
      error_irq_misses++;
    end else begin
      $display("%0t error_irq case %0d (%s): IRQ_STATUS %08h", $realtime, number, what, value);
    end
  endtask

  // The status handshake closes within about six fabric cycles after the copy. A fabric reset before then
  // would cut it, and the fabric would copy the same snapshot again after the clear.
  task automatic error_irq_quiet();
    repeat (8) @(posedge fabric_clk);
  endtask

  task automatic both_resets();
    u_ahb.align();
    reset_now(2);
    u_ahb.write(REG_IRQ_ENABLE, {29'd0, IRQ_FRAME});
  endtask

  task automatic run_error_irq();
    int marks [$];
    for (int i = 0; i < beats; i++) begin
      if (stimulus[i][131:130] != 2'b00) marks.push_back(i);
    end
    if (marks.size() != 5) fail($sformatf("error_irq: %0d beats with reset flags, expected 5", marks.size()));
    foreach (marks[k]) begin
      if (int'(stimulus[marks[k]][131:130]) != ERROR_IRQ_FLAGS[k]) begin
        fail($sformatf("error_irq: reset flags %b at beat %0d, expected %b", stimulus[marks[k]][131:130], marks[k],
                       2'(ERROR_IRQ_FLAGS[k])));
      end
    end
    marks.push_back(beats);

    // Case 1: one input error after a core reset, as many as the snapshot before the reset held
    send_stimulus(0, marks[0]);
    error_irq_snapshot(marks[0], {16'd1, 16'd2}, "case 1 before the core reset");
    error_irq_quiet();
    u_ahb.write(REG_IRQ_STATUS, 32'h7);
    core_reset_minimum();
    send_after_reset(marks[0], marks[1]);
    error_irq_snapshot(marks[1], {16'd1, 16'd1}, "case 1 after the core reset");
    error_irq_judge(1, {29'd0, IRQ_ERROR | IRQ_FRAME}, "one error after a core reset, one before it");

    // Case 2: a clean list after a core reset, with three errors in STS_FRAMES from before it
    error_irq_quiet();
    both_resets();
    send_after_reset(marks[1], marks[2]);
    error_irq_snapshot(marks[2], {16'd3, 16'd2}, "case 2 before the core reset");
    error_irq_quiet();
    u_ahb.write(REG_IRQ_STATUS, 32'h7);
    core_reset_minimum();
    send_after_reset(marks[2], marks[3]);
    error_irq_snapshot(marks[3], {16'd0, 16'd1}, "case 2 after the core reset");
    error_irq_judge(2, {29'd0, IRQ_FRAME}, "clean list after a core reset, three errors before it");

    // Case 3: a clean list after a fabric reset, with two errors counted by the core
    error_irq_quiet();
    both_resets();
    send_after_reset(marks[3], marks[4]);
    error_irq_snapshot(marks[4], {16'd2, 16'd2}, "case 3 before the fabric reset");
    error_irq_quiet();
    fabric_reset();
    read_expect(REG_STS_FRAMES, 32'd0, "STS_FRAMES after the fabric reset");
    u_ahb.write(REG_IRQ_ENABLE, {29'd0, IRQ_FRAME});
    u_ahb.write(REG_IRQ_STATUS, 32'h7);
    send_after_reset(marks[4], marks[5]);
    error_irq_snapshot(marks[5], {16'd2, 16'd3}, "case 3 after the fabric reset");
    error_irq_judge(3, {29'd0, IRQ_FRAME}, "clean list after a fabric reset, two errors before it");

    if (error_irq_misses > 0) fail($sformatf("error_irq: %0d of 3 cases missed", error_irq_misses));
  endtask

  // CONFIGURATION CHECK FRAMES
  // The check frame's list identifies the configuration that the core used, and must equal one of the
  // three expected lists wholly.
  string variant_letter = "dfs";              // default, first, second
  localparam int VARIANT_DEFAULT = 0;
  localparam int VARIANT_FIRST = 1;
  localparam int VARIANT_SECOND = 2;

  task automatic send_check_frame(input int from, input int upto);
    core_align();
    for (int i = from; i < upto; i++) send_beat(check_frame[i]);
    det_valid = 1'b0;
  endtask

  task automatic check_variant(input int done_before, input int allowed, input string what, output int variant);
    while (u_monitor.check_done == done_before) @(posedge core_clk);
    variant = u_monitor.check_match;
    if (variant < 0) begin
      $display("check list of %0d records:", u_monitor.current.size());
      foreach (u_monitor.current[i]) $display("  %s", u_monitor.record_text(u_monitor.current[i]));
      fail($sformatf("%s: the check list equals none of the three configurations", what));
    end
    if (!allowed[variant]) begin
      fail($sformatf("%s: the check list is the %s configuration's, which is not allowed here", what,
                     u_monitor.check_names[variant]));
    end
  endtask

  task automatic run_check(input int allowed, input string what, output int variant);
    int done;
    done = u_monitor.check_done;
    send_check_frame(0, check_beats);
    check_variant(done, allowed, what, variant);
  endtask

  // After traffic: a core reset leaves the defaults, a fabric reset leaves the core's own configuration.
  // A check list that ends before the reset must be the first configuration's.
  task automatic traffic_trial(input int kind);
    string names [0:2] = '{"core", "fabric", "both"};
    int cut;
    int done;
    int variant;
    stall_input = 1'b1;
    stall_output = 1'b1;
    cut = 1 + random_below(check_beats + 8);
    done = u_monitor.check_done;
    send_check_frame(0, cut < check_beats ? cut : check_beats);
    if (cut >= check_beats) repeat (random_below(600)) @(posedge core_clk);
    if (kind == 0) begin
      core_align();
      #(core_period * 0.3);
    end else begin
      u_ahb.align();
    end
    reset_now(kind);
    if (u_monitor.check_done > done) begin
      check_variant(done, 1 << VARIANT_FIRST, {names[kind], " reset after a finished check list"}, variant);
    end
    if (kind == 1) begin
      if (cut < check_beats) begin
        send_check_frame(cut, check_beats);
        check_variant(done, 1 << VARIANT_FIRST, "check list across a fabric reset", variant);
      end
      u_ahb.write(REG_IRQ_ENABLE, {29'd0, IRQ_FRAME});
    end else begin
      repeat (READY_LOW_CYCLES) @(posedge core_clk);
    end
    stall_input = 1'b0;
    stall_output = 1'b0;
    run_check(kind == 1 ? 1 << VARIANT_FIRST : 1 << VARIANT_DEFAULT, {names[kind], " reset after traffic"},
              variant);
    $display("%0t %s reset after %0d check beats: %s configuration", $realtime, names[kind], cut,
             u_monitor.check_names[variant]);
    if (kind != 1) begin
      commit(meta[3], meta[4], meta[5]);
      u_ahb.write(REG_IRQ_ENABLE, {29'd0, IRQ_FRAME});
    end
  endtask

  // A reset at each offset of a commit of the second configuration over the first. A core reset leaves
  // the defaults, or the second configuration when the core takes the held request again after its
  // reset. A fabric reset withdraws the request but not the held value, so the core keeps the first or
  // has already taken the second. Both together leave the defaults, since the request is gone when the
  // core leaves reset.
  task automatic commit_trial(input int kind, input int offset, output int variant);
    logic [31:0] unused;
    int allowed;
    commit(meta[3], meta[4], meta[5]);
    u_ahb.write(REG_CELL, meta[9]);
    u_ahb.write(REG_WEIGHT, meta[10]);
    u_ahb.write(REG_GATE, meta[11]);
    u_ahb.align();
    fork
      u_ahb.transfer(1'b1, REG_COMMIT, 32'd1, 3'd2, unused);
      begin
        if (kind == 0) begin
          repeat (offset) @(posedge core_clk);
          #(core_period * 0.4);
        end else begin
          repeat (offset) u_ahb.align();
        end
        reset_now(kind);
      end
    join
    if (kind == 1) begin
      read_expect(REG_COMMIT, 32'd0, "COMMIT after a fabric reset");
    end else if (kind == 0) begin
      wait_commit_done();
    end
    u_ahb.write(REG_IRQ_ENABLE, {29'd0, IRQ_FRAME});
    case (kind)
      0: allowed = (1 << VARIANT_DEFAULT) | (1 << VARIANT_SECOND);
      1: allowed = (1 << VARIANT_FIRST) | (1 << VARIANT_SECOND);
      default: allowed = 1 << VARIANT_DEFAULT;
    endcase
    run_check(allowed, $sformatf("%s reset at offset %0d of a commit", kind == 0 ? "core" : kind == 1 ? "fabric" :
                                 "both", offset), variant);
  endtask

  // A fabric reset at each offset of a commit, then a commit of the reset shadows in the first fabric cycle
  // out of reset. By then the cut handshake has closed, so the new commit must start, end with commit done
  // and leave the core on the defaults.
  task automatic commit_after_fabric_reset(input int offset);
    logic [31:0] value;
    logic [31:0] unused;
    int variant;
    commit(meta[3], meta[4], meta[5]);
    u_ahb.write(REG_CELL, meta[9]);
    u_ahb.write(REG_WEIGHT, meta[10]);
    u_ahb.write(REG_GATE, meta[11]);
    u_ahb.align();
    fork
      u_ahb.transfer(1'b1, REG_COMMIT, 32'd1, 3'd2, unused);
      begin
        repeat (offset) u_ahb.align();
        reset_now(1);
      end
    join
    u_ahb.transfer(1'b1, REG_COMMIT, 32'd1, 3'd2, unused);
    u_ahb.transfer(1'b0, REG_COMMIT, '0, 3'd2, value);
    if (value !== 32'd1) begin
      fail($sformatf("COMMIT reads %08h after a commit in the first cycle out of a fabric reset at offset %0d", value,
                     offset));
    end
    wait_commit_done();
    u_ahb.read(REG_IRQ_STATUS, value);
    if (value[1] !== 1'b1) begin
      fail($sformatf("IRQ_STATUS %08h: no commit done after the commit at offset %0d", value, offset));
    end
    u_ahb.write(REG_IRQ_ENABLE, {29'd0, IRQ_FRAME});
    run_check(1 << VARIANT_DEFAULT, $sformatf("commit right after a fabric reset at offset %0d", offset), variant);
  endtask

  task automatic run_reset_length();
    logic [31:0] value;
    logic [31:0] unused;
    longint start;
    int commit_cycles;
    int variant;
    string outcomes;

    run_plain();
    u_monitor.check_mode = 1'b1;
    for (int kind = 0; kind < 3; kind++) begin
      repeat (2) traffic_trial(kind);
    end

    // Commit length in core cycles, from the start of the COMMIT address phase to busy read low.
    u_ahb.write(REG_CELL, meta[9]);
    u_ahb.align();
    start = core_cycle;
    u_ahb.transfer(1'b1, REG_COMMIT, 32'd1, 3'd2, unused);
    do u_ahb.transfer(1'b0, REG_COMMIT, '0, 3'd2, value); while (value[0] !== 1'b0);
    commit_cycles = int'(core_cycle - start);
    $display("commit takes %0d core cycles from its address phase to busy read low", commit_cycles);

    outcomes = "";
    for (int offset = 0; offset <= commit_cycles + 2; offset++) begin
      commit_trial(0, offset, variant);
      outcomes = {outcomes, variant_letter.substr(variant, variant)};
    end
    $display("core reset at core-cycle offsets 0 to %0d: %s", commit_cycles + 2, outcomes);
    for (int kind = 1; kind < 3; kind++) begin
      outcomes = "";
      for (int offset = 0; offset <= int'(real'(commit_cycles) * core_period / 2.5) + 2; offset++) begin
        commit_trial(kind, offset, variant);
        outcomes = {outcomes, variant_letter.substr(variant, variant)};
      end
      $display("%s reset at fabric-cycle offsets: %s (d default, f first, s second)", kind == 1 ? "fabric" : "both",
               outcomes);
    end
    for (int offset = 0; offset <= int'(real'(commit_cycles) * core_period / 2.5) + 2; offset++) begin
      commit_after_fabric_reset(offset);
    end
    check_status(1'b0);
  endtask

  // MAIN
  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test)) test = "workload";
    void'($value$plusargs("seed=%d", seed));
    random_state = seed * 32'h9E37_79B9 + 32'h6A09_E667;
    if (random_state == 0) random_state = 1;
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";

    load_case(test);

    power_on_reset();
    register_checks();
    commit(meta[3], meta[4], meta[5]);
    irq_checks();

    case (test)
      "workload", "frames_dense", "frames_review": run_workload();
      "frames": run_frames();
      "order": run_order();
      "stalls": run_stalls();
      "overflow": run_overflow();
      "fabric_reset": run_fabric_reset();
      "reset_length": run_reset_length();
      "config": run_config();
      "merge": run_merge();
      "error_irq": run_error_irq();
      "auction": run_auction();
      default: run_plain();
    endcase

    frame_irq_check();
    $display("%0t: %0d beats sent, %0d lists checked", $realtime, det_transfers, u_monitor.lists_done);
    $display("BENCH PASS");
    $finish;
  end

endmodule
