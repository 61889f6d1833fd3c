# HAND-OFF VIEWS
# Each timing view is written in a session of its own, with one corner's
# libraries and wires. With several corners loaded, every view would get the
# slow corner's clock-to-output. The final stage extracts no typical wires,
# so the typical view is timed with its own extraction at the nominal rules.
HANDOFF_DIR = $(LAYOUT_DIR)/handoff
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_LIBS = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/hap_%.lib)
HANDOFF_VIEWS = $(HANDOFF_DIR)/hap.gds $(HANDOFF_DIR)/hap.lef $(HANDOFF_LIBS) $(HANDOFF_DIR)/hap.v \
	$(HANDOFF_DIR)/hap_slow.spef $(HANDOFF_DIR)/hap_typ.spef $(HANDOFF_DIR)/hap_fast.spef \
	$(HANDOFF_DIR)/hap_func.sdc $(HANDOFF_DIR)/hap_shift.sdc
HANDOFF_RUN = CORNERS= $(PNR) -threads 1 -no_splash -exit
HANDOFF_PIN_LAYERS = met1 met2 met3 met4 $(SUPPLY_LAYER)
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
VIEW_SDC = $(HANDOFF_DIR)/work/hap_func_view.sdc

.PHONY: handoff

handoff: $(HANDOFF_VIEWS) flow/read_abstract.tcl flow/read_timing_views.tcl flow/compare_abstract.py
	@empty=""; for view in $(HANDOFF_VIEWS); do [ -s $$view ] || empty="$$empty $$view"; done; \
		if [ -n "$$empty" ]; then echo "handoff: missing or empty:$$empty"; exit 1; fi
	ABSTRACT_LEF=$(HANDOFF_DIR)/hap.lef ABSTRACT_PINS=$(HANDOFF_DIR)/work/abstract_pins.txt \
		openroad -no_splash -exit flow/read_abstract.tcl > $(HANDOFF_DIR)/logs/read_abstract.log 2>&1 \
		|| { tail -5 $(HANDOFF_DIR)/logs/read_abstract.log; exit 1; }
	grep "^read_abstract:" $(HANDOFF_DIR)/logs/read_abstract.log
	$(PYTHON) flow/compare_abstract.py $(HANDOFF_DIR)/hap.lef $(HANDOFF_DIR)/hap.gds --macro $(DESIGN_NAME) \
		--tech $(LAYOUT_DIR)/gds/klayout.lyt --layers $(HANDOFF_PIN_LAYERS)
	NETLIST=$(HANDOFF_DIR)/hap.v NETLIST_LIBS="$(LIB_FILES)" VIEW_LIBS="$(HANDOFF_LIBS)" \
		ABSTRACT_PINS=$(HANDOFF_DIR)/work/abstract_pins.txt \
		sta -no_splash -exit flow/read_timing_views.tcl > $(HANDOFF_DIR)/logs/read_timing_views.log 2>&1 \
		|| { tail -5 $(HANDOFF_DIR)/logs/read_timing_views.log; exit 1; }
	grep '^read_timing_views:' $(HANDOFF_DIR)/logs/read_timing_views.log
	ls -l $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/hap.gds: $(LAYOUT_DIR)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/hap.v: $(LAYOUT_DIR)/final.odb
	mkdir -p $(@D)
	cp $(LAYOUT_DIR)/final.v $@

$(HANDOFF_DIR)/hap_slow.spef $(HANDOFF_DIR)/hap_fast.spef: $(HANDOFF_DIR)/hap_%.spef: $(LAYOUT_DIR)/final.odb
	mkdir -p $(@D)
	cp $(LAYOUT_DIR)/final_$*.spef $@

$(HANDOFF_DIR)/hap_func.sdc $(HANDOFF_DIR)/hap_shift.sdc: $(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/hap.lef: $(LAYOUT_DIR)/final.odb flow/setup.tcl flow/abstract.tcl
	mkdir -p $(HANDOFF_DIR)/logs
	ABSTRACT_LEF=$@ $(HANDOFF_RUN) -log $(HANDOFF_DIR)/logs/abstract.log flow/abstract.tcl

$(HANDOFF_DIR)/hap_typ.spef: $(LAYOUT_DIR)/final.odb flow/setup.tcl flow/extract.tcl
	mkdir -p $(HANDOFF_DIR)/logs
	EXTRACT_RULES=$(RC_RULES).nom.calibre EXTRACT_SPEF=$@ \
		$(HANDOFF_RUN) -log $(HANDOFF_DIR)/logs/extract_typ.log flow/extract.tcl

# The views are timed without the input drivers, which the model would
# count into every arc. The chip's own drivers take their place.
$(VIEW_SDC): $(SDC_FILE)
	mkdir -p $(@D)
	sed '/^ *set_driving_cell /d' $< > $@
	! grep -n 'set_driving_cell' $@

$(HANDOFF_DIR)/hap_ss_100C_1v60.lib: VIEW_SPEF = $(LAYOUT_DIR)/final_slow.spef
$(HANDOFF_DIR)/hap_tt_025C_1v80.lib: VIEW_SPEF = $(HANDOFF_DIR)/hap_typ.spef
$(HANDOFF_DIR)/hap_ff_n40C_1v95.lib: VIEW_SPEF = $(LAYOUT_DIR)/final_fast.spef
$(HANDOFF_DIR)/hap_tt_025C_1v80.lib: $(HANDOFF_DIR)/hap_typ.spef

$(HANDOFF_DIR)/hap_%.lib: $(LAYOUT_DIR)/final.odb $(VIEW_SDC) $(SRAM_LIB) flow/setup.tcl flow/timing_view.tcl
	mkdir -p $(HANDOFF_DIR)/logs
	LIB_FILES="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$*.lib $(SRAM_LIB)" VIEW_SDC=$(VIEW_SDC) VIEW_SPEF=$(VIEW_SPEF) \
		VIEW_CORNER=$* VIEW_LIB=$@ $(HANDOFF_RUN) -log $(HANDOFF_DIR)/logs/view_$*.log flow/timing_view.tcl
