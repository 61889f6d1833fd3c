# PROJECT CHECKS OF 2.1
# Release 2.1 runs the 1.2 testbench and cases (unchanged in build/hap21/src)
# on its own RTL, netlists and layout.

# The module gates ahead of the free modules, which the power classes count
# with the unit gates.
MODULE_GATES_21 = u_cg_seq.u_cell,u_cg_in_buf.u_cell,u_cg_out_buf.u_cell,u_cg_mem.u_cell,u_regs.u_cg_regs.u_cell

# IDLE ESTIMATE AT THE TREE STAGE
# Before routing, the idle check estimates the wires from placement on the
# databases that the clock tree stage left, of 2.0 and 2.1 alike, so that the
# 2.0 estimate gives the scale against its routed figure (2.655 mW).
STAGE_NETLIST = $(PNR) -threads 1 -no_splash -exit flow/stage_netlist.tcl

build/hap2/cts.v: build/hap2/cts.odb flow/stage_netlist.tcl
	LAYOUT_DIR=build/hap2 LAYOUT_STAGE=cts $(STAGE_NETLIST) > build/hap2/logs/cts_netlist.log 2>&1 \
		|| { tail -5 build/hap2/logs/cts_netlist.log; exit 1; }
	sed -i '/^ *$(TAP_CELL_NAME) /d' $@

$(HAP21_DIR)/cts.v: $(HAP21_DIR)/cts.odb flow/stage_netlist.tcl
	LAYOUT_DIR=$(HAP21_DIR) LAYOUT_STAGE=cts $(STAGE_NETLIST) > $(HAP21_DIR)/logs/cts_netlist.log 2>&1 \
		|| { tail -5 $(HAP21_DIR)/logs/cts_netlist.log; exit 1; }
	sed -i '/^ *$(TAP_CELL_NAME) /d' $@

.PHONY: idle-estimate-2.1

idle-estimate-2.1: POWER_ESTIMATE = 1
idle-estimate-2.1: CHECK_BENCH = build/hap21/src/tb/hap_tb.sv
idle-estimate-2.1: CHECK_PLUSARGS = --plusarg +cases=build/hap21/src/tests/cases
idle-estimate-2.1: build/hap21/src.done build/hap2/cts.v $(HAP21_DIR)/cts.v $(CHECK_SRAM_MODEL) $(SRAM_LEF)
	$(call idle_power,$(CHECKS_DIR)/idle_estimate_2_1,\
		$(call power_layout,2.0-cts,build/hap2/cts.v,build/hap2/cts.def,,build/hap2/reports/scan_chains.tsv) \
		$(call power_layout,2.1-cts,$(HAP21_DIR)/cts.v,$(HAP21_DIR)/cts.def,,$(HAP21_DIR)/reports/scan_chains.tsv) \
		module_gates=$(MODULE_GATES_21))

# IDLE POWER
# 2.1 is measured beside 1.2 and 2.0, each on its own workload run of the
# 1.2 testbench and cases, and held to the ratio and to its limits in mW.
POWER21_DIR ?= $(HAP21_DIR)
POWER21_NETLIST ?= $(POWER21_DIR)/final.v
POWER21_DEF ?= $(POWER21_DIR)/final.def
POWER21_SPEF ?= $(POWER21_DIR)/final_slow.spef
POWER21_CHAINS ?= $(POWER21_DIR)/reports/scan_chains.tsv
POWER21_BENCH ?= build/hap21/src/tb/hap_tb.sv
POWER21_IDLE_LIMIT_MW ?= 2.00
POWER21_BUSY_LIMIT_MW ?= 27.74

.PHONY: check-idle-power-2.1

check-idle-power-2.1: CHECK_BENCH = build/hap12/src/tb/hap_tb.sv
check-idle-power-2.1: CHECK_PLUSARGS = --plusarg +cases=build/hap12/src/tests/cases

check-idle-power-2.1: build/hap21/src.done $(CHECK_SRAM_MODEL) $(SRAM_LEF)
	$(call idle_power,$(CHECKS_DIR)/idle_power_2_1,\
		$(call power_layout,1.2,$(POWER12_NETLIST),$(POWER12_DEF),$(POWER12_SPEF),$(POWER12_CHAINS)) \
		$(call power_layout,2.0,$(POWER20_NETLIST),$(POWER20_DEF),$(POWER20_SPEF),$(POWER20_CHAINS),$(POWER20_BENCH)) \
		$(call power_layout,2.1,$(POWER21_NETLIST),$(POWER21_DEF),$(POWER21_SPEF),$(POWER21_CHAINS),$(POWER21_BENCH)) \
		module_gates=$(MODULE_GATES_21),\
		--limit-layout 2.1 --idle-limit-mw $(POWER21_IDLE_LIMIT_MW) --busy-limit-mw $(POWER21_BUSY_LIMIT_MW))

# PROJECT CHECKS
# The 2.1 checks judge the 2.1 layout against the 2.1 RTL, the 1.2 testbench
# and cases, and the 2.1 IHP reference, and write to a folder of their own.
# A check whose miss is listed in tb/pending counts as open, as for 2.0.
CHECK21_LAYOUT ?= $(HAP21_DIR)
CHECKS21_OPEN = $(CHECKS_DIR)/hap21/open.txt
PROJECT_CHECKS_2_1 = CHECKS_DIR=$(CHECKS_DIR)/hap21 CHECK_BENCH=build/hap21/src/tb/hap_tb.sv \
	CHECK_PLUSARGS="--plusarg +cases=build/hap21/src/tests/cases" \
	FOUR_STATE_LIST=build/hap21/files_sky130.f FOUR_STATE_NETLIST=build/hap21/synth.v \
	FOUR_STATE_STITCHED=$(CHECK21_LAYOUT)/final.v REFERENCE21_SKY130=$(CHECK21_LAYOUT)/final.v \
	SCAN_CHAINS=$(CHECK21_LAYOUT)/reports/scan_chains.tsv SCAN_NETLIST=$(CHECK21_LAYOUT)/final.v \
	UTILIZATION_DEF=$(CHECK21_LAYOUT)/final.def UTILIZATION_NETLIST=build/hap21/synth.v

.PHONY: project-checks-2.1

project-checks-2.1: build/hap21/src.done
	status=0; rm -f $(CHECKS21_OPEN); mkdir -p $(dir $(CHECKS21_OPEN)); \
	for target in check-four-state check-reference-2.1 check-scan check-utilization \
			check-gate-duty-2.1 check-gate-duty-2.1-bad check-gates-idle-2.1 check-gates-idle-2.1-bad; do \
		$(MAKE) --no-print-directory $$target $(PROJECT_CHECKS_2_1) || status=1; \
	done; \
	$(MAKE) --no-print-directory check-idle-power-2.1 POWER21_DIR=$(CHECK21_LAYOUT) || status=1; \
	$(LISTED) spares-report-2.1 $(CHECKS21_OPEN) -- \
		$(MAKE) --no-print-directory check-spares-2.1 || status=1; \
	if [ -s $(CHECKS21_OPEN) ]; then echo "project-checks-2.1: open items:"; cat $(CHECKS21_OPEN); fi; \
	exit $$status
