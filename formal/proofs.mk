# MODULE CLOCK GATE PROOFS OF 2.1
# Each gate's registers, read from the 2.1 RTL with the gate passing the
# clock, must keep their values over every clk_core edge before which the
# gate's enable was low. A link proof first shows that logic equal to the
# 1.2 logic of the same units.
.PHONY: proofs-2.1 proofs-2.1-bad

FORMAL_DIR = build/formal
FORMAL_TIMEOUT ?= 120
FORMAL_PROOF = $(PYTHON) formal/gate_proof.py --timeout $(FORMAL_TIMEOUT) --rtl build/hap21/src/rtl

# gate cell, units kept, assumptions
FORMAL_GATES = in_buf out_buf seq regs mem
FORMAL_in_buf = --gate u_cg_in_buf.u_cell --keep hap_in_buf
FORMAL_out_buf = --gate u_cg_out_buf.u_cell --keep hap_out_buf
FORMAL_seq = --gate u_cg_seq.u_cell --keep hap_seq
FORMAL_mem = --gate u_cg_mem.u_cell --keep hap_sram

# The register block's enable has the filterbank's gate enable in place of
# the receiver clip, which holds only under the 1.2 check a_clip_while_open.
FORMAL_regs = --gate u_regs.u_cg_regs.u_cell --keep hap_regs --keep hap_sync \
	--outside u_regs.u_sync_req. --assume rcv_clip fbank_gate_en

proofs-2.1: build/hap21/src.done
	@start=$$(date +%s); status=0; \
	$(foreach gate,$(FORMAL_GATES),$(FORMAL_PROOF) --name $(gate) $(FORMAL_$(gate)) \
		--released build/hap12/src/rtl --work $(FORMAL_DIR)/$(gate) || status=1;) \
	echo "proofs-2.1: $$(( $$(date +%s) - start )) s"; \
	[ $$status = 0 ] && echo "proofs-2.1: every gate proved" || echo "proofs-2.1: FAILED"; \
	exit $$status

# BAD INPUTS
# Copies of the 2.1 RTL with one enable term taken out must each fail to
# prove and give a counterexample from reset, and so must the register
# block without its clip assumption. Copies with one change to the 1.2
# logic must each fail the link proof.
FORMAL_BAD = in_buf_ready out_buf_take seq_commit regs_core_up regs_memory regs_clip mem_busy \
	regs_no_assumption link_in_buf link_mem
FORMAL_TERM = --expect-fail --edit
FORMAL_LINK = --released build/hap12/src/rtl --expect-link-fail --edit
FORMAL_BAD_in_buf_ready = $(FORMAL_in_buf) $(FORMAL_TERM) hap_in_buf.sv ' | (ready_next != ready_q)' ''
FORMAL_BAD_out_buf_take = $(FORMAL_out_buf) $(FORMAL_TERM) hap_out_buf.sv ' | (rcv_valid & rcv_ready)' ''
FORMAL_BAD_seq_commit = $(FORMAL_seq) $(FORMAL_TERM) hap_seq.sv ' || out_commit' ''
FORMAL_BAD_regs_core_up = $(FORMAL_regs) $(FORMAL_TERM) hap_regs.sv ' || !core_up' ''
FORMAL_BAD_regs_memory = $(FORMAL_regs) $(FORMAL_TERM) hap_regs.sv '(state_q == MEMORY && !mem_done)' '(state_q == MEMORY)'
FORMAL_BAD_regs_clip = $(FORMAL_regs) $(FORMAL_TERM) hap_regs.sv ' || clip_window' ''
FORMAL_BAD_mem_busy = $(FORMAL_mem) $(FORMAL_TERM) hap.sv ' | (|mem_busy)' ''
FORMAL_BAD_regs_no_assumption = --gate u_regs.u_cg_regs.u_cell --keep hap_regs --keep hap_sync \
	--outside u_regs.u_sync_req. --expect-fail
FORMAL_BAD_link_in_buf = $(FORMAL_in_buf) $(FORMAL_LINK) hap_in_buf.sv "+ 4'd1;" "+ 4'd2;"
FORMAL_BAD_link_mem = $(FORMAL_mem) $(FORMAL_LINK) hap.sv 'fbank_coef_req : ring_hit[1]' 'fbank_coef_req : ring_hit[2]'

proofs-2.1-bad: build/hap21/src.done
	@start=$$(date +%s); status=0; \
	$(foreach bad,$(FORMAL_BAD),$(FORMAL_PROOF) --name $(bad) $(FORMAL_BAD_$(bad)) \
		--work $(FORMAL_DIR)/bad/$(bad) || status=1;) \
	echo "proofs-2.1-bad: $$(( $$(date +%s) - start )) s"; \
	[ $$status = 0 ] && echo "proofs-2.1-bad: every bad input failed its proof" || echo "proofs-2.1-bad: FAILED"; \
	exit $$status

# REDUNDANT TERMS
# The terms of tb21/redundant.tsv change no port when taken out, so no
# lockstep run catches them. Each is taken out in turn and its gate proved
# again. Three pass only with the design around the gate, which the proof
# of one gate leaves free: the register block's core_up term is covered by
# the clear, which follows every core reset, its shadow_load term by the
# filterbank's gate enable, which the sequencer raises in the same cycle,
# and the memories' clear_req term by the clear itself.
FORMAL_CONTEXT_TERMS = regs_core_up regs_shadow_load mem_clear_req

.PHONY: proofs-2.1-redundant

proofs-2.1-redundant: build/hap21/src.done tb21/redundant.tsv
	mkdir -p $(FORMAL_DIR)/redundant
	$(PYTHON) formal/redundant_terms.py tb21/redundant.tsv --rtl build/hap21/src/rtl --work $(FORMAL_DIR)/redundant \
		--timeout $(FORMAL_TIMEOUT) $(foreach name,$(FORMAL_CONTEXT_TERMS),--context $(name))
