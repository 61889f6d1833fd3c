SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all synth synth-ihp equiv equiv-ihp sim sim-ihp early early-ihp timing-ihp ci ci-flow signoff FORCE

all: synth synth-ihp

# STAGE KEYS
# $(call content_key,KEY,TEXT,FILES) rewrites KEY only when TEXT or the
# content of FILES changes, so a stage that depends on KEY runs again only
# then, whatever the files' dates say.
define content_key
	@mkdir -p $(dir $(1))
	@new=$(1).$$$$.new; { echo '$(2)'; sha256sum $(3); } > $$new && \
		if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); fi
endef

# A key that could not be written stays as it was, so the stage behind it
# does not run again for nothing.
.PRECIOUS: %.key

FORCE:

include tools/tools.mk
-include flow/layout.mk
-include flow/eco.mk
-include flow/eco12.mk
-include flow/hap2.mk
-include flow/hap2_reports.mk
-include flow/hap21.mk
include checks/checks.mk
include checks/checks21.mk

# SYNTHESIS AND EQUIVALENCE
synth: build/hap/synth.v
synth-ihp: build/hap_ihp/synth.v
equiv: $(EQUIV_PASS)
equiv-ihp: $(EQUIV_IHP_PASS)

# SIGN-OFF BEFORE ROUTING
EARLY_INPUT ?= build/hap/synth.v

early: $(EARLY_INPUT)
	signoff run signoff/hap.toml --early $(EARLY_INPUT)

early-ihp: build/hap_ihp/synth.v
	signoff run signoff/hap_ihp.toml --early build/hap_ihp/synth.v

