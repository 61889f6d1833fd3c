# ECO 1.2
# The receiver-clip flag is wired from the spares of the 1.1 layout
# (eco.odb), in metal only. The stage writes the 1.2 layout under names of
# its own (eco12.*).
.PHONY: eco12 eco12-taps

eco12: $(LAYOUT_DIR)/eco12.gds doc/hap_layout_1_2.png doc/hap_eco12_region.png $(LAYOUT_DIR)/reports/eco12_layers.txt

$(LAYOUT_DIR)/eco12.key: $(LAYOUT_DIR)/eco.odb FORCE
	$(call content_key,$@,$(LAYOUT_VERSION) $(CORNERS) $(DECAP_CELLS) $(ECO_FILL_CELLS),$(LAYOUT_DIR)/eco.odb $(LAYOUT_DIR)/reports/scan_chains.tsv flow/setup.tcl flow/eco12.tcl flow/stage_report.tcl flow/clock_report.tcl)

$(LAYOUT_DIR)/eco12.odb: $(LAYOUT_DIR)/eco12.key
	CORNERS="$(CORNERS)" $(ECO_RUN) -log $(LAYOUT_DIR)/logs/eco12.log flow/eco12.tcl

$(LAYOUT_DIR)/eco12.gds: $(LAYOUT_DIR)/eco12.odb $(LAYOUT_DIR)/gds/klayout.lyt flow/pin_shapes.py
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(LAYOUT_DIR)/eco12.def \
		-rd in_files="$(CELL_GDS) $(SRAM_GDS)" -rd seal_file= -rd out_file=$(LAYOUT_DIR)/gds/eco12_merged.gds \
		-rd tech_file=$(LAYOUT_DIR)/gds/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(LAYOUT_DIR)/logs/eco12_gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/eco12_gds.log; exit 1; }
	klayout -zz -rd in_gds=$(LAYOUT_DIR)/gds/eco12_merged.gds -rd out_gds=$@ -rd tech_file=$(LAYOUT_DIR)/gds/klayout.lyt \
		-rd supply_layer=$(SUPPLY_LAYER) -r flow/pin_shapes.py >> $(LAYOUT_DIR)/logs/eco12_gds.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/logs/eco12_gds.log; exit 1; }
	tail -3 $(LAYOUT_DIR)/logs/eco12_gds.log

doc/hap_layout_1_2.png: $(LAYOUT_DIR)/eco12.odb flow/picture.tcl flow/shrink_png.py
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_DIR)/eco12.def PICTURE=$(LAYOUT_DIR)/eco12_full.png \
		PICTURE_ROUTING=1 PICTURE_WIDTH=1400 \
		openroad -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/eco12_picture.log 2>&1
	$(PYTHON) flow/shrink_png.py $(LAYOUT_DIR)/eco12_full.png $@ --factor 2

# CHANGED REGION
# The patch's nets are drawn alone over the cells, between the filterbank's
# adder and the register block.
doc/hap_eco12_region.png: $(LAYOUT_DIR)/eco12.odb flow/eco12_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_DIR)/eco12.def PICTURE=$@ \
		PATCH_REPORT=$(LAYOUT_DIR)/reports/eco12_patch.txt \
		openroad -no_splash -exit flow/eco12_picture.tcl > $(LAYOUT_DIR)/logs/eco12_region.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/logs/eco12_region.log; exit 1; }

# CHANGED LAYERS
# Each routing and cut layer of the 1.2 DEF against 1.1: the nets whose
# wiring on it changed, and the wires and vias added and removed.
$(LAYOUT_DIR)/reports/eco12_layers.txt: $(LAYOUT_DIR)/eco12.odb flow/compare_wiring.py
	$(PYTHON) flow/compare_wiring.py $(LAYOUT_DIR)/eco.def $(LAYOUT_DIR)/eco12.def --lef $(TECH_LEF) > $@.tmp
	mv $@.tmp $@
	cat $@

# TAP POINTS
# The nets that the 1.2 ECO taps, found again on the 1.1 netlist and proved
# equal to their functions. The read-back's old term and the clear bit's
# buffer are taken by pin and need no proof.
ECO12_PROOFS = _33871_=sum_high _33866_=sum_low _27625_=out_strobe _01340_=~reg_write \
	_18218_=addr_is_status _01354_=reg_read

eco12-taps: $(LAYOUT_DIR)/eco.odb flow/find_nets.py flow/eco12_targets.py
	mkdir -p $(LAYOUT_DIR)/reports
	$(PYTHON) flow/find_nets.py $(LAYOUT_DIR)/eco.v --targets flow/eco12_targets.py \
		--workdir $(LAYOUT_DIR)/eco12_taps $(foreach proof,$(ECO12_PROOFS),--prove $(proof)) \
		> $(LAYOUT_DIR)/reports/eco12_taps.txt
	tail -12 $(LAYOUT_DIR)/reports/eco12_taps.txt
