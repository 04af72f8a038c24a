# ============================================================================
# bench.patch -- lane hold cases and hold test on a copy of the bench
# ============================================================================

--- a/tb/spur_canceller_tb.sv
+++ b/tb/spur_canceller_tb.sv
@@ -16,6 +16,8 @@
   int unsigned stall        = 0;
   int unsigned seed         = 1;
   real         period_ns    = 1.01725;
+  string       hold_names   = "";
+  string       hold_cases[$];
 
 `ifndef SPUR_LANES
 `define SPUR_LANES 6
@@ -183,6 +185,14 @@
   logic [63:0] replace_words[$];
   longint      replace_frame;
 
+  bit          hold_active;
+  longint      hold_samples[$];
+  logic [63:0] hold_words[$];
+  longint      hold_apply[$];
+
+  string       case_label;
+  longint      case_start;
+
   real     idle_start_ns = -1.0;
   real     idle_end_ns   = -1.0;
 
@@ -410,6 +420,11 @@
 
   task automatic check_clean_beat();
     beat_t expected;
+    if (hold_active) begin
+      if (clean_tuser) hold_words.push_back(clean_tdata);
+      else hold_samples.push_back(cycle);
+      return;
+    end
     if (prologue && replace_active) begin
       if (clean_tuser) replace_words.push_back(clean_tdata);
       else replace_clean.push_back(cycle);
