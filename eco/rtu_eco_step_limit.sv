// Logic that the step-limit ECO adds to release 1.2's netlist, between nets that are already there
module rtu_eco_step_limit (
  input  logic        reset_n,         // the intake's reset, inverted, as the root register takes it
  input  logic [11:0] head_data_n,     // QN of the intake head's data[21:10]
  input  logic [11:0] limit_n,         // QN of limit_minus_one_q
  input  logic [12:0] steps_0,         // each lane's count as written into the context store in cycle 2
  input  logic [12:0] steps_1,
  input  logic [12:0] steps_2,
  input  logic [12:0] steps_3,
  output logic [11:0] limit_d,         // D of limit_minus_one_q
  output logic [3:0]  limit_reached    // D of each lane's flight limit bit in stage 3
);

  logic [12:0] step_limit;

  assign limit_d = ~(head_data_n & {12{reset_n}});
  assign step_limit = {1'b0, ~limit_n} + 13'd1;

  assign limit_reached[0] = steps_0 == step_limit;
  assign limit_reached[1] = steps_1 == step_limit;
  assign limit_reached[2] = steps_2 == step_limit;
  assign limit_reached[3] = steps_3 == step_limit;

endmodule
