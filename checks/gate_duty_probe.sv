`timescale 1ns/1ps

module hap_duty_probe;

  hap_tb bench ();

  // GATES
  localparam int GATES = 7;
  localparam string NAMES [GATES] = '{
    "u_cg_seq", "u_cg_in_buf", "u_cg_out_buf", "u_cg_mem", "u_regs.u_cg_regs",
    "u_cg_fbank", "u_cg_chain"
  };

  wire [GATES-1:0] enable;
  wire [GATES-1:0] gated;

  assign enable[0] = bench.dut.u_cg_seq.u_cell.GATE | bench.dut.u_cg_seq.u_cell.SCE;
  assign enable[1] = bench.dut.u_cg_in_buf.u_cell.GATE | bench.dut.u_cg_in_buf.u_cell.SCE;
  assign enable[2] = bench.dut.u_cg_out_buf.u_cell.GATE | bench.dut.u_cg_out_buf.u_cell.SCE;
  assign enable[3] = bench.dut.u_cg_mem.u_cell.GATE | bench.dut.u_cg_mem.u_cell.SCE;
  assign enable[4] = bench.dut.u_regs.u_cg_regs.u_cell.GATE | bench.dut.u_regs.u_cg_regs.u_cell.SCE;
  assign enable[5] = bench.dut.u_cg_fbank.u_cell.GATE | bench.dut.u_cg_fbank.u_cell.SCE;
  assign enable[6] = bench.dut.u_cg_chain.u_cell.GATE | bench.dut.u_cg_chain.u_cell.SCE;

  assign gated[0] = bench.dut.u_cg_seq.u_cell.GCLK;
  assign gated[1] = bench.dut.u_cg_in_buf.u_cell.GCLK;
  assign gated[2] = bench.dut.u_cg_out_buf.u_cell.GCLK;
  assign gated[3] = bench.dut.u_cg_mem.u_cell.GCLK;
  assign gated[4] = bench.dut.u_regs.u_cg_regs.u_cell.GCLK;
  assign gated[5] = bench.dut.u_cg_fbank.u_cell.GCLK;
  assign gated[6] = bench.dut.u_cg_chain.u_cell.GCLK;

  // GATED CLOCK RISES
  // Rises are counted, not flagged, because a rise and the clk_core edge
  // that causes it fall in the same time step in either order.
  longint rises [GATES];

  for (genvar g = 0; g < GATES; g++) begin : count
    initial rises[g] = 0;

    always @(posedge gated[g]) begin
      if (gated[g] === 1'b1) rises[g]++;
    end
  end

  // RUNS
  // State 1 is open, 2 unknown and 3 a gated clock that disagrees with the
  // latched enable. Open and unknown runs share one tracker, disagreement
  // runs have their own.
  longint edges = 0;
  real first_edge_ns = 0.0;
  real last_edge_ns = 0.0;
  real period_min_ns = 1.0e9;
  real period_max_ns = 0.0;

  byte    level [GATES];
  longint level_from [GATES];
  bit     differs [GATES];
  longint differs_from [GATES];
  longint rises_seen [GATES];
  longint open_edges [GATES];
  longint unknown_edges [GATES];
  longint differ_edges [GATES];

  function automatic string state_name(input byte state);
    case (state)
      1: return "open";
      2: return "unknown";
      default: return "differs";
    endcase
  endfunction

  task automatic end_run(input int g, input byte state, input longint from, input longint upto);
    if (state != 0 && upto >= from) begin
      $display("PROBE RUN %s %s %0d %0d", NAMES[g], state_name(state), from, upto);
    end
  endtask

  initial begin
    for (int g = 0; g < GATES; g++) begin
      level[g] = 0;
      level_from[g] = 0;
      differs[g] = 0;
      differs_from[g] = 0;
      rises_seen[g] = 0;
      open_edges[g] = 0;
      unknown_edges[g] = 0;
      differ_edges[g] = 0;
    end
  end

  // The enable is read before the edge's own register updates, which is the
  // value that the gate's latch holds from this edge on.
  always @(posedge bench.clk_core) begin
    byte state;
    if (edges == 0) begin
      first_edge_ns = $realtime;
    end else begin
      if ($realtime - last_edge_ns < period_min_ns) period_min_ns = $realtime - last_edge_ns;
      if ($realtime - last_edge_ns > period_max_ns) period_max_ns = $realtime - last_edge_ns;
    end
    last_edge_ns = $realtime;
    for (int g = 0; g < GATES; g++) begin
      state = enable[g] === 1'b1 ? 1 : enable[g] === 1'b0 ? 0 : 2;
      if (state == 1) open_edges[g]++;
      if (state == 2) unknown_edges[g]++;
      if (state != level[g]) begin
        end_run(g, level[g], level_from[g], edges - 1);
        level[g] = state;
        level_from[g] = edges;
      end
    end
    edges++;
  end

  // The gated clock of the edge before has risen and fallen by the falling
  // edge of clk_core.
  always @(negedge bench.clk_core) begin
    bit pulsed;
    bit wrong;
    if (edges > 0) begin
      for (int g = 0; g < GATES; g++) begin
        pulsed = rises[g] != rises_seen[g];
        rises_seen[g] = rises[g];
        wrong = level[g] != 2 && pulsed != (level[g] == 1);
        if (wrong) differ_edges[g]++;
        if (wrong != differs[g]) begin
          if (differs[g]) end_run(g, 3, differs_from[g], edges - 2);
          differs[g] = wrong;
          differs_from[g] = edges - 1;
        end
      end
    end
  end

  final begin
    for (int g = 0; g < GATES; g++) begin
      end_run(g, level[g], level_from[g], edges - 1);
      if (differs[g]) end_run(g, 3, differs_from[g], edges - 1);
      $display("PROBE GATE %s open %0d unknown %0d differs %0d rises %0d", NAMES[g], open_edges[g],
               unknown_edges[g], differ_edges[g], rises[g]);
    end
    $display("PROBE CLOCK edges %0d first_ns %0.3f last_ns %0.3f period_min_ns %0.3f period_max_ns %0.3f",
             edges, first_edge_ns, last_edge_ns, period_min_ns, period_max_ns);
  end

endmodule
