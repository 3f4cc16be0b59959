--- a/rtl/rtu.sv
+++ b/rtl/rtu.sv
@@ -78,6 +78,7 @@
   logic [7:0]       node_write_row;
   logic [255:0]     node_write_data;
   logic [9:0]       root;
+  logic [12:0]      step_limit;
 
   rtu_intake u_intake (
     .clk             (clk),
@@ -99,7 +100,8 @@
     .node_write      (node_write),
     .node_write_row  (node_write_row),
     .node_write_data (node_write_data),
-    .root            (root)
+    .root            (root),
+    .step_limit      (step_limit)
   );
 
   // Setup
@@ -253,6 +255,7 @@
       .rst              (rst[REGION_LANE + lane]),
       .test_enable      (scan_en),
       .root             (root),
+      .step_limit       (step_limit),
       .issue_valid      (issue_valid[lane]),
       .issue_ready      (issue_ready[lane]),
       .issue_context    (issue_context),
--- a/rtl/rtu_intake.sv
+++ b/rtl/rtu_intake.sv
@@ -1,4 +1,4 @@
-// Dispatcher port, packet decode and root register.
+// Dispatcher port, packet decode, root and step-limit registers.
 // disp_ready is a register that is set only when the packet on the port will be acceptable at the next edge.
 // The dispatcher holds a packet until it is taken, so we judge the packet it shows now against the state that
 // the table will have in the next cycle. A ray marks its slot busy as it is taken, and packets then wait in a
@@ -34,7 +34,8 @@
   output logic [7:0]       node_write_row,
   output logic [255:0]     node_write_data,
 
-  output logic [9:0]       root
+  output logic [9:0]       root,
+  output logic [12:0]      step_limit
 );
 
   // Queue
@@ -194,6 +195,21 @@
     end
   end
 
+  // Step limit
+  // The register holds the packet's field, the limit minus one. It changes only with no slot busy, so the
+  // lanes read it in every cycle without a ray ever seeing two limits.
+  logic [11:0] limit_minus_one_q;
+
+  always_ff @(posedge root_clock) begin
+    if (rst) begin
+      limit_minus_one_q <= 12'(STEP_LIMIT - 1);
+    end else begin
+      limit_minus_one_q <= head_data[21:10];
+    end
+  end
+
+  assign step_limit = {1'b0, limit_minus_one_q} + 13'd1;
+
   // Port checks
   assert property (@(posedge clk) disable iff (rst) (push && port_type == PACKET_RAY) |-> !busy[port_id]);
   assert property (@(posedge clk) disable iff (rst) (push && !port_type[1] && port_type[0]) |-> busy == '0);
--- a/rtl/rtu_lane.sv
+++ b/rtl/rtu_lane.sv
@@ -14,6 +14,7 @@
   input  logic         rst,
   input  logic         test_enable,
   input  logic [9:0]   root,
+  input  logic [12:0]  step_limit,
 
   // scheduler
   input  logic         issue_valid,
@@ -282,6 +283,7 @@
   logic [31:0] origin_axis;
   logic [31:0] recip_axis;
   flight_t     flight_2;
+  logic        flight_2_limit;
 
   assign node_kind = node_data[63:62];
   assign node_leaf = node_kind == NODE_LEAF;
@@ -299,20 +301,19 @@
     flight_2.top = context_2.top;
     flight_2.count = context_2.count;
     flight_2.index = index_2;
+    flight_2.limit = flight_2_limit;
     if (context_2.op == OP_STEP) begin
       flight_2.leaf = node_leaf;
       flight_2.recip_sign = recip_axis[31];
       flight_2.node = node_leaf ? context_2.node : node_data[41:32];
       flight_2.t_near = context_2.t_near;
       flight_2.tmax = node_leaf ? {1'b0, node_data[30:0]} : context_2.tmax;
-      flight_2.limit = context_2.steps == 13'(STEP_LIMIT - 1);
     end else begin
       flight_2.leaf = 1'b0;
       flight_2.recip_sign = 1'b0;
       flight_2.node = (context_2.count != 4'd0) ? stack_read_data.node : context_2.node;
       flight_2.t_near = (context_2.count != 4'd0) ? stack_read_data.t_far : context_2.t_far;
       flight_2.tmax = context_2.tmax;
-      flight_2.limit = context_2.steps == 13'(STEP_LIMIT);
     end
   end
 
@@ -320,6 +321,9 @@
   assign store_early_write = valid_q[2];
   assign store_early_steps = context_2.steps + 13'(context_2.op == OP_STEP);
 
+  // A step that brings the count to the limit, and the pop after a leaf that did, end the ray.
+  assign flight_2_limit = store_early_steps == step_limit;
+
   // cycles 3 to 10: ray in flight
 
   flight_t [10:3] flight_q;
