--- a/tests/unit/tb_rtu_lane_lockstep.sv
+++ b/tests/unit/tb_rtu_lane_lockstep.sv
@@ -72,6 +72,7 @@
     .rst              (rst),
     .test_enable      (1'b0),
     .root             (root),
+    .step_limit       (13'd4096),
     .issue_valid      (issue_valid),
     .issue_ready      (new_ports.issue_ready),
     .issue_context    (issue_context),
