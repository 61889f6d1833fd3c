SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all synth synth-ihp eqcheck eqcheck-ihp sim sim-ihp early early-ihp ci ci-flow FORCE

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
# ci runs every CI step in parallel lanes and sums them up. ci-flow is the
# same flow in one sequence: the layout's make include names the last stage
# that CI reaches, with the netlist and layout that it leaves.
ci:
	bash ci/checks.sh

CI_LAYOUT ?=
CI_NETLIST ?= build/hap/synth.v
CI_EARLY ?= build/hap/synth.v

ci-flow: synth synth-ihp $(CI_LAYOUT)
	$(MAKE) eqcheck EQCHECK_NETLIST=$(CI_NETLIST)
	$(MAKE) early EARLY_INPUT=$(CI_EARLY)
	$(MAKE) early-ihp
