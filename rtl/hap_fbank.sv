// Analysis and synthesis filterbank on the sample history, one MAC per microphone and one butterfly.
module hap_fbank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_analysis,
  input  logic        start_synthesis,
  output logic        busy,
  output logic        done,
  input  logic [3:0]  frame,
  output logic [2:0]  in_index,
  input  logic [15:0] in_mic0,
  input  logic [15:0] in_mic1,
  output logic        in_release,
  output logic        out_we,
  output logic [2:0]  out_index,
  output logic [15:0] out_sample,
  output logic        fbst_req,
  output logic        fbst_we,
  output logic [7:0]  fbst_addr,
  output logic [31:0] fbst_wdata,
  input  logic [31:0] fbst_rdata,
  output logic        coef_req,
  output logic        coef_we,
  output logic [7:0]  coef_addr,
  output logic [31:0] coef_wdata,
  input  logic [31:0] coef_rdata,
  input  logic [4:0]  band_rd_index,
  output logic [31:0] band_x0,
  output logic [31:0] band_x1,
  input  logic        band_wr_en,
  input  logic [4:0]  band_wr_index,
  input  logic [31:0] band_wr_data
);

  typedef enum logic [2:0] {
    IDLE,
    COPY,
    FOLD,
    TRANSFORM,
    OLA,
    DRAIN
  } state_t;

  localparam logic [1:0] KIND_FOLD = 2'd1;
  localparam logic [1:0] KIND_TRANSFORM = 2'd2;
  localparam logic [1:0] KIND_OLA = 2'd3;

  typedef struct packed {
    logic [1:0] kind;
    logic       first;     // first tap of a fold point
    logic       last;      // last tap of a fold point
    logic [6:0] n;         // fold point or overlap-add sample
    logic [5:0] read_a;    // register file addresses {region, index}
    logic [5:0] read_b;
    logic [5:0] write_a;
    logic [5:0] write_b;
  } tag_t;

  typedef struct packed {
    logic [1:0] kind;
    logic       first;
    logic       last;
    logic [6:0] n;
  } mac_tag_t;

  function automatic logic [4:0] bitrev5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [32:0] value);
    if (value > 33'sd32767) begin
      return 16'h7fff;
    end
    if (value < -33'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [31:0] saturate32(input logic signed [32:0] value);
    if (value[32] != value[31]) begin
      return value[32] ? 32'h8000_0000 : 32'h7fff_ffff;
    end
    return value[31:0];
  endfunction

  // PHASE CONTROL
  state_t     state;
  logic       synthesis;        // set for the synthesis phase
  logic       microphone;       // forward transform in progress, 0 or 1
  logic [7:0] count;
  logic       active;
  logic       in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      synthesis <= 1'b0;
      microphone <= 1'b0;
      count <= '0;
      active <= 1'b0;
      done <= 1'b0;
      in_release <= 1'b0;
    end else begin
      done <= 1'b0;
      in_release <= 1'b0;
      case (state)
        IDLE: begin
          count <= '0;
          microphone <= 1'b0;
          if (start_analysis) begin
            state <= COPY;
            synthesis <= 1'b0;
            active <= 1'b1;
          end else if (start_synthesis) begin
            state <= TRANSFORM;
            synthesis <= 1'b1;
            active <= 1'b1;
          end
        end
        COPY: begin
          count <= count + 8'd1;
          if (count[2:0] == 3'd7) begin
            state <= FOLD;
            count <= '0;
            in_release <= 1'b1;
          end
        end
        FOLD: begin
          count <= count + 8'd1;
          if (count[6:0] == 7'd127) begin
            state <= TRANSFORM;
            count <= '0;
          end
        end
        TRANSFORM: begin
          count <= count + 8'd1;
          if (count[6:0] == 7'h4f) begin
            count <= '0;
            if (synthesis) begin
              state <= OLA;
            end else if (!microphone) begin
              microphone <= 1'b1;
            end else begin
              state <= DRAIN;
            end
          end
        end
        OLA: begin
          count <= count + 8'd1;
          if (count == 8'd255) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!in_flight) begin
            state <= IDLE;
            active <= 1'b0;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = active;
  assign in_index = count[2:0];

  // ISSUE
  logic       fold_read;
  logic       transform_issue;
  logic       ola_issue;
  logic [6:0] fold_sample;
  logic [6:0] fold_address;
  logic [2:0] stage;
  logic [3:0] butterfly;
  logic [4:0] even_index;
  logic [4:0] odd_index;
  logic [3:0] twiddle_index;
  logic       read_region;
  logic       write_region;
  tag_t       issue_tag;

  assign fold_read = state == FOLD;
  assign transform_issue = state == TRANSFORM;
  assign ola_issue = state == OLA && !count[0];

  // Fold order is point-major: count = {p, j}, block sample p + 32j.
  assign fold_sample = {count[1:0], count[6:2]};
  assign fold_address = {frame + 4'd1, 3'b000} + fold_sample;

  assign stage = count[6:4];
  assign butterfly = count[3:0];

  always_comb begin
    case (stage)
      3'd0: begin
        even_index = {butterfly, 1'b0};
        twiddle_index = 4'd0;
      end
      3'd1: begin
        even_index = {butterfly[3:1], 1'b0, butterfly[0]};
        twiddle_index = {butterfly[0], 3'b000};
      end
      3'd2: begin
        even_index = {butterfly[3:2], 1'b0, butterfly[1:0]};
        twiddle_index = {butterfly[1:0], 2'b00};
      end
      3'd3: begin
        even_index = {butterfly[3], 1'b0, butterfly[2:0]};
        twiddle_index = {butterfly[2:0], 1'b0};
      end
      default: begin
        even_index = {1'b0, butterfly};
        twiddle_index = butterfly;
      end
    endcase
  end

  assign odd_index = even_index | (5'd1 << stage);

  // The inverse reads the band outputs from region 0 in bit-reversed order and works in
  // region 1, so stage 0 never overwrites an output that it has still to read.
  assign write_region = synthesis | microphone;
  assign read_region = synthesis ? (stage != 3'd0) : microphone;

  always_comb begin
    issue_tag = '0;
    if (fold_read) begin
      issue_tag.kind = KIND_FOLD;
      issue_tag.first = count[1:0] == 2'd0;
      issue_tag.last = count[1:0] == 2'd3;
      issue_tag.n = {2'b00, count[6:2]};
    end
    if (transform_issue) begin
      issue_tag.kind = KIND_TRANSFORM;
      issue_tag.write_a = {write_region, even_index};
      issue_tag.write_b = {write_region, odd_index};
      if (synthesis && stage == 3'd0) begin
        issue_tag.read_a = {1'b0, bitrev5(even_index)};
        issue_tag.read_b = {1'b0, bitrev5(odd_index)};
      end else begin
        issue_tag.read_a = {read_region, even_index};
        issue_tag.read_b = {read_region, odd_index};
      end
    end
    if (ola_issue) begin
      issue_tag.kind = KIND_OLA;
      issue_tag.n = count[7:1];
      issue_tag.read_a = {1'b1, count[5:1]};
    end
  end

  // READ TAGS
  // A tag reaches stage 3 in the cycle its read data is valid.
  logic [3:0] tag_valid;
  tag_t       tag [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[2:0], fold_read | transform_issue | ola_issue};
    end
  end

  always_ff @(posedge clk) begin
    tag[0] <= issue_tag;
    for (int i = 1; i < 4; i++) begin
      tag[i] <= tag[i-1];
    end
  end

  // REGISTER FILE
  logic [5:0]  read_a_addr;
  logic [5:0]  read_b_addr;
  logic [31:0] read_a_data;
  logic [31:0] read_b_data;
  logic        write_a_en;
  logic [5:0]  write_a_addr;
  logic [31:0] write_a_data;
  logic        write_b_en;
  logic [5:0]  write_b_addr;
  logic [31:0] write_b_data;
  logic        result_valid;
  logic [31:0] result_a;
  logic [31:0] result_b;
  logic [5:0]  result_index_a;
  logic [5:0]  result_index_b;
  logic        z_valid;
  logic [4:0]  z_index;
  logic [15:0] z0;
  logic [15:0] z1;

  // The band chain owns the ports while the unit is idle.
  assign read_a_addr = active ? tag[3].read_a : {1'b0, band_rd_index};
  assign read_b_addr = active ? tag[3].read_b : {1'b1, band_rd_index};
  assign band_x0 = read_a_data;
  assign band_x1 = read_b_data;

  always_comb begin
    write_a_en = 1'b0;
    write_a_addr = {1'b0, z_index};
    write_a_data = {16'h0000, z0};
    write_b_en = 1'b0;
    write_b_addr = {1'b1, z_index};
    write_b_data = {16'h0000, z1};
    if (!active) begin
      write_a_en = band_wr_en;
      write_a_addr = {1'b0, band_wr_index};
      write_a_data = band_wr_data;
    end else if (result_valid) begin
      write_a_en = 1'b1;
      write_a_addr = result_index_a;
      write_a_data = result_a;
      write_b_en = 1'b1;
      write_b_addr = result_index_b;
      write_b_data = result_b;
    end else if (z_valid) begin
      write_a_en = 1'b1;
      write_b_en = 1'b1;
    end
  end

  hap_fft_rf u_rf (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_a_addr  (read_a_addr),
    .read_a_data  (read_a_data),
    .read_b_addr  (read_b_addr),
    .read_b_data  (read_b_data),
    .write_a_en   (write_a_en),
    .write_a_addr (write_a_addr),
    .write_a_data (write_a_data),
    .write_b_en   (write_b_en),
    .write_b_addr (write_b_addr),
    .write_b_data (write_b_data)
  );

  // BUTTERFLY
  logic butterfly_start;
  logic butterfly_busy;

  assign butterfly_start = tag_valid[3] && tag[3].kind == KIND_TRANSFORM;

  hap_butterfly u_butterfly (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (butterfly_start),
    .inverse     (synthesis),
    .in_a        (read_a_data),
    .in_b        (read_b_data),
    .twiddle     (coef_rdata),
    .in_index_a  (tag[3].write_a),
    .in_index_b  (tag[3].write_b),
    .out_valid   (result_valid),
    .out_a       (result_a),
    .out_b       (result_b),
    .out_index_a (result_index_a),
    .out_index_b (result_index_b),
    .busy        (butterfly_busy)
  );

  // MAC OPERANDS
  // Microphone 0's multiplier also forms g[n] * r[n mod 32] for the overlap-add.
  logic               mac_load;
  logic signed [16:0] mult0_a;
  logic signed [15:0] mult0_b;
  logic signed [16:0] mult1_a;
  logic signed [15:0] mult1_b;
  logic signed [32:0] product0;
  logic signed [32:0] product1;

  assign mac_load = tag_valid[3] && tag[3].kind != KIND_TRANSFORM;

  always_ff @(posedge clk) begin
    if (mac_load) begin
      if (tag[3].kind == KIND_OLA) begin
        mult0_a <= 17'(signed'(coef_rdata[31:16]));
        mult0_b <= read_a_data[15:0];
      end else begin
        mult0_a <= 17'(signed'(coef_rdata[15:0]));
        mult0_b <= fbst_rdata[15:0];
      end
      mult1_a <= 17'(signed'(coef_rdata[15:0]));
      mult1_b <= fbst_rdata[31:16];
    end
  end

  hap_fbank_mult u_mult0 (
    .clk     (clk),
    .a       (mult0_a),
    .b       (mult0_b),
    .product (product0)
  );

  hap_fbank_mult u_mult1 (
    .clk     (clk),
    .a       (mult1_a),
    .b       (mult1_b),
    .product (product1)
  );

  // MAC TAGS
  logic [3:0] mac_valid;
  mac_tag_t   mac [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_valid <= '0;
    end else begin
      mac_valid <= {mac_valid[2:0], mac_load};
    end
  end

  always_ff @(posedge clk) begin
    mac[0] <= '{kind: tag[3].kind, first: tag[3].first, last: tag[3].last, n: tag[3].n};
    for (int i = 1; i < 4; i++) begin
      mac[i] <= mac[i-1];
    end
  end

  // FOLD ACCUMULATE
  logic signed [33:0] acc0;
  logic signed [33:0] acc1;
  logic signed [18:0] rounded0;
  logic signed [18:0] rounded1;

  always_ff @(posedge clk) begin
    if (mac_valid[2] && mac[2].kind == KIND_FOLD) begin
      acc0 <= (mac[2].first ? 34'sd0 : acc0) + 34'(product0);
      acc1 <= (mac[2].first ? 34'sd0 : acc1) + 34'(product1);
    end
  end

  assign rounded0 = 19'((acc0 + 34'sd16384) >>> 15);
  assign rounded1 = 19'((acc1 + 34'sd16384) >>> 15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_valid <= 1'b0;
    end else begin
      z_valid <= mac_valid[3] && mac[3].kind == KIND_FOLD && mac[3].last;
    end
  end

  always_ff @(posedge clk) begin
    if (mac_valid[3] && mac[3].last) begin
      z_index <= bitrev5(mac[3].n[4:0]);
      z0 <= saturate16(33'(rounded0));
      z1 <= saturate16(33'(rounded1));
    end
  end

  // OVERLAP-ADD
  logic signed [17:0] contribution;
  logic signed [31:0] ola_state;
  logic signed [32:0] ola_sum;
  logic               ola_read_due;
  logic               ola_write_due;
  logic [6:0]         ola_read_address;
  logic [6:0]         ola_write_address;

  always_ff @(posedge clk) begin
    if (mac_valid[2] && mac[2].kind == KIND_OLA) begin
      contribution <= 18'((product0 + 33'sd16384) >>> 15);
      ola_state <= fbst_rdata;
    end
  end

  assign ola_sum = 33'(ola_state) + 33'(contribution);
  assign ola_read_due = tag_valid[2] && tag[2].kind == KIND_OLA;
  assign ola_write_due = mac_valid[3] && mac[3].kind == KIND_OLA;
  assign ola_read_address = {frame, 3'b000} + tag[2].n;
  assign ola_write_address = {frame, 3'b000} + mac[3].n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_we <= 1'b0;
    end else begin
      out_we <= ola_write_due && mac[3].n < 7'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (ola_write_due) begin
      out_index <= mac[3].n[2:0];
      out_sample <= saturate16(ola_sum);
    end
  end

  // FBST PORT
  // Overlap-add reads trail their COEF read by three cycles and writes by eight, so
  // reads and writes fall on alternate cycles.
  logic        fbst_load;
  logic        fbst_we_next;
  logic [7:0]  fbst_addr_next;
  logic [31:0] fbst_wdata_next;

  always_comb begin
    fbst_load = 1'b0;
    fbst_we_next = 1'b0;
    fbst_addr_next = {1'b0, fold_address};
    fbst_wdata_next = {in_mic1, in_mic0};
    if (state == COPY) begin
      fbst_load = 1'b1;
      fbst_we_next = 1'b1;
      fbst_addr_next = {1'b0, frame, count[2:0]};
    end else if (fold_read) begin
      fbst_load = 1'b1;
    end else if (ola_read_due) begin
      fbst_load = 1'b1;
      fbst_addr_next = {1'b1, ola_read_address};
    end else if (ola_write_due) begin
      fbst_load = 1'b1;
      fbst_we_next = 1'b1;
      fbst_addr_next = {1'b1, ola_write_address};
      fbst_wdata_next = mac[3].n < 7'd8 ? 32'd0 : saturate32(ola_sum);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fbst_req <= 1'b0;
      fbst_we <= 1'b0;
    end else begin
      fbst_req <= fbst_load;
      fbst_we <= fbst_we_next;
    end
  end

  always_ff @(posedge clk) begin
    if (fbst_load) begin
      fbst_addr <= fbst_addr_next;
    end
    if (fbst_load && fbst_we_next) begin
      fbst_wdata <= fbst_wdata_next;
    end
  end

  // COEF PORT
  logic       coef_load;
  logic [7:0] coef_addr_next;

  assign coef_load = fold_read | transform_issue | ola_issue;

  always_comb begin
    coef_addr_next = {1'b0, fold_sample};
    if (transform_issue) begin
      coef_addr_next = {4'b1000, twiddle_index};
    end else if (ola_issue) begin
      coef_addr_next = {1'b0, count[7:1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_req <= 1'b0;
    end else begin
      coef_req <= coef_load;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_load) begin
      coef_addr <= coef_addr_next;
    end
  end

  assign coef_we = 1'b0;
  assign coef_wdata = '0;

  // DRAIN
  assign in_flight = (|tag_valid) | (|mac_valid) | z_valid | butterfly_busy;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n)
    (start_analysis || start_synthesis) |-> state == IDLE)
    else $error("hap_fbank: start while a phase is running");

  assert property (@(posedge clk) disable iff (!rst_n)
    !(start_analysis && start_synthesis))
    else $error("hap_fbank: both start pulses at once");

  assert property (@(posedge clk) disable iff (!rst_n)
    band_wr_en |-> !active)
    else $error("hap_fbank: band output written while the filterbank is busy");

  assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({state == COPY, fold_read, ola_read_due, ola_write_due}))
    else $error("hap_fbank: two FBST accesses in one cycle");

  assert property (@(posedge clk) disable iff (!rst_n)
    butterfly_start |-> ^tag[3].read_a != ^tag[3].read_b)
    else $error("hap_fft_rf: butterfly operands in one bank");

  // A register file read never meets a write still in flight to the same word.
  logic rf_read;
  logic fold_pending;

  assign rf_read = butterfly_start || (mac_load && tag[3].kind == KIND_OLA);

  always_comb begin
    fold_pending = z_valid && (z_index == tag[3].read_a[4:0] || z_index == tag[3].read_b[4:0]);
    for (int i = 0; i < 4; i++) begin
      if (mac_valid[i] && mac[i].kind == KIND_FOLD
          && (bitrev5(mac[i].n[4:0]) == tag[3].read_a[4:0] || bitrev5(mac[i].n[4:0]) == tag[3].read_b[4:0])) begin
        fold_pending = 1'b1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    butterfly_start |-> !fold_pending)
    else $error("hap_fbank: butterfly reads a word that the fold has still to write");

  for (genvar i = 0; i < 5; i++) begin : g_hazard
    assert property (@(posedge clk) disable iff (!rst_n)
      rf_read && u_butterfly.valid[i]
      |-> tag[3].read_a != u_butterfly.index_a[i] && tag[3].read_a != u_butterfly.index_b[i]
          && (!butterfly_start || (tag[3].read_b != u_butterfly.index_a[i] && tag[3].read_b != u_butterfly.index_b[i])))
      else $error("hap_fbank: register file read of a word that butterfly stage %0d has still to write", i);
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !(result_valid && z_valid))
    else $error("hap_fbank: butterfly and fold write the register file in one cycle");

endmodule
