diff -ruN a/rtl/files_ihp.f b/rtl/files_ihp.f
--- a/rtl/files_ihp.f
+++ b/rtl/files_ihp.f
@@ -1,4 +1,5 @@
 rtl/ihp/hap_clock_gate.sv
+rtl/ihp/hap_spare_or.sv
 rtl/ihp/hap_sram.sv
 rtl/hap_sync.sv
 rtl/hap_reset_sync.sv
diff -ruN a/rtl/files_sky130.f b/rtl/files_sky130.f
--- a/rtl/files_sky130.f
+++ b/rtl/files_sky130.f
@@ -1,4 +1,5 @@
 rtl/sky130/hap_clock_gate.sv
+rtl/sky130/hap_spare_or.sv
 rtl/sky130/hap_sram.sv
 rtl/hap_sync.sv
 rtl/hap_reset_sync.sv
diff -ruN a/rtl/hap.sv b/rtl/hap.sv
--- a/rtl/hap.sv
+++ b/rtl/hap.sv
@@ -47,6 +47,20 @@
     .rst_sync_n (ring_rst_n)
   );
 
+  // MODULE CLOCKS
+  // The sequencer, the two sample buffers and the memories (their gates and
+  // request pipelines) run on clocks of their own, gated at the top level
+  // by the module clock gates below. The register block gates its own
+  // clock, all but its request synchronizer.
+  logic       clk_seq;
+  logic       clk_in_buf;
+  logic       clk_out_buf;
+  logic       clk_mem;
+  logic       seq_clk_en;
+  logic       in_buf_clk_en;
+  logic       out_buf_clk_en;
+  logic [7:0] mem_busy;
+
   // SEQUENCER
   logic        clear_req;
   logic [7:0]  clear_addr;
