# REPORTS OF 2.0
# Spare cells, decap and clock figures of the 2.0 layout, written as for the
# 1.1 ECO and set beside 1.2.
REPORTS2_DIR = $(HAP2_DIR)/reports
LAYOUT2_ODB = $(HAP2_DIR)/final.odb

.PHONY: spares-report-2.0 check-spares-2.0 clock-figures-2.0

# TYPICAL WIRES
# The layouts extract their wires at the slow and fast rules only, so the tt
# figures take an extraction of their own at the nominal rules.
TYPICAL_SPEFS = $(LAYOUT_DIR)/eco12_typ.spef $(HAP2_DIR)/final_typ.spef

$(TYPICAL_SPEFS): %_typ.spef: %.odb flow/setup.tcl flow/extract.tcl
	EXTRACT_RULES=$(RC_RULES).nom.calibre EXTRACT_SPEF=$@ CORNERS= LAYOUT_DIR=$(patsubst %/,%,$(dir $*)) \
		LAYOUT_STAGE=$(notdir $*) $(PNR) -threads 1 -no_splash -exit -log $*_typ.log flow/extract.tcl

# CLOCK ARRIVALS
# One OpenSTA session per layout, mode and corner writes the arrival and slew
# at every clock pin (functional mode) or the hold slack at every scan input
# (shift mode at ff). A layout is named by its release, 1_2 or 2_0.
CLOCK_FIGURES_DIR = build/clock_figures
CLOCK_FIGURES = $(CLOCK_FIGURES_DIR)/clock_figures.txt
CLOCK_CORNERS = ss tt ff
CLOCK_LIBRARY_ss = ss_100C_1v60
CLOCK_LIBRARY_tt = tt_025C_1v80
CLOCK_LIBRARY_ff = ff_n40C_1v95

CLOCK_ODB_1_2 = $(LAYOUT_DIR)/eco12.odb
CLOCK_NETLIST_1_2 = $(LAYOUT_DIR)/eco12.v
CLOCK_CHAINS_1_2 = $(LAYOUT_DIR)/reports/eco12_scan_chains.tsv
CLOCK_SPEF_1_2_ss = $(LAYOUT_DIR)/eco12_slow.spef
CLOCK_SPEF_1_2_tt = $(LAYOUT_DIR)/eco12_typ.spef
CLOCK_SPEF_1_2_ff = $(LAYOUT_DIR)/eco12_fast.spef

CLOCK_ODB_2_0 = $(LAYOUT2_ODB)
CLOCK_NETLIST_2_0 = $(HAP2_DIR)/final.v
CLOCK_CHAINS_2_0 = $(REPORTS2_DIR)/scan_chains.tsv
CLOCK_SPEF_2_0_ss = $(HAP2_DIR)/final_slow.spef
CLOCK_SPEF_2_0_tt = $(HAP2_DIR)/final_typ.spef
CLOCK_SPEF_2_0_ff = $(HAP2_DIR)/final_fast.spef

clock_tables = $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_FIGURES_DIR)/$(1)/func.$(corner).tsv) \
	$(CLOCK_FIGURES_DIR)/$(1)/shift.ff.tsv

# The SPEFs of ss and ff come with the layout's database, the one of tt has
# a rule of its own.
define clock_session
$(CLOCK_FIGURES_DIR)/$(1)/$(2).$(3).tsv: $(CLOCK_ODB_$(1)) $(filter %_typ.spef,$(CLOCK_SPEF_$(1)_$(3))) $(SRAM_LIB) \
		constraints/hap_$(2).sdc $(SDC_HELPER) flow/clock_arrivals.tcl
	mkdir -p $$(@D)
	DESIGN_NAME=$(DESIGN_NAME) NETLIST=$(CLOCK_NETLIST_$(1)) LIBS="$(call corner_libs,$(CLOCK_LIBRARY_$(3)))" \
		SPEF=$(CLOCK_SPEF_$(1)_$(3)) SDC=constraints/hap_$(2).sdc MODE=$(2) CORNER=$(3) CLOCK_TABLE=$$@ \
		sta -threads 1 -no_splash -exit flow/clock_arrivals.tcl > $$(@:.tsv=.log) 2>&1 || { tail -5 $$(@:.tsv=.log); exit 1; }
	grep '^clock_arrivals:' $$(@:.tsv=.log)
