// Compressor: attack-release level in the log domain and a per-band gain curve
module hap_cmp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,        // Z valid
  input  logic [31:0] z,
  input  logic [31:0] band_rdata,   // L at cycle 4
  input  logic [31:0] curve_rdata,  // segment at cycle 10
  input  logic [3:0]  aatt,
  input  logic [3:0]  arel,
  output logic [15:0] l_new,        // from cycle 6
  output logic [31:0] o,            // from cycle 22
  output logic        mul_issue,
  output logic [16:0] mul_a0,
  output logic [16:0] mul_b0,
  output logic [16:0] mul_a1,
  output logic [16:0] mul_b1,
  output logic        mul_sub,
  input  logic [34:0] mul_result
);

  localparam int LENGTH = 21;

  function automatic logic [15:0] sat16(input logic signed [39:0] value);
    if (value > 40'sd32767) begin
      sat16 = 16'h7fff;
    end else if (value < -40'sd32768) begin
      sat16 = 16'h8000;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  // TIMELINE
  logic [LENGTH-1:0] timeline;
  logic [LENGTH:0]   at;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeline <= '0;
    end else begin
      timeline <= {timeline[LENGTH-2:0], start};
    end
  end

  assign at = {timeline, start};

  // SHARED MULTIPLIER
  logic signed [16:0] ma0;
  logic signed [16:0] mb0;
  logic signed [16:0] ma1;
  logic signed [16:0] mb1;
  logic signed [34:0] dm;

  assign mul_issue = at[0] || at[12] || at[17] || at[18];
  assign mul_a0 = ma0;
  assign mul_b0 = mb0;
  assign mul_a1 = ma1;
  assign mul_b1 = mb1;
  assign mul_sub = 1'b0;
  assign dm = $signed(mul_result);

  // OPERANDS
  logic [15:0] slope;
  logic [15:0] gain;
  logic [15:0] linear_gain;
  logic [31:0] z_q;

  always_ff @(posedge clk) begin
    if (at[0]) begin
      z_q <= z;
    end
  end

  always_comb begin
    ma0 = 17'sd0;
    mb0 = 17'sd0;
    ma1 = 17'sd0;
    mb1 = 17'sd0;
    if (at[0]) begin
      ma0 = 17'($signed(z[15:0]));
      mb0 = 17'($signed(z[15:0]));
      ma1 = 17'($signed(z[31:16]));
      mb1 = 17'($signed(z[31:16]));
    end else if (at[12]) begin
      ma0 = 17'($signed(slope));
      mb0 = $signed({7'd0, l_new[9:0]});
    end else if (at[17]) begin
      ma0 = $signed({1'b0, linear_gain});
      mb0 = 17'($signed(z_q[15:0]));
    end else if (at[18]) begin
      ma0 = $signed({1'b0, linear_gain});
      mb0 = 17'($signed(z_q[31:16]));
    end
  end

  // LEVEL
  // log2q: leading-one position, then the eight bits below it.
  logic [4:0]  lead;
  logic [31:0] aligned;
  logic [12:0] log_now;
  logic [12:0] log_q;
  logic signed [16:0] level_delta;
  logic        rising;
  logic [15:0] level_q;
  logic signed [16:0] level_sum;

  always_comb begin
    lead = 5'd0;
    for (int i = 1; i < 32; i++) begin
      if (dm[i]) begin
        lead = 5'(i);
      end
    end
  end

  assign aligned = dm[31:0] << (5'd31 - lead);
  assign log_now = dm[31:0] == 32'd0 ? 13'd0 : {lead, aligned[30:23]};
  assign level_sum = $signed({1'b0, level_q}) + (level_delta >>> (rising ? aatt : arel));

  always_ff @(posedge clk) begin
    if (at[3]) begin
      log_q <= log_now;
    end
    if (at[4]) begin
      level_q <= band_rdata[15:0];
      level_delta <= $signed({4'd0, log_q}) - $signed({1'b0, band_rdata[15:0]});
      rising <= {3'd0, log_q} > band_rdata[15:0];
    end
    if (at[5]) begin
      l_new <= level_sum[15:0];
    end
  end

  // CURVE
  // exp2g: shift the mantissa {1, g[7:0]} * 16 by the integer part of g.
  logic signed [11:0] gain_log;
  logic signed [16:0] gain_sum;
  logic signed [3:0]  gain_int;
  logic [12:0] mantissa;
  logic [15:0] gain_linear;

  assign gain_sum = 17'($signed(gain)) + 17'(dm >>> 10);
  assign gain_int = gain_log[11:8];
  assign mantissa = {1'b1, gain_log[7:0], 4'd0};

  always_comb begin
    if (gain_int[3]) begin
      gain_linear = 16'(mantissa >> (4'd0 - gain_int));
    end else begin
      gain_linear = 16'(mantissa) << gain_int[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (at[10]) begin
      slope <= curve_rdata[31:16];
      gain <= curve_rdata[15:0];
    end
    if (at[15]) begin
      if (gain_sum > 17'sd1023) begin
        gain_log <= 12'sd1023;
      end else if (gain_sum < -17'sd2048) begin
        gain_log <= -12'sd2048;
      end else begin
        gain_log <= gain_sum[11:0];
      end
    end
    if (at[16]) begin
      linear_gain <= gain_linear;
    end
  end

  // OUTPUT
  logic signed [22:0] o_rounded;

  assign o_rounded = 23'((dm + 35'sd2048) >>> 12);

  always_ff @(posedge clk) begin
    if (at[20]) begin
      o[15:0] <= sat16(40'(o_rounded));
    end
    if (at[21]) begin
      o[31:16] <= sat16(40'(o_rounded));
    end
  end

endmodule
