SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all synth synth-ihp eqcheck eqcheck-ihp sim early early-ihp ci-flow FORCE

all: synth synth-ihp

# STAGE KEYS
# $(call content_key,KEY,TEXT,FILES) rewrites KEY only when TEXT or the
# content of FILES changes, so a stage that depends on KEY runs again only
# then, whatever the files' dates say.
define content_key
	@mkdir -p $(dir $(1))
	@{ echo '$(2)'; sha256sum $(3); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

FORCE:

include tools/tools.mk
-include flow/layout.mk

# SYNTHESIS AND EQUIVALENCE
synth: build/hap/synth.v
synth-ihp: build/hap_ihp/synth.v
eqcheck: build/hap/eqcheck.pass
eqcheck-ihp: build/hap_ihp/eqcheck.pass

# SIGN-OFF BEFORE ROUTING
EARLY_INPUT ?= build/hap/synth.v

early: $(EARLY_INPUT)
	signoff run signoff/hap.toml --early $(EARLY_INPUT)

early-ihp: build/hap_ihp/synth.v
	signoff run signoff/hap_ihp.toml --early build/hap_ihp/synth.v

# CI
# The layout's make include names the last stage that CI reaches, with the
# netlist and layout that it leaves.
CI_LAYOUT ?=
CI_NETLIST ?= build/hap/synth.v
CI_EARLY ?= build/hap/synth.v

ci-flow: synth synth-ihp $(CI_LAYOUT)
	$(MAKE) eqcheck EQCHECK_NETLIST=$(CI_NETLIST)
	$(MAKE) early EARLY_INPUT=$(CI_EARLY)
	$(MAKE) early-ihp