# IHP REFERENCE TIMING
# Setup, recovery and removal of the reference netlist must be met at slow and
# fast with ideal clocks. Hold is listed by pin type and left to a layout.
# The report is part of the hand-off, so it is redone only when its inputs
# change.
IHP_TIMING_NETLIST ?= build/hap_ihp/synth.v
IHP_TIMING_SDC ?= constraints/hap_func.sdc
IHP_FAST_LIBS = $(IHP_CELLS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

timing-ihp: build/hap_ihp/timing.rpt
	@cat $<

build/hap_ihp/timing.rpt: $(IHP_TIMING_NETLIST) $(IHP_TIMING_SDC) /opt/signoff/sdc.tcl flow/time_reference.tcl
	NETLIST=$(IHP_TIMING_NETLIST) SDC_FILE=$(IHP_TIMING_SDC) SLOW_LIBS="$(IHP_LIBS)" FAST_LIBS="$(IHP_FAST_LIBS)" \
		sta -no_splash -exit flow/time_reference.tcl > $@ || { cat $@; exit 1; }

# RELEASE 1.2
# The patched copy of the sources and its synthesis, equivalence and IHP
# reference timing.
include eco/patch.mk

# RELEASE 2.1
# The module clock gates' patch on the 1.2 copy, its synthesis and proofs,
# and the clock and spare reports of its layout, which follow the layout's
# own include (flow/hap21.mk).
include eco/patch21.mk
include formal/proofs.mk
include checks/reference21.mk

# The duty of the 2.1 clock gates between frames.
include checks/duty.mk
-include flow/hap21_reports.mk

# The 2.1 RTL beside the 1.2 RTL in one simulation, every port compared in
# every cycle, and the removed enable terms that it must catch.
include tb21/lockstep.mk

# RELEASE 3.0
# The 2.1 layout timed at the 3.0 clock, which the 3.0 work is planned from,
# then the 3.0 sources, synthesis and layout.
-include flow/hap3_plan.mk
include eco/patch3.mk
-include flow/hap3.mk

# The constraints of 3.0 read by sign-off before routing.
include signoff/hap3.mk

# The 3.0 RTL beside the 2.1 RTL in one simulation, every port compared at
# every edge, and the planted changes that it must catch.
include tb3/lockstep.mk

# The locked bench on the 3.0 RTL.
include tb3/bench.mk

# The 2.1 gate proofs and their bad copies on the 3.0 RTL.
include formal/proofs3.mk

# Each module changed in 3.0 proved against its 2.1 form.
include formal/miter3.mk

# The duty of the 3.0 clock gates between frames.
include checks/duty3.mk

# The IHP reference of 3.0: its timing and its match with the sky130 netlist.
include checks/reference3.mk

# The clock, spare and decap reports of the 3.0 layout, beside 2.1.
include flow/hap3_reports.mk

# The project checks of 3.0, and its idle power at 10.17 ns beside 2.1.
include checks/checks3.mk

# RELEASE 2.0
# The layout's stages write their netlist and DEF beside the database.
.PHONY: equiv-2.0

$(HAP2_DIR)/placed.v $(HAP2_DIR)/placed.def: $(HAP2_DIR)/placed.odb ;
$(HAP2_DIR)/spares.def: $(HAP2_DIR)/spares.odb ;
$(HAP2_DIR)/final.v $(HAP2_DIR)/final.def: $(HAP2_DIR)/final.odb ;

equiv-2.0: $(EQUIV20_PASS)

# CI
# ci runs every CI step in parallel lanes and sums them up. ci-flow is the
# same flow in one sequence: the 3.0 layout through placement and its spare
# cells, the floorplan check on the placed DEF, the proof of the placed
# netlist against the 3.0 RTL, and the early sign-off runs of 3.0 and of the
# IHP references. These names stand here rather than in the layouts' make
# includes, because those are part of the layouts' keys. The 1.0 names that
# flow/layout.mk still sets (CI_LAYOUT, CI_NETLIST, CI_EARLY) are no longer
# read.
ci:
	bash ci/checks.sh

CI21_LAYOUT = check-floorplan-2.1 spares-2.1
CI21_NETLIST = $(HAP21_DIR)/placed.v
CI21_EARLY = $(HAP21_DIR)/spares.def
EARLY21_INPUT ?= $(CI21_EARLY)

CI3_LAYOUT = check-floorplan-3.0 spares-3.0
CI3_NETLIST = $(HAP3_DIR)/placed.v
CI3_EARLY = $(HAP3_DIR)/spares.def

.PHONY: check-floorplan-2.0 early-2.0 check-floorplan-2.1 early-2.1 equiv-2.1-layout check-floorplan-3.0 equiv-3.0-layout

check-floorplan-2.0: $(HAP2_DIR)/placed.def
	$(PYTHON) flow/check_floorplan.py $< --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

early-2.0: $(HAP2_DIR)/spares.def
	signoff run signoff/hap2.toml --early $(HAP2_DIR)/spares.def

check-floorplan-2.1: $(HAP21_DIR)/placed.def
	$(PYTHON) flow/check_floorplan.py $< --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

early-2.1: $(EARLY21_INPUT)
	signoff run signoff/hap21.toml --early $(EARLY21_INPUT)

equiv-2.1-layout: $(EQUIV21L_PASS)

check-floorplan-3.0: $(HAP3_DIR)/placed.def
	$(PYTHON) flow/check_floorplan.py $< --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

equiv-3.0-layout: $(EQUIV3L_PASS)

ci-flow: synth-ihp synth-ihp-3.0 $(CI3_LAYOUT)
	$(MAKE) equiv-3.0-layout EQUIV3L_NETLIST=$(CI3_NETLIST)
	$(MAKE) early-3.0 EARLY3_INPUT=$(CI3_EARLY)
	$(MAKE) early-ihp
	$(MAKE) early-ihp-3.0

# RELEASE CHECKSUMS
# The released layouts (1.0, 1.1, 1.2, 2.0, 2.1 and 3.0) are frozen, so every
# rebuild must give exactly the DEF of its release, and for 2.1 and 3.0,
# whose GDS is written without date records, their GDS as well.
RELEASE_SUMS ?= flow/releases.sha256

.PHONY: check-releases

check-releases:
	sha256sum --check --strict $(RELEASE_SUMS)

# SIGN-OFF
# Every level from the committed files to GDS: the 1.0 layout, the 1.1 ECO
# on it, the 1.2 metal-only ECO on 1.1, the 2.0 layout of the 1.2 netlist and
# the 2.1 layout, each held to its release checksum, and the 3.0 layout. Then
# the proofs of the 3.0 netlists, the property proofs of the clock gates on
# the 3.0 RTL, the proof of each module that 3.0 changes, the lockstep bench
# of 2.1 against 3.0, the IHP 3.0 reference, the sign-off command on the 3.0
# layout and the project's own checks on 3.0. The earlier releases were
# signed off at their release runs and rebuild to the same bytes, so their
# proofs and sign-off runs are not repeated here.
# Each check runs even when an earlier one fails, and the target fails if
# any did. A project check whose miss is listed in tb/pending is open, not
# failed: the target then ends with "signoff: open:" and the listed rows, as
# the sign-off command ends OPEN on its own rows. Every step's time goes to
# build/signoff_steps.tsv, so that a slower run can be traced. It runs
# outside CI.
#
#   step                  netlist               DEF                    SPEF                         GDS
#   equiv 3.0             hap3/synth.v, hap3_layout/final.v            -                            -
#   signoff/hap3.toml     hap3/synth.v (ref.)   hap3_layout/final.def  its own extraction           hap3_layout/final.gds
#   project checks 3.0    hap3_layout/final.v   hap3_layout/final.def  final_slow.spef (power)      -
#
# The idle power check of the project checks also measures the 2.1 layout
# beside 3.0, each at its own clock.
#
# The sign-off runs go one at a time. Run side by side, with other work on the
# machine, the gate-level workload simulation of each ran past its 20-minute
# limit.
SIGNOFF_STEPS = build/signoff_steps.tsv

signoff:
	@mkdir -p $(dir $(SIGNOFF_STEPS)); printf 'step\tresult\tseconds\n' > $(SIGNOFF_STEPS)
	@failed=""; \
	step() { \
		local name=$$1 start=$$(date +%s) result=pass; shift; \
		echo "signoff: step $$name"; \
		"$$@" || { result=fail; failed="$$failed $$name"; }; \
		printf '%s\t%s\t%s\n' "$$name" "$$result" "$$(( $$(date +%s) - start ))" >> $(SIGNOFF_STEPS); \
		echo "signoff: step $$name, $$result, $$(( $$(date +%s) - start )) s"; \
	}; \
	step build-1.0 $(MAKE) synth synth-ihp final; \
	step build-1.1 $(MAKE) eco; \
	step build-1.2 $(MAKE) synth-1.2 synth-ihp-1.2 eco12; \
	step build-2.0 $(MAKE) final-2.0 gds-2.0; \
	step build-2.1 $(MAKE) synth-2.1 synth-ihp-2.1 final-2.1 gds-2.1; \
	step build-3.0 $(MAKE) synth-3.0 synth-ihp-3.0 final-3.0 gds-3.0; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	step releases $(MAKE) check-releases; \
	step equiv-3.0 $(MAKE) equiv-3.0; \
	step equiv-3.0-layout $(MAKE) $(EQUIV3L_PASS) EQUIV3L_NETLIST=$(HAP3_DIR)/final.v; \
	step equiv-ihp-3.0 $(MAKE) equiv-ihp-3.0; \
	step proofs-3.0 $(MAKE) proofs-3.0; \
	step proofs-3.0-bad $(MAKE) proofs-3.0-bad; \
	step proofs-3.0-redundant $(MAKE) proofs-3.0-redundant; \
	step proofs-3.0-modules $(MAKE) proofs-3.0-modules; \
	step proofs-3.0-modules-bad $(MAKE) proofs-3.0-modules-bad; \
	step lockstep-3.0 $(MAKE) lockstep-3.0; \
	step timing-ihp-3.0 $(MAKE) timing-ihp-3.0; \
	step hap3 signoff run signoff/hap3.toml; \
	step hap3_ihp signoff run signoff/hap3_ihp.toml --only lock,design,bench,size,coverage,mutants; \
	step hap3_ihp-early signoff run signoff/hap3_ihp.toml --early build/hap3_ihp/synth.v; \
	step project-checks-3.0 $(MAKE) project-checks-3.0; \
	cat $(SIGNOFF_STEPS); \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	if [ -s $(CHECKS3_OPEN) ]; then \
		echo "signoff: open: every step passed but these items, listed in tb/pending:"; \
		cat $(CHECKS3_OPEN); exit 0; \
	fi; \
	echo "signoff: every step passed"
