# MODULE CLOCK GATE PROOFS OF 3.0
# The gate proofs of 2.1 (formal/proofs.mk) on the 3.0 copy: the same gates,
# units, assumptions, bad inputs and redundant terms, with the link proof
# still against the 1.2 logic, which has no gates. A 3.0 change that moves a
# register of a kept unit fails the link proof.
.PHONY: proofs-3.0 proofs-3.0-bad proofs-3.0-redundant

FORMAL3_DIR = build/formal3
FORMAL3_PROOF = $(PYTHON) formal/gate_proof.py --timeout $(FORMAL_TIMEOUT) --rtl $(PATCHED3_DIR)/rtl

proofs-3.0: build/hap3/src.done
	@start=$$(date +%s); status=0; \
	$(foreach gate,$(FORMAL_GATES),$(FORMAL3_PROOF) --name $(gate) $(FORMAL_$(gate)) \
		--released build/hap12/src/rtl --work $(FORMAL3_DIR)/$(gate) || status=1;) \
	echo "proofs-3.0: $$(( $$(date +%s) - start )) s"; \
	[ $$status = 0 ] && echo "proofs-3.0: every gate proved" || echo "proofs-3.0: FAILED"; \
	exit $$status

# BAD INPUTS
# The bad copies of 2.1, each made from the 3.0 copy: every one must fail its
# gate proof or its link proof as it does on 2.1.
proofs-3.0-bad: build/hap3/src.done
	@start=$$(date +%s); status=0; \
	$(foreach bad,$(FORMAL_BAD),$(FORMAL3_PROOF) --name $(bad) $(FORMAL_BAD_$(bad)) \
		--work $(FORMAL3_DIR)/bad/$(bad) || status=1;) \
	echo "proofs-3.0-bad: $$(( $$(date +%s) - start )) s"; \
	[ $$status = 0 ] && echo "proofs-3.0-bad: every bad input failed its proof" || echo "proofs-3.0-bad: FAILED"; \
	exit $$status

# REDUNDANT TERMS
proofs-3.0-redundant: build/hap3/src.done tb21/redundant.tsv
	mkdir -p $(FORMAL3_DIR)/redundant
	$(PYTHON) formal/redundant_terms.py tb21/redundant.tsv --rtl $(PATCHED3_DIR)/rtl --work $(FORMAL3_DIR)/redundant \
		--timeout $(FORMAL_TIMEOUT) $(foreach name,$(FORMAL_CONTEXT_TERMS),--context $(name))
