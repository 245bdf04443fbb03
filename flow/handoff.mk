# Hand-off views

HANDOFF ?= build/handoff
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
HANDOFF_ENV = $(FLOW_ENV) HANDOFF=$(abspath $(HANDOFF))
HANDOFF_BASE = $(HANDOFF)/$(FLOW_BLOCK)

# Run one hand-off session and keep its log. A view that fails its check is
# removed, so that the next run writes it again.
define handoff_stage
	@mkdir -p $(HANDOFF)
	@echo "handoff: $(1) of $(FLOW_BLOCK), log in $(FLOW_BUILD)/$(FLOW_BLOCK)_handoff_$(1).log"
	@$(HANDOFF_ENV) $(3) $(PNR_RUN) flow/$(FLOW_BLOCK)/$(2) > $(FLOW_BUILD)/$(FLOW_BLOCK)_handoff_$(1).log 2>&1 \
		|| { rm -f $(4); tail -n 20 $(FLOW_BUILD)/$(FLOW_BLOCK)_handoff_$(1).log; exit 1; }
	@grep '^handoff: ' $(FLOW_BUILD)/$(FLOW_BLOCK)_handoff_$(1).log
endef

HANDOFF_CORNER_INPUTS = $(FINAL).odb $(FLOW_CONSTRAINTS) flow/$(FLOW_BLOCK)/handoff.tcl
HANDOFF_MODE_INPUTS = $(FINAL).odb $(HANDOFF_BASE)_ss.spef $(FLOW_CONSTRAINTS) $(SHIFT_SDC) $(FLOW_SCRIPTS) \
	flow/$(FLOW_BLOCK)/handoff_sdc.tcl

HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BASE)_$(corner).lib)
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BASE)_$(mode).sdc)

.PHONY: handoff

handoff: $(HANDOFF_BASE).gds $(HANDOFF_BASE).v $(HANDOFF_BASE).lef $(HANDOFF_LIBERTY) $(HANDOFF_LIBERTY:.lib=.spef) \
	$(HANDOFF_SDC)

$(FLOW_SUMS)/handoff-copy: $(FINAL).gds $(FINAL).v flow-sums
	$(call flow_sum,$(FINAL).gds $(FINAL).v,cp)

$(HANDOFF_CORNERS:%=$(FLOW_SUMS)/handoff-corner-%): $(FLOW_SUMS)/handoff-corner-%: $(HANDOFF_CORNER_INPUTS) flow-sums
	$(call flow_sum,$(HANDOFF_CORNER_INPUTS),$(PNR_RUN) $(HANDOFF_ENV) CORNER=$*)

$(HANDOFF_MODES:%=$(FLOW_SUMS)/handoff-mode-%): $(FLOW_SUMS)/handoff-mode-%: $(HANDOFF_MODE_INPUTS) \
		constraints/$(FLOW_BLOCK)_%.sdc flow-sums
	$(call flow_sum,$(HANDOFF_MODE_INPUTS) constraints/$(FLOW_BLOCK)_$*.sdc,$(PNR_RUN) $(HANDOFF_ENV) MODE=$*)

# Copy the layout and the netlist as they are, and check the copies
$(HANDOFF_BASE).gds: $(FLOW_SUMS)/handoff-copy
	@mkdir -p $(HANDOFF)
	@cp $(FINAL).gds $@
	@cmp -s $(FINAL).gds $@ && test -s $@ || { rm -f $@; echo "handoff: FAIL, $(@F) is empty or differs"; exit 1; }
	@echo "handoff: copied $(@F), $$(stat -c %s $@) bytes"

$(HANDOFF_BASE).v: $(FLOW_SUMS)/handoff-copy
	@mkdir -p $(HANDOFF)
	@cp $(FINAL).v $@
	@grep -q '^module $(FLOW_BLOCK)\b' $@ || { rm -f $@; echo "handoff: FAIL, $(@F) has no module $(FLOW_BLOCK)"; exit 1; }
	@echo "handoff: copied $(@F), $$(stat -c %s $@) bytes"

# Write each corner's parasitics and timing view in a session of its own,
# since with several corners loaded every view gets the slow delays. The
# slow corner's session writes the abstract too.
$(HANDOFF_BASE)_%.lib $(HANDOFF_BASE)_%.spef: $(FLOW_SUMS)/handoff-corner-%
	$(call handoff_stage,$*,handoff.tcl,CORNER=$*,$(HANDOFF_BASE)_$*.lib $(HANDOFF_BASE)_$*.spef \
		$(if $(filter ss,$*),$(HANDOFF_BASE).lef))

# The abstract comes with the slow timing view
$(HANDOFF_BASE).lef: $(HANDOFF_BASE)_ss.lib

# Write each mode's constraints, resolved on the final layout
$(HANDOFF_SDC): $(HANDOFF_BASE)_%.sdc: $(FLOW_SUMS)/handoff-mode-%
	$(call handoff_stage,$*,handoff_sdc.tcl,MODE=$* MODE_SDC=$(abspath constraints/$(FLOW_BLOCK)_$*.sdc),$@)
