// Unit testbench of the receiver-clip flag in the 1.2 register block.
`timescale 1ns/1ps
module tb_regs_clip;

  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h06;

  // CLOCK AND RESET
  real period_ns;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int edges = 0;

  // The edge count moves with the clock itself, so that a process woken by an edge sees it.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.82;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk) edges++;
    end
  end

  // DUT
  logic        ring_req = 1'b0;
  logic        ring_write = 1'b0;
  logic        ring_mem = 1'b0;
  logic [2:0]  ring_sel = 3'd0;
  logic [7:0]  ring_addr = 8'd0;
  logic [31:0] ring_wdata = 32'd0;
  logic        ack;
  logic        engaged;
  logic        core_up;
  logic [31:0] rdata_hold;
  logic        clear_done = 1'b0;
  logic        frame_active = 1'b0;
  logic [31:0] frames = 32'd0;
  logic        shadow_load = 1'b0;
  logic        rcv_clip = 1'b0;
  logic        mem_req;
  logic        mem_write;
  logic [2:0]  mem_sel;
  logic [7:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic        mem_done = 1'b0;
  logic [31:0] mem_rdata = 32'd0;
  logic        bf_adapt;
  logic [3:0]  mu_b;
  logic [3:0]  ap;
  logic        fbc_adapt;
  logic [3:0]  mu_f;
  logic [3:0]  nr_as;
  logic [3:0]  nr_anu;
  logic [3:0]  nr_and;
  logic [14:0] gfloor;
  logic [3:0]  aatt;
  logic [3:0]  arel;

  hap_regs dut (
    .clk(clk), .rst_n(rst_n), .ring_req(ring_req), .ring_write(ring_write), .ring_mem(ring_mem),
    .ring_sel(ring_sel), .ring_addr(ring_addr), .ring_wdata(ring_wdata), .ack(ack),
    .engaged(engaged), .core_up(core_up), .rdata_hold(rdata_hold), .clear_done(clear_done),
    .frame_active(frame_active), .frames(frames), .shadow_load(shadow_load), .rcv_clip(rcv_clip),
    .mem_req(mem_req), .mem_write(mem_write), .mem_sel(mem_sel), .mem_addr(mem_addr),
    .mem_wdata(mem_wdata), .mem_done(mem_done), .mem_rdata(mem_rdata), .bf_adapt(bf_adapt),
    .mu_b(mu_b), .ap(ap), .fbc_adapt(fbc_adapt), .mu_f(mu_f), .nr_as(nr_as), .nr_anu(nr_anu),
    .nr_and(nr_and), .gfloor(gfloor), .aatt(aatt), .arel(arel)
  );

  // SEQUENCER STAND-IN
  // A memory access is done two cycles after its request.
  logic mem_busy = 1'b0;

  always @(posedge clk) begin
    mem_done <= mem_req && mem_busy && !mem_done;
    mem_busy <= mem_req && !mem_done;
  end

  // CHECKS
  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("BENCH FAIL %s (edge %0d)", what, edges);
    end
  endtask

  // Inputs change 1 ns after an edge, and outputs are read there.
  task automatic after_edge(input int edge_number);
    while (edges < edge_number) @(posedge clk);
    #1;
  endtask

  // ACCESS
  // Four-phase handshake as the ring node drives it. ack_edge is the edge that raised ack,
  // at the end of the cycle in which the core performed the access.
  task automatic access(input int start_edge, input bit write, input bit mem, input logic [7:0] addr,
                        input logic [31:0] data, output int ack_edge, output logic [31:0] rdata);
    after_edge(start_edge);
    ring_write = write;
    ring_mem = mem;
    ring_sel = 3'd0;
    ring_addr = addr;
    ring_wdata = data;
    ring_req = 1'b1;
    while (!ack) begin
      @(posedge clk);
      #1;
      if (edges > start_edge + 40) begin
        check(0, $sformatf("no ack for the access to %h", addr));
        break;
      end
    end
    ack_edge = edges;
    rdata = rdata_hold;
    ring_req = 1'b0;
    while (ack || engaged) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    int ack_edge;
    access(edges + 1, 0, 0, REG_STATUS, 32'h0, ack_edge, status);
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] data);
    int ack_edge;
    logic [31:0] unused;
    access(edges + 1, 1, 0, addr, data, ack_edge, unused);
  endtask

  task automatic expect_flag(input bit value, input string what);
    logic [31:0] status;
    read_status(status);
    check(status[2] === value, $sformatf("%s: STATUS %h, flag %b, expected %b", what, status, status[2], value));
  endtask

  // A clip in exactly the cycle that sets edge_number.
  task automatic clip_at(input int edge_number);
    after_edge(edge_number - 1);
    rcv_clip = 1'b1;
    after_edge(edge_number);
    rcv_clip = 1'b0;
  endtask

  // SWEEPS
  int same_cycle = 0;
  int clip_before = 0;
  int clip_after = 0;

  // A clear with its cycle fixed by the handshake, and a clip swept from well before it to
  // well after it. Only a clip after the clear, or in its cycle, may leave the flag set.
  task automatic clear_sweep(input bit preset);
    int start;
    int ack_edge;
    int clip_edge;
    logic [31:0] unused;
    for (int offset = 0; offset < 14; offset++) begin
      if (preset) begin
        clip_at(edges + 2);
      end else begin
        write_reg(REG_STATUS, 32'h4);
      end
      expect_flag(preset, "before the sweep's clear");
      start = edges + 2;
      clip_edge = start + offset;
      fork
        access(start, 1, 0, REG_STATUS, 32'h0000_0004, ack_edge, unused);
        clip_at(clip_edge);
      join
      if (clip_edge < ack_edge) clip_before++;
      else if (clip_edge == ack_edge) same_cycle++;
      else clip_after++;
      expect_flag(clip_edge >= ack_edge,
                  $sformatf("clip at edge %0d, clear at edge %0d, flag %b before", clip_edge, ack_edge, preset));
    end
  endtask

  // A read with a clip swept around it. The read shows the flag only if the clip came in an
  // earlier cycle, and a later read always does.
  task automatic read_sweep();
    int start;
    int ack_edge;
    int clip_edge;
    logic [31:0] status;
    for (int offset = 0; offset < 14; offset++) begin
      write_reg(REG_STATUS, 32'h4);
      expect_flag(0, "before the read sweep");
      start = edges + 2;
      clip_edge = start + offset;
      fork
        access(start, 0, 0, REG_STATUS, 32'h0, ack_edge, status);
        clip_at(clip_edge);
      join
      check(status[2] === (clip_edge < ack_edge),
            $sformatf("read done at edge %0d, clip at edge %0d: STATUS %h", ack_edge, clip_edge, status));
      expect_flag(1, "after the read sweep's clip");
    end
  endtask

  // MAIN
  logic [31:0] status;
  int ack_edge;

  initial begin
    #(3.0 * period_ns);
    rst_n = 1'b1;
    after_edge(4);
    clear_done = 1'b1;
    after_edge(8);

    // reset value and place in STATUS
    frames = 32'h0000_01a5;
    frame_active = 1'b1;
    read_status(status);
    check(status === 32'h0000_a503, $sformatf("STATUS %h after reset, expected 0000a503", status));
    clip_at(edges + 3);
    read_status(status);
    check(status === 32'h0000_a507, $sformatf("STATUS %h after a clip, expected 0000a507", status));
    frames = 32'd0;
    frame_active = 1'b0;

    // a clip held over many cycles
    rcv_clip = 1'b1;
    after_edge(edges + 20);
    rcv_clip = 1'b0;
    expect_flag(1, "after a long clip");

    // writes that must not clear
    write_reg(REG_STATUS, 32'hffff_fffb);
    expect_flag(1, "after a write of 0 to bit 2");
    write_reg(REG_CTRL, 32'h0000_0004);
    expect_flag(1, "after a write of bit 2 to CTRL");
    write_reg(8'h86, 32'h0000_0004);
    expect_flag(1, "after a write of bit 2 to address 86");
    access(edges + 1, 1, 1, REG_STATUS, 32'h0000_0004, ack_edge, status);
    expect_flag(1, "after a memory write of bit 2 to word 6");
    shadow_load = 1'b1;
    after_edge(edges + 1);
    shadow_load = 1'b0;
    expect_flag(1, "after a shadow load");

    // the clear, and a clear of a clear flag
    write_reg(REG_STATUS, 32'h0000_0004);
    expect_flag(0, "after a write of 1 to bit 2");
    write_reg(REG_STATUS, 32'hffff_ffff);
    expect_flag(0, "after a second clear");

    // orders of clip, clear and read, including the same cycle
    clear_sweep(0);
    clear_sweep(1);
    read_sweep();
    $display("clear sweeps: clip before the clear %0d, in its cycle %0d, after it %0d", clip_before, same_cycle,
             clip_after);
    check(same_cycle >= 2 && clip_before >= 2 && clip_after >= 2, "the sweeps missed an order of clip and clear");

    // the core reset clears it
    clip_at(edges + 2);
    expect_flag(1, "before the core reset");
    #(period_ns * 2.3);
    rst_n = 1'b0;
    #(period_ns * 4.0);
    rst_n = 1'b1;
    after_edge(edges + 4);
    expect_flag(0, "after the core reset");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(200000.0 * period_ns);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
