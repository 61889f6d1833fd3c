# PROJECT CHECKS
# These read what synthesis and layout left in build/ and fail when it is
# missing, so they run after the stages that they judge.
.PHONY: project-checks project-checks-1.2 project-checks-2.0 check-four-state check-reference check-reference-1.2 check-idle-power check-idle-power-2.0 check-scan check-utilization

CHECKS_DIR = build/checks
CHECK_THREADS ?= 4
CHECK_HALF_THREADS = $(if $(filter 0 1,$(CHECK_THREADS)),1,$(shell echo $$(( $(CHECK_THREADS) / 2 ))))
CHECK_PLUSARGS ?=
CHECK_SIMULATE = env SIMULATOR=$(SIMULATOR) $(PYTHON) tools/simulate.py --threads $(CHECK_THREADS) $(CHECK_PLUSARGS)
CHECK_SIMULATE_HALF = env SIMULATOR=$(SIMULATOR) $(PYTHON) tools/simulate.py --threads $(CHECK_HALF_THREADS) $(CHECK_PLUSARGS)

# The layout's latest netlist is the 1.1 one once the ECO has run, the final
# one once routing is done, else the placed one. Every check below that reads
# a layout takes this stage's netlist, DEF and wires.
CHECK_STAGE ?= $(if $(wildcard $(LAYOUT_DIR)/eco.v),eco,$(if $(wildcard $(LAYOUT_DIR)/final.v),final,placed))

# The SRAM model prints every access unless VERBOSE is 0, so the checks
# simulate a copy with that default.
SKY130_SRAM_MODEL = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
CHECK_SRAM_MODEL = $(CHECKS_DIR)/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
CHECK_SKY130_MODELS = $(SKY130_CELLS)/verilog/primitives.v $(SKY130_CELLS)/verilog/sky130_fd_sc_hd.v $(CHECK_SRAM_MODEL)
CHECK_SKY130_DEFINES = --define FUNCTIONAL --define UNIT_DELAY=

$(CHECK_SRAM_MODEL): $(SKY130_SRAM_MODEL)
	mkdir -p $(@D)
	sed 's/^\( *parameter VERBOSE *= *\)1/\10/' $< > $@
	grep -q 'parameter VERBOSE = 0' $@

PROJECT_CHECKS = check-four-state check-reference check-idle-power check-scan check-utilization

# The 1.2 checks run on the 1.2 layout with the patched RTL, testbench and
# cases, the 1.2 scan chains and the 1.2 IHP reference.
PROJECT_CHECKS_1_2 = CHECK_STAGE=eco12 CHECK_BENCH=build/hap12/src/tb/hap_tb.sv \
	CHECK_PLUSARGS="--plusarg +cases=build/hap12/src/tests/cases" \
	FOUR_STATE_LIST=build/hap12/files_sky130.f FOUR_STATE_NETLIST=build/hap12/synth.v \
	SCAN_CHAINS=$(LAYOUT_DIR)/reports/eco12_scan_chains.tsv UTILIZATION_NETLIST=build/hap12/synth.v \
	REFERENCE12_SKY130=$(LAYOUT_DIR)/eco12.v

project-checks-1.2: build/hap12/src.done
	status=0; \
	for target in $(subst check-reference,check-reference-1.2,$(PROJECT_CHECKS)); do \
		$(MAKE) --no-print-directory $$target $(PROJECT_CHECKS_1_2) || status=1; \
	done; \
	exit $$status

# The 2.0 checks judge the 2.0 layout of the 1.2 netlist against the 1.2 RTL,
# testbench, cases and IHP reference, and write to a folder of their own.
# Idle power is measured beside 1.2, and 2.0 must also meet its limits in mW.
CHECK20_LAYOUT ?= build/hap2
PROJECT_CHECKS_2_0 = CHECKS_DIR=$(CHECKS_DIR)/hap2 CHECK_BENCH=build/hap12/src/tb/hap_tb.sv \
	CHECK_PLUSARGS="--plusarg +cases=build/hap12/src/tests/cases" \
	FOUR_STATE_LIST=build/hap12/files_sky130.f FOUR_STATE_NETLIST=build/hap12/synth.v \
	FOUR_STATE_STITCHED=$(CHECK20_LAYOUT)/final.v REFERENCE12_SKY130=$(CHECK20_LAYOUT)/final.v \
	SCAN_CHAINS=$(CHECK20_LAYOUT)/reports/scan_chains.tsv SCAN_NETLIST=$(CHECK20_LAYOUT)/final.v \
	UTILIZATION_DEF=$(CHECK20_LAYOUT)/final.def UTILIZATION_NETLIST=build/hap12/synth.v

# A check whose miss is listed in tb/pending (idle power, spare clusters)
# counts as open, as the sign-off command counts its own rows: the row is
# printed and written to $(CHECKS20_OPEN), and the target passes only if
# nothing else failed. A listed check that passes fails the target until its
# row is removed.
CHECKS20_OPEN = $(CHECKS_DIR)/hap2/open.txt
LISTED = sh checks/listed.sh tb/pending

