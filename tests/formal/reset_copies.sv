// The regional reset copies agree from the first edge that samples rst_n low
module reset_copies #(
  parameter int COPIES = 10
) (
  input logic clk,
  input logic rst_n,
  input logic test_enable
);

  logic [COPIES-1:0] rst;

  rtu_reset #(
    .COPIES (COPIES)
  ) u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .rst         (rst)
  );

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      copies_agree: assert (rst == '0 || rst == '1);
    end
  end

endmodule
