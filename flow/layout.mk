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

export TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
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
# Flip-flops are swapped for their scan twins after the floorplan. Until
# the chains are stitched, the floorplan check holds every scan input to its
# placeholder.
export SCAN_STITCHED = 0

# grid
export PDN_TCL = flow/pdn.tcl
export SUPPLY_LAYER = met5
export SUPPLY_PIN_LENGTH = 10

# placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0

# CI runs the flow through placement and its floorplan check, then proves
# the placed netlist and times the placed layout.
CI_LAYOUT = check-floorplan
CI_NETLIST = $(LAYOUT_DIR)/placed.v
CI_EARLY = $(LAYOUT_DIR)/placed.def

LAYOUT_RUN = $(PNR) -threads $(NUM_CORES) -no_splash -exit

# LAYOUT TARGETS
.PHONY: floorplan place picture check-floorplan

floorplan: $(LAYOUT_DIR)/floorplan.odb
place: $(LAYOUT_DIR)/placed.odb
picture: $(LAYOUT_DIR)/placed.png

# The macro's view limits the slew on its inputs to 0.04 ns, which no cell
# meets and which stops repair at the slow corner. The flow reads a copy
# without that limit, and the constraints hold those pins instead.
$(SRAM_LIB): $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/^ *max_transition *: *0\.04 *;/d' $< > $@

$(LAYOUT_DIR)/floorplan.odb: $(SYNTH_NETLIST_FILES) $(SDC_FILE) $(SRAM_LIB) flow/layout.mk \
		flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/fences.tcl flow/pdn.tcl flow/pins.tcl
	mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	$(LAYOUT_RUN) -log $(LAYOUT_DIR)/logs/floorplan.log flow/floorplan.tcl

$(LAYOUT_DIR)/placed.odb: $(LAYOUT_DIR)/floorplan.odb flow/setup.tcl flow/place.tcl flow/pins.tcl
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
