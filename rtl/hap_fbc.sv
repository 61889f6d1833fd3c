// Feedback canceller: lanes and their tap and delay-line banks
module hap_fbc #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        go,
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
  input  logic        e_sel,        // lane whose error is read
  output logic [31:0] e_out,
  input  logic        pu_sel,       // lane whose reference power is read
  output logic [31:0] pu_out,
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

  // LANE PORTS
  logic [LANES-1:0]       lane_go;
  logic [LANES-1:0]       lane_rq_valid;
  logic [LANES-1:0][31:0] lane_rq_data;
  logic [LANES-1:0][31:0] lane_e;
  logic [LANES-1:0][31:0] lane_pu;
  logic [LANES-1:0]       lane_read_bank;
  logic [LANES-1:0]       lane_taps_req;
  logic [LANES-1:0]       lane_taps_we;
  logic [LANES-1:0][7:0]  lane_taps_addr;
  logic [LANES-1:0][31:0] lane_taps_wdata;
  logic [LANES-1:0]       lane_taps_bank;
  logic [LANES-1:0][31:0] lane_taps_rdata;
  logic [LANES-1:0]       lane_dly_req;
  logic [LANES-1:0]       lane_dly_we;
  logic [LANES-1:0][7:0]  lane_dly_addr;
  logic [LANES-1:0][31:0] lane_dly_wdata;
  logic [LANES-1:0]       lane_dly_bank;
  logic [LANES-1:0]       lane_dly_data_bank;
  logic [LANES-1:0][31:0] lane_dly_rdata;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    if (LANES == 2) begin : g_pick
      assign lane_go[l] = go && band[0] == l[0];
    end else begin : g_pick
      assign lane_go[l] = go;
    end

    hap_fbc_lane u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .go         (lane_go[l]),
      .band       (band),
      .frame      (frame),
      .y          (y),
      .u1         (u1),
      .pu         (pu),
      .mu_f       (mu_f),
      .fbc_adapt  (fbc_adapt),
      .rq_valid   (lane_rq_valid[l]),
      .rq_data    (lane_rq_data[l]),
      .rc_r       (rc_r),
      .rc_e       (rc_e),
      .e_out      (lane_e[l]),
      .pu_out     (lane_pu[l]),
      .read_bank  (lane_read_bank[l]),
      .taps_req   (lane_taps_req[l]),
      .taps_we    (lane_taps_we[l]),
      .taps_addr  (lane_taps_addr[l]),
      .taps_wdata (lane_taps_wdata[l]),
      .taps_bank  (lane_taps_bank[l]),
      .taps_rdata (lane_taps_rdata[l]),
      .dly_req    (lane_dly_req[l]),
      .dly_we     (lane_dly_we[l]),
      .dly_addr   (lane_dly_addr[l]),
      .dly_wdata  (lane_dly_wdata[l]),
      .dly_bank   (lane_dly_bank[l]),
      .dly_data_bank (lane_dly_data_bank[l]),
      .dly_rdata  (lane_dly_rdata[l])
    );
  end

  // RECIPROCAL REQUESTS
  // Lanes ask half a slot apart, so at most one asks in a cycle.
  always_comb begin
    rq_valid = 1'b0;
    rq_data = 32'd0;
    for (int l = 0; l < LANES; l++) begin
      rq_valid = rq_valid || lane_rq_valid[l];
      if (lane_rq_valid[l]) begin
        rq_data = rq_data | lane_rq_data[l];
      end
    end
  end

  // BANKS
  if (LANES == 2) begin : g_banks
    assign e_out = lane_e[e_sel];
    assign pu_out = lane_pu[pu_sel];

    assign taps_a_req = lane_taps_req[0];
    assign taps_a_we = lane_taps_we[0];
    assign taps_a_addr = lane_taps_addr[0];
    assign taps_a_wdata = lane_taps_wdata[0];
    assign taps_b_req = lane_taps_req[1];
    assign taps_b_we = lane_taps_we[1];
    assign taps_b_addr = lane_taps_addr[1];
    assign taps_b_wdata = lane_taps_wdata[1];
    assign lane_taps_rdata[0] = taps_a_rdata;
    assign lane_taps_rdata[1] = taps_b_rdata;

    assign dly_a_req = lane_dly_req[0];
    assign dly_a_we = lane_dly_we[0];
    assign dly_a_addr = lane_dly_addr[0];
    assign dly_a_wdata = lane_dly_wdata[0];
    assign dly_b_req = lane_dly_req[1];
    assign dly_b_we = lane_dly_we[1];
    assign dly_b_addr = lane_dly_addr[1];
    assign dly_b_wdata = lane_dly_wdata[1];
    assign lane_dly_rdata[0] = dly_a_rdata;
    assign lane_dly_rdata[1] = dly_b_rdata;

    a_taps_own_bank: assert property (@(posedge clk) disable iff (!rst_n)
      !(lane_taps_req[0] && lane_taps_bank[0]) && !(lane_taps_req[1] && !lane_taps_bank[1]))
      else $error("a lane reached the other lane's tap bank");

    a_dly_own_bank: assert property (@(posedge clk) disable iff (!rst_n)
      !(lane_dly_req[0] && lane_dly_bank[0]) && !(lane_dly_req[1] && !lane_dly_bank[1]))
      else $error("a lane reached the other lane's delay-line bank");

    a_recip_one_lane: assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0(lane_rq_valid))
      else $error("both lanes ask for a reciprocal in one cycle");
  end else begin : g_banks
    // One lane reads one bank while it writes the previous band's taps to the
    // other and re-reads its references, so the banks are picked per request.
    assign e_out = lane_e[0];
    assign pu_out = lane_pu[0];

    assign taps_a_req = lane_taps_req[0] && !lane_taps_bank[0];
    assign taps_b_req = lane_taps_req[0] && lane_taps_bank[0];
    assign taps_a_we = lane_taps_we[0];
    assign taps_b_we = lane_taps_we[0];
    assign taps_a_addr = lane_taps_addr[0];
    assign taps_b_addr = lane_taps_addr[0];
    assign taps_a_wdata = lane_taps_wdata[0];
    assign taps_b_wdata = lane_taps_wdata[0];
    assign lane_taps_rdata[0] = lane_read_bank[0] ? taps_b_rdata : taps_a_rdata;

    assign dly_a_req = lane_dly_req[0] && !lane_dly_bank[0];
    assign dly_b_req = lane_dly_req[0] && lane_dly_bank[0];
    assign dly_a_we = lane_dly_we[0];
    assign dly_b_we = lane_dly_we[0];
    assign dly_a_addr = lane_dly_addr[0];
    assign dly_b_addr = lane_dly_addr[0];
    assign dly_a_wdata = lane_dly_wdata[0];
    assign dly_b_wdata = lane_dly_wdata[0];
    assign lane_dly_rdata[0] = lane_dly_data_bank[0] ? dly_b_rdata : dly_a_rdata;
  end

endmodule
