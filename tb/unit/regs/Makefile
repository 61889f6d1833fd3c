# Unit test of the 1.2 receiver-clip flag in the register block, on Verilator.
# The 1.2 register block comes from a copy of rtl/ with eco/rtl_1_2.patch applied,
# unless RTL12 names a patched copy already made.
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/regs12
RTL12 ?= $(BUILD)/src/rtl
VERILATOR_FLAGS := --binary --timing --assert -j 4 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND

.PHONY: all run clear-wins clean

all: run clear-wins

$(BUILD)/src/rtl/hap_regs.sv: $(ROOT)/eco/rtl_1_2.patch $(wildcard $(ROOT)/rtl/*.sv)
	rm -rf $(BUILD)/src
	mkdir -p $(BUILD)/src
	cp -r $(ROOT)/rtl $(BUILD)/src/rtl
	patch -p1 -s -d $(BUILD)/src < $(ROOT)/eco/rtl_1_2.patch

# A copy of the patched block in which a clear in the cycle of a clip wins. The
# bench must fail on it.
$(BUILD)/clear_wins/hap_regs.sv: $(RTL12)/hap_regs.sv
	mkdir -p $(@D)
	sed 's/end else if (rcv_clip) begin/end else if (rcv_clip \&\& !clip_clear) begin/' $< > $@
	grep -q 'rcv_clip && !clip_clear' $@

$(BUILD)/%/tb_regs_clip: tb_regs_clip.sv
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) -Mdir $(@D) --top-module tb_regs_clip -o tb_regs_clip $^

$(BUILD)/patched/tb_regs_clip: $(RTL12)/hap_regs.sv $(RTL12)/hap_sync.sv
$(BUILD)/clear_wins/tb_regs_clip: $(BUILD)/clear_wins/hap_regs.sv $(RTL12)/hap_sync.sv

# Verilator prints its own summary after the bench's verdict.
run: $(BUILD)/patched/tb_regs_clip
	$< | tee $(BUILD)/patched.log
	grep -qx 'BENCH PASS' $(BUILD)/patched.log
	! grep -q 'BENCH FAIL' $(BUILD)/patched.log

clear-wins: $(BUILD)/clear_wins/tb_regs_clip
	$< > $(BUILD)/clear_wins.log || true
	grep 'BENCH FAIL' $(BUILD)/clear_wins.log
	! grep -qx 'BENCH PASS' $(BUILD)/clear_wins.log

clean:
	rm -rf $(BUILD)
