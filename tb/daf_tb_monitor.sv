`timescale 1ns/1ps

module daf_tb_monitor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         valid,
  input  logic         ready,
  input  logic [127:0] data,
  input  logic [3:0]   kind,
  input  logic         first,
  input  logic         last,
  input  longint       cycle
);

  localparam int MAX_RECORDS = 16384;
  localparam int MAX_LISTS = 64;
  localparam int CHECK_RECORDS = 256;
  localparam int SHOW_LIMIT = 8;

  // EXPECTED LISTS
  logic [83:0] expected [0:MAX_RECORDS-1];
  int expected_lists = 0;
  int list_first [0:MAX_LISTS];             // first record of each list, and the end

  logic [83:0] check_expected [0:2][0:CHECK_RECORDS-1];
  int check_records [0:2];
  string check_names [0:2] = '{"default", "first", "second"};

  // COLLECTED STATE
  logic [65:0] current [$];
  bit open = 1'b0;
  bit cut = 1'b0;                           // the open list was cut by a core reset
  longint open_cycle;
  int lists_done = 0;                       // compared against the expected file
  int lists_since_reset = 0;
  longint end_cycles [$];
  bit check_mode = 1'b0;                    // compare with the check frame lists instead
  int check_done = 0;
  int check_match = -1;                     // variant that the last check list equals, -1 none
  int transfers = 0;                        // beats taken, for the watchdog

  function automatic void fail(input string message);
    $display("BENCH FAIL: %0t merged stream: %s", $realtime, message);
    $finish;
  endfunction

  // LOADING
  task automatic load_expected(input string path, input int records, input int lists);
    int list;
    expected_lists = lists;
    if (lists > MAX_LISTS || records > MAX_RECORDS) begin
      fail($sformatf("%s: %0d lists, %0d records, above the case limits", path, lists, records));
    end
    if (records > 0) begin
      $readmemh(path, expected, 0, records - 1);
    end
    list = 0;
    list_first[0] = 0;
    for (int i = 0; i < records; i++) begin
      if (int'(expected[i][83:68]) < list || int'(expected[i][83:68]) >= lists) begin
        fail($sformatf("%s line %0d: list number %0d out of order", path, i + 1, expected[i][83:68]));
      end
      while (list < int'(expected[i][83:68])) begin
        list++;
        list_first[list] = i;
      end
    end
    while (list < lists) begin
      list++;
      list_first[list] = records;
    end
  endtask

  task automatic load_check(input string prefix, input int records [0:2]);
    for (int v = 0; v < 3; v++) begin
      check_records[v] = records[v];
      if (records[v] > CHECK_RECORDS) begin
        fail($sformatf("check_%s: %0d records, above %0d", check_names[v], records[v], CHECK_RECORDS));
      end
      if (records[v] > 0) begin
        $readmemh($sformatf("%s.check_%s.hex", prefix, check_names[v]), check_expected[v], 0, records[v] - 1);
      end
    end
  endtask

  // COMPARISON
  function automatic string record_text(input logic [65:0] item);
    return $sformatf("kind %0d record %016h", item[65:64], item[63:0]);
  endfunction

  // Both lists sorted, then walked together; returns the number of differences and prints the first few.
  function automatic int difference(ref logic [65:0] got [$], ref logic [65:0] want [$], input bit show);
    int g;
    int w;
    int count;
    got.sort();
    want.sort();
    g = 0;
    w = 0;
    count = 0;
    while (g < got.size() || w < want.size()) begin
      if (g < got.size() && w < want.size() && got[g] == want[w]) begin
        g++;
        w++;
      end else if (w >= want.size() || (g < got.size() && got[g] < want[w])) begin
        if (show && count < SHOW_LIMIT) $display("  unexpected %s", record_text(got[g]));
        count++;
        g++;
      end else begin
        if (show && count < SHOW_LIMIT) $display("  missing    %s", record_text(want[w]));
        count++;
        w++;
      end
    end
    return count;
  endfunction

  function automatic void finish_list(input longint end_cycle);
    logic [65:0] want [$];
    int errors;
    if (check_mode) begin
      check_match = -1;
      for (int v = 0; v < 3; v++) begin
        want.delete();
        for (int i = 0; i < check_records[v]; i++) want.push_back(check_expected[v][i][65:0]);
        if (check_match < 0 && difference(current, want, 1'b0) == 0) check_match = v;
      end
      check_done++;
    end else begin
      if (lists_done >= expected_lists) begin
        fail($sformatf("list %0d (%0d records, ended at cycle %0d) beyond the %0d expected lists",
                       lists_done, current.size(), end_cycle, expected_lists));
      end
      for (int i = list_first[lists_done]; i < list_first[lists_done + 1]; i++) begin
        want.push_back(expected[i][65:0]);
      end
      errors = difference(current, want, 1'b0);
      if (errors != 0) begin
        $display("BENCH FAIL: %0t merged stream: list %0d (cycles %0d to %0d) has %0d records, expected %0d, %0d differ:",
                 $realtime, lists_done, open_cycle, end_cycle, current.size(), want.size(), errors);
        errors = difference(current, want, 1'b1);
        $finish;
      end
      lists_done++;
    end
    lists_since_reset++;
    end_cycles.push_back(end_cycle);
  endfunction

  // SAMPLING
  // Outputs are sampled at the falling edge and taken at the next rising edge if the core is still out
  // of reset then. The bench moves core_rst_n only between core edges.
  logic sampled_fire = 1'b0;
  logic [133:0] sampled_beat;
  longint sampled_cycle;
  logic held_valid = 1'b0;
  logic [133:0] held_beat;

  always @(negedge clk) begin
    if (!rst_n) begin
      held_valid = 1'b0;
    end else if (held_valid && (valid !== 1'b1 || {first, last, kind, data} !== held_beat)) begin
      fail($sformatf("mrg_valid or its beat changed at cycle %0d before mrg_ready", cycle));
    end
    sampled_fire = rst_n && valid === 1'b1 && ready === 1'b1;
    sampled_beat = {first, last, kind, data};
    sampled_cycle = cycle;
    held_valid = rst_n && valid === 1'b1 && ready !== 1'b1;
    held_beat = {first, last, kind, data};
  end

  always @(negedge rst_n) begin
    if (open) cut = 1'b1;
    lists_since_reset = 0;
    held_valid = 1'b0;
  end

  // BEAT CHECKS
  always @(posedge clk) begin
    if (rst_n && sampled_fire) begin
      logic [1:0] slot_kind [0:1];
      logic [127:0] beat_data;
      logic beat_first;
      logic beat_last;
      longint beat_cycle;
      sampled_fire = 1'b0;
      {beat_first, beat_last, slot_kind[1], slot_kind[0], beat_data} = sampled_beat;
      beat_cycle = sampled_cycle;
      transfers++;

      if (beat_first) begin
        if (open && !cut) fail($sformatf("mrg_first at cycle %0d while list %0d is open without a reset",
                                         beat_cycle, lists_done));
        current.delete();
        open = 1'b1;
        cut = 1'b0;
        open_cycle = beat_cycle;
      end else if (!open || cut) begin
        fail($sformatf("beat at cycle %0d outside a list (no mrg_first)", beat_cycle));
      end

      for (int s = 0; s < 2; s++) begin
        if (slot_kind[s] == 2'd0 && beat_data[64*s +: 64] != 64'd0) begin
          fail($sformatf("empty slot %0d at cycle %0d carries %016h", s, beat_cycle, beat_data[64*s +: 64]));
        end
      end
      if (slot_kind[0] == 2'd0 && slot_kind[1] != 2'd0) begin
        fail($sformatf("slot 0 empty and slot 1 kind %0d at cycle %0d", slot_kind[1], beat_cycle));
      end
      if (!beat_last && (slot_kind[0] == 2'd0 || slot_kind[1] == 2'd0)) begin
        fail($sformatf("empty slot in a beat without mrg_last at cycle %0d", beat_cycle));
      end
      if (slot_kind[0] == 2'd0 && !(beat_first && beat_last)) begin
        fail($sformatf("empty last beat at cycle %0d in a list with records", beat_cycle));
      end

      for (int s = 0; s < 2; s++) begin
        if (slot_kind[s] != 2'd0) current.push_back({slot_kind[s], beat_data[64*s +: 64]});
      end

      if (beat_last) begin
        finish_list(beat_cycle);
        open = 1'b0;
      end
    end
  end

endmodule
