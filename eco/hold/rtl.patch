# ============================================================================
# rtl.patch -- lane hold mask (SET_HOLD) on a copy of rtl/
# ============================================================================

--- a/rtl/canceller_core.sv
+++ b/rtl/canceller_core.sv
@@ -19,6 +19,8 @@
   input  logic [LANES*20-1:0] sample_taps,
   input  logic [1:0]          sample_gain,
   input  logic                sample_adapt,
+  input  logic [LANES-1:0]    sample_hold,
+  input  logic [LANES-1:0]    config_hold,
   input  logic                sample_change,
   input  logic                sample_restart,
   input  logic [15:0]         sample_step,
@@ -73,6 +75,7 @@
   logic [1:0]  operand_set;
   logic [1:0]  operand_gain;
   logic        operand_apply;
+  logic [LANES-1:0] operand_hold;
   logic [15:0] operand_step;
   logic [15:0] operand_floor;
   logic [63:0] operand_rx;
@@ -81,6 +84,7 @@
   logic [1:0]  filter_set;
   logic [1:0]  filter_gain;
   logic        filter_apply;
+  logic [LANES-1:0] filter_hold;
   logic [63:0] filter_rx;
 
   logic        error_valid;
@@ -106,10 +110,12 @@
       operand_set   <= 2'd0;
       operand_gain  <= 2'd0;
       operand_apply <= 1'b0;
+      operand_hold  <= '0;
       filter_valid  <= 1'b0;
       filter_set    <= 2'd0;
       filter_gain   <= 2'd0;
       filter_apply  <= 1'b0;
+      filter_hold   <= '0;
       error_valid   <= 1'b0;
       error_parity  <= 1'b0;
     end else if (lane_period_end) begin
@@ -120,11 +126,13 @@
         operand_set   <= sample_count;
         operand_gain  <= sample_gain;
         operand_apply <= sample_adapt && !sample_change && !change_last;
+        operand_hold  <= sample_hold;
       end
       filter_valid <= operand_valid;
       filter_set   <= operand_set;
       filter_gain  <= operand_gain;
       filter_apply <= operand_apply;
+      filter_hold  <= operand_hold | config_hold;
       error_valid  <= filter_valid;
       error_parity <= filter_set[0];
     end
@@ -398,7 +406,7 @@
       .filter_valid       (filter_valid),
       .filter_gain        (filter_gain),
       .filter_set         (filter_set),
-      .update_apply       (filter_apply),
+      .update_apply       (filter_apply && !filter_hold[l]),
       .update_set         (filter_set - 2'd2),
       .update_parity      (filter_set[0]),
       .next_gain          (operand_gain),
--- a/rtl/ref_ingress.sv
+++ b/rtl/ref_ingress.sv
@@ -26,6 +26,8 @@
     output logic [LANES*20-1:0] sample_taps,
     output logic [1:0]          sample_gain,
     output logic                sample_adapt,
+    output logic [LANES-1:0]    sample_hold,
+    output logic [LANES-1:0]    config_hold,
     output logic                sample_change,
     output logic                sample_restart,
     output logic [15:0]         sample_step,
@@ -55,6 +57,7 @@
     localparam logic [3:0] LOAD      = 4'd6;
     localparam logic [3:0] READBACK  = 4'd7;
     localparam logic [3:0] RESTART   = 4'd8;
+    localparam logic [3:0] SET_HOLD  = 4'd10;
 
     typedef struct packed {
         logic [LANES*20-1:0] taps;
@@ -129,6 +132,7 @@
             SET_STEP,
             SET_FLOOR,
             SET_ADAPT,
+            SET_HOLD,
             READBACK,
             RESTART:   length = 3'd1;
             default:   length = 3'd0;
@@ -169,6 +173,7 @@
     logic [LANES*20-1:0] taps;
     logic [1:0]          gain;
     logic                adapt;
+    logic [LANES-1:0]    hold;
     logic [15:0]         step;
     logic [15:0]         power_floor;
     logic                pending_change;
@@ -184,6 +189,7 @@
             taps <= '0;
             gain <= 2'd0;
             adapt <= 1'b0;
+            hold <= '0;
             step <= 16'd0;
             power_floor <= 16'd0;
         end else if (accepted) begin
@@ -204,6 +210,9 @@
             if (opcode == SET_ADAPT) begin
                 adapt <= argument[0];
             end
+            if (opcode == SET_HOLD) begin
+                hold <= argument[LANES-1:0];
+            end
         end
     end
 
@@ -268,6 +277,25 @@
         end
     end
 
+    // The hold mask moves with the entries, beside them
+    logic [LANES-1:0] entry_hold [3];
+
+    always_ff @(posedge clk) begin
+        if (write && remaining == 2'd0) begin
+            entry_hold[0] <= hold;
+        end else if (pop) begin
+            entry_hold[0] <= entry_hold[1];
+        end
+        if (write && remaining == 2'd1) begin
+            entry_hold[1] <= hold;
+        end else if (pop) begin
+            entry_hold[1] <= entry_hold[2];
+        end
+        if (write && remaining == 2'd2) begin
+            entry_hold[2] <= hold;
+        end
+    end
+
     always_ff @(posedge clk) begin
         if (rst) begin
             fill_count <= 2'd0;
@@ -276,6 +304,10 @@
         end
     end
 
+    // The core also takes the live mask, so that a hold stops the updates of
+    // the next filter frame, also for samples accepted before it
+    assign config_hold = hold;
+
     assign head_phase = entries[0].phase;
     assign head_activity = entries[0].activity;
 
@@ -285,6 +317,7 @@
             sample_taps <= entries[0].taps;
             sample_gain <= entries[0].gain;
             sample_adapt <= entries[0].adapt;
+            sample_hold <= entry_hold[0];
             sample_change <= entries[0].change;
             sample_restart <= entries[0].restart;
             sample_step <= entries[0].step;
--- a/rtl/spur_canceller.sv
+++ b/rtl/spur_canceller.sv
@@ -89,6 +89,8 @@
     logic [LANES*20-1:0] sample_taps;
     logic [1:0]          sample_gain;
     logic                sample_adapt;
+    logic [LANES-1:0]    sample_hold;
+    logic [LANES-1:0]    config_hold;
     logic                sample_change;
     logic                sample_restart;
     logic [15:0]         sample_step;
@@ -143,6 +145,8 @@
         .sample_taps    (sample_taps),
         .sample_gain    (sample_gain),
         .sample_adapt   (sample_adapt),
+        .sample_hold    (sample_hold),
+        .config_hold    (config_hold),
         .sample_change  (sample_change),
         .sample_restart (sample_restart),
         .sample_step    (sample_step),
@@ -268,6 +272,8 @@
         .sample_taps    (sample_taps),
         .sample_gain    (sample_gain),
         .sample_adapt   (sample_adapt),
+        .sample_hold    (sample_hold),
+        .config_hold    (config_hold),
         .sample_change  (sample_change),
         .sample_restart (sample_restart),
         .sample_step    (sample_step),
