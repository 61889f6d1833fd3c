# REPORTS OF 2.1
# The clock figures and the spare and decap reports of 2.0, made on the 2.1
# layout and set beside 2.0 and 1.2.
HAP21_DIR ?= build/hap21_layout
REPORTS21_DIR = $(HAP21_DIR)/reports
LAYOUT21_ODB = $(HAP21_DIR)/final.odb

CLOCK_UNIT_GATES = u_cg_fbank.u_cell u_cg_chain.u_cell
CLOCK_MODULE_GATES = u_cg_seq.u_cell u_cg_in_buf.u_cell u_cg_out_buf.u_cell u_cg_mem.u_cell u_regs.u_cg_regs.u_cell

.PHONY: clock-figures-2.1 spares-report-2.1 check-spares-2.1

# TYPICAL WIRES
$(HAP21_DIR)/final_typ.spef: %_typ.spef: %.odb flow/setup.tcl flow/extract.tcl
	EXTRACT_RULES=$(RC_RULES).nom.calibre EXTRACT_SPEF=$@ CORNERS= LAYOUT_DIR=$(patsubst %/,%,$(dir $*)) \
		LAYOUT_STAGE=$(notdir $*) $(PNR) -threads 1 -no_splash -exit -log $*_typ.log flow/extract.tcl

# CLOCK ARRIVALS
# The sessions of clock-figures-2.0, on the 2.1 layout.
CLOCK_ODB_2_1 = $(LAYOUT21_ODB)
CLOCK_NETLIST_2_1 = $(HAP21_DIR)/final.v
CLOCK_CHAINS_2_1 = $(REPORTS21_DIR)/scan_chains.tsv
CLOCK_SPEF_2_1_ss = $(HAP21_DIR)/final_slow.spef
CLOCK_SPEF_2_1_tt = $(HAP21_DIR)/final_typ.spef
CLOCK_SPEF_2_1_ff = $(HAP21_DIR)/final_fast.spef

$(foreach corner,$(CLOCK_CORNERS),$(eval $(call clock_session,2_1,func,$(corner))))
$(eval $(call clock_session,2_1,shift,ff))

# GATE AND READ CHECKS
# One OpenSTA session per layout at ss and at ff, in functional mode and
# with the constraints' derates, writes the enable setup and hold at the
# clock gates and the worst path through each macro's read data.
CLOCK_GATES_1_2 = $(CLOCK_UNIT_GATES)
CLOCK_GATES_2_0 = $(CLOCK_UNIT_GATES)
CLOCK_GATES_2_1 = $(CLOCK_MODULE_GATES) $(CLOCK_UNIT_GATES)

clock_checks = $(CLOCK_FIGURES_DIR)/$(1)/checks.ss.tsv $(CLOCK_FIGURES_DIR)/$(1)/checks.ff.tsv

define clock_check_session
$(CLOCK_FIGURES_DIR)/$(1)/checks.$(2).tsv: $(CLOCK_ODB_$(1)) $(SRAM_LIB) constraints/hap_func.sdc $(SDC_HELPER) \
		flow/clock_checks.tcl
	mkdir -p $$(@D)
	DESIGN_NAME=$(DESIGN_NAME) NETLIST=$(CLOCK_NETLIST_$(1)) LIBS="$(call corner_libs,$(CLOCK_LIBRARY_$(2)))" \
		SPEF=$(CLOCK_SPEF_$(1)_$(2)) SDC=constraints/hap_func.sdc CORNER=$(2) GATES="$(CLOCK_GATES_$(1))" \
		SRAM_CELL=$(SRAM) CHECK_TABLE=$$@ \
		sta -threads 1 -no_splash -exit flow/clock_checks.tcl > $$(@:.tsv=.log) 2>&1 || { tail -5 $$(@:.tsv=.log); exit 1; }
	grep '^clock_checks:' $$(@:.tsv=.log)
endef
$(foreach layout,1_2 2_0 2_1,$(foreach corner,ss ff,$(eval $(call clock_check_session,$(layout),$(corner)))))

# CLOCK FIGURES
# The figures of clock-figures-2.0 for 1.2, 2.0 and 2.1, and by branch: gate
# levels, the registers below each module and unit gate, the scan hops
# between differently gated branches, the enable slack at each gate and the
# half-cycle read path of each macro.
CLOCK_FIGURES_2_1 = $(CLOCK_FIGURES_DIR)/clock_figures_2_1.txt

