// Unit testbench of the filterbank: analysis, an identity or random band chain, synthesis.
module tb_fbank;

  localparam int FRAMES = 20;

  // CLOCKS
  // The gated clock is made in the same process as the free one, so both edges fall in one time step.
  logic clk = 1'b0;
  logic gclk = 1'b0;
  logic gate_enable = 1'b0;
  logic gate_now;

  always begin
    #5;
    gate_now = gate_enable;
    clk = 1'b1;
    if (gate_now) begin
      gclk = 1'b1;
    end
    #5;
    clk = 1'b0;
    gclk = 1'b0;
  end

  // DEVICE UNDER TEST
  logic        rst_n = 1'b1;
  logic        start_analysis = 1'b0;
  logic        start_synthesis = 1'b0;
  logic        busy;
  logic        done;
  logic [3:0]  frame = '0;
  logic [2:0]  in_index;
  logic [15:0] in_mic0;
  logic [15:0] in_mic1;
  logic        in_release;
  logic        out_we;
  logic [2:0]  out_index;
  logic [15:0] out_sample;
  logic        fbst_req;
  logic        fbst_we;
  logic [7:0]  fbst_addr;
  logic [31:0] fbst_wdata;
  logic [31:0] fbst_rdata;
  logic        coef_req;
  logic        coef_we;
  logic [7:0]  coef_addr;
  logic [31:0] coef_wdata;
  logic [31:0] coef_rdata;
  logic [4:0]  band_rd_index = '0;
  logic [31:0] band_x0;
  logic [31:0] band_x1;
  logic        band_wr_en = 1'b0;
  logic [4:0]  band_wr_index = '0;
  logic [31:0] band_wr_data = '0;

  hap_fbank dut (
    .clk             (gclk),
    .rst_n           (rst_n),
    .start_analysis  (start_analysis),
    .start_synthesis (start_synthesis),
    .busy            (busy),
    .done            (done),
    .frame           (frame),
    .in_index        (in_index),
    .in_mic0         (in_mic0),
    .in_mic1         (in_mic1),
    .in_release      (in_release),
    .out_we          (out_we),
    .out_index       (out_index),
    .out_sample      (out_sample),
    .fbst_req        (fbst_req),
    .fbst_we         (fbst_we),
    .fbst_addr       (fbst_addr),
    .fbst_wdata      (fbst_wdata),
    .fbst_rdata      (fbst_rdata),
    .coef_req        (coef_req),
    .coef_we         (coef_we),
    .coef_addr       (coef_addr),
    .coef_wdata      (coef_wdata),
    .coef_rdata      (coef_rdata),
    .band_rd_index   (band_rd_index),
    .band_x0         (band_x0),
    .band_x1         (band_x1),
    .band_wr_en      (band_wr_en),
    .band_wr_index   (band_wr_index),
    .band_wr_data    (band_wr_data)
  );

  tb_fbank_sram u_fbst (
    .clk   (clk),
    .req   (fbst_req),
    .we    (fbst_we),
    .addr  (fbst_addr),
    .wdata (fbst_wdata),
    .rdata (fbst_rdata)
  );

  tb_fbank_sram u_coef (
    .clk   (clk),
    .req   (coef_req),
    .we    (coef_we),
    .addr  (coef_addr),
    .wdata (coef_wdata),
    .rdata (coef_rdata)
  );

  // VECTORS
  logic [31:0] coef_words [256];
  logic [31:0] fbst_init [256];
  logic [31:0] fbst_final [256];
  logic [31:0] mic_words [FRAMES * 8];
  logic [31:0] band_out [FRAMES * 32];
  logic [31:0] x0_words [FRAMES * 32];
  logic [31:0] x1_words [FRAMES * 32];
  logic [31:0] v_words [FRAMES * 32];
  logic [15:0] out_words [FRAMES * 8];
  int          current = 0;
  int          errors = 0;

  task automatic fail(input string message);
    if (errors < 20) begin
      $display("[%0t] frame %0d: %s", $time, current, message);
    end
    errors++;
  endtask

  // INPUT BUFFER
  assign in_mic0 = mic_words[current * 8 + int'(in_index)][15:0];
  assign in_mic1 = mic_words[current * 8 + int'(in_index)][31:16];

  // PORT MONITOR
  int releases = 0;
  int outputs = 0;
  int fbst_accesses = 0;
  int coef_accesses = 0;
  bit synthesis_phase = 1'b0;

  always @(posedge gclk) begin
    if (rst_n) begin
      if ((fbst_req || coef_req || in_release || out_we) && !busy) begin
        fail("request or pulse while not busy");
      end
      if (coef_req && coef_we) begin
        fail("COEF written");
      end
      if (fbst_req) begin
        fbst_accesses++;
      end
      if (coef_req) begin
        coef_accesses++;
      end
      if (in_release) begin
        releases++;
        if (synthesis_phase) begin
          fail("in_release in synthesis");
        end
      end
      if (out_we) begin
        if (!synthesis_phase) begin
          fail("out_we in analysis");
        end
        if (int'(out_index) != outputs) begin
          fail($sformatf("output index %0d, expected %0d", out_index, outputs));
        end
        if (outputs < 8 && out_sample !== out_words[current * 8 + outputs]) begin
          fail($sformatf("output %0d is %04x, expected %04x", outputs, out_sample,
                         out_words[current * 8 + outputs]));
        end
        outputs++;
      end
    end
  end

  // HAZARD SCOREBOARD
  // A word is pending from the butterfly read that will rewrite it until that write lands.
  logic [63:0] pending = '0;

  always @(posedge gclk) begin
    logic [63:0] next;
    next = pending;
    if (rst_n) begin
      if (dut.butterfly_start) begin
        if (pending[dut.tag[3].read_a] || pending[dut.tag[3].read_b]) begin
          fail($sformatf("butterfly reads a pending word (%0d, %0d)", dut.tag[3].read_a, dut.tag[3].read_b));
        end
      end
      if (dut.mac_load && dut.tag[3].kind == dut.KIND_OLA && pending[dut.tag[3].read_a]) begin
        fail($sformatf("overlap-add reads pending word %0d", dut.tag[3].read_a));
      end
      if (dut.active && dut.write_a_en) begin
        next[dut.write_a_addr] = 1'b0;
      end
      if (dut.active && dut.write_b_en) begin
        next[dut.write_b_addr] = 1'b0;
      end
      if (dut.butterfly_start) begin
        next[dut.tag[3].write_a] = 1'b1;
        next[dut.tag[3].write_b] = 1'b1;
      end
      if (start_analysis) begin
        next = '1;
      end
      if (start_synthesis) begin
        next = {32'hffff_ffff, 32'h0};
      end
    end
    pending <= next;
  end

  // PHASES
  int analysis_cycles [$];
  int synthesis_cycles [$];

  task automatic run_phase(input bit synthesis, output int cycles);
    gate_enable = 1'b1;
    @(negedge clk);
    synthesis_phase = synthesis;
    if (synthesis) begin
      start_synthesis = 1'b1;
    end else begin
      start_analysis = 1'b1;
    end
    if (busy || done) begin
      fail("busy or done at the start");
    end
    @(negedge clk);
    start_analysis = 1'b0;
    start_synthesis = 1'b0;
    cycles = 1;
    while (!done) begin
      if (!busy) begin
        fail($sformatf("busy low in cycle %0d", cycles));
      end
      if (cycles > 2000) begin
        $fatal(1, "phase does not finish");
      end
      @(negedge clk);
      cycles++;
    end
    if (busy) begin
      fail("busy high with done");
    end
    if (synthesis == 1'b0 && pending != '0) begin
      fail($sformatf("words still pending after analysis: %016x", pending));
    end

    // The gate closes after one more edge, which clears done.
    @(negedge clk);
    gate_enable = 1'b0;
    @(negedge clk);
    if (done || busy) begin
      fail("done or busy held after the phase");
    end
  endtask

  task automatic idle(input int cycles);
    gate_enable = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic band_chain();
    gate_enable = 1'b1;
    @(negedge clk);
    for (int b = 0; b < 32; b++) begin
      band_rd_index = 5'(b);
      band_wr_en = 1'b0;
      #1;
      if (band_x0 !== x0_words[current * 32 + b]) begin
        fail($sformatf("X0[%0d] is %08x, expected %08x", b, band_x0, x0_words[current * 32 + b]));
      end
      if (band_x1 !== x1_words[current * 32 + b]) begin
        fail($sformatf("X1[%0d] is %08x, expected %08x", b, band_x1, x1_words[current * 32 + b]));
      end
      band_wr_en = 1'b1;
      band_wr_index = 5'(b);
      band_wr_data = band_out[current * 32 + b];
      @(negedge clk);
    end
    band_wr_en = 1'b0;
    band_rd_index = '0;
    @(negedge clk);
    gate_enable = 1'b0;
  endtask

  task automatic check_inverse();
    for (int p = 0; p < 32; p++) begin
      logic [5:0]  addr;
      logic [31:0] word;
      addr = 6'(32 + p);
      word = dut.u_rf.words[^addr][{addr[5], addr[3:0]}];
      if (word !== v_words[current * 32 + p]) begin
        fail($sformatf("v[%0d] is %08x, expected %08x", p, word, v_words[current * 32 + p]));
      end
    end
  endtask

  initial begin
    string dir;
    int    cycles;
    int    fbst_before;
    int    fbst_counts [2];

    if (!$value$plusargs("case=%s", dir)) begin
      $fatal(1, "no +case=DIR");
    end
    $readmemh({dir, "/coef.hex"}, coef_words);
    $readmemh({dir, "/fbst_init.hex"}, fbst_init);
    $readmemh({dir, "/fbst_final.hex"}, fbst_final);
    $readmemh({dir, "/mic.hex"}, mic_words);
    $readmemh({dir, "/band_out.hex"}, band_out);
    $readmemh({dir, "/x0.hex"}, x0_words);
    $readmemh({dir, "/x1.hex"}, x1_words);
    $readmemh({dir, "/v.hex"}, v_words);
    $readmemh({dir, "/out.hex"}, out_words);
    for (int i = 0; i < 256; i++) begin
      u_coef.words[i] = coef_words[i];
      u_fbst.words[i] = fbst_init[i];
    end

    // Reset with the gate open, so the pipeline and phase registers see an edge.
    #1;
    rst_n = 1'b0;
    gate_enable = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    idle(3);

    for (current = 0; current < FRAMES; current++) begin
      frame = 4'(current);

      releases = 0;
      fbst_before = fbst_accesses;
      run_phase(1'b0, cycles);
      analysis_cycles.push_back(cycles);
      fbst_counts[0] = fbst_accesses - fbst_before;
      if (releases != 1) begin
        fail($sformatf("%0d in_release pulses", releases));
      end
      idle($urandom_range(0, 5));

      band_chain();
      idle($urandom_range(0, 5));

      outputs = 0;
      fbst_before = fbst_accesses;
      run_phase(1'b1, cycles);
      synthesis_cycles.push_back(cycles);
      fbst_counts[1] = fbst_accesses - fbst_before;
      if (outputs != 8) begin
        fail($sformatf("%0d output samples", outputs));
      end
      check_inverse();
      if (fbst_counts[0] != 8 + 128 || fbst_counts[1] != 256) begin
        fail($sformatf("FBST accesses %0d and %0d", fbst_counts[0], fbst_counts[1]));
      end
      idle($urandom_range(0, 20));
    end

    for (int i = 0; i < 256; i++) begin
      if (u_fbst.words[i] !== fbst_final[i]) begin
        fail($sformatf("FBST word %0d is %08x, expected %08x", i, u_fbst.words[i], fbst_final[i]));
      end
    end

    $display("analysis cycles %0d to %0d, synthesis cycles %0d to %0d",
             analysis_cycles.min()[0], analysis_cycles.max()[0],
             synthesis_cycles.min()[0], synthesis_cycles.max()[0]);
    if (errors != 0) begin
      $fatal(1, "FBANK FAIL: %0d errors in %0d frames", errors, FRAMES);
    end
    $display("FBANK PASS: %0d frames", FRAMES);
    $finish;
  end

endmodule
