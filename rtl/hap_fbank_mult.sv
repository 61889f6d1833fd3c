// Signed 17x16 multiplier in two register stages.
module hap_fbank_mult (
  input  logic               clk,
  input  logic signed [16:0] a,
  input  logic signed [15:0] b,
  output logic signed [32:0] product
);

  // PARTIAL PRODUCTS
  // The low byte of b is unsigned, so the upper partial product carries the sign.
  logic signed [25:0] low_q;
  logic signed [24:0] high_q;

  always_ff @(posedge clk) begin
    low_q <= a * $signed({1'b0, b[7:0]});
    high_q <= a * $signed(b[15:8]);
  end

  // SUM
  always_ff @(posedge clk) begin
    product <= (33'(high_q) <<< 8) + 33'(low_q);
  end

endmodule
