diff --git a/tb/hist_engine_tb.sv b/tb/hist_engine_tb.sv
index eb2d233..a87d83b 100644
--- a/tb/hist_engine_tb.sv
+++ b/tb/hist_engine_tb.sv
@@ -16,6 +16,11 @@ module hist_engine_tb;
   localparam int READY_HALF = 1;
   localparam int READY_BURSTY = 2;
   localparam int READY_HOLD = 3;
+  localparam int READY_FILL = 4;
+  localparam int READY_PACED = 5;
+  localparam int READY_PACED_HOLD = 6;
+  localparam int SCAN_CYCLES = 128;
+  localparam int RD_SETTLE = 60;
 
   localparam int HOOK_NONE = 0;
   localparam int HOOK_TDC = 1;
@@ -148,6 +153,22 @@ module hist_engine_tb;
   int skips_seen = 0;
   real last_rd_clear = 0.0;
 
+  // result stall per pass of the case
+  int passes_started = 0;
+  int passes_ended = 0;
+  int seen_written = 0;
+  int rd_settle = 0;
+  bit stall_full [0:MAX_PASSES-1];
+  bit stall_busy [0:MAX_PASSES-1];
+  bit stall_reset [0:MAX_PASSES-1];
+  bit stall_paced [0:MAX_PASSES-1];
+  int stall_ones = 0;
+  int stall_zeros = 0;
+  int stall_either = 0;
+
+  // reader of each pass, -1 where ready_mode applies
+  int pass_reader [0:MAX_PASSES-1];
+
   // ---------------------------------------------------------------------------
   // Messages and verdict
 
@@ -227,6 +248,8 @@ module hist_engine_tb;
   int walk_partial [0:MAX_PASSES-1];
   int walk_accum_first = -1;
   int walk_accum_end = -1;
+  int walk_start_word [0:MAX_PASSES-1];
+  int walk_end_word [0:MAX_PASSES-1];
 
   function automatic bit file_exists(input string path);
     int fd;
@@ -263,6 +286,8 @@ module hist_engine_tb;
       walk_steady[p] = 0;
       walk_stamps[p] = 0;
       walk_partial[p] = 0;
+      walk_start_word[p] = STIM_DEPTH;
+      walk_end_word[p] = STIM_DEPTH;
     end
 
     for (int index = 0; index < STIM_DEPTH; index++) begin
@@ -296,11 +321,15 @@ module hist_engine_tb;
                 state = 1;
                 markers = 0;
                 pass++;
+                if (pass < MAX_PASSES)
+                  walk_start_word[pass] = index;
               end
               else if (state == 1) begin
                 markers++;
                 if (markers >= active_n) begin
                   state = 2;
+                  if (pass < MAX_PASSES)
+                    walk_end_word[pass] = index;
                   if (pass == 0)
                     walk_accum_end = index;
                 end
@@ -358,6 +387,15 @@ module hist_engine_tb;
     skip_armed = 1'b0;
     skip_request = 1'b0;
     no_records = 1'b0;
+    passes_started = 0;
+    passes_ended = 0;
+    seen_written = 0;
+    for (int p = 0; p < MAX_PASSES; p++) begin
+      stall_full[p] = 1'b0;
+      stall_busy[p] = 1'b0;
+      stall_reset[p] = 1'b0;
+      stall_paced[p] = 1'b0;
+    end
     case_active = 1'b1;
     $display("bench: case %s, %0d records, %0d passes", name, exp_total, walk_passes);
   endtask
@@ -390,8 +428,50 @@ module hist_engine_tb;
     $display("bench: trailer %0d takes %0d dead timestamps of the bench", index, amount);
   endtask
 
