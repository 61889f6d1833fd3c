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
  input  logic [31:0] dly_rdata
);

  localparam int SLOT = 40;
  localparam int SC_RECIP_REQ = 21;
  localparam int SC_RECIP_RES = 31;
  localparam int SC_ERROR = 37;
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
  // Requests are registered, so they are formed for the next cycle of the slot.
  logic       next_active;
  logic [5:0] next_cycle;
  logic [4:0] next_band;
  logic [3:0] next_frame;
  logic       rd_req_q;
  logic [7:0] rd_addr_q;
  logic       rd_bank_q;
  logic [3:0] next_slot;

  assign next_active = go || (active && slot_cycle != 6'(SLOT - 1));
  assign next_cycle = go ? 6'd0 : slot_cycle + 6'd1;
  assign next_band = go ? band : band_q;
  assign next_frame = go ? frame : frame_q;
  assign next_slot = next_frame - next_cycle[4:1] - 4'd1;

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
      rd_req_q <= next_active && !next_cycle[0] && next_cycle <= 6'd30;
      rd_addr_q <= {next_band[4:1], next_cycle[4:1]};
      rd_bank_q <= next_band[0];
      dly_req <= next_active && next_cycle <= 6'd30 && (!next_cycle[0] || next_cycle == 6'd1);
      dly_we <= next_cycle == 6'd1;
      dly_addr <= {next_band[4:1], next_slot};
      dly_wdata <= u1_q;
      dly_bank <= next_band[0];
    end
  end

  // PRODUCT PIPELINE ISSUE
  // Odd cycles 3 to 33 carry tap k times reference k; cycles 0 and 4 square
  // the newest and the oldest reference for the power update.
  logic        issue_product;
  logic        issue_first;
  logic        issue_last;
  logic        issue_square_new;
  logic        issue_square_old;
  logic [31:0] pa;
  logic [31:0] pb;
  logic [31:0] u_old_q;
  logic [3:0]  issue_index;
  logic [31:0] tap_buffer [16];
  logic [31:0] ref_buffer [16];

  assign issue_product = active && slot_cycle[0] && slot_cycle >= 6'd3 && slot_cycle <= 6'd33;
  assign issue_first = active && slot_cycle == 6'd3;
  assign issue_last = active && slot_cycle == 6'd33;
  assign issue_square_new = active && slot_cycle == 6'd0;
  assign issue_square_old = active && slot_cycle == 6'd4;
  assign issue_index = slot_cycle[4:1] - 4'd1;

  always_comb begin
    pa = 32'd0;
    pb = 32'd0;
    if (issue_product) begin
      pa = taps_rdata;
      pb = issue_first ? u1_q : dly_rdata;
    end else if (issue_square_new) begin
      pa = u1_q;
      pb = u1_q;
    end else if (issue_square_old) begin
      pa = u_old_q;
      pb = u_old_q;
    end
  end

  always_ff @(posedge clk) begin
    if (active && slot_cycle == 6'd3) begin
      u_old_q <= dly_rdata;
    end
    if (issue_product) begin
      tap_buffer[issue_index] <= taps_rdata;
      ref_buffer[issue_index] <= pb;
    end
  end

  // PRODUCT PIPELINE
  // Stage 1 partial products, stage 2 products, stage 3 complex combine.
  logic signed [24:0] p1_rr_low;
  logic signed [23:0] p1_rr_high;
  logic signed [24:0] p1_ii_low;
  logic signed [23:0] p1_ii_high;
  logic signed [24:0] p1_ri_low;
  logic signed [23:0] p1_ri_high;
  logic signed [24:0] p1_ir_low;
  logic signed [23:0] p1_ir_high;
  logic signed [31:0] p2_rr;
  logic signed [31:0] p2_ii;
  logic signed [31:0] p2_ri;
  logic signed [31:0] p2_ir;
  logic signed [32:0] p3_re;
  logic signed [32:0] p3_im;
  logic [2:0] p1_kind;
  logic [2:0] p2_kind;
  logic [2:0] p3_kind;
  logic [2:0] p1_mark;
  logic [2:0] p2_mark;
  logic [2:0] p3_mark;

  // kind: product, new square, old square; mark: first, last, conjugate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_kind <= 3'b000;
      p2_kind <= 3'b000;
      p3_kind <= 3'b000;
      p1_mark <= 3'b000;
      p2_mark <= 3'b000;
      p3_mark <= 3'b000;
    end else begin
      p1_kind <= {issue_product, issue_square_new, issue_square_old};
      p2_kind <= p1_kind;
      p3_kind <= p2_kind;
      p1_mark <= {issue_first, issue_last, issue_square_new || issue_square_old};
      p2_mark <= p1_mark;
      p3_mark <= p2_mark;
    end
  end

  always_ff @(posedge clk) begin
    p1_rr_low <= mul_low(pa[15:0], pb[15:0]);
    p1_rr_high <= mul_high(pa[15:0], pb[15:0]);
    p1_ii_low <= mul_low(pa[31:16], pb[31:16]);
    p1_ii_high <= mul_high(pa[31:16], pb[31:16]);
    p1_ri_low <= mul_low(pa[15:0], pb[31:16]);
    p1_ri_high <= mul_high(pa[15:0], pb[31:16]);
    p1_ir_low <= mul_low(pa[31:16], pb[15:0]);
    p1_ir_high <= mul_high(pa[31:16], pb[15:0]);

    p2_rr <= $signed({p1_rr_high, 8'd0}) + 32'(p1_rr_low);
    p2_ii <= $signed({p1_ii_high, 8'd0}) + 32'(p1_ii_low);
    p2_ri <= $signed({p1_ri_high, 8'd0}) + 32'(p1_ri_low);
    p2_ir <= $signed({p1_ir_high, 8'd0}) + 32'(p1_ir_low);

    if (p2_mark[0]) begin
      p3_re <= 33'(p2_rr) + 33'(p2_ii);
      p3_im <= 33'(p2_ir) - 33'(p2_ri);
    end else begin
      p3_re <= 33'(p2_rr) - 33'(p2_ii);
      p3_im <= 33'(p2_ri) + 33'(p2_ir);
    end
  end

  // ACCUMULATE
  // The loop starts from Y * 2^14 + 2^13 - 1 and subtracts every product, so
  // acc / 2^14 is already Y - rnd(sum, 14) and the error needs no adder.
  logic signed [39:0] acc_re;
  logic signed [39:0] acc_im;
  logic signed [39:0] acc_init_re;
  logic signed [39:0] acc_init_im;
  logic signed [39:0] acc_base_re;
  logic signed [39:0] acc_base_im;

  assign acc_init_re = {{10{y_q[15]}}, y_q[15:0], 14'h1fff};
  assign acc_init_im = {{10{y_q[31]}}, y_q[31:16], 14'h1fff};
  assign acc_base_re = p3_mark[2] ? acc_init_re : acc_re;
  assign acc_base_im = p3_mark[2] ? acc_init_im : acc_im;

  always_ff @(posedge clk) begin
    if (p3_kind[2]) begin
      acc_re <= acc_base_re - 40'(p3_re);
      acc_im <= acc_base_im - 40'(p3_im);
    end
  end

  // ERROR
  logic [31:0] error_now;
  logic [31:0] error_q;

  assign error_now = {sat16(40'($signed(acc_im[39:14]))), sat16(40'($signed(acc_re[39:14])))};

  always_ff @(posedge clk) begin
    if (active && slot_cycle == 6'(SC_ERROR)) begin
      error_q <= error_now;
    end
  end

  assign e_out = error_q;

  // REFERENCE POWER
  logic signed [32:0] power_new;
  logic signed [32:0] power_delta;
  logic [32:0] pu_next;
  logic        delta_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_ready <= 1'b0;
    end else begin
      delta_ready <= p3_kind[0];
    end
  end

  always_ff @(posedge clk) begin
    if (p3_kind[1]) begin
      power_new <= p3_re >>> 4;
    end
    if (p3_kind[0]) begin
      power_delta <= power_new - (p3_re >>> 4);
    end
    if (delta_ready) begin
      pu_next <= {1'b0, pu_q} + power_delta;
    end
  end

  assign pu_out = pu_next[31:0];
  assign rq_valid = active && slot_cycle == 6'(SC_RECIP_REQ);
  assign rq_data = pu_next[31:0];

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

  // UPDATE ISSUE
  // Tap k is updated every other cycle from cycle 37, while the next band
  // of the lane reads; the last band of a frame runs on with no slot.
  logic       update_start;
  logic       update_run;
  logic [4:0] update_count;
  logic       update_issue;
  logic [3:0] update_index;
  logic [3:0] wb_row;
  logic       wb_bank;
  logic [31:0] ua;
  logic [31:0] ub;

  assign update_start = active && slot_cycle == 6'(SC_ERROR);
  assign update_issue = update_start || (update_run && !update_count[0]);
  assign update_index = update_start ? 4'd0 : update_count[4:1];
  assign ua = update_start ? error_now : error_q;
  assign ub = ref_buffer[update_index];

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

  // UPDATE PIPELINE
  // E * conj(u_k) in three stages, times r in two, then shift, add and saturate.
  // The combine adds 2^15 for the first rounding. The second uses
  // w + rnd(x, s) = (2w + 1 + floor(x / 2^(s-1))) / 2, so it needs no adder.
  // The shift travels with the product because the next band's reciprocal
  // arrives while the last tap is still in flight.
  logic signed [24:0] u1_rr_low;
  logic signed [23:0] u1_rr_high;
  logic signed [24:0] u1_ii_low;
  logic signed [23:0] u1_ii_high;
  logic signed [24:0] u1_ri_low;
  logic signed [23:0] u1_ri_high;
  logic signed [24:0] u1_ir_low;
  logic signed [23:0] u1_ir_high;
  logic signed [31:0] u2_rr;
  logic signed [31:0] u2_ii;
  logic signed [31:0] u2_ri;
  logic signed [31:0] u2_ir;
  logic signed [32:0] u3_re;
  logic signed [32:0] u3_im;
  logic signed [16:0] g_re;
  logic signed [16:0] g_im;
  logic signed [25:0] u4_re_low;
  logic signed [25:0] u4_re_high;
  logic signed [25:0] u4_im_low;
  logic signed [25:0] u4_im_high;
  logic signed [33:0] u5_re;
  logic signed [33:0] u5_im;
  logic [4:0]  u5_shift;
  logic signed [33:0] step_re;
  logic signed [33:0] step_im;
  logic signed [34:0] sum_re;
  logic signed [34:0] sum_im;
  logic [31:0] tap_old;
  logic [31:0] tap_new;
  logic [4:0]  u_valid;
  logic [3:0]  u_index [5];

  assign g_re = u3_re[32:16];
  assign g_im = u3_im[32:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_valid <= 5'd0;
    end else begin
      u_valid <= {u_valid[3:0], update_issue};
    end
  end

  always_ff @(posedge clk) begin
    u_index[0] <= update_index;
    for (int i = 1; i < 5; i++) begin
      u_index[i] <= u_index[i-1];
    end
  end

  always_ff @(posedge clk) begin
    u1_rr_low <= mul_low(ua[15:0], ub[15:0]);
    u1_rr_high <= mul_high(ua[15:0], ub[15:0]);
    u1_ii_low <= mul_low(ua[31:16], ub[31:16]);
    u1_ii_high <= mul_high(ua[31:16], ub[31:16]);
    u1_ri_low <= mul_low(ua[15:0], ub[31:16]);
    u1_ri_high <= mul_high(ua[15:0], ub[31:16]);
    u1_ir_low <= mul_low(ua[31:16], ub[15:0]);
    u1_ir_high <= mul_high(ua[31:16], ub[15:0]);

    u2_rr <= $signed({u1_rr_high, 8'd0}) + 32'(u1_rr_low);
    u2_ii <= $signed({u1_ii_high, 8'd0}) + 32'(u1_ii_low);
    u2_ri <= $signed({u1_ri_high, 8'd0}) + 32'(u1_ri_low);
    u2_ir <= $signed({u1_ir_high, 8'd0}) + 32'(u1_ir_low);

    u3_re <= 33'(u2_rr) + 33'(u2_ii) + 33'sh8000;
    u3_im <= 33'(u2_ir) - 33'(u2_ri) + 33'sh8000;

    u4_re_low <= g_re * $signed({1'b0, step_r[7:0]});
    u4_re_high <= g_re * $signed({1'b0, step_r[15:8]});
    u4_im_low <= g_im * $signed({1'b0, step_r[7:0]});
    u4_im_high <= g_im * $signed({1'b0, step_r[15:8]});

    u5_re <= $signed({u4_re_high, 8'd0}) + 34'(u4_re_low);
    u5_im <= $signed({u4_im_high, 8'd0}) + 34'(u4_im_low);
    u5_shift <= step_shift;
  end

  assign step_re = u5_re >>> u5_shift;
  assign step_im = u5_im >>> u5_shift;
  assign tap_old = tap_buffer[u_index[4]];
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
      wr_req_q <= u_valid[4];
      wr_addr_q <= {wb_row, u_index[4]};
      wr_data_q <= tap_new;
      wr_bank_q <= wb_bank;
      wr_first_q <= u_valid[4] && u_index[4] == 4'd0;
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

  assign last_product = p1_kind[2] && p1_mark[1];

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

  a_taps_one_access: assert property (@(posedge clk) disable iff (!rst_n)
    !(rd_req_q && wr_req_q))
    else $error("tap read and write-back in the same cycle");

endmodule
