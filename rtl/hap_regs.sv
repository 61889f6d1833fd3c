// Core side of the ring window: handshake, registers and memory accesses.
module hap_regs (
  input  logic        clk,
  input  logic        rst_n,

  // handshake with the ring node
  input  logic        ring_req,
  input  logic        ring_write,
  input  logic        ring_mem,
  input  logic [2:0]  ring_sel,
  input  logic [7:0]  ring_addr,
  input  logic [31:0] ring_wdata,
  output logic        ack,
  output logic        engaged,
  output logic        core_up,
  output logic [31:0] rdata_hold,

  // sequencer
  input  logic        clear_done,
  input  logic        frame_active,
  input  logic [31:0] frames,
  input  logic        shadow_load,
  output logic        mem_req,
  output logic        mem_write,
  output logic [2:0]  mem_sel,
  output logic [7:0]  mem_addr,
  output logic [31:0] mem_wdata,
  input  logic        mem_done,
  input  logic [31:0] mem_rdata,

  // shadow parameters
  output logic        bf_adapt,
  output logic [3:0]  mu_b,
  output logic [3:0]  ap,
  output logic        fbc_adapt,
  output logic [3:0]  mu_f,
  output logic [3:0]  nr_as,
  output logic [3:0]  nr_anu,
  output logic [3:0]  nr_and,
  output logic [14:0] gfloor,
  output logic [3:0]  aatt,
  output logic [3:0]  arel
);

  localparam logic [31:0] ID_VALUE = 32'h48415031;

  // REQUEST SYNCHRONIZER
  // Not reset, so that after a core reset the core sees the ring's real
  // request and waits for it to fall before it takes a new one.
  logic req_sync;

  hap_sync #(.RESET(1'b0)) u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_req),
    .q     (req_sync)
  );

  // HANDSHAKE STATE
  typedef enum logic [2:0] {
    WAIT_LOW = 3'd0,
    IDLE     = 3'd1,
    DECODE   = 3'd2,
    MEMORY   = 3'd3,
    ACK      = 3'd4
  } state_t;

  state_t state_q;
  logic   take;
  logic   reg_write;

  assign take = state_q == IDLE && req_sync && clear_done;

  // Command copies are loaded once req is seen, while the ring side holds them.
  logic        cmd_write_q;
  logic        cmd_mem_q;
  logic [2:0]  cmd_sel_q;
  logic [7:0]  cmd_addr_q;
  logic [31:0] cmd_wdata_q;

  always_ff @(posedge clk) begin
    if (take) begin
      cmd_write_q <= ring_write;
      cmd_mem_q <= ring_mem;
      cmd_sel_q <= ring_sel;
      cmd_addr_q <= ring_addr;
      cmd_wdata_q <= ring_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= WAIT_LOW;
      ack <= 1'b0;
      engaged <= 1'b0;
      core_up <= 1'b0;
      mem_req <= 1'b0;
    end else begin
      core_up <= 1'b1;
      case (state_q)
        WAIT_LOW: begin
          if (!req_sync) begin
            state_q <= IDLE;
          end
        end
        IDLE: begin
          if (take) begin
            engaged <= 1'b1;
            state_q <= DECODE;
          end
        end
        // A request withdrawn by a ring reset is still carried out, but not
        // acknowledged; engaged falls when it is finished.
        DECODE: begin
          if (cmd_mem_q) begin
            mem_req <= 1'b1;
            state_q <= MEMORY;
          end else if (req_sync) begin
            ack <= 1'b1;
            state_q <= ACK;
          end else begin
            engaged <= 1'b0;
            state_q <= IDLE;
          end
        end
        MEMORY: begin
          if (mem_done) begin
            mem_req <= 1'b0;
            if (req_sync) begin
              ack <= 1'b1;
              state_q <= ACK;
            end else begin
              engaged <= 1'b0;
              state_q <= IDLE;
            end
          end
        end
        ACK: begin
          if (!req_sync) begin
            ack <= 1'b0;
            engaged <= 1'b0;
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign mem_write = cmd_write_q;
  assign mem_sel = cmd_sel_q;
  assign mem_addr = cmd_addr_q;
  assign mem_wdata = cmd_wdata_q;

  // REGISTERS
  logic [1:0]  ctrl_q;
  logic [3:0]  mu_b_q;
  logic [3:0]  ap_q;
  logic [3:0]  mu_f_q;
  logic [3:0]  as_q;
  logic [3:0]  anu_q;
  logic [3:0]  and_q;
  logic [14:0] gfloor_q;
  logic [3:0]  aatt_q;
  logic [3:0]  arel_q;

  assign reg_write = state_q == DECODE && !cmd_mem_q && cmd_write_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_q <= 2'b11;
      mu_b_q <= 4'd4;
      ap_q <= 4'd3;
      mu_f_q <= 4'd4;
      as_q <= 4'd2;
      anu_q <= 4'd6;
      and_q <= 4'd1;
      gfloor_q <= 15'h1000;
      aatt_q <= 4'd1;
      arel_q <= 4'd4;
    end else if (reg_write) begin
      case (cmd_addr_q)
        8'h01: begin
          ctrl_q <= cmd_wdata_q[1:0];
        end
        8'h02: begin
          mu_b_q <= cmd_wdata_q[3:0];
          ap_q <= cmd_wdata_q[11:8];
        end
        8'h03: begin
          mu_f_q <= cmd_wdata_q[3:0];
        end
        8'h04: begin
          as_q <= cmd_wdata_q[3:0];
          anu_q <= cmd_wdata_q[7:4];
          and_q <= cmd_wdata_q[11:8];
          gfloor_q <= cmd_wdata_q[30:16];
        end
        8'h05: begin
          aatt_q <= cmd_wdata_q[3:0];
          arel_q <= cmd_wdata_q[7:4];
        end
        default: begin
        end
      endcase
    end
  end

  // READ RETURN
  // Not reset, so a read that the ring side is about to take survives a core reset.
  logic [31:0] reg_value;

  always_comb begin
    case (cmd_addr_q)
      8'h00: reg_value = ID_VALUE;
      8'h01: reg_value = {30'd0, ctrl_q};
      8'h02: reg_value = {20'd0, ap_q, 4'd0, mu_b_q};
      8'h03: reg_value = {28'd0, mu_f_q};
      8'h04: reg_value = {1'b0, gfloor_q, 4'd0, and_q, anu_q, as_q};
      8'h05: reg_value = {24'd0, arel_q, aatt_q};
      8'h06: reg_value = {16'd0, frames[7:0], 6'd0, frame_active, clear_done};
      8'h07: reg_value = frames;
      default: reg_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (state_q == DECODE && !cmd_mem_q && !cmd_write_q) begin
      rdata_hold <= reg_value;
    end else if (state_q == MEMORY && mem_done && !cmd_write_q) begin
      rdata_hold <= mem_rdata;
    end
  end

  // SHADOW COPIES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bf_adapt <= 1'b1;
      fbc_adapt <= 1'b1;
      mu_b <= 4'd4;
      ap <= 4'd3;
      mu_f <= 4'd4;
      nr_as <= 4'd2;
      nr_anu <= 4'd6;
      nr_and <= 4'd1;
      gfloor <= 15'h1000;
      aatt <= 4'd1;
      arel <= 4'd4;
    end else if (shadow_load) begin
      bf_adapt <= ctrl_q[0];
      fbc_adapt <= ctrl_q[1];
      mu_b <= mu_b_q;
      ap <= ap_q;
      mu_f <= mu_f_q;
      nr_as <= as_q;
      nr_anu <= anu_q;
      nr_and <= and_q;
      gfloor <= gfloor_q;
      aatt <= aatt_q;
      arel <= arel_q;
    end
  end

  // HANDSHAKE CHECKS
  a_ack_after_req: assert property (@(posedge clk) disable iff (!rst_n)
    $rose(ack) |-> $past(req_sync));

  a_ack_held: assert property (@(posedge clk) disable iff (!rst_n)
    ack && req_sync |=> ack);

  a_copies_stable: assert property (@(posedge clk) disable iff (!rst_n)
    engaged && !take |=> $stable({cmd_write_q, cmd_mem_q, cmd_sel_q, cmd_addr_q, cmd_wdata_q}));

endmodule
