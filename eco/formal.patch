--- a/tests/formal/park_valid_scope.sv
+++ b/tests/formal/park_valid_scope.sv
@@ -12,6 +12,7 @@
 `endif
   input  logic                   test_enable,
   input  logic [9:0]             root,
+  input  logic [12:0]            step_limit,
 
   // lane
   output logic                   node_request,
@@ -89,6 +90,7 @@
     .rst              (rst),
     .test_enable      (test_enable),
     .root             (root),
+    .step_limit       (step_limit),
     .issue_valid      (issue_valid[LANE]),
     .issue_ready      (lane_issue_ready),
     .issue_context    (issue_context),
