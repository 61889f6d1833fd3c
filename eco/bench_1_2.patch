--- a/tb/hap_tb.sv
+++ b/tb/hap_tb.sv
@@ -64,6 +64,7 @@
   localparam [3:0] NODE = 4'd1;
   localparam int OLA_LOW = 52;    // overlap-add words of the saturate run
   localparam int OLA_HIGH = 55;
+  localparam int CLIP_QUIET_CYCLES = 600;   // no frame reaches synthesis this soon after its input
 
   localparam [7:0] ST_DONE = 8'h01;
   localparam [7:0] ST_BUSY = 8'h02;
@@ -113,6 +114,7 @@
   bit [31:0] rng_state;
 
   // CASE DATA
+  string case_root;               // folder of the cases, from the project's root
   string case_name;
   logic [32:0] case_coef [0:143];
   logic [32:0] case_curve [0:255];
@@ -121,6 +123,8 @@
   logic [32:0] case_mic0 [0:MAX_SAMPLES-1];
   logic [32:0] case_mic1 [0:MAX_SAMPLES-1];
   logic [32:0] case_rcv [0:MAX_SAMPLES-1];
+  logic [32:0] case_clip [0:MAX_FRAMES-1];
+  logic [40:0] case_fbst [0:255];   // {address, word} loaded before the first frame
   bit has_late;
   int n_samples;
   int n_frames;
@@ -164,6 +168,24 @@
   real core_fall [$];
   real core_rise [$];
 
+  // STATUS MODEL
+  // Frames are counted from the last core reset. A clear of the receiver-clip flag took
+  // effect after frame clear_lo had ended and before frame clear_hi could write a sample,
+  // so a clip of a frame in between may or may not have survived it.
+  int mic_taken [2];              // samples accepted since the core reset
+  int frames_in;                  // frames whose input is complete
+  int frames_out;                 // frames whose first output sample was valid
+  int frames_read;                // frames ended, as the last STATUS read showed
+  int clear_lo;
+  int clear_hi;
+  int clear_floor;                // clear_hi before a clear that may not have happened
+  int clear_new_hi;
+  bit clear_open;                 // the next STATUS read bounds clear_new_hi
+  int acc_frames_out;
+  int acc_frames_read;
+  int status_job;                 // for the STATUS process: 1 check a read, 2 a clear, 3 a clear in doubt
+  bit [31:0] status_data;
+
   // RING SIDE STATE
   int ring_cycle;
   event ring_tick;
@@ -243,7 +265,7 @@
       REG_FBC: return 32'h0000_000f;
       REG_NR: return 32'h7fff_0fff;
       REG_CMP: return 32'h0000_00ff;
-      REG_STATUS: return 32'h0000_ff03;
+      REG_STATUS: return 32'h0000_ff07;
       REG_FRAMES: return 32'hffff_ffff;
       default: return 32'h0;
     endcase
@@ -264,7 +286,7 @@
   // CASE FILES
   task automatic load_case(input string name, input bit with_late = 0);
     string dir;
-    dir = {"tests/cases/", name, "/"};
+    dir = {case_root, "/", name, "/"};
     case_name = name;
     foreach (case_coef[i]) case_coef[i] = {1'b1, 32'h0};
     foreach (case_curve[i]) case_curve[i] = {1'b1, 32'h0};
@@ -275,6 +297,7 @@
       case_mic1[i] = {1'b1, 32'h0};
       case_rcv[i] = {1'b1, 32'h0};
     end
+    foreach (case_clip[i]) case_clip[i] = {1'b1, 32'h0};
     foreach (accept_cycle[m, i]) begin
       accept_cycle[m][i] = 0;
       accept_time[m][i] = 0.0;
@@ -286,6 +309,7 @@
     $readmemh({dir, "mic0.hex"}, case_mic0);
     $readmemh({dir, "mic1.hex"}, case_mic1);
     $readmemh({dir, "rcv.hex"}, case_rcv);
+    $readmemh({dir, "clip.hex"}, case_clip);
     has_late = with_late;
     if (has_late) begin
       $readmemh({dir, "params_late.hex"}, case_late);
@@ -305,9 +329,22 @@
       $finish;
     end
     n_frames = n_samples / 8;
+    if (case_clip[n_frames-1][32] || (n_frames < MAX_FRAMES && !case_clip[n_frames][32])) begin
+      $display("BENCH FAIL case %s: clip must hold one line for each frame", name);
+      $finish;
+    end
     $display("case %s: %0d frames", name, n_frames);
   endtask
 
