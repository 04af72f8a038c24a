# ============================================================================
# bench.patch -- hold edit cases and edit test on a bench copy
# ============================================================================

--- a/tb/spur_canceller_tb.sv
+++ b/tb/spur_canceller_tb.sv
@@ -18,6 +18,8 @@
   real         period_ns    = 1.01725;
   string       hold_names   = "";
   string       hold_cases[$];
+  string       edit_names   = "";
+  string       edit_cases[$];
 
 `ifndef SPUR_LANES
 `define SPUR_LANES 6
@@ -493,6 +495,8 @@
         watch_load();
       if (packet_beats == 1 && marked && packet_header[23:20] == 4'd10)
         hold_apply.push_back(cycle + 1);
+      if (packet_beats == 2 && marked && packet_header[23:20] == 4'd11)
+        hold_apply.push_back(cycle + 1);
       if (packet_beats == 1 && marked && packet_header[23:20] == 4'd7 &&
           packet_header[19:16] < LANES && stall == 0 && !pace_active) begin
         pace_active   = 1'b1;
@@ -1007,6 +1011,13 @@
   // patched RTL, since the interface fixes the frame but not the cycle.
   localparam int HOLD_LAG     = 2;
 
+  // The edit test sets and clears lane 0 by HOLD_EDIT. Its first edit also
+  // clears lane 1, which is free, so a lane named in the wrong field shows.
+  localparam logic [31:0] EDIT_HOLD    = 32'h0002_0001;
+  localparam logic [31:0] EDIT_RELEASE = 32'h0001_0000;
+
+  string         hold_test_name;
+
   function automatic logic [31:0] hold_step(int index);
     case (index % 4)
       0:       return 32'd8322564;
@@ -1029,13 +1040,15 @@
       else
         expected = {2{32'(updates) * step}};
       if (hold_words[first + k] !== expected)
-        fail($sformatf("hold test: %s word %0d expected %016h (%0d updates), got %016h (%0d steps)",
-                       label, k, expected, k == loaded_index ? loaded_updates : updates,
+        fail($sformatf("%s: %s word %0d expected %016h (%0d updates), got %016h (%0d steps)",
+                       hold_test_name, label, k, expected, k == loaded_index ? loaded_updates : updates,
                        hold_words[first + k], hold_words[first + k][31:0] / step));
     end
   endtask
 
-  task automatic run_hold_test();
+  // With by_edit set, HOLD_EDIT packets take the place of both SET_HOLD
+  // packets, which makes this the edit test.
+  task automatic run_hold_test(bit by_edit);
     int          kept;
     int          least = HOLD_BEFORE;
     int          most  = 0;
@@ -1043,6 +1056,7 @@
     logic [31:0] loaded_real;
     logic [31:0] loaded_imag;
 
+    hold_test_name = by_edit ? "edit test" : "hold test";
     for (int offset = 0; offset < HOLD_OFFSETS; offset++) begin
       drain();
       apply_reset(8);
@@ -1069,7 +1083,12 @@
 
       // Hold and load in mid-traffic, read back while held
       repeat (offset) @(negedge clk);
-      segment_ref.push_back(config_beat(1'b1, header(10, 0, 1)));
+      if (by_edit) begin
+        segment_ref.push_back(config_beat(1'b0, header(11, 0, 0)));
+        segment_ref.push_back(config_beat(1'b1, EDIT_HOLD));
+      end else begin
+        segment_ref.push_back(config_beat(1'b1, header(10, 0, 1)));
+      end
       segment_ref.push_back(config_beat(1'b0, header(6, 0, address)));
       segment_ref.push_back(config_beat(1'b0, loaded_real));
       segment_ref.push_back(config_beat(1'b1, loaded_imag));
@@ -1078,7 +1097,12 @@
       run_segment();
 
       // Release, then both lanes read back in the gap
-      segment_ref.push_back(config_beat(1'b1, header(10, 0, 0)));
+      if (by_edit) begin
+        segment_ref.push_back(config_beat(1'b0, header(11, 0, 0)));
+        segment_ref.push_back(config_beat(1'b1, EDIT_RELEASE));
+      end else begin
+        segment_ref.push_back(config_beat(1'b1, header(10, 0, 0)));
+      end
       add_constant_samples(HOLD_AFTER);
       run_segment();
       drain();
@@ -1095,8 +1119,8 @@
       // Samples 0 and 1 follow the change flag and apply no update
       if (hold_samples.size() != HOLD_BEFORE + HOLD_DURING + HOLD_AFTER || hold_words.size() != 48 ||
           hold_apply.size() != 2) begin
-        fail($sformatf("hold test, offset %0d: %0d cleaned samples, %0d readback words, %0d SET_HOLD packets",
-                       offset, hold_samples.size(), hold_words.size(), hold_apply.size()));
+        fail($sformatf("%s, offset %0d: %0d cleaned samples, %0d readback words, %0d hold packets",
+                       hold_test_name, offset, hold_samples.size(), hold_words.size(), hold_apply.size()));
         continue;
       end
       kept = 0;
@@ -1111,8 +1135,8 @@
       check_hold_words($sformatf("offset %0d, lane 1", offset), 32, HOLD_BEFORE - 2 + HOLD_DURING + HOLD_AFTER,
                        -1, '0, '0, 0);
     end
-    $display("hold test: %0d offsets checked, %0d to %0d of %0d updates kept ahead of the hold",
-             HOLD_OFFSETS, least, most, HOLD_BEFORE - 2);
+    $display("%s: %0d offsets checked, %0d to %0d of %0d updates kept ahead of the hold",
+             hold_test_name, HOLD_OFFSETS, least, most, HOLD_BEFORE - 2);
   endtask
 
   // ==========================================================================
@@ -1205,13 +1229,14 @@
              case_label, clean_count, readback_count, cycle - case_start, errors);
   endtask
 
-  // Lane hold cases named by +hold=NAME,NAME run after the case, each from
-  // its own reset, out of the lane_hold folder of the case folder.
-  function automatic void split_hold_names();
+  // Lane hold cases named by +hold=NAME,NAME and hold edit cases named by
+  // +edit=NAME,NAME run after the case, in that order and each from its own
+  // reset, out of the lane_hold and hold_edit folders of the case folder.
+  function automatic void split_names(string names, ref string cases[$]);
     int start = 0;
-    for (int i = 0; i <= hold_names.len(); i++) begin
-      if (i == hold_names.len() || hold_names[i] == ",") begin
-        if (i > start) hold_cases.push_back(hold_names.substr(start, i - 1));
+    for (int i = 0; i <= names.len(); i++) begin
+      if (i == names.len() || names[i] == ",") begin
+        if (i > start) cases.push_back(names.substr(start, i - 1));
         start = i + 1;
       end
     end
@@ -1226,7 +1251,9 @@
     void'($value$plusargs("stall=%d", stall));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("hold=%s", hold_names));
-    split_hold_names();
+    void'($value$plusargs("edit=%s", edit_names));
+    split_names(hold_names, hold_cases);
+    split_names(edit_names, edit_cases);
     rx_random    = 32'h1234_5678 ^ (stall * 32'h9e37_79b9) ^ (seed * 32'h85eb_ca6b);
     ref_random   = 32'h2545_f491 ^ (stall * 32'hc2b2_ae35) ^ (seed * 32'h27d4_eb2f);
     clean_random = 32'h7f4a_7c15 ^ (stall * 32'h1656_67b1) ^ (seed * 32'hd3a2_646c);
@@ -1237,15 +1264,23 @@
     run_case();
     report_figures();
 
-    // The hold test takes the filter frames from the cleaned samples, so it
-    // runs only without stalls.
-    if (hold_cases.size() != 0 && stall == 0) run_hold_test();
+    // The hold and edit tests take the filter frames from the cleaned
+    // samples, so they run only without stalls.
+    if (hold_cases.size() != 0 && stall == 0) run_hold_test(1'b0);
     foreach (hold_cases[i]) begin
       drain();
       apply_reset(8);
       load_case(case_dir, {"lane_hold/", hold_cases[i]});
       run_case();
     end
+
+    if (edit_cases.size() != 0 && stall == 0) run_hold_test(1'b1);
+    foreach (edit_cases[i]) begin
+      drain();
+      apply_reset(8);
+      load_case(case_dir, {"hold_edit/", edit_cases[i]});
+      run_case();
+    end
     finish_run();
   end
 