+  // Bit 15 of a trailer, result stall, as the reader of its pass decides it: 1, 0, or -1 for
+  // either. A full FIFO decides 1 even in a pass with rst_rd_n in the scan, because only a
+  // trailer load or rst_core_n clears the flag.
+  function automatic int stall_expected(input int pass);
+    if (pass >= MAX_PASSES)
+      return -1;
+    if (stall_full[pass])
+      return 1;
+    if (stall_reset[pass])
+      return -1;
+    if (stall_paced[pass] || !stall_busy[pass])
+      return 0;
+    return -1;
+  endfunction
+
+  function automatic string stall_reason(input int pass);
+    if (pass >= MAX_PASSES)
+      return "pass not tracked";
+    if (stall_full[pass])
+      return "res_level 8 with a record of the pass unwritten";
+    if (stall_reset[pass])
+      return "rst_rd_n in the scan";
+    if (stall_paced[pass])
+      return "six waiting at pixel 31, one record per 128 cycles";
+    if (!stall_busy[pass])
+      return "res_level at most 3 from the end marker";
+    return "res_level above 3";
+  endfunction
+
+  // Expected record, with bit 15 of a trailer from its pass and taken from data where either is allowed
+  function automatic logic [63:0] expected_record(input int index, input logic [63:0] data);
+    logic [63:0] record;
+    int stall;
+    record = expect_mem[1 + index];
+    if (record[63]) begin
+      stall = stall_expected(index / PASS_RECORDS);
+      record[15] = (stall < 0) ? data[15] : stall[0];
+    end
+    return record;
+  endfunction
+
   function automatic void take_record(input logic [63:0] data);
     int found;
+    int stall;
     if (no_records) begin
       fail($sformatf("record %h received while none can be pending", data));
       return;
@@ -403,7 +483,7 @@ module hist_engine_tb;
       skip_armed = 1'b0;
       found = -1;
       for (int s = skip_min; s <= skip_max; s++)
-        if (found < 0 && rec_index + s < exp_total && data == expect_mem[1 + rec_index + s])
+        if (found < 0 && rec_index + s < exp_total && data == expected_record(rec_index + s, data))
           found = s;
       if (found < 0)
         fail($sformatf("after rst_rd_n, record %h is none of records %0d to %0d", data, rec_index + skip_min, rec_index + skip_max));
@@ -416,8 +496,20 @@ module hist_engine_tb;
 
     if (rec_index >= exp_total)
       fail($sformatf("extra record %h after all %0d expected", data, exp_total));
-    else if (data != expect_mem[1 + rec_index])
-      fail($sformatf("record mismatch: got %h, expected %h", data, expect_mem[1 + rec_index]));
+    else if (data != expected_record(rec_index, data))
+      fail($sformatf("record mismatch: got %h, expected %h", data, expected_record(rec_index, data)));
+
+    if (rec_index < exp_total && expect_mem[1 + rec_index][63]) begin
+      stall = stall_expected(rec_index / PASS_RECORDS);
+      if (stall < 0)
+        stall_either++;
+      else if (stall == 1)
+        stall_ones++;
+      else
+        stall_zeros++;
+      $display("bench: trailer %0d, result stall %0d, %s (%s)", rec_index, data[15],
+               (stall < 0) ? "either allowed" : $sformatf("expected %0d", stall), stall_reason(rec_index / PASS_RECORDS));
+    end
     if (rec_index < EXPECT_DEPTH) begin
       got_mem[rec_index] = data;
       pop_time[rec_index] = $realtime;
@@ -439,7 +531,49 @@ module hist_engine_tb;
   int level_step = 2;
   longint pops = 0;
 
