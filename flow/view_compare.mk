# VIEW COMPARISON
# The block is timed inside a wrapper that brings out every port, once with
# the timing view of a corner and once flat with the netlist, that corner's
# libraries and its parasitics. Both sessions read the same wrapper
# constraints, and every port's setup and hold slack must agree.
VIEW_COMPARE_DIR = $(HANDOFF_DIR)/compare
WRAPPER_NETLIST = flow/hap_wrap.v
WRAPPER_SDCS = $(WRAPPER_SDC_func) $(WRAPPER_SDC_shift)
VIEW_SHIFT_CORNERS = $(filter ss_% ff_%,$(HANDOFF_CORNERS))

# The bound covers the view's own error. Its clk_core clock-to-output arcs
# come out up to 13 ps late at ss, and stay so with the clock slew and the
# load on table points, so the error is in the written model and not in its
# interpolation. A derate lost or counted twice on the shortest
# clock-to-output (the ring outputs at ff) moves the slack by about 45 ps,
# and a budget counted from a register clock pin by the insertion delay, so
# both stay well outside the bound.
VIEW_COMPARE_BOUND = 0.020

VIEW_COMPARE_SPEFS = $(HANDOFF_CORNERS:%=$(VIEW_COMPARE_DIR)/%.spef)
VIEW_COMPARE_FUNC = $(foreach side,view flat,$(HANDOFF_CORNERS:%=$(VIEW_COMPARE_DIR)/func.%.$(side).slacks))
VIEW_COMPARE_SHIFT = $(VIEW_SHIFT_CORNERS:%=$(VIEW_COMPARE_DIR)/shift.%.flat.slacks)
WRAPPER_SESSION = DESIGN_NAME=$(DESIGN_NAME) WRAPPER=$(WRAPPER_NETLIST) WRAPPER_NAME=hap_wrap BLOCK_INSTANCE=u_hap \
	CORNER=$(call corner_of,$*) MODE=$(call mode_of,$*) LIBS="$(call corner_libs,$(call corner_of,$*))" \
	SDC=$(WRAPPER_SDC_$(call mode_of,$*)) ASYNC_INPUTS="$(ASYNC_INPUTS)" PORT_SLACKS=$@
WRAPPER_SLACKS = sta -threads 1 -no_splash -exit flow/wrap_port_slacks.tcl
.SECONDARY: $(VIEW_COMPARE_SPEFS)

.PHONY: view-compare

view-compare: $(VIEW_COMPARE_DIR)/view_compare.rpt

$(VIEW_COMPARE_DIR)/view_compare.rpt: $(VIEW_COMPARE_FUNC) $(VIEW_COMPARE_SHIFT) flow/compare_views.py
	@grep -h '^wrap_port_slacks:' $(patsubst $(VIEW_COMPARE_DIR)/%.slacks,$(VIEW_COMPARE_DIR)/logs/%.log,$(filter %.slacks,$^))
	$(PYTHON) flow/compare_views.py --bound $(VIEW_COMPARE_BOUND) --report $@ \
		$(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) \
			$(VIEW_COMPARE_DIR)/func.$(corner).view.slacks $(VIEW_COMPARE_DIR)/func.$(corner).flat.slacks) \
		$(foreach corner,$(VIEW_SHIFT_CORNERS),--shift $(corner) $(VIEW_COMPARE_DIR)/shift.$(corner).flat.slacks)

# The views hold functional mode only.
$(VIEW_COMPARE_DIR)/%.view.slacks: $(HANDOFF_LIBS) $(SRAM_LIB) $(WRAPPER_NETLIST) $(WRAPPER_SDCS) flow/wrap_port_slacks.tcl
	$(if $(filter func,$(call mode_of,$*)),,$(error the timing views hold no mode $(call mode_of,$*)))
	mkdir -p $(@D)/logs
	$(WRAPPER_SESSION) VIEW_LIB=$(filter %_$(call corner_of,$*).lib,$(HANDOFF_LIBS)) \
		$(WRAPPER_SLACKS) > $(@D)/logs/$*.view.log 2>&1 || { tail -5 $(@D)/logs/$*.view.log; exit 1; }

$(VIEW_COMPARE_DIR)/%.flat.slacks: $(HANDOFF_DIR)/hap.v $(VIEW_COMPARE_SPEFS) $(SRAM_LIB) $(WRAPPER_NETLIST) $(WRAPPER_SDCS) \
		flow/wrap_port_slacks.tcl
	mkdir -p $(@D)/logs
	$(WRAPPER_SESSION) NETLIST=$(HANDOFF_DIR)/hap.v SPEF=$(VIEW_COMPARE_DIR)/$(call corner_of,$*).spef \
		$(WRAPPER_SLACKS) > $(@D)/logs/$*.flat.log 2>&1 || { tail -5 $(@D)/logs/$*.flat.log; exit 1; }

$(VIEW_COMPARE_DIR)/%.spef: $(HANDOFF_SPEFS) flow/scope_spef.py
	mkdir -p $(@D)
	$(PYTHON) flow/scope_spef.py $(or $(SPEF_$*),$(error no SPEF for the corner $*)) --instance u_hap --output $@

# The wrapper constraints of 3.0 are those of 2.1 at the 3.0 clock: the core
# period, half of it at the test ports, and the crossing and reset bounds of
# one core period. A line that was not rewritten stops the rule.
$(HANDOFF_DIR)/work/hap3_wrap_%.sdc: constraints/hap_wrap_%.sdc
	mkdir -p $(@D)
	sed -e 's/ -period 12\.82 / -period 10.17 /' -e 's/ -max 6\.41 / -max 5.085 /' \
		-e 's/^set_max_delay 12\.8 /set_max_delay 10.17 /' $< > $@
	! grep -nE '12\.8|6\.41' $@
