// Unit testbench of the ring node and the core side of the ring window.
`timescale 1ns/1ps
module tb_ring_window;

  localparam logic [7:0] DONE = 8'h01;
  localparam logic [7:0] BUSY = 8'h02;
  localparam logic [7:0] IN_RESET = 8'h04;

  // CLOCKS AND RESETS
  logic ring_clk = 1'b0;
  logic clk = 1'b0;
  logic rst_ring_n = 1'b1;
  logic rst_core_n = 1'b1;
  logic ring_rst_n;
  logic core_rst_n;

  always #40 ring_clk = ~ring_clk;
  always #6.41 clk = ~clk;

  hap_reset_sync u_rst_ring (.clk(ring_clk), .rst_n(rst_ring_n), .test_mode(1'b0), .rst_sync_n(ring_rst_n));
  hap_reset_sync u_rst_core (.clk(clk), .rst_n(rst_core_n), .test_mode(1'b0), .rst_sync_n(core_rst_n));

  // DUT
  logic [7:0]  in_data = 8'd0;
  logic        in_sof = 1'b0;
  logic [7:0]  out_data;
  logic        out_sof;
  logic        req;
  logic        held_write;
  logic        held_mem;
  logic [2:0]  held_sel;
  logic [7:0]  held_addr;
  logic [31:0] held_wdata;
  logic        ack;
  logic        engaged;
  logic        core_up;
  logic [31:0] rdata_hold;
  logic        clear_done;
  logic        frame_active = 1'b0;
  logic [31:0] frames = 32'd0;
  logic        shadow_load = 1'b0;
  logic        mem_req;
  logic        mem_write;
  logic [2:0]  mem_sel;
  logic [7:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic        mem_done;
  logic [31:0] mem_rdata;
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

  hap_ring_node #(.NODE(4'd1)) u_node (
    .clk(ring_clk), .rst_n(ring_rst_n), .rst_pins_n(rst_ring_n), .in_data(in_data), .in_sof(in_sof),
    .out_data(out_data), .out_sof(out_sof), .req(req), .held_write(held_write),
    .held_mem(held_mem), .held_sel(held_sel), .held_addr(held_addr), .held_wdata(held_wdata),
    .ack(ack), .engaged(engaged), .core_up(core_up), .core_rdata(rdata_hold)
  );

  hap_regs u_regs (
    .clk(clk), .rst_n(core_rst_n), .ring_req(req), .ring_write(held_write), .ring_mem(held_mem),
    .ring_sel(held_sel), .ring_addr(held_addr), .ring_wdata(held_wdata), .ack(ack),
    .engaged(engaged), .core_up(core_up), .rdata_hold(rdata_hold), .clear_done(clear_done),
    .frame_active(frame_active), .frames(frames), .shadow_load(shadow_load), .mem_req(mem_req),
    .mem_write(mem_write), .mem_sel(mem_sel), .mem_addr(mem_addr), .mem_wdata(mem_wdata),
    .mem_done(mem_done), .mem_rdata(mem_rdata), .bf_adapt(bf_adapt), .mu_b(mu_b), .ap(ap),
    .fbc_adapt(fbc_adapt), .mu_f(mu_f), .nr_as(nr_as), .nr_anu(nr_anu), .nr_and(nr_and),
    .gfloor(gfloor), .aatt(aatt), .arel(arel)
  );

  // SEQUENCER STAND-IN
  // Clears for 256 cycles after the core reset, then serves each memory
  // request after grant_delay cycles, as the sequencer does between frames.
  logic [31:0] memory [8][256];
  int          grant_delay = 3;
  int          clear_count;
  int          serve_count;
  int          serve_state;
  int          mem_writes;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_count <= 0;
      clear_done <= 1'b0;
      serve_state <= 0;
      serve_count <= 0;
      mem_done <= 1'b0;
    end else begin
      if (clear_count < 257) begin
        clear_count <= clear_count + 1;
      end
      clear_done <= clear_count >= 256;
      mem_done <= 1'b0;
      case (serve_state)
        0: begin
          if (mem_req) begin
            serve_state <= 1;
            serve_count <= grant_delay;
          end
        end
        1: begin
          if (serve_count == 0) begin
            serve_state <= 2;
            if (mem_write) begin
              memory[mem_sel][mem_addr] <= mem_wdata;
              mem_writes <= mem_writes + 1;
            end
            mem_rdata <= memory[mem_sel][mem_addr];
            mem_done <= 1'b1;
          end else begin
            serve_count <= serve_count - 1;
          end
        end
        default: begin
          serve_state <= 0;
        end
      endcase
    end
  end

  // RING MASTER
  logic [7:0] sent [8];
  logic [7:0] seen [8];
  int errors = 0;

  task automatic check(input bit cond, input string what);
    if (!cond) begin
      errors++;
      $error("%0t: %s", $time, what);
    end
  endtask

  // Sends one frame of 'length' bytes and collects what leaves the node.
  bit start_now = 1'b0;

  task automatic send_frame(input logic [7:0] bytes [8], input int length, output logic [7:0] result [8]);
    for (int i = 0; i <= length; i++) begin
      // start_now drives the first byte at once, for the edge right after a reset
      if (i > 0 || !start_now) begin
        @(posedge ring_clk);
        #1;
      end
      if (i > 0) begin
        result[i - 1] = out_data;
        check(out_sof == (i == 1), "sof not delayed by one cycle");
      end
      if (i < length) begin
        in_data = bytes[i];
        in_sof = i == 0;
      end else begin
        in_data = 8'd0;
        in_sof = 1'b0;
      end
    end
  endtask

  // Sends 'length' bytes of one frame, then the whole of 'next' at once.
  task automatic send_frame_cut(input logic [7:0] bytes [8], input int length,
                                input logic [7:0] next [8], output logic [7:0] result [8]);
    logic [7:0] stream [16];
    logic [7:0] seen_next [8];
    for (int i = 0; i < 16; i++) begin
      stream[i] = (i < length) ? bytes[i] : ((i - length < 8) ? next[i - length] : 8'd0);
    end
    for (int i = 0; i <= length + 8; i++) begin
      @(posedge ring_clk);
      #1;
      if (i > 0 && i <= length) begin
        result[i - 1] = out_data;
      end
      if (i > length) begin
        seen_next[i - length - 1] = out_data;
        check(out_sof == (i == length + 1), "sof not delayed by one cycle");
      end
      if (i < length + 8) begin
        in_data = stream[i];
        in_sof = i == 0 || i == length;
      end else begin
        in_data = 8'd0;
        in_sof = 1'b0;
      end
    end
    check(seen_next == next, "frame after a cut frame changed");
  endtask

  function automatic void make_frame(input bit write, input bit mem, input logic [2:0] sel,
                                     input logic [7:0] addr, input logic [31:0] data,
                                     input logic [3:0] node, output logic [7:0] bytes [8]);
    bytes[0] = {node, write, mem, 2'b00};
    bytes[1] = {5'd0, sel};
    bytes[2] = addr;
    bytes[3] = data[31:24];
    bytes[4] = data[23:16];
    bytes[5] = data[15:8];
    bytes[6] = data[7:0];
    bytes[7] = 8'd0;
  endfunction

  // One frame; returns the status and the data bytes.
  task automatic frame_once(input bit write, input bit mem, input logic [2:0] sel,
                            input logic [7:0] addr, input logic [31:0] data,
                            output logic [7:0] status, output logic [31:0] rdata);
    logic [7:0] bytes [8];
    logic [7:0] result [8];
    make_frame(write, mem, sel, addr, data, 4'd1, bytes);
    send_frame(bytes, 8, result);
    status = result[7];
    rdata = {result[3], result[4], result[5], result[6]};
    check(result[0] == bytes[0] && result[1] == bytes[1] && result[2] == bytes[2], "header changed");
    check(status == DONE || status == BUSY || status == IN_RESET, $sformatf("bad status %02x", status));
    if (write || status != DONE) begin
      check(rdata == data, "data bytes changed");
    end
  endtask

  // Repeats a frame until it is answered done.
  task automatic access(input bit write, input bit mem, input logic [2:0] sel,
                        input logic [7:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, output int tries);
    logic [7:0] status;
    tries = 0;
    do begin
      frame_once(write, mem, sel, addr, data, status, rdata);
      tries++;
      if (tries > 2000) begin
        check(1'b0, "access never answered done");
        break;
      end
    end while (status != DONE);
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    int tries;
    access(1'b1, 1'b0, 3'd0, addr, data, unused, tries);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    int tries;
    access(1'b0, 1'b0, 3'd0, addr, 32'd0, data, tries);
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] data;
    reg_read(addr, data);
    check(data == value, $sformatf("register %02x read %08x, expected %08x", addr, data, value));
  endtask

  // Waits until the core's side of the handshake is idle again.
  task automatic settle();
    repeat (8) @(posedge ring_clk);
    while (engaged || ack || req) begin
      @(posedge ring_clk);
    end
    repeat (4) @(posedge ring_clk);
  endtask

  task automatic ring_reset_pulse();
    rst_ring_n = 1'b0;
    #320;
    rst_ring_n = 1'b1;
  endtask

  // The ring output is low while the ring reset is asserted.
  always @(posedge ring_clk) begin
    #1;
    if (!rst_ring_n) begin
      check(out_data == 8'd0 && out_sof == 1'b0, "ring output not low in ring reset");
    end
  end

  task automatic core_reset_pulse();
    rst_core_n = 1'b0;
    #320;
    rst_core_n = 1'b1;
  endtask

  // TESTS
  logic        seen_by_core;
  logic        write_seen;
  int          completed = 0;

  always @(posedge engaged) begin
    seen_by_core = 1'b1;
  end

  logic [31:0] data;
  logic [7:0]  status;
  int          tries;

  initial begin
    for (int m = 0; m < 8; m++) begin
      for (int a = 0; a < 256; a++) begin
        memory[m][a] = 32'd0;
      end
    end
    mem_writes = 0;
    // both resets fall before the first clock edge, from a random start state
    #1;
    rst_ring_n = 1'b0;
    rst_core_n = 1'b0;
    #($urandom_range(320, 400));
    rst_ring_n = 1'b1;
    rst_core_n = 1'b1;

    // an access in the first cycle after both resets: core held off by the clear
    frame_once(1'b0, 1'b0, 3'd0, 8'h00, 32'd0, status, data);
    check(status == BUSY, $sformatf("first frame after reset answered %02x", status));
    access(1'b0, 1'b0, 3'd0, 8'h00, 32'd0, data, tries);
    check(data == 32'h48415031, "ID after reset");
    check(tries * 640 > 256 * 12, "register answered writes_before the clear was done");

    // reset values
    expect_reg(8'h00, 32'h48415031);
    expect_reg(8'h01, 32'h00000003);
    expect_reg(8'h02, 32'h00000304);
    expect_reg(8'h03, 32'h00000004);
    expect_reg(8'h04, 32'h10000162);
    expect_reg(8'h05, 32'h00000041);
    expect_reg(8'h06, 32'h00000001);
    expect_reg(8'h07, 32'h00000000);
    expect_reg(8'h08, 32'h00000000);
    expect_reg(8'hff, 32'h00000000);
    $display("reset values checked");

    // writes, unused bits and read-only registers
    reg_write(8'h01, 32'hffffffff);
    expect_reg(8'h01, 32'h00000003);
    reg_write(8'h01, 32'h00000002);
    expect_reg(8'h01, 32'h00000002);
    reg_write(8'h02, 32'hffffffff);
    expect_reg(8'h02, 32'h00000f0f);
    reg_write(8'h03, 32'hffffffff);
    expect_reg(8'h03, 32'h0000000f);
    reg_write(8'h04, 32'hffffffff);
    expect_reg(8'h04, 32'h7fff0fff);
    reg_write(8'h05, 32'hffffffff);
    expect_reg(8'h05, 32'h000000ff);
    reg_write(8'h00, 32'h12345678);
    expect_reg(8'h00, 32'h48415031);
    reg_write(8'h07, 32'h12345678);
    expect_reg(8'h07, 32'h00000000);
    reg_write(8'h40, 32'h12345678);
    expect_reg(8'h40, 32'h00000000);
    frames = 32'h00012345;
    frame_active = 1'b1;
    expect_reg(8'h06, 32'h00004503);
    expect_reg(8'h07, 32'h00012345);
    frame_active = 1'b0;

    // shadow copies follow only at frame start
    check(mu_f == 4'd4 && gfloor == 15'h1000 && bf_adapt && fbc_adapt, "shadow changed writes_before frame start");
    @(posedge clk);
    shadow_load <= 1'b1;
    @(posedge clk);
    shadow_load <= 1'b0;
    @(posedge clk);
    check(mu_f == 4'hf && gfloor == 15'h7fff && !bf_adapt && fbc_adapt && arel == 4'hf, "shadow not loaded");
    $display("registers checked");

    // memory window with a long wait for the sequencer
    grant_delay = 400;
    access(1'b1, 1'b1, 3'd2, 8'h17, 32'hcafe0017, data, tries);
    check(memory[2][8'h17] == 32'hcafe0017, "memory write lost");
    check(tries > 2, "memory write answered writes_before the sequencer served it");
    grant_delay = 3;
    for (int m = 0; m < 8; m++) begin
      access(1'b1, 1'b1, 3'(m), 8'(m * 3 + 1), 32'h5a000000 | m, data, tries);
    end
    for (int m = 0; m < 8; m++) begin
      access(1'b0, 1'b1, 3'(m), 8'(m * 3 + 1), 32'd0, data, tries);
      check(data == (32'h5a000000 | m), $sformatf("memory %0d read %08x", m, data));
    end
    $display("memory window checked");

    // a second access while one is outstanding is answered busy and not taken
    grant_delay = 200;
    frame_once(1'b1, 1'b1, 3'd3, 8'h20, 32'h11111111, status, data);
    check(status == BUSY, "first access not answered busy");
    frame_once(1'b1, 1'b1, 3'd3, 8'h21, 32'h22222222, status, data);
    check(status == BUSY, "second access not answered busy");
    access(1'b1, 1'b1, 3'd3, 8'h20, 32'h11111111, data, tries);
    grant_delay = 3;
    settle();
    check(memory[3][8'h20] == 32'h11111111 && memory[3][8'h21] == 32'h0, "second access was taken");
    // a write repeated with other data is another access
    frame_once(1'b1, 1'b1, 3'd3, 8'h22, 32'h33333333, status, data);
    repeat (40) @(posedge ring_clk);
    frame_once(1'b1, 1'b1, 3'd3, 8'h22, 32'h33333334, status, data);
    check(status == BUSY, "write with changed data answered done");
    access(1'b1, 1'b1, 3'd3, 8'h22, 32'h33333333, data, tries);
    check(tries == 1, "completed write not answered done at once");
    $display("outstanding access checked");

    // frames for another node and frames cut short pass unchanged
    begin
      logic [7:0] bytes [8];
      logic [7:0] result [8];
      int writes_before;
      writes_before = mem_writes;
      make_frame(1'b1, 1'b1, 3'd1, 8'h30, 32'hdeadbeef, 4'd2, bytes);
      send_frame(bytes, 8, result);
      check(result == bytes, "frame for another node changed");
      // each cut frame is followed at once by a frame for another node
      for (int cut = 1; cut < 8; cut++) begin
        logic [7:0] other [8];
        make_frame(1'b1, 1'b1, 3'd1, 8'h30, 32'hdeadbeef, 4'd1, bytes);
        make_frame(1'b0, 1'b0, 3'd0, 8'h00, 32'h0, 4'd3, other);
        send_frame_cut(bytes, cut, other, result);
        for (int i = 0; i < cut; i++) begin
          check(result[i] == bytes[i], "frame cut short changed");
        end
      end
      repeat (40) @(posedge ring_clk);
      check(mem_writes == writes_before && memory[1][8'h30] == 32'd0, "frame cut short or for another node caused an access");
    end
    $display("pass-through checked");

    // core reset alone in mid-access, at many offsets
    for (int offset = 0; offset < 40; offset++) begin
      logic [31:0] value;
      value = 32'h70000000 | offset;
      grant_delay = offset % 7;
      frame_once(1'b1, 1'b1, 3'd4, 8'(offset), value, status, data);
      check(status == BUSY, "access not accepted");
      #(offset * 23.0);
      // odd offsets hold the reset long enough to answer a whole frame in it
      if (offset % 2 == 0) begin
        core_reset_pulse();
      end else begin
        fork
          begin
            rst_core_n = 1'b0;
            #1200;
            rst_core_n = 1'b1;
          end
          begin
            #150;
            frame_once(1'b0, 1'b0, 3'd0, 8'h00, 32'd0, status, data);
            check(status == IN_RESET, $sformatf("frame in core reset answered %02x", status));
          end
        join
      end
      // the repeat is accepted as new after the clear
      access(1'b1, 1'b1, 3'd4, 8'(offset), value, data, tries);
      check(memory[4][8'(offset)] == value, "write after core reset lost");
      check(u_regs.mu_b == 4'd4, "core reset did not restore the registers");
    end
    settle();
    $display("core reset in mid-access checked");

    // ring reset alone in mid-access: the core finishes with the loaded values
    for (int offset = 0; offset < 48; offset++) begin
      logic [31:0] value;
      logic [7:0]  addr;
      addr = 8'(8'h80 + offset);
      value = 32'h60000000 | offset;
      grant_delay = (offset % 3 == 0) ? 120 : offset % 5;
      seen_by_core = 1'b0;
      frame_once(1'b1, 1'b1, 3'd5, addr, value, status, data);
      check(status == BUSY, "access not accepted");
      #(offset * 17.0);
      // an access in the first cycle after the ring reset; odd offsets release
      // the reset 10 ns after an edge and present the first byte to the next
      if (offset % 2 == 0) begin
        ring_reset_pulse();
      end else begin
        rst_ring_n = 1'b0;
        #320;
        @(posedge ring_clk);
        #10;
        rst_ring_n = 1'b1;
        start_now = 1'b1;
      end
      write_seen = seen_by_core;
      frame_once(1'b0, 1'b1, 3'd5, addr, 32'd0, status, data);
      start_now = 1'b0;
      check(status == BUSY || status == DONE, "first frame after the ring reset not answered");
      access(1'b0, 1'b1, 3'd5, addr, 32'd0, data, tries);
      check(data == value || (data == 32'd0 && !write_seen),
            $sformatf("ring reset at offset %0d: read %08x, expected %08x", offset, data, value));
      completed += data == value;
    end
    $display("ring reset in mid-access checked, %0d of 48 writes completed", completed);

    // both resets together from the middle of an access
    for (int offset = 0; offset < 16; offset++) begin
      frame_once(1'b1, 1'b1, 3'd6, 8'(offset), 32'h50000000 | offset, status, data);
      #(offset * 31.0);
      fork
        ring_reset_pulse();
        core_reset_pulse();
      join
      access(1'b0, 1'b1, 3'd6, 8'(offset), 32'd0, data, tries);
      check(data == 32'd0 || data == (32'h50000000 | offset), "write after both resets corrupted");
      expect_reg(8'h00, 32'h48415031);
    end
    $display("both resets checked");

    settle();
    if (errors == 0) begin
      $display("PASS tb_ring_window");
    end else begin
      $display("FAIL tb_ring_window: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "timeout");
  end

endmodule
