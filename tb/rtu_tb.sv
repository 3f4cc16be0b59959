// Top-level testbench of the RTU
module rtu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLOTS      = 64;
  localparam int TREE_NODES = 1024;
  localparam int MAX_TREES  = 4;
  localparam int MAX_FRAMES = 64;
  localparam int MAX_RAYS   = 4096;
  localparam int MAX_LEAVES = 32768;
  localparam int MAX_ERRORS = 8;
  localparam int WARM_UP_RESULTS = 128;
  localparam int DRAIN_CYCLES = 100;

  // Packet kinds on the dispatcher port
  localparam int PORT_IDLE     = 0;
  localparam int PORT_RAY      = 1;
  localparam int PORT_NODES    = 2;
  localparam int PORT_CONFIG   = 3;
  localparam int PORT_RESERVED = 4;

  // Ray instance states
  localparam byte RAY_WAITING = 0;
  localparam byte RAY_FLYING  = 1;
  localparam byte RAY_DONE    = 2;
  localparam byte RAY_LOST    = 3;

  // Slot choice
  localparam int SLOT_FIXED  = 0;
  localparam int SLOT_LOWEST = 1;
  localparam int SLOT_RANDOM = 2;

  // Reset plans
  localparam int RESET_NONE = 0;
  localparam int RESET_MID  = 1;
  localparam int RESET_MANY = 2;
  localparam int RESET_PULSE = 3;

  // Pulse plan: the kind of point a one-cycle reset waits for
  localparam int PULSE_ANY   = 0;
  localparam int PULSE_HIT   = 1;
  localparam int PULSE_LEAF  = 2;
  localparam int PULSE_PAIR  = 3;
  localparam int PULSE_TRAIN = 4;
  localparam int PULSE_BUSY  = 40;    // rays in the block that make heavy traffic
  localparam int PULSE_NODE_RESETS = 3;

  // Targets of the pulse plan: where its resets land
  localparam int TARGET_STAGE       = 0;   // 0 to 11: a lane's loop cycle occupied in the reset cycle
  localparam int TARGET_PARK        = 12;  // a park write in the reset cycle
  localparam int TARGET_PARK_BEFORE = 13;  // a park write in the cycle before it
  localparam int TARGET_RETURN      = 14;  // a ray written into an empty return FIFO in the cycle before it
  localparam int TARGET_HIT         = 15;  // a hit word taken at edge k or k+1
  localparam int TARGET_LEAF        = 16;  // a leaf word waiting at edge k or k+1
  localparam int TARGET_NODES       = 17;  // a node-write packet taken at edge k or k+1
  localparam int TARGET_PAIR        = 18;  // a pulse one cycle after the one before
  localparam int TARGET_TRAIN       = 19;  // the third pulse of a row of them, each one cycle apart
  localparam int TARGETS            = 20;
  localparam int TARGET_INSIDE      = 15;  // targets below this one are seen inside the lanes

  // Random streams
  localparam int STREAM_DISPATCH = 0;
  localparam int STREAM_TESTER   = 1;
  localparam int STREAM_SINK     = 2;
  localparam int STREAM_RESET    = 3;

  // Ports
  logic         clk;
  logic         rst_n       = 1'b0;
  logic         disp_valid  = 1'b0;
  logic         disp_ready;
  logic [15:0]  disp_header = '0;
  logic [255:0] disp_data   = '0;
  logic         res_valid;
  logic         res_ready   = 1'b0;
  logic [63:0]  res_data;
  logic         leaf_valid;
  logic         leaf_ready  = 1'b0;
  logic [127:0] leaf_data;
  logic         hit_valid   = 1'b0;
  logic         hit_ready;
  logic [47:0]  hit_data    = '0;

  rtu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .disp_valid  (disp_valid),
    .disp_ready  (disp_ready),
    .disp_header (disp_header),
    .disp_data   (disp_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .leaf_valid  (leaf_valid),
    .leaf_ready  (leaf_ready),
    .leaf_data   (leaf_data),
    .hit_valid   (hit_valid),
    .hit_ready   (hit_ready),
    .hit_data    (hit_data),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    ()
  );

  // Clock
  real period_ns;

  // Case data
  logic [31:0]  count_mem [4];
  logic [63:0]  node_mem  [MAX_TREES * TREE_NODES];
  logic [95:0]  frame_mem [MAX_FRAMES];
  logic [271:0] ray_mem   [MAX_RAYS];
  logic [175:0] leaf_mem  [MAX_LEAVES];
  logic [127:0] index_mem [MAX_RAYS];
  int tree_count;
  int frame_count;
  int ray_count;

  // Run settings
  string test_name;
  string case_dir;
  int unsigned seed;
  int disp_gap_pct;
  int reserved_pct;
  int leaf_ready_pct;
  int res_ready_pct;
  int hit_gap_pct;
  int hit_delay_min;
  int hit_delay_max;
  bit hit_reorder;
  int slot_mode;
  int reset_plan;
  longint stall_limit;
  longint cycle_limit;
  bit measure;

  // Random streams
  // Each agent draws from its own xorshift stream seeded by +seed, so both simulators see the same traffic.
  logic [31:0] stream_state [4];

  function automatic logic [31:0] draw(int stream);
    logic [31:0] x;
    x = stream_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    stream_state[stream] = x;
    return x;
  endfunction

  function automatic int pick(int stream, int low, int high);
    return low + int'(draw(stream) % (high - low + 1));
  endfunction

  function automatic bit chance(int stream, int percent);
    return int'(draw(stream) % 100) < percent;
  endfunction

  function automatic logic [255:0] draw_wide(int stream);
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32*word +: 32] = draw(stream);
    end
    return value;
  endfunction

  // Case fields
  function automatic int frame_tree(int frame);
    return int'(frame_mem[frame][95:80]);
  endfunction

  function automatic int frame_root(int frame);
    return int'(frame_mem[frame][79:64]);
  endfunction

  function automatic int frame_first(int frame);
    return int'(frame_mem[frame][63:32]);
  endfunction

  function automatic int frame_rays(int frame);
    return int'(frame_mem[frame][31:0]);
  endfunction

  function automatic int ray_first_leaf(int ray);
    return int'(index_mem[ray][127:96]);
  endfunction

  function automatic int ray_leaf_count(int ray);
    return int'(index_mem[ray][95:80]);
  endfunction

  function automatic int ray_steps(int ray);
    return int'(index_mem[ray][79:64]);
  endfunction

  // Expected words
  // A ray may run in another slot than its case names, so the ray ID fields are patched.
  function automatic logic [63:0] expected_result(int ray, int slot);
    logic [63:0] word;
    word = index_mem[ray][63:0];
    word[59:54] = 6'(slot);
    return word;
  endfunction

  function automatic logic [127:0] expected_leaf(int ray, int position, int slot);
    logic [127:0] word;
    word = leaf_mem[ray_first_leaf(ray) + position][175:48];
    word[100:95] = 6'(slot);
    return word;
  endfunction

  function automatic logic [47:0] answer_of(int ray, int position, int slot);
    logic [47:0] word;
    word = leaf_mem[ray_first_leaf(ray) + position][47:0];
    word[37:32] = 6'(slot);
    return word;
  endfunction

  // Bookkeeping
  longint cycle;
  longint stop_cycle;
  int     error_count;
  bit     finished;

  int     slot_ray        [SLOTS];
  int     slot_leaves     [SLOTS];
  bit     slot_waiting    [SLOTS];
  longint slot_hit_cycle  [SLOTS];
  int     busy_count;

  byte    ray_state       [MAX_RAYS];

  // tester queue
  bit          answer_pending [SLOTS];
  logic [47:0] answer_word    [SLOTS];
  longint      answer_due     [SLOTS];
  bit          stale_pending  [SLOTS];
  logic [47:0] stale_word     [SLOTS];
  int          stale_count;
  int          hit_slot;
  bit          hit_stale;

  // dispatcher
  int  frame_now;
  int  frame_next_ray;
  bit  frame_started;
  int  tree_in_dut;
  int  root_in_dut;
  int  row_next;
  int  port_kind;
  int  port_ray;
  int  port_slot;
  bit  reserved_owed;
  bit  dispatch_done;
  bit  first_access_due;
  bit  first_offer;

  // reset
  bit  rst_s0;
  bit  rst_s1;
  bit  rst_s2;
  bit  in_reset;
  bit  reset_acted;
  bit  clear_seen;
  int  reset_hold;
  int  reset_gap;
  int  reset_wait;
  int  resets_done;
  int  resets_planned;
  int  reset_trigger;
  int  mid_lengths [8] = '{1, 2, 1, 5, 3, 20, 1, 1};

  // one-cycle pulses
  int     pulse_kind;
  int     pulse_chain_left;
  int     pulse_chain;
  longint pulse_high_edge;
  int     pulse_node_row;
  int     pulse_node_resets;
  int     sink_hold;
  int     pulses;
  int     pulses_heavy;
  int     target_count [TARGETS];

