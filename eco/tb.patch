--- a/tb/rtu_tb.sv
+++ b/tb/rtu_tb.sv
@@ -13,6 +13,7 @@
   localparam int MAX_ERRORS = 8;
   localparam int WARM_UP_RESULTS = 128;
   localparam int DRAIN_CYCLES = 100;
+  localparam int RESET_LIMIT = 4096;
 
   // Packet kinds on the dispatcher port
   localparam int PORT_IDLE     = 0;
@@ -110,13 +111,14 @@
   // Case data
   logic [31:0]  count_mem [4];
   logic [63:0]  node_mem  [MAX_TREES * TREE_NODES];
-  logic [95:0]  frame_mem [MAX_FRAMES];
+  logic [111:0] frame_mem [MAX_FRAMES];
   logic [271:0] ray_mem   [MAX_RAYS];
   logic [175:0] leaf_mem  [MAX_LEAVES];
   logic [127:0] index_mem [MAX_RAYS];
   int tree_count;
   int frame_count;
   int ray_count;
+  int lowered_frames;
 
   // Run settings
   string test_name;
@@ -167,6 +169,11 @@
   endfunction
 
   // Case fields
+  // A frame line of release 1.2 has no limit field, which reads as 0, the reset limit.
+  function automatic int frame_limit(int frame);
+    return frame_mem[frame][111:96] == 16'd0 ? RESET_LIMIT : int'(frame_mem[frame][111:96]);
+  endfunction
+
   function automatic int frame_tree(int frame);
     return int'(frame_mem[frame][95:80]);
   endfunction
@@ -248,6 +255,10 @@
   bit  frame_started;
   int  tree_in_dut;
   int  root_in_dut;
+  int  limit_in_dut;
+  bit  lowered_at_reset;
+  int  lowered_resets;
+  int  rays_first_after_lowered;
   int  row_next;
   int  port_kind;
   int  port_ray;
@@ -256,6 +267,7 @@
   bit  dispatch_done;
   bit  first_access_due;
   bit  first_offer;
+  bit  port_first;
 
   // reset
   bit  rst_s0;
@@ -301,6 +313,7 @@
   // counters
   int     rays_taken;
   int     rays_done;
+  int     rays_at_limit;
   int     rays_lost;
   int     leaves_taken;
   int     hits_taken;
@@ -312,8 +325,8 @@
   int     drain_left;
 
   // steady-state window of the workload
-  // It runs from the 128th result, when every slot has turned over twice, to the last ray packet,
-  // after which the block drains.
+  // It runs from the 128th result, when every slot has turned over twice, to the last ray packet of the
+  // first frame, after which the block drains. Later frames, at other step limits, are not measured.
   longint window_start;
   longint window_end;
   longint window_steps;
@@ -353,6 +366,9 @@
     cycle_limit    = 400000;
     measure        = 1'b0;
     case_dir       = {"tests/cases/", test_name};
+    if ($value$plusargs("cases=%s", case_dir)) begin
+      case_dir = {case_dir, "/", test_name};
+    end
 
     case (test_name)
       "workload": begin
@@ -428,6 +444,10 @@
         hit_reorder   = 1'b1;
         slot_mode     = SLOT_RANDOM;
       end
+      "nan_fields": begin
+        hit_delay_max = 0;
+        slot_mode     = SLOT_FIXED;
+      end
       default: begin
         $display("ERROR no run named '%s'", test_name);
         $display("BENCH FAIL");
@@ -456,6 +476,10 @@
     tree_count  = int'(count_mem[0]);
     frame_count = int'(count_mem[1]);
     ray_count   = int'(count_mem[2]);
+    lowered_frames = 0;
+    for (int frame = 0; frame < frame_count; frame++) begin
+      lowered_frames += int'(frame_limit(frame) != RESET_LIMIT);
+    end
 
     for (int stream = 0; stream < 4; stream++) begin
       stream_state[stream] = (32'h9E3779B9 * (seed + 1) + 32'h7F4A7C15 * (stream + 1)) | 32'h1;
@@ -486,6 +510,10 @@
     frame_started = 1'b0;
     tree_in_dut = -1;
     root_in_dut = 0;
