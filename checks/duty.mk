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