+  task automatic load_fbst_file();
+    foreach (case_fbst[i]) case_fbst[i] = {1'b1, 40'h0};
+    $readmemh({case_root, "/", case_name, "/fbst.hex"}, case_fbst);
+    if (case_fbst[0][40]) begin
+      $display("BENCH FAIL case %s: no FBST words to load", case_name);
+      $finish;
+    end
+  endtask
+
   // CLOCKS
   task automatic run_clocks();
     fork
@@ -385,6 +422,8 @@
         mic1_data = mic_offer[1] ? case_mic1[mic_pos[1]][15:0] : rand32()%65536;
       end
       if (mic_offer[m] && ready[m]) begin
+        mic_taken[m]++;
+        frames_in = (mic_taken[0] < mic_taken[1] ? mic_taken[0] : mic_taken[1]) / 8;
         accept_cycle[m][mic_pos[m]] = cycle + 1;
         accept_time[m][mic_pos[m]] = $realtime - CORE_SAMPLE_DELAY + period_ns;
         mic_pos[m]++;
@@ -406,6 +445,7 @@
       end
     end
     if (rcv_valid && rcv_pos % 8 == 0 && rcv_pos < MAX_SAMPLES && !fv_seen[rcv_pos / 8]) begin
+      frames_out++;
       fv_seen[rcv_pos / 8] = 1;
       fv_cycle[rcv_pos / 8] = cycle;
       fv_time[rcv_pos / 8] = $realtime - CORE_SAMPLE_DELAY;
@@ -667,23 +707,113 @@
     last_fid = fid;
   endtask
 
