# HAND-OFF VIEWS
# Each timing view is written in a session of its own, with one corner's
# libraries and wires. With several corners loaded, every view would get the
# slow corner's clock-to-output. The layout extracts no typical wires, so
# the typical view is timed with its own extraction at the nominal rules.

# release
# Every view is taken from the 3.0 layout (build/hap3_layout/final.*), or the
# routed layout that HANDOFF3_LAYOUT_DIR names (a copy, never another
# release's folder), with the 3.0 IHP reference beside it, every view and
# port budget at the 3.0 clock (10.17 ns), and its abstract must equal the
# one of 1.2. HANDOFF_RELEASE=2.1 hands off the 2.1 layout
# (build/hap21_layout/final.*) with the 2.1 IHP reference, HANDOFF_RELEASE=2.0
# the 2.0 layout (build/hap2/final.*) with the 1.2 IHP reference, and
# HANDOFF_RELEASE=1.2 the 1.2 layout (eco12.*), held to the abstract of 1.1;
# each writes into its layout's own folder.
HANDOFF_RELEASE ?= 3.0
IHP_HANDOFF_SOURCE ?= build/hap12_ihp
HANDOFF3_LAYOUT_DIR ?= build/hap3_layout
HANDOFF3_IHP_SOURCE ?= build/hap3_ihp
HANDOFF_SDC_func = constraints/hap_func.sdc
HANDOFF_SDC_shift = constraints/hap_shift.sdc
WRAPPER_SDC_func = constraints/hap_wrap_func.sdc
WRAPPER_SDC_shift = constraints/hap_wrap_shift.sdc
ifeq ($(HANDOFF_RELEASE),3.0)
HANDOFF_LAYOUT_DIR = $(HANDOFF3_LAYOUT_DIR)
HANDOFF_STAGE = final
HANDOFF_BASE_RELEASE = 1.2
HANDOFF_BASE_STAGE = eco12
HANDOFF_BASE_OPTIONS = --antenna-may-change
IHP_HANDOFF_SOURCE = $(HANDOFF3_IHP_SOURCE)
HANDOFF_SDC_func = constraints/hap3_func.sdc
HANDOFF_SDC_shift = constraints/hap3_shift.sdc
WRAPPER_SDC_func = $(HANDOFF_LAYOUT_DIR)/handoff/work/hap3_wrap_func.sdc
WRAPPER_SDC_shift = $(HANDOFF_LAYOUT_DIR)/handoff/work/hap3_wrap_shift.sdc
else ifeq ($(HANDOFF_RELEASE),2.1)
HANDOFF_LAYOUT_DIR = build/hap21_layout
HANDOFF_STAGE = final
HANDOFF_BASE_RELEASE = 1.2
HANDOFF_BASE_STAGE = eco12
HANDOFF_BASE_OPTIONS = --antenna-may-change
IHP_HANDOFF_SOURCE = build/hap21_ihp
else ifeq ($(HANDOFF_RELEASE),2.0)
HANDOFF_LAYOUT_DIR = build/hap2
HANDOFF_STAGE = final
HANDOFF_BASE_RELEASE = 1.2
HANDOFF_BASE_STAGE = eco12
HANDOFF_BASE_OPTIONS = --antenna-may-change
else ifeq ($(HANDOFF_RELEASE),1.2)
HANDOFF_LAYOUT_DIR = $(LAYOUT_DIR)
HANDOFF_STAGE = eco12
HANDOFF_BASE_RELEASE = 1.1
HANDOFF_BASE_STAGE = eco
HANDOFF_BASE_OPTIONS =
else
$(error HANDOFF_RELEASE is 3.0, 2.1, 2.0 or 1.2, not $(HANDOFF_RELEASE))
endif
HANDOFF_DIR = $(HANDOFF_LAYOUT_DIR)/handoff
HANDOFF_ODB = $(HANDOFF_LAYOUT_DIR)/$(HANDOFF_STAGE).odb
HANDOFF_BASE_LEF = $(HANDOFF_DIR)/work/hap_$(subst .,_,$(HANDOFF_BASE_RELEASE)).lef

HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_LIBS = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/hap_%.lib)
HANDOFF_SPEFS = $(HANDOFF_DIR)/hap_slow.spef $(HANDOFF_DIR)/hap_typ.spef $(HANDOFF_DIR)/hap_fast.spef
HANDOFF_SDCS = $(HANDOFF_DIR)/hap_func.sdc $(HANDOFF_DIR)/hap_shift.sdc
HANDOFF_SDC_SOURCES = $(sort $(HANDOFF_SDC_func) $(HANDOFF_SDC_shift) constraints/hap_func.sdc constraints/hap_shift.sdc)
HANDOFF_VIEWS = $(HANDOFF_DIR)/hap.gds $(HANDOFF_DIR)/hap.lef $(HANDOFF_LIBS) $(HANDOFF_DIR)/hap.v \
	$(HANDOFF_SPEFS) $(HANDOFF_SDCS)
HANDOFF_RUN = CORNERS= LAYOUT_DIR=$(HANDOFF_LAYOUT_DIR) LAYOUT_STAGE=$(HANDOFF_STAGE) $(PNR) -threads 1 -no_splash -exit
HANDOFF_PIN_LAYERS = met1 met2 met3 met4 $(SUPPLY_LAYER)
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
VIEW_SDC = $(HANDOFF_DIR)/work/hap_func_view.sdc
SDC_HELPER = /opt/signoff/sdc.tcl

# corners
corner_libs = $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(1).lib $(SRAM_LIB)
SPEF_ss_100C_1v60 = $(HANDOFF_DIR)/hap_slow.spef
SPEF_tt_025C_1v80 = $(HANDOFF_DIR)/hap_typ.spef
SPEF_ff_n40C_1v95 = $(HANDOFF_DIR)/hap_fast.spef

# IHP reference
# The reference netlist, its constraints and its timing report go into a
# folder of their own. The report is the one that make timing-ihp writes.
IHP_HANDOFF_DIR = $(HANDOFF_DIR)/ihp
IHP_HANDOFF_SDCS = $(IHP_HANDOFF_DIR)/hap_func.sdc $(IHP_HANDOFF_DIR)/hap_shift.sdc
IHP_HANDOFF_VIEWS = $(IHP_HANDOFF_DIR)/hap.v $(IHP_HANDOFF_SDCS) $(IHP_HANDOFF_DIR)/hap_timing.rpt
IHP_CORNERS = slow fast
IHP_LIBS_slow = $(IHP_LIBS)
IHP_LIBS_fast = $(IHP_FAST_LIBS)

# read-back
# The hand-off constraints are read without the helper at every corner, each
# in a session of its own, and must give every port the setup and hold slack
# that the committed constraints give it on the same netlist and wires.
# The resets are the only inputs without an input delay.
READBACK_BOUND = 0.005
READBACK_CORNERS = $(HANDOFF_CORNERS)
ASYNC_INPUTS = rst_core_n rst_ring_n
READBACK = $(foreach mode,func shift,$(READBACK_CORNERS:%=$(HANDOFF_DIR)/work/$(mode).%.handoff.slacks))
IHP_READBACK = $(foreach mode,func shift,$(IHP_CORNERS:%=$(IHP_HANDOFF_DIR)/work/$(mode).%.handoff.slacks))
.SECONDARY: $(READBACK:.handoff.slacks=.committed.slacks) $(IHP_READBACK:.handoff.slacks=.committed.slacks)
READ_SLACKS = sta -no_splash -exit flow/read_port_slacks.tcl
mode_of = $(basename $(1))
corner_of = $(subst .,,$(suffix $(1)))

# The views are compared with flat timing in a wrapper by rules of their own.
include flow/view_compare.mk

.PHONY: handoff handoff-3.0

handoff-3.0:
	$(MAKE) --no-print-directory handoff HANDOFF_RELEASE=3.0