+  // Reader pattern of the passes not yet closed, from the port values before this edge
+  function automatic void stall_watch();
+    int first;
+    int low;
+    int high;
+    first = rec_index / PASS_RECORDS;
+
+    // FIFO full while a record of a started pass is still to be written
+    if (res_level === 4'd8) begin
+      low = rec_index + 8 + (skip_armed ? skip_min : 0);
+      high = rec_index + 8 + (skip_armed ? skip_max : 0);
+      if (high < exp_total && low / PASS_RECORDS == high / PASS_RECORDS && high / PASS_RECORDS < passes_started
+          && high / PASS_RECORDS < MAX_PASSES)
+        stall_full[high / PASS_RECORDS] = 1'b1;
+    end
+
+    if (res_level > 4'd3)
+      for (int p = first; p < passes_ended && p < MAX_PASSES; p++)
+        stall_busy[p] = 1'b1;
+
+    if (rd_sync == 2'b11 && int'(res_level) + rec_index > seen_written)
+      seen_written = int'(res_level) + rec_index;
+    if (rd_settle != 0)
+      for (int p = first; p < passes_ended && p < MAX_PASSES; p++)
+        if (PASS_RECORDS * p + PASS_RECORDS - 1 >= seen_written)
+          stall_reset[p] = 1'b1;
+
+    // The paced reader must leave pixels 24 to 30 stored when it takes pixel 24
+    if (res_valid && res_ready && rd_sync[1] && first < MAX_PASSES && rec_index % PASS_RECORDS == 24
+        && pass_reader[first] == READY_PACED) begin
+      if (res_level == 4'd7)
+        stall_paced[first] = 1'b1;
+      else
+        fail($sformatf("paced reader took pixel 24 with res_level %0d, not 7", res_level));
+    end
+  endfunction
+
   always @(posedge clk_rd) begin
+    if (!rst_rd_n || rd_sync != 2'b11)
+      rd_settle = RD_SETTLE;
+    else if (rd_settle != 0)
+      rd_settle--;
+
     if (rd_checks_on) begin
       if ($isunknown({res_valid, res_level, thru_out_valid}))
         fail("X on res_valid, res_level or thru_out_valid");
@@ -468,6 +602,9 @@ module hist_engine_tb;
       if (case_active && int'(res_level) > exp_total - rec_index)
         fail($sformatf("res_level %0d above the %0d records still to come", res_level, exp_total - rec_index));
 
+      if (case_active)
+        stall_watch();
+
       if (res_valid && res_ready && rd_sync[1]) begin
         pops++;
         take_record(res_data);
@@ -562,9 +699,25 @@ module hist_engine_tb;
   int ready_mode = READY_ALWAYS;
   int ready_burst = 0;
   bit ready_state = 1'b1;
+  int reader_pass = -1;
+  bit reader_released = 1'b0;
+  bit pace_on = 1'b0;
+  longint pace_due = 0;
 
   always @(posedge clk_rd) begin
-    case (ready_mode)
+    int pass;
+    int mode;
+    pass = rec_index / PASS_RECORDS;
+    mode = ready_mode;
+    if (case_active && pass < MAX_PASSES && pass_reader[pass] >= 0)
+      mode = pass_reader[pass];
+    if (pass != reader_pass) begin
+      reader_pass = pass;
+      reader_released = 1'b0;
+      pace_on = 1'b0;
+    end
+
+    case (mode)
       READY_ALWAYS:
         res_ready <= 1'b1;
       READY_HALF:
@@ -577,11 +730,47 @@ module hist_engine_tb;
         ready_burst--;
         res_ready <= ready_state;
       end
+
+      // held until the FIFO shows full, then always ready
+      READY_FILL: begin
+        if (res_level === 4'd8)
+          reader_released = 1'b1;
+        res_ready <= reader_released;
+      end
+
+      // Held until seven records are stored, then one record every SCAN_CYCLES clk_core cycles.
+      // The first pop is set 6 cycles after the seventh shows, so that every pop reaches the
+      // write side long before the next pixel start and after the arrival it answers.
+      READY_PACED, READY_PACED_HOLD: begin
+        if (!pace_on && res_level === 4'd7) begin
+          pace_on = 1'b1;
+          pace_due = core_cycles + 6;
+        end
+        if (res_valid && res_ready)
+          pace_due += longint'(SCAN_CYCLES);
+        if (mode == READY_PACED_HOLD && rec_index % PASS_RECORDS >= 24) begin
+          // pixels 24 to 31 stored and the trailer left waiting for its entry
+          if (!reader_released && res_level === 4'd8) begin
+            reader_released = 1'b1;
+            if (rec_index % PASS_RECORDS != 24)
+              fail($sformatf("paced reader held at pixel 24 but found the FIFO full at record %0d", rec_index));
+          end
+          res_ready <= reader_released;
+        end
+        else
+          res_ready <= pace_on && core_cycles >= pace_due;
+      end
+
       default:
         res_ready <= 1'b0;
     endcase
   end
 
+  task automatic plan_readers(input int modes[$]);
+    for (int p = 0; p < MAX_PASSES; p++)
+      pass_reader[p] = (p < modes.size()) ? modes[p] : -1;
+  endtask
+
   // ---------------------------------------------------------------------------
   // Link drivers
 
@@ -833,6 +1022,8 @@ module hist_engine_tb;
   real sweep_first = 0.0;
   real sweep_step = 0.0;
   int sweep_record = 3;
+  int empty_reset_len = 4;
+  int empty_reset_lost = 0;
   int pending_dead_index = -1;
   int pending_dead_start = 0;
   real last_rd_reset = 0.0;
@@ -939,12 +1130,17 @@ module hist_engine_tb;
             return;
           injected[pass] = 1'b1;
           thru_force = 1'b1;
-          rd_reset(4);
+          if (empty_reset_lost != 0) begin
+            skip_request_min = empty_reset_lost;
+            skip_request_max = empty_reset_lost;
+            skip_request = 1'b1;
+          end
+          rd_reset(empty_reset_len);
           repeat (4) @(posedge clk_rd);
           thru_force = 1'b0;
           last_rd_reset = $realtime;
           events++;
-          $display("bench: rst_rd_n for 4 edges with the FIFO empty in pass %0d", pass);
+          $display("bench: rst_rd_n for %0d edges with the FIFO empty in pass %0d", empty_reset_len, pass);
         end
 
       // rst_rd_n at a swept offset around the arrival of one record
@@ -1057,8 +1253,13 @@ module hist_engine_tb;
         case_stopped = 1'b1;
         return;
       end
-      if (command == 8'h00)
+      if (command == 8'h00) begin
         link_drive(stim[index][151:0], 1'b0);
+        while (passes_started < MAX_PASSES && walk_start_word[passes_started] <= index)
+          passes_started++;
+        while (passes_ended < MAX_PASSES && walk_end_word[passes_ended] <= index)
+          passes_ended++;
+      end
       else if (command == 8'h02)
         link_idle(int'(argument));
       else if (command == 8'h01) begin
@@ -1583,6 +1784,58 @@ module hist_engine_tb;
     run_case("basic", 0);
   endtask
 
+  // Result stall against the reader of each pass
+  task automatic test_stall();
+    int dead;
+    int ones;
+    int zeros;
+    int either;
+    ones = stall_ones;
+    zeros = stall_zeros;
+    either = stall_either;
+
+    // FIFO held to full, then a reader that keeps up, then one at the scan's rate
+    start_reset();
+    plan_readers('{READY_FILL, READY_ALWAYS, READY_PACED});
+    run_case("basic", 0);
+
+    // only the trailer waits for its entry
+    start_reset();
+    plan_readers('{READY_PACED_HOLD, READY_ALWAYS});
+    run_case("wall", 0);
+
+    // a flag set in a pass that rst_core_n cuts short
+    start_reset();
+    plan_readers('{READY_FILL});
+    stop_record = 20;
+    run_case("basic", 0);
+    stop_record = -1;
+    plan_readers('{READY_ALWAYS});
+    if (!case_stopped)
+      fail("case ended before the core reset");
+    core_episode(1'b0, 4, 1, dead);
+    run_case("short", dead);
+
+    // The reader is always ready, but rst_rd_n is held for 250 edges in the scan, longer than
+    // a pixel takes, so the write side shows no space at a pixel start. The record in flight
+    // reaches the FIFO while it flushes and is lost.
+    start_reset();
+    hook_mode = HOOK_RD_EMPTY;
+    empty_reset_len = 250;
+    empty_reset_lost = 1;
+    events = 0;
+    run_case("short", 0);
+    hook_mode = HOOK_NONE;
+    empty_reset_len = 4;
+    empty_reset_lost = 0;
+    if (events != 1)
+      fail($sformatf("%0d rst_rd_n events placed, planned 1", events));
+
+    if (stall_ones - ones != 2 || stall_zeros - zeros != 4 || stall_either - either != 1)
+      fail($sformatf("result stall decided 1 in %0d, 0 in %0d and either in %0d trailers, planned 2, 4 and 1",
+                     stall_ones - ones, stall_zeros - zeros, stall_either - either));
+  endtask
+
   // ---------------------------------------------------------------------------
   // Main sequence
 
@@ -1598,6 +1851,7 @@ module hist_engine_tb;
       injected[p] = 1'b0;
       walk_steady[p] = 0;
       walk_stamps[p] = 0;
+      pass_reader[p] = -1;
     end
     $display("bench: test %s, clk_core %0.3f ns, clk_tdc %0.3f ns, clk_rd %0.1f ns from %0.3f ns", test_name, period_ns, 2.0 * period_ns, RD_PERIOD, rd_offset_ns);
 
@@ -1612,10 +1866,13 @@ module hist_engine_tb;
       "reset_rd": test_reset_rd();
       "reset_min": test_reset_min();
       "reset_sweep": test_reset_sweep();
+      "stall": test_stall();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
     $display("bench: %0d records taken, %0d through-bus words checked", pops, thru_words);
+    $display("bench: result stall checked in %0d trailers (%0d of them 1), either value allowed in %0d",
+             stall_ones + stall_zeros, stall_ones, stall_either);
     finish_bench();
   end
 
