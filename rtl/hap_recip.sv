// Shared reciprocal of an offset power, two quotient bits per pipeline stage
module hap_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_power,     // raw power, offset by 2^16 here
  output logic        out_valid,
  output logic [15:0] out_r,
  output logic [3:0]  out_e
);

  localparam int STAGES = 8;

  function automatic logic [16:0] divide_step(input logic [15:0] remainder, input logic [14:0] divisor);
    logic [16:0] twice;
    logic [16:0] difference;
    twice = {remainder, 1'b0};
    difference = twice - {2'b00, divisor};
    if (difference[16]) begin
      divide_step = {1'b0, twice[15:0]};
    end else begin
      divide_step = {1'b1, difference[15:0]};
    end
  endfunction

  // OFFSET AND SATURATE
  logic [32:0] offset_sum;
  logic        offset_valid;
  logic [31:0] offset_power;

  assign offset_sum = {1'b0, in_power} + 33'h0_0001_0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
    end else begin
      offset_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    offset_power <= offset_sum[32] ? 32'hffff_ffff : offset_sum[31:0];
  end

  // NORMALIZE
  // The offset keeps a one in bits 31:16, so the count is 0 to 15.
  logic [3:0]  leading_zeros;
  logic [31:0] normalized;

  always_comb begin
    leading_zeros = 4'd15;
    for (int i = 16; i < 32; i++) begin
      if (offset_power[i]) begin
        leading_zeros = 4'(31 - i);
      end
    end
  end

  assign normalized = offset_power << leading_zeros;

  // DIVIDER PIPELINE
  // Stage 0 holds 2^29 / 2^16 as the starting remainder; each later stage
  // retires two quotient bits, from bit 15 down.
  logic [STAGES:0]       stage_valid;
  logic [STAGES:0][15:0] stage_remainder;
  logic [STAGES:0][14:0] stage_divisor;
  logic [STAGES:0][15:0] stage_quotient;
  logic [STAGES:0][3:0]  stage_exponent;
  logic [STAGES-1:0][16:0] step_high;
  logic [STAGES-1:0][16:0] step_low;

  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      step_high[s] = divide_step(stage_remainder[s], stage_divisor[s]);
      step_low[s] = divide_step(step_high[s][15:0], stage_divisor[s]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:0], offset_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_remainder[0] <= 16'h2000;
    stage_divisor[0] <= normalized[31:17];
    stage_quotient[0] <= 16'h0000;
    stage_exponent[0] <= leading_zeros;
    for (int s = 0; s < STAGES; s++) begin
      stage_remainder[s+1] <= step_low[s][15:0];
      stage_divisor[s+1] <= stage_divisor[s];
      stage_quotient[s+1] <= {stage_quotient[s][13:0], step_high[s][16], step_low[s][16]};
      stage_exponent[s+1] <= stage_exponent[s];
    end
  end

  assign out_valid = stage_valid[STAGES];
  assign out_r = stage_quotient[STAGES];
  assign out_e = stage_exponent[STAGES];

endmodule
