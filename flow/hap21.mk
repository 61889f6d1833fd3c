# RELEASE 2.1
# The 2.1 netlist (module clock gates) on the 2.0 flow: the same outline,
# pins at the shapes of 1.2, macro places, fences, grid and straps, so that
# the abstract equals 1.2's. The floorplan stage also fixes the input
# buffer's gate beside the clock trunk (flow/gates21.tcl). Every later stage
# runs the 2.0 scripts on this layout's own folder.
HAP21_DIR = build/hap21_layout
HAP21_NETLIST = build/hap21/synth.v
HAP21_NUM_CORES = 8

HAP21_ENV = LAYOUT_DIR=$(HAP21_DIR) SYNTH_NETLIST_FILES=$(HAP21_NETLIST) CORNERS="$(CORNERS)"
HAP21_RUN = $(HAP21_ENV) $(PNR) -threads $(HAP21_NUM_CORES) -no_splash -exit
HAP21_FLOORPLAN_ENV = LAYOUT_DIR=$(HAP21_DIR) SYNTH_NETLIST_FILES=$(HAP21_NETLIST) CORE_SITES=$(HAP2_CORE_SITES) CORE_ROWS=$(HAP2_CORE_ROWS)
HAP21_FLOORPLAN_RUN = $(HAP21_FLOORPLAN_ENV) $(PNR) -threads $(HAP21_NUM_CORES) -no_splash -exit

.PHONY: floorplan-2.1 place-2.1 spares-2.1 cts-2.1 groute-2.1 route-2.1 final-2.1 gds-2.1

floorplan-2.1: $(HAP21_DIR)/floorplan.odb
place-2.1: $(HAP21_DIR)/placed.odb
spares-2.1: $(HAP21_DIR)/spares.odb
cts-2.1: $(HAP21_DIR)/cts.odb
groute-2.1: $(HAP21_DIR)/groute.odb
route-2.1: $(HAP21_DIR)/route.odb
final-2.1: $(HAP21_DIR)/final.odb doc/hap_layout_2_1.png
gds-2.1: $(HAP21_DIR)/final.gds

$(HAP21_DIR)/floorplan.key: $(HAP21_NETLIST) $(SRAM_LIB) $(SRAM_LEF) FORCE
	$(call content_key,$@,$(LAYOUT_VERSION) $(HAP2_CORE_SITES) $(HAP2_CORE_ROWS),$(HAP21_NETLIST) $(SDC_FILE) $(SRAM_LIB) $(SRAM_LEF) flow/layout.mk flow/hap21.mk flow/setup.tcl flow/floorplan2.tcl flow/scan_swap.tcl flow/fences.tcl flow/pdn.tcl flow/pins.tcl flow/gates21.tcl)

$(HAP21_DIR)/floorplan.odb: $(HAP21_DIR)/floorplan.key
	mkdir -p $(HAP21_DIR)/logs $(HAP21_DIR)/reports
	$(HAP21_FLOORPLAN_RUN) -log $(HAP21_DIR)/logs/floorplan.log flow/floorplan2.tcl
	$(HAP21_FLOORPLAN_RUN) -log $(HAP21_DIR)/logs/gates.log flow/gates21.tcl
	cat $(HAP21_DIR)/reports/gates.rpt

$(HAP21_DIR)/placed.key: $(HAP21_DIR)/floorplan.odb FORCE
	$(call content_key,$@,$(LAYOUT_VERSION),$(HAP21_DIR)/floorplan.odb flow/setup.tcl flow/place2.tcl flow/pins_fixed.tcl $(HAP2_PIN_TABLE) flow/scan_stitch.tcl)

$(HAP21_DIR)/placed.odb: $(HAP21_DIR)/placed.key
	PIN_TABLE=$(HAP2_PIN_TABLE) $(HAP21_FLOORPLAN_RUN) -log $(HAP21_DIR)/logs/place.log flow/place2.tcl
	sed -i '/^ *$(TAP_CELL_NAME) /d' $(HAP21_DIR)/placed.v

$(HAP21_DIR)/spares.key: $(HAP21_DIR)/placed.odb FORCE
	$(call content_key,$@,$(LAYOUT_VERSION) $(SPARE_TILES_X) $(SPARE_TILES_Y) $(HAP2_SPARE_TILE_CLUSTERS) $(SPARE_UNITS),$(HAP21_DIR)/placed.odb flow/setup.tcl flow/spares.tcl)

$(HAP21_DIR)/spares.odb: $(HAP21_DIR)/spares.key
	SPARE_TILE_CLUSTERS=$(HAP2_SPARE_TILE_CLUSTERS) $(HAP21_FLOORPLAN_RUN) -log $(HAP21_DIR)/logs/spares.log flow/spares.tcl

