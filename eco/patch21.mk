# RELEASE 2.1 SOURCES
# The module clock gates of 2.1 are one patch applied to the patched 1.2
# copy, so that rtl/ and the 1.2 patches still rebuild 1.0 to 2.0. The bench,
# model and cases are those of 1.2, unchanged.
ECO21_PATCHES ?= eco/rtl_2_1.patch

PATCHED21_DIR = build/hap21/src
PATCHED21_SKY130_LIST = build/hap21/files_sky130.f
PATCHED21_IHP_LIST = build/hap21/files_ihp.f

.PHONY: patch-2.1

patch-2.1: build/hap21/src.done

build/hap21/src.key: build/hap12/src.done FORCE
	@for file in $(ECO21_PATCHES); do \
		[ -f $$file ] || { echo "patch-2.1: $$file is missing"; exit 1; }; \
	done
	$(call content_key,$@,$(ECO21_PATCHES),$(ECO21_PATCHES) build/hap12/src.key eco/patch21.mk)

build/hap21/src.done: build/hap21/src.key
	rm -rf $@ $(PATCHED21_DIR)
	mkdir -p $(PATCHED21_DIR)
	cp -r $(PATCHED_DIR)/. $(PATCHED21_DIR)/
	for file in $(ECO21_PATCHES); do \
		echo "applying $$file"; \
		patch -p1 -d $(PATCHED21_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$file || exit 1; \
	done
	sed -E 's#(^|[+ ])rtl/#\1$(PATCHED21_DIR)/rtl/#' $(PATCHED21_DIR)/rtl/files_sky130.f > $(PATCHED21_SKY130_LIST)
	sed -E 's#(^|[+ ])rtl/#\1$(PATCHED21_DIR)/rtl/#' $(PATCHED21_DIR)/rtl/files_ihp.f > $(PATCHED21_IHP_LIST)
	touch $@

# SYNTHESIS AND EQUIVALENCE OF 2.1
# The scripts and settings of 1.2 with the 2.1 file lists and the 2.1
# synthesis script (tools/tools.mk).
build/hap21/synth.key build/hap21_ihp/synth.key: build/hap21/src.done

.PHONY: synth-2.1 synth-ihp-2.1 equiv-2.1 equiv-ihp-2.1

synth-2.1: build/hap21/synth.v
synth-ihp-2.1: build/hap21_ihp/synth.v
equiv-2.1: $(EQUIV21_PASS)
equiv-ihp-2.1: $(EQUIV21_IHP_PASS)
