// Reciprocal against the model, one request per cycle
module tb_recip;

  localparam int LATENCY = 10;
  localparam int COUNT = 20074;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] in_power = 32'd0;
  logic        out_valid;
  logic [15:0] out_r;
  logic [3:0]  out_e;
  logic [51:0] vectors [COUNT];
  string       path;
  int          errors = 0;
  int          checked = 0;

  always #5 clk = ~clk;

  hap_recip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_power  (in_power),
    .out_valid (out_valid),
    .out_r     (out_r),
    .out_e     (out_e)
  );

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors");
    end
    $readmemh({path, "/recip.hex"}, vectors);
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    for (int i = 0; i < COUNT + LATENCY; i++) begin
      in_valid <= i < COUNT;
      in_power <= i < COUNT ? vectors[i][51:20] : 32'd0;
      @(posedge clk);
      #1;
      if (i >= LATENCY - 1 && i - (LATENCY - 1) < COUNT) begin
        automatic int k = i - (LATENCY - 1);
        checked++;
        if (!out_valid || out_r != vectors[k][19:4] || out_e != vectors[k][3:0]) begin
          errors++;
          if (errors < 10) begin
            $display("recip %08x: got r=%0d e=%0d valid=%0b, expected r=%0d e=%0d", vectors[k][51:20],
                     out_r, out_e, out_valid, vectors[k][19:4], vectors[k][3:0]);
          end
        end
      end
    end
    $display("recip: %0d checked, %0d errors", checked, errors);
    if (errors != 0 || checked != COUNT) begin
      $fatal(1, "recip FAILED");
    end
    $display("recip PASSED");
    $finish;
  end

endmodule