project-checks-2.0: build/hap12/src.done
	status=0; rm -f $(CHECKS20_OPEN); \
	for target in check-four-state check-reference-1.2 check-scan check-utilization; do \
		$(MAKE) --no-print-directory $$target $(PROJECT_CHECKS_2_0) || status=1; \
	done; \
	$(LISTED) idle-power-2.0 $(CHECKS20_OPEN) -- \
		$(MAKE) --no-print-directory check-idle-power-2.0 POWER20_DIR=$(CHECK20_LAYOUT) || status=1; \
	$(LISTED) spares-report-2.0 $(CHECKS20_OPEN) -- \
		$(MAKE) --no-print-directory check-spares-2.0 || status=1; \
	if [ -s $(CHECKS20_OPEN) ]; then echo "project-checks-2.0: open items:"; cat $(CHECKS20_OPEN); fi; \
	exit $$status

project-checks:
	status=0; \
	for target in $(PROJECT_CHECKS); do \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# FOUR-STATE RESET
FOUR_STATE_LIST ?= $(SKY130_LIST)
FOUR_STATE_NETLIST ?= build/hap/synth.v
FOUR_STATE_TESTS = --test burst --test ring --test core_reset
CHECK_BENCH ?= tb/hap_tb.sv
FOUR_STATE = $(PYTHON) checks/four_state.py --bench $(CHECK_BENCH) --simulate "$(CHECK_SIMULATE)" $(FOUR_STATE_TESTS) \
	$(CHECK_SKY130_DEFINES) $(foreach model,$(CHECK_SKY130_MODELS),--library $(model))

# The stitched netlist runs too, because its scan outputs come from the
# chains' last flip-flops and no longer from a tie.
FOUR_STATE_STITCHED ?= $(LAYOUT_DIR)/$(CHECK_STAGE).v

check-four-state: $(CHECK_SRAM_MODEL)
	status=0; \
	$(FOUR_STATE) --name "RTL ($(FOUR_STATE_LIST))" --list $(FOUR_STATE_LIST) --out $(CHECKS_DIR)/four_state/rtl || status=1; \
	$(FOUR_STATE) --name "netlist ($(FOUR_STATE_NETLIST))" --netlist $(FOUR_STATE_NETLIST) --out $(CHECKS_DIR)/four_state/netlist || status=1; \
	$(FOUR_STATE) --name "stitched netlist ($(FOUR_STATE_STITCHED))" --netlist $(FOUR_STATE_STITCHED) --out $(CHECKS_DIR)/four_state/stitched || status=1; \
	exit $$status

# REFERENCE MATCH
# Both netlists run the workload side by side with half of the threads each.
# The testbench holds scan_en and test_mode at 0.
REFERENCE_SKY130 ?= build/hap/synth.v
REFERENCE_IHP ?= build/hap_ihp/synth.v
CHECK_IHP_MODELS = $(IHP_CELLS)/verilog/sg13g2_udp.v $(IHP_CELLS)/verilog/sg13g2_stdcell.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v

# $(call reference_match,OUT,SKY130_NETLIST,IHP_NETLIST,BENCH)
reference_match = $(PYTHON) checks/reference_match.py --out $(1) --bench $(4) \
	--simulate "$(CHECK_SIMULATE_HALF)" \
	--sky130 $(2) $(foreach model,$(CHECK_SKY130_MODELS),--sky130-library $(model)) \
	--sky130-define FUNCTIONAL --sky130-define UNIT_DELAY= \
	--ihp $(3) $(foreach model,$(CHECK_IHP_MODELS),--ihp-library $(model)) --ihp-define FUNCTIONAL

check-reference: $(CHECK_SRAM_MODEL)
	$(call reference_match,$(CHECKS_DIR)/reference,$(REFERENCE_SKY130),$(REFERENCE_IHP),tb/hap_tb.sv)

# The 1.2 reference runs the patched testbench against the 1.2 synthesis, or
# against the netlist that REFERENCE12_SKY130 names, such as the 1.2 layout's.
REFERENCE12_SKY130 ?= build/hap12/synth.v
REFERENCE12_IHP ?= build/hap12_ihp/synth.v

check-reference-1.2: $(CHECK_SRAM_MODEL)
	$(call reference_match,$(CHECKS_DIR)/reference_1_2,$(REFERENCE12_SKY130),$(REFERENCE12_IHP),build/hap12/src/tb/hap_tb.sv)

# UTILIZATION
UTILIZATION_DEF ?= $(LAYOUT_DIR)/$(CHECK_STAGE).def
UTILIZATION_NETLIST ?= $(SYNTH_NETLIST_FILES)

check-utilization:
	$(PYTHON) checks/utilization.py --def $(UTILIZATION_DEF) --netlist $(UTILIZATION_NETLIST) \
		--lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

