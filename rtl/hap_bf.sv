// Beamformer: Y = X0 - w X1 and the normalized update of the band weight
module hap_bf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,        // band cycle 0
  input  logic [31:0] band_x0,
  input  logic [31:0] band_x1,
  input  logic [31:0] band_rdata,   // w at cycle 4, P1 at cycle 5
  input  logic        bf_adapt,
  input  logic [3:0]  mu_b,
  input  logic [3:0]  ap,
  output logic        rq_valid,
  output logic [31:0] rq_data,
  input  logic [15:0] rc_r,
  input  logic [3:0]  rc_e,
  output logic [31:0] y,            // cycles 10 to 27
  output logic [31:0] p1_new,       // from cycle 7
  output logic [31:0] w_new,        // from cycle 23
  output logic        mul_issue,
  output logic [16:0] mul_a0,
  output logic [16:0] mul_b0,
  output logic [16:0] mul_a1,
  output logic [16:0] mul_b1,
  output logic        mul_sub,
  input  logic [34:0] mul_result    // three cycles after issue
);

  localparam int LENGTH = 22;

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
  // a0 * b0 +/- a1 * b1, result three cycles after issue.
  logic signed [16:0] ma0;
  logic signed [16:0] mb0;
  logic signed [16:0] ma1;
  logic signed [16:0] mb1;
  logic               msub;
  logic signed [34:0] dm;

  assign mul_issue = at[2] || at[5] || at[6] || at[10] || at[11] || at[18] || at[19];
  assign mul_a0 = ma0;
  assign mul_b0 = mb0;
  assign mul_a1 = ma1;
  assign mul_b1 = mb1;
  assign mul_sub = msub;
  assign dm = $signed(mul_result);

  // OPERANDS
  logic [31:0] x0_q;
  logic [31:0] x1_q;
  logic [31:0] w_q;
  logic [15:0] y_re;
  logic [15:0] y_im;
  logic signed [16:0] g_re;
  logic signed [16:0] g_im;
  logic [15:0] step_r;
  logic [3:0]  step_e;

  always_comb begin
    ma0 = 17'sd0;
    mb0 = 17'sd0;
    ma1 = 17'sd0;
    mb1 = 17'sd0;
    msub = 1'b0;
    if (at[2]) begin
      ma0 = 17'($signed(x1_q[15:0]));
      mb0 = 17'($signed(x1_q[15:0]));
      ma1 = 17'($signed(x1_q[31:16]));
      mb1 = 17'($signed(x1_q[31:16]));
    end else if (at[5]) begin
      ma0 = 17'($signed(w_q[15:0]));
      mb0 = 17'($signed(x1_q[15:0]));
      ma1 = 17'($signed(w_q[31:16]));
      mb1 = 17'($signed(x1_q[31:16]));
      msub = 1'b1;
    end else if (at[6]) begin
      ma0 = 17'($signed(w_q[15:0]));
      mb0 = 17'($signed(x1_q[31:16]));
      ma1 = 17'($signed(w_q[31:16]));
      mb1 = 17'($signed(x1_q[15:0]));
    end else if (at[10]) begin
      ma0 = 17'($signed(y_re));
      mb0 = 17'($signed(x1_q[15:0]));
      ma1 = 17'($signed(y_im));
      mb1 = 17'($signed(x1_q[31:16]));
    end else if (at[11]) begin
      ma0 = 17'($signed(y_im));
      mb0 = 17'($signed(x1_q[15:0]));
      ma1 = 17'($signed(y_re));
      mb1 = 17'($signed(x1_q[31:16]));
      msub = 1'b1;
    end else if (at[18]) begin
      ma0 = g_re;
      mb0 = $signed({1'b0, step_r});
    end else if (at[19]) begin
      ma0 = g_im;
      mb0 = $signed({1'b0, step_r});
    end
  end

  // REFERENCE POWER
  logic signed [32:0] p1_delta;
  logic [31:0] p1_q;
  logic signed [32:0] p1_sum;

  assign p1_sum = $signed({1'b0, p1_q}) + (p1_delta >>> ap);

  always_ff @(posedge clk) begin
    if (at[0]) begin
      x0_q <= band_x0;
      x1_q <= band_x1;
    end
    if (at[4]) begin
      w_q <= band_rdata;
    end
    if (at[5]) begin
      p1_delta <= $signed({1'b0, dm[31:0]}) - $signed({1'b0, band_rdata});
      p1_q <= band_rdata;
    end
    if (at[6]) begin
      p1_new <= p1_sum[31:0];
    end
  end

  assign rq_valid = at[7];
  assign rq_data = p1_new;

  // BEAM OUTPUT
  // Y = sat(X0 - rnd(w X1, 14)), one component per cycle.
  logic signed [20:0] wx_rounded;

  assign wx_rounded = 21'((dm + 35'sd8192) >>> 14);

  always_ff @(posedge clk) begin
    if (at[8]) begin
      y_re <= sat16(40'($signed(x0_q[15:0])) - 40'(wx_rounded));
    end
    if (at[9]) begin
      y_im <= sat16(40'($signed(x0_q[31:16])) - 40'(wx_rounded));
    end
  end

  assign y = {y_im, y_re};

  // WEIGHT UPDATE
  // rnd(x, s) = floor((floor(x / 2^(s-1)) + 1) / 2), so w + rnd(x, s) is one
  // add of {w, 1} and the shifted product, halved.
  logic [4:0]  step_shift;
  logic signed [34:0] step_value;
  logic [15:0] w_part;
  logic signed [35:0] w_sum;
  logic [15:0] w_updated;

  assign step_shift = 5'd15 + {1'b0, mu_b} - {1'b0, step_e};
  assign step_value = dm >>> step_shift;
  assign w_part = at[21] ? w_q[15:0] : w_q[31:16];
  assign w_sum = 36'(step_value) + 36'($signed({w_part, 1'b1}));
  assign w_updated = bf_adapt ? sat16(40'(w_sum >>> 1)) : w_part;

  always_ff @(posedge clk) begin
    if (at[13]) begin
      g_re <= dm[32:16] + {16'd0, dm[15]};
    end
    if (at[14]) begin
      g_im <= dm[32:16] + {16'd0, dm[15]};
    end
    if (at[17]) begin
      step_r <= rc_r;
      step_e <= rc_e;
    end
    if (at[21]) begin
      w_new[15:0] <= w_updated;
    end
    if (at[22]) begin
      w_new[31:16] <= w_updated;
    end
  end

endmodule