@@ -476,6 +491,8 @@
       end
       if (packet_beats == 3 && marked && packet_header[23:20] == 4'd6 && packet_header[19:16] < LANES)
         watch_load();
+      if (packet_beats == 1 && marked && packet_header[23:20] == 4'd10)
+        hold_apply.push_back(cycle + 1);
       if (packet_beats == 1 && marked && packet_header[23:20] == 4'd7 &&
           packet_header[19:16] < LANES && stall == 0 && !pace_active) begin
         pace_active   = 1'b1;
@@ -969,6 +986,136 @@
   endtask
 
   // ==========================================================================
+  // Lane hold test
+  // ==========================================================================
+
+  // Lanes 0 and 1 read tap delay 0 of the constant samples of the load
+  // replace test, so every applied update adds a fixed step to each of their
+  // 16 coefficients of state 0. Lane 0 is held in mid-traffic, at an offset
+  // swept over three frames after the last of the first samples is taken,
+  // and a LOAD of lane 0 follows at once. Updates in flight must be kept or
+  // dropped whole, by the start of their filter frame against the
+  // application, and the loaded word must stay. Lane 1 is never held.
+  localparam int HOLD_BEFORE  = 8;
+  localparam int HOLD_DURING  = 24;
+  localparam int HOLD_AFTER   = 8;
+  localparam int HOLD_OFFSETS = 48;
+
+  // A filter frame that starts two or more cycles after the application
+  // drops the update, as a LOAD is written in the first lane frame that
+  // starts at A + 2 or later. The offset was measured at the ports of the
+  // patched RTL, since the interface fixes the frame but not the cycle.
+  localparam int HOLD_LAG     = 2;
+
+  function automatic logic [31:0] hold_step(int index);
+    case (index % 4)
+      0:       return 32'd8322564;
+      1:       return 32'd4161028;
+      2:       return 32'd2080260;
+      default: return 32'd1039876;
+    endcase
+  endfunction
+
+  // Words of one readback: every coefficient holds the same number of
+  // updates, the loaded one its value plus the updates after the load.
+  task automatic check_hold_words(string label, int first, int updates, int loaded_index,
+                                  logic [31:0] loaded_real, logic [31:0] loaded_imag, int loaded_updates);
+    logic [63:0] expected;
+    logic [31:0] step;
+    for (int k = 0; k < 16; k++) begin
+      step = hold_step(k);
+      if (k == loaded_index)
+        expected = {loaded_imag + 32'(loaded_updates) * step, loaded_real + 32'(loaded_updates) * step};
+      else
+        expected = {2{32'(updates) * step}};
+      if (hold_words[first + k] !== expected)
+        fail($sformatf("hold test: %s word %0d expected %016h (%0d updates), got %016h (%0d steps)",
+                       label, k, expected, k == loaded_index ? loaded_updates : updates,
+                       hold_words[first + k], hold_words[first + k][31:0] / step));
+    end
+  endtask
+
+  task automatic run_hold_test();
+    int          kept;
+    int          least = HOLD_BEFORE;
+    int          most  = 0;
+    int          address;
+    logic [31:0] loaded_real;
+    logic [31:0] loaded_imag;
+
+    for (int offset = 0; offset < HOLD_OFFSETS; offset++) begin
+      drain();
+      apply_reset(8);
+      hold_samples.delete();
+      hold_words.delete();
+      hold_apply.delete();
+      hold_active = 1'b1;
+      address     = offset % 16;
+      loaded_real = 32'h0000_5a00 + 32'(offset);
+      loaded_imag = 32'h0000_a500 + 32'(offset);
+
+      // Restart and configure
+      segment_ref.push_back(config_beat(1'b1, header(8, 0, 0)));
+      run_segment();
+      repeat (BARRIER_WAIT) @(negedge clk);
+      for (int lane = 0; lane < LANES; lane++) begin
+        segment_ref.push_back(config_beat(1'b0, header(1, lane, 0)));
+        segment_ref.push_back(config_beat(1'b1, lane < 2 ? 32'h0 : {6'h0, 10'd1023, 6'h0, 10'd1023}));
+      end
+      segment_ref.push_back(config_beat(1'b1, header(3, 0, 16'hffff)));
+      segment_ref.push_back(config_beat(1'b1, header(5, 0, 1)));
+      add_constant_samples(HOLD_BEFORE);
+      run_segment();
+
+      // Hold and load in mid-traffic, read back while held
+      repeat (offset) @(negedge clk);
+      segment_ref.push_back(config_beat(1'b1, header(10, 0, 1)));
+      segment_ref.push_back(config_beat(1'b0, header(6, 0, address)));
+      segment_ref.push_back(config_beat(1'b0, loaded_real));
+      segment_ref.push_back(config_beat(1'b1, loaded_imag));
+      segment_ref.push_back(config_beat(1'b1, header(7, 0, 0)));
+      add_constant_samples(HOLD_DURING);
+      run_segment();
+
+      // Release, then both lanes read back in the gap
+      segment_ref.push_back(config_beat(1'b1, header(10, 0, 0)));
+      add_constant_samples(HOLD_AFTER);
+      run_segment();
+      drain();
+      for (int lane = 0; lane < 2; lane++) begin
+        segment_ref.push_back(config_beat(1'b1, header(7, lane, 0)));
+        run_segment();
+        waiting_on_dut = 1'b1;
+        while (hold_words.size() < 32 + 16 * lane) @(negedge clk);
+        waiting_on_dut = 1'b0;
+      end
+      drain();
+      hold_active = 1'b0;
+
+      // Samples 0 and 1 follow the change flag and apply no update
+      if (hold_samples.size() != HOLD_BEFORE + HOLD_DURING + HOLD_AFTER || hold_words.size() != 48 ||
+          hold_apply.size() != 2) begin
+        fail($sformatf("hold test, offset %0d: %0d cleaned samples, %0d readback words, %0d SET_HOLD packets",
+                       offset, hold_samples.size(), hold_words.size(), hold_apply.size()));
+        continue;
+      end
+      kept = 0;
+      for (int n = 2; n < HOLD_BEFORE; n++)
+        if (hold_samples[n] - CLEAN_LAG < hold_apply[0] + HOLD_LAG) kept++;
+      least = (kept < least) ? kept : least;
+      most  = (kept > most) ? kept : most;
+      check_hold_words($sformatf("offset %0d, lane 0 held", offset), 0, kept, address,
+                       loaded_real, loaded_imag, 0);
+      check_hold_words($sformatf("offset %0d, lane 0 released", offset), 16, kept + HOLD_AFTER, address,
+                       loaded_real, loaded_imag, HOLD_AFTER);
+      check_hold_words($sformatf("offset %0d, lane 1", offset), 32, HOLD_BEFORE - 2 + HOLD_DURING + HOLD_AFTER,
+                       -1, '0, '0, 0);
+    end
+    $display("hold test: %0d offsets checked, %0d to %0d of %0d updates kept ahead of the hold",
+             HOLD_OFFSETS, least, most, HOLD_BEFORE - 2);
+  endtask
+
+  // ==========================================================================
   // Throughput and power window
   // ==========================================================================
 
@@ -998,31 +1145,30 @@
   // Main sequence
   // ==========================================================================
 
-  initial begin : main
-    int    barrier = 0;
-    step_t step;
-
-    if (!$value$plusargs("case=%s", case_name)) begin
-      fail("no +case=NAME given");
-      finish_run();
-    end
-    void'($value$plusargs("cases=%s", case_dir));
-    void'($value$plusargs("stall=%d", stall));
-    void'($value$plusargs("seed=%d", seed));
-    rx_random    = 32'h1234_5678 ^ (stall * 32'h9e37_79b9) ^ (seed * 32'h85eb_ca6b);
-    ref_random   = 32'h2545_f491 ^ (stall * 32'hc2b2_ae35) ^ (seed * 32'h27d4_eb2f);
-    clean_random = 32'h7f4a_7c15 ^ (stall * 32'h1656_67b1) ^ (seed * 32'hd3a2_646c);
-
-    read_stimulus({case_dir, "/", case_name, ".stim"});
-    read_expected({case_dir, "/", case_name, ".expect"});
+  task automatic load_case(string folder, string name);
+    steps.delete();
+    expect_clean.delete();
+    expect_readback.delete();
+    barrier_clean.delete();
+    barrier_readback.delete();
+    clean_cycle.delete();
+    stim_barriers  = 0;
+    clean_count    = 0;
+    readback_count = 0;
+    case_label     = name;
+    case_start     = cycle;
+    read_stimulus({folder, "/", name, ".stim"});
+    read_expected({folder, "/", name, ".expect"});
     if (stim_barriers != barrier_clean.size())
       fail($sformatf("%0d barriers in the stimulus, %0d in the expected results",
                      stim_barriers, barrier_clean.size()));
     $display("case %s, stall %0d, seed %0d: %0d steps, %0d cleaned samples, %0d readback words expected",
-             case_name, stall, seed, steps.size(), expect_clean.size(), expect_readback.size());
+             case_label, stall, seed, steps.size(), expect_clean.size(), expect_readback.size());
+  endtask
 
-    apply_reset(10);
-    run_prologue();
+  task automatic run_case();
+    int    barrier = 0;
+    step_t step;
 
     foreach (steps[i]) begin
       step = steps[i];
@@ -1056,8 +1202,50 @@
     if (readback_count != expect_readback.size())
       fail($sformatf("%0d of %0d readback words received", readback_count, expect_readback.size()));
     $display("case %s: %0d cleaned samples and %0d readback words checked in %0d cycles, %0d errors",
-             case_name, clean_count, readback_count, cycle, errors);
+             case_label, clean_count, readback_count, cycle - case_start, errors);
+  endtask
+
+  // Lane hold cases named by +hold=NAME,NAME run after the case, each from
+  // its own reset, out of the lane_hold folder of the case folder.
+  function automatic void split_hold_names();
+    int start = 0;
+    for (int i = 0; i <= hold_names.len(); i++) begin
+      if (i == hold_names.len() || hold_names[i] == ",") begin
+        if (i > start) hold_cases.push_back(hold_names.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+  endfunction
+
+  initial begin : main
+    if (!$value$plusargs("case=%s", case_name)) begin
+      fail("no +case=NAME given");
+      finish_run();
+    end
+    void'($value$plusargs("cases=%s", case_dir));
+    void'($value$plusargs("stall=%d", stall));
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("hold=%s", hold_names));
+    split_hold_names();
+    rx_random    = 32'h1234_5678 ^ (stall * 32'h9e37_79b9) ^ (seed * 32'h85eb_ca6b);
+    ref_random   = 32'h2545_f491 ^ (stall * 32'hc2b2_ae35) ^ (seed * 32'h27d4_eb2f);
+    clean_random = 32'h7f4a_7c15 ^ (stall * 32'h1656_67b1) ^ (seed * 32'hd3a2_646c);
+
+    load_case(case_dir, case_name);
+    apply_reset(10);
+    run_prologue();
+    run_case();
     report_figures();
+
+    // The hold test takes the filter frames from the cleaned samples, so it
+    // runs only without stalls.
+    if (hold_cases.size() != 0 && stall == 0) run_hold_test();
+    foreach (hold_cases[i]) begin
+      drain();
+      apply_reset(8);
+      load_case(case_dir, {"lane_hold/", hold_cases[i]});
+      run_case();
+    end
     finish_run();
   end
 
