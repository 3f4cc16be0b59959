// Park queue of a lane: parks leave in order, each only once the pushes queued ahead of it are written.
// Every entry starts with the number of pushes waiting in the lane's push queue, and the count drops by one
// for each push_done pulse. The lane may send push_done a cycle after the stack took the push, as long as
// write_pending is counted the same way. A ready bit per entry is kept as a register, so park_valid is an
// AND-OR of registers.
module rtu_park_queue #(
  parameter int WIDTH         = 6,
  parameter int DEPTH         = 12,
  parameter int PENDING_WIDTH = 5
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_enable,
  input  logic                     write_valid,
  input  logic [WIDTH-1:0]         write_payload,
  input  logic [PENDING_WIDTH-1:0] write_pending,
  input  logic                     push_done,
  output logic                     park_valid,
  input  logic                     park_ready,
  output logic [WIDTH-1:0]         park_payload
);

  logic [DEPTH-1:0]                    valid_q;
  logic [DEPTH-1:0]                    ready_q;
  logic [DEPTH-1:0][PENDING_WIDTH-1:0] pending_q;
  logic [DEPTH-1:0]                    write_pointer_q;
  logic [DEPTH-1:0]                    read_pointer_q;
  logic [DEPTH-1:0][WIDTH-1:0]        payload_q;

  // output
  logic pop;

  always_comb begin
    park_payload = '0;
    for (int i = 0; i < DEPTH; i++) begin
      park_payload = park_payload | (read_pointer_q[i] ? payload_q[i] : '0);
    end
  end

  assign park_valid = (|(read_pointer_q & ready_q)) & ~rst;
  assign pop = park_valid & park_ready;

  // entry state
  logic [DEPTH-1:0]                    valid_next;
  logic [DEPTH-1:0]                    ready_next;
  logic [DEPTH-1:0][PENDING_WIDTH-1:0] pending_next;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_valid & write_pointer_q[i]) begin
        valid_next[i]   = 1'b1;
        pending_next[i] = write_pending;
      end else begin
        valid_next[i]   = valid_q[i] & ~(pop & read_pointer_q[i]);
        pending_next[i] = pending_q[i] - PENDING_WIDTH'(push_done & (|pending_q[i]));
      end
      ready_next[i] = valid_next[i] & ~(|pending_next[i]);
    end
  end

  logic control_clk;

  rtu_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (write_valid | pop | push_done | rst),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      valid_q         <= '0;
      ready_q         <= '0;
      pending_q       <= '0;
      write_pointer_q <= DEPTH'(1);
      read_pointer_q  <= DEPTH'(1);
    end else begin
      valid_q   <= valid_next;
      ready_q   <= ready_next;
      pending_q <= pending_next;
      if (write_valid) begin
        write_pointer_q <= DEPTH'({write_pointer_q, write_pointer_q[DEPTH-1]});
      end
      if (pop) begin
        read_pointer_q <= DEPTH'({read_pointer_q, read_pointer_q[DEPTH-1]});
      end
    end
  end

  // payload entries
  // Each entry stores the complement of its word, which comes straight from the lane's cycle-11 registers,
  // so that the kit's inverted-output flops need no inverter on either side.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_inverted_q;

    rtu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_valid & write_pointer_q[i]) | rst),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_inverted_q <= ~write_payload;
    end

    assign payload_q[i] = ~entry_inverted_q;
  end

  no_overflow: assert property (@(posedge clk) disable iff (rst) (~rst & write_valid) |-> ~(|(valid_q & write_pointer_q)));

endmodule
