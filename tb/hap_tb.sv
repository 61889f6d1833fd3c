`timescale 1ns/1ps

module hap_tb;

  // PORTS
  logic        clk_core;
  logic        rst_core_n;
  logic [15:0] mic0_data;
  logic [15:0] mic1_data;
  logic        mic0_valid;
  logic        mic1_valid;
  wire         mic0_ready;
  wire         mic1_ready;
  wire  [15:0] rcv_data;
  wire         rcv_valid;
  logic        rcv_ready;
  logic        ring_clk;
  logic        rst_ring_n;
  logic [7:0]  ring_in_data;
  logic        ring_in_sof;
  wire  [7:0]  ring_out_data;
  wire         ring_out_sof;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  hap dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .mic0_data     (mic0_data),
    .mic1_data     (mic1_data),
    .mic0_valid    (mic0_valid),
    .mic1_valid    (mic1_valid),
    .mic0_ready    (mic0_ready),
    .mic1_ready    (mic1_ready),
    .rcv_data      (rcv_data),
    .rcv_valid     (rcv_valid),
    .rcv_ready     (rcv_ready),
    .ring_clk      (ring_clk),
    .rst_ring_n    (rst_ring_n),
    .ring_in_data  (ring_in_data),
    .ring_in_sof   (ring_in_sof),
    .ring_out_data (ring_out_data),
    .ring_out_sof  (ring_out_sof),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CONSTANTS
  localparam int MAX_SAMPLES = 4096;
  localparam int MAX_FRAMES = MAX_SAMPLES / 8;
  localparam int RING_SLOTS = 1024;
  localparam real RING_PERIOD = 80.0;
  localparam real RING_SAMPLE_DELAY = 20.0;
  localparam real CORE_SAMPLE_DELAY = 1.0;
  localparam real MIN_RESET_NS = 320.0;
  localparam int CLEAR_CYCLES = 256;
  localparam int READY_DUE_CYCLES = 300;
  localparam int LATENCY_LIMIT = 4000;
  localparam int RATE_CYCLES = 3250;
  localparam [3:0] NODE = 4'd1;
  localparam int OLA_LOW = 52;    // overlap-add words of the saturate run
  localparam int OLA_HIGH = 55;

  localparam [7:0] ST_DONE = 8'h01;
  localparam [7:0] ST_BUSY = 8'h02;
  localparam [7:0] ST_RESET = 8'h04;

  localparam [7:0] REG_ID = 8'h00;
  localparam [7:0] REG_CTRL = 8'h01;
  localparam [7:0] REG_BF = 8'h02;
  localparam [7:0] REG_FBC = 8'h03;
  localparam [7:0] REG_NR = 8'h04;
  localparam [7:0] REG_CMP = 8'h05;
  localparam [7:0] REG_STATUS = 8'h06;
  localparam [7:0] REG_FRAMES = 8'h07;
  localparam [31:0] ID_VALUE = 32'h48415031;

  localparam [2:0] MEM_FBST = 3'd0;
  localparam [2:0] MEM_COEF = 3'd1;
  localparam [2:0] MEM_CURVE = 3'd2;
  localparam [2:0] MEM_BAND = 3'd3;
  localparam [2:0] MEM_TAPS_A = 3'd4;
  localparam [2:0] MEM_TAPS_B = 3'd5;
  localparam [2:0] MEM_DLY_A = 3'd6;
  localparam [2:0] MEM_DLY_B = 3'd7;

  localparam int MODE_PACED = 0;
  localparam int MODE_BURST = 1;
  localparam int MODE_GAPS = 2;

  localparam int RCV_ALWAYS = 0;
  localparam int RCV_STALL = 1;
  localparam int RCV_RANDOM = 2;
  localparam int RCV_BUDGET = 3;

  localparam int RES_DONE = 1;
  localparam int RES_ABORT = 2;
  localparam int RES_TIMEOUT = 3;

  // RUN CONTROL
  string test_name;
  int unsigned seed;
  real period_ns;
  real ring_phase_ns;
  real watchdog_ns;
  int errors;
  int max_errors;
  bit no_compare;                 // diagnosis only: receiver samples are not compared
  bit [31:0] rng_state;

  // CASE DATA
  string case_name;
  logic [32:0] case_coef [0:143];
  logic [32:0] case_curve [0:255];
  logic [32:0] case_params [0:4];
  logic [32:0] case_late [0:5];
  logic [32:0] case_mic0 [0:MAX_SAMPLES-1];
  logic [32:0] case_mic1 [0:MAX_SAMPLES-1];
  logic [32:0] case_rcv [0:MAX_SAMPLES-1];
  bit has_late;
  int n_samples;
  int n_frames;

  // CORE SIDE STATE
  int cycle;
  event core_tick;
  bit xcheck_core;
  bit mic_enable [2];
  int mic_mode [2];
  int mic_pos [2];
  int mic_limit [2];
  int mic_next [2];
  bit mic_offer [2];
  int mic_interval;
  int mic_gap_max;
  int mic_start_cycle;
  int accept_cycle [2][0:MAX_SAMPLES-1];
  real accept_time [2][0:MAX_SAMPLES-1];
  int rcv_mode;
  int rcv_budget;
  int rcv_stall_left;
  int rcv_run_left;
  int rcv_pos;
  bit rcv_compare;
  bit rcv_prev_valid;
  bit rcv_prev_ready;
  logic [15:0] rcv_prev_data;
  bit fv_seen [0:MAX_FRAMES-1];
  int fv_cycle [0:MAX_FRAMES-1];
  real fv_time [0:MAX_FRAMES-1];
  real last_out_time [0:MAX_FRAMES-1];
  int clear_end_cycle;
  int release_cycle;
  bit release_direct;             // released in test mode, past the synchronizer
  int ready_delay [2];            // cycles from the core reset pin to ready, by release_direct
  int ready_due_cycle;
  bit ready_seen [2];

  // core reset intervals, rise < 0 while the reset is held
  real core_fall [$];
  real core_rise [$];

  // RING SIDE STATE
  int ring_cycle;
  event ring_tick;
  bit xcheck_ring;
  int tx_q [$];
  logic [63:0] tx_frame [0:RING_SLOTS-1];
  logic [63:0] rx_frame [0:RING_SLOTS-1];
  int tx_len [0:RING_SLOTS-1];
  int rx_count [0:RING_SLOTS-1];
  bit rx_done [0:RING_SLOTS-1];
  bit rx_abort [0:RING_SLOTS-1];
  bit rx_drop [0:RING_SLOTS-1];   // started before the node left its reset
  real rx_sof_time [0:RING_SLOTS-1];
  real rx_status_time [0:RING_SLOTS-1];
  int next_fid;
  int prev_entry;
  logic [7:0] prev_idle;
  int ring_resets;
  int ring_edges;                 // rising edges of ring_clk since rst_ring_n rose
  bit ring_node_live;             // the node has driven its output since then
  int ring_drops;

  // last access of ring_access
  int acc_tries;
  int acc_busy;
  int acc_reset;
  real acc_start_time;
  real acc_done_time;
  real acc_done_sof;
  real access_timeout_ns;
  bit acc_repeat;                 // the first frame repeats an access that is already outstanding
  bit ring_trace;

  // REPORTING
  task automatic fail(input string msg);
    errors++;
    $display("BENCH FAIL %s (time %0.2f ns, cycle %0d)", msg, $realtime, cycle);
    if (errors >= max_errors) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endtask

  task automatic finish_run();
    repeat (20) @(core_tick);
    $display("%0d ring frames dropped on leaving a ring reset", ring_drops);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // RANDOM NUMBERS
  function automatic bit [31:0] rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rand_range(input int lo, input int hi);
    return lo + int'(rand32() % (hi - lo + 1));
  endfunction

  function automatic real rand_real(input real lo, input real hi);
    return lo + (hi - lo) * real'(rand32() % 100000) / 100000.0;
  endfunction

  // REGISTER MAP
  function automatic bit [31:0] reg_mask(input bit [7:0] addr);
    case (addr)
      REG_ID: return 32'hffff_ffff;
      REG_CTRL: return 32'h0000_0003;
      REG_BF: return 32'h0000_0f0f;
      REG_FBC: return 32'h0000_000f;
      REG_NR: return 32'h7fff_0fff;
      REG_CMP: return 32'h0000_00ff;
      REG_STATUS: return 32'h0000_ff03;
      REG_FRAMES: return 32'hffff_ffff;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit [31:0] reg_default(input bit [7:0] addr);
    case (addr)
      REG_ID: return ID_VALUE;
      REG_CTRL: return 32'h0000_0003;
      REG_BF: return 32'h0000_0304;
      REG_FBC: return 32'h0000_0004;
      REG_NR: return 32'h1000_0162;
      REG_CMP: return 32'h0000_0041;
      default: return 32'h0;
    endcase
  endfunction

  // CASE FILES
  task automatic load_case(input string name, input bit with_late = 0);
    string dir;
    dir = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (case_coef[i]) case_coef[i] = {1'b1, 32'h0};
    foreach (case_curve[i]) case_curve[i] = {1'b1, 32'h0};
    foreach (case_params[i]) case_params[i] = {1'b1, 32'h0};
    foreach (case_late[i]) case_late[i] = {1'b1, 32'h0};
    foreach (case_mic0[i]) begin
      case_mic0[i] = {1'b1, 32'h0};
      case_mic1[i] = {1'b1, 32'h0};
      case_rcv[i] = {1'b1, 32'h0};
    end
    foreach (accept_cycle[m, i]) begin
      accept_cycle[m][i] = 0;
      accept_time[m][i] = 0.0;
    end
    // A missing or short file leaves the mark bit set.
    $readmemh({dir, "coef.hex"}, case_coef);
    $readmemh({dir, "curve.hex"}, case_curve);
    $readmemh({dir, "params.hex"}, case_params);
    $readmemh({dir, "mic0.hex"}, case_mic0);
    $readmemh({dir, "mic1.hex"}, case_mic1);
    $readmemh({dir, "rcv.hex"}, case_rcv);
    has_late = with_late;
    if (has_late) begin
      $readmemh({dir, "params_late.hex"}, case_late);
    end

    // sizes
    if (case_coef[143][32] || case_curve[255][32] || case_params[4][32] || (has_late && case_late[5][32])) begin
      $display("BENCH FAIL case %s: coef, curve or params file too short", name);
      $finish;
    end
    n_samples = 0;
    while (n_samples < MAX_SAMPLES && !case_mic0[n_samples][32]) n_samples++;
    if (n_samples == 0 || n_samples % 8 != 0 || case_mic1[n_samples-1][32] ||
        (n_samples < MAX_SAMPLES && !case_mic1[n_samples][32]) ||
        case_rcv[n_samples-1][32] || (n_samples < MAX_SAMPLES && !case_rcv[n_samples][32])) begin
      $display("BENCH FAIL case %s: mic0, mic1 and rcv must hold the same whole number of frames", name);
      $finish;
    end
    n_frames = n_samples / 8;
    $display("case %s: %0d frames", name, n_frames);
  endtask

  // CLOCKS
  task automatic run_clocks();
    fork
      forever begin
        #(period_ns / 2.0);
        clk_core = ~clk_core;
      end
      begin
        #(ring_phase_ns);
        forever begin
          ring_clk = ~ring_clk;
          #(RING_PERIOD / 2.0);
        end
      end
    join_none
  endtask

  // CORE SAMPLE POINT
  // Outputs are read and inputs driven 1 ns after each rising edge, so that a transfer
  // decided here happens at the next edge.
  task automatic core_step();
    bit ready [2];
    bit want;
    int delay;
    ready[0] = mic0_ready;
    ready[1] = mic1_ready;

    // unknowns
    if (xcheck_core && $isunknown({mic0_ready, mic1_ready, rcv_valid, scan_out})) begin
      fail("control output unknown after reset");
    end

    // reset and clear
    if (!rst_core_n || cycle < clear_end_cycle) begin
      if (ready[0] || ready[1] || rcv_valid) begin
        fail($sformatf("port open during core reset or clear: mic0_ready %b mic1_ready %b rcv_valid %b",
                       ready[0], ready[1], rcv_valid));
      end
    end
    for (int m = 0; m < 2; m++) begin
      if (ready[m] && rst_core_n && !ready_seen[m]) begin
        ready_seen[m] = 1;
        delay = cycle - release_cycle;
        if (ready_delay[release_direct] < 0) begin
          ready_delay[release_direct] = delay;
        end else if (delay != ready_delay[release_direct]) begin
          fail($sformatf("microphone %0d ready %0d cycles after the core reset pin rose, %0d after an earlier reset",
                         m, delay, ready_delay[release_direct]));
        end
      end
    end
    if (ready_due_cycle != 0 && cycle >= ready_due_cycle) begin
      if (!ready_seen[0] || !ready_seen[1]) begin
        fail($sformatf("microphone ready not raised within %0d cycles of the core reset", READY_DUE_CYCLES));
      end
      ready_due_cycle = 0;
    end

    // microphones
    for (int m = 0; m < 2; m++) begin
      want = mic_enable[m] && mic_pos[m] < mic_limit[m] && mic_pos[m] < n_samples;
      if (mic_mode[m] != MODE_BURST) begin
        want = want && cycle >= mic_next[m];
      end
      if (!mic_enable[m] || mic_pos[m] >= mic_limit[m]) begin
        mic_offer[m] = 0;
      end else if (want) begin
        mic_offer[m] = 1;
      end
      if (m == 0) begin
        mic0_valid = mic_offer[0];
        mic0_data = mic_offer[0] ? case_mic0[mic_pos[0]][15:0] : rand32()%65536;
      end else begin
        mic1_valid = mic_offer[1];
        mic1_data = mic_offer[1] ? case_mic1[mic_pos[1]][15:0] : rand32()%65536;
      end
      if (mic_offer[m] && ready[m]) begin
        accept_cycle[m][mic_pos[m]] = cycle + 1;
        accept_time[m][mic_pos[m]] = $realtime - CORE_SAMPLE_DELAY + period_ns;
        mic_pos[m]++;
        mic_offer[m] = 0;
        case (mic_mode[m])
          MODE_PACED: mic_next[m] = mic_start_cycle + mic_pos[m] * mic_interval;
          MODE_GAPS: mic_next[m] = cycle + 1 + rand_range(0, mic_gap_max);
          default: mic_next[m] = 0;
        endcase
      end
    end

    // receiver
    if (rcv_prev_valid && !rcv_prev_ready) begin
      if (!rcv_valid) begin
        fail("rcv_valid fell without a transfer");
      end else if (rcv_data !== rcv_prev_data) begin
        fail($sformatf("rcv_data changed from %h to %h while stalled", rcv_prev_data, rcv_data));
      end
    end
    if (rcv_valid && rcv_pos % 8 == 0 && rcv_pos < MAX_SAMPLES && !fv_seen[rcv_pos / 8]) begin
      fv_seen[rcv_pos / 8] = 1;
      fv_cycle[rcv_pos / 8] = cycle;
      fv_time[rcv_pos / 8] = $realtime - CORE_SAMPLE_DELAY;
    end
    case (rcv_mode)
      RCV_ALWAYS: rcv_ready = 1;
      RCV_STALL: rcv_ready = 0;
      RCV_BUDGET: rcv_ready = rcv_budget > 0 && rand_range(0, 3) != 0;
      default: begin
        if (rcv_stall_left > 0) begin
          rcv_stall_left--;
          rcv_ready = 0;
        end else if (rcv_run_left > 0) begin
          rcv_run_left--;
          rcv_ready = 1;
        end else begin
          rcv_stall_left = rand_range(0, 1) == 0 ? rand_range(1, 4) : rand_range(5, 40);
          rcv_run_left = rand_range(1, 30);
          rcv_ready = 0;
        end
      end
    endcase
    if (rcv_valid && rcv_ready) begin
      if (rcv_compare && !no_compare) begin
        if (rcv_pos >= n_samples) begin
          fail($sformatf("extra receiver sample %h after %0d samples", rcv_data, n_samples));
        end else if (rcv_data !== case_rcv[rcv_pos][15:0]) begin
          fail($sformatf("receiver frame %0d sample %0d: expected %h, seen %h", rcv_pos / 8, rcv_pos % 8,
                         case_rcv[rcv_pos][15:0], rcv_data));
        end
      end
      if (rcv_pos < MAX_SAMPLES && rcv_pos % 8 == 7) begin
        last_out_time[rcv_pos / 8] = $realtime - CORE_SAMPLE_DELAY + period_ns;
      end
      rcv_pos++;
      if (rcv_budget > 0) begin
        rcv_budget--;
      end
    end
    rcv_prev_valid = rcv_valid;
    rcv_prev_ready = rcv_ready;
    rcv_prev_data = rcv_data;
  endtask

  // RING SAMPLE POINT
  // Bytes are driven 20 ns after a rising edge of ring_clk and the node's output is read at
  // the same point, one cycle after the byte it carries was driven.
  task automatic ring_step();
    logic osof;
    logic [7:0] odata;
    int fid;
    int idx;
    int entry;
    bit in_release;
    bit held_low;
    osof = ring_out_sof;
    odata = ring_out_data;
    if (xcheck_ring && $isunknown(osof)) begin
      fail("ring_out_sof unknown after reset");
    end
    if (!rst_ring_n) begin
      if (osof !== 1'b0 || odata !== 8'h00) begin
        fail($sformatf("ring output not low during ring reset: sof %b data %h", osof, odata));
      end
      ring_in_sof = 0;
      ring_in_data = 8'h00;
      prev_entry = -1;
      prev_idle = 8'h00;
      return;
    end

    // output of the byte driven one cycle ago
    in_release = ring_edges <= 3 && !ring_node_live;
    held_low = osof === 1'b0 && odata === 8'h00;
    fid = prev_entry < 0 ? 0 : prev_entry / 8;
    idx = prev_entry < 0 ? 0 : prev_entry % 8;
    if (ring_edges == 0 && !held_low) begin
      fail($sformatf("ring output not low for a byte taken in ring reset: sof %b data %h", osof, odata));
    end else if (in_release && held_low) begin
      // The node's synchronized reset still held the output register. A frame that starts
      // here is dropped, and its later bytes pass through without a start flag.
      if (prev_entry >= 0 && !rx_abort[fid]) begin
        if (idx == 0) begin
          rx_drop[fid] = 1;
          ring_drops++;
        end
        if (!rx_drop[fid]) begin
          fail($sformatf("byte %0d of frame %0d lost %0d ring edges after the release", idx, fid, ring_edges));
        end
        rx_frame[fid][63 - 8 * idx -: 8] = odata;
        rx_count[fid] = idx + 1;
        if (idx == tx_len[fid] - 1) begin
          rx_done[fid] = 1;
        end
      end
    end else if (prev_entry < 0) begin
      if (osof !== 1'b0) begin
        fail("ring_out_sof without a frame on the input");
      end else if (odata !== prev_idle) begin
        fail($sformatf("idle ring byte %h came out as %h", prev_idle, odata));
      end
    end else if (!rx_abort[fid] && rx_drop[fid]) begin
      if (osof !== 1'b0 || odata !== tx_frame[fid][63 - 8 * idx -: 8]) begin
        fail($sformatf("byte %0d of dropped frame %0d (%h) came out as %h, sof %b", idx, fid, tx_frame[fid],
                       odata, osof));
      end
      rx_frame[fid][63 - 8 * idx -: 8] = odata;
      rx_count[fid] = idx + 1;
      if (idx == tx_len[fid] - 1) begin
        rx_done[fid] = 1;
      end
    end else if (!rx_abort[fid]) begin
      if (osof !== (idx == 0)) begin
        fail($sformatf("ring_out_sof %b on byte %0d of frame %0d, %0d ring edges after the release", osof, idx,
                       fid, ring_edges));
      end
      rx_frame[fid][63 - 8 * idx -: 8] = odata;
      rx_count[fid] = idx + 1;
      if (idx == 0) begin
        rx_sof_time[fid] = $realtime;
      end
      if (idx == tx_len[fid] - 1) begin
        rx_status_time[fid] = $realtime;
        rx_done[fid] = 1;
      end
    end
    if (ring_edges >= 1 && !held_low) begin
      ring_node_live = 1;
    end

    // next byte
    entry = -1;
    if (tx_q.size() > 0) begin
      entry = tx_q.pop_front();
    end
    if (entry < 0) begin
      prev_idle = rand32() % 256;
      ring_in_sof = 0;
      ring_in_data = prev_idle;
    end else begin
      fid = entry / 8;
      idx = entry % 8;
      ring_in_sof = idx == 0;
      ring_in_data = tx_frame[fid][63 - 8 * idx -: 8];
    end
    prev_entry = entry;
  endtask

  // RING FRAMES
  function automatic logic [63:0] make_frame(input bit [3:0] node, input bit wr, input bit mem, input bit [2:0] sel,
                                             input bit [7:0] addr, input bit [31:0] data);
    return {node, wr, mem, 2'b00, 5'b00000, sel, addr, data, 8'h00};
  endfunction

  function automatic int ring_send(input logic [63:0] frame, input int len, input int gap);
    int fid;
    fid = next_fid;
    next_fid = (next_fid + 1) % RING_SLOTS;
    tx_frame[fid] = frame;
    rx_frame[fid] = 64'h0;
    tx_len[fid] = len;
    rx_count[fid] = 0;
    rx_done[fid] = 0;
    rx_abort[fid] = 0;
    rx_drop[fid] = 0;
    for (int i = 0; i < len; i++) begin
      tx_q.push_back(fid * 8 + i);
    end
    for (int i = 0; i < gap; i++) begin
      tx_q.push_back(-1);
    end
    return fid;
  endfunction

  function automatic bit in_core_reset(input real t0, input real t1);
    // the core reset was held over the whole span, allowing the node three ring cycles to see it
    for (int i = 0; i < core_fall.size(); i++) begin
      if (core_fall[i] + 3.0 * RING_PERIOD <= t0 && (core_rise[i] < 0.0 || t1 <= core_rise[i])) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit in_core_reset_or_clear(input real t0, input real t1);
    for (int i = 0; i < core_fall.size(); i++) begin
      if (core_fall[i] + 3.0 * RING_PERIOD <= t0 &&
          (core_rise[i] < 0.0 || t1 <= core_rise[i] + real'(CLEAR_CYCLES) * period_ns)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Checks every frame that came back: a frame for another node or cut short passes unchanged,
  // a frame for this node changes only its status and, when done, the data of a read.
  task automatic check_frame(input int fid);
    logic [63:0] tx;
    logic [63:0] rx;
    logic [7:0] status;
    tx = tx_frame[fid];
    rx = rx_frame[fid];
    if (tx[63:60] != NODE) begin
      if (rx !== tx) begin
        fail($sformatf("frame for node %0d changed: sent %h, returned %h", tx[63:60], tx, rx));
      end
      return;
    end
    if (tx_len[fid] < 8) begin
      for (int i = 0; i < tx_len[fid]; i++) begin
        if (rx[63 - 8 * i -: 8] !== tx[63 - 8 * i -: 8]) begin
          fail($sformatf("cut-short frame changed in byte %0d: sent %h, returned %h", i, tx, rx));
        end
      end
      return;
    end
    status = rx[7:0];
    if (rx[63:40] !== tx[63:40]) begin
      fail($sformatf("frame header changed: sent %h, returned %h", tx, rx));
    end
    if (status !== ST_DONE && status !== ST_BUSY && status !== ST_RESET) begin
      fail($sformatf("status byte %h is none of done, busy, core in reset (frame %h)", status, rx));
    end
    if ((tx[59] || status !== ST_DONE) && rx[39:8] !== tx[39:8]) begin
      fail($sformatf("data bytes of a %s frame with status %h changed: sent %h, returned %h",
                     tx[59] ? "write" : "read", status, tx, rx));
    end
    if (in_core_reset(rx_sof_time[fid], rx_status_time[fid]) && status !== ST_RESET) begin
      fail($sformatf("frame during core reset answered %h, not core in reset", status));
    end
    if (in_core_reset_or_clear(rx_sof_time[fid], rx_status_time[fid]) && status === ST_DONE) begin
      fail("frame answered done during core reset or the memory clear");
    end
  endtask

  task automatic ring_wait(input int fid, output logic [63:0] rx, output bit ok);
    while (!rx_done[fid] && !rx_abort[fid]) @(ring_tick);
    ok = !rx_abort[fid];
    rx = rx_frame[fid];
    if (ring_trace) begin
      $display("ring %0.1f ns: sent %h returned %h%s", rx_sof_time[fid], tx_frame[fid], rx,
               !ok ? " (ring reset)" : rx_drop[fid] ? " (dropped)" : "");
    end
    if (ok && !rx_drop[fid]) begin
      check_frame(fid);
    end
  endtask

  int last_fid;

  // A frame that the node dropped on leaving its reset is sent again, as a master does when
  // no answer comes back.
  task automatic ring_frame(input logic [63:0] frame, output logic [63:0] rx, output bit ok);
    int fid;
    do begin
      fid = ring_send(frame, 8, rand_range(0, 3));
      ring_wait(fid, rx, ok);
    end while (ok && rx_drop[fid]);
    last_fid = fid;
  endtask

  // One access with retry until done. Result RES_ABORT when a ring reset cut it off.
  task automatic ring_access(input bit wr, input bit mem, input bit [2:0] sel, input bit [7:0] addr,
                             input bit [31:0] wdata, output bit [31:0] rdata, output int result);
    logic [63:0] frame;
    logic [63:0] rx;
    bit ok;
    frame = make_frame(NODE, wr, mem, sel, addr, wr ? wdata : rand32());
    acc_tries = 0;
    acc_busy = 0;
    acc_reset = 0;
    acc_start_time = $realtime;
    rdata = 32'h0;
    forever begin
      ring_frame(frame, rx, ok);
      if (!ok) begin
        result = RES_ABORT;
        return;
      end
      if (acc_tries == 0 && rx[7:0] === ST_DONE && !acc_repeat) begin
        fail($sformatf("new access %h answered done on its first frame", frame));
      end
      acc_tries++;
      if (rx[7:0] === ST_DONE) begin
        rdata = rx[39:8];
        acc_done_time = rx_status_time[last_fid];
        acc_done_sof = rx_sof_time[last_fid];
        result = RES_DONE;
        return;
      end
      if (rx[7:0] === ST_BUSY) acc_busy++;
      if (rx[7:0] === ST_RESET) acc_reset++;
      if ($realtime - acc_start_time > access_timeout_ns) begin
        result = RES_TIMEOUT;
        return;
      end
    end
  endtask

  task automatic access_ok(input bit wr, input bit mem, input bit [2:0] sel, input bit [7:0] addr,
                           input bit [31:0] wdata, output bit [31:0] rdata);
    int result;
    ring_access(wr, mem, sel, addr, wdata, rdata, result);
    if (result != RES_DONE) begin
      fail($sformatf("%s %s %0d address %h not done after %0d frames (result %0d)", wr ? "write" : "read",
                     mem ? "memory" : "register", sel, addr, acc_tries, result));
    end
  endtask

  task automatic reg_write(input bit [7:0] addr, input bit [31:0] data);
    bit [31:0] unused;
    access_ok(1, 0, 3'd0, addr, data, unused);
  endtask

  task automatic reg_read(input bit [7:0] addr, output bit [31:0] data);
    access_ok(0, 0, 3'd0, addr, 32'h0, data);
  endtask

  task automatic reg_expect(input bit [7:0] addr, input bit [31:0] value, input string what);
    bit [31:0] data;
    reg_read(addr, data);
    if (data !== value) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, value));
    end
  endtask

  task automatic mem_write(input bit [2:0] sel, input bit [7:0] addr, input bit [31:0] data);
    bit [31:0] unused;
    access_ok(1, 1, sel, addr, data, unused);
  endtask

  task automatic mem_read(input bit [2:0] sel, input bit [7:0] addr, output bit [31:0] data);
    access_ok(0, 1, sel, addr, 32'h0, data);
  endtask

  task automatic mem_expect(input bit [2:0] sel, input bit [7:0] addr, input bit [31:0] value, input string what);
    bit [31:0] data;
    mem_read(sel, addr, data);
    if (data !== value) begin
      fail($sformatf("%s: memory %0d word %0d reads %h, expected %h", what, sel, addr, data, value));
    end
  endtask

  // A frame that differs from a completed access in one field of its header, or in the data
  // of a write, is another access: it must be answered busy and leave the node holding the
  // first. A frame for another node passes unchanged. The access itself then completes.
  task automatic near_misses(input logic [63:0] frame, input bit [31:0] rdata, input string what);
    logic [63:0] miss [$];
    logic [63:0] rx;
    bit ok;
    ring_frame(frame, rx, ok);
    if (rx[7:0] !== ST_BUSY) fail($sformatf("%s %h answered %h, not busy", what, frame, rx[7:0]));
    wait_ring_cycles(24);           // the idle core completes it meanwhile

    // write and memory bits, select, address, data, node
    miss.push_back(frame ^ (64'h1 << 59));
    // a memory frame turned into a register frame also drops its select
    miss.push_back((frame ^ (64'h1 << 58)) & ~(frame[58] ? 64'h7 << 48 : 64'h0));
    if (frame[58]) begin
      for (int b = 0; b < 3; b++) miss.push_back(frame ^ (64'h1 << (48 + b)));
    end
    miss.push_back(frame ^ (64'h1 << 40));
    miss.push_back(frame ^ (64'h1 << 47));
    if (frame[59]) begin
      miss.push_back(frame ^ (64'h1 << 8));
      miss.push_back(frame ^ (64'h1 << 39));
    end
    for (int b = 0; b < 4; b++) miss.push_back(frame ^ (64'h1 << (60 + b)));

    foreach (miss[i]) begin
      ring_frame(miss[i], rx, ok);
      if (miss[i][63:60] == NODE && rx[7:0] !== ST_BUSY) begin
        fail($sformatf("%s: frame %h beside the completed %h answered %h, not busy", what, miss[i], frame,
                       rx[7:0]));
      end
    end
    ring_frame(frame, rx, ok);
    if (rx[7:0] !== ST_DONE) begin
      fail($sformatf("%s %h answered %h after the frames beside it, not done", what, frame, rx[7:0]));
    end else if (!frame[59] && rx[39:8] !== rdata) begin
      fail($sformatf("%s %h returned %h, expected %h", what, frame, rx[39:8], rdata));
    end
  endtask

  // WAITS
  task automatic wait_cycles(input int n);
    repeat (n) @(core_tick);
  endtask

  task automatic wait_ring_cycles(input int n);
    repeat (n) @(ring_tick);
  endtask

  task automatic wait_accepted(input int n0, input int n1, input int timeout, input string what);
    int start;
    start = cycle;
    while (mic_pos[0] < n0 || mic_pos[1] < n1) begin
      if (cycle - start > timeout) begin
        fail($sformatf("%s: microphones took %0d and %0d of %0d and %0d samples in %0d cycles", what,
                       mic_pos[0], mic_pos[1], n0, n1, timeout));
        return;
      end
      @(core_tick);
    end
  endtask

  task automatic wait_outputs(input int n, input int timeout, input string what);
    int start;
    start = cycle;
    while (rcv_pos < n) begin
      if (cycle - start > timeout) begin
        fail($sformatf("%s: %0d of %0d receiver samples after %0d cycles", what, rcv_pos, n, timeout));
        return;
      end
      @(core_tick);
    end
  endtask

  // frame f is complete once both microphones gave their eighth sample
  function automatic int frame_accept_cycle(input int f);
    int a0;
    int a1;
    a0 = accept_cycle[0][8 * f + 7];
    a1 = accept_cycle[1][8 * f + 7];
    return a0 > a1 ? a0 : a1;
  endfunction

  function automatic real frame_accept_time(input int f);
    real t0;
    real t1;
    t0 = accept_time[0][8 * f + 7];
    t1 = accept_time[1][8 * f + 7];
    return t0 > t1 ? t0 : t1;
  endfunction

  task automatic wait_frame_complete(input int f, input int timeout);
    wait_accepted(8 * f + 8, 8 * f + 8, timeout, $sformatf("frame %0d input", f));
  endtask

  // STREAMS
  task automatic stream_reset();
    for (int m = 0; m < 2; m++) begin
      mic_pos[m] = 0;
      mic_offer[m] = 0;
      mic_next[m] = 0;
      mic_limit[m] = MAX_SAMPLES;
    end
    rcv_pos = 0;
    rcv_prev_valid = 0;
    foreach (fv_seen[i]) begin
      fv_seen[i] = 0;
      fv_cycle[i] = 0;
      fv_time[i] = 0.0;
      last_out_time[i] = 0.0;
    end
    foreach (accept_cycle[m, i]) begin
      accept_cycle[m][i] = 0;
      accept_time[m][i] = 0.0;
    end
  endtask

  task automatic stream_start(input int mode, input int interval, input int receiver);
    for (int m = 0; m < 2; m++) begin
      mic_mode[m] = mode;
      mic_enable[m] = 1;
      mic_next[m] = cycle + 1;
    end
    mic_interval = interval;
    mic_gap_max = interval;
    mic_start_cycle = cycle + 1;
    rcv_mode = receiver;
    rcv_compare = 1;
  endtask

  task automatic set_mic_mode(input int mode);
    for (int m = 0; m < 2; m++) begin
      mic_mode[m] = mode;
      mic_next[m] = cycle + 1;
    end
    mic_start_cycle = cycle + 1 - mic_pos[0] * mic_interval;
  endtask

  // RESETS
  // The sources stop first, so that no microphone transfer is in flight when the reset hits.
  task automatic mics_stop();
    mic_enable[0] = 0;
    mic_enable[1] = 0;
    @(core_tick);
  endtask

  task automatic core_reset_assert();
    rst_core_n = 0;
    core_fall.push_back($realtime);
    core_rise.push_back(-1.0);
    rcv_prev_valid = 0;
  endtask

  task automatic core_reset_release();
    rst_core_n = 1;
    core_rise[core_rise.size() - 1] = $realtime;
    release_cycle = cycle;
    release_direct = test_mode;
    clear_end_cycle = cycle + (test_mode ? 0 : 2) + CLEAR_CYCLES;
    ready_due_cycle = cycle + READY_DUE_CYCLES;
    ready_seen[0] = 0;
    ready_seen[1] = 0;
  endtask

  // After the release the sources restart at once, holding the frame's eighth sample until
  // the parameters are written again.
  task automatic core_reset(input real length_ns);
    mics_stop();
    #(rand_real(0.0, period_ns));
    core_reset_assert();
    #(length_ns);
    stream_reset();
    mic_limit[0] = 7;
    mic_limit[1] = 7;
    mic_enable[0] = 1;
    mic_enable[1] = 1;

    // The first samples are on the pins from the release on, so the first edge after it
    // already meets valid high, and ready must be low there.
    mic_offer[0] = 1;
    mic_offer[1] = 1;
    mic0_valid = 1;
    mic1_valid = 1;
    mic0_data = case_mic0[0][15:0];
    mic1_data = case_mic1[0][15:0];
    core_reset_release();
  endtask

  task automatic ring_reset_assert();
    rst_ring_n = 0;
    ring_resets++;
    tx_q.delete();
    for (int i = 0; i < RING_SLOTS; i++) begin
      if (!rx_done[i]) begin
        rx_abort[i] = 1;
      end
    end
    prev_entry = -1;
  endtask

  // Released 10 ns after a rising edge, so that a frame queued at once starts at the first edge
  // after the release.
  task automatic ring_reset_release(input real min_length_ns, input real asserted_at);
    do begin
      @(posedge ring_clk);
      #10;
    end while ($realtime - asserted_at < min_length_ns);
    rst_ring_n = 1;
  endtask

  task automatic ring_reset(input real min_length_ns);
    real t0;
    ring_reset_assert();
    t0 = $realtime;
    ring_reset_release(min_length_ns, t0);
  endtask

  // time of the next rising edge of ring_clk plus an offset
  task automatic align_ring(input real offset);
    @(posedge ring_clk);
    #(offset);
  endtask

  // BRING-UP
  task automatic wait_clear_done();
    bit [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (!status[0] && polls < 20);
    if (!status[0]) begin
      fail("STATUS never showed the memory clear done");
    end
  endtask

  task automatic check_defaults(input string what);
    for (int a = 0; a < 6; a++) begin
      reg_expect(a, reg_default(a), what);
    end
    reg_expect(REG_FRAMES, 32'h0, what);
  endtask

  task automatic load_tables();
    for (int i = 0; i < 144; i++) begin
      mem_write(MEM_COEF, i, case_coef[i][31:0]);
    end
    for (int i = 0; i < 256; i++) begin
      mem_write(MEM_CURVE, i, case_curve[i][31:0]);
    end
  endtask

  task automatic check_tables(input string what);
    bit [31:0] data;
    for (int i = 0; i < 144; i++) begin
      mem_read(MEM_COEF, i, data);
      if (data !== case_coef[i][31:0]) begin
        fail($sformatf("%s: COEF word %0d reads %h, expected %h", what, i, data, case_coef[i][31:0]));
      end
    end
    for (int i = 0; i < 256; i++) begin
      mem_read(MEM_CURVE, i, data);
      if (data !== case_curve[i][31:0]) begin
        fail($sformatf("%s: CURVE word %0d reads %h, expected %h", what, i, data, case_curve[i][31:0]));
      end
    end
  endtask

  task automatic write_params(input bit late);
    for (int a = 0; a < 5; a++) begin
      reg_write(REG_CTRL + a, late ? case_late[a + 1][31:0] : case_params[a][31:0]);
    end
  endtask

  task automatic check_params(input bit late, input string what);
    bit [31:0] value;
    for (int a = 0; a < 5; a++) begin
      value = late ? case_late[a + 1][31:0] : case_params[a][31:0];
      reg_expect(REG_CTRL + a, value & reg_mask(REG_CTRL + a), what);
    end
  endtask

  task automatic release_both_resets(input real at_ns);
    #(at_ns - $realtime);
    rst_ring_n = 1;
    core_reset_release();
    xcheck_core = 1;
    xcheck_ring = 1;
  endtask

  task automatic bring_up(input string name);
    load_case(name);
    wait_clear_done();
    check_defaults("after reset");
    load_tables();
    write_params(0);
  endtask

  task automatic check_frames_count(input int expected, input string what);
    bit [31:0] status;
    reg_expect(REG_FRAMES, expected, what);
    reg_read(REG_STATUS, status);
    if (status[15:8] !== expected[7:0] || status[1] !== 1'b0 || status[0] !== 1'b1) begin
      fail($sformatf("%s: STATUS %h, expected %0d frames, idle, clear done", what, status, expected));
    end
  endtask

  // After a core reset the block must behave as fresh: defaults, then the case from its start.
  task automatic resume_after_reset(input int mode, input int interval, input int receiver, input string what);
    wait_clear_done();
    check_defaults(what);
    write_params(0);
    for (int m = 0; m < 2; m++) begin
      mic_mode[m] = mode;
      mic_next[m] = cycle + 1;
      mic_limit[m] = MAX_SAMPLES;
    end
    mic_interval = interval;
    mic_gap_max = interval;
    mic_start_cycle = cycle + 1;
    rcv_mode = receiver;
    rcv_compare = 1;
  endtask

  task automatic finish_pass(input string what);
    wait_outputs(n_samples, n_frames * 6000 + 20000, what);
    check_frames_count(n_frames, what);
  endtask

  function automatic real clear_end_time();
    return core_rise[core_rise.size() - 1] + real'(CLEAR_CYCLES) * period_ns;
  endfunction

  // TESTS

  // Sustained workload at 24 kHz: one sample per microphone every 3250 cycles.
  task automatic test_workload();
    int worst;
    int latency;
    int worst_frame;
    int mid;
    bring_up("workload");
    check_params(0, "parameters");
    watchdog_ns = $realtime + real'(n_frames * 8 * RATE_CYCLES) * period_ns * 1.2 + 2.0e6;
    stream_start(MODE_PACED, RATE_CYCLES, RCV_ALWAYS);
    wait_outputs(n_samples, n_frames * RATE_CYCLES * 8 + 20000, "workload");
    worst = 0;
    worst_frame = 0;
    for (int f = 0; f < n_frames; f++) begin
      latency = fv_cycle[f] - frame_accept_cycle(f);
      if (latency > worst) begin
        worst = latency;
        worst_frame = f;
      end
      if (latency > LATENCY_LIMIT || latency <= 0) begin
        fail($sformatf("frame %0d latency %0d cycles, limit %0d", f, latency, LATENCY_LIMIT));
      end
    end
    $display("worst frame latency %0d cycles in frame %0d", worst, worst_frame);
    $display("FIGURE frame_latency_cycles %0d", worst);
    $display("FIGURE cycles %0d", worst);

    // A frame in the middle is busy from its last input sample to its last output sample and
    // idle from then on up to the next frame's last input sample.
    mid = n_frames / 2;
    $display("FIGURE busy_start_ns %0.0f", frame_accept_time(mid));
    $display("FIGURE busy_end_ns %0.0f", last_out_time[mid]);
    $display("FIGURE idle_start_ns %0.0f", last_out_time[mid] + 10.0 * period_ns);
    $display("FIGURE idle_end_ns %0.0f", frame_accept_time(mid + 1) - 10.0 * period_ns);
    check_frames_count(n_frames, "end of workload");
  endtask

  // Back-pressure from each fill level, then short and long receiver stalls.
  task automatic test_stalls();
    int base;
    int level [2];
    int fill [2];
    int start_pos [2];
    int started;
    int release_count;
    int levels_seen;
    bit [31:0] data;
    bring_up("workload");
    stream_start(MODE_BURST, 6, RCV_STALL);
    mic_limit[0] = 16;
    mic_limit[1] = 16;
    wait_accepted(16, 16, 2000, "first two frames");
    wait_cycles(6000);

    // a receiver stall counts as idle for the ring
    mem_read(MEM_COEF, 5, data);
    if (data !== case_coef[5][31:0] || acc_tries > 3) begin
      fail($sformatf("memory read during a receiver stall: %h after %0d frames", data, acc_tries));
    end

    // Both output halves are full. Each step fills the input to a level with gaps, then holds
    // valid high until ready falls, then lets one or two frames out.
    levels_seen = 0;
    for (int it = 0; it < 8; it++) begin
      base = it < 4 ? 0 : 8;
      if (n_samples < mic_pos[0] + 32) break;
      started = mic_pos[0] / 8 < rcv_pos / 8 + 2 ? mic_pos[0] / 8 : rcv_pos / 8 + 2;
      for (int m = 0; m < 2; m++) begin
        fill[m] = mic_pos[m] - 8 * started;
        if (fill[m] != base) begin
          fail($sformatf("fill level %0d of microphone %0d, expected %0d", fill[m], m, base));
        end
        level[m] = base + 2 * (it % 4) + ((seed + m) % 2);
        mic_mode[m] = MODE_GAPS;
        mic_next[m] = cycle + 1;
        mic_limit[m] = mic_pos[m] + level[m] - fill[m];
      end
      mic_gap_max = 6;
      wait_accepted(mic_limit[0], mic_limit[1], 500, "fill before the burst");
      wait_cycles(4);
      for (int m = 0; m < 2; m++) begin
        start_pos[m] = mic_pos[m];
        mic_mode[m] = MODE_BURST;
        mic_limit[m] = mic_pos[m] + 16 - level[m] + 4;
      end
      wait_cycles(400);

      // From a settled level of 15 only one entry is free, so ready stays low. The last
      // entry is reached only by two samples in a row from 14.
      for (int m = 0; m < 2; m++) begin
        if (mic_pos[m] - start_pos[m] != (level[m] == 15 ? 0 : 16 - level[m])) begin
          fail($sformatf("microphone %0d from fill level %0d took %0d samples back to back, expected %0d", m,
                         level[m], mic_pos[m] - start_pos[m], level[m] == 15 ? 0 : 16 - level[m]));
        end
        if ((m == 0 ? mic0_ready : mic1_ready) !== 1'b0) begin
          fail($sformatf("microphone %0d ready high with its input full", m));
        end
        mic_limit[m] = mic_pos[m];
        levels_seen++;
      end
      $display("fill levels %0d and %0d: input full, ready low", level[0], level[1]);

      release_count = it + 1 < 4 ? 16 : 8;
      rcv_budget = release_count;
      rcv_mode = RCV_BUDGET;
      wait_outputs(rcv_pos + release_count, 8000, "receiver release");
      rcv_mode = RCV_STALL;
      wait_cycles(6000);
    end
    if (levels_seen < 16) begin
      fail($sformatf("case too short: only %0d fill levels tested", levels_seen / 2));
    end

    // short random stalls, then one of six frame periods
    for (int m = 0; m < 2; m++) begin
      mic_limit[m] = MAX_SAMPLES;
    end
    mic_interval = 650;
    set_mic_mode(MODE_PACED);
    rcv_mode = RCV_RANDOM;
    wait_cycles(2 * 8 * 650);
    start_pos[0] = n_samples - mic_pos[0];
    rcv_mode = RCV_STALL;
    wait_cycles(6 * 8 * 650);
    if (start_pos[0] >= 40 && (mic0_ready || mic1_ready)) begin
      fail("microphone ready still high after a long receiver stall");
    end
    rcv_mode = RCV_RANDOM;
    wait_outputs(n_samples, n_frames * 8000 + 20000, "after the long stall");
    check_frames_count(n_frames, "end of stalls");
  endtask

  // Ring behaviour: status and retry, registers, tables, memory window, late parameters.
  task automatic test_ring();
    logic [63:0] frame;
    logic [63:0] rx;
    bit ok;
    int fid;
    int fid2;
    int late_frame;
    bit [31:0] data;

    load_case("params_late", 1);

    // frames during the core reset
    for (int i = 0; i < 4; i++) begin
      ring_frame(make_frame(NODE, 0, 0, 3'd0, REG_ID, 32'h0), rx, ok);
      if (rx[7:0] !== ST_RESET) begin
        fail($sformatf("frame during core reset answered %h", rx[7:0]));
      end
    end
    ring_frame(make_frame(NODE, 1, 1, MEM_COEF, 8'd200, 32'h0), rx, ok);
    if (rx[7:0] !== ST_RESET) begin
      fail($sformatf("memory write during core reset answered %h", rx[7:0]));
    end
    core_reset_release();

    // accesses during the clear
    access_ok(0, 0, 3'd0, REG_ID, 32'h0, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %h", data));
    $display("register read across the clear: %0d busy, %0d core in reset", acc_busy, acc_reset);
    if (acc_done_time < clear_end_time()) begin
      fail("register read done before the clear could end");
    end
    check_defaults("after reset");
    reg_expect(REG_STATUS, 32'h1, "STATUS after the clear");

    // unused addresses and bits, read-only registers
    reg_write(8'h08, 32'h1234_5678);
    reg_expect(8'h08, 32'h0, "unused address");
    reg_expect(8'hff, 32'h0, "unused address");
    for (int a = 1; a < 6; a++) begin
      reg_write(a, 32'hffff_ffff);
      reg_expect(a, reg_mask(a), "unused bits");
      reg_write(a, 32'h0);
      reg_expect(a, 32'h0, "cleared register");
      reg_write(a, reg_default(a));
    end
    reg_write(REG_ID, 32'h0);
    reg_write(REG_FRAMES, 32'h55);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_FRAMES, 32'h0, "FRAMES after a write");

    // frames for other nodes pass unchanged and cause no access
    for (int n = 0; n < 16; n += 5) begin
      ring_frame(make_frame(n, 1, 0, 3'd0, REG_CTRL, 32'h0), rx, ok);
    end
    reg_expect(REG_CTRL, 32'h3, "after frames for other nodes");

    // a frame cut short by a new start is passed on and causes no access
    fid = ring_send(make_frame(NODE, 1, 0, 3'd0, REG_CTRL, 32'h0), 6, 0);
    ring_frame(make_frame(NODE, 0, 0, 3'd0, REG_CTRL, 32'h0), rx, ok);
    if (!rx_done[fid] || rx_count[fid] != 6) fail("cut-short frame not seen on the output");
    check_frame(fid);
    while (rx[7:0] === ST_BUSY) ring_frame(make_frame(NODE, 0, 0, 3'd0, REG_CTRL, 32'h0), rx, ok);
    if (rx[39:8] !== 32'h3) fail($sformatf("CTRL reads %h after a cut-short write", rx[39:8]));

    // a second access while one is outstanding
    frame = make_frame(NODE, 1, 0, 3'd0, REG_BF, 32'h0000_0a05);
    ring_frame(frame, rx, ok);
    if (rx[7:0] !== ST_BUSY) fail($sformatf("new access answered %h, not busy", rx[7:0]));
    wait_ring_cycles(8);
    ring_frame(make_frame(NODE, 1, 0, 3'd0, REG_FBC, 32'h7), rx, ok);
    if (rx[7:0] !== ST_BUSY) fail($sformatf("second write while one is outstanding answered %h", rx[7:0]));
    ring_frame(make_frame(NODE, 0, 0, 3'd0, REG_ID, 32'ha5a5_5a5a), rx, ok);
    if (rx[7:0] !== ST_BUSY) fail($sformatf("read while one is outstanding answered %h", rx[7:0]));
    do begin
      ring_frame(frame, rx, ok);
    end while (rx[7:0] === ST_BUSY);
    if (rx[7:0] !== ST_DONE) fail($sformatf("repeat of the outstanding access answered %h", rx[7:0]));
    reg_expect(REG_FBC, 32'h4, "write sent while another was outstanding");
    reg_expect(REG_BF, 32'h0000_0a05, "outstanding write");
    ring_frame(frame, rx, ok);
    if (rx[7:0] !== ST_BUSY) fail($sformatf("repeat after done answered %h, not busy as a new access", rx[7:0]));
    do begin
      ring_frame(frame, rx, ok);
    end while (rx[7:0] === ST_BUSY);
    reg_write(REG_BF, reg_default(REG_BF));

    // every memory select, at a word that the tables or the clear value restore
    for (int s = 0; s < 8; s++) begin
      data = (32'h1000_0001 * (s + 1)) ^ rand32();
      mem_write(s, 8'd7 + 8 * s, data);
      mem_expect(s, 8'd7 + 8 * s, data, "memory select");
    end
    for (int s = 0; s < 8; s++) begin
      if (s == MEM_COEF || s == MEM_CURVE) continue;
      mem_write(s, 8'd7 + 8 * s, 32'h0);
    end

    // tables and read-back
    load_tables();
    check_tables("table read-back");
    mem_write(MEM_COEF, 8'd200, 32'hc0ef_00c8);
    mem_expect(MEM_COEF, 8'd200, 32'hc0ef_00c8, "unused COEF word");

    // frames beside a completed access, none of which may be performed
    data = rand32();
    near_misses(make_frame(NODE, 1, 1, MEM_CURVE, 8'd77, data), 32'h0, "memory write");
    mem_expect(MEM_CURVE, 8'd77, data, "memory write beside other frames");
    mem_expect(MEM_CURVE, 8'd76, case_curve[76][31:0], "CURVE word beside a write");
    mem_expect(MEM_CURVE, 8'd205, case_curve[205][31:0], "CURVE word beside a write");
    mem_expect(MEM_FBST, 8'd77, 32'h0, "FBST word beside a CURVE write");
    mem_expect(MEM_BAND, 8'd77, 32'h0, "BAND word beside a CURVE write");
    mem_expect(MEM_DLY_A, 8'd77, 32'h0, "DLY_A word beside a CURVE write");
    mem_write(MEM_CURVE, 8'd77, case_curve[77][31:0]);
    near_misses(make_frame(NODE, 0, 1, MEM_COEF, 8'd45, rand32()), case_coef[45][31:0], "memory read");
    near_misses(make_frame(NODE, 1, 0, 3'd0, REG_BF, 32'h0000_0a05), 32'h0, "register write");
    reg_expect(REG_BF, 32'h0000_0a05, "register write beside other frames");
    reg_expect(REG_FBC, reg_default(REG_FBC), "register beside a write");
    mem_expect(MEM_FBST, REG_BF, 32'h0, "FBST word at a register's address");
    reg_write(REG_BF, reg_default(REG_BF));
    near_misses(make_frame(NODE, 0, 0, 3'd0, REG_NR, rand32()), reg_default(REG_NR), "register read");

    // stream with the late parameters written in the frame before they apply
    write_params(0);
    late_frame = case_late[0][31:0];
    if (late_frame < 1 || late_frame >= n_frames) begin
      fail($sformatf("late parameters from frame %0d of %0d", late_frame, n_frames));
      return;
    end
    stream_start(MODE_PACED, 400, RCV_ALWAYS);

    // memory access in mid-frame: busy until the frame ends
    if (late_frame != 1) begin
      wait_frame_complete(0, 8 * 400 + 1000);
      wait_cycles(30);
      mem_read(MEM_COEF, 8'd10, data);
      if (data !== case_coef[10][31:0]) fail("memory read in mid-frame returned wrong data");
      if (!fv_seen[0] || acc_done_time < fv_time[0]) begin
        fail("memory read in mid-frame done before the frame ended");
      end
      if (acc_busy < 2) fail($sformatf("memory read in mid-frame answered busy only %0d times", acc_busy));
    end

    wait_frame_complete(late_frame - 1, late_frame * 8 * 400 + 2000);
    wait_cycles(30);
    write_params(1);
    reg_read(REG_STATUS, data);
    if (data[1] !== 1'b1 || data[15:8] !== late_frame - 1) begin
      fail($sformatf("late parameters not written in mid-frame %0d: STATUS %h", late_frame - 1, data));
    end
    check_params(1, "late parameters");

    // The late parameters turn the canceller's adaptation off, which leaves its reference
    // power unused, so a power near full scale must leave the output as it was. In bands 16
    // and 17 of this case the power's offset then reaches the top of its range.
    mem_write(MEM_BAND, 8'(8 * 16 + 6), 32'hffff_8000);
    mem_write(MEM_BAND, 8'(8 * 17 + 6), 32'hffff_8000);

    // a write to an unused word in mid-frame, and a register write behind it
    if (late_frame + 1 < n_frames) begin
      wait_frame_complete(late_frame + 1, 8 * 8 * 400 + 2000);
      wait_cycles(20);
      fid = ring_send(make_frame(NODE, 1, 1, MEM_COEF, 8'd201, 32'h0bad_cafe), 8, 0);
      fid2 = ring_send(make_frame(NODE, 1, 0, 3'd0, REG_CTRL, 32'h0), 8, 2);
      ring_wait(fid, rx, ok);
      if (rx[7:0] !== ST_BUSY) fail($sformatf("memory write in mid-frame answered %h", rx[7:0]));
      ring_wait(fid2, rx, ok);
      if (rx[7:0] !== ST_BUSY) fail($sformatf("register write behind a waiting memory write answered %h", rx[7:0]));
      acc_repeat = 1;
      mem_write(MEM_COEF, 8'd201, 32'h0bad_cafe);
      acc_repeat = 0;
      if (!fv_seen[late_frame + 1] || acc_done_time < fv_time[late_frame + 1]) begin
        fail("memory write in mid-frame done before the frame ended");
      end
      mem_expect(MEM_COEF, 8'd201, 32'h0bad_cafe, "memory write in mid-frame");
      reg_expect(REG_CTRL, case_late[1][31:0] & reg_mask(REG_CTRL), "register write not accepted");
    end

    finish_pass("params_late");
    check_tables("final table read-back");
  endtask

  // Core reset alone in mid-traffic at several points of a pass; every pass restarts the case.
  task automatic test_core_reset();
    bit [31:0] data;
    int result;
    bring_up("short");
    stream_start(MODE_BURST, 4, RCV_RANDOM);
    for (int point = 0; point < 4; point++) begin
      case (point)
        0: wait_outputs(8 * (n_frames / 2) + 3, n_frames * 6000, "outputs before reset");
        1: begin
          rcv_mode = RCV_STALL;
          wait_frame_complete(2, 20000);
          wait_cycles(rand_range(5, 1300));
        end
        2: wait_accepted(8 * (n_frames / 2) + 5, 8 * (n_frames / 2) + 2, 40000, "partial frame");
        default: begin
          wait_frame_complete(1, 20000);
          wait_cycles(rand_range(1, 40));
        end
      endcase
      $display("core reset %0d at cycle %0d: %0d and %0d samples in, %0d out", point, cycle, mic_pos[0],
               mic_pos[1], rcv_pos);
      core_reset(rand_real(MIN_RESET_NS, 700.0));

      // an access in the first ring cycle after the reset
      ring_access(0, 0, 3'd0, REG_CTRL, 32'h0, data, result);
      if (result != RES_DONE || data !== reg_default(REG_CTRL)) begin
        fail($sformatf("first access after core reset: result %0d data %h", result, data));
      end
      if (acc_done_time < clear_end_time()) begin
        fail("access after core reset done before the clear could end");
      end
      resume_after_reset(point == 1 ? MODE_GAPS : MODE_BURST, 40, RCV_RANDOM, $sformatf("after core reset %0d", point));
    end
    finish_pass("last pass");
  endtask

  // Ring reset in each cycle of a ring write and a ring read, in mid-traffic.
  task automatic test_ring_reset();
    bit [31:0] shadow [144:255];
    bit [31:0] data;
    bit [31:0] value;
    bit [31:0] unused;
    logic [63:0] rx;
    bit ok;
    int result;
    int address;
    int points;
    int delay;
    int drops;
    int starts [5];
    int dropped [5];
    real offset;
    real t0;
    bring_up("workload");
    starts = '{default: 0};
    dropped = '{default: 0};
    for (int a = 144; a < 256; a++) begin
      shadow[a] = rand32();
      mem_write(MEM_COEF, a, shadow[a]);
    end
    stream_start(MODE_PACED, 600, RCV_RANDOM);

    // a ring reset while a memory write waits for the sequencer
    wait_frame_complete(0, 8000);
    wait_cycles(20);
    ring_frame(make_frame(NODE, 1, 1, MEM_COEF, 8'd150, 32'h1111_aaaa), rx, ok);
    if (rx[7:0] !== ST_BUSY) fail($sformatf("memory write in mid-frame answered %h", rx[7:0]));
    wait_ring_cycles(rand_range(2, 12));
    ring_reset(MIN_RESET_NS);
    ring_access(1, 1, MEM_COEF, 8'd150, 32'h2222_bbbb, unused, result);
    if (result != RES_DONE) fail("new memory write after ring reset not done");
    if (!fv_seen[0] || acc_done_time < fv_time[0]) fail("new memory write done before the frame ended");
    mem_expect(MEM_COEF, 8'd150, 32'h2222_bbbb, "write after the waiting write");
    shadow[150] = 32'h2222_bbbb;
    wait_frame_complete(1, 8000);
    wait_cycles(20);
    ring_frame(make_frame(NODE, 1, 1, MEM_COEF, 8'd151, 32'h3333_cccc), rx, ok);
    wait_ring_cycles(rand_range(2, 12));
    ring_reset(MIN_RESET_NS);
    ring_access(1, 1, MEM_COEF, 8'd152, 32'h4444_dddd, unused, result);
    if (result != RES_DONE) fail("second memory write after ring reset not done");
    mem_expect(MEM_COEF, 8'd151, 32'h3333_cccc, "waiting write kept its own values");
    mem_expect(MEM_COEF, 8'd152, 32'h4444_dddd, "new write after the waiting write");
    shadow[151] = 32'h3333_cccc;
    shadow[152] = 32'h4444_dddd;

    // sweep over the ring cycles of an access, two phases each
    points = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 0; k < 24; k++) begin
        for (int phase = 0; phase < 2; phase++) begin
          address = 144 + rand_range(0, 111);
          value = rand32();
          offset = real'(k) * RING_PERIOD + rand_real(0.0, RING_PERIOD);
          align_ring(RING_SAMPLE_DELAY - 1.0);
          fork
            begin
              case (kind)
                0: ring_access(1, 1, MEM_COEF, address, value, data, result);
                1: ring_access(0, 1, MEM_COEF, address, 32'h0, data, result);
                default: ring_access(0, 0, 3'd0, REG_NR, 32'h0, data, result);
              endcase
            end
            begin
              #(offset);
              t0 = $realtime;
              ring_reset_assert();
            end
          join
          if (result == RES_DONE) begin
            if (kind == 0) shadow[address] = value;
            if (kind == 1 && data !== shadow[address]) fail($sformatf("COEF %0d read %h before reset", address, data));
          end
          ring_reset_release(MIN_RESET_NS, t0);

          // access from the first to the fifth ring edge after the release
          delay = (k + phase + kind) % 5;
          wait_ring_cycles(delay);
          drops = ring_drops;
          if (kind == 2) ring_access(0, 0, 3'd0, REG_NR, 32'h0, data, result);
          else ring_access(0, 1, MEM_COEF, address, 32'h0, data, result);
          starts[delay]++;
          if (ring_drops != drops) dropped[delay]++;
          if (result != RES_DONE) begin
            fail($sformatf("access after ring reset not done (result %0d)", result));
          end else if (kind == 2) begin
            if (data !== (case_params[3][31:0] & reg_mask(REG_NR))) fail($sformatf("NR reads %h after ring reset", data));
          end else if (kind == 0) begin
            if (data !== shadow[address] && data !== value) begin
              fail($sformatf("COEF %0d reads %h after ring reset in a write of %h over %h", address, data, value,
                             shadow[address]));
            end
            shadow[address] = data;
          end else if (data !== shadow[address]) begin
            fail($sformatf("COEF %0d reads %h after ring reset in a read, holds %h", address, data, shadow[address]));
          end
          points++;
        end
      end
    end
    $display("ring reset at %0d points of ring accesses, %0d of %0d frames out", points, rcv_pos / 8, n_frames);
    for (int e = 0; e < 5; e++) begin
      $display("first access at ring edge %0d after the release: %0d of %0d dropped", e + 1, dropped[e], starts[e]);
    end
    wait_outputs(n_samples, n_frames * 8 * 600 + 20000, "stream");
    check_frames_count(n_frames, "after the ring reset sweep");

    // register writes with the stream ended, ring reset in each cycle
    mics_stop();
    for (int k = 0; k < 24; k++) begin
      value = rand32() & reg_mask(REG_CMP);
      reg_read(REG_CMP, data);
      offset = real'(k) * RING_PERIOD + rand_real(0.0, RING_PERIOD);
      align_ring(RING_SAMPLE_DELAY - 1.0);
      fork
        ring_access(1, 0, 3'd0, REG_CMP, value, unused, result);
        begin
          #(offset);
          t0 = $realtime;
          ring_reset_assert();
        end
      join
      ring_reset_release(MIN_RESET_NS, t0);
      reg_read(REG_CMP, unused);
      if (unused !== data && unused !== value) begin
        fail($sformatf("CMP reads %h after ring reset in a write of %h over %h", unused, value, data));
      end
    end

    // Register writes again, with the ring reset in each half core cycle from the ring edge
    // after the node accepted the write, so that it meets every step of the core's handshake.
    for (int k = 0; k < 24; k++) begin
      value = rand32() & reg_mask(REG_CMP);
      reg_read(REG_CMP, data);
      acc_tries = 0;
      fork
        ring_access(1, 0, 3'd0, REG_CMP, value, unused, result);
        begin
          wait (acc_tries > 0);
          #(RING_PERIOD - RING_SAMPLE_DELAY + real'(k) * period_ns / 2.0 + 1.0);
          t0 = $realtime;
          ring_reset_assert();
        end
      join
      if (result != RES_ABORT) begin
        fail($sformatf("write of %h not cut off by the ring reset (result %0d)", value, result));
      end
      ring_reset_release(MIN_RESET_NS, t0);
      reg_read(REG_CMP, unused);
      if (unused !== data && unused !== value) begin
        fail($sformatf("CMP reads %h after ring reset %0d half cycles into a write of %h over %h", unused, k, value,
                       data));
      end
    end
    for (int a = 144; a < 256; a++) begin
      mem_expect(MEM_COEF, a, shadow[a], "unused COEF words");
    end
    check_tables("after ring resets");
  endtask

  // Resets at their minimum length, alone and together, from the simulator's random start.
  task automatic test_min_reset();
    bit [31:0] data;
    int result;
    int drops;
    real t_ring;
    bring_up("short");

    // the clear
    for (int s = 0; s < 8; s++) begin
      if (s == MEM_COEF || s == MEM_CURVE) continue;
      for (int a = s; a < 256; a += 37) begin
        mem_expect(s, a, 32'h0, "state memory after the clear");
      end
    end

    // core reset alone in mid-traffic
    stream_start(MODE_GAPS, 30, RCV_RANDOM);
    wait_frame_complete(2, 20000);
    wait_cycles(rand_range(1, 1000));
    core_reset(MIN_RESET_NS);
    ring_access(0, 0, 3'd0, REG_ID, 32'h0, data, result);
    resume_after_reset(MODE_GAPS, 30, RCV_RANDOM, "after core reset");

    // ring reset alone in mid-traffic, during a register read
    wait_frame_complete(1, 20000);
    fork
      ring_access(0, 0, 3'd0, REG_BF, 32'h0, data, result);
      begin
        wait_ring_cycles(rand_range(3, 12));
        ring_reset(MIN_RESET_NS);
      end
    join
    reg_expect(REG_BF, case_params[1][31:0] & reg_mask(REG_BF), "after ring reset");

    // both together, then staggered
    for (int variant = 0; variant < 2; variant++) begin
      wait_frame_complete(3 - variant, 20000);
      wait_cycles(rand_range(1, 1500));
      mics_stop();
      align_ring(10.0);
      t_ring = $realtime;
      if (variant == 0) begin
        core_reset_assert();
        ring_reset_assert();
        #(MIN_RESET_NS);
        stream_reset();
        rst_ring_n = 1;
        core_reset_release();
      end else begin
        ring_reset_assert();
        fork
          ring_reset_release(MIN_RESET_NS, t_ring);
          begin
            #(rand_real(1.0, 79.0));
            core_reset_assert();
            #(MIN_RESET_NS);
            stream_reset();
            core_reset_release();
          end
        join
      end
      mic_limit[0] = 7;
      mic_limit[1] = 7;
      mic_enable[0] = 1;
      mic_enable[1] = 1;
      ring_access(0, 0, 3'd0, REG_CTRL, 32'h0, data, result);
      if (result != RES_DONE || data !== reg_default(REG_CTRL)) fail("first access after both resets");
      resume_after_reset(MODE_BURST, 4, RCV_RANDOM, $sformatf("after both resets %0d", variant));
    end
    finish_pass("last pass");
    check_tables("tables kept over core resets");

    // In test mode the reset pins act directly, so the node answers a frame at the first
    // edge after the release.
    test_mode = 1;
    drops = ring_drops;
    ring_reset(MIN_RESET_NS);
    reg_expect(REG_BF, case_params[1][31:0] & reg_mask(REG_BF), "first access after a ring reset in test mode");
    if (ring_drops != drops) fail("ring frame dropped after a ring reset in test mode");
    core_reset(MIN_RESET_NS);
    wait_clear_done();
    check_defaults("after a core reset in test mode");
    test_mode = 0;

    // The synchronizer holds the core two edges longer than the pin does in test mode.
    $display("microphones ready %0d cycles after the core reset pin rose, %0d in test mode", ready_delay[0],
             ready_delay[1]);
    if (ready_delay[0] < 0 || ready_delay[1] < 0 || ready_delay[0] != ready_delay[1] + 2) begin
      fail($sformatf("ready %0d cycles after a core reset through the synchronizer and %0d in test mode, not 2 apart",
                     ready_delay[0], ready_delay[1]));
    end
  endtask

  // A second frame's samples arrive while the first is processed.
  task automatic test_burst();
    int latency;
    int queued;
    bit [31:0] data;
    bring_up("short");
    stream_start(MODE_BURST, 4, RCV_ALWAYS);
    mic_limit[0] = 16;
    mic_limit[1] = 16;
    wait_outputs(16, 10000, "burst of two frames");
    latency = fv_cycle[0] - frame_accept_cycle(0);
    queued = fv_cycle[1] - frame_accept_cycle(1);
    $display("burst: first frame %0d cycles, queued frame %0d cycles", latency, queued);
    $display("FIGURE frame_latency_cycles %0d", latency);
    $display("FIGURE queued_frame_latency_cycles %0d", queued);
    if (latency > LATENCY_LIMIT || queued > LATENCY_LIMIT || queued <= latency) begin
      fail($sformatf("burst latencies %0d and %0d, limit %0d", latency, queued, LATENCY_LIMIT));
    end

    // a memory access waiting when the queued frame becomes ready goes first
    mic_limit[0] = MAX_SAMPLES;
    mic_limit[1] = MAX_SAMPLES;
    wait_frame_complete(3, 4000);
    wait_cycles(30);
    mem_read(MEM_COEF, 8'd20, data);
    if (data !== case_coef[20][31:0]) fail("memory read between queued frames");
    if (!fv_seen[2] || acc_done_time < fv_time[2]) fail("memory read done before the running frame ended");
    if (fv_seen[3] && acc_done_time > fv_time[3]) fail("queued frame ran before the waiting memory access");
    finish_pass("burst");

    // sample history of every frame since the reset
    for (int n = 0; n < n_samples && n < 128; n++) begin
      mem_expect(MEM_FBST, n, {case_mic1[n][15:0], case_mic0[n][15:0]}, "sample history");
    end
  endtask

  // Core reset in each cycle of a ring access, including one that waits for a frame.
  task automatic test_reset_access();
    bit [31:0] data;
    bit [31:0] value;
    int result;
    real offset;
    real fall;
    real done_sof;
    real done_at;
    string what;
    bring_up("short");
    stream_start(MODE_BURST, 4, RCV_ALWAYS);

    // memory accesses waiting for a frame, then a core reset; the master repeats them
    for (int kind = 0; kind < 2; kind++) begin
      wait_frame_complete(kind + 1, 4000);
      wait_cycles(30);
      fork
        begin
          if (kind == 0) ring_access(1, 1, MEM_COEF, 8'd170, 32'h5a5a_0170, data, result);
          else ring_access(0, 1, MEM_COEF, 8'd3, 32'h0, data, result);
        end
        begin
          // longer than two ring frames, so that a repeat meets it
          wait_cycles(rand_range(100, 900));
          core_reset(rand_real(1400.0, 2000.0));
        end
      join
      if (result != RES_DONE) fail($sformatf("waiting access not recovered after core reset (result %0d)", result));
      if (acc_reset == 0) fail("waiting access never answered core in reset");
      if (acc_done_time < clear_end_time()) fail("waiting access done before the clear could end");
      if (kind == 0) mem_expect(MEM_COEF, 8'd170, 32'h5a5a_0170, "write repeated after core reset");
      else if (data !== case_coef[3][31:0]) fail($sformatf("read repeated after core reset gave %h", data));
      resume_after_reset(MODE_BURST, 4, RCV_ALWAYS, $sformatf("after core reset %0d in a waiting access", kind));
    end
    finish_pass("after the waiting accesses");

    // core reset at its minimum length in each ring cycle of a register write and read
    mics_stop();
    for (int kind = 0; kind < 2; kind++) begin
      for (int k = 0; k < 24; k++) begin
        value = rand32() & reg_mask(REG_FBC);
        if (kind == 1) reg_write(REG_FBC, value);
        offset = real'(k) * RING_PERIOD + rand_real(0.0, RING_PERIOD);
        align_ring(RING_SAMPLE_DELAY - 1.0);
        fork
          begin
            if (kind == 0) ring_access(1, 0, 3'd0, REG_FBC, value, data, result);
            else ring_access(0, 0, 3'd0, REG_FBC, 32'h0, data, result);
          end
          begin
            #(offset);
            fall = $realtime;
            core_reset_assert();
            #(MIN_RESET_NS);
            core_reset_release();
          end
        join
        // The node needs a few ring cycles to see the reset, so a frame that started within
        // four of them may still be answered from before it.
        done_sof = acc_done_sof;
        done_at = acc_done_time;
        what = $sformatf("core reset at %0.1f ns, %0.1f ns into the access, done frame from %0.1f to %0.1f ns",
                         fall, offset, done_sof, done_at);
        if (result != RES_DONE) begin
          fail($sformatf("access not done (result %0d): %s", result, what));
        end else if (done_at < fall) begin
          if (kind == 1 && data !== value) fail($sformatf("FBC read gave %h, written %h: %s", data, value, what));
        end else if (done_sof > fall + 4.0 * RING_PERIOD) begin
          if (kind == 1 && data !== reg_default(REG_FBC)) begin
            fail($sformatf("FBC read gave %h, not its default: %s", data, what));
          end
        end
        wait_clear_done();
        if (kind == 0 && done_sof > fall + 4.0 * RING_PERIOD) begin
          reg_expect(REG_FBC, value, {"write repeated over a ", what});
        end else if (kind == 0 && done_at < fall) begin
          reg_expect(REG_FBC, reg_default(REG_FBC), {"write before a ", what});
        end
      end
    end

    // the case again from the last reset
    stream_reset();
    write_params(0);
    stream_start(MODE_BURST, 4, RCV_RANDOM);
    finish_pass("after the core reset sweep");
  endtask

  // The adapt case starts with the beamformer frozen, and a CTRL write in the frame before
  // the change turns it on. Frames up to that one must run frozen and all later ones adapt.
  task automatic test_adapt();
    int late_frame;
    bit [31:0] data;
    load_case("adapt", 1);
    wait_clear_done();
    check_defaults("after reset");
    load_tables();
    write_params(0);
    check_params(0, "parameters");
    late_frame = case_late[0][31:0];
    if (late_frame < 1 || late_frame >= n_frames) begin
      fail($sformatf("late parameters from frame %0d of %0d", late_frame, n_frames));
      return;
    end
    stream_start(MODE_PACED, 400, RCV_ALWAYS);
    wait_frame_complete(late_frame - 1, late_frame * 8 * 400 + 2000);
    wait_cycles(30);
    reg_write(REG_CTRL, case_late[1][31:0]);
    reg_read(REG_STATUS, data);
    if (data[1] !== 1'b1 || data[15:8] !== late_frame - 1) begin
      fail($sformatf("CTRL not written in mid-frame %0d: STATUS %h", late_frame - 1, data));
    end
    reg_expect(REG_CTRL, case_late[1][31:0] & reg_mask(REG_CTRL), "CTRL in mid-frame");
    write_params(1);
    finish_pass("adapt");
  endtask

  // The saturate case overloads every clamp that its inputs can reach. Two overlap-add words
  // are loaded near full scale on top, which no input reaches: in the case's first frame
  // word OLA_HIGH takes a positive term and OLA_LOW a negative one, so both must clamp, and
  // the samples that they give in frame 6 are full scale.
  task automatic test_saturate();
    bring_up("saturate");
    mem_write(MEM_FBST, 8'(128 + OLA_LOW), 32'h8000_0000);
    mem_write(MEM_FBST, 8'(128 + OLA_HIGH), 32'h7fff_ffff);
    case_rcv[OLA_LOW] = {17'h0, 16'h8000};
    case_rcv[OLA_HIGH] = {17'h0, 16'h7fff};
    stream_start(MODE_BURST, 4, RCV_RANDOM);
    mic_limit[0] = 8;
    mic_limit[1] = 8;
    wait_outputs(8, 10000, "first frame");
    mem_expect(MEM_FBST, 8'(128 + OLA_LOW), 32'h8000_0000, "overlap-add word clamped low");
    mem_expect(MEM_FBST, 8'(128 + OLA_HIGH), 32'h7fff_ffff, "overlap-add word clamped high");
    mic_limit[0] = MAX_SAMPLES;
    mic_limit[1] = MAX_SAMPLES;
    finish_pass("saturate");
  endtask

  // MAIN
  initial begin
    clk_core = 0;
    ring_clk = 0;
    rst_core_n = 1;
    rst_ring_n = 1;
    mic0_valid = 0;
    mic1_valid = 0;
    mic0_data = 0;
    mic1_data = 0;
    rcv_ready = 0;
    ring_in_sof = 0;
    ring_in_data = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    errors = 0;
    cycle = 0;
    ring_cycle = 0;
    xcheck_core = 0;
    xcheck_ring = 0;
    next_fid = 0;
    prev_entry = -1;
    prev_idle = 0;
    ring_resets = 0;
    ring_edges = 0;
    ring_node_live = 0;
    ring_drops = 0;
    clear_end_cycle = 0;
    release_cycle = 0;
    release_direct = 0;
    ready_delay = '{-1, -1};
    ready_due_cycle = 0;
    n_samples = 0;
    n_frames = 0;
    rcv_mode = RCV_STALL;
    rcv_budget = 0;
    rcv_stall_left = 0;
    rcv_run_left = 0;
    rcv_compare = 0;
    access_timeout_ns = 120000.0;
    acc_repeat = 0;
    last_fid = 0;
    ring_trace = $test$plusargs("ring_trace");
    no_compare = $test$plusargs("no_compare");
    for (int m = 0; m < 2; m++) begin
      mic_enable[m] = 0;
      mic_mode[m] = MODE_BURST;
      ready_seen[m] = 0;
    end
    for (int i = 0; i < RING_SLOTS; i++) begin
      rx_done[i] = 1;
      rx_abort[i] = 0;
      rx_drop[i] = 0;
    end
    stream_reset();

    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 10;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.82;
    rng_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101 + 1);
    void'(rand32());
    ring_phase_ns = 7.3 + real'(seed % 11) * 6.1;
    $display("test %s seed %0d period %0.3f ns ring phase %0.1f ns", test_name, seed, period_ns, ring_phase_ns);
    run_clocks();

    fork
      forever begin
        @(posedge clk_core);
        cycle++;
        #(CORE_SAMPLE_DELAY);
        core_step();
        ->core_tick;
      end
      forever begin
        @(posedge ring_clk);
        ring_cycle++;
        ring_edges++;
        #(RING_SAMPLE_DELAY);
        ring_step();
        ->ring_tick;
      end
      forever begin
        @(posedge rst_ring_n);
        ring_edges = 0;
        ring_node_live = 0;
      end
    join_none

    // watchdog, which a test may push out once it knows its case
    watchdog_ns = 12.0e6;
    fork
      begin
        while ($realtime < watchdog_ns) #(100000.0);
        $display("BENCH FAIL watchdog: test %s still running at %0.0f ns", test_name, $realtime);
        $finish;
      end
    join_none

    // Both resets fall 1 ns after the start, so that every flip-flop sees the asserting edge
    // whatever its random start value. The ring test keeps the core in reset a while longer.
    #1;
    core_reset_assert();
    rst_ring_n = 0;
    if (test_name == "min_reset") begin
      release_both_resets(1.0 + MIN_RESET_NS);
    end else if (test_name == "ring") begin
      #(400.0);
      rst_ring_n = 1;
      xcheck_ring = 1;
      xcheck_core = 1;
    end else begin
      release_both_resets(400.0);
    end

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "ring": test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "min_reset": test_min_reset();
      "burst": test_burst();
      "reset_access": test_reset_access();
      "adapt": test_adapt();
      "saturate": test_saturate();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
