# REPORTS OF 3.0
# The clock figures and the spare and decap reports of 2.1, made on the 3.0
# layout and set beside 2.1. LAYOUT3_DIR names the layout, so that the
# recipes can be run on another routed layout, such as a copy of 2.1, before
# the 3.0 one exists. Every table of 3.0 goes into that layout's own folder,
# so it must not be build/hap21_layout itself, whose reports have rules of
# their own.
LAYOUT3_DIR ?= $(HAP3_DIR)
REPORTS3_DIR = $(LAYOUT3_DIR)/reports
LAYOUT3_ODB = $(LAYOUT3_DIR)/final.odb
CLOCK3_DIR = $(REPORTS3_DIR)/clock

# The 3.0 gates are those of 2.1. A gate that 3.0 splits or renames goes here.
CLOCK_GATES_3_0 ?= $(CLOCK_MODULE_GATES) $(CLOCK_UNIT_GATES)
CLOCK_MODULE_GATES_3_0 ?= $(CLOCK_MODULE_GATES)

# Release 3.0 is timed with its own constraints (10.17 ns), 2.1 with its own.
CLOCK_SDC_3_0_func = constraints/hap3_func.sdc
CLOCK_SDC_3_0_shift = constraints/hap3_shift.sdc
CLOCK_SDCS_3_0 = constraints/hap3_func.sdc constraints/hap3_shift.sdc constraints/hap_func.sdc constraints/hap_shift.sdc

.PHONY: clock-figures-3.0 spares-report-3.0 check-spares-3.0

# TYPICAL WIRES
$(LAYOUT3_DIR)/final_typ.spef: %_typ.spef: %.odb flow/setup.tcl flow/extract.tcl
	EXTRACT_RULES=$(RC_RULES).nom.calibre EXTRACT_SPEF=$@ CORNERS= LAYOUT_DIR=$(patsubst %/,%,$(dir $*)) \
		LAYOUT_STAGE=$(notdir $*) $(PNR) -threads 1 -no_splash -exit -log $*_typ.log flow/extract.tcl

# CLOCK ARRIVALS
CLOCK_NETLIST_3_0 = $(LAYOUT3_DIR)/final.v
CLOCK_CHAINS_3_0 = $(REPORTS3_DIR)/scan_chains.tsv
CLOCK_SPEF_3_0_ss = $(LAYOUT3_DIR)/final_slow.spef
CLOCK_SPEF_3_0_tt = $(LAYOUT3_DIR)/final_typ.spef
CLOCK_SPEF_3_0_ff = $(LAYOUT3_DIR)/final_fast.spef

clock_tables_3_0 = $(foreach corner,$(CLOCK_CORNERS),$(CLOCK3_DIR)/func.$(corner).tsv) $(CLOCK3_DIR)/shift.ff.tsv
clock_checks_3_0 = $(CLOCK3_DIR)/checks.ss.tsv $(CLOCK3_DIR)/checks.ff.tsv

define clock_session_3_0
$(CLOCK3_DIR)/$(1).$(2).tsv: $(LAYOUT3_ODB) $(filter %_typ.spef,$(CLOCK_SPEF_3_0_$(2))) $(SRAM_LIB) \
		$(CLOCK_SDCS_3_0) $(SDC_HELPER) flow/clock_arrivals.tcl
	mkdir -p $$(@D)
	DESIGN_NAME=$(DESIGN_NAME) NETLIST=$(CLOCK_NETLIST_3_0) LIBS="$(call corner_libs,$(CLOCK_LIBRARY_$(2)))" \
		SPEF=$(CLOCK_SPEF_3_0_$(2)) SDC=$(CLOCK_SDC_3_0_$(1)) MODE=$(1) CORNER=$(2) CLOCK_TABLE=$$@ \
		sta -threads 1 -no_splash -exit flow/clock_arrivals.tcl > $$(@:.tsv=.log) 2>&1 || { tail -5 $$(@:.tsv=.log); exit 1; }
	grep '^clock_arrivals:' $$(@:.tsv=.log)
endef
$(foreach corner,$(CLOCK_CORNERS),$(eval $(call clock_session_3_0,func,$(corner))))
$(eval $(call clock_session_3_0,shift,ff))

# GATE AND READ CHECKS
define clock_check_session_3_0
$(CLOCK3_DIR)/checks.$(1).tsv: $(LAYOUT3_ODB) $(SRAM_LIB) $(CLOCK_SDCS_3_0) $(SDC_HELPER) flow/clock_checks.tcl
	mkdir -p $$(@D)
	DESIGN_NAME=$(DESIGN_NAME) NETLIST=$(CLOCK_NETLIST_3_0) LIBS="$(call corner_libs,$(CLOCK_LIBRARY_$(1)))" \
		SPEF=$(CLOCK_SPEF_3_0_$(1)) SDC=$(CLOCK_SDC_3_0_func) CORNER=$(1) GATES="$(CLOCK_GATES_3_0)" \
		SRAM_CELL=$(SRAM) CHECK_TABLE=$$@ \
		sta -threads 1 -no_splash -exit flow/clock_checks.tcl > $$(@:.tsv=.log) 2>&1 || { tail -5 $$(@:.tsv=.log); exit 1; }
	grep '^clock_checks:' $$(@:.tsv=.log)
