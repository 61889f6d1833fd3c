# RELEASE 3.0 SOURCES
# Release 3.0 is the 2.1 copy with the patches listed here, so that rtl/ and
# the earlier patches still rebuild 1.0 to 2.1. The bench, model and cases are
# those of 1.2, unchanged.
ECO3_PATCHES ?=

PATCHED3_DIR = build/hap3/src
PATCHED3_SKY130_LIST = build/hap3/files_sky130.f
PATCHED3_IHP_LIST = build/hap3/files_ihp.f

.PHONY: patch-3.0

patch-3.0: build/hap3/src.done

build/hap3/src.key: build/hap21/src.done FORCE
	@for file in $(ECO3_PATCHES); do \
		[ -f $$file ] || { echo "patch-3.0: $$file is missing"; exit 1; }; \
	done
	$(call content_key,$@,$(ECO3_PATCHES),$(ECO3_PATCHES) build/hap21/src.key eco/patch3.mk)

build/hap3/src.done: build/hap3/src.key
	rm -rf $@ $(PATCHED3_DIR)
	mkdir -p $(PATCHED3_DIR)
	cp -r $(PATCHED21_DIR)/. $(PATCHED3_DIR)/
	for file in $(ECO3_PATCHES); do \
		echo "applying $$file"; \
		patch -p1 -d $(PATCHED3_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$file || exit 1; \
	done
	sed -E 's#(^|[+ ])rtl/#\1$(PATCHED3_DIR)/rtl/#' $(PATCHED3_DIR)/rtl/files_sky130.f > $(PATCHED3_SKY130_LIST)
	sed -E 's#(^|[+ ])rtl/#\1$(PATCHED3_DIR)/rtl/#' $(PATCHED3_DIR)/rtl/files_ihp.f > $(PATCHED3_IHP_LIST)
	touch $@

# SYNTHESIS OF 3.0
# The 2.1 script at the 3.0 clock (tools/tools.mk).
build/hap3/synth.key build/hap3_ihp/synth.key: build/hap3/src.done

.PHONY: synth-3.0 synth-ihp-3.0 equiv-3.0 equiv-ihp-3.0

synth-3.0: build/hap3/synth.v
synth-ihp-3.0: build/hap3_ihp/synth.v
equiv-3.0: $(EQUIV3_PASS)
equiv-ihp-3.0: $(EQUIV3_IHP_PASS)
