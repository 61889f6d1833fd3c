--- a/rtl/hap.sv
+++ b/rtl/hap.sv
@@ -138,6 +138,7 @@
   logic        out_we;
   logic [2:0]  out_index;
   logic [15:0] out_sample;
+  logic        rcv_clip;
 
   hap_in_buf u_in_buf (
     .clk          (clk_core),
@@ -234,6 +235,7 @@
     .frame_active (frame_active),
     .frames       (frames),
     .shadow_load  (shadow_load),
+    .rcv_clip     (rcv_clip),
     .mem_req      (ring_mem_req),
     .mem_write    (ring_write),
     .mem_sel      (ring_sel),
@@ -287,6 +289,7 @@
     .out_we          (out_we),
     .out_index       (out_index),
     .out_sample      (out_sample),
+    .rcv_clip        (rcv_clip),
     .fbst_req        (fbank_fbst_req),
     .fbst_we         (fbank_fbst_we),
     .fbst_addr       (fbank_fbst_addr),
@@ -610,4 +613,11 @@
   a_ring_selected: assert property (@(posedge clk_core) disable iff (!core_rst_n)
     ring_go |-> sel_ring && ring_mem_req);
 
+  // RECEIVER CLIP CHECK
+  // The clip flag is clocked without the filterbank's gate, so a clip pulse
+  // must not outlast the filterbank's clock, or one clip would be seen again
+  // in every cycle that the gate stays closed.
+  a_clip_while_open: assert property (@(posedge clk_core) disable iff (!core_rst_n)
+    rcv_clip |-> fbank_gate_en);
+
 endmodule
--- a/rtl/hap_fbank.sv
+++ b/rtl/hap_fbank.sv
@@ -14,6 +14,7 @@
   output logic        out_we,
   output logic [2:0]  out_index,
   output logic [15:0] out_sample,
+  output logic        rcv_clip,
   output logic        fbst_req,
   output logic        fbst_we,
   output logic [7:0]  fbst_addr,
@@ -485,6 +486,17 @@
     end
   end
 
+  // RECEIVER CLIP
+  // High in the cycle that an output sample's overlap-add sum, before it is
+  // saturated to 16 bits, lies outside -32,768 to 32,767. The overlap-state
+  // words that the same adder writes back do not count.
+  logic ola_sum_high;
+  logic ola_sum_low;
+
+  assign ola_sum_high = ola_sum > 33'sd32767;
+  assign ola_sum_low = ola_sum < -33'sd32768;
+  assign rcv_clip = ola_write_due && mac[3].n < 7'd8 && (ola_sum_high || ola_sum_low);
+
   always_ff @(posedge clk) begin
     if (ola_write_due) begin
       out_index <= mac[3].n[2:0];
--- a/rtl/hap_regs.sv
+++ b/rtl/hap_regs.sv
@@ -20,6 +20,7 @@
   input  logic        frame_active,
   input  logic [31:0] frames,
   input  logic        shadow_load,
+  input  logic        rcv_clip,
   output logic        mem_req,
   output logic        mem_write,
   output logic [2:0]  mem_sel,
@@ -208,6 +209,25 @@
     end
   end
 
+  // RECEIVER CLIP FLAG
+  // Set by a clipped receiver sample and cleared by a write of STATUS with
+  // bit 2 set. A clip in the cycle of a clear wins, so that no clipped sample
+  // goes unreported. Only the core reset clears it otherwise.
+  logic rcv_clipped_q;
+  logic clip_clear;
+
+  assign clip_clear = reg_write && cmd_addr_q == 8'h06 && cmd_wdata_q[2];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      rcv_clipped_q <= 1'b0;
+    end else if (rcv_clip) begin
+      rcv_clipped_q <= 1'b1;
+    end else if (clip_clear) begin
+      rcv_clipped_q <= 1'b0;
+    end
+  end
+
   // READ RETURN
   // Not reset, so a read that the ring side is about to take survives a core reset.
   logic [31:0] reg_value;
@@ -220,7 +240,7 @@
       8'h03: reg_value = {28'd0, mu_f_q};
       8'h04: reg_value = {1'b0, gfloor_q, 4'd0, and_q, anu_q, as_q};
       8'h05: reg_value = {24'd0, arel_q, aatt_q};
-      8'h06: reg_value = {16'd0, frames[7:0], 6'd0, frame_active, clear_done};
+      8'h06: reg_value = {16'd0, frames[7:0], 5'd0, rcv_clipped_q, frame_active, clear_done};
       8'h07: reg_value = frames;
       default: reg_value = 32'd0;
     endcase
