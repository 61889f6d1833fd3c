# GATE DUTY OF 2.1
# The locked workload runs on the 2.1 RTL, and each module clock gate may be
# open in at most 1% of the clk_core edges of the idle window that the bench
# prints. The unit gates are listed beside them and not judged.
.PHONY: check-gate-duty-2.1 check-gate-duty-2.1-bad

GATE_DUTY_DIR = $(CHECKS_DIR)/gate_duty_2_1
GATE_DUTY = $(PYTHON) checks/gate_duty.py --bench $(PATCHED21_DIR)/tb/hap_tb.sv --probe checks/gate_duty_probe.sv \
	--plusarg +cases=$(PATCHED21_DIR)/tests/cases --simulate "$(CHECK_SIMULATE)" \
	$(foreach model,$(CHECK_SKY130_MODELS),--library $(model)) $(CHECK_SKY130_DEFINES)

check-gate-duty-2.1: build/hap21/src.done $(CHECK_SRAM_MODEL)
	$(GATE_DUTY) --list $(PATCHED21_SKY130_LIST) --out $(GATE_DUTY_DIR)/rtl

# ALWAYS-OPEN SEQUENCER GATE
# A copy of the 2.1 RTL with the sequencer gate's enable tied high passes
# the benches, because an open gate changes no register's value, so only this
# check tells it apart. The target passes only when the check fails on that
# gate alone.
GATE_DUTY_BAD_DIR = $(GATE_DUTY_DIR)/open_seq
GATE_DUTY_BAD_LIST = $(GATE_DUTY_BAD_DIR)/files_sky130.f

