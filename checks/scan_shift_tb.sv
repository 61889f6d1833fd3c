`timescale 1ns/1ps

module scan_shift_tb;

  // PORTS
  logic        clk_core;
  logic        rst_core_n;
  logic        ring_clk;
  logic        rst_ring_n;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;
  wire         mic0_ready;
  wire         mic1_ready;
  wire  [15:0] rcv_data;
  wire         rcv_valid;
  wire  [7:0]  ring_out_data;
  wire         ring_out_sof;

  hap dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .mic0_data     (16'd0),
    .mic1_data     (16'd0),
    .mic0_valid    (1'b0),
    .mic1_valid    (1'b0),
    .mic0_ready    (mic0_ready),
    .mic1_ready    (mic1_ready),
    .rcv_data      (rcv_data),
    .rcv_valid     (rcv_valid),
    .rcv_ready     (1'b0),
    .ring_clk      (ring_clk),
    .rst_ring_n    (rst_ring_n),
    .ring_in_data  (8'd0),
    .ring_in_sof   (1'b0),
    .ring_out_data (ring_out_data),
    .ring_out_sof  (ring_out_sof),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD = 25.0;

  // PATTERN
  // Each chain gets its own xorshift sequence, so that a chain one stage
  // short or long, or two chains crossed, shows as wrong bits.
  int length [CHAINS];
  int extra;
  int total;
  bit [31:0] state [CHAINS];
  bit pattern [CHAINS][$];
  logic seen [CHAINS][$];

  function automatic bit next_bit(input int c);
    state[c] ^= state[c] << 13;
    state[c] ^= state[c] >> 17;
    state[c] ^= state[c] << 5;
    return state[c][0];
  endfunction

  initial begin
    if (!$value$plusargs("extra=%d", extra)) extra = 256;
    total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c])) begin
        $display("SCAN FAIL no length given for chain %0d", c);
        $finish;
      end
      if (length[c] + extra > total) total = length[c] + extra;
      state[c] = 32'h2545_f491 ^ (32'h9e37_79b9 * (c + 1));
    end

    // SHIFT MODE
    // Both clocks run at 50 ns in phase. The reset pins act directly in
    // test mode and are held inactive.
    clk_core = 0;
    ring_clk = 0;
    scan_en = 1;
    test_mode = 1;
    rst_core_n = 1;
    rst_ring_n = 1;
    scan_in = 8'd0;
    #(HALF_PERIOD);

    // Each sample is taken before the shift edge, after t edges.
    for (int t = 0; t < total; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        seen[c].push_back(scan_out[c]);
        pattern[c].push_back(next_bit(c));
        scan_in[c] = pattern[c][t];
      end
      #(HALF_PERIOD);
      clk_core = 1;
      ring_clk = 1;
      #(HALF_PERIOD);
      clk_core = 0;
      ring_clk = 0;
    end

    // CHECK
    for (int c = 0; c < CHAINS; c++) begin
      int wrong;
      int unknown;
      int first_wrong;
      int early;
      wrong = 0;
      unknown = 0;
      early = 0;
      first_wrong = -1;
      for (int t = 0; t < total; t++) begin
        if (t < length[c]) begin
          if (!$isunknown(seen[c][t])) early++;
        end else if ($isunknown(seen[c][t])) begin
          unknown++;
          if (first_wrong < 0) first_wrong = t;
        end else if (seen[c][t] !== pattern[c][t - length[c]]) begin
          wrong++;
          if (first_wrong < 0) first_wrong = t;
        end
      end
      $display("SCAN CHAIN %0d length %0d checked %0d wrong %0d unknown %0d first_wrong %0d known_early %0d",
               c, length[c], total - length[c], wrong, unknown, first_wrong, early);
    end
    $display("SCAN DONE %0d shifts", total);
    $finish;
  end

endmodule