handoff: $(HANDOFF_VIEWS) $(IHP_HANDOFF_VIEWS) $(READBACK) $(IHP_READBACK) $(VIEW_COMPARE_DIR)/view_compare.rpt \
		$(HANDOFF_BASE_LEF) \
		flow/read_abstract.tcl flow/read_timing_views.tcl flow/compare_abstract.py flow/compare_lef.py flow/read_reference_report.py
	@empty=""; for view in $(HANDOFF_VIEWS) $(IHP_HANDOFF_VIEWS); do [ -s $$view ] || empty="$$empty $$view"; done; \
		if [ -n "$$empty" ]; then echo "handoff: missing or empty:$$empty"; exit 1; fi
	ABSTRACT_LEF=$(HANDOFF_DIR)/hap.lef ABSTRACT_PINS=$(HANDOFF_DIR)/work/abstract_pins.txt \
		openroad -no_splash -exit flow/read_abstract.tcl > $(HANDOFF_DIR)/logs/read_abstract.log 2>&1 \
		|| { tail -5 $(HANDOFF_DIR)/logs/read_abstract.log; exit 1; }
	grep "^read_abstract:" $(HANDOFF_DIR)/logs/read_abstract.log
	$(PYTHON) flow/compare_abstract.py $(HANDOFF_DIR)/hap.lef $(HANDOFF_DIR)/hap.gds --macro $(DESIGN_NAME) \
		--tech $(HANDOFF_LAYOUT_DIR)/gds/klayout.lyt --layers $(HANDOFF_PIN_LAYERS)
	NETLIST=$(HANDOFF_DIR)/hap.v NETLIST_LIBS="$(LIB_FILES)" VIEW_LIBS="$(HANDOFF_LIBS)" \
		ABSTRACT_PINS=$(HANDOFF_DIR)/work/abstract_pins.txt \
		sta -no_splash -exit flow/read_timing_views.tcl > $(HANDOFF_DIR)/logs/read_timing_views.log 2>&1 \
		|| { tail -5 $(HANDOFF_DIR)/logs/read_timing_views.log; exit 1; }
	grep '^read_timing_views:' $(HANDOFF_DIR)/logs/read_timing_views.log
	@grep -h '^read_port_slacks:' $(READBACK:$(HANDOFF_DIR)/work/%.slacks=$(HANDOFF_DIR)/logs/slacks_%.log) \
		$(IHP_READBACK:$(IHP_HANDOFF_DIR)/work/%.slacks=$(IHP_HANDOFF_DIR)/logs/slacks_%.log)
	$(PYTHON) flow/read_reference_report.py $(IHP_HANDOFF_DIR)/hap_timing.rpt --netlist $(IHP_HANDOFF_DIR)/hap.v
	tail -12 $(VIEW_COMPARE_DIR)/view_compare.rpt
	ls -l $(HANDOFF_VIEWS) $(IHP_HANDOFF_VIEWS)
	$(PYTHON) flow/compare_lef.py $(HANDOFF_BASE_LEF) $(HANDOFF_DIR)/hap.lef --macro $(DESIGN_NAME) $(HANDOFF_BASE_OPTIONS)
	@echo "handoff: the abstract of $(HANDOFF_RELEASE) equals the one written from the $(HANDOFF_BASE_RELEASE) layout"

# COPIES
$(HANDOFF_DIR)/hap.gds: $(HANDOFF_LAYOUT_DIR)/$(HANDOFF_STAGE).gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/hap.v: $(HANDOFF_ODB)
	mkdir -p $(@D)
	cp $(HANDOFF_LAYOUT_DIR)/$(HANDOFF_STAGE).v $@

$(HANDOFF_DIR)/hap_slow.spef $(HANDOFF_DIR)/hap_fast.spef: $(HANDOFF_DIR)/hap_%.spef: $(HANDOFF_ODB)
	mkdir -p $(@D)
	cp $(HANDOFF_LAYOUT_DIR)/$(HANDOFF_STAGE)_$*.spef $@

$(IHP_HANDOFF_DIR)/hap.v: $(IHP_HANDOFF_SOURCE)/synth.v
	mkdir -p $(@D)
	cp $< $@

$(IHP_HANDOFF_DIR)/hap_timing.rpt: $(IHP_HANDOFF_SOURCE)/timing.rpt
	mkdir -p $(@D)
	cp $< $@

# ABSTRACT AND WIRES
$(HANDOFF_DIR)/hap.lef: $(HANDOFF_ODB) flow/setup.tcl flow/abstract.tcl
	mkdir -p $(HANDOFF_DIR)/logs
	ABSTRACT_LEF=$@ $(HANDOFF_RUN) -log $(HANDOFF_DIR)/logs/abstract.log flow/abstract.tcl

# The abstract of the release before is written too, and the delivered one
# must equal it, so that the chip keeps its own layout around the block. It
# is compared last, after every other check has run. A metal-only ECO keeps
# every line. A new layout wires each pin anew inside the block, so its
# antenna figures may change, and the chip's antenna check must then read
# the new abstract. Outline, pins and obstructions must stay.
$(HANDOFF_BASE_LEF): $(LAYOUT_DIR)/$(HANDOFF_BASE_STAGE).odb flow/setup.tcl flow/abstract.tcl
	mkdir -p $(HANDOFF_DIR)/logs $(@D)
	ABSTRACT_LEF=$@ CORNERS= LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_STAGE=$(HANDOFF_BASE_STAGE) $(PNR) -threads 1 -no_splash -exit \
		-log $(HANDOFF_DIR)/logs/abstract_$(subst .,_,$(HANDOFF_BASE_RELEASE)).log flow/abstract.tcl

