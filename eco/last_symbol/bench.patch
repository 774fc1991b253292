diff -ruN a/tb/gannet_cfr_tb.sv b/tb/gannet_cfr_tb.sv
--- a/tb/gannet_cfr_tb.sv	2026-12-20 09:01:46.924801164 +0000
+++ b/tb/gannet_cfr_tb.sv	2026-12-20 09:05:20.100425538 +0000
@@ -19,6 +19,12 @@
   localparam int APB_WAIT_LIMIT = 20000;
   localparam int BUSY_POLL_LIMIT = 2000;
 
+  // figure reads while symbols end
+  localparam int RACE_FIRST_LEAD = 1024;
+  localparam int RACE_MIN_STRADDLED = 4;
+  localparam int RACE_MIN_REWRITES = 4;
+  localparam int ENGINE_START_CYCLES = 64;
+
   // reset events
   localparam realtime CORE_RESET_NS = 2000.0;
   localparam int APB_HOLD_CYCLES = 6;
@@ -28,13 +34,19 @@
 
   // register map
   localparam logic [15:0] ADDR_ID = 16'h0000;
+  localparam logic [15:0] ADDR_ITERATIONS = 16'h0004;
   localparam logic [15:0] ADDR_WINDOW = 16'h0008;
   localparam logic [15:0] ADDR_LANES = 16'h000C;
   localparam logic [15:0] ADDR_STATUS = 16'h0020;
   localparam logic [15:0] ADDR_SYMBOL_CYCLES = 16'h002C;
   localparam logic [15:0] ADDR_STALL_CYCLES = 16'h0030;
   localparam logic [15:0] ADDR_SYMBOL_PEAKS = 16'h0034;
+  localparam logic [15:0] ADDR_LAST_SYMBOL = 16'h0038;
+  localparam logic [15:0] ADDR_SCHEDULE = 16'h0400;
   localparam logic [31:0] ID_VALUE = 32'h4743_4652;
+  localparam logic [31:0] LAST_SYMBOL_FIELDS = 32'h0001_03FF;
+  localparam logic [31:0] LAST_SYMBOL_VALID = 32'h0001_0000;
+  localparam int FRAME_SYMBOLS = 140;
 
   // operation kinds of the case files
   localparam int OP_WRITE = 1;
@@ -107,6 +119,7 @@
   int    gap_cycles = 0;
   int    backpressure = 0;
   bit    figures = 1'b0;
+  bit    race = 1'b0;
 
   // case contents, entry counts at index 0
   logic [40:0] traffic [0:MAX_BEATS];
@@ -123,6 +136,7 @@
   // complete symbols of the case, by traffic index
   int first_strobe = -1;
   int symbol_start [$];
+  int symbol_last [$];
   int symbol_number [$];
   bit symbol_output_start [0:MAX_BEATS];
 
@@ -171,6 +185,32 @@
   // values kept by OP_READ_KEEP, by address
   logic [31:0] kept_value [logic [15:0]];
 
+  // ITERATIONS and SCHEDULE writes since rst_n, each with the beat from which it applies
+  int          host_beat = -1;
+  int          config_beat [$];
+  logic [15:0] config_address [$];
+  logic [31:0] config_data [$];
+
+  // LAST_SYMBOL and the figures it names, by complete symbol of the case, -1 for none since rst_n
+  bit          symbols_drained = 1'b0;
+  int          last_symbol_seen = -1;
+  logic [31:0] named_cycles [int];
+  logic [31:0] named_stall [int];
+  logic [31:0] named_peaks [int];
+  bit          schedule_rewritten [int];
+
+  // figure reads that an update fell between, judged at the end of the case
+  int          straddle_first [$];
+  int          straddle_second [$];
+  logic [31:0] straddle_cycles [$];
+  logic [31:0] straddle_stall [$];
+  logic [31:0] straddle_peaks [$];
+  int          straddled_reads = 0;
+  int          unjudged_reads = 0;
+  int          figure_reads = 0;
+  int          schedule_rewrites = 0;
+  int          race_lead = RACE_FIRST_LEAD;
+
   // text of an APB response
   function automatic string response_text(input bit error);
     return error ? "pslverr" : "OKAY";
@@ -202,12 +242,37 @@
 
   always @(posedge clk) cycle <= cycle + 1;
 