@@ -74,7 +88,7 @@
   logic [31:0] frames;
 
   hap_seq u_seq (
-    .clk             (clk_core),
+    .clk             (clk_seq),
     .rst_n           (core_rst_n),
     .clear_req       (clear_req),
     .clear_addr      (clear_addr),
@@ -97,6 +111,7 @@
     .fbank_done      (fbank_done),
     .chain_done      (chain_done),
     .shadow_load     (shadow_load),
+    .clk_en          (seq_clk_en),
     .frame_active    (frame_active),
     .frame           (frame),
     .frames          (frames)
@@ -141,7 +156,7 @@
   logic        rcv_clip;
 
   hap_in_buf u_in_buf (
-    .clk          (clk_core),
+    .clk          (clk_in_buf),
     .rst_n        (core_rst_n),
     .open         (clear_done),
     .mic0_data    (mic0_data),
@@ -151,6 +166,7 @@
     .mic1_valid   (mic1_valid),
     .mic1_ready   (mic1_ready),
     .frame_ready  (frame_ready),
+    .clk_en       (in_buf_clk_en),
     .rd_index     (in_index),
     .rd_mic0      (in_mic0),
     .rd_mic1      (in_mic1),
@@ -158,9 +174,10 @@
   );
 
   hap_out_buf u_out_buf (
-    .clk       (clk_core),
+    .clk       (clk_out_buf),
     .rst_n     (core_rst_n),
     .half_free (out_free),
+    .clk_en    (out_buf_clk_en),
     .reserve   (out_reserve),
     .commit    (out_commit),
     .we        (out_we),
@@ -221,6 +238,8 @@
   hap_regs u_regs (
     .clk          (clk_core),
     .rst_n        (core_rst_n),
+    .scan_en      (scan_en),
+    .clip_window  (fbank_gate_en),
     .ring_req     (ring_req),
     .ring_write   (held_write),
     .ring_mem     (held_mem),
@@ -488,9 +507,10 @@
 
   // MEMORIES
   hap_sram u_mem_fbst (
-    .clk     (clk_core),
-    .rst_n   (core_rst_n),
-    .scan_en (scan_en),
+    .clk       (clk_mem),
+    .rst_n     (core_rst_n),
+    .scan_en   (scan_en),
+    .pipe_busy (mem_busy[0]),
     .req     (fbst_req),
     .we      (fbst_we),
     .addr    (fbst_addr),
@@ -499,9 +519,10 @@
   );
 
   hap_sram u_mem_coef (
-    .clk     (clk_core),
-    .rst_n   (core_rst_n),
-    .scan_en (scan_en),
+    .clk       (clk_mem),
+    .rst_n     (core_rst_n),
+    .scan_en   (scan_en),
+    .pipe_busy (mem_busy[1]),
     .req     (coef_req),
     .we      (coef_we),
     .addr    (coef_addr),
@@ -510,9 +531,10 @@
   );
 
   hap_sram u_mem_curve (
-    .clk     (clk_core),
-    .rst_n   (core_rst_n),
-    .scan_en (scan_en),
+    .clk       (clk_mem),
+    .rst_n     (core_rst_n),
+    .scan_en   (scan_en),
+    .pipe_busy (mem_busy[2]),
     .req     (curve_req),
     .we      (curve_we),
     .addr    (curve_addr),
@@ -521,9 +543,10 @@
   );
 
   hap_sram u_mem_band (
-    .clk     (clk_core),
-    .rst_n   (core_rst_n),
-    .scan_en (scan_en),
+    .clk       (clk_mem),
+    .rst_n     (core_rst_n),
+    .scan_en   (scan_en),
+    .pipe_busy (mem_busy[3]),
     .req     (band_req),
     .we      (band_we),
     .addr    (band_addr),
@@ -532,9 +555,10 @@
   );
 
   hap_sram u_mem_taps_a (
-    .clk     (clk_core),
-    .rst_n   (core_rst_n),
-    .scan_en (scan_en),
+    .clk       (clk_mem),
+    .rst_n     (core_rst_n),
+    .scan_en   (scan_en),
+    .pipe_busy (mem_busy[4]),
     .req     (taps_a_req),
     .we      (taps_a_we),
     .addr    (taps_a_addr),
@@ -543,9 +567,10 @@
   );
 
   hap_sram u_mem_taps_b (
-    .clk     (clk_core),
-    .rst_n   (core_rst_n),
-    .scan_en (scan_en),
+    .clk       (clk_mem),
+    .rst_n     (core_rst_n),
+    .scan_en   (scan_en),
+    .pipe_busy (mem_busy[5]),
     .req     (taps_b_req),
     .we      (taps_b_we),
     .addr    (taps_b_addr),
@@ -554,9 +579,10 @@
   );
 
   hap_sram u_mem_dly_a (
-    .clk     (clk_core),
-    .rst_n   (core_rst_n),
-    .scan_en (scan_en),
+    .clk       (clk_mem),
+    .rst_n     (core_rst_n),
+    .scan_en   (scan_en),
+    .pipe_busy (mem_busy[6]),
     .req     (dly_a_req),
     .we      (dly_a_we),
     .addr    (dly_a_addr),
@@ -565,9 +591,10 @@
   );
 
   hap_sram u_mem_dly_b (
-    .clk     (clk_core),
-    .rst_n   (core_rst_n),
-    .scan_en (scan_en),
+    .clk       (clk_mem),
+    .rst_n     (core_rst_n),
+    .scan_en   (scan_en),
+    .pipe_busy (mem_busy[7]),
     .req     (dly_b_req),
     .we      (dly_b_we),
     .addr    (dly_b_addr),
@@ -575,6 +602,76 @@
     .rdata   (dly_b_rdata)
   );
 
+  // MODULE CLOCK GATES
+  // Each enable is high in every cycle in which some register behind its
+  // gate would take a value other than the one it holds (see each module's
+  // clock enable). The core reset and the memory clear keep every gate
+  // open, as they keep the unit gates, and shift opens every gate. The
+  // memories' gate opens for any request: a unit asks only while it is
+  // selected, and otherwise a memory is asked only by the clear or by the
+  // ring window's go; it stays open until every request pipeline is empty.
+  // Each enable passes an OR whose spare input is tied low, so that a
+  // metal-only change can open the gate for a new function.
+  logic seq_gate_en;
+  logic in_buf_gate_en;
+  logic out_buf_gate_en;
+  logic mem_clk_en;
+  logic mem_gate_en;
+
+  assign mem_clk_en = sel_fbank | sel_chain | clear_req | ring_go | (|mem_busy) | !clear_done;
+
+  hap_spare_or u_cg_seq_or (
+    .a (seq_clk_en | !clear_done),
+    .b (1'b0),
+    .x (seq_gate_en)
+  );
+
+  hap_clock_gate u_cg_seq (
+    .clk     (clk_core),
+    .en      (seq_gate_en),
+    .test_en (scan_en),
+    .gclk    (clk_seq)
+  );
+
+  hap_spare_or u_cg_in_buf_or (
+    .a (in_buf_clk_en | !clear_done),
+    .b (1'b0),
+    .x (in_buf_gate_en)
+  );
+
+  hap_clock_gate u_cg_in_buf (
+    .clk     (clk_core),
+    .en      (in_buf_gate_en),
+    .test_en (scan_en),
+    .gclk    (clk_in_buf)
+  );
+
+  hap_spare_or u_cg_out_buf_or (
+    .a (out_buf_clk_en | !clear_done),
+    .b (1'b0),
+    .x (out_buf_gate_en)
+  );
+
+  hap_clock_gate u_cg_out_buf (
+    .clk     (clk_core),
+    .en      (out_buf_gate_en),
+    .test_en (scan_en),
+    .gclk    (clk_out_buf)
+  );
+
+  hap_spare_or u_cg_mem_or (
+    .a (mem_clk_en),
+    .b (1'b0),
+    .x (mem_gate_en)
+  );
+
+  hap_clock_gate u_cg_mem (
+    .clk     (clk_core),
+    .en      (mem_gate_en),
+    .test_en (scan_en),
+    .gclk    (clk_mem)
+  );
+
   // RING READ DATA
   always_comb begin
     case (ring_sel)
diff -ruN a/rtl/hap_in_buf.sv b/rtl/hap_in_buf.sv
--- a/rtl/hap_in_buf.sv
+++ b/rtl/hap_in_buf.sv
@@ -10,6 +10,7 @@
   input  logic        mic1_valid,
   output logic        mic1_ready,
   output logic        frame_ready,
+  output logic        clk_en,
   input  logic [2:0]  rd_index,
   output logic [15:0] rd_mic0,
   output logic [15:0] rd_mic1,
@@ -21,6 +22,7 @@
   wire         ready    [2];
   wire  [1:0]  full     [2];
   wire  [15:0] sample   [2];
+  wire         change   [2];
 
   assign valid_in[0] = mic0_valid;
   assign valid_in[1] = mic1_valid;
@@ -116,6 +118,16 @@
       end
 
       assign ready[m] = ready_q;
+
+      // clock enable term: high when a register of this microphone would
+      // change at the next edge. A sample offered while ready loads the
+      // capture register, a captured sample moves the store, the pointer,
+      // the half flags and the level, and ready follows the level one edge
+      // later, so its own change is a term.
+      logic ready_next;
+
+      assign ready_next = open && pending <= 5'd14;
+      assign change[m] = (valid_in[m] & ready_q) | cap_valid_q | (ready_next != ready_q);
       assign full[m] = full_q;
       assign sample[m] = entry_q[{read_half_q, rd_index}];
     end
@@ -126,4 +138,10 @@
   assign rd_mic0 = sample[0];
   assign rd_mic1 = sample[1];
 
+  // MODULE CLOCK ENABLE
+  // High in every cycle in which some register of the buffer would take a
+  // value other than the one it holds. The buffer's clock is gated with it
+  // at the top level; a release also turns the read half.
+  assign clk_en = change[0] | change[1] | release_half;
+
 endmodule
diff -ruN a/rtl/hap_out_buf.sv b/rtl/hap_out_buf.sv
--- a/rtl/hap_out_buf.sv
+++ b/rtl/hap_out_buf.sv
@@ -3,6 +3,7 @@
   input  logic        clk,
   input  logic        rst_n,
   output logic        half_free,
+  output logic        clk_en,
   input  logic        reserve,
   input  logic        commit,
   input  logic        we,
@@ -70,6 +71,14 @@
     end
   end
 
+  // MODULE CLOCK ENABLE
+  // High in every cycle in which some register of the buffer would take a
+  // value other than the one it holds: a write, a commit or a reservation,
+  // a sample taken into the output register, and the output's fall when the
+  // receiver takes the last sample of what is full. The buffer's clock is
+  // gated with it at the top level.
+  assign clk_en = we | commit | reserve | take | (rcv_valid & rcv_ready);
+
   // HALF STATE
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/hap_regs.sv b/rtl/hap_regs.sv
--- a/rtl/hap_regs.sv
+++ b/rtl/hap_regs.sv
@@ -3,6 +3,12 @@
   input  logic        clk,
   input  logic        rst_n,
 
+  // module clock gate: shift opens it, and the filterbank's gate enable
+  // opens it wherever a receiver clip can be set; unconnected, the gate
+  // stays open outside a hold of the handshake
+  input  logic        scan_en = 1'b0,
+  input  logic        clip_window = 1'b1,
+
   // handshake with the ring node
   input  logic        ring_req,
   input  logic        ring_write,
@@ -57,6 +63,34 @@
     .q     (req_sync)
   );
 
+  // MODULE CLOCK GATE
+  // Every register of the block but the request synchronizer runs on gclk.
+  // The enable is high in every cycle in which one of them would take a
+  // value other than the one it holds: a step of the handshake (anything
+  // but a wait in IDLE, WAIT_LOW, MEMORY or ACK), the first edge after a
+  // core reset (core_up), a shadow load, a possible receiver clip (the
+  // filterbank's gate enable, which covers it), and the core reset and
+  // memory clear. Register writes, read returns and the clip's clear are
+  // steps of the handshake. The spare input of the OR is tied low, so that
+  // a metal-only change can open the gate for a new function.
+  logic gclk;
+  logic clk_en;
+  logic gate_en;
+  logic hold_state;
+
+  hap_spare_or u_cg_regs_or (
+    .a (clk_en),
+    .b (1'b0),
+    .x (gate_en)
+  );
+
+  hap_clock_gate u_cg_regs (
+    .clk     (clk),
+    .en      (gate_en),
+    .test_en (scan_en),
+    .gclk    (gclk)
+  );
+
   // HANDSHAKE STATE
   typedef enum logic [2:0] {
     WAIT_LOW = 3'd0,
@@ -79,7 +113,7 @@
   logic [7:0]  cmd_addr_q;
   logic [31:0] cmd_wdata_q;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gclk) begin
     if (take) begin
       cmd_write_q <= ring_write;
       cmd_mem_q <= ring_mem;
@@ -89,7 +123,7 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge gclk or negedge rst_n) begin
     if (!rst_n) begin
       state_q <= WAIT_LOW;
       ack <= 1'b0;
@@ -155,6 +189,11 @@
   assign mem_addr = cmd_addr_q;
   assign mem_wdata = cmd_wdata_q;
 
+  // The enable of the module clock gate above.
+  assign hold_state = (state_q == IDLE && !take) || (state_q == WAIT_LOW && req_sync)
+    || (state_q == MEMORY && !mem_done) || (state_q == ACK && req_sync);
+  assign clk_en = !hold_state || !core_up || shadow_load || clip_window || !clear_done;
+
   // REGISTERS
   logic [1:0]  ctrl_q;
   logic [3:0]  mu_b_q;
@@ -169,7 +208,7 @@
 
   assign reg_write = state_q == DECODE && !cmd_mem_q && cmd_write_q;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge gclk or negedge rst_n) begin
     if (!rst_n) begin
       ctrl_q <= 2'b11;
       mu_b_q <= 4'd4;
@@ -218,7 +257,7 @@
 
   assign clip_clear = reg_write && cmd_addr_q == 8'h06 && cmd_wdata_q[2];
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge gclk or negedge rst_n) begin
     if (!rst_n) begin
       rcv_clipped_q <= 1'b0;
     end else if (rcv_clip) begin
@@ -246,7 +285,7 @@
     endcase
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gclk) begin
     if (state_q == DECODE && !cmd_mem_q && !cmd_write_q) begin
       rdata_hold <= reg_value;
     end else if (state_q == MEMORY && mem_done && !cmd_write_q) begin
@@ -255,7 +294,7 @@
   end
 
   // SHADOW COPIES
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge gclk or negedge rst_n) begin
     if (!rst_n) begin
       bf_adapt <= 1'b1;
       fbc_adapt <= 1'b1;
diff -ruN a/rtl/hap_seq.sv b/rtl/hap_seq.sv
--- a/rtl/hap_seq.sv
+++ b/rtl/hap_seq.sv
@@ -35,6 +35,7 @@
 
   // frame
   output logic        shadow_load,
+  output logic        clk_en,
   output logic        frame_active,
   output logic [3:0]  frame,
   output logic [31:0] frames
@@ -180,6 +181,18 @@
     end
   end
 
+  // MODULE CLOCK ENABLE
+  // Low only in IDLE with nothing to start and every pulse, select and
+  // counter of the sequencer already low, where no register would change.
+  // Every other phase changes the phase or a counter at each edge, and each
+  // pulse falls one edge after its event, so a high pulse keeps the clock.
+  // The sequencer's clock is gated with it at the top level.
+  assign clk_en = phase_q != IDLE || ring_mem_req || (frame_ready && out_free)
+    || ring_count_q != 2'd0 || ring_go || ring_done
+    || sel_ring || sel_fbank || sel_chain || fbank_clk_en || chain_clk_en
+    || start_analysis || start_chain || start_synthesis
+    || shadow_load || out_reserve || out_commit || frame_active;
+
   // FRAME COUNTERS
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/ihp/hap_spare_or.sv b/rtl/ihp/hap_spare_or.sv
--- a/rtl/ihp/hap_spare_or.sv
+++ b/rtl/ihp/hap_spare_or.sv
@@ -0,0 +1,16 @@
+// Two-input OR on an SG13G2 cell, for a clock gate's enable with a spare
+// input. The instance is kept through synthesis and layout, so that a
+// metal-only change can reconnect the spare input.
+module hap_spare_or (
+  input  logic a,
+  input  logic b,
+  output logic x
+);
+
+  sg13g2_or2_1 u_cell (
+    .A (a),
+    .B (b),
+    .X (x)
+  );
+
+endmodule
diff -ruN a/rtl/ihp/hap_sram.sv b/rtl/ihp/hap_sram.sv
--- a/rtl/ihp/hap_sram.sv
+++ b/rtl/ihp/hap_sram.sv
@@ -3,6 +3,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
+  output logic        pipe_busy,
   input  logic        req,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -29,6 +30,10 @@
 
   assign gate_en = req | req_d1 | req_d2;
 
+  // The request pipeline is busy until its last stage is low again; the
+  // module clock gate ahead of the memories stays open meanwhile.
+  assign pipe_busy = req_d1 | req_d2;
+
   hap_clock_gate u_cg (
     .clk     (clk),
     .en      (gate_en),
diff -ruN a/rtl/sky130/hap_spare_or.sv b/rtl/sky130/hap_spare_or.sv
--- a/rtl/sky130/hap_spare_or.sv
+++ b/rtl/sky130/hap_spare_or.sv
@@ -0,0 +1,16 @@
+// Two-input OR on a sky130 cell, for a clock gate's enable with a spare
+// input. The instance is kept through synthesis and layout, so that a
+// metal-only change can reconnect the spare input.
+module hap_spare_or (
+  input  logic a,
+  input  logic b,
+  output logic x
+);
+
+  sky130_fd_sc_hd__or2_1 u_cell (
+    .A (a),
+    .B (b),
+    .X (x)
+  );
+
+endmodule
diff -ruN a/rtl/sky130/hap_sram.sv b/rtl/sky130/hap_sram.sv
--- a/rtl/sky130/hap_sram.sv
+++ b/rtl/sky130/hap_sram.sv
@@ -3,6 +3,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
+  output logic        pipe_busy,
   input  logic        req,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -29,6 +30,10 @@
 
   assign gate_en = req | req_d1 | req_d2;
 
+  // The request pipeline is busy until its last stage is low again; the
+  // module clock gate ahead of the memories stays open meanwhile.
+  assign pipe_busy = req_d1 | req_d2;
+
   hap_clock_gate u_cg (
     .clk     (clk),
     .en      (gate_en),
