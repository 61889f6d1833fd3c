// Register file of the spectra and band outputs, 64 complex words in two banks.
module hap_fft_rf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  read_a_addr,    // {region, index}
  output logic [31:0] read_a_data,
  input  logic [5:0]  read_b_addr,
  output logic [31:0] read_b_data,
  input  logic        write_a_en,
  input  logic [5:0]  write_a_addr,
  input  logic [31:0] write_a_data,
  input  logic        write_b_en,
  input  logic [5:0]  write_b_addr,
  input  logic [31:0] write_b_data
);

  // Word {region, index} sits in bank region ^ parity(index), at row {region, index[3:0]}.
  // The two words of a butterfly differ in one index bit, and X0[b] and X1[b] in the
  // region, so every pair the filterbank uses falls in different banks. Each bank then
  // needs one read and one write port.
  logic [31:0] words [2][32];

  function automatic logic bank_of(input logic [5:0] addr);
    return ^addr;
  endfunction

  function automatic logic [4:0] row_of(input logic [5:0] addr);
    return {addr[5], addr[3:0]};
  endfunction

  // READ PORTS
  // Port a always reads correctly, port b only from the other bank.
  logic       read_swap;
  logic [4:0] read_row [2];

  assign read_swap = bank_of(read_a_addr);
  assign read_row[0] = read_swap ? row_of(read_b_addr) : row_of(read_a_addr);
  assign read_row[1] = read_swap ? row_of(read_a_addr) : row_of(read_b_addr);
  assign read_a_data = read_swap ? words[1][read_row[1]] : words[0][read_row[0]];
  assign read_b_data = read_swap ? words[0][read_row[0]] : words[1][read_row[1]];

  // WRITE PORTS
  logic        write_en [2];
  logic [4:0]  write_row [2];
  logic [31:0] write_data [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      write_en[k] = 1'b0;
      write_row[k] = row_of(write_a_addr);
      write_data[k] = write_a_data;
      if (write_a_en && bank_of(write_a_addr) == k[0]) begin
        write_en[k] = 1'b1;
      end else if (write_b_en && bank_of(write_b_addr) == k[0]) begin
        write_en[k] = 1'b1;
        write_row[k] = row_of(write_b_addr);
        write_data[k] = write_b_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 32; i++) begin
        if (write_en[k] && write_row[k] == 5'(i)) begin
          words[k][i] <= write_data[k];
        end
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n)
    !(write_a_en && write_b_en && bank_of(write_a_addr) == bank_of(write_b_addr)))
    else $error("hap_fft_rf: both writes fall in bank %0d", bank_of(write_a_addr));

endmodule
