# LOCKED BENCH ON 3.0
# The locked bench runs unchanged on the 3.0 copy with the runs and clocks of
# designs/hap3.json and designs/hap3_ihp.json: in the simulator with the
# kits' models, as make sim does, and in sign-off's own bench check. The
# descriptions must name exactly the files of the 3.0 lists, so that a 3.0
# patch that adds or drops a source is seen here.
.PHONY: design-files-3.0 sim-3.0 sim-ihp-3.0 bench-3.0 bench-3.0-bad

SIM3_THREADS ?= 4
BENCH3_OUT = build/signoff/bench3

design-files-3.0: build/hap3/src.done
	$(PYTHON) ci/design_files.py designs/hap3.json=$(PATCHED3_SKY130_LIST) designs/hap3_ihp.json=$(PATCHED3_IHP_LIST)

sim-3.0: design-files-3.0
	$(PYTHON) tools/sim_runs.py designs/hap3.json build/sim3 --simulator $(SIMULATOR) --threads $(SIM3_THREADS) \
		--define FUNCTIONAL --define UNIT_DELAY= $(foreach model,$(SKY130_MODELS),--library $(model))

sim-ihp-3.0: design-files-3.0
	$(PYTHON) tools/sim_runs.py designs/hap3_ihp.json build/sim3_ihp --simulator $(SIMULATOR) --threads $(SIM3_THREADS) \
		--define FUNCTIONAL $(foreach model,$(IHP_MODELS),--library $(model))

bench-3.0: design-files-3.0
	signoff run signoff/hap3.toml --only lock,design,bench -j $(SIM3_THREADS) --out $(BENCH3_OUT)/hap3
	signoff run signoff/hap3_ihp.toml --only lock,design,bench -j $(SIM3_THREADS) --out $(BENCH3_OUT)/hap3_ihp

# BAD INPUTS
# The description of 3.0 against the 2.1 lists must fail the file check, and
# a copy of the 3.0 RTL with one receiver bit flipped, run from a copy of
# the description, must fail the workload run.
BENCH3_BAD_DIR = build/sim3_bad

bench-3.0-bad: build/hap3/src.done
	rm -rf $(BENCH3_BAD_DIR) && mkdir -p $(BENCH3_BAD_DIR)
	@if $(PYTHON) ci/design_files.py designs/hap3.json=$(PATCHED21_SKY130_LIST) > $(BENCH3_BAD_DIR)/files.txt; then \
		echo "FAIL design files bad input: the 3.0 description matched the 2.1 list"; exit 1; fi
	head -2 $(BENCH3_BAD_DIR)/files.txt
	cp -r $(PATCHED3_DIR)/rtl $(BENCH3_BAD_DIR)/rtl
	grep -qF 'rcv_data <= entry_q[{read_half_q, read_index_q}];' $(BENCH3_BAD_DIR)/rtl/hap_out_buf.sv
	sed -i 's/rcv_data <= entry_q\[{read_half_q, read_index_q}\];/rcv_data <= entry_q[{read_half_q, read_index_q}] ^ 16'"'"'h0010;/' \
		$(BENCH3_BAD_DIR)/rtl/hap_out_buf.sv
	sed 's#$(PATCHED3_DIR)/rtl/#$(BENCH3_BAD_DIR)/rtl/#' designs/hap3.json > $(BENCH3_BAD_DIR)/design.json
	@if $(PYTHON) tools/sim_runs.py $(BENCH3_BAD_DIR)/design.json $(BENCH3_BAD_DIR)/runs --only test=workload \
			--simulator $(SIMULATOR) --threads $(SIM3_THREADS) --define FUNCTIONAL --define UNIT_DELAY= \
			$(foreach model,$(SKY130_MODELS),--library $(model)); then \
		echo "FAIL locked bench bad input: the flipped receiver bit passed"; exit 1; fi
	grep -m3 'BENCH FAIL' $(BENCH3_BAD_DIR)/runs/*.log
	@echo "PASS locked bench bad input: the 2.1 lists fail the file check and the flipped bit fails the workload run"
