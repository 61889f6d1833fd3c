// Pipelined radix-2 complex butterfly of the 32-point transforms.
module hap_butterfly (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        inverse,      // conjugate twiddle, no scaling
  input  logic [31:0] in_a,         // complex words {im, re}
  input  logic [31:0] in_b,
  input  logic [31:0] twiddle,
  input  logic [5:0]  in_index_a,   // register file address of each result
  input  logic [5:0]  in_index_b,
  output logic        out_valid,
  output logic [31:0] out_a,
  output logic [31:0] out_b,
  output logic [5:0]  out_index_a,
  output logic [5:0]  out_index_b,
  output logic        busy
);

  localparam int DEPTH = 5;

  function automatic logic [15:0] saturate16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7fff;
    end
    if (value < -20'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // CONTROL PIPELINE
  logic [DEPTH-1:0] valid;
  logic [DEPTH-2:0] inverse_stage;
  logic [5:0]       index_a [DEPTH];
  logic [5:0]       index_b [DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[DEPTH-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    inverse_stage <= {inverse_stage[DEPTH-3:0], inverse};
    index_a[0] <= in_index_a;
    index_b[0] <= in_index_b;
    for (int i = 1; i < DEPTH; i++) begin
      index_a[i] <= index_a[i-1];
      index_b[i] <= index_b[i-1];
    end
  end

  // OPERAND REGISTERS
  // The inverse negates the twiddle's imaginary part in 17 bits, so -32768 stays exact.
  logic signed [15:0] a_re [4];
  logic signed [15:0] a_im [4];
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [16:0] w_re;
  logic signed [16:0] w_im;
  logic signed [16:0] w_im_in;

  assign w_im_in = inverse ? -17'(signed'(twiddle[31:16])) : 17'(signed'(twiddle[31:16]));

  // Operands load only with a butterfly, so the datapath stays still between them.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      a_re[0] <= in_a[15:0];
      a_im[0] <= in_a[31:16];
      b_re <= in_b[15:0];
      b_im <= in_b[31:16];
      w_re <= 17'(signed'(twiddle[15:0]));
      w_im <= w_im_in;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 1; i < 4; i++) begin
      a_re[i] <= a_re[i-1];
      a_im[i] <= a_im[i-1];
    end
  end

  // PRODUCTS
  logic signed [32:0] re_re;
  logic signed [32:0] im_im;
  logic signed [32:0] re_im;
  logic signed [32:0] im_re;

  hap_fbank_mult u_mult_re_re (
    .clk     (clk),
    .a       (w_re),
    .b       (b_re),
    .product (re_re)
  );

  hap_fbank_mult u_mult_im_im (
    .clk     (clk),
    .a       (w_im),
    .b       (b_im),
    .product (im_im)
  );

  hap_fbank_mult u_mult_re_im (
    .clk     (clk),
    .a       (w_re),
    .b       (b_im),
    .product (re_im)
  );

  hap_fbank_mult u_mult_im_re (
    .clk     (clk),
    .a       (w_im),
    .b       (b_re),
    .product (im_re)
  );

  // COMPLEX COMBINE AND ROUNDING
  logic signed [33:0] t_re_sum;
  logic signed [33:0] t_im_sum;
  logic signed [18:0] t_re;
  logic signed [18:0] t_im;

  assign t_re_sum = 34'(re_re) - 34'(im_im) + 34'sd16384;
  assign t_im_sum = 34'(re_im) + 34'(im_re) + 34'sd16384;

  always_ff @(posedge clk) begin
    t_re <= t_re_sum[33:15];
    t_im <= t_im_sum[33:15];
  end

  // SUM AND DIFFERENCE
  logic signed [19:0] sum_re;
  logic signed [19:0] sum_im;
  logic signed [19:0] difference_re;
  logic signed [19:0] difference_im;
  logic               scale;

  assign sum_re = 20'(a_re[3]) + 20'(t_re);
  assign sum_im = 20'(a_im[3]) + 20'(t_im);
  assign difference_re = 20'(a_re[3]) - 20'(t_re);
  assign difference_im = 20'(a_im[3]) - 20'(t_im);
  assign scale = !inverse_stage[3];

  always_ff @(posedge clk) begin
    out_a[15:0] <= saturate16(scale ? (sum_re >>> 1) : sum_re);
    out_a[31:16] <= saturate16(scale ? (sum_im >>> 1) : sum_im);
    out_b[15:0] <= saturate16(scale ? (difference_re >>> 1) : difference_re);
    out_b[31:16] <= saturate16(scale ? (difference_im >>> 1) : difference_im);
  end

  assign out_valid = valid[DEPTH-1];
  assign out_index_a = index_a[DEPTH-1];
  assign out_index_b = index_b[DEPTH-1];
  assign busy = |valid;

endmodule
