// Beamformer with the reciprocal against the model, bands overlapped every 20 cycles
module tb_bf;

  localparam int COUNT = 3000;
  localparam int PERIOD = 20;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [31:0] band_x0 = 32'd0;
  logic [31:0] band_x1 = 32'd0;
  logic [31:0] band_rdata = 32'd0;
  logic        bf_adapt = 1'b0;
  logic [3:0]  mu_b = 4'd0;
  logic [3:0]  ap = 4'd0;
  logic        rq_valid;
  logic [31:0] rq_data;
  logic        rc_valid;
  logic [15:0] rc_r;
  logic [3:0]  rc_e;
  logic [31:0] y;
  logic [31:0] p1_new;
  logic [31:0] w_new;
  logic [31:0] vectors [COUNT * 8];
  logic        mul_issue;
  logic [16:0] mul_a0;
  logic [16:0] mul_b0;
  logic [16:0] mul_a1;
  logic [16:0] mul_b1;
  logic        mul_sub;
  logic signed [34:0] mul_pipe [3];
  string       path;
  int          errors = 0;
  int          checked = 0;

  always #5 clk = ~clk;

  // The chain's shared multiplier, three cycles from issue to result.
  always @(posedge clk) begin
    mul_pipe[0] <= mul_sub ? $signed(mul_a0) * $signed(mul_b0) - $signed(mul_a1) * $signed(mul_b1)
                           : $signed(mul_a0) * $signed(mul_b0) + $signed(mul_a1) * $signed(mul_b1);
    mul_pipe[1] <= mul_pipe[0];
    mul_pipe[2] <= mul_pipe[1];
  end

  hap_bf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .band_x0    (band_x0),
    .band_x1    (band_x1),
    .band_rdata (band_rdata),
    .bf_adapt   (bf_adapt),
    .mu_b       (mu_b),
    .ap         (ap),
    .rq_valid   (rq_valid),
    .rq_data    (rq_data),
    .rc_r       (rc_r),
    .rc_e       (rc_e),
    .y          (y),
    .p1_new     (p1_new),
    .w_new      (w_new),
    .mul_issue  (mul_issue),
    .mul_a0     (mul_a0),
    .mul_b0     (mul_b0),
    .mul_a1     (mul_a1),
    .mul_b1     (mul_b1),
    .mul_sub    (mul_sub),
    .mul_result (mul_pipe[2])
  );

  hap_recip u_recip (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rq_valid),
    .in_power  (rq_data),
    .out_valid (rc_valid),
    .out_r     (rc_r),
    .out_e     (rc_e)
  );

  task automatic check(input string what, input int band, input logic [31:0] got, input logic [31:0] expected);
    checked++;
    if (got !== expected) begin
      errors++;
      if (errors < 12) begin
        $display("band %0d %s: got %08x expected %08x", band, what, got, expected);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors");
    end
    $readmemh({path, "/bf.hex"}, vectors);
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (int c = 0; c < COUNT * PERIOD + 40; c++) begin
      automatic int i = c / PERIOD;
      automatic int t = c % PERIOD;
      start = t == 0 && i < COUNT;
      if (t == 0 && i < COUNT) begin
        band_x0 = vectors[8 * i + 0];
        band_x1 = vectors[8 * i + 1];
      end
      if (t == 4 && i < COUNT) begin
        band_rdata = vectors[8 * i + 2];
        bf_adapt = vectors[8 * i + 4][8];
        mu_b = vectors[8 * i + 4][7:4];
        ap = vectors[8 * i + 4][3:0];
      end
      if (t == 5 && i < COUNT) begin
        band_rdata = vectors[8 * i + 3];
      end
      if (t == 7 && i < COUNT) begin
        check("P1'", i, p1_new, vectors[8 * i + 6]);
      end
      if (t == 10 && i < COUNT) begin
        check("Y", i, y, vectors[8 * i + 5]);
      end
      if (t == 3 && i >= 1 && i <= COUNT) begin
        check("w'", i - 1, w_new, vectors[8 * (i - 1) + 7]);
      end
      @(posedge clk);
      #1;
    end
    $display("bf: %0d checked, %0d errors", checked, errors);
    if (errors != 0 || checked != 3 * COUNT) begin
      $fatal(1, "bf FAILED");
    end
    $display("bf PASSED");
    $finish;
  end

endmodule
