# RELEASE 3.0 IHP REFERENCE
.PHONY: timing-ihp-3.0 timing-ihp-3.0-bad check-reference-3.0 check-reference-3.0-bad

# REFERENCE TIMING
# The 3.0 reference is timed with the 3.0 functional constraints alone, as
# 2.1's, so setup at slow 1.08 V 125 C is judged at 10.17 ns.
IHP3_TIMING_SDC = constraints/hap3_func.sdc

timing-ihp-3.0: build/hap3_ihp/timing.rpt
	@cat $<

build/hap3_ihp/timing.rpt: build/hap3_ihp/synth.v $(IHP3_TIMING_SDC) constraints/hap_func.sdc /opt/signoff/sdc.tcl flow/time_reference.tcl
	NETLIST=$< SDC_FILE=$(IHP3_TIMING_SDC) SLOW_LIBS="$(IHP_LIBS)" FAST_LIBS="$(IHP_FAST_LIBS)" \
		sta -no_splash -exit flow/time_reference.tcl > $@ || { cat $@; exit 1; }

# The same netlist with clk_core at 7.5 ns, shorter than the 3.0 period by
# more than its slack, must fail setup, so the report is known to judge the
# period that the constraints give.
IHP3_TIMING_BAD_DIR = build/hap3_ihp/timing_bad
IHP3_TIMING_BAD_PERIOD = 7.5

timing-ihp-3.0-bad: build/hap3_ihp/synth.v $(IHP3_TIMING_SDC)
	rm -rf $(IHP3_TIMING_BAD_DIR) && mkdir -p $(IHP3_TIMING_BAD_DIR)
	{ echo "set core_period $(IHP3_TIMING_BAD_PERIOD)"; echo "set crossing_bound $(IHP3_TIMING_BAD_PERIOD)"; \
		echo "source $(CURDIR)/constraints/hap_func.sdc"; } > $(IHP3_TIMING_BAD_DIR)/short.sdc
	@NETLIST=$< SDC_FILE=$(IHP3_TIMING_BAD_DIR)/short.sdc SLOW_LIBS="$(IHP_LIBS)" FAST_LIBS="$(IHP_FAST_LIBS)" \
		sta -no_splash -exit flow/time_reference.tcl > $(IHP3_TIMING_BAD_DIR)/timing.rpt; status=$$?; \
	head -12 $(IHP3_TIMING_BAD_DIR)/timing.rpt; tail -1 $(IHP3_TIMING_BAD_DIR)/timing.rpt; \
	if [ $$status -ne 0 ] && grep -q '^TIMING FAIL: slow setup' $(IHP3_TIMING_BAD_DIR)/timing.rpt; then \
		echo "PASS reference timing bad input: setup fails at $(IHP3_TIMING_BAD_PERIOD) ns"; \
	else \
		echo "FAIL reference timing bad input: no setup failure at $(IHP3_TIMING_BAD_PERIOD) ns (exit $$status)"; exit 1; \
	fi

# REFERENCE MATCH
# The sky130 and IHP 3.0 netlists run the workload of the 3.0 copy's
# testbench and cases at 10.17 ns, and their receiver streams must be equal.
# REFERENCE3_SKY130 can name the 3.0 layout's netlist instead.
REFERENCE3_SKY130 ?= build/hap3/synth.v
REFERENCE3_IHP ?= build/hap3_ihp/synth.v
REFERENCE3_OPTIONS = --period-ns 10.17

check-reference-3.0 check-reference-3.0-bad: CHECK_PLUSARGS = --plusarg +cases=build/hap3/src/tests/cases

check-reference-3.0: build/hap3/src.done $(CHECK_SRAM_MODEL)
	$(call reference_match,$(CHECKS_DIR)/reference_3_0,$(REFERENCE3_SKY130),$(REFERENCE3_IHP),build/hap3/src/tb/hap_tb.sv) \
		$(REFERENCE3_OPTIONS)

# CROSSED OUTPUT BITS
# A copy of the IHP netlist with the nets of rcv_data bits 3 and 4 swapped
# throughout, so only the port wiring differs, must fail the match.
REFERENCE3_BAD_DIR = $(CHECKS_DIR)/reference_3_0_bad

check-reference-3.0-bad: build/hap3/src.done $(CHECK_SRAM_MODEL)
	rm -rf $(REFERENCE3_BAD_DIR) && mkdir -p $(REFERENCE3_BAD_DIR)
	sed -e 's/rcv_data\[3\]/rcv_data_swap/g' -e 's/rcv_data\[4\]/rcv_data[3]/g' -e 's/rcv_data_swap/rcv_data[4]/g' \
		$(REFERENCE3_IHP) > $(REFERENCE3_BAD_DIR)/crossed.v
	! cmp -s $(REFERENCE3_IHP) $(REFERENCE3_BAD_DIR)/crossed.v
	@if $(call reference_match,$(REFERENCE3_BAD_DIR),$(REFERENCE3_SKY130),$(REFERENCE3_BAD_DIR)/crossed.v,build/hap3/src/tb/hap_tb.sv) \
			$(REFERENCE3_OPTIONS) > $(REFERENCE3_BAD_DIR)/verdict.txt; then \
		cat $(REFERENCE3_BAD_DIR)/verdict.txt; echo "FAIL reference bad input: the crossed netlist matched"; exit 1; \
	fi; \
	cat $(REFERENCE3_BAD_DIR)/verdict.txt; \
	if grep -q '^FAIL reference: .* receiver samples differ' $(REFERENCE3_BAD_DIR)/verdict.txt; then \
		echo "PASS reference bad input: the crossed netlist fails the match"; \
	else \
		echo "FAIL reference bad input: the check failed for another reason"; exit 1; \
	fi
