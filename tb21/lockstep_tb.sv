`timescale 1ns/1ps

module lockstep_tb;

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
  localparam real RING_PERIOD = 80.0;
  localparam real MIN_RESET_NS = 320.0;
  localparam int CLEAR_CYCLES = 256;
  localparam int FRAME_CYCLES = 1420;       // processing time of one frame
  localparam [3:0] NODE = 4'd1;

  localparam [7:0] ST_DONE = 8'h01;
  localparam [7:0] ST_BUSY = 8'h02;
  localparam [7:0] ST_RESET = 8'h04;

  localparam [7:0] REG_ID = 8'h00;
  localparam [7:0] REG_CTRL = 8'h01;
  localparam [7:0] REG_STATUS = 8'h06;
  localparam [7:0] REG_FRAMES = 8'h07;
  localparam [31:0] ID_VALUE = 32'h48415031;

  localparam [2:0] MEM_COEF = 3'd1;
  localparam [2:0] MEM_CURVE = 3'd2;

  localparam int MIC_OFF = 0;
  localparam int MIC_BURST = 1;
  localparam int MIC_PACED = 2;
  localparam int MIC_RANDOM = 3;

  localparam int RCV_ON = 0;
  localparam int RCV_OFF = 1;
  localparam int RCV_RANDOM = 2;
  localparam int RCV_RUNS = 3;

  localparam int RES_DONE = 0;
  localparam int RES_TIMEOUT = 1;

  // RUN CONTROL
  string     test_name;
  string     case_dir;
  int        seed;
  real       period_ns;
  int        errors;
  bit [31:0] rng_state;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s (%0.1f ns)", message, $realtime);
  endtask

  function automatic bit [31:0] rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic real rand_real(input real low, input real high);
    return low + (high - low) * real'(rand32() % 10000) / 10000.0;
  endfunction

  // REGISTER MAP
  function automatic bit [31:0] reg_mask(input bit [7:0] addr);
    case (addr)
      8'h01: return 32'h0000_0003;
      8'h02: return 32'h0000_0f0f;
      8'h03: return 32'h0000_000f;
      8'h04: return 32'h7fff_0fff;
      8'h05: return 32'h0000_00ff;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit [31:0] reg_default(input bit [7:0] addr);
    case (addr)
      8'h00: return ID_VALUE;
      8'h01: return 32'h0000_0003;
      8'h02: return 32'h0000_0304;
      8'h03: return 32'h0000_0004;
      8'h04: return 32'h1000_0162;
      8'h05: return 32'h0000_0041;
      default: return 32'h0;
    endcase
  endfunction

  // CASE TABLES
  logic [31:0] coef [0:143];
  logic [31:0] curve [0:255];
  logic [31:0] params [0:4];

  task automatic load_case();
    foreach (coef[i]) coef[i] = 'x;
    foreach (curve[i]) curve[i] = 'x;
    foreach (params[i]) params[i] = 'x;
    $readmemh({case_dir, "/coef.hex"}, coef);
    $readmemh({case_dir, "/curve.hex"}, curve);
    $readmemh({case_dir, "/params.hex"}, params);
    if ($isunknown(coef[143]) || $isunknown(curve[255]) || $isunknown(params[4])) begin
      $display("BENCH FAIL tables of %s missing or short", case_dir);
      $finish;
    end
  endtask

  // CLOCKS
  real ring_phase_ns;

  task automatic run_clocks();
    clk_core = 0;
    ring_clk = 0;
    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(ring_phase_ns);
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  endtask

  // CORE SIDE
  // Outputs are read and inputs driven 1 ns after each rising edge of
  // clk_core, so a transfer decided here happens at the next edge.
  event core_tick;
  int   cycle;
  int   mic_mode [2];
  int   mic_interval [2];
  int   mic_percent [2];
  int   mic_shift;
  int   mic_wait [2];
  bit   mic_offer [2];
  bit   mic_ready_seen [2];
  int   mic_taken [2];
  int   mic_blocked [2];          // cycles offered with ready low
  int   rcv_mode;
  int   rcv_percent;
  int   rcv_run;
  bit   rcv_level;
  bit   rcv_valid_seen;
  bit   rcv_ready_driven;
  int   rcv_taken;
  int   rcv_stalled;              // cycles valid with ready low
  int   shift_cycles;
  int   shift_transfers;
  int   release_cycle;

  function automatic logic [15:0] mic_sample();
    return 16'($signed(rand32()) >>> (16 + mic_shift));
  endfunction

  task automatic core_step();
    bit ready [2];
    ready[0] = mic0_ready;
    ready[1] = mic1_ready;

    // transfers at the edge just passed
    for (int m = 0; m < 2; m++) begin
      if (mic_offer[m] && mic_ready_seen[m]) begin
        mic_taken[m]++;
        mic_offer[m] = 0;
        mic_wait[m] = mic_interval[m];
        if (scan_en) shift_transfers++;
      end
    end
    if (rcv_valid_seen && rcv_ready_driven) begin
      rcv_taken++;
      if (scan_en) shift_transfers++;
    end
    if (scan_en) shift_cycles++;

    // microphones
    for (int m = 0; m < 2; m++) begin
      if (mic_wait[m] > 0) mic_wait[m]--;
      case (mic_mode[m])
        MIC_OFF: mic_offer[m] = 0;
        MIC_BURST: mic_offer[m] = 1;
        MIC_PACED: mic_offer[m] = mic_offer[m] || mic_wait[m] == 0;
        default: mic_offer[m] = rand_range(0, 99) < mic_percent[m];
      endcase
      if (mic_offer[m] && !ready[m]) mic_blocked[m]++;
      mic_ready_seen[m] = ready[m];
    end
    mic0_valid = mic_offer[0];
    mic1_valid = mic_offer[1];
    mic0_data = mic_sample();
    mic1_data = mic_sample();

    // receiver
    case (rcv_mode)
      RCV_ON: rcv_ready = 1;
      RCV_OFF: rcv_ready = 0;
      RCV_RANDOM: rcv_ready = rand_range(0, 99) < rcv_percent;
      default: begin
        if (rcv_run == 0) begin
          rcv_level = !rcv_level;
          rcv_run = rcv_level ? rand_range(1, 200) : (rand_range(0, 7) == 0 ? rand_range(500, 4000) : rand_range(1, 20));
        end
        rcv_run--;
        rcv_ready = rcv_level;
      end
    endcase
    if (rcv_valid && !rcv_ready) rcv_stalled++;
    rcv_valid_seen = rcv_valid;
    rcv_ready_driven = rcv_ready;
    if (scan_en) scan_in = rand32();
  endtask

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk_core);
      cycle++;
      #1;
      core_step();
      ->core_tick;
    end
  end

  task automatic wait_cycles(input int n);
    repeat (n) @(core_tick);
  endtask

  task automatic mics(input int mode0, input int mode1);
    mic_mode[0] = mode0;
    mic_mode[1] = mode1;
  endtask

  // RING SIDE
  // Bytes are driven 20 ns after a rising edge of ring_clk and the node's
  // output is read at the same point, one cycle after the byte it carries.
  event     ring_step;
  semaphore ring_lock;
  int       ring_resets;
  int       ring_done;
  int       ring_busy;
  int       ring_in_reset;
  int       ring_lost;
  int       ring_timeouts;
  bit       ring_check;                 // reads must return the expected value

  initial begin
    forever begin
      @(posedge ring_clk);
      #20;
      ->ring_step;
    end
  end

  task automatic ring_idle(input int n);
    repeat (n) begin
      @(ring_step);
      ring_in_sof = 0;
      ring_in_data = rand32();
    end
  endtask

  // One frame, and what came out one cycle behind it. Another frame, cut
  // short after cut bytes, may go just ahead of it.
  task automatic ring_frame(input logic [63:0] frame, input int cut, input logic [63:0] other,
                            output logic [63:0] answer, output bit answered);
    int resets;
    resets = ring_resets;
    answered = 0;
    answer = '0;
    for (int i = -cut; i <= 8; i++) begin
      @(ring_step);
      if (i > 0) begin
        answer[71 - 8 * i -: 8] = ring_out_data;
        if (i == 1) answered = ring_out_sof === 1'b1;
      end
      if (i < 0) begin
        ring_in_sof = i == -cut;
        ring_in_data = other[63 - 8 * (i + cut) -: 8];
      end else begin
        ring_in_sof = i == 0;
        ring_in_data = i < 8 ? frame[63 - 8 * i -: 8] : rand32();
      end
    end
    if (ring_resets != resets || !rst_ring_n) answered = 0;
  endtask

  function automatic logic [63:0] make_frame(input bit [3:0] node, input bit write, input bit memory,
                                             input bit [2:0] select, input bit [7:0] addr, input bit [31:0] data);
    return {node, write, memory, 2'b00, 5'b00000, select, addr, data, 8'h00};
  endfunction

  // An access, repeated until it is answered done. The first frame may
  // follow a frame cut short after cut bytes.
  task automatic ring_access(input bit write, input bit memory, input bit [2:0] select, input bit [7:0] addr,
                             input bit [31:0] data, output bit [31:0] read_data, output int result,
                             input int cut = 0);
    logic [63:0] frame;
    logic [63:0] other;
    logic [63:0] answer;
    bit answered;
    real start;
    frame = make_frame(NODE, write, memory, select, addr, write ? data : rand32());
    other = make_frame(rand_range(0, 1) ? NODE : 4'(rand32()), rand32(), rand32(), rand32(), rand32(), rand32());
    read_data = '0;
    start = $realtime;
    ring_lock.get(1);
    forever begin
      ring_frame(frame, cut, other, answer, answered);
      cut = 0;
      if (!answered) begin
        ring_lost++;
      end else if (answer[7:0] === ST_DONE) begin
        ring_done++;
        read_data = answer[39:8];
        result = RES_DONE;
        break;
      end else if (answer[7:0] === ST_BUSY) begin
        ring_busy++;
      end else if (answer[7:0] === ST_RESET) begin
        ring_in_reset++;
      end
      if ($realtime - start > 400000.0) begin
        $display("ring access %h not done after 400 us, last answer %h (%0.1f ns)", frame, answer, $realtime);
        ring_timeouts++;
        result = RES_TIMEOUT;
        break;
      end
      ring_idle(rand_range(0, 2));
    end
    ring_lock.put(1);
  endtask

  task automatic access_ok(input bit write, input bit memory, input bit [2:0] select, input bit [7:0] addr,
                           input bit [31:0] data, output bit [31:0] read_data);
    int result;
    ring_access(write, memory, select, addr, data, read_data, result);
    if (result != RES_DONE) begin
      fail($sformatf("%s of %s %0d word %h not done", write ? "write" : "read", memory ? "memory" : "register",
                     select, addr));
    end
  endtask

  task automatic reg_write(input bit [7:0] addr, input bit [31:0] data);
    bit [31:0] unused;
    access_ok(1, 0, 3'd0, addr, data, unused);
  endtask

  task automatic reg_expect(input bit [7:0] addr, input bit [31:0] value);
    bit [31:0] data;
    access_ok(0, 0, 3'd0, addr, 32'h0, data);
    if (ring_check && data !== value) begin
      fail($sformatf("register %h reads %h, expected %h", addr, data, value));
    end
  endtask

  task automatic reg_read(input bit [7:0] addr, output bit [31:0] data);
    access_ok(0, 0, 3'd0, addr, 32'h0, data);
  endtask

  task automatic mem_write(input bit [2:0] select, input bit [7:0] addr, input bit [31:0] data);
    bit [31:0] unused;
    access_ok(1, 1, select, addr, data, unused);
  endtask

  task automatic mem_expect(input bit [2:0] select, input bit [7:0] addr, input bit [31:0] value);
    bit [31:0] data;
    access_ok(0, 1, select, addr, 32'h0, data);
    if (ring_check && data !== value) begin
      fail($sformatf("memory %0d word %h reads %h, expected %h", select, addr, data, value));
    end
  endtask

  // BACKGROUND RING TRAFFIC
  // Random accesses that leave the tables as loaded: register reads and
  // writes, memory reads, writes to the state memories, frames for other
  // nodes and frames cut short. Answers are not checked here, since resets
  // may cut them off.
  bit traffic_on;
  bit traffic_running;

  task automatic random_access();
    bit [31:0] data;
    int result;
    logic [63:0] answer;
    bit answered;
    case (rand_range(0, 9))
      0, 1, 2: ring_access(0, 0, 3'd0, rand_range(0, 9), 32'h0, data, result);
      3: ring_access(1, 0, 3'd0, rand_range(2, 5), rand32(), data, result);
      4: ring_access(1, 0, 3'd0, REG_STATUS, 32'h4, data, result);
      5, 6: ring_access(0, 1, rand_range(0, 7), rand32(), 32'h0, data, result);
      7: ring_access(1, 1, 3'(rand_range(0, 2) == 0 ? 0 : rand_range(3, 7)), rand32(), rand32(), data, result);
      8: begin
        ring_lock.get(1);
        ring_frame(make_frame(4'(rand_range(2, 15)), rand32(), rand32(), rand32(), rand32(), rand32()), 0, '0,
                   answer, answered);
        ring_lock.put(1);
      end
      default: ring_access(0, 0, 3'd0, rand_range(0, 7), 32'h0, data, result, rand_range(1, 7));
    endcase
  endtask

  task automatic traffic_start();
    traffic_on = 1;
    if (traffic_running) return;
    traffic_running = 1;
    fork
      begin
        while (traffic_on) begin
          random_access();
          ring_idle(rand_range(0, 40));
        end
        traffic_running = 0;
      end
    join_none
  endtask

  task automatic traffic_stop();
    traffic_on = 0;
    wait (!traffic_running);
  endtask

  // RESETS
  // A core reset is asserted at a random point of the clk_core cycle. No
  // reset is shorter than the minimum of 320 ns.
  int core_resets;

  task automatic core_reset(input real length_ns);
    #(rand_real(0.0, period_ns));
    rst_core_n = 0;
    core_resets++;
    #(length_ns);
    rst_core_n = 1;
    release_cycle = cycle;
  endtask

  task automatic ring_reset(input real length_ns);
    rst_ring_n = 0;
    ring_resets++;
    #(length_ns);
    rst_ring_n = 1;
  endtask

  task automatic both_resets(input real length_ns, input real ring_offset_ns, input real ring_length_ns);
    fork
      core_reset(length_ns);
      begin
        #(ring_offset_ns);
        ring_reset(ring_length_ns);
      end
    join
  endtask

  function automatic real reset_length(input int n);
    return n % 3 == 0 ? MIN_RESET_NS : rand_real(MIN_RESET_NS, 4000.0);
  endfunction

  task automatic wait_clear_done();
    bit [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 200);
    if (status[0] !== 1'b1) fail("STATUS never showed the memory clear done");
  endtask

  // BRING-UP
  task automatic load_tables();
    for (int i = 0; i < 144; i++) mem_write(MEM_COEF, i, coef[i]);
    for (int i = 0; i < 256; i++) mem_write(MEM_CURVE, i, curve[i]);
    for (int a = 0; a < 5; a++) reg_write(REG_CTRL + a, params[a]);
  endtask

  task automatic bring_up();
    wait_clear_done();
    for (int a = 0; a < 8; a++) reg_expect(a, a == REG_STATUS ? 32'h1 : reg_default(a));
    load_tables();
  endtask

  task automatic drain();
    traffic_stop();
    mics(MIC_OFF, MIC_OFF);
    rcv_mode = RCV_ON;
    scan_en = 0;
    wait_cycles(4 * FRAME_CYCLES);
  endtask

  // TESTS

  // Shift in both test modes over running traffic, with resets inside it.
  task automatic test_shift();
    bring_up();
    mic_interval = '{150, 170};
    mics(MIC_PACED, MIC_PACED);
    rcv_mode = RCV_RANDOM;
    rcv_percent = 70;
    traffic_start();
    for (int mode = 0; mode < 2; mode++) begin
      @(core_tick);
      test_mode = mode;
      for (int n = 0; n < 8; n++) begin
        wait_cycles(rand_range(50, 2500));
        scan_en = 1;
        wait_cycles(n % 2 ? rand_range(1, 40) : rand_range(500, 4000));
        scan_en = 0;
      end
      @(core_tick);
      scan_en = 1;
      core_reset(reset_length(mode));
      wait_cycles(rand_range(1, 600));
      ring_reset(MIN_RESET_NS);
      wait_cycles(rand_range(100, 3000));
      scan_en = 0;
      wait_cycles(2000);
    end
    test_mode = 0;
    drain();
    if (shift_transfers == 0) fail("no transfer during shift");
  endtask

  // Core resets in mid-traffic, then one in each step of a ring access.
  task automatic test_core_reset();
    bring_up();
    mic_percent = '{60, 45};
    mics(MIC_RANDOM, MIC_RANDOM);
    rcv_mode = RCV_RUNS;
    traffic_start();
    for (int n = 0; n < 24; n++) begin
      wait_cycles(rand_range(100, 3 * FRAME_CYCLES));
      core_reset(reset_length(n));
    end
    traffic_stop();
    for (int step = 0; step < 100; step++) begin
      wait_cycles(rand_range(300, 600));
      fork
        begin
          bit [31:0] data;
          int result;
          ring_access(step % 2, step % 4 == 3, 3'd3, 8'h02, rand32(), data, result);
        end
        begin
          @(ring_step);
          #(real'(step) * 13.3);
          core_reset(MIN_RESET_NS);
        end
      join
    end
    drain();
  endtask

  // Ring resets alone, in mid-traffic and through the steps of an access.
  task automatic test_ring_reset();
    bring_up();
    mic_interval = '{90, 90};
    mics(MIC_PACED, MIC_PACED);
    rcv_mode = RCV_RANDOM;
    rcv_percent = 50;
    traffic_start();
    for (int n = 0; n < 24; n++) begin
      wait_cycles(rand_range(100, 2 * FRAME_CYCLES));
      #(rand_real(0.0, RING_PERIOD));
      ring_reset(reset_length(n));
    end
    traffic_stop();
    for (int step = 0; step < 40; step++) begin
      ring_idle(rand_range(2, 6));
      fork
        begin
          bit [31:0] data;
          int result;
          ring_access(step % 2, step % 3 == 0, 3'd5, rand32(), rand32(), data, result);
        end
        begin
          @(ring_step);
          #(real'(step) * 23.0);
          ring_reset(MIN_RESET_NS);
        end
      join
    end
    drain();
  endtask

  // Both resets together, in either order and at once.
  task automatic test_both_resets();
    bring_up();
    mic_percent = '{80, 80};
    mics(MIC_RANDOM, MIC_BURST);
    rcv_mode = RCV_RUNS;
    traffic_start();
    for (int n = 0; n < 32; n++) begin
      wait_cycles(rand_range(100, 3 * FRAME_CYCLES));
      case (n % 4)
        0: both_resets(MIN_RESET_NS, 0.0, MIN_RESET_NS);
        1: both_resets(reset_length(n), rand_real(0.0, 300.0), reset_length(n + 1));
        2: fork
             ring_reset(reset_length(n));
             begin
               #(rand_real(0.0, 300.0));
               core_reset(reset_length(n + 2));
             end
           join
        default: both_resets(rand_real(MIN_RESET_NS, 2000.0), rand_real(0.0, 2000.0), MIN_RESET_NS);
      endcase
    end
    drain();
  endtask

  // A microphone sample and a ring access around the end of the memory
  // clear, in functional and test mode.
  task automatic test_clear_edge();
    int offset;
    int taken;
    int first [2];
    int last_refused [2];
    bring_up();
    rcv_mode = RCV_ON;
    mics(MIC_OFF, MIC_OFF);
    first = '{0, 0};
    last_refused = '{0, 0};
    for (int n = 0; n < 40; n++) begin
      @(core_tick);
      test_mode = n >= 20;
      core_reset(MIN_RESET_NS);
      offset = (test_mode ? 0 : 2) + CLEAR_CYCLES - 8 + n % 20;
      while (cycle < release_cycle + offset) @(core_tick);
      taken = mic_taken[0] + mic_taken[1];
      mics(n % 3 == 2 ? MIC_OFF : MIC_BURST, n % 3 == 1 ? MIC_OFF : MIC_BURST);
      @(core_tick);
      mics(MIC_OFF, MIC_OFF);
      wait_cycles(40);
      if (mic_taken[0] + mic_taken[1] == taken) begin
        last_refused[test_mode] = offset;
      end else if (first[test_mode] == 0) begin
        first[test_mode] = offset;
      end
    end
    $display("samples offered once after a core reset: first taken %0d cycles after the release, last refused %0d (test mode %0d and %0d)",
             first[0], last_refused[0], first[1], last_refused[1]);
    for (int mode = 0; mode < 2; mode++) begin
      if (first[mode] == 0 || last_refused[mode] != first[mode] - 1) begin
        fail($sformatf("the offers did not straddle the rise of ready in test mode %0d", mode));
      end
    end
    test_mode = 0;
    for (int n = 0; n < 100; n++) begin
      @(core_tick);
      core_reset(MIN_RESET_NS);
      #(real'(CLEAR_CYCLES) * period_ns - 1200.0 + real'(n) * (period_ns + 0.37));
      begin
        bit [31:0] data;
        int result;
        ring_access(n % 2, 0, 3'd0, REG_STATUS, 32'h0, data, result);
      end
    end
    mic_interval = '{100, 100};
    mics(MIC_PACED, MIC_PACED);
    wait_cycles(3 * FRAME_CYCLES);
    drain();
  endtask

  // Bursts that fill both halves of the input buffer, together and with one
  // microphone ahead of the other.
  task automatic test_burst();
    int blocked [2];
    bring_up();
    rcv_mode = RCV_OFF;
    mics(MIC_BURST, MIC_BURST);
    wait_cycles(8 * FRAME_CYCLES);
    blocked = mic_blocked;
    rcv_mode = RCV_ON;
    wait_cycles(4 * FRAME_CYCLES);
    mics(MIC_BURST, MIC_OFF);
    wait_cycles(2 * FRAME_CYCLES);
    mics(MIC_OFF, MIC_BURST);
    wait_cycles(2 * FRAME_CYCLES);
    mic_percent = '{95, 30};
    mics(MIC_BURST, MIC_RANDOM);
    rcv_mode = RCV_RANDOM;
    rcv_percent = 20;
    wait_cycles(6 * FRAME_CYCLES);
    drain();
    if (blocked[0] < 1000 || blocked[1] < 1000) begin
      fail($sformatf("input back-pressure too short: %0d and %0d cycles", blocked[0], blocked[1]));
    end
  endtask

  // Receiver back-pressure: long stalls, toggling and random ready.
  task automatic test_rcv_stall();
    bit [31:0] data;
    bring_up();
    mic_interval = '{40, 40};
    mics(MIC_PACED, MIC_PACED);
    rcv_mode = RCV_OFF;
    wait_cycles(6 * FRAME_CYCLES);
    reg_read(REG_FRAMES, data);
    mem_expect(MEM_CURVE, 8'd17, curve[17]);
    rcv_mode = RCV_ON;
    wait_cycles(1000);
    for (int n = 0; n < 3000; n++) begin
      @(core_tick);
      rcv_mode = n % 2 ? RCV_ON : RCV_OFF;
    end
    rcv_mode = RCV_RANDOM;
    rcv_percent = 25;
    wait_cycles(4 * FRAME_CYCLES);
    rcv_mode = RCV_RUNS;
    traffic_start();
    wait_cycles(20 * FRAME_CYCLES);
    drain();
    if (rcv_stalled < 10000) fail($sformatf("receiver stalled only %0d cycles", rcv_stalled));
  endtask

  // Memory window between frames and during one.
  task automatic test_ring_mem();
    bit [31:0] data;
    bit [31:0] status;
    int busy;
    bring_up();
    for (int select = 0; select < 8; select++) begin
      for (int n = 0; n < 4; n++) begin
        bit [7:0] addr;
        addr = rand32();
        data = select == MEM_COEF ? coef[addr % 144] : select == MEM_CURVE ? curve[addr] : rand32();
        if (select == MEM_COEF) addr = addr % 144;
        mem_write(select, addr, data);
        mem_expect(select, addr, data);
      end
    end
    mic_interval = '{60, 60};
    mics(MIC_PACED, MIC_PACED);
    rcv_mode = RCV_ON;
    for (int n = 0; n < 12; n++) begin
      do reg_read(REG_STATUS, status); while (!status[1]);
      busy = ring_busy;
      if (n % 2) begin
        mem_expect(MEM_CURVE, 8'(n), curve[n]);
      end else begin
        mem_write(3'(rand_range(3, 7)), rand32(), rand32());
      end
      if (ring_busy - busy < 3) fail("memory access during a frame was not held off");
    end
    mic_percent = '{90, 90};
    mics(MIC_RANDOM, MIC_RANDOM);
    for (int n = 0; n < 40; n++) begin
      mem_expect(MEM_COEF, 8'(n), coef[n]);
      ring_idle(rand_range(0, 30));
    end
    drain();
  endtask

  // Register writes and reads, the clip flag and its clear.
  task automatic test_regs();
    bit [31:0] value [8];
    bit [31:0] data;
    wait_clear_done();
    for (int a = 0; a < 8; a++) value[a] = reg_default(a);
    for (int n = 0; n < 60; n++) begin
      bit [7:0] addr;
      addr = n % 3 == 2 ? rand32() : rand_range(0, 7);
      data = rand32();
      if (n % 2) begin
        reg_write(addr, data);
        if (addr >= 1 && addr <= 5) value[addr] = data & reg_mask(addr);
      end
      if (addr <= 5) reg_expect(addr, value[addr]);
      if (addr > 7) reg_expect(addr, 32'h0);
    end
    ring_check = 0;
    load_tables();
    mic_interval = '{30, 30};
    mics(MIC_PACED, MIC_PACED);
    rcv_mode = RCV_RANDOM;
    rcv_percent = 80;
    for (int n = 0; n < 40; n++) begin
      mic_shift = n % 8 < 4 ? 0 : 6;
      reg_read(REG_STATUS, data);
      if (n % 5 == 4) reg_write(REG_STATUS, 32'h4);
      reg_read(REG_FRAMES, data);
      reg_write(8'(rand_range(1, 5)), n % 2 ? params[n % 5] : rand32());
      ring_idle(rand_range(0, 60));
    end
    drain();
  endtask

  // Random valid and ready patterns, random ring traffic, now and then a
  // stretch of shift or a reset.
  task automatic test_random();
    bring_up();
    traffic_start();
    for (int n = 0; n < 100; n++) begin
      for (int m = 0; m < 2; m++) begin
        mic_mode[m] = rand_range(0, 3);
        mic_interval[m] = rand_range(1, 300);
        mic_percent[m] = rand_range(5, 100);
      end
      mic_shift = rand_range(0, 8);
      rcv_mode = rand_range(0, 3);
      rcv_percent = rand_range(5, 100);
      if (rand_range(0, 9) == 0) scan_en = 1;
      case (rand_range(0, 19))
        0: core_reset(reset_length(n));
        1: ring_reset(reset_length(n));
        default: ;
      endcase
      wait_cycles(rand_range(200, 5000));
      scan_en = 0;
    end
    drain();
  endtask

  // MAIN
  initial begin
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
    ring_check = 1;
    ring_lock = new(1);
    mic_mode = '{MIC_OFF, MIC_OFF};
    mic_interval = '{100, 100};
    mic_percent = '{50, 50};
    mic_shift = 3;
    rcv_mode = RCV_OFF;
    rcv_percent = 50;

    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.82;
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "build/hap12/src/tests/cases/workload";
    rng_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    void'(rand32());
    ring_phase_ns = rand_real(1.0, RING_PERIOD);
    $display("test %s seed %0d ring phase %0.1f ns", test_name, seed, ring_phase_ns);
    load_case();
    run_clocks();

    // watchdog
    fork
      begin
        #(60.0e6);
        $display("BENCH FAIL watchdog: test %s still running", test_name);
        $finish;
      end
    join_none

    // Both resets fall 1 ns after the start, so that every flip-flop sees them.
    #1;
    rst_core_n = 0;
    rst_ring_n = 0;
    #400;
    rst_core_n = 1;
    rst_ring_n = 1;

    case (test_name)
      "shift": test_shift();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_resets": test_both_resets();
      "clear_edge": test_clear_edge();
      "burst": test_burst();
      "rcv_stall": test_rcv_stall();
      "ring_mem": test_ring_mem();
      "regs": test_regs();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // SUMMARY
    $display("samples taken %0d and %0d, receiver samples %0d, %0d and %0d cycles of input back-pressure, %0d of receiver stall",
             mic_taken[0], mic_taken[1], rcv_taken, mic_blocked[0], mic_blocked[1], rcv_stalled);
    $display("ring accesses done %0d, busy answers %0d, core-in-reset answers %0d, unanswered frames %0d, timeouts %0d",
             ring_done, ring_busy, ring_in_reset, ring_lost, ring_timeouts);
    $display("resets: core %0d, ring %0d; shift cycles %0d with %0d transfers", core_resets, ring_resets,
             shift_cycles, shift_transfers);
    if (rcv_taken < 16) fail($sformatf("only %0d receiver samples", rcv_taken));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
