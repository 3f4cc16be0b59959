// Traversal lane: one step or pop per cycle through a 12-cycle loop.
// The head of the lane is the return queue's first ray, or else the new-ray register. A step head asks for its
// node bank and reads its ray row, a pop head reads its stack top, and the head moves on when it is granted.
// Node and ray data arrive in cycle 2, cycles 3 to 7 compute t_split = (split - origin) * recip, and cycles 8
// to 10 compare, clip and decide. Each ray owns one entry of the context store from issue until its park is
// taken. At the end of cycle 10 it writes its next context there, and in cycle 11 its entry index goes into
// the return queue, with a push of its far child if it has one, or into the park queue.
module rtu_lane
  import rtu_pkg::*;
#(
  parameter int LANE_CREDITS = 12
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic [9:0]   root,

  // scheduler
  input  logic         issue_valid,
  output logic         issue_ready,
  input  context_t     issue_context,
  output logic         park_valid,
  input  logic         park_ready,
  output park_t        park_payload,

  // node banks
  output logic         node_request,
  output logic [9:0]   node_index,
  input  logic         node_grant,
  input  logic [63:0]  node_data,

  // stack
  output logic         stack_request,
  output logic         stack_write,
  output logic [5:0]   stack_id,
  output logic [2:0]   stack_slot,
  output stack_entry_t stack_write_data,
  input  logic         stack_grant,
  input  stack_entry_t stack_read_data,

  // ray store
  output logic         ray_read,
  output logic [5:0]   ray_read_id,
  input  logic         ray_read_allowed,
  input  ray_row_t     ray_data
);

  localparam int PUSH_DEPTH  = 16;
  localparam int PUSH_LIMIT  = 4;
  localparam int PUSH_LEVEL  = 5;
  localparam int INDEX_WIDTH = $clog2(LANE_CREDITS);

  // A ray between cycles 3 and 10. Some fields are reused by the kinds that do not need them. The ID and
  // steps stay behind in the context store.
  typedef struct packed {
    logic        op;
    logic        leaf;
    logic        limit;       // the step limit ends this step or pop
    logic        recip_sign;
    logic [9:0]  node;        // split: lower child, leaf: the leaf itself, pop: node of the popped entry
    logic [31:0] t_near;      // pop: end of the popped entry
    logic [31:0] t_far;
    logic [31:0] tmax;        // leaf: primitive count and first primitive
    logic [2:0]  top;
    logic [3:0]  count;
    logic [INDEX_WIDTH-1:0] index;
  } flight_t;

  typedef struct packed {
    logic [5:0]   id;
    logic [2:0]   slot;
    stack_entry_t entry;
  } push_t;

  logic [11:1] valid_q;

  // cycle 0: head and requests

  logic                   return_write;
  logic                   return_read;
  logic                   return_valid;
  context_t               return_head;
  logic [INDEX_WIDTH-1:0] return_head_index;
  logic                   store_early_write;
  logic [12:0]            store_early_steps;
  logic                   store_write;
  logic [INDEX_WIDTH-1:0] store_write_index;
  context_t               store_write_data;
  logic [5:0]             id_11;
  context_t               context_2;
  logic [INDEX_WIDTH-1:0] index_2;
  logic [INDEX_WIDTH-1:0] index_11;
  logic [INDEX_WIDTH-1:0] park_index;
  context_t               park_context;

  rtu_context_store #(
    .DEPTH (LANE_CREDITS)
  ) u_store (
    .clk               (clk),
    .rst               (rst),
    .test_enable       (test_enable),
    .early_write_valid (store_early_write),
    .early_write_index (index_2),
    .early_write_id    (context_2.id),
    .early_write_steps (store_early_steps),
    .write_valid       (store_write),
    .write_index       (store_write_index),
    .write_data        (store_write_data),
    .id_index          (index_11),
    .id                (id_11),
    .return_write      (return_write),
    .return_index      (index_11),
    .return_read       (return_read),
    .return_valid      (return_valid),
    .return_head       (return_head),
    .return_head_index (return_head_index),
    .park_index        (park_index),
    .park_context      (park_context)
  );

  // free entries
  // An entry is taken at issue and given back at the edge at which the table takes the ray's park. The
  // scheduler's credits keep at least one entry free whenever it can issue.
  logic [LANE_CREDITS-1:0] free_q;
  logic [INDEX_WIDTH-1:0]  free_index;
  logic                    park_taken;

  always_comb begin
    free_index = '0;
    for (int i = LANE_CREDITS - 1; i >= 0; i--) begin
      if (free_q[i]) begin
        free_index = INDEX_WIDTH'(i);
      end
    end
  end

  // new-ray register
  logic                   new_valid_q;
  context_t               new_context_q;
  logic [INDEX_WIDTH-1:0] new_index_q;
  logic                   issue_take;
  logic                   new_clk;
  logic                   advance;

  assign issue_ready = ~new_valid_q & ~rst;
  assign issue_take = issue_valid & issue_ready;

  rtu_clock_gate u_new_gate (
    .clk         (clk),
    .enable      (issue_take | rst),
    .test_enable (test_enable),
    .gated_clk   (new_clk)
  );

  always_ff @(posedge new_clk) begin
    new_context_q <= issue_context;
    new_index_q   <= free_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_q <= '1;
    end else begin
      for (int i = 0; i < LANE_CREDITS; i++) begin
        if (issue_take & (free_index == INDEX_WIDTH'(i))) begin
          free_q[i] <= 1'b0;
        end else if (park_taken & (park_index == INDEX_WIDTH'(i))) begin
          free_q[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      new_valid_q <= 1'b0;
    end else begin
      new_valid_q <= issue_take | (new_valid_q & ~(advance & ~return_valid));
    end
  end

  // head
  context_t               head;
  logic [INDEX_WIDTH-1:0] head_index;
  logic                   head_valid;
  logic                   head_step;
  logic                   head_pop_stack;
  logic                   head_pop_free;

  assign head = return_valid ? return_head : new_context_q;
  assign head_index = return_valid ? return_head_index : new_index_q;
  assign head_valid = return_valid | new_valid_q;
  assign head_step = head_valid & (head.op == OP_STEP);
  assign head_pop_stack = head_valid & (head.op == OP_POP) & (head.count != 4'd0);
  assign head_pop_free = head_valid & (head.op == OP_POP) & (head.count == 4'd0);

  // push queue state seen by the head
  logic                  push_valid;
  push_t                 push_head;
  logic [PUSH_LEVEL-1:0] push_level;
  logic                  push_room;
  logic                  push_done;
  logic                  push_write;
  push_t                 push_write_data;

  // requests
  logic pop_request;

  assign node_request = head_step & push_room & ray_read_allowed & ~rst;
  assign node_index = head.node;
  assign ray_read = node_request & node_grant;
  assign ray_read_id = head.id;

  // Pushes go first, and a pop waits for an empty push queue, so the lane's stack accesses stay in order.
  assign pop_request = head_pop_stack & ~push_valid & ~rst;
  assign stack_request = (push_valid & ~rst) | pop_request;
  assign stack_write = push_valid;
  assign stack_id = push_valid ? push_head.id : head.id;
  assign stack_slot = push_valid ? push_head.slot : head.top;
  assign stack_write_data = push_head.entry;
  assign push_done = push_valid & stack_grant;

  // The park queue counts written pushes a cycle late, which keeps the stack grant out of its counters.
  // The room flag is a register too, built from the push queue level after this edge.
  logic                  push_done_q;
  logic [PUSH_LEVEL-1:0] push_level_written;

  assign push_level_written = push_level + PUSH_LEVEL'(push_write);

  always_ff @(posedge clk) begin
    if (rst) begin
      push_done_q <= 1'b0;
      push_room   <= 1'b1;
    end else begin
      push_done_q <= push_done;
      if (push_done) begin
        push_room <= (push_level_written <= PUSH_LEVEL'(PUSH_LIMIT));
      end else begin
        push_room <= (push_level_written < PUSH_LEVEL'(PUSH_LIMIT));
      end
    end
  end

  assign advance = ray_read | (pop_request & stack_grant) | (head_pop_free & push_room & ~rst);
  assign return_read = advance & return_valid;

  // cycles 1 and 2: SRAM read, then decode

  context_t               context_1;
  logic [INDEX_WIDTH-1:0] index_1;
  logic                   stage_clk;

  // One gate serves stages 1 to 11 and is open while any of them holds a ray. Gates of their own put
  // neighbouring stages on unshared branches of the tree, and every copy from one stage to the next then
  // needed a hold buffer. A stage that loads while empty changes nothing, since each is read only with its valid.
  rtu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance | (|valid_q[10:1]) | rst),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    context_1 <= head;
    index_1   <= head_index;
  end

  // The kit's small flops have an inverted output only, so stages 2 to 10 store true and complement in turn and
  // a copy from one stage to the next needs no inverter. Stage 2 and the even flight stages hold the complement.
  context_t context_2_inverted;

  always_ff @(posedge stage_clk) begin
    context_2_inverted <= ~context_1;
    index_2            <= index_1;
  end

  assign context_2 = ~context_2_inverted;

  // node decode and axis select
  logic [1:0]  node_kind;
  logic        node_leaf;
  logic [31:0] origin_axis;
  logic [31:0] recip_axis;
  flight_t     flight_2;

  assign node_kind = node_data[63:62];
  assign node_leaf = node_kind == NODE_LEAF;

  assign origin_axis = ((node_kind == 2'd0) ? ray_data.origin_x : 32'd0)
                     | ((node_kind == 2'd1) ? ray_data.origin_y : 32'd0)
                     | ((node_kind == 2'd2) ? ray_data.origin_z : 32'd0);
  assign recip_axis = ((node_kind == 2'd0) ? ray_data.recip_x : 32'd0)
                    | ((node_kind == 2'd1) ? ray_data.recip_y : 32'd0)
                    | ((node_kind == 2'd2) ? ray_data.recip_z : 32'd0);

  always_comb begin
    flight_2.op = context_2.op;
    flight_2.t_far = context_2.t_far;
    flight_2.top = context_2.top;
    flight_2.count = context_2.count;
    flight_2.index = index_2;
    if (context_2.op == OP_STEP) begin
      flight_2.leaf = node_leaf;
      flight_2.recip_sign = recip_axis[31];
      flight_2.node = node_leaf ? context_2.node : node_data[41:32];
      flight_2.t_near = context_2.t_near;
      flight_2.tmax = node_leaf ? {1'b0, node_data[30:0]} : context_2.tmax;
      flight_2.limit = context_2.steps == 13'(STEP_LIMIT - 1);
    end else begin
      flight_2.leaf = 1'b0;
      flight_2.recip_sign = 1'b0;
      flight_2.node = (context_2.count != 4'd0) ? stack_read_data.node : context_2.node;
      flight_2.t_near = (context_2.count != 4'd0) ? stack_read_data.t_far : context_2.t_far;
      flight_2.tmax = context_2.tmax;
      flight_2.limit = context_2.steps == 13'(STEP_LIMIT);
    end
  end

  // end of cycle 2: the ID and the new step count go into the ray's entry
  assign store_early_write = valid_q[2];
  assign store_early_steps = context_2.steps + 13'(context_2.op == OP_STEP);

  // cycles 3 to 10: ray in flight

  flight_t [10:3] flight_q;

  for (genvar s = 3; s <= 10; s++) begin : g_flight
    flight_t flight_in;

    if (s == 3) begin : g_first
      assign flight_in = flight_2;
    end else begin : g_next
      assign flight_in = flight_q[s-1];
    end

    if (s % 2 == 0) begin : g_inverted
      flight_t flight_stage_inverted_q;

      always_ff @(posedge stage_clk) begin
        flight_stage_inverted_q <= ~flight_in;
      end

      assign flight_q[s] = ~flight_stage_inverted_q;
    end else begin : g_true
      flight_t flight_stage_q;

      always_ff @(posedge stage_clk) begin
        flight_stage_q <= flight_in;
      end

      assign flight_q[s] = flight_stage_q;
    end
  end

  // only split steps start the adder and the multiplier
  logic split_3;
  logic split_5;

  assign split_3 = valid_q[3] & (flight_q[3].op == OP_STEP) & ~flight_q[3].leaf;
  assign split_5 = valid_q[5] & (flight_q[5].op == OP_STEP) & ~flight_q[5].leaf;

  // cycles 3 and 4: split - origin
  logic [31:0] position_3;
  logic [31:0] origin_3;
  logic [31:0] recip_3;
  logic [31:0] recip_4;
  logic [31:0] recip_5;
  logic [31:0] difference_5;
  logic        difference_valid_5;

  always_ff @(posedge stage_clk) begin
    position_3 <= node_data[31:0];
    origin_3   <= origin_axis;
    recip_3    <= recip_axis;
  end

  always_ff @(posedge stage_clk) begin
    recip_4 <= recip_3;
  end

  always_ff @(posedge stage_clk) begin
    recip_5 <= recip_4;
  end

  rtu_fadd u_fadd (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .in_valid    (split_3),
    .a           (position_3),
    .b           ({~origin_3[31], origin_3[30:0]}),
    .out_valid   (difference_valid_5),
    .sum         (difference_5)
  );

  // cycles 5 to 7: times recip
  logic [31:0] t_split_8;
  logic        t_split_valid_8;

  rtu_fmul u_fmul (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .in_valid    (split_5),
    .a           (difference_5),
    .b           (recip_5),
    .out_valid   (t_split_valid_8),
    .product     (t_split_8)
  );

  // cycle 8: compares
  // A step compares A: t_split < t_far, B: t_near < t_split, C: t_near < t_far.
  // A pop compares A: t_far < tmax, B: tmax < f, C: t_far < f, with f in the t_near field.
  logic [31:0] a_left;
  logic [31:0] a_right;
  logic [31:0] b_left;
  logic [31:0] b_right;
  logic [31:0] c_left;
  logic [31:0] c_right;
  logic        a_lt;
  logic        b_lt;
  logic        c_lt;

  // The operand selects get their own copies of the op bit, which keeps a buffer tree off the compare path.
  logic [5:0] pop_8;

  always_ff @(posedge stage_clk) begin
    pop_8 <= {6{flight_q[7].op == OP_POP}};
  end

  assign a_left  = pop_8[0] ? flight_q[8].t_far  : t_split_8;
  assign a_right = pop_8[1] ? flight_q[8].tmax   : flight_q[8].t_far;
  assign b_left  = pop_8[2] ? flight_q[8].tmax   : flight_q[8].t_near;
  assign b_right = pop_8[3] ? flight_q[8].t_near : t_split_8;
  assign c_left  = pop_8[4] ? flight_q[8].t_far  : flight_q[8].t_near;
  assign c_right = pop_8[5] ? flight_q[8].t_near : flight_q[8].t_far;

  rtu_fcmp u_compare_a (
    .a        (a_left),
    .b        (a_right),
    .lt       (a_lt),
    .gt       (),
    .a_is_nan (),
    .b_is_nan (),
    .minimum  (),
    .maximum  ()
  );

  rtu_fcmp u_compare_b (
    .a        (b_left),
    .b        (b_right),
    .lt       (b_lt),
    .gt       (),
    .a_is_nan (),
    .b_is_nan (),
    .minimum  (),
    .maximum  ()
  );

  rtu_fcmp u_compare_c (
    .a        (c_left),
    .b        (c_right),
    .lt       (c_lt),
    .gt       (),
    .a_is_nan (),
    .b_is_nan (),
    .minimum  (),
    .maximum  ()
  );

  logic [31:0] t_split_9;
  logic        a_9;
  logic        b_9;
  logic        c_9;

  always_ff @(posedge stage_clk) begin
    t_split_9 <= t_split_8;
    a_9       <= a_lt;
    b_9       <= b_lt;
    c_9       <= c_lt;
  end

  // cycle 9: clip and order
  // For a pop, near_end is min(f, tmax), near_ok says whether [t_far, near_end] is non-empty, and live
  // whether [t_far, tmax] is. Inputs are flushed upstream, so plain selects match the FP32 min and max.
  logic [9:0]  upper_child;
  logic [9:0]  near_child_10;
  logic [9:0]  far_child_10;
  logic [31:0] near_end_10;
  logic [31:0] far_start_10;
  logic        near_ok_10;
  logic        far_ok_10;
  logic        live_10;

  assign upper_child = flight_q[9].node + 10'd1;

  always_ff @(posedge stage_clk) begin
    near_child_10 <= flight_q[9].recip_sign ? upper_child : flight_q[9].node;
    far_child_10  <= flight_q[9].recip_sign ? flight_q[9].node : upper_child;
    far_start_10  <= b_9 ? t_split_9 : flight_q[9].t_near;
    far_ok_10     <= b_9 ? a_9 : c_9;
    live_10       <= a_9;
    if (flight_q[9].op == OP_STEP) begin
      near_end_10 <= a_9 ? t_split_9 : flight_q[9].t_far;
      near_ok_10  <= a_9 ? b_9 : c_9;
    end else begin
      near_end_10 <= b_9 ? flight_q[9].tmax : flight_q[9].t_near;
      near_ok_10  <= b_9 ? a_9 : c_9;
    end
  end

  // cycle 10: decide

  context_t    next_10;
  logic        do_return_10;
  logic        do_push_10;
  logic        do_park_10;
  logic        park_kind_10;
  logic        error_10;

  always_comb begin
    next_10.id = '0;
    next_10.op = OP_STEP;
    next_10.node = flight_q[10].node;
    next_10.t_near = flight_q[10].t_near;
    next_10.t_far = flight_q[10].t_far;
    next_10.tmax = flight_q[10].tmax;
    next_10.top = flight_q[10].top;
    next_10.count = flight_q[10].count;
    next_10.steps = '0;
    do_return_10 = 1'b0;
    do_push_10 = 1'b0;
    do_park_10 = 1'b0;
    park_kind_10 = PARK_FINISH;
    error_10 = 1'b0;

    if (flight_q[10].op == OP_STEP) begin
      if (flight_q[10].leaf) begin
        do_park_10 = 1'b1;
        park_kind_10 = PARK_LEAF;
      end else if (flight_q[10].limit) begin
        do_park_10 = 1'b1;
        error_10 = 1'b1;
      end else if (near_ok_10) begin
        do_return_10 = 1'b1;
        next_10.node = near_child_10;
        next_10.t_far = near_end_10;
        if (far_ok_10) begin
          do_push_10 = 1'b1;
          next_10.top = flight_q[10].top + 3'd1;
          next_10.count = (flight_q[10].count == 4'(STACK_DEPTH)) ? flight_q[10].count : flight_q[10].count + 4'd1;
        end
      end else if (far_ok_10) begin
        do_return_10 = 1'b1;
        next_10.node = far_child_10;
        next_10.t_near = far_start_10;
      end else begin
        do_return_10 = 1'b1;
        next_10.op = OP_POP;
        next_10.t_near = flight_q[10].t_far;
      end
    end else begin
      next_10.t_near = flight_q[10].t_far;
      if (flight_q[10].limit) begin
        do_park_10 = 1'b1;
        error_10 = 1'b1;
      end else if (!live_10) begin
        do_park_10 = 1'b1;
      end else if (flight_q[10].count == 4'd0) begin
        do_return_10 = 1'b1;
        next_10.node = root;
        next_10.t_far = flight_q[10].tmax;
      end else begin
        do_return_10 = 1'b1;
        next_10.top = flight_q[10].top - 3'd1;
        next_10.count = flight_q[10].count - 4'd1;
        if (near_ok_10) begin
          next_10.t_far = near_end_10;
        end else begin
          next_10.op = OP_POP;
        end
      end
    end
  end

  // end of cycle 10: every ray writes its next context into its own entry, all but the ID and steps
  assign store_write = valid_q[10];
  assign store_write_index = flight_q[10].index;
  assign store_write_data = next_10;

  // cycle 11: queue writes

  logic [2:0]  top_11;
  logic [9:0]  push_node_11;
  logic [31:0] push_end_11;
  logic        do_return_11;
  logic        do_push_11;
  logic        do_park_11;
  logic        park_kind_11;
  logic        error_11;

  always_ff @(posedge stage_clk) begin
    index_11     <= flight_q[10].index;
    top_11       <= next_10.top;
    push_node_11 <= far_child_10;
    push_end_11  <= flight_q[10].t_far;
    do_return_11 <= do_return_10;
    do_push_11   <= do_push_10;
    do_park_11   <= do_park_10;
    park_kind_11 <= park_kind_10;
    error_11     <= error_10;
  end

  assign return_write = valid_q[11] & do_return_11;

  // push queue
  assign push_write = valid_q[11] & do_push_11;
  assign push_write_data.id = id_11;
  assign push_write_data.slot = top_11;
  assign push_write_data.entry.node = push_node_11;
  assign push_write_data.entry.t_far = push_end_11;

  rtu_fifo #(
    .WIDTH ($bits(push_t)),
    .DEPTH (PUSH_DEPTH)
  ) u_push (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .write_valid (push_write),
    .write_data  (push_write_data),
    .read        (push_done),
    .read_valid  (push_valid),
    .read_data   (push_head),
    .level       (push_level)
  );

  // park queue
  // The queue holds the park's kind, error bit, ID and entry index, and the rest of the park word is read from
  // the entry. The ID stays in the queue because the table decodes it into its slot enables late in the cycle.
  logic                     park_write;
  logic [INDEX_WIDTH+7:0]   park_queue_head;

  assign park_write = valid_q[11] & do_park_11;

  rtu_park_queue #(
    .WIDTH         (INDEX_WIDTH + 8),
    .DEPTH         (LANE_CREDITS),
    .PENDING_WIDTH (PUSH_LEVEL)
  ) u_park (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_enable),
    .write_valid   (park_write),
    .write_payload ({park_kind_11, error_11, id_11, index_11}),
    .write_pending (push_level),
    .push_done     (push_done_q),
    .park_valid    (park_valid),
    .park_ready    (park_ready),
    .park_payload  (park_queue_head)
  );

  assign park_index = park_queue_head[INDEX_WIDTH-1:0];
  assign park_taken = park_valid & park_ready;

  assign park_payload.kind = park_queue_head[INDEX_WIDTH+7];
  assign park_payload.error = park_queue_head[INDEX_WIDTH+6];
  assign park_payload.id = park_queue_head[INDEX_WIDTH+5:INDEX_WIDTH];
  assign park_payload.node = park_context.node;
  assign park_payload.t_near = park_context.t_near;
  assign park_payload.t_far = park_context.t_far;
  assign park_payload.first_primitive = park_context.tmax[21:0];
  assign park_payload.primitive_count = park_context.tmax[30:22];
  assign park_payload.top = park_context.top;
  assign park_payload.count = park_context.count;
  assign park_payload.steps = park_context.steps;

  // stage valids

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[10:1], advance};
    end
  end

  // checks

  // a ray queued into an empty return queue is the head in the next cycle and asks for its bank then
  returned_ray_is_head: assert property (@(posedge clk) disable iff (rst)
    (~rst & return_write & ~return_valid) |=> (return_valid & (head_index == $past(index_11))));
  returned_ray_requests: assert property (@(posedge clk) disable iff (rst)
    (~rst & return_write & ~return_valid) |=>
      (node_request | (head.op != OP_STEP) | ~ray_read_allowed | ~push_room));

  // entries are taken only while free and used only while taken
  issue_has_entry: assert property (@(posedge clk) disable iff (rst) (~rst & issue_take) |-> (|free_q));
  store_write_taken: assert property (@(posedge clk) disable iff (rst) (~rst & store_write) |-> ~free_q[store_write_index]);
  park_taken_taken: assert property (@(posedge clk) disable iff (rst) (~rst & park_taken) |-> ~free_q[park_index]);

  node_grant_asked: assert property (@(posedge clk) disable iff (rst) (~rst & node_grant) |-> node_request);
  stack_grant_asked: assert property (@(posedge clk) disable iff (rst) (~rst & stack_grant) |-> stack_request);
  one_exit: assert property (@(posedge clk) disable iff (rst) (~rst & valid_q[11]) |-> $onehot({do_return_11, do_park_11}));
  fadd_in_step: assert property (@(posedge clk) disable iff (rst) (~rst & split_5) |-> difference_valid_5);
  fmul_in_step: assert property (@(posedge clk) disable iff (rst) (~rst & valid_q[8] & (flight_q[8].op == OP_STEP) & ~flight_q[8].leaf) |-> t_split_valid_8);

endmodule