$(HANDOFF_DIR)/hap_typ.spef: $(HANDOFF_ODB) flow/setup.tcl flow/extract.tcl
	mkdir -p $(HANDOFF_DIR)/logs
	EXTRACT_RULES=$(RC_RULES).nom.calibre EXTRACT_SPEF=$@ \
		$(HANDOFF_RUN) -log $(HANDOFF_DIR)/logs/extract_typ.log flow/extract.tcl

# CONSTRAINTS
# The committed constraints are written out with every port budget, clock
# reference and kit cell resolved, on the final netlist with the wires of
# every hand-off corner loaded together. The reference has no clock tree, so
# its budgets count from the clock edge.
$(HANDOFF_SDCS): $(HANDOFF_DIR)/hap_%.sdc: $(HANDOFF_SDC_SOURCES) $(HANDOFF_DIR)/hap.v $(HANDOFF_SPEFS) $(SRAM_LIB) \
		flow/handoff_sdc.tcl $(SDC_HELPER)
	mkdir -p $(HANDOFF_DIR)/logs
	DESIGN_NAME=$(DESIGN_NAME) NETLIST=$(HANDOFF_DIR)/hap.v CLOCK_TREE=1 SDC_CORNERS="$(HANDOFF_CORNERS)" \
		$(foreach corner,$(HANDOFF_CORNERS),LIBS_$(corner)="$(call corner_libs,$(corner))" SPEF_$(corner)=$(SPEF_$(corner))) \
		SDC_IN=$(HANDOFF_SDC_$*) SDC_OUT=$@ sta -no_splash -exit flow/handoff_sdc.tcl > $(HANDOFF_DIR)/logs/sdc_hap_$*.log 2>&1 \
		|| { tail -5 $(HANDOFF_DIR)/logs/sdc_hap_$*.log; exit 1; }
	grep '^handoff_sdc:' $(HANDOFF_DIR)/logs/sdc_hap_$*.log

$(IHP_HANDOFF_SDCS): $(IHP_HANDOFF_DIR)/hap_%.sdc: $(HANDOFF_SDC_SOURCES) $(IHP_HANDOFF_DIR)/hap.v flow/handoff_sdc.tcl \
		$(SDC_HELPER)
	mkdir -p $(IHP_HANDOFF_DIR)/logs
	DESIGN_NAME=$(DESIGN_NAME) NETLIST=$(IHP_HANDOFF_DIR)/hap.v CLOCK_TREE=0 SDC_CORNERS="$(IHP_CORNERS)" \
		$(foreach corner,$(IHP_CORNERS),LIBS_$(corner)="$(IHP_LIBS_$(corner))") \
		SDC_IN=$(HANDOFF_SDC_$*) SDC_OUT=$@ sta -no_splash -exit flow/handoff_sdc.tcl > $(IHP_HANDOFF_DIR)/logs/sdc_hap_$*.log 2>&1 \
		|| { tail -5 $(IHP_HANDOFF_DIR)/logs/sdc_hap_$*.log; exit 1; }
	grep '^handoff_sdc:' $(IHP_HANDOFF_DIR)/logs/sdc_hap_$*.log

# READ-BACK
# A work file is named MODE.CORNER.committed.slacks or .handoff.slacks. The
# hand-off session compares its slacks with the committed session's.
SKY130_SESSION = DESIGN_NAME=$(DESIGN_NAME) CORNER=$(call corner_of,$*) NETLIST=$(HANDOFF_DIR)/hap.v LIBS="$(call corner_libs,$(call corner_of,$*))" \
	SPEF=$(SPEF_$(call corner_of,$*)) CLOCK_TREE=1 ASYNC_INPUTS="$(ASYNC_INPUTS)" PORT_SLACKS=$@
IHP_SESSION = DESIGN_NAME=$(DESIGN_NAME) CORNER=$(call corner_of,$*) NETLIST=$(IHP_HANDOFF_DIR)/hap.v LIBS="$(IHP_LIBS_$(call corner_of,$*))" \
	CLOCK_TREE=0 ASYNC_INPUTS="$(ASYNC_INPUTS)" PORT_SLACKS=$@

