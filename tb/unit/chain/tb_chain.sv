// Band chain over whole frames against the model's band results and memory state
module tb_chain;

  parameter int LANES = 2;

  localparam int MAX_FRAMES = 32;

  logic        clk = 1'b0;
  logic        clk_on = 1'b1;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        busy;
  logic        done;
  logic [3:0]  frame = 4'd0;
  logic [31:0] params [11];
  logic [4:0]  band_rd_index;
  logic [31:0] band_x0;
  logic [31:0] band_x1;
  logic        band_wr_en;
  logic [4:0]  band_wr_index;
  logic [31:0] band_wr_data;
  logic        band_req;
  logic        band_we;
  logic [7:0]  band_addr;
  logic [31:0] band_wdata;
  logic [31:0] band_rdata;
  logic        curve_req;
  logic        curve_we;
  logic [7:0]  curve_addr;
  logic [31:0] curve_wdata;
  logic [31:0] curve_rdata;
  logic        taps_a_req;
  logic        taps_a_we;
  logic [7:0]  taps_a_addr;
  logic [31:0] taps_a_wdata;
  logic [31:0] taps_a_rdata;
  logic        taps_b_req;
  logic        taps_b_we;
  logic [7:0]  taps_b_addr;
  logic [31:0] taps_b_wdata;
  logic [31:0] taps_b_rdata;
  logic        dly_a_req;
  logic        dly_a_we;
  logic [7:0]  dly_a_addr;
  logic [31:0] dly_a_wdata;
  logic [31:0] dly_a_rdata;
  logic        dly_b_req;
  logic        dly_b_we;
  logic [7:0]  dly_b_addr;
  logic [31:0] dly_b_wdata;
  logic [31:0] dly_b_rdata;

  logic [31:0] x0_all [MAX_FRAMES * 32];
  logic [31:0] x1_all [MAX_FRAMES * 32];
  logic [31:0] o_all [MAX_FRAMES * 32];
  logic [31:0] initial_state [5 * 256];
  logic [31:0] state_all [MAX_FRAMES * 5 * 256];
  logic [31:0] curve [256];
  logic [31:0] o_got [32];
  int          o_writes [32];
  int          frames;
  string       path;
  int          errors = 0;
  int          checked = 0;
  int          cycles = 0;
  int          latency = 0;
  int          fd;

  always #5 clk = clk_on ? ~clk : clk;

  hap_chain #(.LANES(LANES)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .busy          (busy),
    .done          (done),
    .frame         (frame),
    .bf_adapt      (params[0][0]),
    .mu_b          (params[1][3:0]),
    .ap            (params[2][3:0]),
    .fbc_adapt     (params[3][0]),
    .mu_f          (params[4][3:0]),
    .nr_as         (params[5][3:0]),
    .nr_anu        (params[6][3:0]),
    .nr_and        (params[7][3:0]),
    .gfloor        (params[8][14:0]),
    .aatt          (params[9][3:0]),
    .arel          (params[10][3:0]),
    .band_rd_index (band_rd_index),
    .band_x0       (band_x0),
    .band_x1       (band_x1),
    .band_wr_en    (band_wr_en),
    .band_wr_index (band_wr_index),
    .band_wr_data  (band_wr_data),
    .band_req      (band_req),
    .band_we       (band_we),
    .band_addr     (band_addr),
    .band_wdata    (band_wdata),
    .band_rdata    (band_rdata),
    .curve_req     (curve_req),
    .curve_we      (curve_we),
    .curve_addr    (curve_addr),
    .curve_wdata   (curve_wdata),
    .curve_rdata   (curve_rdata),
    .taps_a_req    (taps_a_req),
    .taps_a_we     (taps_a_we),
    .taps_a_addr   (taps_a_addr),
    .taps_a_wdata  (taps_a_wdata),
    .taps_a_rdata  (taps_a_rdata),
    .taps_b_req    (taps_b_req),
    .taps_b_we     (taps_b_we),
    .taps_b_addr   (taps_b_addr),
    .taps_b_wdata  (taps_b_wdata),
    .taps_b_rdata  (taps_b_rdata),
    .dly_a_req     (dly_a_req),
    .dly_a_we      (dly_a_we),
    .dly_a_addr    (dly_a_addr),
    .dly_a_wdata   (dly_a_wdata),
    .dly_a_rdata   (dly_a_rdata),
    .dly_b_req     (dly_b_req),
    .dly_b_we      (dly_b_we),
    .dly_b_addr    (dly_b_addr),
    .dly_b_wdata   (dly_b_wdata),
    .dly_b_rdata   (dly_b_rdata)
  );

  tb_chain_mem u_band (.clk(clk), .req(band_req), .we(band_we), .addr(band_addr), .wdata(band_wdata), .rdata(band_rdata));
  tb_chain_mem u_curve (.clk(clk), .req(curve_req), .we(curve_we), .addr(curve_addr), .wdata(curve_wdata), .rdata(curve_rdata));
  tb_chain_mem u_taps_a (.clk(clk), .req(taps_a_req), .we(taps_a_we), .addr(taps_a_addr), .wdata(taps_a_wdata), .rdata(taps_a_rdata));
  tb_chain_mem u_taps_b (.clk(clk), .req(taps_b_req), .we(taps_b_we), .addr(taps_b_addr), .wdata(taps_b_wdata), .rdata(taps_b_rdata));
  tb_chain_mem u_dly_a (.clk(clk), .req(dly_a_req), .we(dly_a_we), .addr(dly_a_addr), .wdata(dly_a_wdata), .rdata(dly_a_rdata));
  tb_chain_mem u_dly_b (.clk(clk), .req(dly_b_req), .we(dly_b_we), .addr(dly_b_addr), .wdata(dly_b_wdata), .rdata(dly_b_rdata));

  // REGISTER FILE
  int frame_base = 0;

  assign band_x0 = x0_all[frame_base + 32'(band_rd_index)];
  assign band_x1 = x1_all[frame_base + 32'(band_rd_index)];

  always @(posedge clk) begin
    if (band_wr_en) begin
      o_got[band_wr_index] <= band_wr_data;
      o_writes[band_wr_index] <= o_writes[band_wr_index] + 1;
    end
  end

  // PORT CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({band_req, curve_req, taps_a_req, taps_b_req, dly_a_req, dly_b_req, band_wr_en, busy, done})) begin
        errors++;
        $display("unknown control output at %0t", $time);
      end
      if (!busy && (band_req || curve_req || taps_a_req || taps_b_req || dly_a_req || dly_b_req)) begin
        errors++;
        $display("memory request while not busy at %0t", $time);
      end
    end
  end

  task automatic compare(input string what, input int index, input logic [31:0] got, input logic [31:0] expected);
    checked++;
    if (got !== expected) begin
      errors++;
      if (errors < 20) begin
        $display("frame %0d %s[%0d]: got %08x expected %08x", frame, what, index, got, expected);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", path)) begin
      $fatal(1, "no +case");
    end
    fd = $fopen({path, "/frames"}, "r");
    if (fd == 0 || $fscanf(fd, "%d", frames) != 1) begin
      $fatal(1, "no frame count in %s", path);
    end
    $fclose(fd);
    $readmemh({path, "/params.hex"}, params);
    $readmemh({path, "/curve.hex"}, curve);
    $readmemh({path, "/initial.hex"}, initial_state);
    $readmemh({path, "/x0.hex"}, x0_all);
    $readmemh({path, "/x1.hex"}, x1_all);
    $readmemh({path, "/o.hex"}, o_all);
    $readmemh({path, "/state.hex"}, state_all);
    for (int i = 0; i < 256; i++) begin
      u_curve.words[i] = curve[i];
      u_band.words[i] = initial_state[i];
      u_taps_a.words[i] = initial_state[256 + i];
      u_taps_b.words[i] = initial_state[512 + i];
      u_dly_a.words[i] = initial_state[768 + i];
      u_dly_b.words[i] = initial_state[1024 + i];
    end
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    for (int f = 0; f < frames; f++) begin
      #1;
      frame = 4'(f % 16);
      frame_base = 32 * f;
      for (int b = 0; b < 32; b++) begin
        o_writes[b] = 0;
      end
      start = 1'b1;
      @(posedge clk);
      #1;
      start = 1'b0;
      cycles = 0;
      while (!done) begin
        if (!busy) begin
          errors++;
          $display("frame %0d: busy low before done", f);
        end
        @(posedge clk);
        #1;
        cycles++;
        if (cycles > 5000) begin
          $fatal(1, "frame %0d never finished", f);
        end
      end
      if (busy) begin
        errors++;
        $display("frame %0d: busy still high with done", f);
      end
      latency = cycles;
      for (int b = 0; b < 32; b++) begin
        compare("O", b, o_got[b], o_all[32 * f + b]);
        if (o_writes[b] != 1) begin
          errors++;
          $display("frame %0d: band %0d written %0d times", f, b, o_writes[b]);
        end
      end
      repeat (4) @(posedge clk);
      for (int i = 0; i < 256; i++) begin
        compare("BAND", i, u_band.words[i], state_all[1280 * f + i]);
        compare("TAPS_A", i, u_taps_a.words[i], state_all[1280 * f + 256 + i]);
        compare("TAPS_B", i, u_taps_b.words[i], state_all[1280 * f + 512 + i]);
        compare("DLY_A", i, u_dly_a.words[i], state_all[1280 * f + 768 + i]);
        compare("DLY_B", i, u_dly_b.words[i], state_all[1280 * f + 1024 + i]);
      end
      clk_on = 1'b0;
      #200;
      clk_on = 1'b1;
      repeat (2) @(posedge clk);
    end
    $display("chain LANES=%0d %s: %0d frames, %0d checked, %0d errors, %0d cycles from start to done",
             LANES, path, frames, checked, errors, latency);
    if (errors != 0) begin
      $fatal(1, "chain FAILED");
    end
    $display("chain PASSED");
    $finish;
  end

endmodule
