# LAYOUT SETTINGS
# The layout scripts run in the place-and-route tool named by PNR, which
# tools/tools.mk sets. They take OpenROAD's command line and Tcl.
PNR ?= openroad
PYTHON ?= python3

export DESIGN_NAME = hap
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
export LAYOUT_DIR ?= build/hap
export SYNTH_NETLIST_FILES ?= build/hap/synth.v
export SDC_FILE ?= constraints/hap_func.sdc
export NUM_CORES ?= 8

SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM = sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIB = $(LAYOUT_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib

SRAM_LEF = $(LAYOUT_DIR)/lef/$(SRAM).lef

export TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export ADDITIONAL_LEFS = $(SRAM_LEF)
export LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)

# floorplan
export CORE_UTILIZATION = 45
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN = 5
export PLACE_SITE = unithd
export TAP_CELL_NAME = sky130_fd_sc_hd__tapvpwrvgnd_1
export MACRO_EDGE_INSET = 15
export MACRO_CHANNEL_MIN = 60
export MACRO_FENCE_DEPTH = 60
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# scan
# Flip-flops are swapped for their scan twins after the floorplan and
# stitched into chains after global placement, along columns of this width.
# The floorplan check then holds every scan input off its placeholder.
export SCAN_STITCHED = 1
export SCAN_COLUMN_WIDTH = 40

# grid
export PDN_TCL = flow/pdn.tcl
export SUPPLY_LAYER = met5
export SUPPLY_PIN_LENGTH = 10

# placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0

# corners
# From the clock tree on, the flow times the slow and fast corners together.
# The SRAM has a typical view only, which serves both.
FAST_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export SLOW_LIB_FILES = $(LIB_FILES)
export FAST_LIB_FILES = $(FAST_LIB) $(SRAM_LIB)
CORNERS = slow fast

# clock tree
# The tool's own options for the tree, a skew bound among them, come from
# tools/tools.mk.
export CTS_BUF_LIST = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_ROOT_BUF = sky130_fd_sc_hd__clkbuf_16
export CTS_ARGS ?=
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.15

# routing
# Clock nets keep to met3 and met4 outside the pin access. Antenna repair
# keeps 30% below each ratio, because the SRAM's own gate area is only a
# figure put into the layout's copy of its LEF.
export MIN_CLOCK_LAYER = met3
export PRE_GLOBAL_ROUTE_TCL = flow/global_route_layers.tcl
export DIODE_CELL = sky130_fd_sc_hd__diode_2
export ANTENNA_RATIO_MARGIN = 30
export DETAILED_ROUTE_END_ITER = 64

# finishing
RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
export SLOW_RC_RULES = $(RC_RULES).max.calibre
export FAST_RC_RULES = $(RC_RULES).min.calibre
export FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
SRAM_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
CELL_GDS = $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds

# CI runs the flow through placement and its floorplan check, then proves
# the placed netlist and times the placed layout.
CI_LAYOUT = check-floorplan
CI_NETLIST = $(LAYOUT_DIR)/placed.v
CI_EARLY = $(LAYOUT_DIR)/placed.def

LAYOUT_RUN = $(PNR) -threads $(NUM_CORES) -no_splash -exit

# STAGE KEYS
# Each stage runs again when the content of its inputs, the tool's version or
# the corners change, not when only their dates do. The thread count is left
# out of the key.
LAYOUT_VERSION := $(shell $(PNR) -version 2>/dev/null | head -1)

# LAYOUT TARGETS
.PHONY: floorplan place picture check-floorplan cts route gds final

floorplan: $(LAYOUT_DIR)/floorplan.odb
place: $(LAYOUT_DIR)/placed.odb
picture: $(LAYOUT_DIR)/placed.png
cts: $(LAYOUT_DIR)/cts.odb
route: $(LAYOUT_DIR)/route.odb
gds: $(LAYOUT_DIR)/final.gds
final: gds doc/hap_layout.png

# The macro's view limits the slew on its inputs to 0.04 ns, which no cell
# meets and which stops repair at the slow corner. The flow reads a copy
# without that limit, and the constraints hold those pins instead.
$(SRAM_LIB): $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/^ *max_transition *: *0\.04 *;/d' $< > $@

# The macro's LEF has no antenna values, so nets into it could break the
# rule in the GDS while the router's check passes. The copy gives every
# input pin a gate area.
$(SRAM_LEF): $(SRAM_DIR)/lef/$(SRAM).lef
	mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

$(LAYOUT_DIR)/floorplan.key: $(SYNTH_NETLIST_FILES) $(SRAM_LIB) $(SRAM_LEF) FORCE
	$(call content_key,$@,$(LAYOUT_VERSION) $(CORNERS),$(SYNTH_NETLIST_FILES) $(SDC_FILE) $(SRAM_LIB) $(SRAM_LEF) flow/layout.mk flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/fences.tcl flow/pdn.tcl flow/pins.tcl)

$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_DIR)/floorplan.key
	mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	$(LAYOUT_RUN) -log $(LAYOUT_DIR)/logs/floorplan.log flow/floorplan.tcl

$(LAYOUT_DIR)/placed.key: $(LAYOUT_DIR)/floorplan.odb FORCE
	$(call content_key,$@,$(LAYOUT_VERSION) $(CORNERS),$(LAYOUT_DIR)/floorplan.odb flow/setup.tcl flow/place.tcl flow/pins.tcl flow/scan_stitch.tcl)

