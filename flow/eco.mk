# ECO 1.1
# Spare cells and decap are added to the routed 1.0 layout (final.odb),
# which the rules above still rebuild unchanged. The ECO writes the 1.1
# layout under names of its own (eco.*).
export SPARE_TILES_X = 14
export SPARE_TILES_Y = 9
export SPARE_TILE_MIN_REGISTERS = 20
export SPARE_UNITS = u_regs u_ring_node u_seq
export DECAP_CELLS = sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
	sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
export ECO_FILL_CELLS = sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1

ECO_NUM_CORES = 8
ECO_RUN = $(PNR) -threads $(ECO_NUM_CORES) -no_splash -exit

.PHONY: eco eco-gds

eco: $(LAYOUT_DIR)/eco.gds doc/hap_layout_1_1.png
eco-gds: $(LAYOUT_DIR)/eco.gds

$(LAYOUT_DIR)/eco.key: $(LAYOUT_DIR)/final.odb FORCE
	$(call content_key,$@,$(LAYOUT_VERSION) $(CORNERS) $(SPARE_TILES_X) $(SPARE_TILES_Y) $(SPARE_TILE_MIN_REGISTERS) $(SPARE_UNITS) $(DECAP_CELLS) $(ECO_FILL_CELLS),$(LAYOUT_DIR)/final.odb flow/setup.tcl flow/eco.tcl flow/stage_report.tcl flow/clock_report.tcl)

$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/eco.key
	CORNERS="$(CORNERS)" $(ECO_RUN) -log $(LAYOUT_DIR)/logs/eco.log flow/eco.tcl

$(LAYOUT_DIR)/eco.gds: $(LAYOUT_DIR)/eco.odb $(LAYOUT_DIR)/gds/klayout.lyt flow/pin_shapes.py
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(LAYOUT_DIR)/eco.def \
		-rd in_files="$(CELL_GDS) $(SRAM_GDS)" -rd seal_file= -rd out_file=$(LAYOUT_DIR)/gds/eco_merged.gds \
		-rd tech_file=$(LAYOUT_DIR)/gds/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(LAYOUT_DIR)/logs/eco_gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/eco_gds.log; exit 1; }
	klayout -zz -rd in_gds=$(LAYOUT_DIR)/gds/eco_merged.gds -rd out_gds=$@ -rd tech_file=$(LAYOUT_DIR)/gds/klayout.lyt \
		-rd supply_layer=$(SUPPLY_LAYER) -r flow/pin_shapes.py >> $(LAYOUT_DIR)/logs/eco_gds.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/logs/eco_gds.log; exit 1; }
	tail -3 $(LAYOUT_DIR)/logs/eco_gds.log

doc/hap_layout_1_1.png: $(LAYOUT_DIR)/eco.odb flow/picture.tcl flow/shrink_png.py
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_DIR)/eco.def PICTURE=$(LAYOUT_DIR)/eco_full.png \
		PICTURE_ROUTING=1 PICTURE_WIDTH=1400 \
		openroad -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/eco_picture.log 2>&1
	$(PYTHON) flow/shrink_png.py $(LAYOUT_DIR)/eco_full.png $@ --factor 2

# DECAP
# The decap's capacitance is taken from the kit's cell netlists and the
# oxide of their transistor models, and its leakage from the typical cells.
DECAP_REPORT = $(LAYOUT_DIR)/reports/eco_decap.txt
SPARE_REPORT = $(LAYOUT_DIR)/reports/eco_spares.txt
KIT_SPICE = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice
KIT_MODELS = $(PDK_ROOT)/sky130A/libs.tech/combined/continuous/models_fet.spice
TYPICAL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

.PHONY: eco-reports
eco-reports: $(DECAP_REPORT) $(SPARE_REPORT)
	cat $(DECAP_REPORT) $(SPARE_REPORT)

$(DECAP_REPORT): $(LAYOUT_DIR)/eco.odb flow/decap_report.py
	$(PYTHON) flow/decap_report.py --def $(LAYOUT_DIR)/eco.def --cells $(DECAP_CELLS) \
		--spice $(KIT_SPICE) --models $(KIT_MODELS) --liberty $(TYPICAL_LIB) \
		--group "clock gates" 'sdlclkp' --group "canceller lanes" '^u_chain\.u_fbc\.g_lane' \
		--group "memory interfaces" '^u_mem_' --group "spare clusters" '^spare_c' > $@

# SPARES
# The clusters with their clock leaves, each register's distance to a spare
# flip-flop, and the spares nearest to three registers of different units.
SPARE_EXAMPLES = 'u_regs.cmd_addr_q[7]$$_DFFE_PP_' 'u_chain.u_fbc.g_lane[1].u_lane.acc_im[10]$$_DFFE_PP_' \
	'u_ring_node.data_q[5]$$_DFFE_PP_'
NEAREST_SPARES = $(PYTHON) flow/nearest_spares.py --def $(LAYOUT_DIR)/eco.def --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

$(SPARE_REPORT): $(LAYOUT_DIR)/eco.odb flow/nearest_spares.py
	$(NEAREST_SPARES) --clusters > $@.tmp
	$(NEAREST_SPARES) --coverage >> $@.tmp
	$(NEAREST_SPARES) $(foreach name,$(SPARE_EXAMPLES),--instance $(name)) >> $@.tmp
	mv $@.tmp $@
