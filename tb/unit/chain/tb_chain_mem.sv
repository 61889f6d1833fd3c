// Memory with the wrapper's timing: read data from the third cycle after the request
module tb_chain_mem (
  input  logic        clk,
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] words [256];
  logic [31:0] read_1;
  logic [31:0] read_2;
  logic        valid_1 = 1'b0;
  logic        valid_2 = 1'b0;

  always @(posedge clk) begin
    if (req && we) begin
      words[addr] <= wdata;
    end
    valid_1 <= req && !we;
    read_1 <= words[addr];
    valid_2 <= valid_1;
    read_2 <= read_1;
    if (valid_2) begin
      rdata <= read_2;
    end
  end

endmodule
