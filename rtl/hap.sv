// Hearing-aid audio processor top level.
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

  // Scan chains are stitched after synthesis and drive scan_out then.
  assign scan_out = 8'd0;

  // RESETS
  logic core_rst_n;
  logic ring_rst_n;

  hap_reset_sync u_rst_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  hap_reset_sync u_rst_ring (
    .clk        (ring_clk),
    .rst_n      (rst_ring_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_rst_n)
  );

  // SEQUENCER
  logic        clear_req;
  logic [7:0]  clear_addr;
  logic        clear_done;
  logic        sel_ring;
  logic        sel_fbank;
  logic        sel_chain;
  logic        frame_ready;
  logic        out_free;
  logic        out_reserve;
  logic        out_commit;
  logic        ring_mem_req;
  logic        ring_go;
  logic        ring_done;
  logic        fbank_clk_en;
  logic        chain_clk_en;
  logic        start_analysis;
  logic        start_synthesis;
  logic        start_chain;
  logic        fbank_done;
  logic        chain_done;
  logic        shadow_load;
  logic        frame_active;
  logic [3:0]  frame;
  logic [31:0] frames;

  hap_seq u_seq (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .clear_req       (clear_req),
    .clear_addr      (clear_addr),
    .clear_done      (clear_done),
    .sel_ring        (sel_ring),
    .sel_fbank       (sel_fbank),
    .sel_chain       (sel_chain),
    .frame_ready     (frame_ready),
    .out_free        (out_free),
    .out_reserve     (out_reserve),
    .out_commit      (out_commit),
    .ring_mem_req    (ring_mem_req),
    .ring_go         (ring_go),
    .ring_done       (ring_done),
    .fbank_clk_en    (fbank_clk_en),
    .chain_clk_en    (chain_clk_en),
    .start_analysis  (start_analysis),
    .start_synthesis (start_synthesis),
    .start_chain     (start_chain),
    .fbank_done      (fbank_done),
    .chain_done      (chain_done),
    .shadow_load     (shadow_load),
    .frame_active    (frame_active),
    .frame           (frame),
    .frames          (frames)
  );

  // UNIT CLOCK GATES
  // The band chain writes its outputs into the filterbank's register file, so
  // the filterbank's gate also opens for each of those writes. Both gates are
  // open during reset and the clear, so that a unit whose reset is released
  // before its first clock edge still sees a clock edge in reset.
  logic clk_fbank;
  logic clk_chain;
  logic fbank_gate_en;
  logic chain_gate_en;
  logic band_wr_en;

  assign fbank_gate_en = fbank_clk_en | band_wr_en | !clear_done;
  assign chain_gate_en = chain_clk_en | !clear_done;

  hap_clock_gate u_cg_fbank (
    .clk     (clk_core),
    .en      (fbank_gate_en),
    .test_en (scan_en),
    .gclk    (clk_fbank)
  );

  hap_clock_gate u_cg_chain (
    .clk     (clk_core),
    .en      (chain_gate_en),
    .test_en (scan_en),
    .gclk    (clk_chain)
  );

  // SAMPLE BUFFERS
  logic [2:0]  in_index;
  logic [15:0] in_mic0;
  logic [15:0] in_mic1;
  logic        in_release;
  logic        out_we;
  logic [2:0]  out_index;
  logic [15:0] out_sample;

  hap_in_buf u_in_buf (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .open         (clear_done),
    .mic0_data    (mic0_data),
    .mic0_valid   (mic0_valid),
    .mic0_ready   (mic0_ready),
    .mic1_data    (mic1_data),
    .mic1_valid   (mic1_valid),
    .mic1_ready   (mic1_ready),
    .frame_ready  (frame_ready),
    .rd_index     (in_index),
    .rd_mic0      (in_mic0),
    .rd_mic1      (in_mic1),
    .release_half (in_release)
  );

  hap_out_buf u_out_buf (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .half_free (out_free),
    .reserve   (out_reserve),
    .commit    (out_commit),
    .we        (out_we),
    .index     (out_index),
    .sample    (out_sample),
    .rcv_data  (rcv_data),
    .rcv_valid (rcv_valid),
    .rcv_ready (rcv_ready)
  );

  // REGISTER RING
  logic        ring_req;
  logic        held_write;
  logic        held_mem;
  logic [2:0]  held_sel;
  logic [7:0]  held_addr;
  logic [31:0] held_wdata;
  logic        core_ack;
  logic        core_engaged;
  logic        core_up;
  logic [31:0] core_rdata;
  logic        ring_write;
  logic [2:0]  ring_sel;
  logic [7:0]  ring_addr;
  logic [31:0] ring_wdata;
  logic [31:0] ring_rdata;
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

  hap_ring_node #(.NODE(RING_NODE)) u_ring_node (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .in_data    (ring_in_data),
    .in_sof     (ring_in_sof),
    .out_data   (ring_out_data),
    .out_sof    (ring_out_sof),
    .req        (ring_req),
    .held_write (held_write),
    .held_mem   (held_mem),
    .held_sel   (held_sel),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .ack        (core_ack),
    .engaged    (core_engaged),
    .core_up    (core_up),
    .core_rdata (core_rdata)
  );

  hap_regs u_regs (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .ring_req     (ring_req),
    .ring_write   (held_write),
    .ring_mem     (held_mem),
    .ring_sel     (held_sel),
    .ring_addr    (held_addr),
    .ring_wdata   (held_wdata),
    .ack          (core_ack),
    .engaged      (core_engaged),
    .core_up      (core_up),
    .rdata_hold   (core_rdata),
    .clear_done   (clear_done),
    .frame_active (frame_active),
    .frames       (frames),
    .shadow_load  (shadow_load),
    .mem_req      (ring_mem_req),
    .mem_write    (ring_write),
    .mem_sel      (ring_sel),
    .mem_addr     (ring_addr),
    .mem_wdata    (ring_wdata),
    .mem_done     (ring_done),
    .mem_rdata    (ring_rdata),
    .bf_adapt     (bf_adapt),
    .mu_b         (mu_b),
    .ap           (ap),
    .fbc_adapt    (fbc_adapt),
    .mu_f         (mu_f),
    .nr_as        (nr_as),
    .nr_anu       (nr_anu),
    .nr_and       (nr_and),
    .gfloor       (gfloor),
    .aatt         (aatt),
    .arel         (arel)
  );

  // FILTERBANK
  logic        fbank_busy;
  logic        fbank_fbst_req;
  logic        fbank_fbst_we;
  logic [7:0]  fbank_fbst_addr;
  logic [31:0] fbank_fbst_wdata;
  logic        fbank_coef_req;
  logic        fbank_coef_we;
  logic [7:0]  fbank_coef_addr;
  logic [31:0] fbank_coef_wdata;
  logic [31:0] fbst_rdata;
  logic [31:0] coef_rdata;
  logic [4:0]  band_rd_index;
  logic [31:0] band_x0;
  logic [31:0] band_x1;
  logic [4:0]  band_wr_index;
  logic [31:0] band_wr_data;

  hap_fbank u_fbank (
    .clk             (clk_fbank),
    .rst_n           (core_rst_n),
    .start_analysis  (start_analysis),
    .start_synthesis (start_synthesis),
    .busy            (fbank_busy),
    .done            (fbank_done),
    .frame           (frame),
    .in_index        (in_index),
    .in_mic0         (in_mic0),
    .in_mic1         (in_mic1),
    .in_release      (in_release),
    .out_we          (out_we),
    .out_index       (out_index),
    .out_sample      (out_sample),
    .fbst_req        (fbank_fbst_req),
    .fbst_we         (fbank_fbst_we),
    .fbst_addr       (fbank_fbst_addr),
    .fbst_wdata      (fbank_fbst_wdata),
    .fbst_rdata      (fbst_rdata),
    .coef_req        (fbank_coef_req),
    .coef_we         (fbank_coef_we),
    .coef_addr       (fbank_coef_addr),
    .coef_wdata      (fbank_coef_wdata),
    .coef_rdata      (coef_rdata),
    .band_rd_index   (band_rd_index),
    .band_x0         (band_x0),
    .band_x1         (band_x1),
    .band_wr_en      (band_wr_en),
    .band_wr_index   (band_wr_index),
    .band_wr_data    (band_wr_data)
  );

  // BAND CHAIN
  logic        chain_busy;
  logic        chain_band_req;
  logic        chain_band_we;
  logic [7:0]  chain_band_addr;
  logic [31:0] chain_band_wdata;
  logic        chain_curve_req;
  logic        chain_curve_we;
  logic [7:0]  chain_curve_addr;
  logic [31:0] chain_curve_wdata;
  logic        chain_taps_a_req;
  logic        chain_taps_a_we;
  logic [7:0]  chain_taps_a_addr;
  logic [31:0] chain_taps_a_wdata;
  logic        chain_taps_b_req;
  logic        chain_taps_b_we;
  logic [7:0]  chain_taps_b_addr;
  logic [31:0] chain_taps_b_wdata;
  logic        chain_dly_a_req;
  logic        chain_dly_a_we;
  logic [7:0]  chain_dly_a_addr;
  logic [31:0] chain_dly_a_wdata;
  logic        chain_dly_b_req;
  logic        chain_dly_b_we;
  logic [7:0]  chain_dly_b_addr;
  logic [31:0] chain_dly_b_wdata;
  logic [31:0] band_rdata;
  logic [31:0] curve_rdata;
  logic [31:0] taps_a_rdata;
  logic [31:0] taps_b_rdata;
  logic [31:0] dly_a_rdata;
  logic [31:0] dly_b_rdata;

  hap_chain #(.LANES(LANES)) u_chain (
    .clk           (clk_chain),
    .rst_n         (core_rst_n),
    .start         (start_chain),
    .busy          (chain_busy),
    .done          (chain_done),
    .frame         (frame),
    .bf_adapt      (bf_adapt),
    .mu_b          (mu_b),
    .ap            (ap),
    .fbc_adapt     (fbc_adapt),
    .mu_f          (mu_f),
    .nr_as         (nr_as),
    .nr_anu        (nr_anu),
    .nr_and        (nr_and),
    .gfloor        (gfloor),
    .aatt          (aatt),
    .arel          (arel),
    .band_rd_index (band_rd_index),
    .band_x0       (band_x0),
    .band_x1       (band_x1),
    .band_wr_en    (band_wr_en),
    .band_wr_index (band_wr_index),
    .band_wr_data  (band_wr_data),
    .band_req      (chain_band_req),
    .band_we       (chain_band_we),
    .band_addr     (chain_band_addr),
    .band_wdata    (chain_band_wdata),
    .band_rdata    (band_rdata),
    .curve_req     (chain_curve_req),
    .curve_we      (chain_curve_we),
    .curve_addr    (chain_curve_addr),
    .curve_wdata   (chain_curve_wdata),
    .curve_rdata   (curve_rdata),
    .taps_a_req    (chain_taps_a_req),
    .taps_a_we     (chain_taps_a_we),
    .taps_a_addr   (chain_taps_a_addr),
    .taps_a_wdata  (chain_taps_a_wdata),
    .taps_a_rdata  (taps_a_rdata),
    .taps_b_req    (chain_taps_b_req),
    .taps_b_we     (chain_taps_b_we),
    .taps_b_addr   (chain_taps_b_addr),
    .taps_b_wdata  (chain_taps_b_wdata),
    .taps_b_rdata  (taps_b_rdata),
    .dly_a_req     (chain_dly_a_req),
    .dly_a_we      (chain_dly_a_we),
    .dly_a_addr    (chain_dly_a_addr),
    .dly_a_wdata   (chain_dly_a_wdata),
    .dly_a_rdata   (dly_a_rdata),
    .dly_b_req     (chain_dly_b_req),
    .dly_b_we      (chain_dly_b_we),
    .dly_b_addr    (chain_dly_b_addr),
    .dly_b_wdata   (chain_dly_b_wdata),
    .dly_b_rdata   (dly_b_rdata)
  );

  // MEMORY REQUESTS
  // The unit's request enters last, nearest the port register. The clear and
  // the ring window only run while no unit is selected.
  logic [7:0] ring_hit;

  for (genvar i = 0; i < 8; i++) begin : g_ring_hit
    assign ring_hit[i] = ring_go && ring_sel == 3'(i);
  end

  logic        fbst_req;
  logic        fbst_we;
  logic [7:0]  fbst_addr;
  logic [31:0] fbst_wdata;

  assign fbst_req = sel_fbank ? fbank_fbst_req : clear_req | ring_hit[0];
  assign fbst_we = sel_fbank ? fbank_fbst_we : clear_req | ring_write;
  assign fbst_addr = sel_fbank ? fbank_fbst_addr : sel_ring ? ring_addr : clear_addr;
  assign fbst_wdata = sel_fbank ? fbank_fbst_wdata : sel_ring ? ring_wdata : 32'd0;

  logic        coef_req;
  logic        coef_we;
  logic [7:0]  coef_addr;
  logic [31:0] coef_wdata;

  assign coef_req = sel_fbank ? fbank_coef_req : ring_hit[1];
  assign coef_we = sel_fbank ? fbank_coef_we : ring_write;
  assign coef_addr = sel_fbank ? fbank_coef_addr : ring_addr;
  assign coef_wdata = sel_fbank ? fbank_coef_wdata : ring_wdata;

  logic        curve_req;
  logic        curve_we;
  logic [7:0]  curve_addr;
  logic [31:0] curve_wdata;

  assign curve_req = sel_chain ? chain_curve_req : ring_hit[2];
  assign curve_we = sel_chain ? chain_curve_we : ring_write;
  assign curve_addr = sel_chain ? chain_curve_addr : ring_addr;
  assign curve_wdata = sel_chain ? chain_curve_wdata : ring_wdata;

  logic        band_req;
  logic        band_we;
  logic [7:0]  band_addr;
  logic [31:0] band_wdata;

  assign band_req = sel_chain ? chain_band_req : clear_req | ring_hit[3];
  assign band_we = sel_chain ? chain_band_we : clear_req | ring_write;
  assign band_addr = sel_chain ? chain_band_addr : sel_ring ? ring_addr : clear_addr;
  assign band_wdata = sel_chain ? chain_band_wdata : sel_ring ? ring_wdata : 32'd0;

  logic        taps_a_req;
  logic        taps_a_we;
  logic [7:0]  taps_a_addr;
  logic [31:0] taps_a_wdata;

  assign taps_a_req = sel_chain ? chain_taps_a_req : clear_req | ring_hit[4];
  assign taps_a_we = sel_chain ? chain_taps_a_we : clear_req | ring_write;
  assign taps_a_addr = sel_chain ? chain_taps_a_addr : sel_ring ? ring_addr : clear_addr;
  assign taps_a_wdata = sel_chain ? chain_taps_a_wdata : sel_ring ? ring_wdata : 32'd0;

  logic        taps_b_req;
  logic        taps_b_we;
  logic [7:0]  taps_b_addr;
  logic [31:0] taps_b_wdata;

  assign taps_b_req = sel_chain ? chain_taps_b_req : clear_req | ring_hit[5];
  assign taps_b_we = sel_chain ? chain_taps_b_we : clear_req | ring_write;
  assign taps_b_addr = sel_chain ? chain_taps_b_addr : sel_ring ? ring_addr : clear_addr;
  assign taps_b_wdata = sel_chain ? chain_taps_b_wdata : sel_ring ? ring_wdata : 32'd0;

  logic        dly_a_req;
  logic        dly_a_we;
  logic [7:0]  dly_a_addr;
  logic [31:0] dly_a_wdata;

  assign dly_a_req = sel_chain ? chain_dly_a_req : clear_req | ring_hit[6];
  assign dly_a_we = sel_chain ? chain_dly_a_we : clear_req | ring_write;
  assign dly_a_addr = sel_chain ? chain_dly_a_addr : sel_ring ? ring_addr : clear_addr;
  assign dly_a_wdata = sel_chain ? chain_dly_a_wdata : sel_ring ? ring_wdata : 32'd0;

  logic        dly_b_req;
  logic        dly_b_we;
  logic [7:0]  dly_b_addr;
  logic [31:0] dly_b_wdata;

  assign dly_b_req = sel_chain ? chain_dly_b_req : clear_req | ring_hit[7];
  assign dly_b_we = sel_chain ? chain_dly_b_we : clear_req | ring_write;
  assign dly_b_addr = sel_chain ? chain_dly_b_addr : sel_ring ? ring_addr : clear_addr;
  assign dly_b_wdata = sel_chain ? chain_dly_b_wdata : sel_ring ? ring_wdata : 32'd0;

  // MEMORIES
  hap_sram u_mem_fbst (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .req     (fbst_req),
    .we      (fbst_we),
    .addr    (fbst_addr),
    .wdata   (fbst_wdata),
    .rdata   (fbst_rdata)
  );

  hap_sram u_mem_coef (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .req     (coef_req),
    .we      (coef_we),
    .addr    (coef_addr),
    .wdata   (coef_wdata),
    .rdata   (coef_rdata)
  );

  hap_sram u_mem_curve (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .req     (curve_req),
    .we      (curve_we),
    .addr    (curve_addr),
    .wdata   (curve_wdata),
    .rdata   (curve_rdata)
  );

  hap_sram u_mem_band (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .req     (band_req),
    .we      (band_we),
    .addr    (band_addr),
    .wdata   (band_wdata),
    .rdata   (band_rdata)
  );

  hap_sram u_mem_taps_a (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .req     (taps_a_req),
    .we      (taps_a_we),
    .addr    (taps_a_addr),
    .wdata   (taps_a_wdata),
    .rdata   (taps_a_rdata)
  );

  hap_sram u_mem_taps_b (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .req     (taps_b_req),
    .we      (taps_b_we),
    .addr    (taps_b_addr),
    .wdata   (taps_b_wdata),
    .rdata   (taps_b_rdata)
  );

  hap_sram u_mem_dly_a (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .req     (dly_a_req),
    .we      (dly_a_we),
    .addr    (dly_a_addr),
    .wdata   (dly_a_wdata),
    .rdata   (dly_a_rdata)
  );

  hap_sram u_mem_dly_b (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .req     (dly_b_req),
    .we      (dly_b_we),
    .addr    (dly_b_addr),
    .wdata   (dly_b_wdata),
    .rdata   (dly_b_rdata)
  );

  // RING READ DATA
  always_comb begin
    case (ring_sel)
      3'd0: ring_rdata = fbst_rdata;
      3'd1: ring_rdata = coef_rdata;
      3'd2: ring_rdata = curve_rdata;
      3'd3: ring_rdata = band_rdata;
      3'd4: ring_rdata = taps_a_rdata;
      3'd5: ring_rdata = taps_b_rdata;
      3'd6: ring_rdata = dly_a_rdata;
      default: ring_rdata = dly_b_rdata;
    endcase
  end

  // MEMORY ACCESS CHECKS
  // Each memory takes at most one client per cycle, and a unit asks only while selected.
  logic [7:0] clear_hit;
  logic [7:0] fbank_hit;
  logic [7:0] chain_hit;

  assign clear_hit = {clear_req, clear_req, clear_req, clear_req, clear_req, 1'b0, 1'b0, clear_req};
  assign fbank_hit = {6'd0, fbank_coef_req, fbank_fbst_req};
  assign chain_hit = {chain_dly_b_req, chain_dly_a_req, chain_taps_b_req, chain_taps_a_req, chain_band_req, chain_curve_req, 2'd0};

  for (genvar i = 0; i < 8; i++) begin : g_access_check
    a_one_client: assert property (@(posedge clk_core) disable iff (!core_rst_n)
      $onehot0({clear_hit[i], ring_hit[i], fbank_hit[i], chain_hit[i]}));
  end

  a_fbank_selected: assert property (@(posedge clk_core) disable iff (!core_rst_n)
    fbank_hit != 8'd0 |-> sel_fbank);

  a_chain_selected: assert property (@(posedge clk_core) disable iff (!core_rst_n)
    chain_hit != 8'd0 |-> sel_chain);

  a_ring_selected: assert property (@(posedge clk_core) disable iff (!core_rst_n)
    ring_go |-> sel_ring && ring_mem_req);

endmodule
