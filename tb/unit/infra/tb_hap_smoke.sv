// Smoke testbench of the whole top: ring set-up, a few frames in, samples out.
`timescale 1ns/1ps
module tb_hap_smoke;

  localparam logic [7:0] DONE = 8'h01;
  localparam logic [7:0] BUSY = 8'h02;
  localparam logic [7:0] IN_RESET = 8'h04;
  localparam int FRAMES = 6;
  localparam int SAMPLE_GAP = 300;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;

  always #6.41 clk_core = ~clk_core;
  always #40 ring_clk = ~ring_clk;

  // DUT
  logic [15:0] mic0_data = 16'd0;
  logic        mic0_valid = 1'b0;
  logic        mic0_ready;
  logic [15:0] mic1_data = 16'd0;
  logic        mic1_valid = 1'b0;
  logic        mic1_ready;
  logic [15:0] rcv_data;
  logic        rcv_valid;
  logic        rcv_ready = 1'b0;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_in_sof = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_sof;
  logic [7:0]  scan_out;

  hap u_dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .mic0_data     (mic0_data),
    .mic0_valid    (mic0_valid),
    .mic0_ready    (mic0_ready),
    .mic1_data     (mic1_data),
    .mic1_valid    (mic1_valid),
    .mic1_ready    (mic1_ready),
    .rcv_data      (rcv_data),
    .rcv_valid     (rcv_valid),
    .rcv_ready     (rcv_ready),
    .ring_clk      (ring_clk),
    .rst_ring_n    (rst_ring_n),
    .ring_in_data  (ring_in_data),
    .ring_in_sof   (ring_in_sof),
    .ring_out_data (ring_out_data),
    .ring_out_sof  (ring_out_sof),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  int errors = 0;

  task automatic check(input bit cond, input string what);
    if (!cond) begin
      errors++;
      $error("%0t: %s", $time, what);
    end
  endtask

  // RING MASTER
  task automatic frame_once(input bit write, input bit mem, input logic [2:0] sel,
                            input logic [7:0] addr, input logic [31:0] data,
                            output logic [7:0] status, output logic [31:0] rdata);
    logic [7:0] bytes [8];
    logic [7:0] result [8];
    bytes[0] = {4'd1, write, mem, 2'b00};
    bytes[1] = {5'd0, sel};
    bytes[2] = addr;
    bytes[3] = data[31:24];
    bytes[4] = data[23:16];
    bytes[5] = data[15:8];
    bytes[6] = data[7:0];
    bytes[7] = 8'd0;
    for (int i = 0; i <= 8; i++) begin
      @(posedge ring_clk);
      #1;
      if (i > 0) begin
        result[i - 1] = ring_out_data;
      end
      ring_in_data = (i < 8) ? bytes[i] : 8'd0;
      ring_in_sof = i == 0;
    end
    status = result[7];
    rdata = {result[3], result[4], result[5], result[6]};
  endtask

  task automatic access(input bit write, input bit mem, input logic [2:0] sel,
                        input logic [7:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata);
    logic [7:0] status;
    int tries;
    tries = 0;
    do begin
      frame_once(write, mem, sel, addr, data, status, rdata);
      tries++;
      if (tries > 5000) begin
        check(1'b0, "ring access never answered done");
        break;
      end
    end while (status != DONE);
  endtask

  // MICROPHONES
  // Both streams carry a slow ramp, one sample every SAMPLE_GAP cycles.
  int mic_sent [2];
  int mic_limit = 0;

  for (genvar m = 0; m < 2; m++) begin : g_mic
    initial begin
      mic_sent[m] = 0;
      forever begin
        repeat (SAMPLE_GAP) @(posedge clk_core);
        #1;
        if (mic_sent[m] < mic_limit) begin
          if (m == 0) begin
            mic0_data = 16'(mic_sent[m] * 97);
            mic0_valid = 1'b1;
            do @(posedge clk_core); while (!mic0_ready);
            #1;
            mic0_valid = 1'b0;
          end else begin
            mic1_data = 16'(-mic_sent[m] * 53);
            mic1_valid = 1'b1;
            do @(posedge clk_core); while (!mic1_ready);
            #1;
            mic1_valid = 1'b0;
          end
          mic_sent[m]++;
        end
      end
    end
  end

  // RECEIVER
  int received = 0;
  int first_out = 0;

  always @(posedge clk_core) begin
    if (rcv_valid && rcv_ready) begin
      received <= received + 1;
    end
  end

  initial begin
    forever begin
      @(posedge clk_core);
      #1;
      rcv_ready = $urandom_range(0, 3) != 0;
    end
  end

  // SEQUENCE
  logic [31:0] data;
  logic [7:0]  status;

  initial begin
    #1;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #400;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;

    // ring answers busy during the clear, then the ID
    frame_once(1'b0, 1'b0, 3'd0, 8'h00, 32'd0, status, data);
    check(status == BUSY, $sformatf("first frame after reset answered %02x", status));
    check(!mic0_ready && !mic1_ready, "microphones ready during the clear");
    access(1'b0, 1'b0, 3'd0, 8'h00, 32'd0, data);
    check(data == 32'h48415031, "ID");
    access(1'b0, 1'b0, 3'd0, 8'h06, 32'd0, data);
    check(data == 32'h00000001, $sformatf("STATUS after clear %08x", data));

    // state memories are cleared, COEF and CURVE load and read back
    for (int m = 0; m < 8; m++) begin
      if (m != 1 && m != 2) begin
        access(1'b0, 1'b1, 3'(m), 8'hff, 32'd0, data);
        check(data == 32'd0, $sformatf("memory %0d word 255 not cleared: %08x", m, data));
        access(1'b0, 1'b1, 3'(m), 8'h00, 32'd0, data);
        check(data == 32'd0, $sformatf("memory %0d word 0 not cleared: %08x", m, data));
      end
    end
    for (int n = 0; n < 144; n++) begin
      // a flat analysis and synthesis window and rough twiddles
      access(1'b1, 1'b1, 3'd1, 8'(n), (n < 128) ? 32'h10001000 : 32'h00007fff, data);
    end
    for (int w = 0; w < 256; w += 37) begin
      access(1'b1, 1'b1, 3'd2, 8'(w), 32'h00010000 | w, data);
    end
    access(1'b0, 1'b1, 3'd1, 8'd5, 32'd0, data);
    check(data == 32'h10001000, "COEF read back");
    access(1'b0, 1'b1, 3'd2, 8'd37, 32'd0, data);
    check(data == 32'h00010025, "CURVE read back");
    access(1'b1, 1'b0, 3'd0, 8'h03, 32'h00000006, data);
    $display("set-up done at %0t", $time);

    // frames
    mic_limit = 8 * FRAMES;
    while (received < 8 * FRAMES) begin
      access(1'b0, 1'b0, 3'd0, 8'h07, 32'd0, data);
      if (first_out == 0 && received > 0) begin
        first_out = 1;
        $display("first output sample at %0t", $time);
      end
      if ($time > 20ms) begin
        check(1'b0, "output did not appear");
        break;
      end
    end
    repeat (200) @(posedge clk_core);
    access(1'b0, 1'b0, 3'd0, 8'h07, 32'd0, data);
    check(data == FRAMES, $sformatf("FRAMES reads %0d", data));
    check(received == 8 * FRAMES, $sformatf("received %0d samples", received));
    check(u_dut.u_regs.mu_f == 4'd6, "shadow FBC not loaded at frame start");
    access(1'b0, 1'b1, 3'd0, 8'd3, 32'd0, data);
    $display("FBST word 3 after %0d frames: %08x", FRAMES, data);

    if (errors == 0) begin
      $display("PASS tb_hap_smoke: %0d frames, %0d samples out", FRAMES, received);
    end else begin
      $display("FAIL tb_hap_smoke: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  // FRAME LATENCY
  int start_cycle;
  int cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (u_dut.u_seq.out_reserve) begin
      start_cycle <= cycle;
      $display("frame start at %0t: mic sent %0d %0d, full %b %b, count %0d %0d, read half %b", $time, mic_sent[0], mic_sent[1],
        u_dut.u_in_buf.g_mic[0].full_q, u_dut.u_in_buf.g_mic[1].full_q, u_dut.u_in_buf.g_mic[0].count_q, u_dut.u_in_buf.g_mic[1].count_q, u_dut.u_in_buf.read_half_q);
    end
    if (u_dut.u_seq.out_commit && rst_core_n) begin
      $display("frame %0d processed in %0d cycles", u_dut.u_seq.frames, cycle - start_cycle);
    end
  end

endmodule
