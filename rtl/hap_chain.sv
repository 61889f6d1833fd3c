// Band chain: beamformer, canceller, noise reduction and compressor on a fixed band schedule
module hap_chain #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        busy,
  output logic        done,
  input  logic [3:0]  frame,
  input  logic        bf_adapt,
  input  logic [3:0]  mu_b,
  input  logic [3:0]  ap,
  input  logic        fbc_adapt,
  input  logic [3:0]  mu_f,
  input  logic [3:0]  nr_as,
  input  logic [3:0]  nr_anu,
  input  logic [3:0]  nr_and,
  input  logic [14:0] gfloor,
  input  logic [3:0]  aatt,
  input  logic [3:0]  arel,
  output logic [4:0]  band_rd_index,
  input  logic [31:0] band_x0,
  input  logic [31:0] band_x1,
  output logic        band_wr_en,
  output logic [4:0]  band_wr_index,
  output logic [31:0] band_wr_data,
  output logic        band_req,
  output logic        band_we,
  output logic [7:0]  band_addr,
  output logic [31:0] band_wdata,
  input  logic [31:0] band_rdata,
  output logic        curve_req,
  output logic        curve_we,
  output logic [7:0]  curve_addr,
  output logic [31:0] curve_wdata,
  input  logic [31:0] curve_rdata,
  output logic        taps_a_req,
  output logic        taps_a_we,
  output logic [7:0]  taps_a_addr,
  output logic [31:0] taps_a_wdata,
  input  logic [31:0] taps_a_rdata,
  output logic        taps_b_req,
  output logic        taps_b_we,
  output logic [7:0]  taps_b_addr,
  output logic [31:0] taps_b_wdata,
  input  logic [31:0] taps_b_rdata,
  output logic        dly_a_req,
  output logic        dly_a_we,
  output logic [7:0]  dly_a_addr,
  output logic [31:0] dly_a_wdata,
  input  logic [31:0] dly_a_rdata,
  output logic        dly_b_req,
  output logic        dly_b_we,
  output logic [7:0]  dly_b_addr,
  output logic [31:0] dly_b_wdata,
  input  logic [31:0] dly_b_rdata
);

  // BAND SCHEDULE
  // A band starts every PERIOD cycles and runs the same timeline; every
  // offset below is counted from its start. BAND, CURVE, the reciprocal and
  // the shared multiplier are each used at offsets that differ modulo 20, so
  // overlapping bands never meet on them.
  localparam int BANDS = 32;
  localparam int PERIOD = (LANES == 2) ? 20 : 40;

  localparam int T_BF = 0;           // X0, X1 from the register file
  localparam int T_RD_W = 1;         // BAND reads
  localparam int T_RD_P1 = 2;
  localparam int T_RD_U1 = 3;
  localparam int T_RD_PU = 5;
  localparam int T_CAP_U1 = 6;
  localparam int T_CAP_PU = 8;
  localparam int T_WR_P1 = 8;
  localparam int T_FBC = 10;         // cycle before the canceller slot
  localparam int T_WR_PU = 27;
  localparam int T_WR_W = 34;
  localparam int T_NR = 51;
  localparam int T_RD_S = 52;
  localparam int T_RD_N = 53;
  localparam int T_WR_S = 58;
  localparam int T_WR_N = 59;
  localparam int T_CMP = 83;
  localparam int T_RD_L = 84;
  localparam int T_RD_CURVE = 90;
  localparam int T_WR_L = 90;
  localparam int T_OUT = 105;        // O into the register file
  localparam int T_WR_O = 106;
  localparam int T_DONE = 106;
  localparam int AGES = T_DONE / PERIOD + 1;

  localparam logic [2:0] W_WEIGHT = 3'd0;
  localparam logic [2:0] W_P1 = 3'd1;
  localparam logic [2:0] W_S = 3'd2;
  localparam logic [2:0] W_N = 3'd3;
  localparam logic [2:0] W_LEVEL = 3'd4;
  localparam logic [2:0] W_OUT = 3'd5;
  localparam logic [2:0] W_PU = 3'd6;

  // PERIOD COUNTERS
  logic            running;
  logic [5:0]      phase;
  logic [5:0]      period;
  logic [AGES-1:0] age_valid;
  logic            done_q;

  always_comb begin
    for (int j = 0; j < AGES; j++) begin
      age_valid[j] = running && period >= 6'(j) && period < 6'(j + BANDS);
    end
  end

  function automatic logic hit(input logic [5:0] ph, input logic [AGES-1:0] ages, input int offset);
    hit = ph == 6'(offset % PERIOD) && ages[offset / PERIOD];
  endfunction

  function automatic logic [4:0] band_at(input logic [5:0] count, input int offset);
    band_at = 5'(count - 6'(offset / PERIOD));
  endfunction

  logic finish;

  assign finish = hit(phase, age_valid, T_DONE) && band_at(period, T_DONE) == 5'(BANDS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      phase <= 6'd0;
      period <= 6'd0;
      done_q <= 1'b0;
    end else begin
      done_q <= running && finish;
      if (start) begin
        running <= 1'b1;
        phase <= 6'd0;
        period <= 6'd0;
      end else if (running) begin
        if (finish) begin
          running <= 1'b0;
        end
        if (phase == 6'(PERIOD - 1)) begin
          phase <= 6'd0;
          period <= period + 6'd1;
        end else begin
          phase <= phase + 6'd1;
        end
      end
    end
  end

  assign busy = running;
  assign done = done_q;
  assign band_rd_index = period[4:0];

  // UNIT STARTS
  logic bf_start;
  logic fbc_go;
  logic nr_start;
  logic cmp_start;

  assign bf_start = hit(phase, age_valid, T_BF);
  assign fbc_go = hit(phase, age_valid, T_FBC);
  assign nr_start = hit(phase, age_valid, T_NR);
  assign cmp_start = hit(phase, age_valid, T_CMP);

  // RECIPROCAL
  logic        bf_rq_valid;
  logic [31:0] bf_rq_data;
  logic        fbc_rq_valid;
  logic [31:0] fbc_rq_data;
  logic        nr_rq_valid;
  logic [31:0] nr_rq_data;
  logic        rc_in_valid;
  logic [31:0] rc_in_power;
  logic        rc_valid;
  logic [15:0] rc_r;
  logic [3:0]  rc_e;

  assign rc_in_valid = bf_rq_valid || fbc_rq_valid || nr_rq_valid;
  assign rc_in_power = (bf_rq_valid ? bf_rq_data : 32'd0) | (fbc_rq_valid ? fbc_rq_data : 32'd0) | (nr_rq_valid ? nr_rq_data : 32'd0);

  hap_recip u_recip (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rc_in_valid),
    .in_power  (rc_in_power),
    .out_valid (rc_valid),
    .out_r     (rc_r),
    .out_e     (rc_e)
  );

  // SHARED MULTIPLIER
  // a0 * b0 +/- a1 * b1 for the beamformer, noise reduction and compressor:
  // partial products, products, then the sum, three cycles after issue.
  logic [2:0]  mul_issues;
  logic [16:0] bf_a0;
  logic [16:0] bf_b0;
  logic [16:0] bf_a1;
  logic [16:0] bf_b1;
  logic        bf_sub;
  logic [16:0] nr_a0;
  logic [16:0] nr_b0;
  logic [16:0] nr_a1;
  logic [16:0] nr_b1;
  logic        nr_sub;
  logic [16:0] cmp_a0;
  logic [16:0] cmp_b0;
  logic [16:0] cmp_a1;
  logic [16:0] cmp_b1;
  logic        cmp_sub;
  logic signed [16:0] ma0;
  logic signed [16:0] mb0;
  logic signed [16:0] ma1;
  logic signed [16:0] mb1;
  logic signed [25:0] pp0_low;
  logic signed [25:0] pp0_high;
  logic signed [25:0] pp1_low;
  logic signed [25:0] pp1_high;
  logic               pp_sub;
  logic signed [33:0] pr0;
  logic signed [33:0] pr1;
  logic               pr_sub;
  logic signed [34:0] mul_result;

  // Idle units drive zero operands, so the operands are ORed.
  assign ma0 = $signed(bf_a0 | nr_a0 | cmp_a0);
  assign mb0 = $signed(bf_b0 | nr_b0 | cmp_b0);
  assign ma1 = $signed(bf_a1 | nr_a1 | cmp_a1);
  assign mb1 = $signed(bf_b1 | nr_b1 | cmp_b1);

  always_ff @(posedge clk) begin
    pp0_low <= ma0 * $signed({1'b0, mb0[7:0]});
    pp0_high <= ma0 * $signed(mb0[16:8]);
    pp1_low <= ma1 * $signed({1'b0, mb1[7:0]});
    pp1_high <= ma1 * $signed(mb1[16:8]);
    pp_sub <= bf_sub || nr_sub || cmp_sub;

    pr0 <= $signed({pp0_high, 8'd0}) + 34'(pp0_low);
    pr1 <= $signed({pp1_high, 8'd0}) + 34'(pp1_low);
    pr_sub <= pp_sub;

    mul_result <= pr_sub ? 35'(pr0) - 35'(pr1) : 35'(pr0) + 35'(pr1);
  end

  // BEAMFORMER
  logic [31:0] bf_y;
  logic [31:0] bf_p1_new;
  logic [31:0] bf_w_new;

  hap_bf u_bf (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (bf_start),
    .band_x0    (band_x0),
    .band_x1    (band_x1),
    .band_rdata (band_rdata),
    .bf_adapt   (bf_adapt),
    .mu_b       (mu_b),
    .ap         (ap),
    .rq_valid   (bf_rq_valid),
    .rq_data    (bf_rq_data),
    .rc_r       (rc_r),
    .rc_e       (rc_e),
    .y          (bf_y),
    .p1_new     (bf_p1_new),
    .w_new      (bf_w_new),
    .mul_issue  (mul_issues[0]),
    .mul_a0     (bf_a0),
    .mul_b0     (bf_b0),
    .mul_a1     (bf_a1),
    .mul_b1     (bf_b1),
    .mul_sub    (bf_sub),
    .mul_result (mul_result)
  );

  // CANCELLER INPUTS
  // u_1 and Pu are read ahead of the slot and held for the lane.
  logic [31:0] u1_q;
  logic [31:0] pu_q;

  always_ff @(posedge clk) begin
    if (hit(phase, age_valid, T_CAP_U1)) begin
      u1_q <= band_rdata;
    end
    if (hit(phase, age_valid, T_CAP_PU)) begin
      pu_q <= band_rdata;
    end
  end

  // CANCELLER
  logic [31:0] fbc_e;
  logic [31:0] fbc_pu;
  logic [4:0]  nr_band;
  logic [4:0]  pu_band;

  assign nr_band = band_at(period, T_NR);
  assign pu_band = band_at(period, T_WR_PU - 1);

  hap_fbc #(.LANES(LANES)) u_fbc (
    .clk          (clk),
    .rst_n        (rst_n),
    .go           (fbc_go),
    .band         (band_at(period, T_FBC)),
    .frame        (frame),
    .y            (bf_y),
    .u1           (u1_q),
    .pu           (pu_q),
    .mu_f         (mu_f),
    .fbc_adapt    (fbc_adapt),
    .rq_valid     (fbc_rq_valid),
    .rq_data      (fbc_rq_data),
    .rc_r         (rc_r),
    .rc_e         (rc_e),
    .e_sel        (nr_band[0]),
    .e_out        (fbc_e),
    .pu_sel       (pu_band[0]),
    .pu_out       (fbc_pu),
    .taps_a_req   (taps_a_req),
    .taps_a_we    (taps_a_we),
    .taps_a_addr  (taps_a_addr),
    .taps_a_wdata (taps_a_wdata),
    .taps_a_rdata (taps_a_rdata),
    .taps_b_req   (taps_b_req),
    .taps_b_we    (taps_b_we),
    .taps_b_addr  (taps_b_addr),
    .taps_b_wdata (taps_b_wdata),
    .taps_b_rdata (taps_b_rdata),
    .dly_a_req    (dly_a_req),
    .dly_a_we     (dly_a_we),
    .dly_a_addr   (dly_a_addr),
    .dly_a_wdata  (dly_a_wdata),
    .dly_a_rdata  (dly_a_rdata),
    .dly_b_req    (dly_b_req),
    .dly_b_we     (dly_b_we),
    .dly_b_addr   (dly_b_addr),
    .dly_b_wdata  (dly_b_wdata),
    .dly_b_rdata  (dly_b_rdata)
  );

  // NOISE REDUCTION
  logic [31:0] nr_s_new;
  logic [31:0] nr_n_new;
  logic [31:0] nr_z;

  hap_nr u_nr (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (nr_start),
    .e_in       (fbc_e),
    .band_rdata (band_rdata),
    .nr_as      (nr_as),
    .nr_anu     (nr_anu),
    .nr_and     (nr_and),
    .gfloor     (gfloor),
    .rq_valid   (nr_rq_valid),
    .rq_data    (nr_rq_data),
    .rc_r       (rc_r),
    .rc_e       (rc_e),
    .s_new      (nr_s_new),
    .n_new      (nr_n_new),
    .z          (nr_z),
    .mul_issue  (mul_issues[1]),
    .mul_a0     (nr_a0),
    .mul_b0     (nr_b0),
    .mul_a1     (nr_a1),
    .mul_b1     (nr_b1),
    .mul_sub    (nr_sub),
    .mul_result (mul_result)
  );

  // COMPRESSOR
  logic [15:0] cmp_l_new;
  logic [31:0] cmp_o;

  hap_cmp u_cmp (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (cmp_start),
    .z           (nr_z),
    .band_rdata  (band_rdata),
    .curve_rdata (curve_rdata),
    .aatt        (aatt),
    .arel        (arel),
    .l_new       (cmp_l_new),
    .o           (cmp_o),
    .mul_issue   (mul_issues[2]),
    .mul_a0      (cmp_a0),
    .mul_b0      (cmp_b0),
    .mul_a1      (cmp_a1),
    .mul_b1      (cmp_b1),
    .mul_sub     (cmp_sub),
    .mul_result  (mul_result)
  );

  // BAND PORT
  // Each access is decoded one cycle ahead and registered toward the memory.
  logic [13:0] band_hits;
  logic        next_req;
  logic        next_we;
  logic [4:0]  next_band;
  logic [2:0]  next_word;
  logic [31:0] next_wdata;

  always_comb begin
    band_hits[0] = hit(phase, age_valid, T_RD_W - 1);
    band_hits[1] = hit(phase, age_valid, T_RD_P1 - 1);
    band_hits[2] = hit(phase, age_valid, T_RD_U1 - 1);
    band_hits[3] = hit(phase, age_valid, T_RD_PU - 1);
    band_hits[4] = hit(phase, age_valid, T_WR_P1 - 1);
    band_hits[5] = hit(phase, age_valid, T_WR_PU - 1);
    band_hits[6] = hit(phase, age_valid, T_WR_W - 1);
    band_hits[7] = hit(phase, age_valid, T_RD_S - 1);
    band_hits[8] = hit(phase, age_valid, T_RD_N - 1);
    band_hits[9] = hit(phase, age_valid, T_WR_S - 1);
    band_hits[10] = hit(phase, age_valid, T_WR_N - 1);
    band_hits[11] = hit(phase, age_valid, T_RD_L - 1);
    band_hits[12] = hit(phase, age_valid, T_WR_L - 1);
    band_hits[13] = hit(phase, age_valid, T_WR_O - 1);
  end

  always_comb begin
    next_req = |band_hits;
    next_we = 1'b0;
    next_band = 5'd0;
    next_word = 3'd0;
    next_wdata = 32'd0;
    if (band_hits[0]) begin
      next_band = band_at(period, T_RD_W - 1);
      next_word = W_WEIGHT;
    end
    if (band_hits[1]) begin
      next_band = band_at(period, T_RD_P1 - 1);
      next_word = W_P1;
    end
    if (band_hits[2]) begin
      next_band = band_at(period, T_RD_U1 - 1);
      next_word = W_OUT;
    end
    if (band_hits[3]) begin
      next_band = band_at(period, T_RD_PU - 1);
      next_word = W_PU;
    end
    if (band_hits[4]) begin
      next_we = 1'b1;
      next_band = band_at(period, T_WR_P1 - 1);
      next_word = W_P1;
      next_wdata = bf_p1_new;
    end
    if (band_hits[5]) begin
      next_we = 1'b1;
      next_band = band_at(period, T_WR_PU - 1);
      next_word = W_PU;
      next_wdata = fbc_pu;
    end
    if (band_hits[6]) begin
      next_we = 1'b1;
      next_band = band_at(period, T_WR_W - 1);
      next_word = W_WEIGHT;
      next_wdata = bf_w_new;
    end
    if (band_hits[7]) begin
      next_band = band_at(period, T_RD_S - 1);
      next_word = W_S;
    end
    if (band_hits[8]) begin
      next_band = band_at(period, T_RD_N - 1);
      next_word = W_N;
    end
    if (band_hits[9]) begin
      next_we = 1'b1;
      next_band = band_at(period, T_WR_S - 1);
      next_word = W_S;
      next_wdata = nr_s_new;
    end
    if (band_hits[10]) begin
      next_we = 1'b1;
      next_band = band_at(period, T_WR_N - 1);
      next_word = W_N;
      next_wdata = nr_n_new;
    end
    if (band_hits[11]) begin
      next_band = band_at(period, T_RD_L - 1);
      next_word = W_LEVEL;
    end
    if (band_hits[12]) begin
      next_we = 1'b1;
      next_band = band_at(period, T_WR_L - 1);
      next_word = W_LEVEL;
      next_wdata = {16'd0, cmp_l_new};
    end
    if (band_hits[13]) begin
      next_we = 1'b1;
      next_band = band_at(period, T_WR_O - 1);
      next_word = W_OUT;
      next_wdata = cmp_o;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_req <= 1'b0;
      band_we <= 1'b0;
      band_addr <= 8'd0;
      band_wdata <= 32'd0;
    end else begin
      band_req <= next_req;
      band_we <= next_we;
      band_addr <= {next_band, next_word};
      band_wdata <= next_wdata;
    end
  end

  // CURVE PORT
  logic curve_hit;

  assign curve_hit = hit(phase, age_valid, T_RD_CURVE - 1);
  assign curve_we = 1'b0;
  assign curve_wdata = 32'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      curve_req <= 1'b0;
      curve_addr <= 8'd0;
    end else begin
      curve_req <= curve_hit;
      curve_addr <= {band_at(period, T_RD_CURVE - 1), cmp_l_new[12:10]};
    end
  end

  // REGISTER FILE WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_wr_en <= 1'b0;
      band_wr_index <= 5'd0;
    end else begin
      band_wr_en <= hit(phase, age_valid, T_OUT - 1);
      band_wr_index <= band_at(period, T_OUT - 1);
    end
  end

  assign band_wr_data = cmp_o;

  // SCHEDULE CHECKS
  logic [2:0] rc_hits;

  assign rc_hits = {bf_rq_valid, fbc_rq_valid, nr_rq_valid};

  a_band_one_access: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(band_hits))
    else $error("two band-state accesses in one cycle");

  a_recip_one_request: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(rc_hits))
    else $error("two reciprocal requests in one cycle");

  a_multiplier_one_issue: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(mul_issues))
    else $error("two units issue to the shared multiplier in one cycle");

  // Every consumer takes the reciprocal ten cycles after its request.
  a_recip_ready: assert property (@(posedge clk) disable iff (!rst_n)
    hit(phase, age_valid, 17) || hit(phase, age_valid, T_FBC + 32) || hit(phase, age_valid, T_NR + 16) |-> rc_valid)
    else $error("a unit took a reciprocal that was not ready");

  a_lanes_supported: assert property (@(posedge clk) disable iff (!rst_n)
    LANES == 1 || LANES == 2)
    else $error("LANES must be 1 or 2, the tap banks cannot serve more");

  a_start_idle: assert property (@(posedge clk) disable iff (!rst_n)
    start |-> !running)
    else $error("band chain started while running");

endmodule
