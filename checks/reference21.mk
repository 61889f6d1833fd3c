# RELEASE 2.1 IHP REFERENCE
.PHONY: timing-ihp-2.1 check-reference-2.1

# REFERENCE TIMING
# The gates' early clock (constraints/hap21_gates.sdc) is a synthesis margin
# only, so the reference is timed with the functional constraints alone.
timing-ihp-2.1: build/hap21_ihp/timing.rpt
	@cat $<

build/hap21_ihp/timing.rpt: build/hap21_ihp/synth.v $(IHP_TIMING_SDC) /opt/signoff/sdc.tcl flow/time_reference.tcl
	NETLIST=$< SDC_FILE=$(IHP_TIMING_SDC) SLOW_LIBS="$(IHP_LIBS)" FAST_LIBS="$(IHP_FAST_LIBS)" \
		sta -no_splash -exit flow/time_reference.tcl > $@ || { cat $@; exit 1; }

# REFERENCE MATCH
# The testbench and cases are those of the patched 2.1 copy. Without the
# plusarg the testbench would read the committed cases, which lack the clip
# files that the patched testbench reads.
REFERENCE21_SKY130 ?= build/hap21/synth.v
REFERENCE21_IHP ?= build/hap21_ihp/synth.v

check-reference-2.1: CHECK_PLUSARGS = --plusarg +cases=build/hap21/src/tests/cases

check-reference-2.1: build/hap21/src.done $(CHECK_SRAM_MODEL)
	$(call reference_match,$(CHECKS_DIR)/reference_2_1,$(REFERENCE21_SKY130),$(REFERENCE21_IHP),build/hap21/src/tb/hap_tb.sv)
