// 256x32 single-port memory on the SG13G2 SRAM macro.
module hap_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // CLOCK GATE
  // Open from the request until the read register has been loaded.
  logic req_d1;
  logic req_d2;
  logic gate_en;
  logic gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_d1 <= 1'b0;
      req_d2 <= 1'b0;
    end else begin
      req_d1 <= req;
      req_d2 <= req_d1;
    end
  end

  assign gate_en = req | req_d1 | req_d2;

  hap_clock_gate u_cg (
    .clk     (clk),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // PORT REGISTERS
  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic        load_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
      load_q <= 1'b0;
    end else begin
      men_q <= req;
      wen_q <= req & we;
      ren_q <= req & ~we;
      load_q <= ren_q;
    end
  end

  always_ff @(posedge gclk) begin
    addr_q <= addr;
    wdata_q <= wdata;
  end

  // MACRO
  logic [31:0] dout;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (gclk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // READ REGISTER
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else if (load_q) begin
      rdata <= dout;
    end
  end

endmodule