`ifdef RTU_TB_LANE_PROBE
  localparam bit LANE_PROBE = 1'b1;
`else
  localparam bit LANE_PROBE = 1'b0;
`endif

  // protocol
  bit           leaf_held;
  logic [127:0] leaf_held_data;
  bit           res_held;
  logic [63:0]  res_held_data;
  longint       reuse_due;
  int           reuse_slot;

  // counters
  int     rays_taken;
  int     rays_done;
  int     rays_lost;
  int     leaves_taken;
  int     hits_taken;
  int     stale_taken;
  int     words_at_reset;
  longint last_progress;
  longint first_ray_cycle;
  longint last_result_cycle;
  int     drain_left;

  // steady-state window of the workload
  // It runs from the 128th result, when every slot has turned over twice, to the last ray packet,
  // after which the block drains.
  longint window_start;
  longint window_end;
  longint window_steps;
  int     window_rays;
  int     window_leaves;
  int     window_results;
  int     window_hits;

  // Errors
  // The run goes on for a while after the first error, to show what follows, and then stops.
  task automatic fail(string message);
    error_count++;
    if (error_count <= MAX_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (error_count == 1) begin
      stop_cycle = cycle + 200;
    end
    if (error_count >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  // Run settings by test name
  task automatic choose_settings();
    disp_gap_pct   = 0;
    reserved_pct   = 0;
    leaf_ready_pct = 100;
    res_ready_pct  = 100;
    hit_gap_pct    = 0;
    hit_delay_min  = 0;
    hit_delay_max  = 3;
    hit_reorder    = 1'b0;
    slot_mode      = SLOT_LOWEST;
    reset_plan     = RESET_NONE;
    stall_limit    = 20000;
    cycle_limit    = 400000;
    measure        = 1'b0;
    case_dir       = {"tests/cases/", test_name};

    case (test_name)
      "workload": begin
        measure = 1'b1;
      end
      "backpressure": begin
        disp_gap_pct   = 30;
        reserved_pct   = 3;
        leaf_ready_pct = 55;
        res_ready_pct  = 45;
        hit_gap_pct    = 30;
        hit_delay_max  = 40;
        hit_reorder    = 1'b1;
        slot_mode      = SLOT_RANDOM;
      end
      "zero_latency": begin
        hit_delay_max = 0;
      end
      "reset_mid": begin
        disp_gap_pct   = 10;
        leaf_ready_pct = 80;
        res_ready_pct  = 80;
        hit_delay_max  = 10;
        hit_reorder    = 1'b1;
        slot_mode      = SLOT_RANDOM;
        reset_plan     = RESET_MID;
      end
      "reset_many": begin
        disp_gap_pct   = 10;
        leaf_ready_pct = 90;
        res_ready_pct  = 90;
        hit_delay_max  = 6;
        reset_plan     = RESET_MANY;
      end
      "reset_pulse": begin
        leaf_ready_pct = 80;
        res_ready_pct  = 90;
        hit_delay_max  = 4;
        hit_reorder    = 1'b1;
        slot_mode      = SLOT_RANDOM;
        reset_plan     = RESET_PULSE;
      end
      "frame": begin
        disp_gap_pct   = 5;
        leaf_ready_pct = 90;
        res_ready_pct  = 90;
        hit_delay_max  = 8;
        hit_reorder    = 1'b1;
        slot_mode      = SLOT_FIXED;
      end
      "directed": begin
        reserved_pct  = 20;
        hit_delay_max = 5;
        slot_mode     = SLOT_FIXED;
      end
      "step_limit": begin
        hit_delay_max = 20;
        hit_reorder   = 1'b1;
        slot_mode     = SLOT_FIXED;
        stall_limit   = 120000;
        cycle_limit   = 300000;
      end
      "even_rays": begin
        hit_delay_max = 0;
        slot_mode     = SLOT_FIXED;
      end
      "push_burst": begin
        hit_delay_max = 0;
        slot_mode     = SLOT_FIXED;
      end
      "one_bank": begin
        hit_delay_max = 2;
        hit_reorder   = 1'b1;
        slot_mode     = SLOT_RANDOM;
      end
      default: begin
        $display("ERROR no run named '%s'", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  endtask

  // Start
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    choose_settings();

    $readmemh({case_dir, "/counts.hex"}, count_mem);
    $readmemh({case_dir, "/nodes.hex"}, node_mem);
    $readmemh({case_dir, "/frames.hex"}, frame_mem);
    $readmemh({case_dir, "/rays.hex"}, ray_mem);
    $readmemh({case_dir, "/leaves.hex"}, leaf_mem);
    $readmemh({case_dir, "/index.hex"}, index_mem);
    tree_count  = int'(count_mem[0]);
    frame_count = int'(count_mem[1]);
    ray_count   = int'(count_mem[2]);

    for (int stream = 0; stream < 4; stream++) begin
      stream_state[stream] = (32'h9E3779B9 * (seed + 1) + 32'h7F4A7C15 * (stream + 1)) | 32'h1;
    end

    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_ray[slot] = -1;
      slot_leaves[slot] = 0;
      slot_waiting[slot] = 1'b0;
      slot_hit_cycle[slot] = -1;
      answer_pending[slot] = 1'b0;
      stale_pending[slot] = 1'b0;
    end
    for (int ray = 0; ray < MAX_RAYS; ray++) begin
      ray_state[ray] = RAY_WAITING;
    end

    cycle = 0;
    stop_cycle = -1;
    error_count = 0;
    finished = 1'b0;
    busy_count = 0;
    stale_count = 0;
    hit_slot = -1;
    hit_stale = 1'b0;
    frame_now = 0;
    frame_next_ray = 0;
    frame_started = 1'b0;
    tree_in_dut = -1;
    root_in_dut = 0;
    row_next = 0;
    port_kind = PORT_IDLE;
    port_ray = -1;
    port_slot = -1;
    reserved_owed = 1'b0;
    dispatch_done = 1'b0;
    first_access_due = 1'b0;
    rst_s0 = 1'b1;
    rst_s1 = 1'b1;
    rst_s2 = 1'b1;
    in_reset = 1'b0;
    reset_acted = 1'b0;
    clear_seen = 1'b0;
    reset_hold = 4;
    reset_gap = 0;
    reset_wait = 0;
    resets_done = 0;
    resets_planned = reset_plan == RESET_MID ? 7 : reset_plan == RESET_PULSE ? 4 * frame_count : frame_count - 1;
    reset_trigger = 0;
    pulse_kind = -1;
    pulse_chain_left = 0;
    pulse_chain = 0;
    pulse_high_edge = -10;
    pulse_node_row = -1;
    pulse_node_resets = 0;
    sink_hold = 0;
    pulses = 0;
    pulses_heavy = 0;
    for (int target = 0; target < TARGETS; target++) begin
      target_count[target] = 0;
    end
    leaf_held = 1'b0;
    res_held = 1'b0;
    reuse_due = -1;
    reuse_slot = -1;
    rays_taken = 0;
    rays_done = 0;
    rays_lost = 0;
    leaves_taken = 0;
    hits_taken = 0;
    stale_taken = 0;
    words_at_reset = 0;
    last_progress = 0;
    first_ray_cycle = -1;
    last_result_cycle = -1;
    drain_left = -1;
    window_start = -1;
    window_end = -1;
    window_steps = 0;
    window_rays = 0;
    window_leaves = 0;
    window_results = 0;
    window_hits = 0;

    if (tree_count < 1 || frame_count < 1 || ray_count < 1) begin
      $display("ERROR case %s is empty or missing", case_dir);
      $display("BENCH FAIL");
      $finish;
    end
    $display("run %s, seed %0d, period %0.3f ns: %0d trees, %0d frames, %0d rays",
             test_name, seed, period_ns, tree_count, frame_count, ray_count);

    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Reset edges: k is the first edge that samples rst_n low and m the first that samples it high again.
  // The block is held in reset for the edges k+2 to m+1, and words taken at k and k+1 are lost.
  task automatic sample_reset();
    rst_s2 = rst_s1;
    rst_s1 = rst_s0;
    rst_s0 = rst_n;
    in_reset = !rst_s2;
    if (in_reset) begin
      reset_acted = 1'b1;
    end
  endtask

  // Port levels
  task automatic check_levels();
    if ($isunknown(disp_ready) || $isunknown(hit_ready) || $isunknown(res_valid) || $isunknown(leaf_valid)) begin
      fail($sformatf("X on a valid or ready: disp_ready %b hit_ready %b res_valid %b leaf_valid %b",
                     disp_ready, hit_ready, res_valid, leaf_valid));
    end
    if (in_reset) begin
      if (disp_ready || hit_ready || res_valid || leaf_valid) begin
        fail($sformatf("port active in reset: disp_ready %b hit_ready %b res_valid %b leaf_valid %b",
                       disp_ready, hit_ready, res_valid, leaf_valid));
      end
      return;
    end
    if (hit_ready !== 1'b1) begin
      fail("hit_ready low out of reset");
    end
    if (leaf_valid && $isunknown(leaf_data)) begin
      fail($sformatf("X in leaf word %h", leaf_data));
    end
    if (res_valid && $isunknown(res_data)) begin
      fail($sformatf("X in result word %h", res_data));
    end
    if (leaf_held && (leaf_valid !== 1'b1 || leaf_data !== leaf_held_data)) begin
      fail($sformatf("leaf word withdrawn or changed before it was taken: %h then %b %h",
                     leaf_held_data, leaf_valid, leaf_data));
    end
    if (res_held && (res_valid !== 1'b1 || res_data !== res_held_data)) begin
      fail($sformatf("result word withdrawn or changed before it was taken: %h then %b %h",
                     res_held_data, res_valid, res_data));
    end
    if (first_access_due && !(disp_valid && disp_ready)) begin
      fail("dispatcher word not taken in the first cycle after reset");
    end
    if (reuse_due == cycle && !(disp_valid && disp_ready)) begin
      fail($sformatf("ray for slot %0d not taken in the cycle after its result", reuse_slot));
    end
  endtask

  // Reset clear: rays in flight are lost and their answers become stale
  task automatic clear_block();
    if (!clear_seen) begin
      clear_seen = 1'b1;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_ray[slot] >= 0) begin
          ray_state[slot_ray[slot]] = RAY_LOST;
          rays_lost++;
        end
        slot_ray[slot] = -1;
        slot_waiting[slot] = 1'b0;
        if (answer_pending[slot]) begin
          answer_pending[slot] = 1'b0;
          if (!stale_pending[slot]) begin
            stale_count++;
          end
          stale_pending[slot] = 1'b1;
          stale_word[slot] = answer_word[slot];
        end
      end
      busy_count = 0;
      root_in_dut = 0;

      // interrupted frame dropped
      if (reset_plan != RESET_NONE && frame_started && frame_now < frame_count) begin
        frame_now++;
        frame_next_ray = 0;
        frame_started = 1'b0;
      end
    end
    leaf_held = 1'b0;
    res_held = 1'b0;
  endtask

  // Transfers
  task automatic take_dispatch();
    if (!(disp_valid && disp_ready)) begin
      return;
    end
    last_progress = cycle;
    case (port_kind)
      PORT_RAY: begin
        if (slot_ray[port_slot] >= 0) begin
          fail($sformatf("ray %0d taken for slot %0d, still busy with ray %0d", port_ray, port_slot,
                         slot_ray[port_slot]));
        end
        slot_ray[port_slot] = port_ray;
        slot_leaves[port_slot] = 0;
        slot_waiting[port_slot] = 1'b0;
        slot_hit_cycle[port_slot] = -1;
        ray_state[port_ray] = RAY_FLYING;
        busy_count++;
        rays_taken++;
        if (first_ray_cycle < 0) begin
          first_ray_cycle = cycle;
        end
        if (measure && window_end < 0 && no_rays_left()) begin
          window_end = cycle;
        end
      end
      PORT_NODES: begin
        if (busy_count != 0) begin
          fail($sformatf("node write taken with %0d rays in the block", busy_count));
        end
        tree_in_dut = -1;
        row_next++;
        if (row_next == TREE_NODES / 4) begin
          tree_in_dut = frame_tree(frame_now);
          row_next = 0;
        end
      end
      PORT_CONFIG: begin
        if (busy_count != 0) begin
          fail($sformatf("configuration taken with %0d rays in the block", busy_count));
        end
        root_in_dut = frame_root(frame_now);
      end
      default: begin
      end
    endcase

    if (!rst_s0 || !rst_s1) begin
      words_at_reset++;
    end

    // a node write cut by a reset may have written part of its row
    if (port_kind == PORT_NODES && (!rst_s0 || !rst_s1)) begin
      tree_in_dut = -1;
      row_next = 0;
      target_count[TARGET_NODES]++;
    end
    port_kind = PORT_IDLE;
  endtask

  task automatic take_leaf();
    int slot;
    int ray;
    logic [127:0] expected;
    if (!(leaf_valid && leaf_ready)) begin
      return;
    end
    last_progress = cycle;
    leaves_taken++;
    slot = int'(leaf_data[100:95]);
    ray = slot_ray[slot];
    if (ray < 0) begin
      fail($sformatf("leaf word %h for slot %0d, which holds no ray", leaf_data, slot));
      return;
    end
    if (slot_waiting[slot]) begin
      fail($sformatf("leaf word %h for slot %0d, which already has a leaf out", leaf_data, slot));
      return;
    end
    if (slot_leaves[slot] >= ray_leaf_count(ray)) begin
      fail($sformatf("leaf word %h beyond the %0d leaves of ray %0d in slot %0d", leaf_data,
                     ray_leaf_count(ray), ray, slot));
      return;
    end
    expected = expected_leaf(ray, slot_leaves[slot], slot);
    if (leaf_data !== expected) begin
      fail($sformatf("leaf %0d of ray %0d in slot %0d: got %h, expected %h", slot_leaves[slot], ray, slot,
                     leaf_data, expected));
    end

    // answer after the tester's delay
    answer_word[slot] = answer_of(ray, slot_leaves[slot], slot);
    answer_due[slot] = cycle + longint'(pick(STREAM_TESTER, hit_delay_min, hit_delay_max));
    answer_pending[slot] = 1'b1;
    slot_waiting[slot] = 1'b1;
    slot_leaves[slot]++;
  endtask

  task automatic take_hit();
    if (!(hit_valid && hit_ready)) begin
      return;
    end
    last_progress = cycle;
    if (!rst_s0 || !rst_s1) begin
      words_at_reset++;
      target_count[TARGET_HIT]++;
    end
    if (hit_stale) begin
      stale_pending[hit_slot] = 1'b0;
      stale_count--;
      stale_taken++;
    end else begin
      answer_pending[hit_slot] = 1'b0;
      slot_waiting[hit_slot] = 1'b0;
      slot_hit_cycle[hit_slot] = cycle;
      hits_taken++;
    end
    hit_slot = -1;
  endtask

  task automatic take_result();
    int slot;
    int ray;
    logic [63:0] expected;
    if (!(res_valid && res_ready)) begin
      return;
    end
    last_progress = cycle;
    slot = int'(res_data[59:54]);
    ray = slot_ray[slot];
    if (ray < 0) begin
      fail($sformatf("result word %h for slot %0d, which holds no ray", res_data, slot));
      return;
    end
    if (slot_waiting[slot] || slot_hit_cycle[slot] == cycle) begin
      fail($sformatf("result word %h for slot %0d before the hit word of its last leaf was taken", res_data, slot));
    end
    if (slot_leaves[slot] != ray_leaf_count(ray)) begin
      fail($sformatf("result of ray %0d in slot %0d after %0d leaves, expected %0d", ray, slot,
                     slot_leaves[slot], ray_leaf_count(ray)));
    end
    expected = expected_result(ray, slot);
    if (res_data !== expected) begin
      fail($sformatf("result of ray %0d in slot %0d: got %h, expected %h", ray, slot, res_data, expected));
    end

    ray_state[ray] = RAY_DONE;
    slot_ray[slot] = -1;
    busy_count--;
    rays_done++;
    last_result_cycle = cycle;
    if (measure && window_start < 0 && rays_done == WARM_UP_RESULTS) begin
      window_start = cycle;
    end
    if (in_window()) begin
      window_steps += longint'(ray_steps(ray));
    end

    // with nothing else in the block, a waiting ray for this slot must go in at the next edge
    if (disp_valid && port_kind == PORT_RAY && port_slot == slot && busy_count == 0 && rst_n && rst_s0 && rst_s1) begin
      reuse_due = cycle + 1;
      reuse_slot = slot;
    end
  endtask

  function automatic bit in_window();
    return measure && window_start >= 0 && window_end < 0 && cycle > window_start;
  endfunction

  function automatic bit no_rays_left();
    if (frame_next_ray < frame_rays(frame_now)) begin
      return 1'b0;
    end
    for (int frame = frame_now + 1; frame < frame_count; frame++) begin
      if (frame_rays(frame) > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Dispatcher: tree, root, then rays, frame by frame
  task automatic drive_dispatch();
    int frame_ray;
    int slot;
    int start;
    logic [255:0] filler;

    // A reset takes the sender down too, after offering its word at edges k and k+1.
    // An unsent ray is then dropped with the rest of its frame.
    if (disp_valid && !disp_ready) begin
      if (!rst_s1) begin
        port_kind = PORT_IDLE;
        disp_valid <= 1'b0;
      end
      return;
    end
    port_kind = PORT_IDLE;
    disp_valid <= 1'b0;
    if (!rst_s1) begin
      return;
    end

    // the first cycle out of reset gets a word, without a gap
    first_offer = in_reset;
    if (in_reset) begin
      if (reset_plan != RESET_NONE) begin
        reserved_owed = 1'b1;
      end
    end else if (chance(STREAM_DISPATCH, disp_gap_pct)) begin
      return;
    end

    if (reserved_owed) begin
      reserved_owed = 1'b0;
      present(PORT_RESERVED, {2'b11, 14'(draw(STREAM_DISPATCH))}, draw_wide(STREAM_DISPATCH));
      return;
    end

    while (frame_now < frame_count) begin
      if (tree_in_dut != frame_tree(frame_now)) begin
        present(PORT_NODES, {2'b01, 8'(row_next), 6'(draw(STREAM_DISPATCH))},
                {node_mem[frame_tree(frame_now) * TREE_NODES + 4 * row_next + 3],
                 node_mem[frame_tree(frame_now) * TREE_NODES + 4 * row_next + 2],
                 node_mem[frame_tree(frame_now) * TREE_NODES + 4 * row_next + 1],
                 node_mem[frame_tree(frame_now) * TREE_NODES + 4 * row_next]});
        return;
      end
      if (root_in_dut != frame_root(frame_now)) begin
        filler = draw_wide(STREAM_DISPATCH);
        present(PORT_CONFIG, {2'b10, 14'(draw(STREAM_DISPATCH))}, {filler[255:10], 10'(frame_root(frame_now))});
        return;
      end
      if (frame_next_ray < frame_rays(frame_now)) begin
        break;
      end
      frame_now++;
      frame_next_ray = 0;
      frame_started = 1'b0;
    end
    if (frame_now >= frame_count) begin
      dispatch_done = 1'b1;
      return;
    end

    // new rays only once every stale word has gone
    if (stale_count != 0 || (hit_valid && hit_stale)) begin
      return;
    end
    if (reserved_pct != 0 && chance(STREAM_DISPATCH, reserved_pct)) begin
      present(PORT_RESERVED, {2'b11, 14'(draw(STREAM_DISPATCH))}, draw_wide(STREAM_DISPATCH));
      return;
    end

    frame_ray = frame_first(frame_now) + frame_next_ray;
    slot = int'(ray_mem[frame_ray][261:256]);
    if (slot_mode != SLOT_FIXED) begin
      start = slot_mode == SLOT_RANDOM ? pick(STREAM_DISPATCH, 0, SLOTS - 1) : 0;
      slot = -1;
      for (int step = 0; step < SLOTS; step++) begin
        if (slot < 0 && slot_ray[(start + step) % SLOTS] < 0) begin
          slot = (start + step) % SLOTS;
        end
      end
      if (slot < 0) begin
        return;
      end
    end
    frame_next_ray++;
    frame_started = 1'b1;
    port_ray = frame_ray;
    port_slot = slot;
    present(PORT_RAY, {ray_mem[frame_ray][271:262], 6'(slot)}, ray_mem[frame_ray][255:0]);
  endtask

  task automatic present(int kind, logic [15:0] header, logic [255:0] data);
    port_kind = kind;
    first_access_due = first_offer;
    disp_valid <= 1'b1;
    disp_header <= header;
    disp_data <= data;
  endtask

  // Tester: stale words first, then due answers
  task automatic drive_tester();
    int chosen;
    int start;
    if (hit_valid && hit_slot >= 0) begin
      if (!rst_s1) begin
        hit_slot = -1;
        hit_valid <= 1'b0;
      end
      return;
    end
    hit_valid <= 1'b0;
    hit_slot = -1;
    if (!rst_s1) begin
      return;
    end
    if (!in_reset && hit_gap_pct != 0 && chance(STREAM_TESTER, hit_gap_pct)) begin
      return;
    end

    chosen = -1;
    if (stale_count != 0) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (chosen < 0 && stale_pending[slot]) begin
          chosen = slot;
        end
      end
      hit_stale = 1'b1;
      hit_slot = chosen;
      hit_valid <= 1'b1;
      hit_data <= stale_word[chosen];
      return;
    end
    if (in_reset) begin
      return;
    end

    start = hit_reorder ? pick(STREAM_TESTER, 0, SLOTS - 1) : 0;
    for (int step = 0; step < SLOTS; step++) begin
      int slot;
      slot = (start + step) % SLOTS;
      if (answer_pending[slot] && answer_due[slot] <= cycle) begin
        if (chosen < 0 || (!hit_reorder && answer_due[slot] < answer_due[chosen])) begin
          chosen = slot;
        end
      end
    end
    if (chosen < 0) begin
      return;
    end
    if (!slot_waiting[chosen]) begin
      fail($sformatf("tester about to answer slot %0d, which has no leaf out", chosen));
    end
    hit_stale = 1'b0;
    hit_slot = chosen;
    hit_valid <= 1'b1;
    hit_data <= answer_word[chosen];
  endtask

  task automatic drive_sinks();
    if (drain_left >= 0) begin
      leaf_ready <= 1'b1;
      res_ready <= 1'b1;
      return;
    end
    leaf_ready <= chance(STREAM_SINK, leaf_ready_pct);
    res_ready <= chance(STREAM_SINK, res_ready_pct);

    // a pulse aimed at a waiting leaf word keeps it waiting through edges k and k+1
    if (sink_hold > 0) begin
      sink_hold--;
      leaf_ready <= 1'b0;
    end
  endtask

  // Reset plans
  task automatic drive_reset();
    bit started;
    if (reset_hold > 0) begin
      reset_hold--;
      rst_n <= reset_hold == 0;
      if (reset_hold == 0) begin
        reset_gap = reset_plan == RESET_MANY && chance(STREAM_RESET, 30) ? pick(STREAM_RESET, 0, 2)
                                                                           : pick(STREAM_RESET, 20, 250);
        if (reset_plan == RESET_PULSE) begin
          pulse_high_edge = cycle;
          pulse_kind = -1;
          reset_gap = pulse_chain_left > 0 ? 0 : pick(STREAM_RESET, 10, 120);
        end
        reset_wait = 0;
      end
      return;
    end
    if (reset_plan == RESET_PULSE && pulse_chain_left > 0) begin
      pulse_chain_left--;
      start_pulse();
      return;
    end
    if (reset_plan == RESET_NONE || resets_done >= resets_planned || frame_now >= frame_count - 1) begin
      return;
    end
    if (reset_plan == RESET_PULSE) begin
      drive_pulse_at_node_write(started);
      if (started) begin
        return;
      end
    end
    if (reset_gap > 0) begin
      reset_gap--;
      return;
    end
    if (reset_plan == RESET_PULSE) begin
      drive_pulse();
      return;
    end
    if (reset_plan == RESET_MID) begin
      // mid-traffic: a ray on the dispatcher port and leaves out at the tester
      if (reset_trigger == 0) begin
        reset_trigger = pick(STREAM_RESET, frame_rays(frame_now) / 2, 9 * frame_rays(frame_now) / 10);
      end
      if (frame_next_ray < reset_trigger || port_kind != PORT_RAY) begin
        return;
      end
      reset_wait++;
      if (hit_slot < 0 && reset_wait < 200) begin
        return;
      end
      start_reset(mid_lengths[resets_done % 8]);
      reset_trigger = 0;
      return;
    end

    // many: at random points, and now and then straight after the one before
    if (tree_in_dut < 0 || (resets_done == 0 && !frame_started)) begin
      return;
    end
    start_reset(1);
  endtask

  // Pulses: one cycle of rst_n low each, at points of heavy traffic chosen by kind, a few in the tree write,
  // and pairs and rows of them one cycle apart. The reset count of the test goes by frames, as in reset_many.
  task automatic drive_pulse_at_node_write(output bit started);
    started = 1'b0;
    if (pulse_node_resets >= PULSE_NODE_RESETS || port_kind != PORT_NODES) begin
      return;
    end
    if (pulse_node_row < 0) begin
      pulse_node_row = pick(STREAM_RESET, 1, TREE_NODES / 4 - 2);
    end
    if (row_next != pulse_node_row) begin
      return;
    end
    pulse_node_row = -1;
    pulse_node_resets++;
    start_pulse();
    started = 1'b1;
  endtask

  task automatic drive_pulse();
    int draw_kind;
    if (tree_in_dut < 0) begin
      return;
    end
    if (pulse_kind < 0) begin
      draw_kind = pick(STREAM_RESET, 0, 99);
      pulse_kind = draw_kind < 50 ? PULSE_ANY : draw_kind < 65 ? PULSE_HIT : draw_kind < 80 ? PULSE_LEAF
                 : draw_kind < 90 ? PULSE_PAIR : PULSE_TRAIN;
    end

    // heavy traffic first, then the point of the kind; a point that does not come in time is let go
    reset_wait++;
    if (reset_wait < 400) begin
      if (busy_count < PULSE_BUSY) begin
        return;
      end
      if (pulse_kind == PULSE_HIT && !(hit_slot >= 0 && !hit_stale)) begin
        return;
      end
      if (pulse_kind == PULSE_LEAF && !leaf_held) begin
        return;
      end
    end
    if (pulse_kind == PULSE_LEAF) begin
      sink_hold = 2;
    end
    pulse_chain_left = pulse_kind == PULSE_PAIR ? 1 : pulse_kind == PULSE_TRAIN ? pick(STREAM_RESET, 2, 4) : 0;
    start_pulse();
  endtask

  task automatic start_pulse();
    pulse_chain = cycle == pulse_high_edge + 1 ? pulse_chain + 1 : 1;
    if (pulse_chain == 2) begin
      target_count[TARGET_PAIR]++;
    end
    if (pulse_chain == 3) begin
      target_count[TARGET_TRAIN]++;
    end
    pulses++;
    pulses_heavy += int'(busy_count >= PULSE_BUSY);
    start_reset(1);
  endtask

  task automatic start_reset(int length);
    resets_done++;
    reset_hold = length;
    clear_seen = 1'b0;
    rst_n <= 1'b0;
  endtask

  // End of run
  task automatic check_end();
    if (drain_left < 0) begin
      if (dispatch_done && busy_count == 0 && stale_count == 0 && port_kind == PORT_IDLE && hit_slot < 0
          && reset_hold == 0 && rst_s0 && rst_s1 && rst_s2) begin
        drain_left = DRAIN_CYCLES;
      end
      return;
    end
    if (leaf_valid || res_valid) begin
      fail($sformatf("word on an output with every ray finished: leaf_valid %b res_valid %b", leaf_valid, res_valid));
    end
    drain_left--;
    if (drain_left == 0) begin
      finish_run();
    end
  endtask

  task automatic watchdog();
    if (cycle - last_progress > stall_limit) begin
      fail($sformatf("watchdog: no transfer for %0d cycles, %0d rays in flight", stall_limit, busy_count));
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_ray[slot] >= 0) begin
          $display("  slot %0d: ray %0d, %0d of %0d leaves, waiting for hit %b", slot, slot_ray[slot],
                   slot_leaves[slot], ray_leaf_count(slot_ray[slot]), slot_waiting[slot]);
        end
      end
      finish_run();
    end
    if (stop_cycle >= 0 && cycle >= stop_cycle) begin
      finish_run();
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      finish_run();
    end
  endtask

  // Each target of the pulse plan must be hit at least once. The lanes' own are counted only with the probe.
  function automatic string target_name(int target);
    if (target < TARGET_STAGE + 12) begin
      return $sformatf("loop cycle %0d occupied in the reset cycle", target - TARGET_STAGE);
    end
    case (target)
      TARGET_PARK:        return "park write in the reset cycle";
      TARGET_PARK_BEFORE: return "park write in the cycle before the reset cycle";
      TARGET_RETURN:      return "ray into an empty return FIFO in the cycle before the reset cycle";
      TARGET_HIT:         return "hit word taken at edge k or k+1";
      TARGET_LEAF:        return "leaf word waiting at edge k or k+1";
      TARGET_NODES:       return "node-write packet taken at edge k or k+1";
      TARGET_PAIR:        return "pulse one cycle after the one before";
      TARGET_TRAIN:       return "third pulse of a row, each one cycle apart";
      default:            return "unknown";
    endcase
  endfunction

  task automatic report_targets();
    $display("pulses %0d, %0d of them with %0d or more rays in the block", pulses, pulses_heavy, PULSE_BUSY);
    for (int target = 0; target < TARGETS; target++) begin
      if (target < TARGET_INSIDE && !LANE_PROBE) begin
        $display("TARGET %2d      - %s (not counted: no lane probe)", target, target_name(target));
      end else begin
        $display("TARGET %2d %6d %s", target, target_count[target], target_name(target));
        if (target_count[target] == 0) begin
          fail($sformatf("target %0d never hit: %s", target, target_name(target)));
        end
      end
    end
  endtask

  task automatic finish_run();
    real steps_per_cycle;
    int sent;
    if (finished) begin
      return;
    end
    finished = 1'b1;

    // every ray that went in comes out once, unless a reset took it
    sent = 0;
    for (int ray = 0; ray < ray_count; ray++) begin
      if (ray_state[ray] != RAY_WAITING) begin
        sent++;
      end
      if (error_count == 0 && ray_state[ray] == RAY_FLYING) begin
        fail($sformatf("ray %0d never finished", ray));
      end
    end
    if (error_count == 0 && reset_plan == RESET_NONE && rays_done != ray_count) begin
      fail($sformatf("%0d results for %0d rays", rays_done, ray_count));
    end
    if (error_count == 0 && rays_done + rays_lost != sent) begin
      fail($sformatf("%0d rays sent, %0d results and %0d lost", sent, rays_done, rays_lost));
    end

    $display("rays %0d sent, %0d done, %0d lost to %0d resets, %0d not sent", sent, rays_done, rays_lost,
             resets_done, ray_count - sent);
    $display("leaves %0d, hits %0d, stale hits %0d, words taken in at reset edges %0d", leaves_taken, hits_taken,
             stale_taken, words_at_reset);
    if (measure) begin
      steps_per_cycle = window_end > window_start && window_start >= 0
                        ? real'(window_steps) / real'(window_end - window_start) : 0.0;
      $display("steady window: edges %0d to %0d, %0d cycles, %0d rays taken, %0d results",
               window_start, window_end, window_end - window_start, window_rays, window_results);
      $display("FIGURE node_steps_per_cycle %0.3f", steps_per_cycle);
      if (window_end > window_start && window_start >= 0) begin
        $display("FIGURE park_writes_per_cycle %0.3f",
                 real'(window_rays + window_leaves + window_results) / real'(window_end - window_start));
        $display("FIGURE hit_writes_per_cycle %0.3f", real'(window_hits) / real'(window_end - window_start));
      end
    end
    if (first_ray_cycle >= 0 && last_result_cycle >= first_ray_cycle) begin
      $display("FIGURE cycles %0d", last_result_cycle - first_ray_cycle + 1);
    end
    if (reset_plan == RESET_PULSE) begin
      report_targets();
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Lane probe, for the target counts of the pulse plan only: nothing is checked on it, and nothing that the
  // bench drives depends on it. The lanes' inside exists in the RTL alone, so make bench adds the probe with
  // +define+RTU_TB_LANE_PROBE in its file list, and sign-off's runs, which also take netlists, go without it.
  // A lane's reset lands in the first cycle in which its rst is high, the cycle before edge k+2.
`ifdef RTU_TB_LANE_PROBE
  localparam int PROBE_LANES = 4;

  logic [PROBE_LANES-1:0]       probe_rst;
  logic [PROBE_LANES-1:0][11:0] probe_stage;
  logic [PROBE_LANES-1:0]       probe_park;
  logic [PROBE_LANES-1:0]       probe_return;
  bit                           probe_rst_q;
  bit                           probe_park_q;
  bit                           probe_return_q;

  for (genvar lane = 0; lane < PROBE_LANES; lane++) begin : g_probe
    assign probe_rst[lane]    = dut.g_lane[lane].u_lane.rst;
    assign probe_stage[lane]  = {dut.g_lane[lane].u_lane.valid_q, dut.g_lane[lane].u_lane.head_valid};
    assign probe_park[lane]   = dut.g_lane[lane].u_lane.park_write;
    assign probe_return[lane] = dut.g_lane[lane].u_lane.return_write & ~dut.g_lane[lane].u_lane.return_valid;
  end

  initial begin
    probe_rst_q = 1'b1;
    probe_park_q = 1'b0;
    probe_return_q = 1'b0;
  end

  task automatic count_lane_targets();
    logic [11:0] stages;
    if ((|probe_rst) && !probe_rst_q) begin
      stages = '0;
      for (int lane = 0; lane < PROBE_LANES; lane++) begin
        stages |= probe_stage[lane];
      end
      for (int stage = 0; stage < 12; stage++) begin
        target_count[TARGET_STAGE + stage] += int'(stages[stage]);
      end
      target_count[TARGET_PARK] += int'(|probe_park);
      target_count[TARGET_PARK_BEFORE] += int'(probe_park_q);
      target_count[TARGET_RETURN] += int'(probe_return_q);
    end
    probe_rst_q = |probe_rst;
    probe_park_q = |probe_park;
    probe_return_q = |probe_return;
  endtask
