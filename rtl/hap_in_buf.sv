// Microphone sample buffer, two halves of eight samples per microphone.
module hap_in_buf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        open,
  input  logic [15:0] mic0_data,
  input  logic        mic0_valid,
  output logic        mic0_ready,
  input  logic [15:0] mic1_data,
  input  logic        mic1_valid,
  output logic        mic1_ready,
  output logic        frame_ready,
  input  logic [2:0]  rd_index,
  output logic [15:0] rd_mic0,
  output logic [15:0] rd_mic1,
  input  logic        release_half
);

  wire         valid_in [2];
  wire  [15:0] data_in  [2];
  wire         ready    [2];
  wire  [1:0]  full     [2];
  wire  [15:0] sample   [2];

  assign valid_in[0] = mic0_valid;
  assign valid_in[1] = mic1_valid;
  assign data_in[0] = mic0_data;
  assign data_in[1] = mic1_data;
  assign mic0_ready = ready[0];
  assign mic1_ready = ready[1];

  // READ SIDE
  logic read_half_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_half_q <= 1'b0;
    end else if (release_half) begin
      read_half_q <= ~read_half_q;
    end
  end

  // PER MICROPHONE
  genvar m;
  generate
    for (m = 0; m < 2; m++) begin : g_mic
      logic [15:0] entry_q [16];
      logic [1:0]  full_q;
      logic        ready_q;
      logic        cap_valid_q;
      logic [15:0] cap_data_q;
      logic [3:0]  write_ptr_q;
      logic [4:0]  count_q;
      logic [4:0]  count_next;
      logic [4:0]  pending;

      // capture at the pins
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          cap_valid_q <= 1'b0;
        end else begin
          cap_valid_q <= valid_in[m] & ready_q;
        end
      end

      always_ff @(posedge clk) begin
        if (valid_in[m] & ready_q) begin
          cap_data_q <= data_in[m];
        end
      end

      // store
      always_ff @(posedge clk) begin
        if (cap_valid_q) begin
          entry_q[write_ptr_q] <= cap_data_q;
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          write_ptr_q <= 4'd0;
        end else if (cap_valid_q) begin
          write_ptr_q <= write_ptr_q + 4'd1;
        end
      end

      // half flags
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          full_q <= 2'b00;
        end else begin
          for (int h = 0; h < 2; h++) begin
            if (cap_valid_q && write_ptr_q == {h[0], 3'b111}) begin
              full_q[h] <= 1'b1;
            end else if (release_half && read_half_q == h[0]) begin
              full_q[h] <= 1'b0;
            end
          end
        end
      end

      // fill level and ready
      // Ready looks at the level before the current edge, so it needs room for
      // the sample in the capture register and one more accepted meanwhile.
      assign count_next = count_q + {4'd0, cap_valid_q} - (release_half ? 5'd8 : 5'd0);
      assign pending = count_q + {4'd0, cap_valid_q};

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          count_q <= 5'd0;
          ready_q <= 1'b0;
        end else begin
          count_q <= count_next;
          ready_q <= open && pending <= 5'd14;
        end
      end

      assign ready[m] = ready_q;
      assign full[m] = full_q;
      assign sample[m] = entry_q[{read_half_q, rd_index}];
    end
  endgenerate

  // FRAME READY AND READ PORT
  assign frame_ready = full[0][read_half_q] & full[1][read_half_q];
  assign rd_mic0 = sample[0];
  assign rd_mic1 = sample[1];

endmodule