endef
$(foreach corner,ss ff,$(eval $(call clock_check_session_3_0,$(corner))))

# CLOCK FIGURES
# The figures of clock-figures-2.1 for 2.1 and 3.0 side by side, each layout
# with its own clock.
CLOCK_FIGURES_3_0 = $(REPORTS3_DIR)/clock_figures.txt
CLOCK_FIGURE_GATES_3_0 = $(CLOCK_GATES_3_0) $(filter-out $(CLOCK_GATES_3_0),$(CLOCK_MODULE_GATES) $(CLOCK_UNIT_GATES))

clock-figures-3.0: $(CLOCK_FIGURES_3_0)

$(CLOCK_FIGURES_3_0): $(call clock_tables,2_1) $(call clock_checks,2_1) $(clock_tables_3_0) $(clock_checks_3_0) \
		flow/clock_figures.py checks/power_classes.py
	$(PYTHON) flow/clock_figures.py --liberty $(TYPICAL_LIB) --liberty $(SRAM_LIB) \
		--layout $(call clock_layout,2_1) --checks 2.1 $(call clock_checks,2_1) \
		--layout 3.0 $(CLOCK_NETLIST_3_0) $(CLOCK_CHAINS_3_0) $(clock_tables_3_0) --checks 3.0 $(clock_checks_3_0) \
		$(foreach gate,$(CLOCK_FIGURE_GATES_3_0),--gate $(gate)) --setup-ff --report $@.tmp
	echo "layouts: 2.1 $(HAP21_DIR) at 12.82 ns (constraints/hap_func.sdc), 3.0 $(LAYOUT3_DIR) at 10.17 ns ($(CLOCK_SDC_3_0_func))" >> $@.tmp
	mv $@.tmp $@

# SPARES AND DECAP
SPARE_REPORT_3_0 = $(REPORTS3_DIR)/spares.txt
DECAP_REPORT_3_0 = $(REPORTS3_DIR)/decap.txt
SPARE_EXAMPLES_3_0 ?= $(SPARE_EXAMPLES)
NEAREST_SPARES_3_0 = $(PYTHON) flow/nearest_spares.py --def $(LAYOUT3_DIR)/final.def --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
SPARE_ARRIVALS_3_0 = $(CLOCK3_DIR)/func.ss.tsv $(CLOCK3_DIR)/func.tt.tsv
SPARE_CHECKS_3_0 = $(CLOCK3_DIR)/checks.ss.tsv
SPARE_TIMING_3_0 = --arrivals ss $(word 1,$(SPARE_ARRIVALS_3_0)) --arrivals tt $(word 2,$(SPARE_ARRIVALS_3_0))

spares-report-3.0: $(DECAP_REPORT_3_0) $(SPARE_REPORT_3_0)
	cat $(DECAP_REPORT_3_0) $(SPARE_REPORT_3_0)

$(DECAP_REPORT_3_0): $(LAYOUT3_ODB) flow/decap_report.py
	$(PYTHON) flow/decap_report.py --def $(LAYOUT3_DIR)/final.def --cells $(DECAP_CELLS) \
		--spice $(KIT_SPICE) --models $(KIT_MODELS) --liberty $(TYPICAL_LIB) \
		--group "clock gates" 'sdlclkp' --group "canceller lanes" '^u_chain\.u_fbc\.g_lane' \
		--group "memory interfaces" '^u_mem_' --group "spare clusters" '^spare_c' > $@.tmp
	mv $@.tmp $@

$(SPARE_REPORT_3_0): $(LAYOUT3_ODB) $(SPARE_ARRIVALS_3_0) $(SPARE_CHECKS_3_0) flow/nearest_spares.py
	$(NEAREST_SPARES_3_0) --clusters > $@.tmp
	$(NEAREST_SPARES_3_0) --coverage >> $@.tmp
	$(NEAREST_SPARES_3_0) $(foreach name,$(SPARE_EXAMPLES_3_0),--instance $(name)) >> $@.tmp
	echo >> $@.tmp
	$(NEAREST_SPARES_3_0) --free-leaves $(SPARE_TIMING_3_0) $(SPARE_RULE_2_0) >> $@.tmp
	echo >> $@.tmp
	$(NEAREST_SPARES_3_0) --gate-leaves $(foreach gate,$(CLOCK_MODULE_GATES_3_0),--gate $(gate)) \
		--gate-checks $(SPARE_CHECKS_3_0) $(SPARE_TIMING_3_0) --slew-limit tt 0.150 --slew-aim 0.120 >> $@.tmp
	mv $@.tmp $@

# The spare rule of 2.0, as on 2.1, where it fails on 49 of 55 clusters
# because the module gates leave almost nothing on the free branch.
check-spares-3.0: $(LAYOUT3_ODB) $(SPARE_ARRIVALS_3_0) flow/nearest_spares.py
	$(NEAREST_SPARES_3_0) --free-leaves $(SPARE_TIMING_3_0) $(SPARE_RULE_2_0) --require-suitable
