// Context store of a lane: one entry per credit, with the return queue of entry indices in front of the head.
// A ray's ID and step count are final in cycle 2 and are written into its entry at the end of that cycle, the
// rest of its next context at the end of cycle 10, and its index is queued in cycle 11.
// The return queue's head register holds the whole context, loaded from the entry of the ring's first index, or
// of the index queued in this cycle when the ring is empty, so the lane's cycle 0 still starts from a register.
module rtu_context_store
  import rtu_pkg::*;
#(
  parameter  int DEPTH       = 12,
  localparam int INDEX_WIDTH = $clog2(DEPTH),
  localparam int LEVEL_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,

  // cycle 2
  input  logic                   early_write_valid,
  input  logic [INDEX_WIDTH-1:0] early_write_index,
  input  logic [5:0]             early_write_id,
  input  logic [12:0]            early_write_steps,

  // cycle 10, all fields but the ID and steps
  input  logic                   write_valid,
  input  logic [INDEX_WIDTH-1:0] write_index,
  input  context_t               write_data,

  // cycle 11
  input  logic [INDEX_WIDTH-1:0] id_index,
  output logic [5:0]             id,

  // cycle 11 and the head
  input  logic                   return_write,
  input  logic [INDEX_WIDTH-1:0] return_index,
  input  logic                   return_read,
  output logic                   return_valid,
  output context_t               return_head,
  output logic [INDEX_WIDTH-1:0] return_head_index,

  // park read
  input  logic [INDEX_WIDTH-1:0] park_index,
  output context_t               park_context
);

  localparam int RING = DEPTH - 1;

  context_t [DEPTH-1:0] entry_q;

  function automatic context_t read_entry(input context_t [DEPTH-1:0] entries, input logic [INDEX_WIDTH-1:0] index);
    context_t word;
    word = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      word = word | ((index == INDEX_WIDTH'(entry)) ? entries[entry] : '0);
    end
    return word;
  endfunction

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        early_clk;
    logic        entry_clk;
    logic [5:0]  id_q;
    logic [12:0] steps_q;
    context_t    entry_data_q;

    rtu_clock_gate u_early_gate (
      .clk         (clk),
      .enable      (early_write_valid & (early_write_index == INDEX_WIDTH'(i))),
      .test_enable (test_enable),
      .gated_clk   (early_clk)
    );

    always_ff @(posedge early_clk) begin
      id_q    <= early_write_id;
      steps_q <= early_write_steps;
    end

    rtu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid & (write_index == INDEX_WIDTH'(i))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data_q <= write_data;
    end

    always_comb begin
      entry_q[i] = entry_data_q;
      entry_q[i].id = id_q;
      entry_q[i].steps = steps_q;
    end
  end

  assign park_context = read_entry(entry_q, park_index);

  always_comb begin
    id = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      id = id | ((id_index == INDEX_WIDTH'(entry)) ? entry_q[entry].id : '0);
    end
  end

  // return ring of indices
  logic [RING-1:0]                  write_pointer_q;
  logic [RING-1:0]                  read_pointer_q;
  logic [RING-1:0][INDEX_WIDTH-1:0] ring_q;
  logic [LEVEL_WIDTH-1:0]           level_q;
  logic                             ring_any;
  logic [INDEX_WIDTH-1:0]           ring_out;

  assign ring_any = level_q > LEVEL_WIDTH'(1);

  always_comb begin
    ring_out = '0;
    for (int i = 0; i < RING; i++) begin
      ring_out = ring_out | ({INDEX_WIDTH{read_pointer_q[i]}} & ring_q[i]);
    end
  end

  // head register moves
  logic                   pop;
  logic                   head_from_write;
  logic                   head_from_ring;
  logic                   head_load;
  logic                   ring_write;
  logic [INDEX_WIDTH-1:0] head_source;

  assign pop = return_read & return_valid;
  assign head_from_write = return_write & (~return_valid | (pop & ~ring_any));
  assign head_from_ring = pop & ring_any;
  assign head_load = head_from_write | head_from_ring;
  assign ring_write = return_write & ~head_from_write;
  assign head_source = ring_any ? ring_out : return_index;

  logic head_clk;

  rtu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | rst),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    return_head       <= read_entry(entry_q, head_source);
    return_head_index <= head_source;
  end

  for (genvar i = 0; i < RING; i++) begin : g_ring
    logic                   ring_clk;
    logic [INDEX_WIDTH-1:0] ring_index_q;

    rtu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((ring_write & write_pointer_q[i]) | rst),
      .test_enable (test_enable),
      .gated_clk   (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
      ring_index_q <= return_index;
    end

    assign ring_q[i] = ring_index_q;
  end

  // pointers and level
  logic control_clk;

  rtu_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (return_write | pop | rst),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      return_valid    <= 1'b0;
      level_q         <= '0;
      write_pointer_q <= RING'(1);
      read_pointer_q  <= RING'(1);
    end else begin
      return_valid <= head_load | (return_valid & ~pop);
      level_q      <= level_q + LEVEL_WIDTH'(return_write) - LEVEL_WIDTH'(pop);
      if (ring_write) begin
        write_pointer_q <= RING'({write_pointer_q, write_pointer_q[RING-1]});
      end
      if (head_from_ring) begin
        read_pointer_q <= RING'({read_pointer_q, read_pointer_q[RING-1]});
      end
    end
  end

  // checks

  write_in_range: assert property (@(posedge clk) disable iff (rst) (~rst & write_valid) |-> (write_index < INDEX_WIDTH'(DEPTH)));
  early_write_in_range: assert property (@(posedge clk) disable iff (rst)
    (~rst & early_write_valid) |-> (early_write_index < INDEX_WIDTH'(DEPTH)));
  head_is_entry: assert property (@(posedge clk) disable iff (rst)
    (~rst & head_load) |=> (return_head == entry_q[return_head_index]));
  no_overflow: assert property (@(posedge clk) disable iff (rst) (~rst & return_write & ~pop) |-> (level_q != LEVEL_WIDTH'(DEPTH)));
  read_only_when_valid: assert property (@(posedge clk) disable iff (rst) (~rst & return_read) |-> return_valid);

endmodule
