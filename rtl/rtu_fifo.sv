// Flop FIFO whose first entry sits in its own output register.
// A word written into an empty FIFO goes straight into the head register, so it is at the output in the next
// cycle, and later words queue in a ring of DEPTH-1 entries behind it. The head's next value is selected by
// registers only, so a late read (a grant) reaches just the clock-gate enables and the pointers.
module rtu_fifo #(
  parameter  int WIDTH       = 8,
  parameter  int DEPTH       = 4,
  localparam int LEVEL_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,
  input  logic                   write_valid,
  input  logic [WIDTH-1:0]       write_data,
  input  logic                   read,
  output logic                   read_valid,
  output logic [WIDTH-1:0]       read_data,
  output logic [LEVEL_WIDTH-1:0] level
);

  localparam int RING = DEPTH - 1;

  logic [RING-1:0]            write_pointer_q;
  logic [RING-1:0]            read_pointer_q;
  logic [RING-1:0][WIDTH-1:0] ring_q;
  logic                       ring_any;
  logic [WIDTH-1:0]           ring_out;

  assign ring_any = level > LEVEL_WIDTH'(1);

  // head register moves
  logic pop;
  logic head_from_write;
  logic head_from_ring;
  logic head_load;
  logic ring_write;

  assign pop = read & read_valid;
  assign head_from_write = write_valid & (~read_valid | (pop & ~ring_any));
  assign head_from_ring = pop & ring_any;
  assign head_load = head_from_write | head_from_ring;
  assign ring_write = write_valid & ~head_from_write;

  // ring output
  always_comb begin
    ring_out = '0;
    for (int i = 0; i < RING; i++) begin
      ring_out = ring_out | ({WIDTH{read_pointer_q[i]}} & ring_q[i]);
    end
  end

  // head register
  logic head_clk;

  rtu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | rst),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    read_data <= ring_any ? ring_out : write_data;
  end

  // ring entries
  // The ring stores each word's complement. The kit's small flops have only an inverted output and most words
  // come straight from a register, so neither the write nor the read side needs an inverter.
  for (genvar i = 0; i < RING; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_inverted_q;

    rtu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((ring_write & write_pointer_q[i]) | rst),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_inverted_q <= ~write_data;
    end

    assign ring_q[i] = ~entry_inverted_q;
  end

  // pointers and level
  logic control_clk;

  rtu_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (write_valid | pop | rst),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      read_valid      <= 1'b0;
      level           <= '0;
      write_pointer_q <= RING'(1);
      read_pointer_q  <= RING'(1);
    end else begin
      read_valid <= head_load | (read_valid & ~pop);
      level      <= level + LEVEL_WIDTH'(write_valid) - LEVEL_WIDTH'(pop);
      if (ring_write) begin
        write_pointer_q <= RING'({write_pointer_q, write_pointer_q[RING-1]});
      end
      if (head_from_ring) begin
        read_pointer_q <= RING'({read_pointer_q, read_pointer_q[RING-1]});
      end
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (rst) (~rst & write_valid & ~pop) |-> (level != LEVEL_WIDTH'(DEPTH)));
  read_only_when_valid: assert property (@(posedge clk) disable iff (rst) (~rst & read) |-> read_valid);

endmodule
