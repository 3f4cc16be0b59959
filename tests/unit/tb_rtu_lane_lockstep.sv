// Lock-step bench: release 1.1's lane and the current lane on the same random stimulus, every output compared

module tb_rtu_lane_lockstep;
  import rtu_pkg::*;

  localparam int CREDITS = 12;

  typedef struct packed {
    logic         issue_ready;
    logic         park_valid;
    park_t        park_payload;
    logic         node_request;
    logic [9:0]   node_index;
    logic         stack_request;
    logic         stack_write;
    logic [5:0]   stack_id;
    logic [2:0]   stack_slot;
    stack_entry_t stack_write_data;
    logic         ray_read;
    logic [5:0]   ray_read_id;
  } lane_ports_t;

  logic         clk;
  logic         rst;
  logic [9:0]   root;
  logic         issue_valid;
  context_t     issue_context;
  logic         park_ready;
  logic         node_grant;
  logic [63:0]  node_data;
  logic         stack_grant;
  stack_entry_t stack_read_data;
  logic         ray_read_allowed;
  ray_row_t     ray_data;
  lane_ports_t  old_ports;
  lane_ports_t  new_ports;

  rtu_lane_r11 #(
    .LANE_CREDITS (CREDITS)
  ) u_old (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (1'b0),
    .root             (root),
    .issue_valid      (issue_valid),
    .issue_ready      (old_ports.issue_ready),
    .issue_context    (issue_context),
    .park_valid       (old_ports.park_valid),
    .park_ready       (park_ready),
    .park_payload     (old_ports.park_payload),
    .node_request     (old_ports.node_request),
    .node_index       (old_ports.node_index),
    .node_grant       (node_grant),
    .node_data        (node_data),
    .stack_request    (old_ports.stack_request),
    .stack_write      (old_ports.stack_write),
    .stack_id         (old_ports.stack_id),
    .stack_slot       (old_ports.stack_slot),
    .stack_write_data (old_ports.stack_write_data),
    .stack_grant      (stack_grant),
    .stack_read_data  (stack_read_data),
    .ray_read         (old_ports.ray_read),
    .ray_read_id      (old_ports.ray_read_id),
    .ray_read_allowed (ray_read_allowed),
    .ray_data         (ray_data)
  );

  rtu_lane #(
    .LANE_CREDITS (CREDITS)
  ) u_new (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (1'b0),
    .root             (root),
    .issue_valid      (issue_valid),
    .issue_ready      (new_ports.issue_ready),
    .issue_context    (issue_context),
    .park_valid       (new_ports.park_valid),
    .park_ready       (park_ready),
    .park_payload     (new_ports.park_payload),
    .node_request     (new_ports.node_request),
    .node_index       (new_ports.node_index),
    .node_grant       (node_grant),
    .node_data        (node_data),
    .stack_request    (new_ports.stack_request),
    .stack_write      (new_ports.stack_write),
    .stack_id         (new_ports.stack_id),
    .stack_slot       (new_ports.stack_slot),
    .stack_write_data (new_ports.stack_write_data),
    .stack_grant      (stack_grant),
    .stack_read_data  (stack_read_data),
    .ray_read         (new_ports.ray_read),
    .ray_read_id      (new_ports.ray_read_id),
    .ray_read_allowed (ray_read_allowed),
    .ray_data         (ray_data)
  );

  // Stimulus generator
  // The bench keeps its own xorshift generator, so a seed gives the same stimulus in every simulator.
  longint unsigned state;

  function automatic logic [31:0] random32();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[63:32];
  endfunction

  function automatic int unsigned below(input int unsigned limit);
    return random32() % limit;
  endfunction

  function automatic bit chance(input int unsigned percent);
    return below(100) < percent;
  endfunction

  // FP32 values: mostly ordinary ones near 1.0, and some zeros, infinities, NaNs and subnormals
  function automatic logic [31:0] random_float(input int unsigned special_percent);
    logic [31:0] word;
    word = random32();
    if (chance(special_percent)) begin
      case (below(5))
        0: word = {word[31], 31'd0};
        1: word = {word[31], 8'hff, 23'd0};
        2: word = {word[31], 8'hff, word[22:1], 1'b1};
        3: word = {word[31], 8'h00, word[22:0]};
        default: word = {word[31], 8'(120 + below(16)), word[22:0]};
      endcase
    end else begin
      word[31] = chance(10);
      word[30:23] = 8'(124 + below(6));
    end
    return word;
  endfunction

  // Positive value with a biased exponent in [low, low + span)
  function automatic logic [31:0] range_float(input int unsigned low, input int unsigned span);
    logic [31:0] word;
    word = random32();
    return {1'b0, 8'(low + below(span)), word[22:0]};
  endfunction

  // Traffic mode, changed every few hundred cycles
  int unsigned mode_left;
  int unsigned issue_percent;
  int unsigned node_grant_percent;
  int unsigned stack_grant_percent;
  int unsigned allowed_percent;
  int unsigned leaf_percent;
  int unsigned special_percent;
  int unsigned park_ready_percent;
  int unsigned park_stall_left;
  int unsigned node_stall_left;
  bit          deep;

  task automatic new_mode();
    int unsigned kinds [4] = '{100, 60, 20, 0};
    mode_left = 50 + below(1500);
    deep = chance(40);
    issue_percent = kinds[below(3)];
    node_grant_percent = chance(25) ? kinds[below(4)] : 70 + below(31);
    stack_grant_percent = chance(25) ? kinds[below(4)] : 50 + below(51);
    allowed_percent = chance(70) ? 95 : 60 + below(40);
    leaf_percent = chance(30) ? 25 : 1 + below(8);
    special_percent = chance(50) ? 2 : 15;
    park_ready_percent = kinds[below(3)];
    park_ready_percent += 5 * below(2);
  endtask

  function automatic context_t random_context();
    context_t word;
    word.id = 6'(random32());
    word.op = chance(25) ? OP_POP : OP_STEP;
    word.node = 10'(random32());
    if (deep) begin
      word.t_near = range_float(121, 3);
      word.t_far = range_float(131, 2);
      word.tmax = range_float(132, 2);
    end else begin
      word.t_near = random_float(special_percent);
      word.t_far = chance(5) ? word.t_near : random_float(special_percent);
      word.tmax = chance(5) ? word.t_far : random_float(special_percent);
    end
    word.top = 3'(random32());
    word.count = 4'(below(STACK_DEPTH + 1));
    // a step at STEP_LIMIT - 1 and a pop at STEP_LIMIT park with the error bit
    case (below(4))
      0: word.steps = 13'(STEP_LIMIT - 1 - below(12) + int'(word.op == OP_POP));
      1: word.steps = 13'(STEP_LIMIT - 1 - below(3));
      default: word.steps = 13'(below(64));
    endcase
    return word;
  endfunction

  function automatic logic [63:0] random_node();
    logic [63:0] word;
    word[63:62] = chance(leaf_percent) ? NODE_LEAF : 2'(below(3));
    word[61:32] = 30'(random32());
    word[31:0] = deep ? range_float(127, 2) : random_float(special_percent);
    return word;
  endfunction

  // A deep walk's split lies inside every ray's interval, so each step pushes its far child
  function automatic ray_row_t random_ray();
    ray_row_t row;
    if (deep) begin
      row.tmax = range_float(132, 2);
      row.tmin = range_float(121, 3);
      row.recip_x = range_float(127, 2);
      row.recip_y = range_float(127, 2);
      row.recip_z = range_float(127, 2);
      row.origin_x = range_float(121, 3);
      row.origin_y = range_float(121, 3);
      row.origin_z = range_float(121, 3);
      return row;
    end
    row.tmax = random_float(special_percent);
    row.tmin = random_float(special_percent);
    row.recip_z = random_float(special_percent);
    row.recip_y = random_float(special_percent);
    row.recip_x = random_float(special_percent);
    row.origin_z = random_float(special_percent);
    row.origin_y = random_float(special_percent);
    row.origin_x = random_float(special_percent);
    return row;
  endfunction

  // Comparison
  longint unsigned cycle;

  task automatic compare(input string port, input logic [255:0] old_value, input logic [255:0] new_value);
    if (old_value !== new_value) begin
      $display("MISMATCH cycle %0d port %s: release 1.1 %0h, release 1.2 %0h", cycle, port, old_value, new_value);
      $display("LANE FAIL");
      $fatal(1, "lane outputs differ");
    end
  endtask

  // The table reads the park word only with park_valid. Release 1.1 shows a stale queue entry there otherwise
  // and release 1.2 the current content of a stale index, so the payload is compared while valid and any
  // other difference is only counted.
  longint unsigned idle_payload_differs;

  // The stack unit takes the write data only from a lane that asks to write. A reset loads the push queue's
  // head register from whatever the cycle-11 registers hold, which differs between the two lanes, so the
  // data are compared while a write is asked for and other differences are only counted.
  longint unsigned idle_write_data_differs;

  task automatic compare_ports();
    compare("issue_ready", 256'(old_ports.issue_ready), 256'(new_ports.issue_ready));
    compare("park_valid", 256'(old_ports.park_valid), 256'(new_ports.park_valid));
    if (old_ports.park_valid === 1'b1) begin
      compare("park_payload", 256'(old_ports.park_payload), 256'(new_ports.park_payload));
    end else if (old_ports.park_payload !== new_ports.park_payload) begin
      idle_payload_differs++;
    end
    compare("node_request", 256'(old_ports.node_request), 256'(new_ports.node_request));
    compare("node_index", 256'(old_ports.node_index), 256'(new_ports.node_index));
    compare("stack_request", 256'(old_ports.stack_request), 256'(new_ports.stack_request));
    compare("stack_write", 256'(old_ports.stack_write), 256'(new_ports.stack_write));
    compare("stack_id", 256'(old_ports.stack_id), 256'(new_ports.stack_id));
    compare("stack_slot", 256'(old_ports.stack_slot), 256'(new_ports.stack_slot));
    if ((old_ports.stack_request & old_ports.stack_write) === 1'b1) begin
      compare("stack_write_data", 256'(old_ports.stack_write_data), 256'(new_ports.stack_write_data));
    end else if (old_ports.stack_write_data !== new_ports.stack_write_data) begin
      idle_write_data_differs++;
    end
    compare("ray_read", 256'(old_ports.ray_read), 256'(new_ports.ray_read));
    compare("ray_read_id", 256'(old_ports.ray_read_id), 256'(new_ports.ray_read_id));
  endtask

  // Coverage
  longint unsigned issues;
  longint unsigned parks;
  longint unsigned resets;
  longint unsigned reset_cycles;
  longint unsigned resets_both_queues;
  longint unsigned return_full_old;
  longint unsigned return_full_new;
  longint unsigned park_full_old;
  longint unsigned park_full_new;
  longint unsigned credits_full;
  longint unsigned parks_pending;
  longint unsigned parks_held;
  longint unsigned issue_with_park;
  longint unsigned index_reused;
  longint unsigned head_bypass;
  longint unsigned error_parks;
  longint unsigned leaf_parks;
  longint unsigned finish_parks;
  longint unsigned pushes;
  longint unsigned pops;
  longint unsigned push_full;
  logic [CREDITS-1:0] indices_taken;
  logic                      park_taken_before;
  logic [$clog2(CREDITS)-1:0] park_index_before;
  logic                      rst_before;

  task automatic count_coverage();
    logic issue_take;
    logic park_taken;
    issue_take = issue_valid & new_ports.issue_ready;
    park_taken = new_ports.park_valid & park_ready;
    if (rst) begin
      reset_cycles++;
      if (!rst_before) begin
        resets++;
        if (u_new.return_valid && (|u_new.u_park.valid_q)) begin
          resets_both_queues++;
        end
      end
    end
    if (u_old.u_return.level == 4'(CREDITS)) return_full_old++;
    if (u_new.u_store.level_q == 4'(CREDITS)) return_full_new++;
    if (&u_old.u_park.valid_q) park_full_old++;
    if (&u_new.u_park.valid_q) park_full_new++;
    if (u_new.park_write && u_new.push_level != 0) parks_pending++;
    if (!rst && (|(u_new.u_park.read_pointer_q & u_new.u_park.valid_q & ~u_new.u_park.ready_q))) parks_held++;
    if (u_new.park_write && u_new.error_11) error_parks++;
    if (u_new.park_write && !u_new.error_11 && u_new.park_kind_11 == PARK_LEAF) leaf_parks++;
    if (u_new.park_write && !u_new.error_11 && u_new.park_kind_11 == PARK_FINISH) finish_parks++;
    if (!rst && u_new.u_store.head_from_write) head_bypass++;
    if (!rst && u_new.push_done) pushes++;
    if (!rst && u_new.pop_request && stack_grant) pops++;
    if (!rst && !u_new.push_room) push_full++;
    if (issue_take) begin
      issues++;
      indices_taken[u_new.free_index] = 1'b1;
      if (park_taken_before && u_new.free_index == park_index_before) index_reused++;
    end
    if (park_taken) parks++;
    if (issue_take && park_taken) issue_with_park++;
    park_taken_before = park_taken & ~rst;
    park_index_before = u_new.park_index;
    rst_before = rst;
  endtask

  // Clock
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Each cycle: free inputs one unit after the edge, issue and grants one unit later from the requests, then the
  // comparison. The credit count follows the scheduler's: +1 at an issue taken, -1 at a park taken.
  longint unsigned cycles;
  int unsigned     seed;
  int unsigned     credits;
  int unsigned     reset_left;
  longint unsigned trace_cycles;
  int unsigned     reset_draw;
  bit              stall_draw;
  bit              issue_draw;
  bit              node_draw;
  bit              stack_draw;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace=%d", trace_cycles)) trace_cycles = 0;
    state = 64'h9e3779b97f4a7c15 ^ (64'(seed) << 20) ^ 64'(seed);
    repeat (8) void'(random32());

    idle_payload_differs = 0;
    idle_write_data_differs = 0;
    issues = 0; parks = 0; resets = 0; reset_cycles = 0; resets_both_queues = 0;
    return_full_old = 0; return_full_new = 0; park_full_old = 0; park_full_new = 0; credits_full = 0;
    parks_pending = 0; parks_held = 0; issue_with_park = 0; index_reused = 0; head_bypass = 0;
    error_parks = 0; leaf_parks = 0; finish_parks = 0; pushes = 0; pops = 0; push_full = 0;
    indices_taken = '0;
    park_taken_before = 1'b0;
    park_index_before = '0;
    rst_before = 1'b0;

    new_mode();
    park_stall_left = 0;
    node_stall_left = 0;
    credits = 0;
    reset_left = 3;
    root = 10'(random32());
    issue_valid = 1'b0;
    node_grant = 1'b0;
    stack_grant = 1'b0;

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #1;

      // reset, one cycle or longer, now and then in mid-traffic
      reset_draw = below(4000);
      if (reset_left == 0 && reset_draw == 0) begin
        reset_left = chance(60) ? 1 : 2 + below(20);
        if (chance(50)) root = 10'(random32());
      end
      rst = reset_left != 0;
      if (reset_left != 0) reset_left--;

      if (mode_left == 0) new_mode();
      mode_left--;

      // park_ready: random, with stretches of up to 60 cycles low
      stall_draw = chance(2);
      if (park_stall_left == 0 && stall_draw) park_stall_left = 1 + below(60);
      if (park_stall_left != 0) begin
        park_ready = 1'b0;
        park_stall_left--;
      end else begin
        park_ready = chance(park_ready_percent);
      end

      // node grants withheld for up to 80 cycles, so returned rays pile up behind the head
      stall_draw = below(400) == 0;
      if (node_stall_left == 0 && stall_draw) node_stall_left = 1 + below(80);
      if (node_stall_left != 0) node_stall_left--;

      ray_read_allowed = chance(allowed_percent);
      issue_context = random_context();
      node_data = random_node();
      stack_read_data.node = 10'(random32());
      stack_read_data.t_far = deep ? range_float(129, 3) : random_float(special_percent);
      ray_data = random_ray();
      #1;

      issue_draw = chance(issue_percent);
      node_draw = chance(node_grant_percent);
      stack_draw = chance(stack_grant_percent);
      issue_valid = !rst && credits < CREDITS && new_ports.issue_ready === 1'b1 && issue_draw;
      node_grant = (new_ports.node_request & old_ports.node_request) === 1'b1 && node_stall_left == 0 && node_draw;
      stack_grant = (new_ports.stack_request & old_ports.stack_request) === 1'b1 && stack_draw;
      #1;

      if (cycle < trace_cycles) begin
        $display("TRACE %0d rst %b issue %b/%b park %b/%b node %b/%b stack %b/%b state %h", cycle, rst, issue_valid,
                 new_ports.issue_ready, new_ports.park_valid, park_ready, new_ports.node_request, node_grant,
                 new_ports.stack_request, stack_grant, state);
      end
      compare_ports();
      count_coverage();
      if (credits == CREDITS) credits_full++;

      if (rst) begin
        credits = 0;
      end else begin
        if (issue_valid && new_ports.issue_ready) credits++;
        if (new_ports.park_valid && park_ready) credits--;
      end
    end

    $display("COVERAGE cycles %0d", cycles);
    $display("COVERAGE issues %0d", issues);
    $display("COVERAGE parks_taken %0d", parks);
    $display("COVERAGE parks_leaf %0d", leaf_parks);
    $display("COVERAGE parks_finish %0d", finish_parks);
    $display("COVERAGE parks_step_limit %0d", error_parks);
    $display("COVERAGE pushes_written %0d", pushes);
    $display("COVERAGE pops_granted %0d", pops);
    $display("COVERAGE cycles_credits_at_12 %0d", credits_full);
    $display("COVERAGE cycles_return_queue_at_12 %0d (release 1.1 %0d)", return_full_new, return_full_old);
    $display("COVERAGE cycles_park_queue_full %0d (release 1.1 %0d)", park_full_new, park_full_old);
    $display("COVERAGE cycles_push_queue_at_limit %0d", push_full);
    $display("COVERAGE parks_with_pending_pushes %0d", parks_pending);
    $display("COVERAGE cycles_park_held_by_pushes %0d", parks_held);
    $display("COVERAGE head_loads_from_cycle_11 %0d", head_bypass);
    $display("COVERAGE issue_and_park_in_one_cycle %0d", issue_with_park);
    $display("COVERAGE index_reused_next_cycle %0d", index_reused);
    $display("COVERAGE indices_taken %b", indices_taken);
    $display("COVERAGE resets %0d (%0d cycles)", resets, reset_cycles);
    $display("COVERAGE resets_with_both_queues_busy %0d", resets_both_queues);
    $display("COVERAGE idle_park_payload_differs %0d", idle_payload_differs);
    $display("COVERAGE idle_stack_write_data_differs %0d", idle_write_data_differs);
    $display("LANE PASS");
    $finish;
  end

endmodule
