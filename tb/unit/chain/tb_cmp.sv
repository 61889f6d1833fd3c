// Compressor against the model: log2q, level, curve and exp2g, bands every 20 cycles
module tb_cmp;

  localparam int COUNT = 3000;
  localparam int PERIOD = 20;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [31:0] z = 32'd0;
  logic [31:0] band_rdata = 32'd0;
  logic [31:0] curve_rdata = 32'd0;
  logic [3:0]  aatt = 4'd0;
  logic [3:0]  arel = 4'd0;
  logic [15:0] l_new;
  logic [31:0] o;
  logic [31:0] vectors [COUNT * 6];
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

  hap_cmp dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .z           (z),
    .band_rdata  (band_rdata),
    .curve_rdata (curve_rdata),
    .aatt        (aatt),
    .arel        (arel),
    .l_new       (l_new),
    .o           (o),
    .mul_issue   (mul_issue),
    .mul_a0      (mul_a0),
    .mul_b0      (mul_b0),
    .mul_a1      (mul_a1),
    .mul_b1      (mul_b1),
    .mul_sub     (mul_sub),
    .mul_result  (mul_pipe[2])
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
    $readmemh({path, "/cmp.hex"}, vectors);
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (int c = 0; c < COUNT * PERIOD + 40; c++) begin
      automatic int i = c / PERIOD;
      automatic int t = c % PERIOD;
      start = t == 0 && i < COUNT;
      if (t == 0 && i < COUNT) begin
        z = vectors[6 * i + 0];
        aatt = vectors[6 * i + 3][7:4];
        arel = vectors[6 * i + 3][3:0];
      end
      if (t == 4 && i < COUNT) begin
        band_rdata = vectors[6 * i + 1];
      end
      if (t == 10 && i < COUNT) begin
        curve_rdata = vectors[6 * i + 2];
      end
      if (t == 6 && i < COUNT) begin
        check("L'", i, {16'd0, l_new}, vectors[6 * i + 4]);
      end
      if (t == 2 && i >= 1 && i <= COUNT) begin
        check("O", i - 1, o, vectors[6 * (i - 1) + 5]);
      end
      @(posedge clk);
      #1;
    end
    $display("cmp: %0d checked, %0d errors", checked, errors);
    if (errors != 0 || checked != 2 * COUNT) begin
      $fatal(1, "cmp FAILED");
    end
    $display("cmp PASSED");
    $finish;
  end

endmodule
