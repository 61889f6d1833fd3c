# RELEASE 2.0
# A new layout of the 1.2 netlist with a clock tree built for low power
# between frames. It shares the floorplan, placement, routing and finishing
# scripts of 1.0, each run on its own folder, and has a stage of its own for
# the spare cells and for the clock tree. The 1.x rules above stay as they
# are.
HAP2_DIR = build/hap2
HAP2_NETLIST = build/hap12/synth.v
HAP2_NUM_CORES = 8

# The outline of 1.2: 5579 sites by 629 rows inside a 5 um margin.
HAP2_CORE_SITES = 5579
HAP2_CORE_ROWS = 629
# 1.1 has 52 clusters on the tiles of a 14 by 9 grid and three on units.
HAP2_SPARE_TILE_CLUSTERS = 52

# The signal pins of 1.2, taken from its layout by flow/pin_table.py
# (make pin-table-2.0).
HAP2_PIN_TABLE = flow/hap2_pins.tsv

HAP2_ENV = LAYOUT_DIR=$(HAP2_DIR) SYNTH_NETLIST_FILES=$(HAP2_NETLIST) CORNERS="$(CORNERS)"
HAP2_RUN = $(HAP2_ENV) $(PNR) -threads $(HAP2_NUM_CORES) -no_splash -exit
HAP2_FLOORPLAN_ENV = LAYOUT_DIR=$(HAP2_DIR) SYNTH_NETLIST_FILES=$(HAP2_NETLIST) CORE_SITES=$(HAP2_CORE_SITES) CORE_ROWS=$(HAP2_CORE_ROWS)
HAP2_FLOORPLAN_RUN = $(HAP2_FLOORPLAN_ENV) $(PNR) -threads $(HAP2_NUM_CORES) -no_splash -exit

.PHONY: pin-table-2.0 floorplan-2.0 place-2.0 spares-2.0 cts-2.0 route-2.0 final-2.0 gds-2.0

floorplan-2.0: $(HAP2_DIR)/floorplan.odb
place-2.0: $(HAP2_DIR)/placed.odb
spares-2.0: $(HAP2_DIR)/spares.odb
cts-2.0: $(HAP2_DIR)/cts.odb
route-2.0: $(HAP2_DIR)/route.odb
final-2.0: $(HAP2_DIR)/final.odb doc/hap_layout_2_0.png
gds-2.0: $(HAP2_DIR)/final.gds

$(HAP2_DIR)/floorplan.key: $(HAP2_NETLIST) $(SRAM_LIB) $(SRAM_LEF) FORCE
	$(call content_key,$@,$(LAYOUT_VERSION),$(HAP2_NETLIST) $(SDC_FILE) $(SRAM_LIB) $(SRAM_LEF) flow/layout.mk flow/hap2.mk flow/setup.tcl flow/floorplan2.tcl flow/scan_swap.tcl flow/fences.tcl flow/pdn.tcl flow/pins.tcl)

$(HAP2_DIR)/floorplan.odb: $(HAP2_DIR)/floorplan.key
	mkdir -p $(HAP2_DIR)/logs $(HAP2_DIR)/reports
	$(HAP2_FLOORPLAN_RUN) -log $(HAP2_DIR)/logs/floorplan.log flow/floorplan2.tcl

$(HAP2_DIR)/placed.key: $(HAP2_DIR)/floorplan.odb FORCE
	$(call content_key,$@,$(LAYOUT_VERSION),$(HAP2_DIR)/floorplan.odb flow/setup.tcl flow/place2.tcl flow/pins_fixed.tcl $(HAP2_PIN_TABLE) flow/scan_stitch.tcl)

$(HAP2_DIR)/placed.odb: $(HAP2_DIR)/placed.key
	PIN_TABLE=$(HAP2_PIN_TABLE) $(HAP2_FLOORPLAN_RUN) -log $(HAP2_DIR)/logs/place.log flow/place2.tcl
	sed -i '/^ *$(TAP_CELL_NAME) /d' $(HAP2_DIR)/placed.v

$(HAP2_DIR)/spares.key: $(HAP2_DIR)/placed.odb FORCE
	$(call content_key,$@,$(LAYOUT_VERSION) $(SPARE_TILES_X) $(SPARE_TILES_Y) $(HAP2_SPARE_TILE_CLUSTERS) $(SPARE_UNITS),$(HAP2_DIR)/placed.odb flow/setup.tcl flow/spares.tcl)

$(HAP2_DIR)/spares.odb: $(HAP2_DIR)/spares.key
	SPARE_TILE_CLUSTERS=$(HAP2_SPARE_TILE_CLUSTERS) $(HAP2_FLOORPLAN_RUN) -log $(HAP2_DIR)/logs/spares.log flow/spares.tcl

