# ============================================================================
# unit.patch -- hold inputs tied low in the adaptation loop bench
# ============================================================================

--- a/tests/unit/adaptation_loop_tb.sv
+++ b/tests/unit/adaptation_loop_tb.sv
@@ -66,6 +66,8 @@
     .sample_taps    (sample_taps),
     .sample_gain    (sample_gain),
     .sample_adapt   (sample_adapt),
+    .sample_hold    ('0),
+    .config_hold    ('0),
     .sample_change  (sample_change),
     .sample_restart (sample_restart),
     .sample_step    (sample_step),