`endif

  // Park order, rule 2 of the stack order: a park leaves its lane only once every push that the lane queued
  // before the park has been written. Like the probe it reads the lanes' inside, so it runs in make bench alone.
`ifdef RTU_TB_LANE_PROBE
  localparam int ORDER_DEPTH = 16;

  logic [PROBE_LANES-1:0] order_push_write;
  logic [PROBE_LANES-1:0] order_push_done;
  logic [PROBE_LANES-1:0] order_park_write;
  logic [PROBE_LANES-1:0] order_park_taken;
  longint                 order_queued  [PROBE_LANES];
  longint                 order_written [PROBE_LANES];
  longint                 order_owed    [PROBE_LANES][ORDER_DEPTH];
  int                     order_head    [PROBE_LANES];
  int                     order_count   [PROBE_LANES];

  for (genvar lane = 0; lane < PROBE_LANES; lane++) begin : g_order
    assign order_push_write[lane] = dut.g_lane[lane].u_lane.push_write;
    assign order_push_done[lane]  = dut.g_lane[lane].u_lane.push_done;
    assign order_park_write[lane] = dut.g_lane[lane].u_lane.park_write;
    assign order_park_taken[lane] = dut.g_lane[lane].u_lane.park_valid & dut.g_lane[lane].u_lane.park_ready;
  end

  task automatic check_park_order();
    for (int lane = 0; lane < PROBE_LANES; lane++) begin
      if (probe_rst[lane]) begin
        order_queued[lane] = 0;
        order_written[lane] = 0;
        order_head[lane] = 0;
        order_count[lane] = 0;
        continue;
      end
      if (order_park_taken[lane]) begin
        if (order_count[lane] == 0) begin
          fail($sformatf("lane %0d gave a park that it never wrote", lane));
        end else begin
          if (order_written[lane] < order_owed[lane][order_head[lane]]) begin
            fail($sformatf("lane %0d gave a park with %0d of the pushes queued before it not yet written", lane,
                           order_owed[lane][order_head[lane]] - order_written[lane]));
          end
          order_head[lane] = (order_head[lane] + 1) % ORDER_DEPTH;
          order_count[lane]--;
        end
      end
      if (order_park_write[lane]) begin
        if (order_count[lane] == ORDER_DEPTH) begin
          fail($sformatf("lane %0d holds more parks than the check keeps", lane));
        end else begin
          order_owed[lane][(order_head[lane] + order_count[lane]) % ORDER_DEPTH] = order_queued[lane];
          order_count[lane]++;
        end
      end
      order_queued[lane] += longint'(order_push_write[lane]);
      order_written[lane] += longint'(order_push_done[lane]);
    end
  endtask
