# TOOLS
SYNTH = gatesyn
EQUIV = eqcheck
EQUIV_PASS = build/hap/eqcheck.pass
EQUIV_IHP_PASS = build/hap_ihp/eqcheck.pass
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
SKY130_SOURCES = $(if $(wildcard $(SKY130_LIST)),$(call list_sources,$(SKY130_LIST)))
IHP_SOURCES = $(if $(wildcard $(IHP_LIST)),$(call list_sources,$(IHP_LIST)))

# SYNTHESIS
# Each stage runs again when the content of its inputs, the tool's version or
# its command changes. The key file is rewritten only then.
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -1)
SYNTH_SKY130 = $(SYNTH) tools/synth.tcl sky130 $(SKY130_LIST) build/hap
SYNTH_IHP = $(SYNTH) tools/synth.tcl ihp $(IHP_LIST) build/hap_ihp
SYNTH_COMMON = tools/synth.tcl tools/gate_test_enable.py constraints/hap_func.sdc /opt/signoff/sdc.tcl

# LAYOUT
# The tree builder spends skew on timing unless a bound is given, and the
# bound is an option of the router's own.
CTS_ARGS = -max_skew 0.25

# The IHP reference is never laid out, so the trees that synthesis leaves to
# layout are buffered on its netlist (tools/buffer_reference.tcl).
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null | head -1)
BUFFER_IHP = REFERENCE_LEFS="$(IHP_LEFS)" REFERENCE_LIBS="$(IHP_LIBS)" REFERENCE_DONT_USE="$(IHP_DONT_USE)" \
	REFERENCE_SDC=constraints/hap_func.sdc REFERENCE_IN=build/hap_ihp/synth_unbuffered.v REFERENCE_OUT=build/hap_ihp/synth.v \
	$(PNR) -threads 4 -no_splash -exit tools/buffer_reference.tcl

build/hap/synth.key: FORCE
	$(call content_key,$@,$(SYNTH_VERSION) $(SYNTH_SKY130),$(SKY130_LIST) $(SKY130_SOURCES) $(SYNTH_COMMON) $(SKY130_LIBS))

build/hap_ihp/synth.key: FORCE
	$(call content_key,$@,$(SYNTH_VERSION) $(SYNTH_IHP) $(PNR_VERSION) $(BUFFER_IHP),$(IHP_LIST) $(IHP_SOURCES) $(SYNTH_COMMON) $(IHP_LIBS) $(IHP_LEFS) tools/buffer_reference.tcl)

build/hap/synth.v: build/hap/synth.key
	rm -rf build/hap/stages
	$(SYNTH_SKY130) > build/hap/synth.log 2>&1 || { tail -20 build/hap/synth.log; exit 1; }
	$(PYTHON) tools/gate_test_enable.py build/hap/synth_raw.v $@ --gate $(SKY130_GATE) >> build/hap/synth.log
	tail -1 build/hap/synth.log

build/hap_ihp/synth.v: build/hap_ihp/synth.key
	rm -rf build/hap_ihp/stages
	$(SYNTH_IHP) > build/hap_ihp/synth.log 2>&1 || { tail -20 build/hap_ihp/synth.log; exit 1; }
	$(PYTHON) tools/gate_test_enable.py build/hap_ihp/synth_raw.v build/hap_ihp/synth_unbuffered.v --gate $(IHP_GATE) >> build/hap_ihp/synth.log
	tail -1 build/hap_ihp/synth.log
	$(BUFFER_IHP) > build/hap_ihp/buffer.log 2>&1 || { tail -20 build/hap_ihp/buffer.log; exit 1; }
	grep 'RSZ-0038' build/hap_ihp/buffer.log

# EQUIVALENCE
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder behind build/ with its inputs in in/. Scan is
# held off, and the scan outputs are taken off both sides because the RTL
# drives them low.
EQUIV_NETLIST ?= build/hap/synth.v
EQUIV_IHP_NETLIST ?= build/hap_ihp/synth.v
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

build/hap/eqcheck.key: FORCE $(EQUIV_NETLIST)
	$(call content_key,$@,$(EQUIV_VERSION) $(SYNTH_VERSION) $(EQUIV_NETLIST),$(EQUIV_NETLIST) $(SKY130_LIST) $(SKY130_SOURCES) $(EQCHECK_COMMON))

build/hap_ihp/eqcheck.key: FORCE $(EQUIV_IHP_NETLIST)
	$(call content_key,$@,$(EQUIV_VERSION) $(SYNTH_VERSION) $(EQUIV_IHP_NETLIST),$(EQUIV_IHP_NETLIST) $(IHP_LIST) $(IHP_SOURCES) $(EQCHECK_COMMON))

build/hap/eqcheck.pass: build/hap/eqcheck.key
	rm -f $@
	$(call eqcheck,build/hap/eqcheck,$(SKY130_LIST),$(SKY130_LIBS),$(EQUIV_NETLIST),build/hap/stages)
	touch $@

build/hap_ihp/eqcheck.pass: build/hap_ihp/eqcheck.key
	rm -f $@
	$(call eqcheck,build/hap_ihp/eqcheck,$(IHP_LIST),$(IHP_LIBS),$(EQUIV_IHP_NETLIST),build/hap_ihp/stages)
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
