# LOCKSTEP OF 1.2 AND 2.1
# Release 2.1 must match 1.2 at every port in every cycle. Both RTL copies
# run in one simulation behind a wrapper named hap, so each gets its modules
# renamed (hap12_*, hap21_*) into build/. The locked bench runs unchanged
# against the wrapper with the runs of designs/hap12.json, then the lockstep
# bench's own runs (tb21/runs.txt). The cells and SRAM models are shared.
# The SRAM model is the quiet copy of the project checks, because the kit's
# own prints every access.
.PHONY: lockstep-2.1 lockstep-2.1-mutants lockstep-2.1-verilator

LOCKSTEP_DIR = build/lockstep
LOCKSTEP_THREADS ?= 2
LOCKSTEP_MUTANTS ?= tb21/mutants.tsv
LOCKSTEP_ALL_RUNS ?= 0
LOCKSTEP_MODELS = $(CHECK_SKY130_MODELS)
LOCKSTEP_DEFINES = FUNCTIONAL UNIT_DELAY=

# $(call lockstep_run,OUT,RTL21_LIST,OPTIONS)
lockstep_run = env SIMULATOR=$(SIMULATOR) $(PYTHON) tb21/lockstep.py $(1) \
	--rtl $(LOCKSTEP_DIR)/hap12/files.f --rtl $(2) --wrapper tb21/hap_lockstep.sv \
	--locked designs/hap12.json --runs tb21/runs.txt --bench tb21/lockstep_tb.sv --threads $(LOCKSTEP_THREADS) \
	$(foreach name,$(LOCKSTEP_DEFINES),--define $(name)) $(foreach model,$(LOCKSTEP_MODELS),--library $(model)) $(3)

# $(call lockstep_copy,PREFIX,LIST,OUT,OPTIONS)
lockstep_copy = rm -rf $(3) && $(PYTHON) tb21/rename.py $(2) $(3) --prefix $(1) $(4)

lockstep-2.1: build/hap21/src.done $(CHECK_SRAM_MODEL)
	$(call lockstep_copy,hap12,$(PATCHED_SKY130_LIST),$(LOCKSTEP_DIR)/hap12)
	$(call lockstep_copy,hap21,$(PATCHED21_SKY130_LIST),$(LOCKSTEP_DIR)/hap21)
	$(call lockstep_run,$(LOCKSTEP_DIR)/runs,$(LOCKSTEP_DIR)/hap21/files.f)

# MUTANTS
# Each row of the table removes one enable term from a copy of 2.1, and some
# run must then see a port differ. A mutant that every run passes fails the
# target. Each mutant stops at its first catching run unless
# LOCKSTEP_ALL_RUNS=1, which lists every run that catches it.
lockstep-2.1-mutants: build/hap21/src.done $(CHECK_SRAM_MODEL)
	$(call lockstep_copy,hap12,$(PATCHED_SKY130_LIST),$(LOCKSTEP_DIR)/hap12)
	@names=$$(grep -v '^#' $(LOCKSTEP_MUTANTS) | cut -f1); \
	[ -n "$$names" ] || { echo "lockstep-2.1-mutants: no mutants in $(LOCKSTEP_MUTANTS)"; exit 1; }; \
	survived=""; \
	for name in $$names; do \
		echo "mutant $$name"; \
		out=$(LOCKSTEP_DIR)/mutants/$$name; \
		$(call lockstep_copy,hap21,$(PATCHED21_SKY130_LIST),$$out/rtl,--mutants $(LOCKSTEP_MUTANTS) --mutant $$name) || exit 1; \
		$(call lockstep_run,$$out,$$out/rtl/files.f,--catch $(if $(filter 1,$(LOCKSTEP_ALL_RUNS)),,--first)) \
			|| survived="$$survived $$name"; \
	done; \
	if [ -n "$$survived" ]; then echo "lockstep-2.1-mutants: not caught:$$survived"; exit 1; fi; \
	echo "lockstep-2.1-mutants: every mutant of $(LOCKSTEP_MUTANTS) caught"

# VERILATOR
# The same runs on models built by Verilator, in which the sign-off command
# also runs benches. The locked bench's tests become one function of about
# 220,000 lines, which took 11 minutes to compile at -O1 and 77 s at -O0
# (its workload run then takes 52 s instead of 14 s), so that bench is
# built at -O0 and the lockstep bench at -O1.
# $(call lockstep_verilate,TOP,BENCH,LEVEL)
lockstep_verilate = verilator --binary --timing -j $(LOCKSTEP_THREADS) --build-jobs $(LOCKSTEP_THREADS) \
	--output-split 20000 -MAKEFLAGS "OPT_FAST=$(3) OPT_SLOW=-O0 OPT_GLOBAL=$(3)" -Wno-fatal -Wno-lint -Wno-style \
	$(foreach name,$(LOCKSTEP_DEFINES),-D$(name)) $(foreach model,$(LOCKSTEP_MODELS),-v $(model)) \
	-f $(LOCKSTEP_DIR)/hap12/files.f -f $(LOCKSTEP_DIR)/hap21/files.f tb21/hap_lockstep.sv $(2) \
	--top-module $(1) --Mdir $(LOCKSTEP_DIR)/verilator/$(1) -o $(1) > $(LOCKSTEP_DIR)/verilator/$(1).log 2>&1 \
	|| { tail -20 $(LOCKSTEP_DIR)/verilator/$(1).log; exit 1; }

lockstep-2.1-verilator: build/hap21/src.done $(CHECK_SRAM_MODEL)
	$(call lockstep_copy,hap12,$(PATCHED_SKY130_LIST),$(LOCKSTEP_DIR)/hap12)
	$(call lockstep_copy,hap21,$(PATCHED21_SKY130_LIST),$(LOCKSTEP_DIR)/hap21)
	rm -rf $(LOCKSTEP_DIR)/verilator
	mkdir -p $(LOCKSTEP_DIR)/verilator
	$(call lockstep_verilate,hap_tb,build/hap12/src/tb/hap_tb.sv,-O0)
	$(call lockstep_verilate,lockstep_tb,tb21/lockstep_tb.sv,-O1)
	$(call lockstep_run,$(LOCKSTEP_DIR)/verilator/runs,$(LOCKSTEP_DIR)/hap21/files.f,\
		--executable hap_tb=$(LOCKSTEP_DIR)/verilator/hap_tb/hap_tb \
		--executable lockstep_tb=$(LOCKSTEP_DIR)/verilator/lockstep_tb/lockstep_tb)