+    limit_in_dut = RESET_LIMIT;
+    lowered_at_reset = 1'b0;
+    lowered_resets = 0;
+    rays_first_after_lowered = 0;
     row_next = 0;
     port_kind = PORT_IDLE;
     port_ray = -1;
@@ -503,7 +531,7 @@
     reset_gap = 0;
     reset_wait = 0;
     resets_done = 0;
-    resets_planned = reset_plan == RESET_MID ? 7 : reset_plan == RESET_PULSE ? 4 * frame_count : frame_count - 1;
+    resets_planned = reset_plan == RESET_PULSE ? 4 * frame_count : frame_count - 1;
     reset_trigger = 0;
     pulse_kind = -1;
     pulse_chain_left = 0;
@@ -523,6 +551,7 @@
     reuse_slot = -1;
     rays_taken = 0;
     rays_done = 0;
+    rays_at_limit = 0;
     rays_lost = 0;
     leaves_taken = 0;
     hits_taken = 0;
@@ -545,8 +574,8 @@
       $display("BENCH FAIL");
       $finish;
     end
-    $display("run %s, seed %0d, period %0.3f ns: %0d trees, %0d frames, %0d rays",
-             test_name, seed, period_ns, tree_count, frame_count, ray_count);
+    $display("run %s, seed %0d, period %0.3f ns: %0d trees, %0d frames (%0d at a lowered step limit), %0d rays",
+             test_name, seed, period_ns, tree_count, frame_count, lowered_frames, ray_count);
 
     forever #(period_ns / 2.0) clk = ~clk;
   end
@@ -623,6 +652,9 @@
       end
       busy_count = 0;
       root_in_dut = 0;
+      lowered_at_reset = limit_in_dut != RESET_LIMIT;
+      lowered_resets += int'(lowered_at_reset);
+      limit_in_dut = RESET_LIMIT;
 
       // interrupted frame dropped
       if (reset_plan != RESET_NONE && frame_started && frame_now < frame_count) begin
@@ -657,9 +689,10 @@
         if (first_ray_cycle < 0) begin
           first_ray_cycle = cycle;
         end
-        if (measure && window_end < 0 && no_rays_left()) begin
+        if (measure && window_end < 0 && port_ray == frame_first(0) + frame_rays(0) - 1) begin
           window_end = cycle;
         end
+        rays_first_after_lowered += int'(port_first && lowered_at_reset);
       end
       PORT_NODES: begin
         if (busy_count != 0) begin
@@ -677,6 +710,7 @@
           fail($sformatf("configuration taken with %0d rays in the block", busy_count));
         end
         root_in_dut = frame_root(frame_now);
+        limit_in_dut = frame_limit(frame_now);
       end
       default: begin
       end
@@ -785,6 +819,7 @@
     slot_ray[slot] = -1;
     busy_count--;
     rays_done++;
+    rays_at_limit += int'(res_data[61]);
     last_result_cycle = cycle;
     if (measure && window_start < 0 && rays_done == WARM_UP_RESULTS) begin
       window_start = cycle;
@@ -804,19 +839,7 @@
     return measure && window_start >= 0 && window_end < 0 && cycle > window_start;
   endfunction
 
-  function automatic bit no_rays_left();
-    if (frame_next_ray < frame_rays(frame_now)) begin
-      return 1'b0;
-    end
-    for (int frame = frame_now + 1; frame < frame_count; frame++) begin
-      if (frame_rays(frame) > 0) begin
-        return 1'b0;
-      end
-    end
-    return 1'b1;
-  endfunction
-
-  // Dispatcher: tree, root, then rays, frame by frame
+  // Dispatcher: tree, configuration, then rays, frame by frame
   task automatic drive_dispatch();
     int frame_ray;
     int slot;
@@ -838,10 +861,11 @@
       return;
     end
 
-    // the first cycle out of reset gets a word, without a gap
+    // The first cycle out of reset gets a word, without a gap. After a reset that found a lowered limit,
+    // that word is the next frame's first ray where the frame needs no packet before it.
     first_offer = in_reset;
     if (in_reset) begin
-      if (reset_plan != RESET_NONE) begin
+      if (reset_plan != RESET_NONE && !lowered_at_reset) begin
         reserved_owed = 1'b1;
       end
     end else if (chance(STREAM_DISPATCH, disp_gap_pct)) begin