$(HAP21_DIR)/cts.key: $(HAP21_DIR)/spares.odb FORCE
	$(call content_key,$@,$(LAYOUT_VERSION) $(CORNERS) $(HAP2_CTS_ARGS),$(HAP21_DIR)/spares.odb flow/setup.tcl flow/clock_power.tcl flow/clock_report.tcl flow/stage_report.tcl)

$(HAP21_DIR)/cts.odb: $(HAP21_DIR)/cts.key
	$(HAP21_RUN) -log $(HAP21_DIR)/logs/cts.log flow/clock_power.tcl

$(HAP21_DIR)/groute.key: $(HAP21_DIR)/cts.odb FORCE
	$(call content_key,$@,$(LAYOUT_VERSION) $(CORNERS),$(HAP21_DIR)/cts.odb flow/setup.tcl flow/global_route.tcl flow/global_route_layers.tcl flow/stage_report.tcl flow/clock_report.tcl)

$(HAP21_DIR)/groute.odb: $(HAP21_DIR)/groute.key
	$(HAP21_RUN) -log $(HAP21_DIR)/logs/groute.log flow/global_route.tcl

$(HAP21_DIR)/route.key: $(HAP21_DIR)/groute.odb FORCE
	$(call content_key,$@,$(LAYOUT_VERSION) $(CORNERS),$(HAP21_DIR)/groute.odb flow/setup.tcl flow/detail_route.tcl)

$(HAP21_DIR)/route.odb: $(HAP21_DIR)/route.key
	$(HAP21_RUN) -log $(HAP21_DIR)/logs/route.log flow/detail_route.tcl

$(HAP21_DIR)/final.key: $(HAP21_DIR)/route.odb FORCE
	$(call content_key,$@,$(LAYOUT_VERSION) $(CORNERS) $(DECAP_CELLS),$(HAP21_DIR)/route.odb flow/setup.tcl flow/final.tcl flow/stage_report.tcl flow/clock_report.tcl)

$(HAP21_DIR)/final.odb: $(HAP21_DIR)/final.key
	FILL_CELLS="$(DECAP_CELLS) $(FILL_CELLS)" $(HAP21_RUN) -log $(HAP21_DIR)/logs/final.log flow/final.tcl

$(HAP21_DIR)/placed.v $(HAP21_DIR)/placed.def: $(HAP21_DIR)/placed.odb ;
$(HAP21_DIR)/spares.def: $(HAP21_DIR)/spares.odb ;
$(HAP21_DIR)/cts.def: $(HAP21_DIR)/cts.odb ;
$(HAP21_DIR)/final.v $(HAP21_DIR)/final.def: $(HAP21_DIR)/final.odb ;

$(HAP21_DIR)/gds/klayout.lyt: $(PLATFORM_DIR)/sky130hd.lyt $(SRAM_LEF)
	mkdir -p $(@D)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) --reference-dir $(HAP21_DIR)

# The GDS is written without date records, so that its checksum can be held
# beside the DEF's.
$(HAP21_DIR)/final.gds: $(HAP21_DIR)/final.odb $(HAP21_DIR)/gds/klayout.lyt flow/pin_shapes.py flow/gds_without_dates.py
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(HAP21_DIR)/final.def \
		-rd in_files="$(CELL_GDS) $(SRAM_GDS)" -rd seal_file= -rd out_file=$(HAP21_DIR)/gds/merged.gds \
		-rd tech_file=$(HAP21_DIR)/gds/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(HAP21_DIR)/logs/gds.log 2>&1 || { tail -20 $(HAP21_DIR)/logs/gds.log; exit 1; }
	klayout -zz -rd in_gds=$(HAP21_DIR)/gds/merged.gds -rd out_gds=$@ -rd tech_file=$(HAP21_DIR)/gds/klayout.lyt \
		-rd supply_layer=$(SUPPLY_LAYER) -r flow/pin_shapes.py >> $(HAP21_DIR)/logs/gds.log 2>&1 \
		|| { tail -20 $(HAP21_DIR)/logs/gds.log; exit 1; }
	klayout -zz -rd in_gds=$@ -rd out_gds=$@ -r flow/gds_without_dates.py >> $(HAP21_DIR)/logs/gds.log 2>&1 \
		|| { tail -20 $(HAP21_DIR)/logs/gds.log; exit 1; }
	tail -3 $(HAP21_DIR)/logs/gds.log

doc/hap_layout_2_1.png: $(HAP21_DIR)/final.odb flow/picture.tcl flow/shrink_png.py
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(HAP21_DIR)/final.def PICTURE=$(HAP21_DIR)/final_full.png \
		PICTURE_ROUTING=1 PICTURE_WIDTH=1400 \
		openroad -no_splash -exit flow/picture.tcl > $(HAP21_DIR)/logs/final_picture.log 2>&1
	$(PYTHON) flow/shrink_png.py $(HAP21_DIR)/final_full.png $@ --factor 2
