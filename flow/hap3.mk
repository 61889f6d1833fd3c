# RELEASE 3.0
# The 3.0 netlist (clk_core at 10.17 ns) on the 2.1 flow with the same
# outline, pins, macro places, fences, grid and straps, so that the abstract
# equals 1.2's. Placement times the gates' clock pins with their lead from
# layout 2.1-1 (constraints/hap3_place.sdc), and the input buffer's gate is
# left to the placer, beside its registers, rather than fixed at the trunk.
HAP3_DIR = build/hap3_layout
HAP3_NETLIST = build/hap3/synth.v
HAP3_NUM_CORES = 8
HAP3_SDC = constraints/hap3_func.sdc
HAP3_PLACE_SDC = constraints/hap3_place.sdc
HAP3_SDC_FILES = constraints/hap3_func.sdc constraints/hap_func.sdc constraints/hap3_place.sdc constraints/hap3_gates.sdc

HAP3_ENV = LAYOUT_DIR=$(HAP3_DIR) SYNTH_NETLIST_FILES=$(HAP3_NETLIST) SDC_FILE=$(HAP3_SDC) CORNERS="$(CORNERS)"
HAP3_RUN = $(HAP3_ENV) $(PNR) -threads $(HAP3_NUM_CORES) -no_splash -exit
HAP3_FLOORPLAN_ENV = LAYOUT_DIR=$(HAP3_DIR) SYNTH_NETLIST_FILES=$(HAP3_NETLIST) SDC_FILE=$(HAP3_PLACE_SDC) CORE_SITES=$(HAP2_CORE_SITES) CORE_ROWS=$(HAP2_CORE_ROWS)
HAP3_FLOORPLAN_RUN = $(HAP3_FLOORPLAN_ENV) $(PNR) -threads $(HAP3_NUM_CORES) -no_splash -exit

.PHONY: floorplan-3.0 place-3.0 spares-3.0 cts-3.0 groute-3.0 route-3.0 final-3.0 gds-3.0

floorplan-3.0: $(HAP3_DIR)/floorplan.odb
place-3.0: $(HAP3_DIR)/placed.odb
spares-3.0: $(HAP3_DIR)/spares.odb
cts-3.0: $(HAP3_DIR)/cts.odb
groute-3.0: $(HAP3_DIR)/groute.odb
route-3.0: $(HAP3_DIR)/route.odb
final-3.0: $(HAP3_DIR)/final.odb doc/hap_layout_3_0.png
gds-3.0: $(HAP3_DIR)/final.gds

$(HAP3_DIR)/floorplan.key: $(HAP3_NETLIST) $(SRAM_LIB) $(SRAM_LEF) FORCE
	$(call content_key,$@,$(LAYOUT_VERSION) $(HAP2_CORE_SITES) $(HAP2_CORE_ROWS),$(HAP3_NETLIST) $(HAP3_SDC_FILES) $(SRAM_LIB) $(SRAM_LEF) flow/layout.mk flow/hap3.mk flow/setup.tcl flow/floorplan2.tcl flow/scan_swap.tcl flow/fences.tcl flow/pdn.tcl flow/pins.tcl)

$(HAP3_DIR)/floorplan.odb: $(HAP3_DIR)/floorplan.key
	mkdir -p $(HAP3_DIR)/logs $(HAP3_DIR)/reports
	$(HAP3_FLOORPLAN_RUN) -log $(HAP3_DIR)/logs/floorplan.log flow/floorplan2.tcl

$(HAP3_DIR)/placed.key: $(HAP3_DIR)/floorplan.odb FORCE
	$(call content_key,$@,$(LAYOUT_VERSION),$(HAP3_DIR)/floorplan.odb $(HAP3_SDC_FILES) flow/setup.tcl flow/place2.tcl flow/pins_fixed.tcl $(HAP2_PIN_TABLE) flow/scan_stitch.tcl)

$(HAP3_DIR)/placed.odb: $(HAP3_DIR)/placed.key
	PIN_TABLE=$(HAP2_PIN_TABLE) $(HAP3_FLOORPLAN_RUN) -log $(HAP3_DIR)/logs/place.log flow/place2.tcl
	sed -i '/^ *$(TAP_CELL_NAME) /d' $(HAP3_DIR)/placed.v

