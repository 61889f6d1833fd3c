// 256x32 single-port memory on the sky130 SRAM macro.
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
  logic        csb_q;
  logic        web_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic        read_q;
  logic        load_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      csb_q <= 1'b1;
      web_q <= 1'b1;
      read_q <= 1'b0;
      load_q <= 1'b0;
    end else begin
      csb_q <= ~req;
      web_q <= ~(req & we);
      read_q <= req & ~we;
      load_q <= read_q;
    end
  end

  always_ff @(posedge gclk) begin
    addr_q <= addr;
    wdata_q <= wdata;
  end

  // MACRO
  // Port 1 is tied off; its clk1 and addr1 pins are wired in the strip outside the row.
  logic [31:0] dout;
  logic [31:0] dout_unused;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (gclk),
    .csb0   (csb_q),
    .web0   (web_q),
    .wmask0 (4'hf),
    .addr0  (addr_q),
    .din0   (wdata_q),
    .dout0  (dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  (dout_unused)
  );

  // READ REGISTER
  // Read data settles after the falling edge, so this register is placed next to the macro.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else if (load_q) begin
      rdata <= dout;
    end
  end

endmodule
