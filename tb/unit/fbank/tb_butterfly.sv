// Unit testbench of the butterfly against vectors from the model.
module tb_butterfly;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        inverse = 1'b0;
  logic [31:0] in_a = '0;
  logic [31:0] in_b = '0;
  logic [31:0] twiddle = '0;
  logic [5:0]  in_index_a = '0;
  logic [5:0]  in_index_b = '0;
  logic        out_valid;
  logic [31:0] out_a;
  logic [31:0] out_b;
  logic [5:0]  out_index_a;
  logic [5:0]  out_index_b;
  logic        busy;

  always #5 clk = ~clk;

  hap_butterfly dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .inverse     (inverse),
    .in_a        (in_a),
    .in_b        (in_b),
    .twiddle     (twiddle),
    .in_index_a  (in_index_a),
    .in_index_b  (in_index_b),
    .out_valid   (out_valid),
    .out_a       (out_a),
    .out_b       (out_b),
    .out_index_a (out_index_a),
    .out_index_b (out_index_b),
    .busy        (busy)
  );

  // VECTORS
  logic [31:0] expect_a [$];
  logic [31:0] expect_b [$];
  logic [5:0]  expect_index [$];
  int          errors = 0;
  int          checked = 0;
  int          sent = 0;

  always @(posedge clk) begin
    if (out_valid) begin
      if (expect_a.size() == 0) begin
        $error("output without an input");
        errors++;
      end else begin
        logic [31:0] a;
        logic [31:0] b;
        logic [5:0]  index;
        a = expect_a.pop_front();
        b = expect_b.pop_front();
        index = expect_index.pop_front();
        if (out_a !== a || out_b !== b || out_index_a !== index || out_index_b !== ~index) begin
          if (errors < 10) begin
            $display("mismatch %0d: got %08x %08x index %0d, expected %08x %08x index %0d",
                     checked, out_a, out_b, out_index_a, a, b, index);
          end
          errors++;
        end
        checked++;
      end
    end
  end

  initial begin
    string path;
    int    file;
    int    fields;
    int    gap;
    logic [31:0] word_inverse;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] w;
    logic [31:0] x;
    logic [31:0] y;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h %h\n", word_inverse, a, b, w, x, y);
      if (fields != 6) begin
        break;
      end
      in_valid <= 1'b1;
      inverse <= word_inverse[0];
      in_a <= a;
      in_b <= b;
      twiddle <= w;
      in_index_a <= 6'(sent);
      in_index_b <= ~6'(sent);
      expect_a.push_back(x);
      expect_b.push_back(y);
      expect_index.push_back(6'(sent));
      sent++;
      @(posedge clk);
      // Idle cycles now and then, so the pipeline also runs with bubbles.
      gap = $urandom_range(0, 7) == 0 ? $urandom_range(1, 6) : 0;
      if (gap > 0) begin
        in_valid <= 1'b0;
        in_a <= $urandom();
        in_b <= $urandom();
        twiddle <= $urandom();
        inverse <= $urandom();
        repeat (gap) @(posedge clk);
      end
    end
    in_valid <= 1'b0;
    repeat (10) @(posedge clk);
    if (busy) begin
      $error("busy after the pipeline drained");
      errors++;
    end
    if (checked != sent || sent == 0) begin
      $error("checked %0d of %0d vectors", checked, sent);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "BUTTERFLY FAIL: %0d errors in %0d vectors", errors, checked);
    end
    $display("BUTTERFLY PASS: %0d vectors", checked);
    $finish;
  end

endmodule
