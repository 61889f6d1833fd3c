// Register ring node: frame parsing, status answers and the ring side of the handshake.
module hap_ring_node #(
  parameter logic [3:0] NODE = 4'd1
) (
  input  logic        clk,
  input  logic        rst_n,

  // ring
  input  logic [7:0]  in_data,
  input  logic        in_sof,
  output logic [7:0]  out_data,
  output logic        out_sof,

  // handshake with the core
  output logic        req,
  output logic        held_write,
  output logic        held_mem,
  output logic [2:0]  held_sel,
  output logic [7:0]  held_addr,
  output logic [31:0] held_wdata,
  input  logic        ack,
  input  logic        engaged,
  input  logic        core_up,
  input  logic [31:0] core_rdata
);

  localparam logic [7:0] DONE = 8'h01;
  localparam logic [7:0] BUSY = 8'h02;
  localparam logic [7:0] IN_RESET = 8'h04;

  // SYNCHRONIZERS
  // The engaged synchronizer is not reset, so that right after a ring reset
  // it still shows an access that the core is finishing.
  logic ack_sync;
  logic engaged_sync;
  logic core_up_sync;

  hap_sync #(.RESET(1'b1)) u_sync_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  hap_sync #(.RESET(1'b0)) u_sync_engaged (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (engaged),
    .q     (engaged_sync)
  );

  hap_sync #(.RESET(1'b1)) u_sync_core_up (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_up),
    .q     (core_up_sync)
  );

  // BYTE POSITION
  // pos_q is the index of the next byte of the frame, 8 outside a frame.
  logic [3:0] pos_q;
  logic [3:0] pos;

  assign pos = in_sof ? 4'd0 : pos_q;

  // A frame whose first byte arrives before the synchronized reset is
  // released is dropped, so the master sees no answer and repeats it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_q <= 4'd8;
    end else if (pos[3]) begin
      pos_q <= 4'd8;
    end else begin
      pos_q <= pos + 4'd1;
    end
  end

  // FRAME FIELDS
  logic        hit_q;
  logic        write_q;
  logic        mem_q;
  logic [2:0]  sel_q;
  logic [7:0]  addr_q;
  logic [31:0] data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_q <= 1'b0;
    end else if (pos == 4'd0) begin
      hit_q <= in_data[7:4] == NODE;
    end
  end

  always_ff @(posedge clk) begin
    if (pos == 4'd0) begin
      write_q <= in_data[3];
      mem_q <= in_data[2];
    end
    if (pos == 4'd1) begin
      sel_q <= in_data[2:0];
    end
    if (pos == 4'd2) begin
      addr_q <= in_data;
    end
    if (pos >= 4'd3 && pos <= 4'd6) begin
      data_q <= {data_q[23:0], in_data};
    end
  end

  // ACCESS STATE
  logic        launch_q;
  logic        req_q;
  logic        outstanding_q;
  logic        complete_q;
  logic [31:0] rdata_q;
  logic        header_match;
  logic        data_match;
  logic        read_hit;
  logic        read_hit_q;
  logic        status_slot;
  logic        answer_done;
  logic        accept;
  logic [7:0]  status;

  assign header_match = held_write == write_q && held_mem == mem_q && held_sel == sel_q && held_addr == addr_q;
  assign data_match = held_wdata == data_q;

  // A read is decided at byte 3, where its data starts to be replaced.
  assign read_hit = hit_q && !write_q && outstanding_q && complete_q && header_match;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_hit_q <= 1'b0;
    end else if (pos == 4'd3) begin
      read_hit_q <= read_hit;
    end
  end

  assign status_slot = pos == 4'd7 && hit_q;

  always_comb begin
    answer_done = 1'b0;
    accept = 1'b0;
    status = BUSY;
    if (!write_q && read_hit_q) begin
      answer_done = 1'b1;
      status = DONE;
    end else if (!core_up_sync) begin
      status = IN_RESET;
    end else if (outstanding_q) begin
      if (write_q && complete_q && header_match && data_match) begin
        answer_done = 1'b1;
        status = DONE;
      end
    end else if (!req_q && !launch_q && !ack_sync && !engaged_sync) begin
      accept = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_q <= 1'b0;
      req_q <= 1'b0;
      outstanding_q <= 1'b0;
      complete_q <= 1'b0;
    end else if (!core_up_sync) begin
      launch_q <= 1'b0;
      req_q <= 1'b0;
      outstanding_q <= 1'b0;
      complete_q <= 1'b0;
    end else if (status_slot && accept) begin
      launch_q <= 1'b1;
      outstanding_q <= 1'b1;
    end else if (status_slot && answer_done) begin
      outstanding_q <= 1'b0;
      complete_q <= 1'b0;
    end else if (launch_q) begin
      launch_q <= 1'b0;
      req_q <= 1'b1;
    end else if (req_q && ack_sync) begin
      req_q <= 1'b0;
      complete_q <= 1'b1;
    end
  end

  assign req = req_q;

  // HELD REGISTERS
  // Not reset: a request that the core has already seen must complete with
  // the values it carried, even across a ring reset.
  always_ff @(posedge clk) begin
    if (status_slot && accept) begin
      held_write <= write_q;
      held_mem <= mem_q;
      held_sel <= sel_q;
      held_addr <= addr_q;
      held_wdata <= data_q;
    end
    if (req_q && ack_sync) begin
      rdata_q <= core_rdata;
    end
  end

  // OUTPUT REGISTER
  logic [7:0] out_next;

  always_comb begin
    out_next = in_data;
    if (pos == 4'd3 && read_hit) begin
      out_next = rdata_q[31:24];
    end else if (pos == 4'd4 && read_hit_q) begin
      out_next = rdata_q[23:16];
    end else if (pos == 4'd5 && read_hit_q) begin
      out_next = rdata_q[15:8];
    end else if (pos == 4'd6 && read_hit_q) begin
      out_next = rdata_q[7:0];
    end else if (status_slot) begin
      out_next = status;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= 8'd0;
      out_sof <= 1'b0;
    end else begin
      out_data <= out_next;
      out_sof <= in_sof;
    end
  end

  // HANDSHAKE CHECKS
  a_held_stable: assert property (@(posedge clk) disable iff (!rst_n)
    req_q |-> $stable({held_write, held_mem, held_sel, held_addr, held_wdata}));

  a_req_after_idle: assert property (@(posedge clk) disable iff (!rst_n)
    $rose(req_q) |-> $past(!ack_sync && !engaged_sync));

endmodule
