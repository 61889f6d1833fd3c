`timescale 1ns/1ps

// Releases 2.1 and 3.0 side by side behind the ports of hap, outputs compared every clock edge.
module hap #(
  parameter int         LANES = 2,
  parameter logic [3:0] RING_NODE = 4'd1
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [15:0] mic0_data,
  input  logic        mic0_valid,
  output logic        mic0_ready,
  input  logic [15:0] mic1_data,
  input  logic        mic1_valid,
  output logic        mic1_ready,
  output logic [15:0] rcv_data,
  output logic        rcv_valid,
  input  logic        rcv_ready,
  input  logic        ring_clk,
  input  logic        rst_ring_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_sof,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_sof,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RELEASE 2.1
  logic        mic0_ready_21;
  logic        mic1_ready_21;
  logic [15:0] rcv_data_21;
  logic        rcv_valid_21;
  logic [7:0]  ring_out_data_21;
  logic        ring_out_sof_21;
  logic [7:0]  scan_out_21;

  hap21 #(.LANES(LANES), .RING_NODE(RING_NODE)) u_hap21 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .mic0_data     (mic0_data),
    .mic0_valid    (mic0_valid),
    .mic0_ready    (mic0_ready_21),
    .mic1_data     (mic1_data),
    .mic1_valid    (mic1_valid),
    .mic1_ready    (mic1_ready_21),
    .rcv_data      (rcv_data_21),
    .rcv_valid     (rcv_valid_21),
    .rcv_ready     (rcv_ready),
    .ring_clk      (ring_clk),
    .rst_ring_n    (rst_ring_n),
    .ring_in_data  (ring_in_data),
    .ring_in_sof   (ring_in_sof),
    .ring_out_data (ring_out_data_21),
    .ring_out_sof  (ring_out_sof_21),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out_21)
  );

  // RELEASE 3.0
  // Its outputs drive the bench, so the bench's own checks judge 3.0.
  hap3 #(.LANES(LANES), .RING_NODE(RING_NODE)) u_hap3 (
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // OUTPUT COMPARISON
  // Outputs are read at both edges of both clocks. A read at a rising edge
  // sees the values of the cycle that ends there, since registers update
  // after it, and a read at a falling edge catches what an asynchronous
  // reset changed in mid-cycle.
  longint core_cycles;
  longint ring_cycles;
  bit     stopped;

  task automatic report(input string name, input logic [15:0] value_21, input logic [15:0] value_3);
    if (value_21 !== value_3) begin
      $display("lockstep mismatch: %s is %h in 2.1 and %h in 3.0", name, value_21, value_3);
    end
  endtask

  task automatic compare(input string edge_name);
    if (stopped) begin
      return;
    end
    if ({mic0_ready_21, mic1_ready_21, rcv_data_21, rcv_valid_21, ring_out_data_21, ring_out_sof_21, scan_out_21}
        !== {mic0_ready, mic1_ready, rcv_data, rcv_valid, ring_out_data, ring_out_sof, scan_out}) begin
      stopped = 1;
      report("mic0_ready", 16'(mic0_ready_21), 16'(mic0_ready));
      report("mic1_ready", 16'(mic1_ready_21), 16'(mic1_ready));
      report("rcv_data", rcv_data_21, rcv_data);
      report("rcv_valid", 16'(rcv_valid_21), 16'(rcv_valid));
      report("ring_out_data", 16'(ring_out_data_21), 16'(ring_out_data));
      report("ring_out_sof", 16'(ring_out_sof_21), 16'(ring_out_sof));
      report("scan_out", 16'(scan_out_21), 16'(scan_out));
      $error("LOCKSTEP FAIL mismatch at the %s at %0.2f ns, after %0d clk_core and %0d ring_clk cycles",
             edge_name, $realtime, core_cycles, ring_cycles);
      $finish;
    end
  endtask

  always @(posedge clk_core) begin
    compare("clk_core rise");
    core_cycles++;
  end

  always @(negedge clk_core) begin
    compare("clk_core fall");
  end

  always @(posedge ring_clk) begin
    compare("ring_clk rise");
    ring_cycles++;
  end

  always @(negedge ring_clk) begin
    compare("ring_clk fall");
  end

  // GATES IN SHIFT
  // Shift must open the five module gates of 3.0. Their clocks are only
  // seen inside the design, so each must rise with every clk_core edge at
  // which scan_en was high for the whole low phase before it.
  localparam int GATES = 5;

  logic [GATES-1:0] gate_clock;
  logic [GATES-1:0] gate_rose = '0;
  bit               shift_low_phase;
  bit               shift_edge;
  longint           shift_cycles;

  assign gate_clock = {u_hap3.u_cg_seq.gclk, u_hap3.u_cg_in_buf.gclk, u_hap3.u_cg_out_buf.gclk,
                       u_hap3.u_cg_mem.gclk, u_hap3.u_regs.u_cg_regs.gclk};

  for (genvar i = 0; i < GATES; i++) begin : g_gate
    always @(posedge gate_clock[i]) begin
      gate_rose[i] = 1'b1;
    end
  end

  always @(posedge clk_core) begin
    shift_edge = shift_low_phase && scan_en === 1'b1;
    if (shift_edge) begin
      shift_cycles++;
    end
  end

  always @(negedge clk_core) begin
    if (shift_edge && gate_rose !== '1 && !stopped) begin
      stopped = 1;
      $error("LOCKSTEP FAIL a module gate stayed closed in shift at %0.2f ns (rose: seq %b, in_buf %b, out_buf %b, mem %b, regs %b)",
             $realtime, gate_rose[4], gate_rose[3], gate_rose[2], gate_rose[1], gate_rose[0]);
      $finish;
    end
    gate_rose = '0;
    shift_edge = 1'b0;
    shift_low_phase = scan_en === 1'b1;
  end

  // Simulators pad a string chosen by a condition to one width, so each
  // ending has its own line.
  final begin
    if (stopped) begin
      $display("LOCKSTEP %0d clk_core and %0d ring_clk cycles compared, %0d of them in shift, stopped",
               core_cycles, ring_cycles, shift_cycles);
    end else begin
      $display("LOCKSTEP %0d clk_core and %0d ring_clk cycles compared, %0d of them in shift, no mismatch",
               core_cycles, ring_cycles, shift_cycles);
    end
  end

endmodule
