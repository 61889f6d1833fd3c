// Bench of the 2.1 clock gates between frames: every gated clock stays still while the block is idle.
`timescale 1ns/1ps
module tb_gates_idle;

  localparam int CLEAR_LIMIT = 2000;
  localparam int SETTLE_CYCLES = 16;
  localparam int IDLE_CYCLES = 400;
  localparam int SAMPLE_CYCLES = 8;
  localparam int SHIFT_CYCLES = 4;
  localparam int GATES = 15;

  // CLOCKS AND RESETS
  real period_ns;
  logic clk_core = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.82;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  always #40.0 ring_clk = ~ring_clk;

  // DUT
  logic [15:0] mic0_data = 16'd0;
  logic        mic0_valid = 1'b0;
  logic        mic0_ready;
  logic [15:0] mic1_data = 16'd0;
  logic        mic1_valid = 1'b0;
  logic        mic1_ready;
  logic [15:0] rcv_data;
  logic        rcv_valid;
  logic        rcv_ready = 1'b1;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_in_sof = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_sof;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

  hap dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .mic0_data    (mic0_data),
    .mic0_valid   (mic0_valid),
    .mic0_ready   (mic0_ready),
    .mic1_data    (mic1_data),
    .mic1_valid   (mic1_valid),
    .mic1_ready   (mic1_ready),
    .rcv_data     (rcv_data),
    .rcv_valid    (rcv_valid),
    .rcv_ready    (rcv_ready),
    .ring_clk     (ring_clk),
    .rst_ring_n   (rst_ring_n),
    .ring_in_data (ring_in_data),
    .ring_in_sof  (ring_in_sof),
    .ring_out_data(ring_out_data),
    .ring_out_sof (ring_out_sof),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // GATED CLOCKS
  // The module and unit gates, and each memory's own gate behind the memories' gate.
  logic [GATES-1:0] gated;

  assign gated = {dut.u_mem_dly_b.gclk, dut.u_mem_dly_a.gclk, dut.u_mem_taps_b.gclk, dut.u_mem_taps_a.gclk,
                  dut.u_mem_band.gclk, dut.u_mem_curve.gclk, dut.u_mem_coef.gclk, dut.u_mem_fbst.gclk,
                  dut.u_regs.gclk, dut.clk_mem, dut.clk_out_buf, dut.clk_in_buf, dut.clk_seq,
                  dut.clk_chain, dut.clk_fbank};

  string names [GATES] = '{"clk_fbank", "clk_chain", "clk_seq", "clk_in_buf", "clk_out_buf", "clk_mem",
                           "u_regs.gclk", "u_mem_fbst.gclk", "u_mem_coef.gclk", "u_mem_curve.gclk",
                           "u_mem_band.gclk", "u_mem_taps_a.gclk", "u_mem_taps_b.gclk", "u_mem_dly_a.gclk",
                           "u_mem_dly_b.gclk"};

  // Rising edges of each gated clock since the last clear of the counts.
  int rises [GATES];

  for (genvar i = 0; i < GATES; i++) begin : g_count
    always @(posedge gated[i]) rises[i]++;
  end

  task automatic clear_counts();
    for (int i = 0; i < GATES; i++) rises[i] = 0;
  endtask

  int failures = 0;

  task automatic expect_still(input string phase);
    for (int i = 0; i < GATES; i++) begin
      if (rises[i] != 0) begin
        $display("BENCH FAIL %s: %s rose %0d times", phase, names[i], rises[i]);
        failures++;
      end
    end
  endtask

  // WATCHDOG
  initial begin
    #(period_ns * (CLEAR_LIMIT + IDLE_CYCLES * 3 + 1000));
    $display("BENCH FAIL watchdog: the bench did not finish");
    $fatal(1, "watchdog");
  end

  // SEQUENCE
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "idle";
    if (test != "idle") begin
      $display("BENCH FAIL unknown test %s", test);
      $fatal(1, "unknown test");
    end

    #400.0;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;

    // memory clear
    for (int cycle = 0; !(mic0_ready === 1'b1 && mic1_ready === 1'b1); cycle++) begin
      if (cycle == CLEAR_LIMIT) begin
        $display("BENCH FAIL the clear did not end within %0d cycles", CLEAR_LIMIT);
        $fatal(1, "clear");
      end
      @(posedge clk_core);
    end
    repeat (SETTLE_CYCLES) @(posedge clk_core);

    // idle
    clear_counts();
    repeat (IDLE_CYCLES) @(posedge clk_core);
    expect_still("idle after the clear");

    // one sample pair opens the input buffer's gate alone
    clear_counts();
    @(negedge clk_core);
    mic0_data = 16'h1234;
    mic1_data = 16'h4321;
    mic0_valid = 1'b1;
    mic1_valid = 1'b1;
    @(negedge clk_core);
    mic0_valid = 1'b0;
    mic1_valid = 1'b0;
    repeat (SAMPLE_CYCLES) @(posedge clk_core);
    if (rises[3] == 0) begin
      $display("BENCH FAIL a sample pair did not open the input buffer's gate");
      failures++;
    end
    rises[3] = 0;
    expect_still("a sample pair");
    clear_counts();
    repeat (IDLE_CYCLES) @(posedge clk_core);
    expect_still("idle after a sample pair");

    // shift opens every gate
    clear_counts();
    @(negedge clk_core);
    scan_en = 1'b1;
    repeat (SHIFT_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    scan_en = 1'b0;
    for (int i = 0; i < GATES; i++) begin
      if (rises[i] < SHIFT_CYCLES - 1) begin
        $display("BENCH FAIL shift: %s rose %0d times in %0d cycles", names[i], rises[i], SHIFT_CYCLES);
        failures++;
      end
    end
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    clear_counts();
    repeat (IDLE_CYCLES) @(posedge clk_core);
    expect_still("idle after shift");

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
