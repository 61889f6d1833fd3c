// Behavioural 256x32 memory with the wrapper's three-cycle read latency.
module tb_fbank_sram (
  input  logic        clk,
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] words [256];
  logic        port_req = 1'b0;
  logic        port_we;
  logic [7:0]  port_addr;
  logic [31:0] port_wdata;
  logic        macro_valid = 1'b0;
  logic [31:0] macro_data;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    port_req <= req;
    port_we <= we;
    port_addr <= addr;
    port_wdata <= wdata;
  end

  // MACRO
  always_ff @(posedge clk) begin
    macro_valid <= port_req && !port_we;
    if (port_req && port_we) begin
      words[port_addr] <= port_wdata;
    end
    if (port_req && !port_we) begin
      macro_data <= words[port_addr];
    end
  end

  // READ REGISTER
  always_ff @(posedge clk) begin
    if (macro_valid) begin
      rdata <= macro_data;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (req === 1'bx || (req && (we === 1'bx || $isunknown(addr) || (we && $isunknown(wdata))))) begin
      $error("%m: unknown request");
    end
  end

endmodule