$(GATE_DUTY_BAD_LIST): build/hap21/src.done checks/gate_duty_open_seq.patch
	rm -rf $(GATE_DUTY_BAD_DIR)/rtl
	mkdir -p $(GATE_DUTY_BAD_DIR)
	cp -r $(PATCHED21_DIR)/rtl $(GATE_DUTY_BAD_DIR)/rtl
	patch -p1 -d $(GATE_DUTY_BAD_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch < checks/gate_duty_open_seq.patch
	sed -E 's#(^|[+ ])rtl/#\1$(GATE_DUTY_BAD_DIR)/rtl/#' $(GATE_DUTY_BAD_DIR)/rtl/files_sky130.f > $@

check-gate-duty-2.1-bad: $(GATE_DUTY_BAD_LIST) $(CHECK_SRAM_MODEL)
	@verdict=$(GATE_DUTY_BAD_DIR)/verdict.txt; \
	$(GATE_DUTY) --list $(GATE_DUTY_BAD_LIST) --out $(GATE_DUTY_BAD_DIR) > $$verdict; status=$$?; \
	cat $$verdict; \
	over=$$(awk '$$1 == "OVER" { printf "%s ", $$2 }' $$verdict); \
	if [ $$status -ne 0 ] && [ "$$over" = "u_cg_seq " ] && grep -q '^FAIL gate duty: u_cg_seq open more than' $$verdict; then \
		echo "PASS gate duty bad input: the always-open sequencer gate fails the check"; \
	else \
		echo "FAIL gate duty bad input: expected a failure on u_cg_seq alone (exit $$status, over: $${over:-none})"; \
		exit 1; \
	fi

# FREE SIDE OF 2.0 BY 2.1 GATE
# The idle power of each sink and buffer of the 2.0 free branch of clk_core,
# from the per-instance reports of the last make check-idle-power-2.0, booked
# to the 2.1 gate that will take the sink. A buffer is shared among the gates
# by the count of free sinks below it.
FREE_ATTRIBUTION_POWER ?= $(CHECKS_DIR)/idle_power_2_0/2.0

.PHONY: free-attribution-2.0

free-attribution-2.0:
	$(PYTHON) checks/free_attribution.py --netlist $(POWER20_NETLIST) --chains $(POWER20_CHAINS) \
		$(foreach lib,$(POWER_LIBS),--liberty $(lib)) --cells $(FREE_ATTRIBUTION_POWER)/cells.tsv \
		--instances $(FREE_ATTRIBUTION_POWER)/idle.instances --out $(CHECKS_DIR)/free_attribution_2_0

# GATED CLOCKS BETWEEN FRAMES
# tb21/tb_gates_idle.sv reads the gated clocks inside the design: each must
# stay still while the block is idle, the input buffer's must open for one
# sample pair, and shift must open every one. It runs on the 2.1 RTL of both
# kits. The bad copies hold the filterbank's gate and the register block's
# gate open, as two mutants of the IHP draw do, and each must fail.
GATES_IDLE_DIR = $(CHECKS_DIR)/gates_idle
GATES_IDLE = env SIMULATOR=$(SIMULATOR) $(PYTHON) tools/simulate.py --top tb_gates_idle --plusarg +test=idle \
	--threads 2 tb21/tb_gates_idle.sv
GATES_IDLE_SKY130 = $(foreach model,$(CHECK_SKY130_MODELS),--library $(model)) $(CHECK_SKY130_DEFINES)
GATES_IDLE_IHP = $(foreach model,$(CHECK_IHP_MODELS),--library $(model)) --define FUNCTIONAL

# $(call gates_idle_passed,LOG) fails unless the run ended with BENCH PASS alone.
gates_idle_passed = grep -q '^BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1)

.PHONY: check-gates-idle-2.1 check-gates-idle-2.1-bad

check-gates-idle-2.1: build/hap21/src.done $(CHECK_SRAM_MODEL)
	mkdir -p $(GATES_IDLE_DIR)
	$(GATES_IDLE) --log $(GATES_IDLE_DIR)/sky130.log --list $(PATCHED21_SKY130_LIST) $(GATES_IDLE_SKY130)
	$(call gates_idle_passed,$(GATES_IDLE_DIR)/sky130.log)
	$(GATES_IDLE) --log $(GATES_IDLE_DIR)/ihp.log --list $(PATCHED21_IHP_LIST) $(GATES_IDLE_IHP)
	$(call gates_idle_passed,$(GATES_IDLE_DIR)/ihp.log)
	@echo "PASS gates idle: every gated clock of 2.1 still between frames and open in shift, both kits"

# $(call gates_idle_bad,NAME,FILE,TEXT,REPLACEMENT)
define gates_idle_bad
	rm -rf $(GATES_IDLE_DIR)/$(1) && mkdir -p $(GATES_IDLE_DIR)/$(1)
	cp -r $(PATCHED21_DIR)/rtl $(GATES_IDLE_DIR)/$(1)/rtl
	grep -qF '$(3)' $(GATES_IDLE_DIR)/$(1)/rtl/$(2)
	sed -i 's/$(3)/$(4)/' $(GATES_IDLE_DIR)/$(1)/rtl/$(2)
	sed -E 's#(^|[+ ])$(PATCHED21_DIR)/rtl/#\1$(GATES_IDLE_DIR)/$(1)/rtl/#' $(PATCHED21_IHP_LIST) > $(GATES_IDLE_DIR)/$(1)/files.f
	$(GATES_IDLE) --log $(GATES_IDLE_DIR)/$(1)/ihp.log --list $(GATES_IDLE_DIR)/$(1)/files.f $(GATES_IDLE_IHP)
	if $(call gates_idle_passed,$(GATES_IDLE_DIR)/$(1)/ihp.log); then \
		echo "FAIL gates idle bad input: $(1) passed"; exit 1; fi
	grep -m2 'BENCH FAIL' $(GATES_IDLE_DIR)/$(1)/ihp.log
endef

check-gates-idle-2.1-bad: build/hap21/src.done
	$(call gates_idle_bad,fbank_open,hap.sv,(fbank_gate_en)$(comma),(1)$(comma))
	$(call gates_idle_bad,regs_open,hap_regs.sv,.a (clk_en)$(comma),.a (1)$(comma))
	@echo "PASS gates idle bad input: both held-open gates fail the bench"
