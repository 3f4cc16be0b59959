// Lane 2 and the scheduler wired as in the top, with every other connection of either at the ports
module park_valid_scope
  import rtu_pkg::*;
#(
  parameter int LANES = 4,
  parameter int LANE  = 2
) (
  input  logic                   clk,
  input  logic                   rst,
`ifdef SEPARATE_RESETS
  input  logic                   sched_rst,
`endif
  input  logic                   test_enable,
  input  logic [9:0]             root,

  // lane
  output logic                   node_request,
  output logic [9:0]             node_index,
  input  logic                   node_grant,
  input  logic [63:0]            node_data,
  output logic                   stack_request,
  output logic                   stack_write,
  output logic [5:0]             stack_id,
  output logic [2:0]             stack_slot,
  output stack_entry_t           stack_write_data,
  input  logic                   stack_grant,
  input  stack_entry_t           stack_read_data,
  output logic                   ray_read,
  output logic [5:0]             ray_read_id,
  input  logic                   ray_read_allowed,
  input  ray_row_t               ray_data,

  // scheduler
  input  logic                   set_busy,
  input  logic [5:0]             set_busy_id,
  output logic [SLOTS-1:0]       busy,
  input  logic                   setup_park_valid,
  output logic                   setup_park_ready,
  input  logic [5:0]             setup_park_id,
  input  logic [31:0]            setup_park_tmin,
  input  logic [31:0]            setup_park_tmax,
  output logic [LANES-1:0]       issue_valid,
  input  logic [LANES-1:0]       other_issue_ready,
  output context_t               issue_context,
  input  logic [LANES-1:0]       other_park_valid,
  output logic [LANES-1:0]       park_ready,
  input  park_t [LANES-1:0]      other_park_payload,
  output park_t                  park_payload,
  input  logic                   leaf_room,
  output logic                   leaf_push,
  output logic [110:0]           leaf_word,
  input  logic                   hit_valid,
  input  logic [5:0]             hit_id,
  input  logic [31:0]            hit_t,
  input  logic                   hit_found,
  input  logic [8:0]             hit_offset,
  input  logic [2:0]             result_free,
  output logic                   result_push,
  output logic [61:0]            result_word,
  input  logic                   result_taken,
  input  logic [5:0]             result_taken_id
);

  // Both take one reset, as the top's regional copies do. The broken input gives each its own.
`ifndef SEPARATE_RESETS
  logic sched_rst;

  assign sched_rst = rst;
`endif

  logic              lane_issue_ready;
  logic              lane_park_valid;
  logic [LANES-1:0]  issue_ready;
  logic [LANES-1:0]  park_valid;
  park_t [LANES-1:0] park_payloads;

  // lane 2's park_valid goes to the scheduler alone
  always_comb begin
    issue_ready = other_issue_ready;
    park_valid = other_park_valid;
    park_payloads = other_park_payload;
    issue_ready[LANE] = lane_issue_ready;
    park_valid[LANE] = lane_park_valid;
    park_payloads[LANE] = park_payload;
  end

  rtu_lane u_lane (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (test_enable),
    .root             (root),
    .issue_valid      (issue_valid[LANE]),
    .issue_ready      (lane_issue_ready),
    .issue_context    (issue_context),
    .park_valid       (lane_park_valid),
    .park_ready       (park_ready[LANE]),
    .park_payload     (park_payload),
    .node_request     (node_request),
    .node_index       (node_index),
    .node_grant       (node_grant),
    .node_data        (node_data),
    .stack_request    (stack_request),
    .stack_write      (stack_write),
    .stack_id         (stack_id),
    .stack_slot       (stack_slot),
    .stack_write_data (stack_write_data),
    .stack_grant      (stack_grant),
    .stack_read_data  (stack_read_data),
    .ray_read         (ray_read),
    .ray_read_id      (ray_read_id),
    .ray_read_allowed (ray_read_allowed),
    .ray_data         (ray_data)
  );

  rtu_sched #(
    .LANES        (LANES),
    .LANE_CREDITS (12)
  ) u_sched (
    .clk              (clk),
    .rst              (sched_rst),
    .test_enable      (test_enable),
    .root             (root),
    .set_busy         (set_busy),
    .set_busy_id      (set_busy_id),
    .busy             (busy),
    .setup_park_valid (setup_park_valid),
    .setup_park_ready (setup_park_ready),
    .setup_park_id    (setup_park_id),
    .setup_park_tmin  (setup_park_tmin),
    .setup_park_tmax  (setup_park_tmax),
    .issue_valid      (issue_valid),
    .issue_ready      (issue_ready),
    .issue_context    (issue_context),
    .park_valid       (park_valid),
    .park_ready       (park_ready),
    .park_payload     (park_payloads),
    .leaf_room        (leaf_room),
    .leaf_push        (leaf_push),
    .leaf_word        (leaf_word),
    .hit_valid        (hit_valid),
    .hit_id           (hit_id),
    .hit_t            (hit_t),
    .hit_found        (hit_found),
    .hit_offset       (hit_offset),
    .result_free      (result_free),
    .result_push      (result_push),
    .result_word      (result_word),
    .result_taken     (result_taken),
    .result_taken_id  (result_taken_id)
  );

endmodule
