# MODULE PROOFS OF 3.0
# Every module whose 3.0 source differs from its 2.1 source is proved
# against its 2.1 form. Modules with the same registers get an equivalence
# proof by register name. Where registers move, both forms run side by side
# from one reset state with every output compared in every cycle, proved by
# k-induction one cycle deeper than the module's pipeline. Registers of the
# same name and width are shared by the two forms, each such pair with its
# next states asserted equal, and a pair whose assertion fails is split and
# the proof run again, so a moved stage leaves the rest of the module shared.
.PHONY: proofs-3.0-modules proofs-3.0-modules-bad

MITER3_DIR = build/formal3m
MITER3_RELEASED ?= build/hap21/src/rtl
MITER3_CHANGED ?= $(PATCHED3_DIR)/rtl
MITER3_TIMEOUT ?= 600

# A module whose whole miter does not decide can be proved in parts, with
# --module, --cut-input and --cut-output in MITER3_OPTIONS. The table then
# names the part.
MITER3_OPTIONS ?=
MITER3_PROOF = $(PYTHON) formal/module_miter.py --released $(MITER3_RELEASED) --timeout $(MITER3_TIMEOUT)

proofs-3.0-modules: build/hap21/src.done build/hap3/src.done
	@start=$$(date +%s); status=0; \
	rm -rf $(MITER3_DIR)/modules; \
	$(MITER3_PROOF) --changed $(MITER3_CHANGED) --work $(MITER3_DIR)/modules \
		--table $(MITER3_DIR)/modules.txt $(MITER3_OPTIONS) || status=1; \
	echo "proofs-3.0-modules: $$(( $$(date +%s) - start )) s, table in $(MITER3_DIR)/modules.txt"; \
	[ $$status = 0 ] && echo "proofs-3.0-modules: every changed module proved" || echo "proofs-3.0-modules: FAILED"; \
	exit $$status

# NARROWED LANE
# A copy of the canceller lane whose mul_high keeps 23 of its 24 signed bits.
# Only -32,768 times -128 needs the 24th, so the proof must find that pair.
# On the whole lane the miter finds the first register that differs in
# seconds (the next state of m1_rr_high, five cycles after reset), but the
# difference needs over 35 more cycles to reach a port, through the error or
# the tap update, and the solver did not get there in 15 minutes at depth 21
# or 50. The miter is therefore cut to the complex multiplier, from the
# operand multiplexers (ma, mb) to the products (m2_*), which holds mul_high
# and both of its register stages.
MITER3_NARROW = --edit hap_fbc_lane.sv 'logic signed [23:0] mul_high' 'logic signed [22:0] mul_high'
MITER3_LANE_PART = --cut-input ma --cut-input mb \
	--cut-output m2_rr --cut-output m2_ii --cut-output m2_ri --cut-output m2_ir

# A copy of the whole lane with the real product's partial sum moved into
# the first stage (m1_rr in place of m1_rr_low and m1_rr_high) must prove,
# so the failure is the narrowing's and not the miter's.
MITER3_MOVED = --edit hap_fbc_lane.sv 'logic signed [24:0] m1_rr_low;' 'logic signed [24:0] m1_rr_low; logic signed [31:0] m1_rr;' \
	--edit hap_fbc_lane.sv 'm1_rr_high <= mul_high(ma[15:0], mb[15:0]);' \
		'm1_rr <= $$signed({mul_high(ma[15:0], mb[15:0]), 8'"'"'d0}) + 32'"'"'(mul_low(ma[15:0], mb[15:0]));' \
	--edit hap_fbc_lane.sv 'm2_rr <= $$signed({m1_rr_high, 8'"'"'d0}) + 32'"'"'(m1_rr_low);' 'm2_rr <= m1_rr;'

proofs-3.0-modules-bad: build/hap21/src.done build/hap3/src.done
	@start=$$(date +%s); status=0; \
	rm -rf $(MITER3_DIR)/bad $(MITER3_DIR)/moved; \
	$(MITER3_PROOF) --changed $(MITER3_CHANGED) --work $(MITER3_DIR)/moved --table $(MITER3_DIR)/moved.txt \
		$(MITER3_MOVED) --module hap_fbc_lane || status=1; \
	$(MITER3_PROOF) --changed $(MITER3_CHANGED) --work $(MITER3_DIR)/bad --table $(MITER3_DIR)/bad.txt \
		$(MITER3_NARROW) --module hap_fbc_lane --method miter $(MITER3_LANE_PART) --expect-fail || status=1; \
	echo "proofs-3.0-modules-bad: $$(( $$(date +%s) - start )) s, table in $(MITER3_DIR)/bad.txt"; \
	[ $$status = 0 ] && echo "proofs-3.0-modules-bad: the moved lane proved and the narrowed lane failed its proof" || echo "proofs-3.0-modules-bad: FAILED"; \
	exit $$status
