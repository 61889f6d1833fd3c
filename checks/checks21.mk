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