$(HANDOFF_DIR)/work/%.committed.slacks: $(HANDOFF_DIR)/hap.v $(HANDOFF_SPEFS) $(SRAM_LIB) \
		$(HANDOFF_SDC_SOURCES) $(SDC_HELPER) flow/read_port_slacks.tcl
	mkdir -p $(@D) $(HANDOFF_DIR)/logs
	$(SKY130_SESSION) SDC=$(HANDOFF_SDC_$(call mode_of,$*)) \
		$(READ_SLACKS) > $(HANDOFF_DIR)/logs/slacks_$*.committed.log 2>&1 \
		|| { tail -5 $(HANDOFF_DIR)/logs/slacks_$*.committed.log; exit 1; }

$(HANDOFF_DIR)/work/%.handoff.slacks: $(HANDOFF_DIR)/work/%.committed.slacks $(HANDOFF_SDCS)
	$(SKY130_SESSION) SDC=$(HANDOFF_DIR)/hap_$(call mode_of,$*).sdc PLAIN_SDC=1 COMPARE_WITH=$< BOUND_NS=$(READBACK_BOUND) \
		$(READ_SLACKS) > $(HANDOFF_DIR)/logs/slacks_$*.handoff.log 2>&1 \
		|| { tail -5 $(HANDOFF_DIR)/logs/slacks_$*.handoff.log; exit 1; }

$(IHP_HANDOFF_DIR)/work/%.committed.slacks: $(IHP_HANDOFF_DIR)/hap.v $(HANDOFF_SDC_SOURCES) \
		$(SDC_HELPER) flow/read_port_slacks.tcl
	mkdir -p $(@D) $(IHP_HANDOFF_DIR)/logs
	$(IHP_SESSION) SDC=$(HANDOFF_SDC_$(call mode_of,$*)) \
		$(READ_SLACKS) > $(IHP_HANDOFF_DIR)/logs/slacks_$*.committed.log 2>&1 \
		|| { tail -5 $(IHP_HANDOFF_DIR)/logs/slacks_$*.committed.log; exit 1; }

$(IHP_HANDOFF_DIR)/work/%.handoff.slacks: $(IHP_HANDOFF_DIR)/work/%.committed.slacks $(IHP_HANDOFF_SDCS)
	$(IHP_SESSION) SDC=$(IHP_HANDOFF_DIR)/hap_$(call mode_of,$*).sdc PLAIN_SDC=1 COMPARE_WITH=$< BOUND_NS=$(READBACK_BOUND) \
		$(READ_SLACKS) > $(IHP_HANDOFF_DIR)/logs/slacks_$*.handoff.log 2>&1 \
		|| { tail -5 $(IHP_HANDOFF_DIR)/logs/slacks_$*.handoff.log; exit 1; }

# TIMING VIEWS
# The views are timed without the input drivers, which the model would
# count into every arc. The chip's own drivers take their place.
$(VIEW_SDC): $(HANDOFF_DIR)/hap_func.sdc
	mkdir -p $(@D)
	sed '/^ *set_driving_cell /d' $< > $@
	! grep -n 'set_driving_cell' $@

$(HANDOFF_DIR)/hap_ss_100C_1v60.lib: VIEW_SPEF = $(HANDOFF_LAYOUT_DIR)/$(HANDOFF_STAGE)_slow.spef
$(HANDOFF_DIR)/hap_tt_025C_1v80.lib: VIEW_SPEF = $(HANDOFF_DIR)/hap_typ.spef
$(HANDOFF_DIR)/hap_ff_n40C_1v95.lib: VIEW_SPEF = $(HANDOFF_LAYOUT_DIR)/$(HANDOFF_STAGE)_fast.spef
$(HANDOFF_DIR)/hap_tt_025C_1v80.lib: $(HANDOFF_DIR)/hap_typ.spef

$(HANDOFF_DIR)/hap_%.lib: $(HANDOFF_ODB) $(VIEW_SDC) $(SRAM_LIB) flow/setup.tcl flow/timing_view.tcl
	mkdir -p $(HANDOFF_DIR)/logs
	LIB_FILES="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$*.lib $(SRAM_LIB)" VIEW_SDC=$(VIEW_SDC) VIEW_SPEF=$(VIEW_SPEF) \
		VIEW_CORNER=$* VIEW_LIB=$@ $(HANDOFF_RUN) -log $(HANDOFF_DIR)/logs/view_$*.log flow/timing_view.tcl

