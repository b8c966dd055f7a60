`timescale 1ns/1ps

module daf_tb_latency
  import daf_pkg::*;
(
  input logic                                       clk,
  input logic                                       rst_n,
  // DISPATCHER OUTPUT REGISTERS
  input logic                                       qry_valid,
  input logic [1:0]                                 qry_tag,
  input logic [LANES-1:0][ID_BITS-1:0]              qry_sid,
  input logic [LANES-1:0]                           ins_valid,
  // LANE RESULTS AT THE ASSOCIATION PINS
  input logic [LANES-1:0]                           cand_valid,
  input logic [LANES-1:0][1:0]                      cand_tag,
  input logic [LANES-1:0][ID_BITS-1:0]              cand_sid,
  input logic [LANES-1:0][HASH_WAYS-1:0]            cand_hit,
  input logic [LANES-1:0][ID_BITS*HASH_WAYS-1:0]    cand_lid,
  input logic [LANES-1:0][64*HASH_WAYS-1:0]         cand_data,
  // ASSOCIATION CANDIDATE SET REGISTERS
  input logic [LANES-1:0]                           set_load,    // clock enable of each lane's registers
  input logic [LANES-1:0][HASH_WAYS-1:0]            set_hit,
  input logic [LANES-1:0][ID_BITS*HASH_WAYS-1:0]    set_lid,
  input logic [LANES-1:0][COST_BITS*HASH_WAYS-1:0]  set_cost,
  input logic                                       set_valid,
  input logic [1:0]                                 set_tag,
  input logic [ID_BITS-1:0]                         set_sid
);

  localparam int CONTENT_BITS = HASH_WAYS * (1 + ID_BITS + COST_BITS);
  localparam int SHOW_LIMIT = 10;
  localparam int HISTOGRAM_BINS = 64;

  // REQUESTS
  // Index into these queues is the request's number in issue order.
  longint            issue_cycle [$];
  logic [1:0]        issue_tag [$];
  logic [ID_BITS-1:0] issue_sid [$];
  int                latency [$];        // -1 while the set is not held whole
  longint            request_cycles [$]; // every cycle with a query, scan or insert at the lanes

  // LANE RESULTS IN FLIGHT
  int                     next_result [LANES];
  int                     beat_request [LANES][$];
  logic [CONTENT_BITS-1:0] beat_content [LANES][$];
  int                     holder [LANES];          // request whose results the lane's registers hold
  logic [LANES-1:0]       load_pending = '0;
  int                     first_open = 0;          // oldest request not yet judged

  longint cycle = 0;
  int     faults = 0;
  int     flushed = 0;

  always @(posedge clk) cycle = cycle + 1;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      next_result[lane] = 0;
      holder[lane] = -1;
    end
  end

  function automatic void fault(input string message);
    if (faults < SHOW_LIMIT) $display("LATENCY FAIL: cycle %0d: %s", cycle, message);
    faults++;
  endfunction

  function automatic string request_text(input int index);
    return $sformatf("request %0d (tag %0d, short id %0d, issued at cycle %0d)", index, issue_tag[index],
                     issue_sid[index], issue_cycle[index]);
  endfunction

  function automatic logic [CONTENT_BITS-1:0] lane_content(input int lane);
    logic [CONTENT_BITS-1:0] content;
    for (int way = 0; way < HASH_WAYS; way++) begin
      content[way*(1+ID_BITS+COST_BITS) +: 1+ID_BITS+COST_BITS] = {cand_hit[lane][way],
                                                                  cand_lid[lane][ID_BITS*way +: ID_BITS],
                                                                  cand_data[lane][64*way +: COST_BITS]};
    end
    return content;
  endfunction

  function automatic logic [CONTENT_BITS-1:0] held_content(input int lane);
    logic [CONTENT_BITS-1:0] content;
    for (int way = 0; way < HASH_WAYS; way++) begin
      content[way*(1+ID_BITS+COST_BITS) +: 1+ID_BITS+COST_BITS] = {set_hit[lane][way],
                                                                  set_lid[lane][ID_BITS*way +: ID_BITS],
                                                                  set_cost[lane][COST_BITS*way +: COST_BITS]};
    end
    return content;
  endfunction

  // RESET
  // Requests in flight at a core reset are dropped by the design, so they are not judged.
  function automatic void flush();
    for (int index = first_open; index < latency.size(); index++) begin
      if (latency[index] < 0) flushed++;
    end
    first_open = latency.size();
    for (int lane = 0; lane < LANES; lane++) begin
      next_result[lane] = latency.size();
      beat_request[lane].delete();
      beat_content[lane].delete();
      holder[lane] = -1;
    end
    load_pending = '0;
  endfunction

  // SAMPLING
  // Everything is sampled at the falling edge, in the cycle whose rising edge loaded it. A request's
  // latency is the cycle in which the association holds its whole set less the cycle of its issue.
  always @(negedge clk) begin
    if (!rst_n) begin
      flush();
    end else begin
      int lowest;

      // Registers loaded at this cycle's rising edge take the oldest result waiting at their lane.
      for (int lane = 0; lane < LANES; lane++) begin
        if (load_pending[lane]) begin
          if (beat_request[lane].size() == 0) begin
            fault($sformatf("lane %0d candidate registers loaded with no result waiting", lane));
            holder[lane] = -1;
          end else begin
            holder[lane] = beat_request[lane].pop_front();
            if (held_content(lane) != beat_content[lane].pop_front()) begin
              fault($sformatf("lane %0d candidate registers differ from the lane's result for %s", lane,
                              request_text(holder[lane])));
            end
          end
        end
      end

      // Whole set held: all four lanes' registers and the set's own valid, tag and short id.
      if (holder[0] >= 0 && latency[holder[0]] < 0 && set_valid && set_tag == issue_tag[holder[0]]
          && set_sid == issue_sid[holder[0]]) begin
        bit whole;
        whole = 1'b1;
        for (int lane = 1; lane < LANES; lane++) begin
          if (holder[lane] != holder[0]) whole = 1'b0;
        end
        if (whole) latency[holder[0]] = int'(cycle - issue_cycle[holder[0]]);
      end

      // A request that every lane's registers have left behind can no longer be held whole.
      lowest = holder[0];
      for (int lane = 1; lane < LANES; lane++) begin
        if (holder[lane] < lowest) lowest = holder[lane];
      end
      while (first_open < latency.size() && first_open < lowest) begin
        if (latency[first_open] < 0) fault({request_text(first_open), ": candidate set never held whole"});
        first_open++;
      end

      // Lane results, paired with requests in issue order.
      for (int lane = 0; lane < LANES; lane++) begin
        if (cand_valid[lane]) begin
          int index;
          index = next_result[lane];
          next_result[lane]++;
          if (index >= latency.size()) begin
            fault($sformatf("lane %0d result (tag %0d, short id %0d) with no request issued", lane, cand_tag[lane],
                            cand_sid[lane]));
          end else begin
            if (cand_tag[lane] != issue_tag[index] || cand_sid[lane] != issue_sid[index]) begin
              fault($sformatf("lane %0d result (tag %0d, short id %0d) out of order, expected %s", lane,
                              cand_tag[lane], cand_sid[lane], request_text(index)));
            end
            beat_request[lane].push_back(index);
            beat_content[lane].push_back(lane_content(lane));
          end
        end
      end
      load_pending = set_load;

      // Issue: the dispatcher's output registers hold a request for all four lanes.
      if (qry_valid) begin
        for (int lane = 1; lane < LANES; lane++) begin
          if (qry_sid[lane] != qry_sid[0]) begin
            fault($sformatf("lane %0d issued short id %0d beside %0d", lane, qry_sid[lane], qry_sid[0]));
          end
        end
        issue_cycle.push_back(cycle);
        issue_tag.push_back(qry_tag);
        issue_sid.push_back(qry_sid[0]);
        latency.push_back(-1);
      end
      if (qry_valid || ins_valid != '0) request_cycles.push_back(cycle);
    end
  end

  // SUMMARY
  // A query is free of contention when no other request reached the lanes within its own latency, before
  // or after its issue, so that it had the path to the association to itself.
  final begin
    int queries = 0;
    int rebids = 0;
    int worst = -1;
    longint total = 0;
    int free_queries = 0;
    int free_worst = -1;
    int scans = 0;
    int scan_worst = -1;
    int position = 0;
    int histogram [HISTOGRAM_BINS];
    string spread;

    for (int bin = 0; bin < HISTOGRAM_BINS; bin++) histogram[bin] = 0;
    for (int index = first_open; index < latency.size(); index++) begin
      if (latency[index] < 0) fault({request_text(index), ": candidate set not held whole at the end of the run"});
    end

    for (int index = 0; index < latency.size(); index++) begin
      bit contended;
      if (latency[index] < 0) continue;
      while (request_cycles[position] != issue_cycle[index]) position++;
      contended = (position > 0 && issue_cycle[index] - request_cycles[position-1] <= latency[index])
               || (position + 1 < request_cycles.size()
                   && request_cycles[position+1] - issue_cycle[index] <= latency[index]);
      if (issue_tag[index] == TAG_SCAN) begin
        scans++;
        if (latency[index] > scan_worst) scan_worst = latency[index];
      end else begin
        queries++;
        if (issue_tag[index] == TAG_REBID) rebids++;
        total += latency[index];
        if (latency[index] > worst) worst = latency[index];
        histogram[latency[index] < HISTOGRAM_BINS ? latency[index] : HISTOGRAM_BINS - 1]++;
        if (!contended) begin
          free_queries++;
          if (latency[index] > free_worst) free_worst = latency[index];
        end
      end
    end

    spread = "";
    for (int bin = 0; bin < HISTOGRAM_BINS; bin++) begin
      if (histogram[bin] != 0) spread = {spread, $sformatf(" %0d:%0d", bin, histogram[bin])};
    end
    $display("LATENCY histogram (cycles:queries)%s", spread);
    $display("LATENCY RESULT queries=%0d rebid_queries=%0d worst=%0d mean=%0.2f contention_free=%0d",
             queries, rebids, worst, queries > 0 ? real'(total) / real'(queries) : 0.0, free_queries);
    $display("LATENCY RESULT2 contention_free_worst=%0d scans=%0d scan_worst=%0d flushed=%0d faults=%0d",
             free_worst, scans, scan_worst, flushed, faults);
  end

endmodule

// Bound into the top, where the dispatcher's, the lanes' and the association's signals are in scope.
bind daf_top daf_tb_latency u_latency (
  .clk        (core_clk),
  .rst_n      (core_reset_n),
  .qry_valid  (qry_valid),
  .qry_tag    (qry_tag),
  .qry_sid    ({lane_id[3], lane_id[2], lane_id[1], lane_id[0]}),
  .ins_valid  (ins_valid),
  .cand_valid (cand_valid),
  .cand_tag   ({cand_tag[3], cand_tag[2], cand_tag[1], cand_tag[0]}),
  .cand_sid   ({cand_sid[3], cand_sid[2], cand_sid[1], cand_sid[0]}),
  .cand_hit   ({cand_hit[3], cand_hit[2], cand_hit[1], cand_hit[0]}),
  .cand_lid   ({cand_lid[3], cand_lid[2], cand_lid[1], cand_lid[0]}),
  .cand_data  ({cand_data[3], cand_data[2], cand_data[1], cand_data[0]}),
  .set_load   ({u_assoc.g_lane[3].u_gate_lane.enable, u_assoc.g_lane[2].u_gate_lane.enable,
                u_assoc.g_lane[1].u_gate_lane.enable, u_assoc.g_lane[0].u_gate_lane.enable}),
  .set_hit    ({u_assoc.g_lane[3].way_hit, u_assoc.g_lane[2].way_hit, u_assoc.g_lane[1].way_hit,
                u_assoc.g_lane[0].way_hit}),
  .set_lid    ({u_assoc.g_lane[3].way_lid, u_assoc.g_lane[2].way_lid, u_assoc.g_lane[1].way_lid,
                u_assoc.g_lane[0].way_lid}),
  .set_cost   ({u_assoc.g_lane[3].way_cost, u_assoc.g_lane[2].way_cost, u_assoc.g_lane[1].way_cost,
                u_assoc.g_lane[0].way_cost}),
  .set_valid  (u_assoc.result_valid),
  .set_tag    (u_assoc.result_tag),
  .set_sid    (u_assoc.result_sid)
);
