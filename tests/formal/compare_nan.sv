// Compare with the NaN test of a stuck, against the design, for lt alone (all that compare A uses)
module compare_nan (
  input logic [31:0] a,
  input logic [31:0] b
);

  logic lt_design;
  logic lt_mutant;

  /* verilator lint_off PINCONNECTEMPTY */
  rtu_fcmp u_design (
    .a        (a),
    .b        (b),
    .lt       (lt_design),
    .gt       (),
    .a_is_nan (),
    .b_is_nan (),
    .minimum  (),
    .maximum  ()
  );

  rtu_fcmp_mutant u_mutant (
    .a        (a),
    .b        (b),
    .lt       (lt_mutant),
    .gt       (),
    .a_is_nan (),
    .b_is_nan (),
    .minimum  (),
    .maximum  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic a_negative_nan;
  logic b_nan;

  assign a_negative_nan = a[31] & (&a[30:23]) & (|a[22:0]);
  assign b_nan = (&b[30:23]) & (|b[22:0]);

  always_comb begin
`ifdef NO_EXCEPTION
    lt_agrees: assert (lt_design == lt_mutant);
`else
    if (!(a_negative_nan && !b_nan)) begin
      lt_agrees: assert (lt_design == lt_mutant);
    end
`endif
  end

endmodule
