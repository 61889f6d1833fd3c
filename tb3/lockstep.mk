# LOCKSTEP OF 2.1 AND 3.0
# Release 3.0 must match 2.1 at every port in every cycle. The 2.1 lockstep
# bench and its scripts run with 2.1 as the reference and the 3.0 copy as the
# candidate (tb3/hap_lockstep.sv), both at the 3.0 clock: the locked bench
# with the runs of designs/hap3.json, then the lockstep bench's own runs
# (tb3/runs.txt). The cells, SRAM model and defines are those of the 2.1
# lockstep (tb21/lockstep.mk).
.PHONY: lockstep-3.0 lockstep-3.0-bad

LOCKSTEP3_DIR = build/lockstep3
LOCKSTEP3_THREADS ?= 2
LOCKSTEP3_MUTANTS ?= tb3/mutants.tsv
LOCKSTEP3_ALL_RUNS ?= 0

# $(call lockstep3_run,OUT,RTL3_LIST,OPTIONS)
lockstep3_run = env SIMULATOR=$(SIMULATOR) $(PYTHON) tb21/lockstep.py $(1) \
	--rtl $(LOCKSTEP3_DIR)/hap21/files.f --rtl $(2) --wrapper tb3/hap_lockstep.sv \
	--locked designs/hap3.json --runs tb3/runs.txt --bench tb21/lockstep_tb.sv --threads $(LOCKSTEP3_THREADS) \
	$(foreach name,$(LOCKSTEP_DEFINES),--define $(name)) $(foreach model,$(LOCKSTEP_MODELS),--library $(model)) $(3)

lockstep-3.0: build/hap3/src.done $(CHECK_SRAM_MODEL)
	$(call lockstep_copy,hap21,$(PATCHED21_SKY130_LIST),$(LOCKSTEP3_DIR)/hap21)
	$(call lockstep_copy,hap3,$(PATCHED3_SKY130_LIST),$(LOCKSTEP3_DIR)/hap3)
	$(call lockstep3_run,$(LOCKSTEP3_DIR)/runs,$(LOCKSTEP3_DIR)/hap3/files.f)

# BAD CANDIDATES
# Each row of the table plants one change in a copy of 3.0 (an enable term
# dropped, the receiver's ready taken out of the output load, a lane product
# kept to 22 or 23 bits), and some run must then see a port differ. A change
# that every run passes fails the target. Each stops at its first catching
# run unless LOCKSTEP3_ALL_RUNS=1. The 23-bit product is wrong only for
# -32,768 times -128, which no port of the locked workload run shows, so only
# the locked saturation run and the regs and random runs catch it.
lockstep-3.0-bad: build/hap3/src.done $(CHECK_SRAM_MODEL)
	$(call lockstep_copy,hap21,$(PATCHED21_SKY130_LIST),$(LOCKSTEP3_DIR)/hap21)
	@names=$$(grep -v '^#' $(LOCKSTEP3_MUTANTS) | cut -f1); \
	[ -n "$$names" ] || { echo "lockstep-3.0-bad: no planted changes in $(LOCKSTEP3_MUTANTS)"; exit 1; }; \
	survived=""; \
	for name in $$names; do \
		echo "planted change $$name"; \
		out=$(LOCKSTEP3_DIR)/bad/$$name; \
		$(call lockstep_copy,hap3,$(PATCHED3_SKY130_LIST),$$out/rtl,--mutants $(LOCKSTEP3_MUTANTS) --mutant $$name) || exit 1; \
		$(call lockstep3_run,$$out,$$out/rtl/files.f,--catch $(if $(filter 1,$(LOCKSTEP3_ALL_RUNS)),,--first)) \
			|| survived="$$survived $$name"; \
	done; \
	if [ -n "$$survived" ]; then echo "lockstep-3.0-bad: not caught:$$survived"; exit 1; fi; \
	echo "lockstep-3.0-bad: every planted change of $(LOCKSTEP3_MUTANTS) caught"
