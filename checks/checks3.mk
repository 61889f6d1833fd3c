# PROJECT CHECKS OF 3.0
# Release 3.0 runs the 1.2 testbench and cases (unchanged in build/hap3/src)
# on its own RTL, netlists and layout. CHECK3_LAYOUT names the layout, the
# 3.0 one unless another routed layout is given.
LAYOUT3_DIR ?= $(HAP3_DIR)
CHECK3_LAYOUT ?= $(LAYOUT3_DIR)

# SHIFT HOLD
# Every scan input of the layout must hold at ff in shift mode, the hops
# between differently gated branches among them (clock-figures-3.0 lists the
# worst of those). The bad input is a copy of the table with one hop's slack
# made negative, which the check must name.
SHIFT_HOLD_3_0 = $(CLOCK3_DIR)/shift.ff.tsv
SHIFT_HOLD_BAD_3_0 = $(CHECKS_DIR)/shift_hold_3_0/bad.tsv

# $(call shift_hold,TABLE)
shift_hold = awk -F'\t' 'NR > 1 { count++; if (count == 1 || $$2 < worst) { worst = $$2; pin = $$1 } if ($$2 < 0) over++ } \
	END { if (!count) { print "FAIL shift hold: no scan input in $(1)"; exit 1 } \
		printf "%s shift hold at ff: %d scan inputs, %d below 0, worst %.3f ns at %s ($(1))\n", \
			over ? "FAIL" : "PASS", count, over, worst, pin; exit over ? 1 : 0 }' $(1)

.PHONY: check-shift-hold-3.0 check-shift-hold-3.0-bad

check-shift-hold-3.0: $(SHIFT_HOLD_3_0)
	$(call shift_hold,$<)

check-shift-hold-3.0-bad: $(SHIFT_HOLD_3_0)
	mkdir -p $(dir $(SHIFT_HOLD_BAD_3_0))
	awk -F'\t' -v OFS='\t' 'NR == 2 { $$2 = "-0.0010" } { print }' $< > $(SHIFT_HOLD_BAD_3_0)
	@pin=$$(awk -F'\t' 'NR == 2 { print $$1 }' $<); \
	if out=$$($(call shift_hold,$(SHIFT_HOLD_BAD_3_0))); then \
		echo "$$out"; echo "FAIL shift hold bad input: passed"; exit 1; fi; \
	echo "$$out"; \
	case "$$out" in *"worst -0.001 ns at $$pin "*) echo "PASS shift hold bad input: $$pin fails the check";; \
		*) echo "FAIL shift hold bad input: the check did not name $$pin"; exit 1;; esac

# IDLE POWER
# 3.0 at 10.17 ns and 2.1 at 12.82 ns in one run, each on its own workload
# run of the 1.2 testbench and cases with its own constraints. Both are held
# to the 15% ratio, and 3.0 also to 2.1's 2.00 mW bar scaled to its clock.
# The frame average counts the busy window once and idle for the rest of a
# 24 kHz frame of eight samples, 32,768 cycles at 10.17 ns and 26,000 at
# 12.82 ns.
POWER3_DIR ?= $(CHECK3_LAYOUT)
POWER3_NETLIST ?= $(POWER3_DIR)/final.v
POWER3_DEF ?= $(POWER3_DIR)/final.def
POWER3_SPEF ?= $(POWER3_DIR)/final_slow.spef
POWER3_CHAINS ?= $(POWER3_DIR)/reports/scan_chains.tsv
POWER3_BENCH ?= build/hap3/src/tb/hap_tb.sv
POWER3_IDLE_LIMIT_MW ?= 2.52
POWER3_CLOCK = period_ns=$(CORE_PERIOD3_NS) sdc=$(HAP3_SDC)
POWER21_CLOCK = period_ns=12.82 sdc=constraints/hap_func.sdc
POWER3_OUT = $(CHECKS_DIR)/idle_power_3_0

.PHONY: check-idle-power-3.0 check-idle-power-3.0-bad

check-idle-power-3.0: CHECK_BENCH = build/hap3/src/tb/hap_tb.sv
check-idle-power-3.0: CHECK_PLUSARGS = --plusarg +cases=build/hap3/src/tests/cases

check-idle-power-3.0: build/hap3/src.done build/hap21/src.done $(CHECK_SRAM_MODEL) $(SRAM_LEF)
	$(call idle_power,$(POWER3_OUT),\
		$(call power_layout,2.1,$(POWER21_NETLIST),$(POWER21_DEF),$(POWER21_SPEF),$(POWER21_CHAINS),$(POWER21_BENCH)) \
			$(POWER21_CLOCK) frame_cycles=26000 module_gates=$(MODULE_GATES_21) \
		$(call power_layout,3.0,$(POWER3_NETLIST),$(POWER3_DEF),$(POWER3_SPEF),$(POWER3_CHAINS),$(POWER3_BENCH)) \
			$(POWER3_CLOCK) frame_cycles=32768 module_gates=$(MODULE_GATES_21),\
		--limit-layout 3.0 --idle-limit-mw $(POWER3_IDLE_LIMIT_MW))

