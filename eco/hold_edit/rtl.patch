# ============================================================================
# rtl.patch -- hold mask edit (HOLD_EDIT), applied after the lane hold
# ============================================================================

--- a/rtl/ref_ingress.sv
+++ b/rtl/ref_ingress.sv
@@ -58,6 +58,7 @@
     localparam logic [3:0] READBACK  = 4'd7;
     localparam logic [3:0] RESTART   = 4'd8;
     localparam logic [3:0] SET_HOLD  = 4'd10;
+    localparam logic [3:0] HOLD_EDIT = 4'd11;
 
     typedef struct packed {
         logic [LANES*20-1:0] taps;
@@ -126,7 +127,8 @@
 
     always_comb begin
         case (opcode)
-            SET_TAPS:  length = 3'd2;
+            SET_TAPS,
+            HOLD_EDIT: length = 3'd2;
             LOAD:      length = 3'd3;
             SET_GAIN,
             SET_STEP,
@@ -213,6 +215,10 @@
             if (opcode == SET_HOLD) begin
                 hold <= argument[LANES-1:0];
             end
+            // Set and clear masks of the second beat, a lane in both is held
+            if (opcode == HOLD_EDIT) begin
+                hold <= beat_data[LANES-1:0] | (hold & ~beat_data[16 +: LANES]);
+            end
         end
     end
 