endef
$(foreach layout,1_2 2_0,$(foreach corner,$(CLOCK_CORNERS),$(eval $(call clock_session,$(layout),func,$(corner)))))
$(foreach layout,1_2 2_0,$(eval $(call clock_session,$(layout),shift,ff)))

# CLOCK FIGURES
# Arrivals over the clk_core registers, the port registers and the chain
# ends, the tree's buffers and gates, and the shift hold of the scan hops
# between the free branch and a gated one, for 1.2 and 2.0 side by side.
clock_layout = $(subst _,.,$(1)) $(CLOCK_NETLIST_$(1)) $(CLOCK_CHAINS_$(1)) $(call clock_tables,$(1))

clock-figures-2.0: $(CLOCK_FIGURES)

$(CLOCK_FIGURES): $(call clock_tables,1_2) $(call clock_tables,2_0) flow/clock_figures.py checks/power_classes.py
	$(PYTHON) flow/clock_figures.py --liberty $(TYPICAL_LIB) --liberty $(SRAM_LIB) \
		--layout $(call clock_layout,1_2) --layout $(call clock_layout,2_0) --report $@

# SPARES AND DECAP
# The reports of the 1.1 ECO, on the 2.0 layout, and for each spare cluster
# the nearest leaf of the free branch of clk_core with its arrival and slew
# at ss and tt.
SPARE_REPORT_2_0 = $(REPORTS2_DIR)/spares.txt
DECAP_REPORT_2_0 = $(REPORTS2_DIR)/decap.txt
NEAREST_SPARES_2_0 = $(PYTHON) flow/nearest_spares.py --def $(HAP2_DIR)/final.def --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
SPARE_ARRIVALS_2_0 = $(CLOCK_FIGURES_DIR)/2_0/func.ss.tsv $(CLOCK_FIGURES_DIR)/2_0/func.tt.tsv

spares-report-2.0: $(DECAP_REPORT_2_0) $(SPARE_REPORT_2_0)
	cat $(DECAP_REPORT_2_0) $(SPARE_REPORT_2_0)

$(DECAP_REPORT_2_0): $(LAYOUT2_ODB) flow/decap_report.py
	$(PYTHON) flow/decap_report.py --def $(HAP2_DIR)/final.def --cells $(DECAP_CELLS) \
		--spice $(KIT_SPICE) --models $(KIT_MODELS) --liberty $(TYPICAL_LIB) \
		--group "clock gates" 'sdlclkp' --group "canceller lanes" '^u_chain\.u_fbc\.g_lane' \
		--group "memory interfaces" '^u_mem_' --group "spare clusters" '^spare_c' > $@

$(SPARE_REPORT_2_0): $(LAYOUT2_ODB) $(SPARE_ARRIVALS_2_0) flow/nearest_spares.py
	$(NEAREST_SPARES_2_0) --clusters > $@.tmp
	$(NEAREST_SPARES_2_0) --coverage >> $@.tmp
	$(NEAREST_SPARES_2_0) $(foreach name,$(SPARE_EXAMPLES),--instance $(name)) >> $@.tmp
	echo >> $@.tmp
	$(NEAREST_SPARES_2_0) --free-leaves --arrivals ss $(word 1,$(SPARE_ARRIVALS_2_0)) \
		--arrivals tt $(word 2,$(SPARE_ARRIVALS_2_0)) --early 0.2 --slew-limit tt 0.120 >> $@.tmp
	mv $@.tmp $@

# Each spare cluster of 2.0 is to be within reach of a free leaf of clk_core
# at the registers' latency with slew headroom. The check reads that as: the
# cluster's nearest free leaf is no more than 0.2 ns before the registers'
# mean arrival at ss and tt and under 120 ps of slew at tt. It fails on any
# cluster whose nearest free leaf is early or slew-limited.
SPARE_RULE_2_0 = --early 0.2 --slew-limit tt 0.120
check-spares-2.0: $(LAYOUT2_ODB) $(SPARE_ARRIVALS_2_0) flow/nearest_spares.py
	$(NEAREST_SPARES_2_0) --free-leaves --arrivals ss $(word 1,$(SPARE_ARRIVALS_2_0)) \
		--arrivals tt $(word 2,$(SPARE_ARRIVALS_2_0)) $(SPARE_RULE_2_0) --require-suitable