@@ -863,9 +887,10 @@
                  node_mem[frame_tree(frame_now) * TREE_NODES + 4 * row_next]});
         return;
       end
-      if (root_in_dut != frame_root(frame_now)) begin
+      if (root_in_dut != frame_root(frame_now) || limit_in_dut != frame_limit(frame_now)) begin
         filler = draw_wide(STREAM_DISPATCH);
-        present(PORT_CONFIG, {2'b10, 14'(draw(STREAM_DISPATCH))}, {filler[255:10], 10'(frame_root(frame_now))});
+        present(PORT_CONFIG, {2'b10, 14'(draw(STREAM_DISPATCH))},
+                {filler[255:22], 12'(frame_limit(frame_now) - 1), 10'(frame_root(frame_now))});
         return;
       end
       if (frame_next_ray < frame_rays(frame_now)) begin
@@ -880,8 +905,9 @@
       return;
     end
 
-    // new rays only once every stale word has gone
-    if (stale_count != 0 || (hit_valid && hit_stale)) begin
+    // New rays only once every stale word has gone. After a reset that found a lowered limit, a ray may go
+    // at once into a slot that has no stale word to come, since a stale word only confuses its own slot.
+    if ((stale_count != 0 || (hit_valid && hit_stale)) && !lowered_at_reset) begin
       return;
     end
     if (reserved_pct != 0 && chance(STREAM_DISPATCH, reserved_pct)) begin
@@ -895,13 +921,15 @@
       start = slot_mode == SLOT_RANDOM ? pick(STREAM_DISPATCH, 0, SLOTS - 1) : 0;
       slot = -1;
       for (int step = 0; step < SLOTS; step++) begin
-        if (slot < 0 && slot_ray[(start + step) % SLOTS] < 0) begin
+        if (slot < 0 && slot_ray[(start + step) % SLOTS] < 0 && !stale_pending[(start + step) % SLOTS]) begin
           slot = (start + step) % SLOTS;
         end
       end
       if (slot < 0) begin
         return;
       end
+    end else if (stale_pending[slot]) begin
+      return;
     end
     frame_next_ray++;
     frame_started = 1'b1;
@@ -912,6 +940,7 @@
 
   task automatic present(int kind, logic [15:0] header, logic [255:0] data);
     port_kind = kind;
+    port_first = first_offer;
     first_access_due = first_offer;
     disp_valid <= 1'b1;
     disp_header <= header;
@@ -1226,6 +1255,10 @@
              resets_done, ray_count - sent);
     $display("leaves %0d, hits %0d, stale hits %0d, words taken in at reset edges %0d", leaves_taken, hits_taken,
              stale_taken, words_at_reset);
+    if (lowered_frames != 0) begin
+      $display("results with the error bit %0d, resets at a lowered step limit %0d, first-cycle rays after them %0d",
+               rays_at_limit, lowered_resets, rays_first_after_lowered);
+    end
     if (measure) begin
       steps_per_cycle = window_end > window_start && window_start >= 0
                         ? real'(window_steps) / real'(window_end - window_start) : 0.0;
--- a/tests/tests.mk
+++ b/tests/tests.mk
@@ -1,10 +1,10 @@
 # Top-level testbench: every run in the four-state simulator, or all of them in Verilator
 
 # A run is a test name, or NAME.SEED for another seed of it. Keep in step with design.json.
-# design.json holds at most twelve runs (sign-off's limit), so reset_many.3 runs here only. So does push_burst,
-# whose check needs the lane probe.
+# design.json holds at most twelve runs (sign-off's limit), so reset_many.3 and nan_fields run here only. So does
+# push_burst, whose check needs the lane probe.
 BENCH_RUNS  := workload backpressure zero_latency reset_mid reset_many frame directed step_limit even_rays one_bank \
-               backpressure.2 reset_many.3 reset_pulse push_burst
+               backpressure.2 reset_many.3 reset_pulse push_burst nan_fields
 BENCH_DIR   := $(BUILD)/tb
 BENCH_LIST  := $(BENCH_DIR)/bench.f
 KIT_RAM     := $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
