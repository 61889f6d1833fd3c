// Receiver sample buffer, two halves of eight samples, and the output register.
module hap_out_buf (
  input  logic        clk,
  input  logic        rst_n,
  output logic        half_free,
  input  logic        reserve,
  input  logic        commit,
  input  logic        we,
  input  logic [2:0]  index,
  input  logic [15:0] sample,
  output logic [15:0] rcv_data,
  output logic        rcv_valid,
  input  logic        rcv_ready
);

  logic [15:0] entry_q [16];
  logic [1:0]  busy_q;
  logic [1:0]  full_q;
  logic        write_half_q;
  logic        read_half_q;
  logic [2:0]  read_index_q;
  logic        load;
  logic        take;
  logic        last;

  assign half_free = ~busy_q[write_half_q];

  // WRITE SIDE
  always_ff @(posedge clk) begin
    if (we) begin
      entry_q[{write_half_q, index}] <= sample;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_half_q <= 1'b0;
    end else if (commit) begin
      write_half_q <= ~write_half_q;
    end
  end

  // OUTPUT REGISTER
  // The receiver's ready steers the load in the same cycle.
  assign load = ~rcv_valid | rcv_ready;
  assign take = load & full_q[read_half_q];
  assign last = take && read_index_q == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rcv_valid <= 1'b0;
      rcv_data <= 16'd0;
    end else if (load) begin
      rcv_valid <= full_q[read_half_q];
      if (take) begin
        rcv_data <= entry_q[{read_half_q, read_index_q}];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index_q <= 3'd0;
      read_half_q <= 1'b0;
    end else if (take) begin
      read_index_q <= read_index_q + 3'd1;
      if (last) begin
        read_half_q <= ~read_half_q;
      end
    end
  end

  // HALF STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 2'b00;
      full_q <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (reserve && write_half_q == h[0]) begin
          busy_q[h] <= 1'b1;
        end else if (last && read_half_q == h[0]) begin
          busy_q[h] <= 1'b0;
        end
        if (commit && write_half_q == h[0]) begin
          full_q[h] <= 1'b1;
        end else if (last && read_half_q == h[0]) begin
          full_q[h] <= 1'b0;
        end
      end
    end
  end

endmodule
