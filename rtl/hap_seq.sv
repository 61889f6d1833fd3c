// Frame sequencer: memory clear, frame phases, unit clock enables and memory arbitration.
module hap_seq (
  input  logic        clk,
  input  logic        rst_n,

  // memory clear
  output logic        clear_req,
  output logic [7:0]  clear_addr,
  output logic        clear_done,

  // memory select
  output logic        sel_ring,
  output logic        sel_fbank,
  output logic        sel_chain,

  // sample buffers
  input  logic        frame_ready,
  input  logic        out_free,
  output logic        out_reserve,
  output logic        out_commit,

  // ring memory access
  input  logic        ring_mem_req,
  output logic        ring_go,
  output logic        ring_done,

  // units
  output logic        fbank_clk_en,
  output logic        chain_clk_en,
  output logic        start_analysis,
  output logic        start_synthesis,
  output logic        start_chain,
  input  logic        fbank_done,
  input  logic        chain_done,

  // frame
  output logic        shadow_load,
  output logic        frame_active,
  output logic [3:0]  frame,
  output logic [31:0] frames
);

  typedef enum logic [3:0] {
    CLEAR     = 4'd0,
    IDLE      = 4'd1,
    RING      = 4'd2,
    FB_OPEN   = 4'd3,
    ANALYSIS  = 4'd4,
    CH_OPEN   = 4'd5,
    BANDS     = 4'd6,
    SY_OPEN   = 4'd7,
    SYNTH     = 4'd8
  } phase_t;

  phase_t     phase_q;
  phase_t     phase_next;
  logic [1:0] ring_count_q;

  // PHASE
  always_comb begin
    phase_next = phase_q;
    case (phase_q)
      CLEAR: begin
        if (clear_req && clear_addr == 8'd255) begin
          phase_next = IDLE;
        end
      end
      IDLE: begin
        if (ring_mem_req) begin
          phase_next = RING;
        end else if (frame_ready && out_free) begin
          phase_next = FB_OPEN;
        end
      end
      RING: begin
        if (ring_count_q == 2'd3) begin
          phase_next = IDLE;
        end
      end
      FB_OPEN: begin
        phase_next = ANALYSIS;
      end
      ANALYSIS: begin
        if (fbank_done) begin
          phase_next = CH_OPEN;
        end
      end
      CH_OPEN: begin
        phase_next = BANDS;
      end
      BANDS: begin
        if (chain_done) begin
          phase_next = SY_OPEN;
        end
      end
      SY_OPEN: begin
        phase_next = SYNTH;
      end
      SYNTH: begin
        if (fbank_done) begin
          phase_next = IDLE;
        end
      end
      default: begin
        phase_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= CLEAR;
    end else begin
      phase_q <= phase_next;
    end
  end

  // MEMORY CLEAR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_req <= 1'b0;
      clear_addr <= 8'd0;
      clear_done <= 1'b0;
    end else if (phase_q == CLEAR) begin
      clear_req <= phase_next == CLEAR;
      clear_done <= phase_next != CLEAR;
      if (clear_req) begin
        clear_addr <= clear_addr + 8'd1;
      end
    end
  end

  // RING MEMORY ACCESS
  // The request goes out in the first cycle of RING and its read data is in
  // the read register in the fourth, when ring_done is high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_count_q <= 2'd0;
      ring_go <= 1'b0;
      ring_done <= 1'b0;
    end else begin
      if (phase_q == RING) begin
        ring_count_q <= ring_count_q + 2'd1;
      end else begin
        ring_count_q <= 2'd0;
      end
      ring_go <= phase_q == IDLE && phase_next == RING;
      ring_done <= phase_q == RING && ring_count_q == 2'd2;
    end
  end

  // SELECTS, ENABLES AND PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_ring <= 1'b0;
      sel_fbank <= 1'b0;
      sel_chain <= 1'b0;
      fbank_clk_en <= 1'b0;
      chain_clk_en <= 1'b0;
      start_analysis <= 1'b0;
      start_chain <= 1'b0;
      start_synthesis <= 1'b0;
      shadow_load <= 1'b0;
      out_reserve <= 1'b0;
      out_commit <= 1'b0;
      frame_active <= 1'b0;
    end else begin
      sel_ring <= phase_next == RING;
      sel_fbank <= phase_next inside {FB_OPEN, ANALYSIS, SY_OPEN, SYNTH};
      sel_chain <= phase_next inside {CH_OPEN, BANDS};
      fbank_clk_en <= phase_next inside {FB_OPEN, ANALYSIS, SY_OPEN, SYNTH};
      chain_clk_en <= phase_next inside {CH_OPEN, BANDS};
      start_analysis <= phase_q == FB_OPEN;
      start_chain <= phase_q == CH_OPEN;
      start_synthesis <= phase_q == SY_OPEN;
      shadow_load <= phase_q == IDLE && phase_next == FB_OPEN;
      out_reserve <= phase_q == IDLE && phase_next == FB_OPEN;
      out_commit <= phase_q == SYNTH && fbank_done;
      frame_active <= phase_next inside {FB_OPEN, ANALYSIS, CH_OPEN, BANDS, SY_OPEN, SYNTH};
    end
  end

  // FRAME COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= 4'd0;
      frames <= 32'd0;
    end else if (phase_q == SYNTH && fbank_done) begin
      frame <= frame + 4'd1;
      frames <= frames + 32'd1;
    end
  end

endmodule
