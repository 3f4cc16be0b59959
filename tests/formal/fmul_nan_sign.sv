// From the first reset on, the multiplier's product register never holds a negative NaN
module fmul_nan_sign (
  input logic        clk,
  input logic        rst,
  input logic        test_enable,
  input logic        in_valid,
  input logic [31:0] a,
  input logic [31:0] b
);

  logic        out_valid;
  logic [31:0] product;

  rtu_fmul u_fmul (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .in_valid    (in_valid),
    .a           (a),
    .b           (b),
    .out_valid   (out_valid),
    .product     (product)
  );

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      no_negative_nan: assert (!(product[31] && (&product[30:23]) && (|product[22:0])));
    end
  end

endmodule