+  function automatic bit clipped_between(input int first, input int last);
+    for (int f = first; f < last; f++) begin
+      if (f >= 0 && f < n_frames && case_clip[f][0]) return 1;
+    end
+    return 0;
+  endfunction
+
+  // Every STATUS read is held to the model. A read while a frame runs may or may not show
+  // that frame's clip, since its synthesis may be under way, unless the read was done too
+  // soon after the frame's input for synthesis to have started.
+  task automatic check_status(input bit [31:0] status);
+    int ended;
+    bit active;
+    bit set;
+    bit maybe;
+    bit early;
+    if (status[31:16] !== 16'h0 || status[7:3] !== 5'h0) begin
+      fail($sformatf("STATUS %h has unused bits set", status));
+    end
+    if (core_fall.size() > 0 && core_fall[core_fall.size() - 1] > acc_start_time) return;
+    if (!status[0]) fail($sformatf("STATUS %h answered done without the clear done", status));
+
+    // frames ended, from the low byte and what the ports showed
+    ended = acc_frames_read > acc_frames_out ? acc_frames_read : acc_frames_out;
+    ended += (int'(status[15:8]) - ended) & 255;
+    active = status[1];
+    if (ended + active > frames_in) begin
+      fail($sformatf("STATUS %h shows %0d frames ended%s with the input of %0d", status, ended,
+                     active ? " and one running" : "", frames_in));
+    end
+    frames_read = ended;
+
+    // a read after a clear bounds the frames that may have met it
+    if (clear_open) begin
+      if (ended + active < clear_new_hi) clear_new_hi = ended + active;
+      clear_hi = clear_new_hi > clear_floor ? clear_new_hi : clear_floor;
+      clear_open = 0;
+    end
+
+    early = ended < MAX_FRAMES && acc_done_time < frame_accept_time(ended) + real'(CLIP_QUIET_CYCLES) * period_ns;
+    set = clipped_between(clear_hi, ended);
+    maybe = clipped_between(clear_lo, clear_hi < ended ? clear_hi : ended);
+    maybe = maybe || (active && !early && clipped_between(ended, ended + 1));
+    if (set && !status[2]) begin
+      fail($sformatf("STATUS %h: receiver clip flag clear after %0d frames, expected set", status, ended));
+    end else if (!set && !maybe && status[2]) begin
+      fail($sformatf("STATUS %h: receiver clip flag set after %0d frames, expected clear", status, ended));
+    end
+  endtask
+
+  // A write that may not have been performed leaves the earlier clips in doubt too.
+  task automatic note_clear(input bit performed);
+    int lo;
+    lo = acc_frames_read > acc_frames_out ? acc_frames_read : acc_frames_out;
+    if (core_fall.size() > 0 && core_fall[core_fall.size() - 1] > acc_start_time) lo = 0;
+    if (performed) begin
+      clear_lo = lo;
+      clear_floor = lo;
+    end else begin
+      clear_floor = clear_hi;
+    end
+    clear_new_hi = frames_in;
+    clear_hi = clear_new_hi > clear_floor ? clear_new_hi : clear_floor;
+    clear_open = 1;
+  endtask
+
+  // Accesses hand STATUS over to one process and wait for it, so that simulators that copy
+  // tasks into every caller do not copy the model into every register access.
+  task automatic status_hand_over(input int job, input bit [31:0] data);
+    status_data = data;
+    status_job = job;
+    wait (status_job == 0);
+  endtask
+
+  task automatic status_reset();
+    mic_taken[0] = 0;
+    mic_taken[1] = 0;
+    frames_in = 0;
+    frames_out = 0;
+    frames_read = 0;
+    clear_lo = 0;
+    clear_hi = 0;
+    clear_floor = 0;
+    clear_new_hi = 0;
+    clear_open = 0;
+  endtask
+
   // One access with retry until done. Result RES_ABORT when a ring reset cut it off.
   task automatic ring_access(input bit wr, input bit mem, input bit [2:0] sel, input bit [7:0] addr,
                              input bit [31:0] wdata, output bit [31:0] rdata, output int result);
     logic [63:0] frame;
     logic [63:0] rx;
     bit ok;
+    int job;
     frame = make_frame(NODE, wr, mem, sel, addr, wr ? wdata : rand32());
     acc_tries = 0;
     acc_busy = 0;
     acc_reset = 0;
     acc_start_time = $realtime;
+    acc_frames_out = frames_out;
+    acc_frames_read = frames_read;
     rdata = 32'h0;
     forever begin
       ring_frame(frame, rx, ok);
       if (!ok) begin
         result = RES_ABORT;
-        return;
+        break;
       end
       if (acc_tries == 0 && rx[7:0] === ST_DONE && !acc_repeat) begin
         fail($sformatf("new access %h answered done on its first frame", frame));
@@ -694,15 +824,21 @@
         acc_done_time = rx_status_time[last_fid];
         acc_done_sof = rx_sof_time[last_fid];
         result = RES_DONE;
-        return;
+        break;
       end
       if (rx[7:0] === ST_BUSY) acc_busy++;
       if (rx[7:0] === ST_RESET) acc_reset++;
       if ($realtime - acc_start_time > access_timeout_ns) begin
         result = RES_TIMEOUT;
-        return;
+        break;
       end
     end
+
+    // STATUS reads and clears
+    job = 0;
+    if (!mem && addr == REG_STATUS && !wr && result == RES_DONE) job = 1;
+    if (!mem && addr == REG_STATUS && wr && wdata[2]) job = result == RES_DONE ? 2 : 3;
+    if (job != 0) status_hand_over(job, rdata);
   endtask
 
   task automatic access_ok(input bit wr, input bit mem, input bit [2:0] sel, input bit [7:0] addr,
@@ -898,6 +1034,7 @@
 
   task automatic core_reset_assert();
     rst_core_n = 0;
+    status_reset();
     core_fall.push_back($realtime);
     core_rise.push_back(-1.0);
     rcv_prev_valid = 0;
@@ -1859,6 +1996,7 @@
     mem_write(MEM_FBST, 8'(128 + OLA_HIGH), 32'h7fff_ffff);
     case_rcv[OLA_LOW] = {17'h0, 16'h8000};
     case_rcv[OLA_HIGH] = {17'h0, 16'h7fff};
+    case_clip[OLA_LOW / 8] = 33'h1;
     stream_start(MODE_BURST, 4, RCV_RANDOM);
     mic_limit[0] = 8;
     mic_limit[1] = 8;
@@ -1870,6 +2008,129 @@
     finish_pass("saturate");
   endtask
 
+  // RECEIVER CLIP FLAG
+  task automatic clip_expect(input bit value, input string what);
+    bit [31:0] status;
+    reg_read(REG_STATUS, status);
+    if (status[2] !== value) begin
+      fail($sformatf("%s: STATUS %h, receiver clip flag %s", what, status, value ? "clear, expected set" :
+                     "set, expected clear"));
+    end
+  endtask
+
+  task automatic load_fbst();
+    for (int i = 0; i < 256 && !case_fbst[i][40]; i++) begin
+      mem_write(MEM_FBST, case_fbst[i][39:32], case_fbst[i][31:0]);
+    end
+  endtask
+
+  task automatic run_frame(input int f);
+    mic_limit[0] = 8 * f + 8;
+    mic_limit[1] = 8 * f + 8;
+    wait_outputs(8 * f + 8, 10000, $sformatf("frame %0d", f));
+  endtask
+
+  task automatic wait_frames_ended(input int n);
+    bit [31:0] status;
+    int polls;
+    polls = 0;
+    do begin
+      wait_cycles(100);
+      reg_read(REG_STATUS, status);
+      polls++;
+    end while ((status[15:8] !== n[7:0] || status[1] !== 1'b0) && polls < 40);
+    if (status[15:8] !== n[7:0] || status[1] !== 1'b0) begin
+      fail($sformatf("STATUS %h after %0d polls, expected %0d frames and idle", status, polls, n));
+    end
+  endtask
+
+  // The rcv_clip case loads overlap-state words over the ring, so that output sums of frames
+  // 0 and 2 reach exactly 32767 and -32768, frames 1, 3 and 5 go one beyond, and state sums
+  // reach all four values in frames 0, 2 and 4. Frames run one at a time and the flag is
+  // read after each.
+  task automatic test_rcv_clip();
+    bit [31:0] status;
+    real quiet_end;
+    bring_up("rcv_clip");
+    load_fbst_file();
+    load_fbst();
+    for (int f = 0; f < 6; f++) begin
+      if (case_clip[f][0] !== (f % 2 == 1)) begin
+        fail($sformatf("case rcv_clip: frame %0d clip %0d, the test needs frames 1, 3 and 5 alone", f, case_clip[f][0]));
+        return;
+      end
+    end
+    clip_expect(0, "before the first frame");
+
+    // Frames 0 and 1 run with the receiver stalled, so that the flag is read after frame 1
+    // has ended and before its first sample is valid.
+    stream_start(MODE_BURST, 4, RCV_STALL);
+    mic_limit[0] = 8;
+    mic_limit[1] = 8;
+    wait_frames_ended(1);
+    clip_expect(0, "after frame 0, sums of exactly 32767 and -32768");
+    mic_limit[0] = 16;
+    mic_limit[1] = 16;
+    wait_frames_ended(2);
+    clip_expect(1, "after frame 1, an output sum of 32768");
+    if (fv_seen[1]) fail("first sample of frame 1 valid before the flag was read");
+    rcv_mode = RCV_RANDOM;
+    wait_outputs(16, 10000, "frames 0 and 1");
+
+    // ring reset alone, then a write of zero and a write of one to bit 2
+    ring_reset(MIN_RESET_NS);
+    clip_expect(1, "after a ring reset");
+    reg_write(REG_STATUS, 32'hffff_fffb);
+    clip_expect(1, "after a write of 0 to bit 2");
+    reg_write(REG_STATUS, 32'h0000_0004);
+    clip_expect(0, "after a write of 1 to bit 2");
+    run_frame(2);
+    clip_expect(0, "after frame 2, sums of exactly -32768 and 32767");
+    run_frame(3);
+    clip_expect(1, "after frame 3, an output sum of -32769");
+
+    // clear in mid-frame of a frame that does not clip
+    mic_limit[0] = 40;
+    mic_limit[1] = 40;
+    wait_frame_complete(4, 10000);
+    wait_cycles(20);
+    reg_read(REG_STATUS, status);
+    if (status[2:1] !== 2'b11) fail($sformatf("STATUS %h in frame 4, expected running with the flag set", status));
+    reg_write(REG_STATUS, 32'h0000_0004);
+    reg_read(REG_STATUS, status);
+    if (status[2:1] !== 2'b01) fail($sformatf("STATUS %h after a clear in frame 4, expected running and clear", status));
+    wait_outputs(40, 10000, "frame 4");
+    clip_expect(0, "after frame 4, cleared in mid-frame");
+
+    // A clear early in frame 5, long before its synthesis, must not hide the frame's own clip.
+    mic_limit[0] = 48;
+    mic_limit[1] = 48;
+    wait_frame_complete(5, 10000);
+    quiet_end = frame_accept_time(5) + real'(CLIP_QUIET_CYCLES) * period_ns;
+    reg_write(REG_STATUS, 32'h0000_0004);
+    reg_read(REG_STATUS, status);
+    if (acc_done_time > quiet_end) begin
+      fail("clear and read in frame 5 not done before its synthesis could start");
+    end else if (status[2:1] !== 2'b01) begin
+      fail($sformatf("STATUS %h early in frame 5, expected running and clear", status));
+    end
+    wait_outputs(48, 10000, "frame 5");
+    clip_expect(1, "after frame 5, cleared before its output sums of 32768 and -32769");
+
+    // core reset in mid-frame with the flag set, then the case again from its start
+    mic_limit[0] = 56;
+    mic_limit[1] = 56;
+    wait_frame_complete(6, 10000);
+    wait_cycles(rand_range(1, 1300));
+    core_reset(MIN_RESET_NS);
+    wait_clear_done();
+    clip_expect(0, "after a core reset with the flag set");
+    load_fbst();
+    resume_after_reset(MODE_BURST, 4, RCV_RANDOM, "after the core reset");
+    finish_pass("rcv_clip");
+    clip_expect(1, "after the whole case");
+  endtask
+
   // MAIN
   initial begin
     clk_core = 0;
@@ -1892,6 +2153,8 @@
     xcheck_core = 0;
     xcheck_ring = 0;
     next_fid = 0;
+    status_job = 0;
+    status_reset();
     prev_entry = -1;
     prev_idle = 0;
     ring_resets = 0;
@@ -1929,6 +2192,7 @@
 
     if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 10;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.82;
     rng_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101 + 1);
@@ -1958,6 +2222,15 @@
         ring_edges = 0;
         ring_node_live = 0;
       end
+      forever begin
+        wait (status_job != 0);
+        case (status_job)
+          1: check_status(status_data);
+          2: note_clear(1);
+          default: note_clear(0);
+        endcase
+        status_job = 0;
+      end
     join_none
 
     // watchdog, which a test may push out once it knows its case
@@ -1997,6 +2270,7 @@
       "reset_access": test_reset_access();
       "adapt": test_adapt();
       "saturate": test_saturate();
+      "rcv_clip": test_rcv_clip();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/model/hap_model.py
+++ b/model/hap_model.py
@@ -190,6 +190,7 @@
         self.shadow = decode_params(self.regs)
         self.frame = 0
         self.frames = 0
+        self.rcv_clipped = 0
         self.last = {}
 
     def load_coef(self, words):
@@ -210,6 +211,8 @@
     def write_reg(self, address, value):
         if address in REG_MASK:
             self.regs[address] = value & REG_MASK[address]
+        if address == 6 and value & 4:
+            self.rcv_clipped = 0
 
     def read_reg(self, address):
         if address == 0:
@@ -217,7 +220,7 @@
         if address in self.regs:
             return self.regs[address]
         if address == 6:
-            return 1 | ((self.frames & 0xFF) << 8)
+            return 1 | (self.rcv_clipped << 2) | ((self.frames & 0xFF) << 8)
         if address == 7:
             return self.frames & MASK32
         return 0
@@ -370,24 +373,37 @@
     # SYNTHESIS
 
     def synthesis(self, O_list):
-        """Inverse transform, window and overlap-add; returns 8 samples and advances the frame index."""
+        """Inverse transform, window and overlap-add; returns 8 samples and advances the frame index.
+
+        An output sample whose sum lies outside the 16-bit range sets the receiver-clip flag.
+        The overlap-state words (n >= 8) never do.
+        """
         assert len(O_list) == BANDS
         _, g = self.windows()
         v = fft32(O_list, self.twiddles(), True)
         real = [value[0] for value in v]
         f = self.frame
         out = []
+        sums = []
+        clipped = 0
         for n in range(128):
             a = 128 + (8 * f + n) % 128
             c = rnd(g[n] * real[n % 32], 15)
-            acc = sat(signed(self.fbst[a], 32) + c, 32)
+            total = signed(self.fbst[a], 32) + c
+            sums.append(total)
+            acc = sat(total, 32)
             if n < FRAME:
                 out.append(sat(acc, 16))
+                if not -(1 << 15) <= total < (1 << 15):
+                    clipped = 1
                 self.fbst[a] = 0
             else:
                 self.fbst[a] = acc & MASK32
+        self.rcv_clipped |= clipped
         self.last["v"] = v
         self.last["out"] = out
+        self.last["sums"] = sums
+        self.last["clipped"] = clipped
         self.frame = (f + 1) % 16
         self.frames += 1
         return out
@@ -414,6 +430,8 @@
         "mic1": [signed(v, 16) for v in read_hex(os.path.join(case_dir, "mic1.hex"))],
         "late": None,
         "rcv": None,
+        "clip": None,
+        "fbst": [],
     }
     late = os.path.join(case_dir, "params_late.hex")
     if os.path.exists(late):
@@ -421,16 +439,28 @@
     rcv = os.path.join(case_dir, "rcv.hex")
     if os.path.exists(rcv):
         case["rcv"] = [signed(v, 16) for v in read_hex(rcv)]
+    clip = os.path.join(case_dir, "clip.hex")
+    if os.path.exists(clip):
+        case["clip"] = read_hex(clip)
+    # FBST words loaded over the ring before the first frame, as {address, word}
+    fbst = os.path.join(case_dir, "fbst.hex")
+    if os.path.exists(fbst):
+        case["fbst"] = [(v >> 32, v & MASK32) for v in read_hex(fbst)]
     assert len(case["coef"]) == 144 and len(case["curve"]) == 256 and len(case["params"]) == 5
     assert len(case["mic0"]) == len(case["mic1"]) and len(case["mic0"]) % FRAME == 0
     return case
 
 
-def run_case(case, until=None):
-    """Run a loaded case; returns (model, samples). Stops after frame `until` if given."""
+def run_case(case, until=None, clips=None):
+    """Run a loaded case; returns (model, samples). Stops after frame `until` if given.
+
+    When `clips` is a list, each frame appends whether one of its output samples clipped.
+    """
     model = Hap(case["coef"], case["curve"])
     for address, value in enumerate(case["params"], start=1):
         model.write_reg(address, value)
+    for address, word in case.get("fbst", []):
+        model.fbst[address] = word
     frames = len(case["mic0"]) // FRAME
     out = []
     for k in range(frames):
@@ -439,6 +469,8 @@
                 model.write_reg(address, value)
         s = slice(FRAME * k, FRAME * (k + 1))
         out += model.process_frame(case["mic0"][s], case["mic1"][s])
+        if clips is not None:
+            clips.append(model.last["clipped"])
         if until is not None and k == until:
             break
     return model, out
@@ -468,7 +500,8 @@
         print("        taps  " + " ".join(c(z) for z in info["taps"]))
         print("        taps' " + " ".join(c(z) for z in info["taps_new"]))
     print("v   " + " ".join(c(z) for z in last["v"]))
-    print("out " + " ".join("%d" % v for v in last["out"]))
+    print("sum " + " ".join("%d" % v for v in last["sums"][:FRAME]))
+    print("out " + " ".join("%d" % v for v in last["out"]) + ("  clipped" if last["clipped"] else ""))
 
 
 def main(argv=None):
@@ -476,7 +509,7 @@
     parser = argparse.ArgumentParser(description="Bit-exact model of the hearing-aid audio processor")
     parser.add_argument("--trace", metavar="CASE", help="case name under tests/cases, or a case folder")
     parser.add_argument("--frame", type=int, default=0, help="frame whose intermediates are printed")
-    parser.add_argument("--check", metavar="CASE", nargs="+", help="run cases and compare with their rcv.hex")
+    parser.add_argument("--check", metavar="CASE", nargs="+", help="run cases and compare with their rcv.hex and clip.hex")
     args = parser.parse_args(argv)
 
     def case_dir(name):
@@ -502,13 +535,17 @@
                 print("%s: no rcv.hex" % name)
                 failed += 1
                 continue
-            _, out = run_case(case)
+            clips = []
+            _, out = run_case(case, clips=clips)
             bad = [i for i, (a, b) in enumerate(zip(out, case["rcv"])) if a != b]
             if bad or len(out) != len(case["rcv"]):
                 print("%s: FAIL, %d of %d samples differ, first at %s" % (name, len(bad), len(out), bad[:1]))
                 failed += 1
+            elif case["clip"] is not None and case["clip"] != clips:
+                print("%s: FAIL, clipped frames %s, clip.hex has %s" % (name, clips, case["clip"]))
+                failed += 1
             else:
-                print("%s: pass, %d samples" % (name, len(out)))
+                print("%s: pass, %d samples, %d clipped frames" % (name, len(out), sum(clips)))
         return 1 if failed else 0
     parser.print_help()
     return 2
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -279,7 +279,14 @@
             handle.write("%0*x\n" % (digits, v & mask))
 
 
-def write_case(root, name, coef, curve, first, mic0, mic1, rcv, late=None):
+def write_case(root, name, coef, curve, first, mic0, mic1, rcv, late=None, fbst=None):
+    """Write a case, with the frames whose output clipped taken from a fresh run of the model."""
+    case = {"coef": coef, "curve": curve, "params": first, "mic0": mic0, "mic1": mic1, "late": late,
+            "fbst": fbst or []}
+    clips = []
+    _, out = hm.run_case(case, clips=clips)
+    assert out == rcv, "case %s: the model's receiver stream differs from the one given" % name
+
     folder = os.path.join(root, name)
     os.makedirs(folder, exist_ok=True)
     write_hex(os.path.join(folder, "coef.hex"), coef, 8)
@@ -288,11 +295,16 @@
     write_hex(os.path.join(folder, "mic0.hex"), mic0, 4)
     write_hex(os.path.join(folder, "mic1.hex"), mic1, 4)
     write_hex(os.path.join(folder, "rcv.hex"), rcv, 4)
-    late_path = os.path.join(folder, "params_late.hex")
-    if late is not None:
-        write_hex(late_path, late, 8)
-    elif os.path.exists(late_path):
-        os.remove(late_path)
+    write_hex(os.path.join(folder, "clip.hex"), clips, 1)
+    optional = {"params_late.hex": (late, 8),
+                "fbst.hex": (fbst and [(address << 32) | (word & hm.MASK32) for address, word in fbst], 10)}
+    for file_name, (values, digits) in optional.items():
+        path = os.path.join(folder, file_name)
+        if values:
+            write_hex(path, values, digits)
+        elif os.path.exists(path):
+            os.remove(path)
+    return clips
 
 
 def workload_signals(frames, rng):
@@ -409,6 +421,73 @@
     return mic0, mic1
 
 
+# RECEIVER CLIP CASE
+# Overlap-add sums at both edges of the 16-bit range and one beyond each. Words of the
+# overlap state are loaded over the ring before the first frame, each so that its sum in
+# one chosen frame hits a target. The sums are linear in the loaded word, so one run with
+# the state at zero gives every word. Only an output sample (n < 8) whose sum lies beyond
+# the range may set the receiver-clip flag.
+
+CLIP_SEED = SEED + 2
+CLIP_FRAMES = 8
+CLIP_LIMITS = (32767, -32768, 32768, -32769)
+
+# (frame, n, sum). The state words at n = 8 are the first past the outputs, and each
+# becomes an output sample in the next frame, which clips anyway. The other state
+# words are never output within the case.
+CLIP_TARGETS = [
+    (0, 2, 32767), (0, 5, -32768),
+    (0, 8, 32768), (0, 64, 32767), (0, 77, -32768), (0, 90, -32769), (0, 127, 32768),
+    (1, 7, 32768),
+    (2, 0, -32768), (2, 6, 32767),
+    (2, 8, -32769), (2, 54, -32768), (2, 69, 32768), (2, 84, 32767), (2, 104, -32769),
+    (3, 1, -32769),
+    (4, 8, 32768), (4, 34, -32769), (4, 63, 32767), (4, 78, -32768), (4, 93, 32768),
+    (5, 3, -32769), (5, 4, 32768),
+]
+CLIP_EXPECTED = [0, 1, 0, 1, 0, 1, 0, 0]
+
+
+def clip_signals(frames, rng):
+    """A chirp and noise well inside the range, so that only the loaded words clip."""
+    length = 8 * frames
+    t = np.arange(length) / FS
+    chirp = np.sin(2 * math.pi * (300 * t + 0.5 * 1.5e6 * t ** 2))
+    mic0 = 6000 * chirp + 800 * coloured_noise(length, rng)
+    mic1 = delayed(4000 * chirp, 1) + 800 * rng.standard_normal(length)
+    return to16(mic0), to16(mic1)
+
+
+def clip_run(coef, curve, first, mic0, mic1, fbst):
+    """Sums of every frame, by frame and n, and the clip flag of each frame."""
+    model = hm.Hap(coef, curve)
+    for address, value in enumerate(first, start=1):
+        model.write_reg(address, value)
+    for address, word in fbst:
+        model.fbst[address] = word & hm.MASK32
+    sums = []
+    clips = []
+    for k in range(len(mic0) // 8):
+        model.process_frame(mic0[8 * k:8 * k + 8], mic1[8 * k:8 * k + 8])
+        sums.append(model.last["sums"])
+        clips.append(model.last["clipped"])
+    return sums, clips
+
+
+def clip_preload(coef, curve, first, mic0, mic1):
+    """FBST words that give every target sum, from a run with the overlap state at zero."""
+    base, _ = clip_run(coef, curve, first, mic0, mic1, [])
+    fbst = []
+    for frame, n, value in CLIP_TARGETS:
+        word = 8 * frame + n
+        # the word must still hold its loaded value, so it is not output before this frame
+        assert word < 128 and word // 8 >= frame
+        fbst.append((128 + word, value - base[frame][n]))
+    addresses = [address for address, _ in fbst]
+    assert len(set(addresses)) == len(addresses), "rcv_clip case: two targets share a word"
+    return sorted(fbst)
+
+
 def main(argv=None):
     here = os.path.dirname(os.path.abspath(__file__))
     parser = argparse.ArgumentParser(description="Generate tests/cases from the model")
@@ -475,6 +554,26 @@
     assert not missing, "saturate case misses " + ", ".join(missing)
     print("saturate: 8 frames, clamps reached: " + ", ".join("%s %d" % (key, counts[key]) for key in wanted))
     write_case(args.out, "saturate", coef, curve, SATURATE_PARAMS, mic0, mic1, rcv)
+
+    # The receiver clip case draws from its own generator too.
+    coef = coef_words()
+    curve = curve_words()
+    mic0, mic1 = clip_signals(CLIP_FRAMES, np.random.default_rng(CLIP_SEED))
+    fbst = clip_preload(coef, curve, DEFAULT_PARAMS, mic0, mic1)
+    sums, clips = clip_run(coef, curve, DEFAULT_PARAMS, mic0, mic1, fbst)
+    for frame, n, value in CLIP_TARGETS:
+        assert sums[frame][n] == value, "rcv_clip case: frame %d n %d sums to %d, not %d" % (
+            frame, n, sums[frame][n], value)
+    outputs = {value for frame, n, value in CLIP_TARGETS if n < 8}
+    quiet_states = {value for frame, n, value in CLIP_TARGETS if n >= 8 and not CLIP_EXPECTED[frame]}
+    assert outputs == set(CLIP_LIMITS) and quiet_states == set(CLIP_LIMITS)
+    assert clips == CLIP_EXPECTED, "rcv_clip case: clipped frames %s, planned %s" % (clips, CLIP_EXPECTED)
+    plain = run_open(coef, curve, mic0, mic1, DEFAULT_PARAMS)
+    _, rcv = hm.run_case({"coef": coef, "curve": curve, "params": DEFAULT_PARAMS, "mic0": mic0, "mic1": mic1,
+                          "late": None, "fbst": fbst})
+    print("rcv_clip: %d frames, clipped frames %s, receiver peak %d without the loaded words"
+          % (CLIP_FRAMES, "".join(str(c) for c in clips), max(abs(v) for v in plain)))
+    assert write_case(args.out, "rcv_clip", coef, curve, DEFAULT_PARAMS, mic0, mic1, rcv, fbst=fbst) == clips
     return 0
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -144,6 +144,36 @@
     assert model.shadow["aatt"] == 7
 
 
+def test_receiver_clip_flag():
+    """Only an output sum beyond the 16-bit range sets STATUS bit 2, and only a write of one clears it."""
+    model = hm.Hap(workload_coef())
+    silent = [(0, 0)] * 32
+
+    # frame 0: outputs at both limits, state words beyond them
+    model.fbst[128 + 0] = 32767
+    model.fbst[128 + 7] = -32768 & hm.MASK32
+    model.fbst[128 + 8] = 32768
+    model.fbst[128 + 100] = -32769 & hm.MASK32
+    assert model.synthesis(silent)[0] == 32767 and model.last["clipped"] == 0
+    assert model.read_reg(6) & 4 == 0
+
+    # frame 1: the state word at n = 8 is now output sample 0
+    assert model.synthesis(silent)[0] == 32767 and model.last["clipped"] == 1
+    assert model.read_reg(6) & 4 == 4
+    model.write_reg(6, 0xFFFFFFFB)
+    assert model.read_reg(6) == 4 | 1 | (2 << 8)
+    model.write_reg(6, 4)
+    assert model.read_reg(6) == 1 | (2 << 8)
+
+    # frame 2: -32769 on output sample 3; a frame without a clip leaves the flag set
+    model.fbst[128 + 16 + 3] = -32769 & hm.MASK32
+    assert model.synthesis(silent)[3] == -32768 and model.last["clipped"] == 1
+    model.synthesis(silent)
+    assert model.last["clipped"] == 0 and model.read_reg(6) & 4 == 4
+    model.reset_core()
+    assert model.read_reg(6) == 1
+
+
 # CASES
 
 def test_case_files():
