// Noise reduction: speech and noise power tracking and a Wiener-type gain
module hap_nr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,        // error valid on e_in
  input  logic [31:0] e_in,
  input  logic [31:0] band_rdata,   // S at cycle 4, N at cycle 5
  input  logic [3:0]  nr_as,
  input  logic [3:0]  nr_anu,
  input  logic [3:0]  nr_and,
  input  logic [14:0] gfloor,
  output logic        rq_valid,
  output logic [31:0] rq_data,
  input  logic [15:0] rc_r,
  input  logic [3:0]  rc_e,
  output logic [31:0] s_new,        // from cycle 6
  output logic [31:0] n_new,        // from cycle 7
  output logic [31:0] z,            // from cycle 27
  output logic        mul_issue,
  output logic [16:0] mul_a0,
  output logic [16:0] mul_b0,
  output logic [16:0] mul_a1,
  output logic [16:0] mul_b1,
  output logic        mul_sub,
  input  logic [34:0] mul_result
);

  localparam int LENGTH = 26;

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

  assign mul_issue = at[1] || at[17] || at[22] || at[23];
  assign mul_a0 = ma0;
  assign mul_b0 = mb0;
  assign mul_a1 = ma1;
  assign mul_b1 = mb1;
  assign mul_sub = 1'b0;
  assign dm = $signed(mul_result);

  // OPERANDS
  logic [31:0] e_q;
  logic [31:0] e_late;
  logic [15:0] step_r;
  logic [3:0]  step_e;
  logic [14:0] gain;

  always_comb begin
    ma0 = 17'sd0;
    mb0 = 17'sd0;
    ma1 = 17'sd0;
    mb1 = 17'sd0;
    if (at[1]) begin
      ma0 = 17'($signed(e_q[15:0]));
      mb0 = 17'($signed(e_q[15:0]));
      ma1 = 17'($signed(e_q[31:16]));
      mb1 = 17'($signed(e_q[31:16]));
    end else if (at[17]) begin
      ma0 = $signed({1'b0, n_new[31:16]});
      mb0 = $signed({1'b0, step_r});
    end else if (at[22]) begin
      ma0 = $signed({2'b00, gain});
      mb0 = 17'($signed(e_late[15:0]));
    end else if (at[23]) begin
      ma0 = $signed({2'b00, gain});
      mb0 = 17'($signed(e_late[31:16]));
    end
  end

  // POWER TRACKING
  logic [31:0] pe_q;
  logic [31:0] s_q;
  logic [31:0] n_q;
  logic signed [32:0] s_delta;
  logic signed [32:0] n_delta;
  logic        falling;
  logic signed [32:0] s_sum;
  logic signed [32:0] n_sum;

  assign s_sum = $signed({1'b0, s_q}) + (s_delta >>> nr_as);
  assign n_sum = $signed({1'b0, n_q}) + (n_delta >>> (falling ? nr_and : nr_anu));

  always_ff @(posedge clk) begin
    if (at[0]) begin
      e_q <= e_in;
    end
    if (at[4]) begin
      pe_q <= dm[31:0];
      s_q <= band_rdata;
      s_delta <= $signed({1'b0, dm[31:0]}) - $signed({1'b0, band_rdata});
    end
    if (at[5]) begin
      s_new <= s_sum[31:0];
      n_q <= band_rdata;
      n_delta <= $signed({1'b0, pe_q}) - $signed({1'b0, band_rdata});
      falling <= pe_q < band_rdata;
    end
    if (at[6]) begin
      n_new <= n_sum[31:0];
    end
    if (at[10]) begin
      e_late <= e_q;
    end
  end

  assign rq_valid = at[6];
  assign rq_data = s_new;

  // GAIN
  logic [30:0] ratio_full;
  logic [14:0] ratio;
  logic [15:0] gain_raw;

  assign ratio_full = dm[30:0] >> (4'd15 - step_e);
  assign gain_raw = 16'd32767 - {1'b0, ratio};

  always_ff @(posedge clk) begin
    if (at[16]) begin
      step_r <= rc_r;
      step_e <= rc_e;
    end
    if (at[20]) begin
      ratio <= ratio_full > 31'd32767 ? 15'd32767 : ratio_full[14:0];
    end
    if (at[21]) begin
      gain <= gain_raw[14:0] > gfloor ? gain_raw[14:0] : gfloor;
    end
  end

  // GAIN APPLIED
  logic signed [19:0] z_rounded;

  assign z_rounded = 20'((dm + 35'sd16384) >>> 15);

  always_ff @(posedge clk) begin
    if (at[25]) begin
      z[15:0] <= sat16(40'(z_rounded));
    end
    if (at[26]) begin
      z[31:16] <= sat16(40'(z_rounded));
    end
  end

endmodule