# IDLE POWER
# Activity comes from the workload on each layout's netlist, and power is read
# with the typical cells. Extraction is written at the slow and fast corners
# only, so the slow one stands in, which raises the wire power of both windows
# alike. The check fails without a SPEF. Before routing, POWER_ESTIMATE=1
# estimates the wires from placement instead, and the result is marked as an
# estimate.
POWER_NAME ?= $(CHECK_STAGE)
POWER_NETLIST ?= $(LAYOUT_DIR)/$(CHECK_STAGE).v
POWER_DEF ?= $(LAYOUT_DIR)/$(CHECK_STAGE).def
POWER_SPEF ?= $(LAYOUT_DIR)/$(CHECK_STAGE)_slow.spef
POWER_CHAINS ?= $(SCAN_CHAINS)
POWER_ESTIMATE ?=
POWER_LIBS = $(SKY130_CELLS)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# $(call power_layout,NAME,NETLIST,DEF,SPEF,CHAINS[,BENCH])
power_layout = --layout name=$(1) netlist=$(2) def=$(3) $(if $(POWER_ESTIMATE),,spef=$(4)) chains=$(5) $(if $(6),bench=$(6))

# $(call idle_power,OUT,LAYOUTS,LIMITS)
idle_power = $(PYTHON) checks/idle_power.py --out $(1) --bench $(CHECK_BENCH) \
	--simulate "$(CHECK_SIMULATE_HALF)" --parallel $(if $(filter 0 1,$(CHECK_THREADS)),1,2) \
	--power "$(PNR) -threads $(CHECK_THREADS) -no_splash -exit" $(foreach lib,$(POWER_LIBS),--power-library $(lib)) \
	$(if $(POWER_ESTIMATE),--estimate-placement) $(2) $(3) \
	$(foreach model,$(CHECK_SKY130_MODELS),--library $(model)) $(CHECK_SKY130_DEFINES)

check-idle-power: $(CHECK_SRAM_MODEL) $(SRAM_LEF)
	$(call idle_power,$(CHECKS_DIR)/idle_power,\
		$(call power_layout,$(POWER_NAME),$(POWER_NETLIST),$(POWER_DEF),$(POWER_SPEF),$(POWER_CHAINS)))

# Release 2.0 is measured beside 1.2, each on its own workload run with the
# 1.2 testbench and cases. Both are held to the ratio, and 2.0 also to its
# own limits in mW.
POWER12_NETLIST ?= $(LAYOUT_DIR)/eco12.v
POWER12_DEF ?= $(LAYOUT_DIR)/eco12.def
POWER12_SPEF ?= $(LAYOUT_DIR)/eco12_slow.spef
POWER12_CHAINS ?= $(LAYOUT_DIR)/reports/eco12_scan_chains.tsv
POWER20_DIR ?= build/hap2
POWER20_NETLIST ?= $(POWER20_DIR)/final.v
POWER20_DEF ?= $(POWER20_DIR)/final.def
POWER20_SPEF ?= $(POWER20_DIR)/final_slow.spef
POWER20_CHAINS ?= $(POWER20_DIR)/reports/scan_chains.tsv
POWER20_BENCH ?= build/hap12/src/tb/hap_tb.sv
POWER20_IDLE_LIMIT_MW ?= 2.00
POWER20_BUSY_LIMIT_MW ?= 27.74

check-idle-power-2.0: CHECK_BENCH = build/hap12/src/tb/hap_tb.sv
check-idle-power-2.0: CHECK_PLUSARGS = --plusarg +cases=build/hap12/src/tests/cases

check-idle-power-2.0: build/hap12/src.done $(CHECK_SRAM_MODEL) $(SRAM_LEF)
	$(call idle_power,$(CHECKS_DIR)/idle_power_2_0,\
		$(call power_layout,1.2,$(POWER12_NETLIST),$(POWER12_DEF),$(POWER12_SPEF),$(POWER12_CHAINS)) \
		$(call power_layout,2.0,$(POWER20_NETLIST),$(POWER20_DEF),$(POWER20_SPEF),$(POWER20_CHAINS),$(POWER20_BENCH)),\
		--limit-layout 2.0 --idle-limit-mw $(POWER20_IDLE_LIMIT_MW) --busy-limit-mw $(POWER20_BUSY_LIMIT_MW))

# SCAN SHIFT
# Chains are stitched at placement, so every netlist from then on has them.
SCAN_CHAINS ?= $(LAYOUT_DIR)/reports/scan_chains.tsv
SCAN_NETLIST ?= $(LAYOUT_DIR)/$(CHECK_STAGE).v

check-scan: $(CHECK_SRAM_MODEL)
	$(PYTHON) checks/scan_shift.py --out $(CHECKS_DIR)/scan --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) \
		--simulate "$(CHECK_SIMULATE)" $(foreach model,$(CHECK_SKY130_MODELS),--library $(model)) $(CHECK_SKY130_DEFINES)
