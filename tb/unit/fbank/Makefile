# Filterbank unit tests on Verilator, with vectors from the bit-exact model.
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/fbank
VECTORS := $(BUILD)/vectors
RTL := $(addprefix $(ROOT)/rtl/,hap_fbank.sv hap_butterfly.sv hap_fft_rf.sv hap_fbank_mult.sv)
VERILATOR_FLAGS := --binary --timing --assert -j 3 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND

.PHONY: all vectors butterfly fbank clean

all: butterfly fbank

vectors: $(VECTORS)/butterfly.hex

$(VECTORS)/butterfly.hex: make_vectors.py $(ROOT)/model/hap_model.py
	python3 make_vectors.py $(VECTORS)

$(BUILD)/butterfly/tb_butterfly: tb_butterfly.sv $(RTL)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/butterfly --top-module tb_butterfly -o tb_butterfly \
	  tb_butterfly.sv $(ROOT)/rtl/hap_butterfly.sv $(ROOT)/rtl/hap_fbank_mult.sv

$(BUILD)/fbank/tb_fbank: tb_fbank.sv tb_fbank_sram.sv $(RTL)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/fbank --top-module tb_fbank -o tb_fbank \
	  tb_fbank.sv tb_fbank_sram.sv $(RTL)

butterfly: $(BUILD)/butterfly/tb_butterfly vectors
	$(BUILD)/butterfly/tb_butterfly +vectors=$(VECTORS)/butterfly.hex

fbank: $(BUILD)/fbank/tb_fbank vectors
	$(BUILD)/fbank/tb_fbank +case=$(VECTORS)/nominal
	$(BUILD)/fbank/tb_fbank +case=$(VECTORS)/random

clean:
	rm -rf $(BUILD)/butterfly $(BUILD)/fbank $(VECTORS)
