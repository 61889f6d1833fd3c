# PLAN OF 3.0
# The routed layout 2.1-1 timed at the 3.0 clock: sign-off's slack item with
# the 3.0 limits and constraints, then every endpoint of both modes at ss and
# ff on sign-off's own parasitics, sorted into the plan's classes, and the
# worst path of each class read in full. Sign-off's verdict is expected to be
# FAIL; a run that leaves no parasitics or no verdict stops here.
PLAN3_DIR = build/hap3_plan
PLAN3_LAYOUT = build/hap21_layout
PLAN3_SIGNOFF = $(PLAN3_DIR)/signoff
PLAN3_CORNERS = ss ff
PLAN3_LIB_ss = ss_100C_1v60
PLAN3_LIB_ff = ff_n40C_1v95

.PHONY: plan-3.0

plan-3.0: $(PLAN3_DIR)/classes.txt
	cat $<

$(PLAN3_DIR)/signoff.log: $(PLAN3_LAYOUT)/final.def signoff/hap3_plan.toml signoff/hap3.limits.toml \
		constraints/hap3_func.sdc constraints/hap3_shift.sdc constraints/hap_func.sdc constraints/hap_shift.sdc
	mkdir -p $(PLAN3_DIR)
	signoff run signoff/hap3_plan.toml --only slack --out $(realpath $(PLAN3_DIR))/signoff > $@.new 2>&1 || true
	grep -q '^SIGNOFF ' $@.new || { cat $@.new; exit 1; }
	for corner in $(foreach corner,$(PLAN3_CORNERS),$(PLAN3_LIB_$(corner))); do \
		[ -s $(PLAN3_SIGNOFF)/parasitics/$$corner.spef ] || { echo "plan-3.0: no parasitics for $$corner"; exit 1; }; \
	done
	mv $@.new $@
	grep -E 'slack|figures|SIGNOFF' $@

define plan3_session
$(PLAN3_DIR)/ends.$(1).$(2).tsv: $(PLAN3_DIR)/signoff.log flow/plan3_timing.tcl $(SRAM_LIB)
	DESIGN_NAME=$(DESIGN_NAME) NETLIST=$(PLAN3_LAYOUT)/final.v LIBS="$(call corner_libs,$(PLAN3_LIB_$(2)))" \
		SPEF=$(PLAN3_SIGNOFF)/parasitics/$(PLAN3_LIB_$(2)).spef SDC=constraints/hap3_$(1).sdc MODE=$(1) CORNER=$(2) \
		MARGIN=100 ENDPOINT_TABLE=$$@ GATES="$(CLOCK_MODULE_GATES) $(CLOCK_UNIT_GATES)" GATE_TABLE=$(PLAN3_DIR)/gates.$(1).$(2).tsv \
		sta -threads 1 -no_splash -exit flow/plan3_timing.tcl > $(PLAN3_DIR)/ends.$(1).$(2).log 2>&1 \
		|| { tail -5 $(PLAN3_DIR)/ends.$(1).$(2).log; exit 1; }
endef
$(foreach mode,func shift,$(foreach corner,$(PLAN3_CORNERS),$(eval $(call plan3_session,$(mode),$(corner)))))

PLAN3_TABLES = $(foreach mode,func shift,$(foreach corner,$(PLAN3_CORNERS),$(PLAN3_DIR)/ends.$(mode).$(corner).tsv))

$(PLAN3_DIR)/classes.txt: $(PLAN3_TABLES) flow/plan3_classes.py
	$(PYTHON) flow/plan3_classes.py $(foreach table,$(PLAN3_TABLES),$(subst ends.,,$(basename $(notdir $(table))))=$(table)) \
		--paths $(PLAN3_DIR)/worst.list > $@

# The worst path of each class at ss (setup) and ff (hold).
$(PLAN3_DIR)/paths.%.rpt: $(PLAN3_DIR)/classes.txt flow/plan3_timing.tcl
	grep '^func.$*:' $(PLAN3_DIR)/worst.list | sed 's/^func.$*://' > $(PLAN3_DIR)/worst.$*.list
	DESIGN_NAME=$(DESIGN_NAME) NETLIST=$(PLAN3_LAYOUT)/final.v LIBS="$(call corner_libs,$(PLAN3_LIB_$*))" \
		SPEF=$(PLAN3_SIGNOFF)/parasitics/$(PLAN3_LIB_$*).spef SDC=constraints/hap3_func.sdc MODE=func CORNER=$* \
		MARGIN=-100 ENDPOINT_TABLE=/dev/null PATH_LIST=$(PLAN3_DIR)/worst.$*.list PATH_REPORT=$@ \
		sta -threads 1 -no_splash -exit flow/plan3_timing.tcl > $(PLAN3_DIR)/paths.$*.log 2>&1 \
		|| { tail -5 $(PLAN3_DIR)/paths.$*.log; exit 1; }

plan-3.0: $(PLAN3_DIR)/paths.ss.rpt $(PLAN3_DIR)/paths.ff.rpt
