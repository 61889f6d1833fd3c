// Register file of the spectra and band outputs, two banks of 32 complex words.
module hap_fft_rf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  read0_addr,    // {bank, index}
  output logic [31:0] read0_data,
  input  logic [5:0]  read1_addr,
  output logic [31:0] read1_data,
  input  logic        write0_en,
  input  logic [5:0]  write0_addr,
  input  logic [31:0] write0_data,
  input  logic        write1_en,
  input  logic [5:0]  write1_addr,
  input  logic [31:0] write1_data
);

  logic [31:0] words [64];

  // WRITE PORTS
  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (write1_en && write1_addr == 6'(i)) begin
        words[i] <= write1_data;
      end else if (write0_en && write0_addr == 6'(i)) begin
        words[i] <= write0_data;
      end
    end
  end

  // READ PORTS
  assign read0_data = words[read0_addr];
  assign read1_data = words[read1_addr];

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n)
    !(write0_en && write1_en && write0_addr == write1_addr))
    else $error("hap_fft_rf: both write ports address word %0d", write0_addr);

endmodule