`endif

  // One edge: sample what moved, check it, then drive the next cycle
  always @(posedge clk) begin
    bit window_open;
    if (!finished) begin
      cycle++;
`ifdef RTU_TB_LANE_PROBE
      count_lane_targets();
      check_park_order();
`endif
      sample_reset();
      window_open = in_window();
      if (reset_acted) begin
        check_levels();
        first_access_due = 1'b0;
        if (in_reset) begin
          clear_block();
        end else begin
          if (window_open) begin
            window_rays += int'(disp_valid && disp_ready && port_kind == PORT_RAY);
            window_leaves += int'(leaf_valid && leaf_ready);
            window_results += int'(res_valid && res_ready);
            window_hits += int'(hit_valid && hit_ready && !hit_stale);
          end
          if (leaf_valid && !leaf_ready && (!rst_s0 || !rst_s1)) begin
            target_count[TARGET_LEAF]++;
          end
          take_dispatch();
          take_leaf();
          take_hit();
          take_result();
          leaf_held = leaf_valid && !leaf_ready;
          leaf_held_data = leaf_data;
          res_held = res_valid && !res_ready;
          res_held_data = res_data;
        end
      end
      if (!finished) begin
        if (reset_acted) begin
          drive_dispatch();
          drive_tester();
        end
        drive_reset();
        drive_sinks();
        check_end();
        watchdog();
      end
    end
  end

endmodule
