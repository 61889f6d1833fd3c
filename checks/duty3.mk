# GATE DUTY OF 3.0
# The duty check of 2.1 (checks/duty.mk) on the 3.0 copy at the 3.0 clock:
# each module gate may be open in at most 1% of the clk_core edges of the
# workload's idle window, and the copy with the sequencer gate held open
# must fail on that gate alone.
.PHONY: check-gate-duty-3.0 check-gate-duty-3.0-bad

CORE_PERIOD3_NS = 10.17
GATE_DUTY3_DIR = $(CHECKS_DIR)/gate_duty_3_0
GATE_DUTY3 = $(PYTHON) checks/gate_duty.py --bench $(PATCHED3_DIR)/tb/hap_tb.sv --probe checks/gate_duty_probe.sv \
	--plusarg +cases=$(PATCHED3_DIR)/tests/cases --simulate "$(CHECK_SIMULATE)" --period-ns $(CORE_PERIOD3_NS) \
	$(foreach model,$(CHECK_SKY130_MODELS),--library $(model)) $(CHECK_SKY130_DEFINES)

check-gate-duty-3.0: build/hap3/src.done $(CHECK_SRAM_MODEL)
	$(GATE_DUTY3) --list $(PATCHED3_SKY130_LIST) --out $(GATE_DUTY3_DIR)/rtl

# ALWAYS-OPEN SEQUENCER GATE
GATE_DUTY3_BAD_DIR = $(GATE_DUTY3_DIR)/open_seq
GATE_DUTY3_BAD_LIST = $(GATE_DUTY3_BAD_DIR)/files_sky130.f

$(GATE_DUTY3_BAD_LIST): build/hap3/src.done checks/gate_duty_open_seq.patch
	rm -rf $(GATE_DUTY3_BAD_DIR)/rtl
	mkdir -p $(GATE_DUTY3_BAD_DIR)
	cp -r $(PATCHED3_DIR)/rtl $(GATE_DUTY3_BAD_DIR)/rtl
	patch -p1 -d $(GATE_DUTY3_BAD_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch < checks/gate_duty_open_seq.patch
	sed -E 's#(^|[+ ])rtl/#\1$(GATE_DUTY3_BAD_DIR)/rtl/#' $(GATE_DUTY3_BAD_DIR)/rtl/files_sky130.f > $@

check-gate-duty-3.0-bad: $(GATE_DUTY3_BAD_LIST) $(CHECK_SRAM_MODEL)
	@verdict=$(GATE_DUTY3_BAD_DIR)/verdict.txt; \
	$(GATE_DUTY3) --list $(GATE_DUTY3_BAD_LIST) --out $(GATE_DUTY3_BAD_DIR) > $$verdict; status=$$?; \
	cat $$verdict; \
	over=$$(awk '$$1 == "OVER" { printf "%s ", $$2 }' $$verdict); \
	if [ $$status -ne 0 ] && [ "$$over" = "u_cg_seq " ] && grep -q '^FAIL gate duty: u_cg_seq open more than' $$verdict; then \
		echo "PASS gate duty bad input: the always-open sequencer gate of 3.0 fails the check"; \
	else \
		echo "FAIL gate duty bad input: expected a failure on u_cg_seq alone (exit $$status, over: $${over:-none})"; \
		exit 1; \
	fi

# GATED CLOCKS BETWEEN FRAMES
# The bench of the gated clocks (tb21/tb_gates_idle.sv) on the 3.0 copy of
# both kits at the 3.0 clock, and its two held-open copies, which must fail.
GATES_IDLE3_DIR = $(CHECKS_DIR)/gates_idle_3_0
GATES_IDLE3 = $(GATES_IDLE) --plusarg +period_ns=$(CORE_PERIOD3_NS)

.PHONY: check-gates-idle-3.0 check-gates-idle-3.0-bad

check-gates-idle-3.0: build/hap3/src.done $(CHECK_SRAM_MODEL)
	mkdir -p $(GATES_IDLE3_DIR)
	$(GATES_IDLE3) --log $(GATES_IDLE3_DIR)/sky130.log --list $(PATCHED3_SKY130_LIST) $(GATES_IDLE_SKY130)
	$(call gates_idle_passed,$(GATES_IDLE3_DIR)/sky130.log)
	$(GATES_IDLE3) --log $(GATES_IDLE3_DIR)/ihp.log --list $(PATCHED3_IHP_LIST) $(GATES_IDLE_IHP)
	$(call gates_idle_passed,$(GATES_IDLE3_DIR)/ihp.log)
	@echo "PASS gates idle: every gated clock of 3.0 still between frames and open in shift, both kits"

# $(call gates_idle3_bad,NAME,FILE,TEXT,REPLACEMENT)
define gates_idle3_bad
	rm -rf $(GATES_IDLE3_DIR)/$(1) && mkdir -p $(GATES_IDLE3_DIR)/$(1)
	cp -r $(PATCHED3_DIR)/rtl $(GATES_IDLE3_DIR)/$(1)/rtl
	grep -qF '$(3)' $(GATES_IDLE3_DIR)/$(1)/rtl/$(2)
	sed -i 's/$(3)/$(4)/' $(GATES_IDLE3_DIR)/$(1)/rtl/$(2)
	sed -E 's#(^|[+ ])$(PATCHED3_DIR)/rtl/#\1$(GATES_IDLE3_DIR)/$(1)/rtl/#' $(PATCHED3_IHP_LIST) > $(GATES_IDLE3_DIR)/$(1)/files.f
	$(GATES_IDLE3) --log $(GATES_IDLE3_DIR)/$(1)/ihp.log --list $(GATES_IDLE3_DIR)/$(1)/files.f $(GATES_IDLE_IHP)
	if $(call gates_idle_passed,$(GATES_IDLE3_DIR)/$(1)/ihp.log); then \
		echo "FAIL gates idle bad input: $(1) passed"; exit 1; fi
	grep -m2 'BENCH FAIL' $(GATES_IDLE3_DIR)/$(1)/ihp.log
endef

check-gates-idle-3.0-bad: build/hap3/src.done
	$(call gates_idle3_bad,fbank_open,hap.sv,(fbank_gate_en)$(comma),(1)$(comma))
	$(call gates_idle3_bad,regs_open,hap_regs.sv,.a (clk_en)$(comma),.a (1)$(comma))
	@echo "PASS gates idle bad input: both held-open gates of 3.0 fail the bench"