$(LAYOUT_DIR)/placed.odb: $(LAYOUT_DIR)/placed.key
	$(LAYOUT_RUN) -log $(LAYOUT_DIR)/logs/place.log flow/place.tcl
	sed -i '/^ *$(TAP_CELL_NAME) /d' $(LAYOUT_DIR)/placed.v

# The picture is drawn at twice its size, where the viewer still draws every
# cell, and then scaled down.
$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/placed.odb flow/picture.tcl flow/shrink_png.py
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_DIR)/placed.def PICTURE=$(LAYOUT_DIR)/placed_full.png \
		openroad -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1
	$(PYTHON) flow/shrink_png.py $(LAYOUT_DIR)/placed_full.png $@ --factor 2

check-floorplan: $(LAYOUT_DIR)/placed.odb
	$(PYTHON) flow/check_floorplan.py $(LAYOUT_DIR)/placed.def --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

$(LAYOUT_DIR)/cts.key: $(LAYOUT_DIR)/placed.odb FORCE
	$(call content_key,$@,$(LAYOUT_VERSION) $(CORNERS),$(LAYOUT_DIR)/placed.odb flow/setup.tcl flow/cts.tcl flow/clock_report.tcl flow/stage_report.tcl)

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/cts.key
	CORNERS="$(CORNERS)" $(LAYOUT_RUN) -log $(LAYOUT_DIR)/logs/cts.log flow/cts.tcl

$(LAYOUT_DIR)/groute.key: $(LAYOUT_DIR)/cts.odb FORCE
	$(call content_key,$@,$(LAYOUT_VERSION) $(CORNERS),$(LAYOUT_DIR)/cts.odb flow/setup.tcl flow/global_route.tcl flow/global_route_layers.tcl flow/stage_report.tcl flow/clock_report.tcl)

$(LAYOUT_DIR)/groute.odb: $(LAYOUT_DIR)/groute.key
	CORNERS="$(CORNERS)" $(LAYOUT_RUN) -log $(LAYOUT_DIR)/logs/groute.log flow/global_route.tcl

$(LAYOUT_DIR)/route.key: $(LAYOUT_DIR)/groute.odb FORCE
	$(call content_key,$@,$(LAYOUT_VERSION) $(CORNERS),$(LAYOUT_DIR)/groute.odb flow/setup.tcl flow/detail_route.tcl)

$(LAYOUT_DIR)/route.odb: $(LAYOUT_DIR)/route.key
	CORNERS="$(CORNERS)" $(LAYOUT_RUN) -log $(LAYOUT_DIR)/logs/route.log flow/detail_route.tcl

$(LAYOUT_DIR)/final.key: $(LAYOUT_DIR)/route.odb FORCE
	$(call content_key,$@,$(LAYOUT_VERSION) $(CORNERS),$(LAYOUT_DIR)/route.odb flow/setup.tcl flow/final.tcl flow/stage_report.tcl flow/clock_report.tcl)

$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/final.key
	CORNERS="$(CORNERS)" $(LAYOUT_RUN) -log $(LAYOUT_DIR)/logs/final.log flow/final.tcl

# GDS
# KLayout streams the final DEF with the cells' and the SRAM's layouts. The
# technology file names its LEFs relative to the DEF's folder, so it is
# written for this one. Each supply strap is then pinned over its whole
# length, as in the abstract, and pin shapes are copied from datatype 16 to
# 20, where the kit's decks and a parent's router look for them.
$(LAYOUT_DIR)/gds/klayout.lyt: $(PLATFORM_DIR)/sky130hd.lyt $(SRAM_LEF)
	mkdir -p $(@D)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) --reference-dir $(LAYOUT_DIR)

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/gds/klayout.lyt flow/pin_shapes.py
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(LAYOUT_DIR)/final.def \
		-rd in_files="$(CELL_GDS) $(SRAM_GDS)" -rd seal_file= -rd out_file=$(LAYOUT_DIR)/gds/merged.gds \
		-rd tech_file=$(LAYOUT_DIR)/gds/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(LAYOUT_DIR)/logs/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/gds.log; exit 1; }
	klayout -zz -rd in_gds=$(LAYOUT_DIR)/gds/merged.gds -rd out_gds=$@ -rd tech_file=$(LAYOUT_DIR)/gds/klayout.lyt \
		-rd supply_layer=$(SUPPLY_LAYER) -r flow/pin_shapes.py >> $(LAYOUT_DIR)/logs/gds.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/logs/gds.log; exit 1; }
	tail -3 $(LAYOUT_DIR)/logs/gds.log

# The final picture adds the signal and clock routing to the placed view,
# drawn a little smaller to stay a small file.
doc/hap_layout.png: $(LAYOUT_DIR)/final.odb flow/picture.tcl flow/shrink_png.py
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_DIR)/final.def PICTURE=$(LAYOUT_DIR)/final_full.png \
		PICTURE_ROUTING=1 PICTURE_WIDTH=1400 \
		openroad -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/final_picture.log 2>&1
	$(PYTHON) flow/shrink_png.py $(LAYOUT_DIR)/final_full.png $@ --factor 2

# HAND-OFF VIEWS
# The hand-off rules stand in a file of their own, because this file is part
# of the floorplan's key and every change to it redoes the layout.
include flow/handoff.mk
