# SIGN-OFF OF 3.0 BEFORE ROUTING
# The constraints of both kits on the 3.0 synthesis. Once the 3.0 layout is
# placed, EARLY3_INPUT names its DEF with the spare cells instead, since the
# scan ports that the constraints name exist only from then on.
.PHONY: early-3.0 early-ihp-3.0

EARLY3_INPUT ?= build/hap3/synth.v
EARLY3_THREADS ?= 4

early-3.0: $(EARLY3_INPUT)
	signoff run signoff/hap3.toml --early $(EARLY3_INPUT) -j $(EARLY3_THREADS)

early-ihp-3.0: build/hap3_ihp/synth.v
	signoff run signoff/hap3_ihp.toml --early build/hap3_ihp/synth.v -j $(EARLY3_THREADS)