$(HAP3_DIR)/spares.key: $(HAP3_DIR)/placed.odb FORCE
	$(call content_key,$@,$(LAYOUT_VERSION) $(SPARE_TILES_X) $(SPARE_TILES_Y) $(HAP2_SPARE_TILE_CLUSTERS) $(SPARE_UNITS),$(HAP3_DIR)/placed.odb $(HAP3_SDC_FILES) flow/setup.tcl flow/spares.tcl)

$(HAP3_DIR)/spares.odb: $(HAP3_DIR)/spares.key
	SPARE_TILE_CLUSTERS=$(HAP2_SPARE_TILE_CLUSTERS) $(HAP3_FLOORPLAN_RUN) -log $(HAP3_DIR)/logs/spares.log flow/spares.tcl

$(HAP3_DIR)/cts.key: $(HAP3_DIR)/spares.odb FORCE
	$(call content_key,$@,$(LAYOUT_VERSION) $(CORNERS) $(HAP2_CTS_ARGS),$(HAP3_DIR)/spares.odb $(HAP3_SDC_FILES) flow/setup.tcl flow/clock_power.tcl flow/clock_report.tcl flow/stage_report.tcl)

$(HAP3_DIR)/cts.odb: $(HAP3_DIR)/cts.key
	$(HAP3_RUN) -log $(HAP3_DIR)/logs/cts.log flow/clock_power.tcl

$(HAP3_DIR)/groute.key: $(HAP3_DIR)/cts.odb FORCE
	$(call content_key,$@,$(LAYOUT_VERSION) $(CORNERS),$(HAP3_DIR)/cts.odb $(HAP3_SDC_FILES) flow/setup.tcl flow/global_route.tcl flow/global_route_layers.tcl flow/stage_report.tcl flow/clock_report.tcl)

$(HAP3_DIR)/groute.odb: $(HAP3_DIR)/groute.key
	$(HAP3_RUN) -log $(HAP3_DIR)/logs/groute.log flow/global_route.tcl

$(HAP3_DIR)/route.key: $(HAP3_DIR)/groute.odb FORCE
	$(call content_key,$@,$(LAYOUT_VERSION) $(CORNERS),$(HAP3_DIR)/groute.odb $(HAP3_SDC_FILES) flow/setup.tcl flow/detail_route.tcl)

$(HAP3_DIR)/route.odb: $(HAP3_DIR)/route.key
	$(HAP3_RUN) -log $(HAP3_DIR)/logs/route.log flow/detail_route.tcl

# CLOCK GATE ECO
# Sign-off bounds the clock slew at the registers at tt, which the flow does
# not time. The routed layout is extracted with typical wires, every clock
# gate whose registers see more than the limit takes its next drive strength,
# and the router redraws the nets of those gates alone.
HAP3_CLOCK_SLEW_LIMIT = 0.140
HAP3_CLOCK_SLEW_BOUND = 0.150

$(HAP3_DIR)/route_typ.spef: $(HAP3_DIR)/route.odb flow/setup.tcl flow/extract.tcl
	EXTRACT_RULES=$(RC_RULES).nom.calibre EXTRACT_SPEF=$@ CORNERS= LAYOUT_DIR=$(HAP3_DIR) \
		LAYOUT_STAGE=route $(PNR) -threads 1 -no_splash -exit -log $(HAP3_DIR)/logs/route_typ.log flow/extract.tcl

$(HAP3_DIR)/route.v: $(HAP3_DIR)/route.odb flow/stage_netlist.tcl
	LAYOUT_DIR=$(HAP3_DIR) LAYOUT_STAGE=route $(PNR) -threads 1 -no_splash -exit \
		-log $(HAP3_DIR)/logs/route_netlist.log flow/stage_netlist.tcl

$(HAP3_DIR)/reports/eco3_targets.tsv: $(HAP3_DIR)/route_typ.spef $(HAP3_DIR)/route.v $(HAP3_SDC_FILES) flow/eco3_targets.tcl
	DESIGN_NAME=$(DESIGN_NAME) NETLIST=$(HAP3_DIR)/route.v LIBS="$(call corner_libs,tt_025C_1v80)" \
		SPEF=$(HAP3_DIR)/route_typ.spef SDC=$(HAP3_SDC) CLOCK_SLEW_LIMIT=$(HAP3_CLOCK_SLEW_LIMIT) CLOCK_SLEW_BOUND=$(HAP3_CLOCK_SLEW_BOUND) TARGET_TABLE=$@ \
		sta -threads 1 -no_splash -exit flow/eco3_targets.tcl > $(HAP3_DIR)/logs/eco3_targets.log 2>&1 \
		|| { tail -5 $(HAP3_DIR)/logs/eco3_targets.log; exit 1; }
	grep '^eco3_targets:' $(HAP3_DIR)/logs/eco3_targets.log | tail -1

