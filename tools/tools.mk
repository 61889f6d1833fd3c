# TOOLS
SYNTH = gatesyn
EQUIV = eqcheck
EQUIV_PASS = build/hap/eqcheck.pass
EQUIV_IHP_PASS = build/hap_ihp/eqcheck.pass
EQUIV12_PASS = build/hap12/eqcheck.pass
EQUIV12_IHP_PASS = build/hap12_ihp/eqcheck.pass
EQUIV20_PASS = build/hap2/eqcheck.pass
EQUIV21_PASS = build/hap21/eqcheck.pass
EQUIV21_IHP_PASS = build/hap21_ihp/eqcheck.pass
EQUIV21L_PASS = build/hap21_layout/eqcheck.pass
EQUIV3_PASS = build/hap3/eqcheck.pass
EQUIV3_IHP_PASS = build/hap3_ihp/eqcheck.pass
EQUIV3L_PASS = build/hap3_layout/eqcheck.pass
SIMULATOR = poppy
PNR = laypnr
PYTHON ?= python3

SKY130_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SKY130_LIBS = $(SKY130_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
SKY130_GATE = sky130_fd_sc_hd__sdlclkp_1
IHP_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
IHP_LIBS = $(IHP_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
IHP_GATE = sg13g2_slgcp_1
IHP_LEFS = $(IHP_CELLS)/lef/sg13g2_tech.lef $(IHP_CELLS)/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
IHP_DONT_USE = sg13g2_lgcp_* sg13g2_sighold sg13g2_dfrbp_2

# Sources named by a file list, with the files of its include folders.
list_sources = $(foreach word,$(shell sed -e 's#//.*##' $(1)),\
	$(if $(filter +incdir+%,$(word)),$(wildcard $(patsubst +incdir+%,%,$(word:%+=%))/*),$(word)))

SKY130_LIST = rtl/files_sky130.f
IHP_LIST = rtl/files_ihp.f

# Each build folder takes its own file list. The 1.2 lists name the patched
# copy of the RTL (eco/patch.mk).
SKY130_SYNTH_DIRS = build/hap build/hap12 build/hap21 build/hap3
IHP_SYNTH_DIRS = build/hap_ihp build/hap12_ihp build/hap21_ihp build/hap3_ihp

build/hap/%: SYNTH_LIST = $(SKY130_LIST)
build/hap_ihp/%: SYNTH_LIST = $(IHP_LIST)
build/hap12/%: SYNTH_LIST = $(PATCHED_SKY130_LIST)
build/hap12_ihp/%: SYNTH_LIST = $(PATCHED_IHP_LIST)
build/hap21/%: SYNTH_LIST = $(PATCHED21_SKY130_LIST)
build/hap21_ihp/%: SYNTH_LIST = $(PATCHED21_IHP_LIST)
build/hap3/%: SYNTH_LIST = $(PATCHED3_SKY130_LIST)
build/hap3_ihp/%: SYNTH_LIST = $(PATCHED3_IHP_LIST)

# Release 2.1 has a script of its own (tools/synth21.tcl), which adds the
# gates' early clock and keeps the spare ORs; the others keep tools/synth.tcl.
SYNTH_SCRIPT = tools/synth.tcl
build/hap21/% build/hap21_ihp/%: SYNTH_SCRIPT = tools/synth21.tcl
build/hap21/% build/hap21_ihp/%: SYNTH_COMMON = tools/synth21.tcl tools/gate_test_enable.py constraints/hap_func.sdc constraints/hap21_gates.sdc /opt/signoff/sdc.tcl

# Release 3.0 runs that script at its own clock (tools/synth3.tcl).
build/hap3/% build/hap3_ihp/%: SYNTH_SCRIPT = tools/synth3.tcl
build/hap3/% build/hap3_ihp/%: SYNTH_COMMON = tools/synth3.tcl tools/gate_test_enable.py constraints/hap_func.sdc constraints/hap3_func.sdc constraints/hap3_gates.sdc /opt/signoff/sdc.tcl
build/hap3_ihp/%: BUFFER_SDC = constraints/hap3_func.sdc

# SYNTHESIS
# Each stage runs again when the content of its inputs, the tool's version or
# its command changes. The key file is rewritten only then.
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -1)
synth_command = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(SYNTH_LIST) $(2)
SYNTH_COMMON = tools/synth.tcl tools/gate_test_enable.py constraints/hap_func.sdc /opt/signoff/sdc.tcl

# LAYOUT
# The tree builder spends skew on timing unless a bound is given, and the
# bound is an option of the router's own.
CTS_ARGS = -max_skew 0.25

# Release 2.0 fills each leaf cluster of the tree with up to 30 sinks.
export HAP2_CTS_ARGS = -max_skew 0.25 -sink_clustering_size 30

# The IHP reference is never laid out, so the trees that synthesis leaves to
# layout are buffered on its netlist (tools/buffer_reference.tcl).
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null | head -1)
BUFFER_SDC = constraints/hap_func.sdc
buffer_ihp = REFERENCE_LEFS="$(IHP_LEFS)" REFERENCE_LIBS="$(IHP_LIBS)" REFERENCE_DONT_USE="$(IHP_DONT_USE)" \
	REFERENCE_SDC=$(BUFFER_SDC) REFERENCE_IN=$(1)/synth_unbuffered.v REFERENCE_OUT=$(1)/synth.v \
	$(PNR) -threads 4 -no_splash -exit tools/buffer_reference.tcl

$(SKY130_SYNTH_DIRS:%=%/synth.key): %/synth.key: FORCE
	$(call content_key,$@,$(SYNTH_VERSION) $(call synth_command,sky130,$*),$(SYNTH_LIST) $(call list_sources,$(SYNTH_LIST)) $(SYNTH_COMMON) $(SKY130_LIBS))

$(IHP_SYNTH_DIRS:%=%/synth.key): %/synth.key: FORCE
	$(call content_key,$@,$(SYNTH_VERSION) $(call synth_command,ihp,$*) $(PNR_VERSION) $(call buffer_ihp,$*),$(SYNTH_LIST) $(call list_sources,$(SYNTH_LIST)) $(SYNTH_COMMON) $(IHP_LIBS) $(IHP_LEFS) tools/buffer_reference.tcl)

$(SKY130_SYNTH_DIRS:%=%/synth.v): %/synth.v: %/synth.key
	rm -rf $*/stages
	$(call synth_command,sky130,$*) > $*/synth.log 2>&1 || { tail -20 $*/synth.log; exit 1; }
	$(PYTHON) tools/gate_test_enable.py $*/synth_raw.v $@ --gate $(SKY130_GATE) >> $*/synth.log
	tail -1 $*/synth.log

$(IHP_SYNTH_DIRS:%=%/synth.v): %/synth.v: %/synth.key
	rm -rf $*/stages
	$(call synth_command,ihp,$*) > $*/synth.log 2>&1 || { tail -20 $*/synth.log; exit 1; }
	$(PYTHON) tools/gate_test_enable.py $*/synth_raw.v $*/synth_unbuffered.v --gate $(IHP_GATE) >> $*/synth.log
	tail -1 $*/synth.log
	$(call buffer_ihp,$*) > $*/buffer.log 2>&1 || { tail -20 $*/buffer.log; exit 1; }
	grep 'RSZ-0038' $*/buffer.log

# EQUIVALENCE
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder behind build/ with its inputs in in/. Scan is
# held off, and the scan outputs are taken off both sides because the RTL
# drives them low.
EQUIV_NETLIST ?= build/hap/synth.v
EQUIV_IHP_NETLIST ?= build/hap_ihp/synth.v
EQUIV12_NETLIST ?= build/hap12/synth.v
EQUIV12_IHP_NETLIST ?= build/hap12_ihp/synth.v
EQUIV21_NETLIST ?= build/hap21/synth.v
EQUIV21_IHP_NETLIST ?= build/hap21_ihp/synth.v
EQUIV3_NETLIST ?= build/hap3/synth.v
EQUIV3_IHP_NETLIST ?= build/hap3_ihp/synth.v
EQCHECK_COMMON = tools/eqcheck/job.yaml tools/drop_outputs.py
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null | head -1)

comma = ,
space = $(subst ,, )
yaml_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))

# $(call eqcheck,FOLDER,LIST,LIBS,NETLIST,STAGES)
define eqcheck
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH) ref --top hap $(foreach lib,$(3),--lib $(lib)) --remove-port scan_out \
		--findings $(1)/in/findings.txt -o $(1)/in/ref.v -f $(2) > $(1)/ref.log 2>&1 \
		|| { tail -20 $(1)/ref.log; exit 1; }
	$(PYTHON) tools/drop_outputs.py $(4) $(1)/in/net.v scan_out
	cp -r $(5) $(1)/in/stages
	sed -e "s#@LIBERTY@#$(call yaml_list,$(3))#" tools/eqcheck/job.yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1; \
		status=$$?; tail -3 eqcheck.log; exit $$status
endef

# Each folder proves its own netlist against its own file list, guided by the
# stages of its own synthesis.
EQUIV_DIRS = $(SKY130_SYNTH_DIRS) $(IHP_SYNTH_DIRS)

build/hap/%: EQUIV_INPUT = $(EQUIV_NETLIST)
build/hap_ihp/%: EQUIV_INPUT = $(EQUIV_IHP_NETLIST)
build/hap12/%: EQUIV_INPUT = $(EQUIV12_NETLIST)
build/hap12_ihp/%: EQUIV_INPUT = $(EQUIV12_IHP_NETLIST)
build/hap21/%: EQUIV_INPUT = $(EQUIV21_NETLIST)
build/hap21_ihp/%: EQUIV_INPUT = $(EQUIV21_IHP_NETLIST)
build/hap3/%: EQUIV_INPUT = $(EQUIV3_NETLIST)
build/hap3_ihp/%: EQUIV_INPUT = $(EQUIV3_IHP_NETLIST)
build/hap/% build/hap12/% build/hap21/% build/hap3/%: EQUIV_LIBS = $(SKY130_LIBS)
build/hap_ihp/% build/hap12_ihp/% build/hap21_ihp/% build/hap3_ihp/%: EQUIV_LIBS = $(IHP_LIBS)

build/hap/eqcheck.key: $(EQUIV_NETLIST)
build/hap_ihp/eqcheck.key: $(EQUIV_IHP_NETLIST)
build/hap12/eqcheck.key: $(EQUIV12_NETLIST) build/hap12/synth.v
build/hap12_ihp/eqcheck.key: $(EQUIV12_IHP_NETLIST) build/hap12_ihp/synth.v
build/hap21/eqcheck.key: $(EQUIV21_NETLIST) build/hap21/synth.v
build/hap21_ihp/eqcheck.key: $(EQUIV21_IHP_NETLIST) build/hap21_ihp/synth.v
build/hap3/eqcheck.key: $(EQUIV3_NETLIST) build/hap3/synth.v
build/hap3_ihp/eqcheck.key: $(EQUIV3_IHP_NETLIST) build/hap3_ihp/synth.v

$(EQUIV_DIRS:%=%/eqcheck.key): %/eqcheck.key: FORCE
	$(call content_key,$@,$(EQUIV_VERSION) $(SYNTH_VERSION) $(EQUIV_INPUT),$(EQUIV_INPUT) $(SYNTH_LIST) $(call list_sources,$(SYNTH_LIST)) $(EQCHECK_COMMON))

$(EQUIV_DIRS:%=%/eqcheck.pass): %/eqcheck.pass: %/eqcheck.key
	rm -f $@
	$(call eqcheck,$*/eqcheck,$(SYNTH_LIST),$(EQUIV_LIBS),$(EQUIV_INPUT),$*/stages)
	touch $@

# Release 2.0 is a layout of the 1.2 netlist, so its netlists are proved
# against the patched RTL with the stages of the 1.2 synthesis as hints.
EQUIV20_NETLIST ?= build/hap2/final.v

build/hap2/eqcheck.key: $(EQUIV20_NETLIST) build/hap12/synth.v FORCE
	$(call content_key,$@,$(EQUIV_VERSION) $(SYNTH_VERSION) $(EQUIV20_NETLIST),$(EQUIV20_NETLIST) $(PATCHED_SKY130_LIST) $(call list_sources,$(PATCHED_SKY130_LIST)) $(EQCHECK_COMMON))

$(EQUIV20_PASS): build/hap2/eqcheck.key
	rm -f $@
	$(call eqcheck,build/hap2/eqcheck,$(PATCHED_SKY130_LIST),$(SKY130_LIBS),$(EQUIV20_NETLIST),build/hap12/stages)
	touch $@

# Release 2.1's layout netlists are proved against the 2.1 RTL with the
# stages of the 2.1 synthesis as hints.
EQUIV21L_NETLIST ?= build/hap21_layout/final.v

build/hap21_layout/eqcheck.key: $(EQUIV21L_NETLIST) build/hap21/synth.v FORCE
	$(call content_key,$@,$(EQUIV_VERSION) $(SYNTH_VERSION) $(EQUIV21L_NETLIST),$(EQUIV21L_NETLIST) $(PATCHED21_SKY130_LIST) $(call list_sources,$(PATCHED21_SKY130_LIST)) $(EQCHECK_COMMON))

$(EQUIV21L_PASS): build/hap21_layout/eqcheck.key
	rm -f $@
	$(call eqcheck,build/hap21_layout/eqcheck,$(PATCHED21_SKY130_LIST),$(SKY130_LIBS),$(EQUIV21L_NETLIST),build/hap21/stages)
	touch $@

# Release 3.0's layout netlists are proved against the 3.0 RTL with the
# stages of the 3.0 synthesis as hints.
EQUIV3L_NETLIST ?= build/hap3_layout/final.v

build/hap3_layout/eqcheck.key: $(EQUIV3L_NETLIST) build/hap3/synth.v FORCE
	$(call content_key,$@,$(EQUIV_VERSION) $(SYNTH_VERSION) $(EQUIV3L_NETLIST),$(EQUIV3L_NETLIST) $(PATCHED3_SKY130_LIST) $(call list_sources,$(PATCHED3_SKY130_LIST)) $(EQCHECK_COMMON))

$(EQUIV3L_PASS): build/hap3_layout/eqcheck.key
	rm -f $@
	$(call eqcheck,build/hap3_layout/eqcheck,$(PATCHED3_SKY130_LIST),$(SKY130_LIBS),$(EQUIV3L_NETLIST),build/hap3/stages)
	touch $@

# SIMULATION
# The runs are those of the testbench in the design's description, so that
# they are the ones that sign-off runs.
# The kit's models stand in for the cells and macros that the wrappers name.
SKY130_MODELS = $(SKY130_CELLS)/verilog/primitives.v $(SKY130_CELLS)/verilog/sky130_fd_sc_hd.v \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
IHP_MODELS = $(IHP_CELLS)/verilog/sg13g2_udp.v $(IHP_CELLS)/verilog/sg13g2_stdcell.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v

sim:
	$(PYTHON) tools/sim_runs.py designs/hap.json build/sim --simulator $(SIMULATOR) \
		--define FUNCTIONAL --define UNIT_DELAY= $(foreach model,$(SKY130_MODELS),--library $(model))

sim-ihp:
	$(PYTHON) tools/sim_runs.py designs/hap_ihp.json build/sim_ihp --simulator $(SIMULATOR) \
		--define FUNCTIONAL $(foreach model,$(IHP_MODELS),--library $(model))
