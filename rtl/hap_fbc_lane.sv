// Feedback canceller lane: 16-tap complex NLMS filter, one band per 40-cycle slot
module hap_fbc_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        go,           // cycle before the slot
  input  logic [4:0]  band,
  input  logic [3:0]  frame,
  input  logic [31:0] y,
  input  logic [31:0] u1,
  input  logic [31:0] pu,
  input  logic [3:0]  mu_f,
  input  logic        fbc_adapt,
  output logic        rq_valid,
  output logic [31:0] rq_data,
  input  logic [15:0] rc_r,
  input  logic [3:0]  rc_e,
  output logic [31:0] e_out,
  output logic [31:0] pu_out,
  output logic        read_bank,    // bank of the band now reading
  output logic        taps_req,
  output logic        taps_we,
  output logic [7:0]  taps_addr,
  output logic [31:0] taps_wdata,
  output logic        taps_bank,
  input  logic [31:0] taps_rdata,
  output logic        dly_req,
  output logic        dly_we,
  output logic [7:0]  dly_addr,
  output logic [31:0] dly_wdata,
  output logic        dly_bank,
  output logic        dly_data_bank,  // bank of the data on dly_rdata
  input  logic [31:0] dly_rdata
);

  localparam int SLOT = 40;
  localparam int SC_RECIP_REQ = 21;
  localparam int SC_RECIP_RES = 31;
  localparam int SC_ERROR = 36;
  localparam int MAX_GAP = 10;

  function automatic logic [15:0] sat16(input logic signed [39:0] value);
    if (value > 40'sd32767) begin
      sat16 = 16'h7fff;
    end else if (value < -40'sd32768) begin
      sat16 = 16'h8000;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  function automatic logic signed [24:0] mul_low(input logic [15:0] a, input logic [15:0] b);
    mul_low = $signed(a) * $signed({1'b0, b[7:0]});
  endfunction

  function automatic logic signed [23:0] mul_high(input logic [15:0] a, input logic [15:0] b);
    mul_high = $signed(a) * $signed(b[15:8]);
  endfunction

  // SLOT COUNTER
  logic       active;
  logic [5:0] slot_cycle;
  logic [4:0] band_q;
  logic [3:0] frame_q;
  logic [31:0] y_q;
  logic [31:0] u1_q;
  logic [31:0] pu_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      slot_cycle <= 6'd0;
    end else if (go) begin
      active <= 1'b1;
      slot_cycle <= 6'd0;
    end else if (active) begin
      if (slot_cycle == 6'(SLOT - 1)) begin
        active <= 1'b0;
      end
      slot_cycle <= slot_cycle + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_q <= 5'd0;
      frame_q <= 4'd0;
    end else if (go) begin
      band_q <= band;
      frame_q <= frame;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      y_q <= y;
      u1_q <= u1;
      pu_q <= pu;
    end
  end

  assign read_bank = band_q[0];

  // READ AND DELAY-LINE REQUESTS
  // Requests are registered, so they are formed for the next cycle of the
  // slot. The delay line is read on even cycles 0 to 30, takes u_1 on cycle
  // 25, and gives the previous band's u_2 to u_16 back to its update on odd
  // cycles 35 to 63, three cycles ahead of each use.
  localparam int SC_U1_WRITE = 25;
  localparam int SC_REREAD = 34;

  logic       next_active;
  logic [5:0] next_cycle;
  logic [4:0] next_band;
  logic [3:0] next_frame;
  logic [3:0] next_slot;
  logic       rd_req_q;
  logic [7:0] rd_addr_q;
  logic       rd_bank_q;
  logic       next_read;
  logic       next_u1_write;
  logic       reread_run;
  logic [4:0] reread_count;
  logic       reread_start;
  logic [4:0] reread_now;
  logic       next_reread;
  logic [3:0] reread_row;
  logic       reread_bank;
  logic [3:0] reread_slot;

  assign next_active = go || (active && slot_cycle != 6'(SLOT - 1));
  assign next_cycle = go ? 6'd0 : slot_cycle + 6'd1;
  assign next_band = go ? band : band_q;
  assign next_frame = go ? frame : frame_q;
  assign next_slot = next_frame - next_cycle[4:1] - 4'd1;
  assign next_read = next_active && !next_cycle[0] && next_cycle <= 6'd30;
  assign next_u1_write = next_active && next_cycle == 6'(SC_U1_WRITE);
  assign reread_start = active && slot_cycle == 6'(SC_REREAD);
  assign reread_now = reread_start ? 5'd0 : reread_count;
  assign next_reread = reread_start || (reread_run && !reread_count[0]);
  assign reread_slot = frame_q - reread_now[4:1] - 4'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reread_run <= 1'b0;
      reread_count <= 5'd0;
      reread_row <= 4'd0;
      reread_bank <= 1'b0;
    end else if (reread_start) begin
      reread_run <= 1'b1;
      reread_count <= 5'd1;
      reread_row <= band_q[4:1];
      reread_bank <= band_q[0];
    end else if (reread_run) begin
      if (reread_count == 5'd28) begin
        reread_run <= 1'b0;
      end
      reread_count <= reread_count + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req_q <= 1'b0;
      rd_addr_q <= 8'd0;
      rd_bank_q <= 1'b0;
      dly_req <= 1'b0;
      dly_we <= 1'b0;
      dly_addr <= 8'd0;
      dly_wdata <= 32'd0;
      dly_bank <= 1'b0;
    end else begin
      rd_req_q <= next_read;
      rd_addr_q <= {next_band[4:1], next_cycle[4:1]};
      rd_bank_q <= next_band[0];
      dly_req <= next_read || next_u1_write || next_reread;
      dly_we <= next_u1_write;
      dly_wdata <= u1_q;
      if (next_reread) begin
        dly_addr <= {reread_start ? band_q[4:1] : reread_row, reread_slot};
        dly_bank <= reread_start ? band_q[0] : reread_bank;
      end else if (next_u1_write) begin
        dly_addr <= {next_band[4:1], next_frame - 4'd1};
        dly_bank <= next_band[0];
      end else begin
        dly_addr <= {next_band[4:1], next_slot};
        dly_bank <= next_band[0];
      end
    end
  end

  // Bank of the delay-line data now arriving, for a single lane that reads
  // one bank and re-reads the other.
  logic [2:0] dly_read_banks;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dly_read_banks <= 3'd0;
    end else begin
      dly_read_banks <= {dly_read_banks[1:0], dly_bank};
    end
  end

  assign dly_data_bank = dly_read_banks[2];

  a_dly_one_access: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({next_read, next_u1_write, next_reread}))
    else $error("two delay-line accesses in one cycle");

  // MULTIPLIER ISSUE
  // One complex multiplier takes tap k times reference k on odd cycles 3 to
  // 33 and E times conj(u_k) for the previous band's update on even cycles
  // from 36. The step multiplier squares the newest and oldest reference on
  // cycles 0 and 4 and forms the step on odd cycles.
  logic        issue_product;
  logic        issue_first;
  logic        issue_last;
  logic        issue_square;
  logic        update_start;
  logic        update_run;
  logic [4:0]  update_count;
  logic        update_issue;
  logic [3:0]  update_index;
  logic [5:0]  update_valid;
  logic [31:0] ma;
  logic [31:0] mb;
  logic [31:0] u_old_q;
  logic [31:0] error_now;
  logic [31:0] error_q;
  logic [31:0] tap_buffer [16];

  assign issue_product = active && slot_cycle[0] && slot_cycle >= 6'd3 && slot_cycle <= 6'd33;
  assign issue_first = active && slot_cycle == 6'd3;
  assign issue_last = active && slot_cycle == 6'd33;
  assign issue_square = active && (slot_cycle == 6'd0 || slot_cycle == 6'd4);

  assign update_start = active && slot_cycle == 6'(SC_ERROR);
  assign update_issue = update_start || (update_run && !update_count[0]);
  assign update_index = update_start ? 4'd0 : update_count[4:1];

  always_comb begin
    ma = 32'd0;
    mb = 32'd0;
    if (issue_product) begin
      ma = taps_rdata;
      mb = issue_first ? u1_q : dly_rdata;
    end else if (update_issue) begin
      ma = update_start ? error_now : error_q;
      mb = update_start ? u1_q : dly_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (active && slot_cycle == 6'd3) begin
      u_old_q <= dly_rdata;
    end
  end

  // TAP BUFFER
  // Taps leave in the order they came, so the buffer is a shift register
  // read at its tail. A tap read in by the next band pushes the previous
  // band's tap out just after its update took it; with no next band, the
  // update itself shifts.
  logic tap_shift;

  assign tap_shift = issue_product || (update_valid[5] && !active);

  always_ff @(posedge clk) begin
    if (tap_shift) begin
      tap_buffer[0] <= taps_rdata;
      for (int i = 1; i < 16; i++) begin
        tap_buffer[i] <= tap_buffer[i-1];
      end
    end
  end

  // Tap k is updated every other cycle from cycle 36, while the next band of
  // the lane reads; the last band of a frame runs on with no slot.
  logic [3:0] wb_row;
  logic       wb_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_run <= 1'b0;
      update_count <= 5'd0;
      wb_row <= 4'd0;
      wb_bank <= 1'b0;
    end else if (update_start) begin
      update_run <= 1'b1;
      update_count <= 5'd1;
      wb_row <= band_q[4:1];
      wb_bank <= band_q[0];
    end else if (update_run) begin
      if (update_count == 5'd30) begin
        update_run <= 1'b0;
      end
      update_count <= update_count + 5'd1;
    end
  end

  // COMPLEX MULTIPLIER
  // Stage 1 partial products, stage 2 products; the combine follows in the
  // accumulator or in the update pipeline.
  logic signed [24:0] m1_rr_low;
  logic signed [23:0] m1_rr_high;
  logic signed [24:0] m1_ii_low;
  logic signed [23:0] m1_ii_high;
  logic signed [24:0] m1_ri_low;
  logic signed [23:0] m1_ri_high;
  logic signed [24:0] m1_ir_low;
  logic signed [23:0] m1_ir_high;
  logic signed [31:0] m2_rr;
  logic signed [31:0] m2_ii;
  logic signed [31:0] m2_ri;
  logic signed [31:0] m2_ir;
  logic [2:0] m1_tag;
  logic [2:0] m2_tag;
  logic [3:0] m1_index;
  logic [3:0] m2_index;

  // tag: product, first, last
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_tag <= 3'b000;
      m2_tag <= 3'b000;
    end else begin
      m1_tag <= {issue_product, issue_first, issue_last};
      m2_tag <= m1_tag;
    end
  end

  always_ff @(posedge clk) begin
    m1_index <= update_index;
    m2_index <= m1_index;

    m1_rr_low <= mul_low(ma[15:0], mb[15:0]);
    m1_rr_high <= mul_high(ma[15:0], mb[15:0]);
    m1_ii_low <= mul_low(ma[31:16], mb[31:16]);
    m1_ii_high <= mul_high(ma[31:16], mb[31:16]);
    m1_ri_low <= mul_low(ma[15:0], mb[31:16]);
    m1_ri_high <= mul_high(ma[15:0], mb[31:16]);
    m1_ir_low <= mul_low(ma[31:16], mb[15:0]);
    m1_ir_high <= mul_high(ma[31:16], mb[15:0]);

    m2_rr <= $signed({m1_rr_high, 8'd0}) + 32'(m1_rr_low);
    m2_ii <= $signed({m1_ii_high, 8'd0}) + 32'(m1_ii_low);
    m2_ri <= $signed({m1_ri_high, 8'd0}) + 32'(m1_ri_low);
    m2_ir <= $signed({m1_ir_high, 8'd0}) + 32'(m1_ir_low);
  end

  // ACCUMULATE
  // The loop starts from Y * 2^14 + 2^13 - 1 and subtracts every product, so
  // acc / 2^14 is already Y - rnd(sum, 14) and the error needs no adder. The
  // complex combine rides in the loop as a third operand.
  logic signed [39:0] acc_re;
  logic signed [39:0] acc_im;
  logic signed [39:0] acc_base_re;
  logic signed [39:0] acc_base_im;

  assign acc_base_re = m2_tag[1] ? {{10{y_q[15]}}, y_q[15:0], 14'h1fff} : acc_re;
  assign acc_base_im = m2_tag[1] ? {{10{y_q[31]}}, y_q[31:16], 14'h1fff} : acc_im;

  always_ff @(posedge clk) begin
    if (m2_tag[2]) begin
      acc_re <= acc_base_re - 40'(m2_rr) + 40'(m2_ii);
      acc_im <= acc_base_im - 40'(m2_ri) - 40'(m2_ir);
    end
  end

  // ERROR
  assign error_now = {sat16(40'($signed(acc_im[39:14]))), sat16(40'($signed(acc_re[39:14])))};

  always_ff @(posedge clk) begin
    if (update_start) begin
      error_q <= error_now;
    end
  end

  assign e_out = error_q;

  // STEP FACTORS
  logic [15:0] step_r;
  logic [3:0]  step_e;
  logic [4:0]  step_shift;

  always_ff @(posedge clk) begin
    if (active && slot_cycle == 6'(SC_RECIP_RES)) begin
      step_r <= rc_r;
      step_e <= rc_e;
    end
  end

  assign step_shift = 5'd15 + {1'b0, mu_f} - {1'b0, step_e};

  // UPDATE COMBINE
  // G = E * conj(u_k), rounded to 17 bits by adding 2^15 before the cut.
  logic signed [32:0] g_re_full;
  logic signed [32:0] g_im_full;
  logic signed [16:0] g_re;
  logic signed [16:0] g_im;
  logic [3:0] u3_index;

  assign g_re_full = 33'(m2_rr) + 33'(m2_ii) + 33'sh8000;
  assign g_im_full = 33'(m2_ir) - 33'(m2_ri) + 33'sh8000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 6'd0;
    end else begin
      update_valid <= {update_valid[4:0], update_issue};
    end
  end

  always_ff @(posedge clk) begin
    g_re <= g_re_full[32:16];
    g_im <= g_im_full[32:16];
    u3_index <= m2_index;
  end

  // STEP MULTIPLIER
  // Two real products: the squares |u|^2 or G times r.
  logic signed [16:0] sa0;
  logic signed [16:0] sb0;
  logic signed [16:0] sa1;
  logic signed [16:0] sb1;
  logic signed [25:0] s1_0_low;
  logic signed [25:0] s1_0_high;
  logic signed [25:0] s1_1_low;
  logic signed [25:0] s1_1_high;
  logic signed [33:0] s2_0;
  logic signed [33:0] s2_1;
  logic [4:0] s1_shift;
  logic [4:0] s2_shift;
  logic [3:0] s1_index;
  logic [3:0] s2_index;
  logic [31:0] square_source;

  assign square_source = slot_cycle == 6'd0 ? u1_q : u_old_q;

  always_comb begin
    if (issue_square) begin
      sa0 = 17'($signed(square_source[15:0]));
      sb0 = 17'($signed(square_source[15:0]));
      sa1 = 17'($signed(square_source[31:16]));
      sb1 = 17'($signed(square_source[31:16]));
    end else begin
      sa0 = g_re;
      sb0 = $signed({1'b0, step_r});
      sa1 = g_im;
      sb1 = $signed({1'b0, step_r});
    end
  end

  always_ff @(posedge clk) begin
    s1_0_low <= sa0 * $signed({1'b0, sb0[7:0]});
    s1_0_high <= sa0 * $signed(sb0[16:8]);
    s1_1_low <= sa1 * $signed({1'b0, sb1[7:0]});
    s1_1_high <= sa1 * $signed(sb1[16:8]);
    s1_shift <= step_shift;
    s1_index <= u3_index;

    s2_0 <= $signed({s1_0_high, 8'd0}) + 34'(s1_0_low);
    s2_1 <= $signed({s1_1_high, 8'd0}) + 34'(s1_1_low);
    s2_shift <= s1_shift;
    s2_index <= s1_index;
  end

  // REFERENCE POWER
  logic [31:0] square_sum;
  logic signed [32:0] power_new;
  logic signed [32:0] power_delta;
  logic [32:0] pu_next;
  logic [3:0]  power_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_step <= 4'd0;
    end else begin
      power_step <= {power_step[2:0], active && slot_cycle == 6'd4};
    end
  end

  always_ff @(posedge clk) begin
    square_sum <= s2_0[31:0] + s2_1[31:0];
    if (active && slot_cycle == 6'd3) begin
      power_new <= 33'(square_sum >> 4);
    end
    if (power_step[2]) begin
      power_delta <= power_new - 33'(square_sum >> 4);
    end
    if (power_step[3]) begin
      pu_next <= {1'b0, pu_q} + power_delta;
    end
  end

  assign pu_out = pu_next[31:0];
  assign rq_valid = active && slot_cycle == 6'(SC_RECIP_REQ);
  assign rq_data = pu_next[31:0];

  // TAP UPDATE
  // w + rnd(x, s) = (2w + 1 + floor(x / 2^(s-1))) / 2, so the second rounding
  // rides on the coefficient add. The shift travels with the product because
  // the next band's reciprocal arrives while the last tap is in flight.
  logic signed [33:0] step_re;
  logic signed [33:0] step_im;
  logic [3:0]  u6_index;
  logic signed [34:0] sum_re;
  logic signed [34:0] sum_im;
  logic [31:0] tap_old;
  logic [31:0] tap_new;

  always_ff @(posedge clk) begin
    step_re <= s2_0 >>> s2_shift;
    step_im <= s2_1 >>> s2_shift;
    u6_index <= s2_index;
  end

  assign tap_old = tap_buffer[15];
  assign sum_re = 35'(step_re) + 35'($signed({tap_old[15:0], 1'b1}));
  assign sum_im = 35'(step_im) + 35'($signed({tap_old[31:16], 1'b1}));

  always_comb begin
    if (fbc_adapt) begin
      tap_new[15:0] = sat16(40'(sum_re >>> 1));
      tap_new[31:16] = sat16(40'(sum_im >>> 1));
    end else begin
      tap_new = tap_old;
    end
  end

  // TAP WRITE-BACK
  logic        wr_req_q;
  logic [7:0]  wr_addr_q;
  logic [31:0] wr_data_q;
  logic        wr_bank_q;
  logic        wr_first_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_req_q <= 1'b0;
      wr_addr_q <= 8'd0;
      wr_data_q <= 32'd0;
      wr_bank_q <= 1'b0;
      wr_first_q <= 1'b0;
    end else begin
      wr_req_q <= update_valid[5];
      wr_addr_q <= {wb_row, u6_index};
      wr_data_q <= tap_new;
      wr_bank_q <= wb_bank;
      wr_first_q <= update_valid[5] && u6_index == 4'd0;
    end
  end

  // TAP PORT
  assign taps_req = rd_req_q || wr_req_q;
  assign taps_we = wr_req_q;
  assign taps_addr = wr_req_q ? wr_addr_q : rd_addr_q;
  assign taps_wdata = wr_data_q;
  assign taps_bank = wr_req_q ? wr_bank_q : rd_bank_q;

  // CYCLE RULES
  // The last tap product is the cycle after its partial products are formed
  // (slot cycle 34); the first write-back is presented at slot cycle 43.
  logic       last_product;
  logic       gap_open;
  logic [4:0] gap;
  logic [5:0] slot_length;

  assign last_product = m1_tag[2] && m1_tag[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_open <= 1'b0;
      gap <= 5'd0;
      slot_length <= 6'd0;
    end else begin
      if (last_product) begin
        gap_open <= 1'b1;
        gap <= 5'd1;
      end else if (wr_first_q) begin
        gap_open <= 1'b0;
      end else if (gap_open && gap != 5'd31) begin
        gap <= gap + 5'd1;
      end
      if (go) begin
        slot_length <= 6'd1;
      end else if (slot_length != 6'd0 && slot_length != 6'd63) begin
        slot_length <= slot_length + 6'd1;
      end
    end
  end

  a_slot_length: assert property (@(posedge clk) disable iff (!rst_n)
    go && active |-> slot_length == 6'(SLOT))
    else $error("canceller slot is not %0d cycles", SLOT);

  a_writeback_gap: assert property (@(posedge clk) disable iff (!rst_n)
    wr_first_q |-> gap_open && gap <= 5'(MAX_GAP))
    else $error("first tap write-back more than %0d cycles after the last tap product", MAX_GAP);

  a_multiplier_one_use: assert property (@(posedge clk) disable iff (!rst_n)
    !(issue_product && update_issue) && !(issue_square && update_valid[2]))
    else $error("two operations on one lane multiplier in the same cycle");

  a_taps_one_access: assert property (@(posedge clk) disable iff (!rst_n)
    !(rd_req_q && wr_req_q))
    else $error("tap read and write-back in the same cycle");

endmodule