$(HAP3_DIR)/route_eco.key: $(HAP3_DIR)/reports/eco3_targets.tsv FORCE
	$(call content_key,$@,$(LAYOUT_VERSION) $(CORNERS),$(HAP3_DIR)/route.odb $(HAP3_DIR)/reports/eco3_targets.tsv $(HAP3_SDC_FILES) flow/setup.tcl flow/eco3.tcl)

$(HAP3_DIR)/route_eco.odb: $(HAP3_DIR)/route_eco.key
	TARGET_TABLE=$(HAP3_DIR)/reports/eco3_targets.tsv $(HAP3_RUN) -log $(HAP3_DIR)/logs/eco3.log flow/eco3.tcl
	grep '^eco3:' $(HAP3_DIR)/logs/eco3.log

$(HAP3_DIR)/final.key: $(HAP3_DIR)/route_eco.odb FORCE
	$(call content_key,$@,$(LAYOUT_VERSION) $(CORNERS) $(DECAP_CELLS),$(HAP3_DIR)/route_eco.odb $(HAP3_SDC_FILES) flow/setup.tcl flow/final.tcl flow/stage_report.tcl flow/clock_report.tcl)

$(HAP3_DIR)/final.odb: $(HAP3_DIR)/final.key
	ROUTED_DB=$(HAP3_DIR)/route_eco.odb FILL_CELLS="$(DECAP_CELLS) $(FILL_CELLS)" $(HAP3_RUN) -log $(HAP3_DIR)/logs/final.log flow/final.tcl

$(HAP3_DIR)/placed.v $(HAP3_DIR)/placed.def: $(HAP3_DIR)/placed.odb ;
$(HAP3_DIR)/spares.def: $(HAP3_DIR)/spares.odb ;
$(HAP3_DIR)/cts.def: $(HAP3_DIR)/cts.odb ;
$(HAP3_DIR)/final.v $(HAP3_DIR)/final.def: $(HAP3_DIR)/final.odb ;

$(HAP3_DIR)/gds/klayout.lyt: $(PLATFORM_DIR)/sky130hd.lyt $(SRAM_LEF)
	mkdir -p $(@D)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) --reference-dir $(HAP3_DIR)

# The GDS is written without date records, so that its checksum can be held
# beside the DEF's.
$(HAP3_DIR)/final.gds: $(HAP3_DIR)/final.odb $(HAP3_DIR)/gds/klayout.lyt flow/pin_shapes.py flow/gds_without_dates.py
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(HAP3_DIR)/final.def \
		-rd in_files="$(CELL_GDS) $(SRAM_GDS)" -rd seal_file= -rd out_file=$(HAP3_DIR)/gds/merged.gds \
		-rd tech_file=$(HAP3_DIR)/gds/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(HAP3_DIR)/logs/gds.log 2>&1 || { tail -20 $(HAP3_DIR)/logs/gds.log; exit 1; }
	klayout -zz -rd in_gds=$(HAP3_DIR)/gds/merged.gds -rd out_gds=$@ -rd tech_file=$(HAP3_DIR)/gds/klayout.lyt \
		-rd supply_layer=$(SUPPLY_LAYER) -r flow/pin_shapes.py >> $(HAP3_DIR)/logs/gds.log 2>&1 \
		|| { tail -20 $(HAP3_DIR)/logs/gds.log; exit 1; }
	klayout -zz -rd in_gds=$@ -rd out_gds=$@ -r flow/gds_without_dates.py >> $(HAP3_DIR)/logs/gds.log 2>&1 \
		|| { tail -20 $(HAP3_DIR)/logs/gds.log; exit 1; }
	tail -3 $(HAP3_DIR)/logs/gds.log

doc/hap_layout_3_0.png: $(HAP3_DIR)/final.odb flow/picture.tcl flow/shrink_png.py
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(HAP3_DIR)/final.def PICTURE=$(HAP3_DIR)/final_full.png \
		PICTURE_ROUTING=1 PICTURE_WIDTH=1400 \
		openroad -no_splash -exit flow/picture.tcl > $(HAP3_DIR)/logs/final_picture.log 2>&1
	$(PYTHON) flow/shrink_png.py $(HAP3_DIR)/final_full.png $@ --factor 2