$(HAP2_DIR)/cts.key: $(HAP2_DIR)/spares.odb FORCE
	$(call content_key,$@,$(LAYOUT_VERSION) $(CORNERS) $(HAP2_CTS_ARGS),$(HAP2_DIR)/spares.odb flow/setup.tcl flow/clock_power.tcl flow/clock_report.tcl flow/stage_report.tcl)

$(HAP2_DIR)/cts.odb: $(HAP2_DIR)/cts.key
	$(HAP2_RUN) -log $(HAP2_DIR)/logs/cts.log flow/clock_power.tcl

$(HAP2_DIR)/groute.key: $(HAP2_DIR)/cts.odb FORCE
	$(call content_key,$@,$(LAYOUT_VERSION) $(CORNERS),$(HAP2_DIR)/cts.odb flow/setup.tcl flow/global_route.tcl flow/global_route_layers.tcl flow/stage_report.tcl flow/clock_report.tcl)

$(HAP2_DIR)/groute.odb: $(HAP2_DIR)/groute.key
	$(HAP2_RUN) -log $(HAP2_DIR)/logs/groute.log flow/global_route.tcl

$(HAP2_DIR)/route.key: $(HAP2_DIR)/groute.odb FORCE
	$(call content_key,$@,$(LAYOUT_VERSION) $(CORNERS),$(HAP2_DIR)/groute.odb flow/setup.tcl flow/detail_route.tcl)

$(HAP2_DIR)/route.odb: $(HAP2_DIR)/route.key
	$(HAP2_RUN) -log $(HAP2_DIR)/logs/route.log flow/detail_route.tcl

$(HAP2_DIR)/final.key: $(HAP2_DIR)/route.odb FORCE
	$(call content_key,$@,$(LAYOUT_VERSION) $(CORNERS) $(DECAP_CELLS),$(HAP2_DIR)/route.odb flow/setup.tcl flow/final.tcl flow/stage_report.tcl flow/clock_report.tcl)

# Decap takes every gap of three sites or more, as in 1.1, and fill the rest.
$(HAP2_DIR)/final.odb: $(HAP2_DIR)/final.key
	FILL_CELLS="$(DECAP_CELLS) $(FILL_CELLS)" $(HAP2_RUN) -log $(HAP2_DIR)/logs/final.log flow/final.tcl

# KLayout's technology names its LEFs relative to the DEF's folder, so this
# layout has one of its own.
$(HAP2_DIR)/gds/klayout.lyt: $(PLATFORM_DIR)/sky130hd.lyt $(SRAM_LEF)
	mkdir -p $(@D)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) --reference-dir $(HAP2_DIR)

$(HAP2_DIR)/final.gds: $(HAP2_DIR)/final.odb $(HAP2_DIR)/gds/klayout.lyt flow/pin_shapes.py
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(HAP2_DIR)/final.def \
		-rd in_files="$(CELL_GDS) $(SRAM_GDS)" -rd seal_file= -rd out_file=$(HAP2_DIR)/gds/merged.gds \
		-rd tech_file=$(HAP2_DIR)/gds/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(HAP2_DIR)/logs/gds.log 2>&1 || { tail -20 $(HAP2_DIR)/logs/gds.log; exit 1; }
	klayout -zz -rd in_gds=$(HAP2_DIR)/gds/merged.gds -rd out_gds=$@ -rd tech_file=$(HAP2_DIR)/gds/klayout.lyt \
		-rd supply_layer=$(SUPPLY_LAYER) -r flow/pin_shapes.py >> $(HAP2_DIR)/logs/gds.log 2>&1 \
		|| { tail -20 $(HAP2_DIR)/logs/gds.log; exit 1; }
	tail -3 $(HAP2_DIR)/logs/gds.log

doc/hap_layout_2_0.png: $(HAP2_DIR)/final.odb flow/picture.tcl flow/shrink_png.py
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(HAP2_DIR)/final.def PICTURE=$(HAP2_DIR)/final_full.png \
		PICTURE_ROUTING=1 PICTURE_WIDTH=1400 \
		openroad -no_splash -exit flow/picture.tcl > $(HAP2_DIR)/logs/final_picture.log 2>&1
	$(PYTHON) flow/shrink_png.py $(HAP2_DIR)/final_full.png $@ --factor 2

pin-table-2.0: $(LAYOUT_DIR)/eco12.def flow/pin_table.py
	$(PYTHON) flow/pin_table.py $< --source "the 1.2 layout (eco12.def sha256 $$(sha256sum $< | cut -c1-8)...)" > $(HAP2_PIN_TABLE)