clock-figures-2.1: $(CLOCK_FIGURES_2_1)

$(CLOCK_FIGURES_2_1): $(foreach layout,1_2 2_0 2_1,$(call clock_tables,$(layout)) $(call clock_checks,$(layout))) \
		flow/clock_figures.py checks/power_classes.py
	$(PYTHON) flow/clock_figures.py --liberty $(TYPICAL_LIB) --liberty $(SRAM_LIB) \
		$(foreach layout,1_2 2_0 2_1,--layout $(call clock_layout,$(layout)) \
			--checks $(subst _,.,$(layout)) $(call clock_checks,$(layout))) \
		$(foreach gate,$(CLOCK_MODULE_GATES) $(CLOCK_UNIT_GATES),--gate $(gate)) --report $@

# SPARES AND DECAP
# The reports of spares-report-2.0 on the 2.1 layout, and for each spare
# cluster the nearest leaf directly below a module gate, with its latency,
# its slew against the 150 ps limit and the 120 ps aim at tt, and the
# gate's enable slack at ss.
SPARE_REPORT_2_1 = $(REPORTS21_DIR)/spares.txt
DECAP_REPORT_2_1 = $(REPORTS21_DIR)/decap.txt
NEAREST_SPARES_2_1 = $(PYTHON) flow/nearest_spares.py --def $(HAP21_DIR)/final.def --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
SPARE_ARRIVALS_2_1 = $(CLOCK_FIGURES_DIR)/2_1/func.ss.tsv $(CLOCK_FIGURES_DIR)/2_1/func.tt.tsv
SPARE_CHECKS_2_1 = $(CLOCK_FIGURES_DIR)/2_1/checks.ss.tsv
SPARE_TIMING_2_1 = --arrivals ss $(word 1,$(SPARE_ARRIVALS_2_1)) --arrivals tt $(word 2,$(SPARE_ARRIVALS_2_1))

spares-report-2.1: $(DECAP_REPORT_2_1) $(SPARE_REPORT_2_1)
	cat $(DECAP_REPORT_2_1) $(SPARE_REPORT_2_1)

$(DECAP_REPORT_2_1): $(LAYOUT21_ODB) flow/decap_report.py
	$(PYTHON) flow/decap_report.py --def $(HAP21_DIR)/final.def --cells $(DECAP_CELLS) \
		--spice $(KIT_SPICE) --models $(KIT_MODELS) --liberty $(TYPICAL_LIB) \
		--group "clock gates" 'sdlclkp' --group "canceller lanes" '^u_chain\.u_fbc\.g_lane' \
		--group "memory interfaces" '^u_mem_' --group "spare clusters" '^spare_c' > $@

$(SPARE_REPORT_2_1): $(LAYOUT21_ODB) $(SPARE_ARRIVALS_2_1) $(SPARE_CHECKS_2_1) flow/nearest_spares.py
	$(NEAREST_SPARES_2_1) --clusters > $@.tmp
	$(NEAREST_SPARES_2_1) --coverage >> $@.tmp
	$(NEAREST_SPARES_2_1) $(foreach name,$(SPARE_EXAMPLES),--instance $(name)) >> $@.tmp
	echo >> $@.tmp
	$(NEAREST_SPARES_2_1) --free-leaves $(SPARE_TIMING_2_1) $(SPARE_RULE_2_0) >> $@.tmp
	echo >> $@.tmp
	$(NEAREST_SPARES_2_1) --gate-leaves $(foreach gate,$(CLOCK_MODULE_GATES),--gate $(gate)) \
		--gate-checks $(SPARE_CHECKS_2_1) $(SPARE_TIMING_2_1) --slew-limit tt 0.150 --slew-aim 0.120 >> $@.tmp
	mv $@.tmp $@

# The spare rule of 2.0 on 2.1. Behind the module gates only the core reset
# and request synchronizers and the gates' clock pins stay on the free
# branch, so the nearest free leaf of a cluster is expected to be early.
check-spares-2.1: $(LAYOUT21_ODB) $(SPARE_ARRIVALS_2_1) flow/nearest_spares.py
	$(NEAREST_SPARES_2_1) --free-leaves $(SPARE_TIMING_2_1) $(SPARE_RULE_2_0) --require-suitable