# The bad input is 3.0 with gates that never close: its busy activity is
# given for both windows, so idle equals busy. The target passes only when
# the check fails on both the ratio and the bar in mW.
POWER3_BAD_OUT = $(CHECKS_DIR)/idle_power_3_0_bad

check-idle-power-3.0-bad: $(CHECK_SRAM_MODEL) $(SRAM_LEF)
	mkdir -p $(POWER3_BAD_OUT)
	@busy=$(POWER3_OUT)/3.0/busy.activity; \
	[ -s $$busy ] || { echo "FAIL idle power bad input: no $$busy, run make check-idle-power-3.0 first"; exit 1; }; \
	$(call idle_power,$(POWER3_BAD_OUT),\
		$(call power_layout,3.0,$(POWER3_NETLIST),$(POWER3_DEF),$(POWER3_SPEF),$(POWER3_CHAINS),$(POWER3_BENCH)) \
			$(POWER3_CLOCK) busy_activity=$$busy idle_activity=$$busy module_gates=$(MODULE_GATES_21),\
		--limit-layout 3.0 --idle-limit-mw $(POWER3_IDLE_LIMIT_MW)) > $(POWER3_BAD_OUT)/verdict.txt; status=$$?; \
	grep -E '^(PASS|FAIL)' $(POWER3_BAD_OUT)/verdict.txt; \
	if [ $$status -ne 0 ] && grep -qE '^FAIL idle power 3\.0: ratio 100\.0% over 15%; idle [0-9.]+ mW over $(POWER3_IDLE_LIMIT_MW) mW' \
			$(POWER3_BAD_OUT)/verdict.txt; then \
		echo "PASS idle power bad input: 3.0 with its gates always open fails the ratio and the bar"; \
	else \
		echo "FAIL idle power bad input: expected a failure of 3.0 on the ratio and the bar (exit $$status)"; exit 1; \
	fi

# PROJECT CHECKS
# The 3.0 checks judge the 3.0 layout against the 3.0 RTL, the 1.2 testbench
# and cases, and the 3.0 IHP reference, and write to a folder of their own.
# A miss listed in tb/pending counts as open, as for 2.1.
CHECKS3_OPEN = $(CHECKS_DIR)/hap3/open.txt
PROJECT_CHECKS_3_0 = CHECKS_DIR=$(CHECKS_DIR)/hap3 CHECK_BENCH=build/hap3/src/tb/hap_tb.sv \
	CHECK_PLUSARGS="--plusarg +cases=build/hap3/src/tests/cases" \
	FOUR_STATE_LIST=build/hap3/files_sky130.f FOUR_STATE_NETLIST=build/hap3/synth.v \
	FOUR_STATE_STITCHED=$(CHECK3_LAYOUT)/final.v REFERENCE3_SKY130=$(CHECK3_LAYOUT)/final.v \
	SCAN_CHAINS=$(CHECK3_LAYOUT)/reports/scan_chains.tsv SCAN_NETLIST=$(CHECK3_LAYOUT)/final.v \
	UTILIZATION_DEF=$(CHECK3_LAYOUT)/final.def UTILIZATION_NETLIST=build/hap3/synth.v

.PHONY: project-checks-3.0

project-checks-3.0: build/hap3/src.done
	status=0; rm -f $(CHECKS3_OPEN); mkdir -p $(dir $(CHECKS3_OPEN)); \
	for target in check-four-state check-reference-3.0 check-scan check-utilization \
			check-gate-duty-3.0 check-gate-duty-3.0-bad check-gates-idle-3.0 check-gates-idle-3.0-bad; do \
		$(MAKE) --no-print-directory $$target $(PROJECT_CHECKS_3_0) || status=1; \
	done; \
	for target in check-shift-hold-3.0 check-shift-hold-3.0-bad clock-figures-3.0; do \
		$(MAKE) --no-print-directory $$target LAYOUT3_DIR=$(CHECK3_LAYOUT) || status=1; \
	done; \
	$(LISTED) idle-power-3.0 $(CHECKS3_OPEN) -- \
		$(MAKE) --no-print-directory check-idle-power-3.0 POWER3_DIR=$(CHECK3_LAYOUT) || status=1; \
	$(MAKE) --no-print-directory check-idle-power-3.0-bad POWER3_DIR=$(CHECK3_LAYOUT) || status=1; \
	$(LISTED) spares-report-3.0 $(CHECKS3_OPEN) -- \
		$(MAKE) --no-print-directory check-spares-3.0 LAYOUT3_DIR=$(CHECK3_LAYOUT) || status=1; \
	if [ -s $(CHECKS3_OPEN) ]; then echo "project-checks-3.0: open items:"; cat $(CHECKS3_OPEN); fi; \
	exit $$status