+  // Take the cases from beside this file, so that a patched copy of the sources reads its own vectors, and
+  // fall back to the working folder where the file was moved away from them.
+  function automatic string case_folder(input string name);
+    string path;
+    string root;
+    int handle;
+    path = `__FILE__;
+    root = "";
+    for (int index = path.len() - 4; index >= 0; index--)
+      if (path.substr(index, index + 3) == "/tb/") begin
+        root = path.substr(0, index);
+        break;
+      end
+    handle = $fopen({root, "tests/cases/", name, "/traffic.hex"}, "r");
+    if (handle == 0)
+      return {"tests/cases/", name, "/"};
+    $fclose(handle);
+    return {root, "tests/cases/", name, "/"};
+  endfunction
+
   task automatic load_case(input string name);
     string folder;
     int position;
     int length;
     bit in_symbol;
-    folder = {"tests/cases/", name, "/"};
+    int handle;
+    folder = case_folder(name);
+    handle = $fopen({folder, "traffic.hex"}, "r");
+    if (handle == 0)
+      fail($sformatf("case %s not found in %s", name, folder));
+    $fclose(handle);
 
     // read the five files, counts in word 0
     traffic[0] = '0;
@@ -237,6 +302,7 @@
     // find the complete symbols
     first_strobe = -1;
     symbol_start.delete();
+    symbol_last.delete();
     symbol_number.delete();
     for (int beat = 0; beat <= MAX_BEATS; beat++)
       symbol_output_start[beat] = 1'b0;
@@ -257,6 +323,7 @@
         position++;
         if (position == length) begin
           symbol_start.push_back(index - length + 1);
+          symbol_last.push_back(index);
           symbol_number.push_back(int'(traffic[index - length + 2][39:32]));
           symbol_output_start[index - length + 1 - first_strobe] = 1'b1;
           in_symbol = 1'b0;
@@ -275,6 +342,9 @@
              + 64'd40 * longint'(setup_count) + 64'd40 * longint'(during_count) + 64'd40 * longint'(final_count)
              + longint'(traffic_count) * longint'(gap_cycles + 1) * longint'(backpressure > 0 ? 3 : 1);
 
+    if (traffic_count == 0)
+      fail($sformatf("case %s has no beats in %s", name, folder));
+    $display("case %s from %s", name, folder);
     $display("case %s: %0d beats, first strobe at beat %0d, %0d complete symbols, %0d egress beats, %0d setup, %0d during, %0d final operations",
              name, traffic_count, first_strobe, symbol_start.size(), expected_count, setup_count, during_count,
              final_count);
@@ -399,6 +469,12 @@
       default: if (!error)
         fail($sformatf("%s: read of 0x%04h answered OKAY (0x%08h), expected pslverr", origin, address, read_data));
     endcase
+    if (write && !error && (address == ADDR_ITERATIONS ||
+                            (address >= ADDR_SCHEDULE && address < ADDR_SCHEDULE + 16'(4 * FRAME_SYMBOLS)))) begin
+      config_beat.push_back(host_beat);
+      config_address.push_back(address);
+      config_data.push_back(data);
+    end
     if (!write && address == ADDR_SYMBOL_CYCLES && longint'(read_data) > symbol_cycles_max)
       symbol_cycles_max = longint'(read_data);
   endtask
@@ -421,14 +497,199 @@
       fail($sformatf("read of 0x%04h answered pslverr", address));
   endtask
 
-  // engine figures of the last processed symbol
+  // forget what rst_n clears
+  task automatic clear_symbol_state();
+    config_beat.delete();
+    config_address.delete();
+    config_data.delete();
+    symbols_drained = 1'b0;
+    last_symbol_seen = -1;
+    named_cycles.delete();
+    named_stall.delete();
+    named_peaks.delete();
+    schedule_rewritten.delete();
+    straddle_first.delete();
+    straddle_second.delete();
+    straddle_cycles.delete();
+    straddle_stall.delete();
+    straddle_peaks.delete();
+  endtask
+
+  // outcome of a complete symbol from the ITERATIONS and SCHEDULE writes that apply to it
+  function automatic bit symbol_processed(input int symbol, output logic [1:0] pulse_table);
+    logic [31:0] entry;
+    logic [31:0] iterations;
+    int number;
+    number = symbol_number[symbol];
+    pulse_table = 2'd0;
+    if (number >= FRAME_SYMBOLS)
+      return 1'b0;
+    entry = '0;
+    iterations = '0;
+    for (int index = 0; index < config_beat.size(); index++) begin
+      if (config_beat[index] > symbol_last[symbol])
+        continue;
+      if (config_address[index] == ADDR_ITERATIONS)
+        iterations = config_data[index];
+      else if (config_address[index] == ADDR_SCHEDULE + 16'(4 * number))
+        entry = config_data[index];
+    end
+    pulse_table = entry[1:0];
+    return !entry[8] && iterations != 0;
+  endfunction
+
+  function automatic logic [31:0] last_symbol_value(input int symbol);
+    logic [1:0] pulse_table;
+    if (symbol < 0)
+      return '0;
+    void'(symbol_processed(symbol, pulse_table));
+    return LAST_SYMBOL_VALID | {22'd0, pulse_table, 8'(symbol_number[symbol])};
+  endfunction
+
+  // The symbol that a LAST_SYMBOL read names. A processed symbol has ended once the beat that releases its
+  // first sample is taken, and may have ended once its last beat is taken, so the read may name the last
+  // symbol sure to have ended or any processed one after it whose last beat was in before the read ended.
+  task automatic match_last_symbol(input logic [31:0] value, input int beats_before, input int beats_after,
+                                   input string label, output int symbol);
+    logic [1:0] pulse_table;
+    int floor;
+    int hits;
+    string allowed;
+    if ((value & ~LAST_SYMBOL_FIELDS) != 0 || (value[16] == 1'b0 && value != 0))
+      fail($sformatf("%s: LAST_SYMBOL reads 0x%08h, with reserved bits or fields set without VALID", label,
+                     value));
+
+    // last processed symbol sure to have ended
+    floor = -1;
+    for (int index = 0; index < symbol_start.size(); index++)
+      if (symbol_processed(index, pulse_table) &&
+          (symbols_drained || beats_before > symbol_start[index] + DELAY_BEATS))
+        floor = index;
+
+    // that one or a later one that may have ended
+    symbol = -2;
+    hits = 0;
+    allowed = $sformatf("0x%08h", last_symbol_value(floor));
+    if (value == last_symbol_value(floor)) begin
+      symbol = floor;
+      hits = 1;
+    end
+    for (int index = floor + 1; index < symbol_start.size(); index++) begin
+      if (!symbol_processed(index, pulse_table) || symbol_last[index] >= beats_after)
+        continue;
+      allowed = {allowed, $sformatf(" 0x%08h", last_symbol_value(index))};
+      if (value == last_symbol_value(index)) begin
+        if (hits == 0)
+          symbol = index;
+        hits++;
+      end
+    end
+    if (hits == 0)
+      fail($sformatf("%s: LAST_SYMBOL reads 0x%08h, expected %s (beats %0d to %0d)", label, value, allowed,
+                     beats_before, beats_after));
+    if (hits > 1) begin
+      symbol = -2;
+      return;
+    end
+    if (symbol < last_symbol_seen)
+      fail($sformatf("%s: LAST_SYMBOL reads 0x%08h, which names an earlier symbol than 0x%08h read before", label,
+                     value, last_symbol_value(last_symbol_seen)));
+    last_symbol_seen = symbol;
+  endtask
+
+  // figures that a symbol left, the reset values for none
+  function automatic bit figures_known(input int symbol);
+    return symbol == -1 || named_cycles.exists(symbol);
+  endfunction
+
+  function automatic logic [31:0] known_figure(input int symbol, input int register);
+    if (symbol == -1)
+      return '0;
+    case (register)
+      0: return named_cycles[symbol];
+      1: return named_stall[symbol];
+      default: return named_peaks[symbol];
+    endcase
+  endfunction
+
+  // figures read between two equal LAST_SYMBOL reads belong to the symbol that both name
+  task automatic check_named_figures(input int symbol, input logic [31:0] engine, input logic [31:0] stall,
+                                     input logic [31:0] peaks, input string label);
+    if (!figures_known(symbol)) begin
+      named_cycles[symbol] = engine;
+      named_stall[symbol] = stall;
+      named_peaks[symbol] = peaks;
+      return;
+    end
+    if (engine !== known_figure(symbol, 0) || stall !== known_figure(symbol, 1) || peaks !== known_figure(symbol, 2))
+      fail($sformatf("%s: figures %0d, %0d, 0x%08h between two reads of LAST_SYMBOL 0x%08h, but %0d, %0d, 0x%08h at another such read",
+                     label, engine, stall, peaks, last_symbol_value(symbol), known_figure(symbol, 0),
+                     known_figure(symbol, 1), known_figure(symbol, 2)));
+  endtask
+
+  // each figure read across an update is whole, the value of a symbol named before or after it
+  task automatic judge_straddled_reads();
+    string names [3] = '{"SYMBOL_CYCLES", "STALL_CYCLES", "SYMBOL_PEAKS"};
+    logic [1:0] pulse_table;
+    for (int entry = 0; entry < straddle_first.size(); entry++) begin
+      bit unknown;
+      if (straddle_first[entry] < -1 || straddle_second[entry] < -1) begin
+        unjudged_reads++;
+        continue;
+      end
+      unknown = 1'b0;
+      for (int register = 0; register < 3; register++) begin
+        logic [31:0] value;
+        bit known;
+        bit found;
+        value = (register == 0) ? straddle_cycles[entry] : (register == 1) ? straddle_stall[entry] :
+                straddle_peaks[entry];
+        known = 1'b1;
+        found = 1'b0;
+        for (int symbol = straddle_first[entry]; symbol <= straddle_second[entry]; symbol++)
+          if (symbol >= 0 && !symbol_processed(symbol, pulse_table))
+            continue;
+          else if (!figures_known(symbol))
+            known = 1'b0;
+          else if (value === known_figure(symbol, register))
+            found = 1'b1;
+        if (known && !found)
+          fail($sformatf("%s read 0x%08h between LAST_SYMBOL 0x%08h and 0x%08h, the value of no symbol between",
+                         names[register], value, last_symbol_value(straddle_first[entry]),
+                         last_symbol_value(straddle_second[entry])));
+        unknown |= !known && !found;
+      end
+      if (unknown)
+        unjudged_reads++;
+    end
+    $display("figures: %0d reads, %0d across an update, %0d of those unjudged", figure_reads, straddled_reads,
+             unjudged_reads);
+  endtask
+
+  // LAST_SYMBOL, the figures of the last processed symbol, then LAST_SYMBOL again
   task automatic read_engine_figures(input string label);
+    logic [31:0] first;
+    logic [31:0] second;
     logic [31:0] engine;
     logic [31:0] stall;
     logic [31:0] peaks;
+    int start_beats;
+    int second_start;
+    int first_symbol;
+    int second_symbol;
+    start_beats = ingress_count;
+    read_register(ADDR_LAST_SYMBOL, first);
+    match_last_symbol(first, start_beats, ingress_count, label, first_symbol);
     read_register(ADDR_SYMBOL_CYCLES, engine);
     read_register(ADDR_STALL_CYCLES, stall);
     read_register(ADDR_SYMBOL_PEAKS, peaks);
+    second_start = ingress_count;
+    read_register(ADDR_LAST_SYMBOL, second);
+    match_last_symbol(second, second_start, ingress_count, label, second_symbol);
+    figure_reads++;
+    if (2 * (ingress_count - start_beats) + 16 > race_lead)
+      race_lead = 2 * (ingress_count - start_beats) + 16;
+
     if (engine[31:17] != 0 || stall[31:16] != 0 || (peaks & 32'hC0C0_C0C0) != 0)
       fail($sformatf("%s: reserved bits set in SYMBOL_CYCLES 0x%08h, STALL_CYCLES 0x%08h or SYMBOL_PEAKS 0x%08h",
                      label, engine, stall, peaks));
@@ -441,7 +702,78 @@
       symbol_cycles_max = longint'(engine);
       stall_cycles_at_max = longint'(stall);
     end
-    $display("%s: SYMBOL_CYCLES %0d, STALL_CYCLES %0d, SYMBOL_PEAKS 0x%08h", label, engine, stall, peaks);
+
+    // hold the figures to the symbol named, or keep them for the end of the case
+    if (first == second && first_symbol >= -1)
+      check_named_figures(first_symbol, engine, stall, peaks, label);
+    else if (first != second) begin
+      straddled_reads++;
+      straddle_first.push_back(first_symbol);
+      straddle_second.push_back(second_symbol);
+      straddle_cycles.push_back(engine);
+      straddle_stall.push_back(stall);
+      straddle_peaks.push_back(peaks);
+    end
+    $display("%s: LAST_SYMBOL 0x%08h, SYMBOL_CYCLES %0d, STALL_CYCLES %0d, SYMBOL_PEAKS 0x%08h, LAST_SYMBOL 0x%08h",
+             label, first, engine, stall, peaks, second);
+  endtask
+
+  // Rewrite the schedule entry of the symbol in processing, once its start is sure, to another table with
+  // the bypass bit. The write applies from the next symbol of that number, and none follows in the case.
+  task automatic rewrite_schedule();
+    logic [1:0] pulse_table;
+    logic [31:0] status;
+    int previous;
+    previous = -1;
+    for (int symbol = 0; symbol < symbol_start.size(); symbol++) begin
+      if (!symbol_processed(symbol, pulse_table))
+        continue;
+      if (ingress_count <= symbol_last[symbol] || cycle < accept_edge[symbol_last[symbol]] + ENGINE_START_CYCLES)
+        return;
+      if (schedule_rewritten.exists(symbol)) begin
+        previous = symbol;
+        continue;
+      end
+      schedule_rewritten[symbol] = 1'b1;
+
+      // skip a number used again, and a start that a read of the previous symbol's end does not prove
+      for (int later = symbol + 1; later < symbol_start.size(); later++)
+        if (symbol_number[later] == symbol_number[symbol])
+          return;
+      if (last_symbol_seen < previous || (symbol + 1 < symbol_start.size() && ingress_count > symbol_last[symbol + 1]))
+        return;
+      read_register(ADDR_STATUS, status);
+      if (!status[1])
+        return;
+
+      host_beat = ingress_count;
+      apply_op(OP_WRITE, ADDR_SCHEDULE + 16'(4 * symbol_number[symbol]), 32'h100 | {30'd0, ~pulse_table},
+               $sformatf("schedule rewrite while sym_num %0d is processed", symbol_number[symbol]));
+      schedule_rewrites++;
+      return;
+    end
+  endtask
+
+  // a racing run must have seen symbols end during its reads
+  task automatic check_race();
+    if (!race)
+      return;
+    $display("race: %0d figure reads across an update, %0d unjudged, %0d schedule entries rewritten in processing",
+             straddled_reads, unjudged_reads, schedule_rewrites);
+    if (straddled_reads < RACE_MIN_STRADDLED || unjudged_reads > 0)
+      fail($sformatf("%0d figure reads across an update with %0d unjudged, expected at least %0d and none unjudged",
+                     straddled_reads, unjudged_reads, RACE_MIN_STRADDLED));
+    if (schedule_rewrites < RACE_MIN_REWRITES)
+      fail($sformatf("%0d schedule entries rewritten in processing, expected at least %0d", schedule_rewrites,
+                     RACE_MIN_REWRITES));
+  endtask
+
+  // fill the wait for a beat with figure reads, stopping in time for the next host operation
+  task automatic race_until(input int beat, input int op_beat);
+    while (race && !traffic_done && ingress_count < beat && ingress_count + race_lead < op_beat) begin
+      read_engine_figures("race");
+      rewrite_schedule();
+    end
   endtask
 
   // wait for the engine to go idle
@@ -610,6 +942,10 @@
     realtime asserted_at;
     address = during_words[4 * op + 3][15:0];
     data = during_words[4 * op + 4];
+
+    // read the figures in mid-traffic, just before the reset
+    read_engine_figures("before rst_n");
+    judge_straddled_reads();
     $display("reset: rst_n asserted at ingress beat %0d during a write of 0x%08h to 0x%04h", ingress_count, data,
              address);
 
@@ -722,7 +1058,9 @@
         return;
 
       if (op_beat <= symbol_beat) begin
+        race_until(op_beat, op_beat);
         wait (ingress_count >= op_beat || traffic_done);
+        host_beat = op_beat;
         if (reset_pending && op_beat >= reset_beat) begin
           reset_pending = 1'b0;
           if (reset_kind == "core") begin
@@ -739,6 +1077,7 @@
         end
       end
       else begin
+        race_until(symbol_beat, op_beat);
         wait (ingress_count >= symbol_beat);
         read_engine_figures($sformatf("symbol %0d (sym_num %0d, beat %0d)", symbol, symbol_number[symbol],
                                       symbol_start[symbol] - first_strobe));
@@ -757,11 +1096,18 @@
     egress_held = 1'b0;
     monitor_on = 1'b1;
 
-    // apply setup, the first entry in the first pclk cycle after a core reset
-    if (after_core_reset && setup_count > 0) begin
-      apply_op(int'(setup_words[1]), setup_words[2][15:0], setup_words[3], "first access after rst_n", 1'b1);
+    // read LAST_SYMBOL in the first pclk cycle after a core reset, then the first setup entry at once
+    host_beat = -1;
+    if (after_core_reset) begin
+      apply_op(OP_READ_ERROR, ADDR_LAST_SYMBOL, 32'd0, "LAST_SYMBOL read in the first pclk cycle after rst_n");
+      $display("reset: LAST_SYMBOL read in the first pclk cycle after rst_n answered pslverr");
+      if (setup_count > 0)
+        apply_op(int'(setup_words[1]), setup_words[2][15:0], setup_words[3], "first access after rst_n", 1'b1);
       repeat (8) @(posedge pclk);
+      read_engine_figures("after rst_n");
     end
+
+    // apply setup
     apply_ops("setup.hex", setup_words, setup_count);
     $display("setup: %0d operations applied", setup_count);
 
@@ -773,13 +1119,22 @@
 
   // end of a case: all beats, engine idle, final.hex
   task automatic finish_case();
+    logic [31:0] value;
     wait (traffic_done);
     $display("traffic: all %0d beats sent at cycle %0d", traffic_count, cycle);
     wait (egress_taken == expected_count);
     repeat (4 * RELEASE_CYCLES) @(negedge clk);
     wait_engine_idle();
-    if (figures)
-      read_engine_figures("after traffic");
+
+    // name the last processed symbol exactly, and ignore a write to LAST_SYMBOL
+    symbols_drained = 1'b1;
+    read_engine_figures("after traffic");
+    value = last_symbol_value(last_symbol_seen);
+    apply_op(OP_WRITE, ADDR_LAST_SYMBOL, 32'hFFFF_FFFF, "write to LAST_SYMBOL");
+    apply_op(OP_READ, ADDR_LAST_SYMBOL, value, "LAST_SYMBOL after a write");
+    judge_straddled_reads();
+    check_race();
+    host_beat = MAX_BEATS * 2;
     apply_ops("final.hex", final_words, final_count);
     $display("final: %0d operations applied", final_count);
   endtask
@@ -845,12 +1200,13 @@
     void'($value$plusargs("gap=%d", gap_cycles));
     void'($value$plusargs("bp=%d", backpressure));
     figures = $test$plusargs("figures");
+    race = $test$plusargs("race");
     if (reset_kind != "" && reset_kind != "core" && reset_kind != "apb")
       fail($sformatf("unknown +reset=%s", reset_kind));
     if (reset_kind == "core" && second_case_name == "")
       fail("+reset=core needs +case2=NAME");
-    $display("bench: case %s, gap %0d, backpressure %0d, reset %s", case_name, gap_cycles, backpressure,
-             (reset_kind == "") ? string'("none") : reset_kind);
+    $display("bench: case %s, gap %0d, backpressure %0d, reset %s%s", case_name, gap_cycles, backpressure,
+             (reset_kind == "") ? string'("none") : reset_kind, race ? ", figure reads while symbols end" : "");
 
     // release the power-up resets apart
     drive_ingress_idle();
@@ -870,12 +1226,15 @@
       fail($sformatf("ID reads 0x%08h, expected 0x%08h", value, ID_VALUE));
     read_register(ADDR_LANES, value);
     $display("bench: ID 0x%08h, LANES %0d", ID_VALUE, value);
+    clear_symbol_state();
+    read_engine_figures("after power-up");
 
     load_case(case_name);
     run_case(1'b0, core_reset_done);
     if (reset_kind == "core") begin
       if (!core_reset_done)
         fail("no during.hex entry at or after +reset_beat to carry the core reset");
+      clear_symbol_state();
       case_name = second_case_name;
       load_case(case_name);
       run_case(1'b1, core_reset_done);
diff -ruN a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt	2026-12-20 09:01:46.925154066 +0000
+++ b/tb/runs.txt	2026-12-20 09:03:57.852620458 +0000
@@ -9,4 +9,4 @@
 +case=reset_core_a +reset=core +case2=reset_core_b
 +case=reset_apb +reset=apb
 +case=table_stall +gap=0
-+case=refill_gaps +gap=0
++case=refill_gaps +gap=0 +race
--- a/design.json	2026-12-20 09:01:46.953316354 +0000
+++ b/design.json	2026-12-20 09:03:57.856660013 +0000
@@ -74,7 +74,7 @@
    "+case=reset_core_a +reset=core +case2=reset_core_b",
    "+case=reset_apb +reset=apb",
    "+case=table_stall +gap=0",
-   "+case=refill_gaps +gap=0"
+   "+case=refill_gaps +gap=0 +race"
   ]
  },
  "spec": "doc/specification.rst",
