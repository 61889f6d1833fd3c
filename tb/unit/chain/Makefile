# Band-chain unit tests on Verilator, with vectors from the bit-exact model.
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/chain
VECTORS := $(BUILD)/vectors
CHAIN_RTL := $(addprefix $(ROOT)/rtl/,hap_chain.sv hap_bf.sv hap_fbc.sv hap_fbc_lane.sv hap_nr.sv hap_cmp.sv hap_recip.sv)
VERILATOR_FLAGS := --binary --timing --assert -j 4 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-INITIALDLY
CASES := cleared random frozen

.PHONY: all vectors recip bf cmp chain clean

all: recip bf cmp chain

vectors: $(VECTORS)/recip.hex

$(VECTORS)/recip.hex: make_vectors.py $(ROOT)/model/hap_model.py
	python3 make_vectors.py $(VECTORS)

$(BUILD)/recip/tb_recip: tb_recip.sv $(ROOT)/rtl/hap_recip.sv
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/recip --top-module tb_recip -o tb_recip $^

$(BUILD)/bf/tb_bf: tb_bf.sv $(ROOT)/rtl/hap_bf.sv $(ROOT)/rtl/hap_recip.sv
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/bf --top-module tb_bf -o tb_bf $^

$(BUILD)/cmp/tb_cmp: tb_cmp.sv $(ROOT)/rtl/hap_cmp.sv
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/cmp --top-module tb_cmp -o tb_cmp $^

$(BUILD)/chain%/tb_chain: tb_chain.sv tb_chain_mem.sv $(CHAIN_RTL)
	verilator $(VERILATOR_FLAGS) -GLANES=$* -Mdir $(BUILD)/chain$* --top-module tb_chain -o tb_chain \
	  tb_chain.sv tb_chain_mem.sv $(CHAIN_RTL)

recip: $(BUILD)/recip/tb_recip vectors
	$< +vectors=$(VECTORS)

bf: $(BUILD)/bf/tb_bf vectors
	$< +vectors=$(VECTORS)

cmp: $(BUILD)/cmp/tb_cmp vectors
	$< +vectors=$(VECTORS)

chain: $(BUILD)/chain1/tb_chain $(BUILD)/chain2/tb_chain vectors
	for lanes in 2 1; do \
	  for name in $(CASES); do \
	    $(BUILD)/chain$$lanes/tb_chain +case=$(VECTORS)/$$name || exit 1; \
	  done; \
	done

clean:
	rm -rf $(BUILD)/recip $(BUILD)/bf $(BUILD)/cmp $(BUILD)/chain1 $(BUILD)/chain2 $(VECTORS)
