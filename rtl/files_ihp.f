rtl/ihp/hap_clock_gate.sv
rtl/ihp/hap_sram.sv
rtl/hap_sync.sv
rtl/hap_reset_sync.sv
rtl/hap_fbank_mult.sv
rtl/hap_butterfly.sv
rtl/hap_fft_rf.sv
rtl/hap_fbank.sv
rtl/hap_recip.sv
rtl/hap_bf.sv
rtl/hap_fbc_lane.sv
rtl/hap_fbc.sv
rtl/hap_nr.sv
rtl/hap_cmp.sv
rtl/hap_chain.sv
rtl/hap_in_buf.sv
rtl/hap_out_buf.sv
rtl/hap_seq.sv
rtl/hap_regs.sv
rtl/hap_ring_node.sv
rtl/hap.sv
