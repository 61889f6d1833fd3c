`timescale 1ns/1ps

module hap_probe;

  hap_tb bench ();

  // RESET SEEN
  // An output is judged from the second edge of its own clock with its reset
  // pin low, so that asynchronous and synchronous resets have both acted.
  int core_reset_edges = 0;
  int ring_reset_edges = 0;

  always @(posedge bench.clk_core) begin
    if (bench.rst_core_n === 1'b0 && core_reset_edges < 2) core_reset_edges++;
  end

  always @(posedge bench.ring_clk) begin
    if (bench.rst_ring_n === 1'b0 && ring_reset_edges < 2) ring_reset_edges++;
  end

  // UNKNOWN CONTROL OUTPUTS
  int core_samples = 0;
  int ring_samples = 0;
  int unknown_samples = 0;
  real first_unknown_ns = -1.0;

  task automatic report_unknown(input string domain);
    unknown_samples++;
    if (first_unknown_ns < 0.0) first_unknown_ns = $realtime;
    if (unknown_samples <= 20) begin
      $display("PROBE UNKNOWN %s %0.3f ns mic0_ready %b mic1_ready %b rcv_valid %b scan_out %b ring_out_sof %b ring_out_data %b",
               domain, $realtime, bench.mic0_ready, bench.mic1_ready, bench.rcv_valid, bench.scan_out,
               bench.ring_out_sof, bench.ring_out_data);
    end
  endtask

  always @(negedge bench.clk_core) begin
    if (core_reset_edges >= 2) begin
      core_samples++;
      if ($isunknown({bench.mic0_ready, bench.mic1_ready, bench.rcv_valid, bench.scan_out})) report_unknown("core");
    end
  end

  always @(negedge bench.ring_clk) begin
    if (ring_reset_edges >= 2) begin
      ring_samples++;
      if ($isunknown({bench.ring_out_sof, bench.ring_out_data})) report_unknown("ring");
    end
  end

  // RECEIVER STREAM
  // Both handshake signals are stable at the falling edge, and the transfer
  // happens at the next rising edge.
  int rcv_count = 0;

  always @(negedge bench.clk_core) begin
    if (bench.rcv_valid !== 1'b0 && bench.rcv_ready === 1'b1) begin
      $display("PROBE RCV %0d %h %b", rcv_count, bench.rcv_data, bench.rcv_valid);
      rcv_count++;
    end
  end

  // ACTIVITY
  // The dump starts at the window that the plusargs give. It takes every
  // level, because a dump of one level made the simulator run about 30 times
  // slower from the start of the run.
  string vcd_file;
  real vcd_from_ns;

  initial begin
    if ($value$plusargs("probe_vcd=%s", vcd_file)) begin
      if (!$value$plusargs("probe_vcd_from_ns=%f", vcd_from_ns)) vcd_from_ns = 0.0;
      #(vcd_from_ns);
      $dumpfile(vcd_file);
      $dumpvars(0, bench.dut);
      $display("PROBE DUMP %0.3f ns", $realtime);
    end
  end

  // STOP
  real stop_ns;

  initial begin
    if ($value$plusargs("probe_stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("PROBE STOP %0.3f ns", $realtime);
      $finish;
    end
  end

  final begin
    $display("PROBE SUMMARY core_samples %0d ring_samples %0d unknown_samples %0d first_unknown_ns %0.3f rcv_samples %0d",
             core_samples, ring_samples, unknown_samples, first_unknown_ns, rcv_count);
  end

endmodule
