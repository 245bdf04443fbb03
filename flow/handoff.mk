# Hand-off views

HANDOFF ?= build/handoff
HANDOFF_RUN ?= $(notdir $(abspath $(FLOW_BUILD)/..))
HANDOFF_PIN_PLAN ?= flow/$(FLOW_BLOCK)/pins.csv
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
HANDOFF_BASE = $(HANDOFF)/$(FLOW_BLOCK)
HANDOFF_WORK = $(FLOW_BUILD)/handoff
WORK_BASE = $(HANDOFF_WORK)/$(FLOW_BLOCK)
HANDOFF_ENV = $(FLOW_ENV) HANDOFF=$(abspath $(HANDOFF_WORK)) SHIFT_SDC=$(abspath $(SHIFT_SDC))

# Name the commit, marked when the tree holds changes that it lacks
HANDOFF_COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null)$(shell git status --porcelain 2>/dev/null | grep -q . && echo +changes)
HANDOFF_STAMP = $(PYTHON) scripts/handoff_views.py --run '$(HANDOFF_RUN)' --commit '$(HANDOFF_COMMIT)'

# A view is written again when the content of its inputs changes, the final
# layout included, which make brings up to date first
handoff_needs = $(1) flow-sums

# Run one hand-off session and keep its log. A view that fails its check is
# removed, its handed-off copy and the manifest too, so that no stale view
# is left and the next run writes it again.
define handoff_stage
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: $(1) of $(FLOW_BLOCK), log in $(FLOW_BUILD)/$(FLOW_BLOCK)_handoff_$(1).log"
	@$(HANDOFF_ENV) $(3) $(PNR_RUN) flow/$(FLOW_BLOCK)/$(2) > $(FLOW_BUILD)/$(FLOW_BLOCK)_handoff_$(1).log 2>&1 \
		|| { rm -f $(4) $(patsubst $(WORK_BASE)%,$(HANDOFF_BASE)%,$(4)) $(HANDOFF_BASE)_manifest.txt; \
		grep '^handoff: ' $(FLOW_BUILD)/$(FLOW_BLOCK)_handoff_$(1).log; \
		grep -q '^handoff: FAIL' $(FLOW_BUILD)/$(FLOW_BLOCK)_handoff_$(1).log \
		|| tail -n 20 $(FLOW_BUILD)/$(FLOW_BLOCK)_handoff_$(1).log; exit 1; }
	@grep '^handoff: ' $(FLOW_BUILD)/$(FLOW_BLOCK)_handoff_$(1).log
endef

HANDOFF_PIN_INPUTS = $(FINAL).odb $(HANDOFF_PIN_PLAN) flow/$(FLOW_BLOCK)/handoff_pins.tcl flow/lib/pins.tcl flow/lib/handoff.tcl
HANDOFF_CORNER_INPUTS = $(FINAL).odb $(FLOW_CONSTRAINTS) flow/$(FLOW_BLOCK)/handoff.tcl \
	flow/$(FLOW_BLOCK)/handoff_read.tcl
HANDOFF_MODE_INPUTS = $(FINAL).odb $(WORK_BASE)_ss.spef $(FLOW_CONSTRAINTS) $(SHIFT_SDC) $(FLOW_SCRIPTS) \
	flow/$(FLOW_BLOCK)/handoff_sdc.tcl
HANDOFF_CLOCK_INPUTS = $(FINAL).odb $(FLOW_CONSTRAINTS) $(SHIFT_SDC) flow/$(FLOW_BLOCK)/handoff_clock.tcl \
	flow/$(FLOW_BLOCK)/handoff_read.tcl flow/lib/clock.tcl
HANDOFF_RESET_INPUTS = $(FLOW_SDC) scripts/handoff_reset_bounds.py
HANDOFF_SPARE_INPUTS = $(FINAL).odb flow/$(FLOW_BLOCK)/handoff_spares.tcl flow/lib/scan.tcl flow/lib/clock.tcl flow/lib/spares.tcl \
	flow/lib/handoff.tcl

HANDOFF_STAMPED = $(HANDOFF_BASE).v $(HANDOFF_BASE).lef $(HANDOFF_BASE)_pins.csv $(HANDOFF_BASE)_spares.csv \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BASE)_$(corner).lib $(HANDOFF_BASE)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BASE)_$(mode).sdc) $(HANDOFF_BASE)_reset_bounds.sdc \
	$(HANDOFF_BASE)_clocks.rpt
HANDOFF_VIEWS = $(HANDOFF_BASE).gds $(HANDOFF_STAMPED)

.PHONY: handoff handoff-compare handoff-notes

# List the views with their checksums
handoff: $(HANDOFF_VIEWS) handoff-compare handoff-notes
	@$(HANDOFF_STAMP) manifest --out $(HANDOFF_BASE)_manifest.txt $(HANDOFF_VIEWS)

# Check the clock figures that the integration notes quote against the clock report
handoff-notes: $(HANDOFF_BASE)_clocks.rpt
	@$(PYTHON) scripts/handoff_notes.py check --report $(HANDOFF_BASE)_clocks.rpt --notes doc/integration.rst \
		|| { rm -f $(HANDOFF_BASE)_manifest.txt; exit 1; }

# Compare every view with the released one, the GDS record by record without
# its time stamps and the others below their headers. A difference takes the
# manifest away and leaves the views to be looked at.
handoff-compare: $(HANDOFF_VIEWS) base-handoff
	@status=0; for view in $(HANDOFF_VIEWS); do \
		$(HANDOFF_STAMP) compare --release '$(BASE_RELEASE)' --base $(BASE_HANDOFF)/$$(basename $$view) $$view \
		|| status=1; done; \
	test $$status -eq 0 || { rm -f $(HANDOFF_BASE)_manifest.txt; exit 1; }

$(FLOW_SUMS)/handoff-stamp: flow-sums
	$(call flow_sum,/dev/null,$(HANDOFF_RUN) $(HANDOFF_COMMIT))

$(FLOW_SUMS)/handoff-copy: $(call handoff_needs,$(FINAL).gds $(FINAL).v)
	$(call flow_sum,$(FINAL).gds $(FINAL).v,cp)

$(FLOW_SUMS)/handoff-pins: $(call handoff_needs,$(HANDOFF_PIN_INPUTS))
	$(call flow_sum,$(HANDOFF_PIN_INPUTS),$(PNR_RUN) $(HANDOFF_ENV))

$(HANDOFF_CORNERS:%=$(FLOW_SUMS)/handoff-corner-%): $(FLOW_SUMS)/handoff-corner-%: \
		$(call handoff_needs,$(HANDOFF_CORNER_INPUTS))
	$(call flow_sum,$(HANDOFF_CORNER_INPUTS),$(PNR_RUN) $(HANDOFF_ENV) CORNER=$*)

$(HANDOFF_MODES:%=$(FLOW_SUMS)/handoff-mode-%): $(FLOW_SUMS)/handoff-mode-%: \
		$(call handoff_needs,$(HANDOFF_MODE_INPUTS)) constraints/$(FLOW_BLOCK)_%.sdc
	$(call flow_sum,$(HANDOFF_MODE_INPUTS) constraints/$(FLOW_BLOCK)_$*.sdc,$(PNR_RUN) $(HANDOFF_ENV) MODE=$*)

$(HANDOFF_CORNERS:%=$(FLOW_SUMS)/handoff-clock-%): $(FLOW_SUMS)/handoff-clock-%: \
		$(call handoff_needs,$(HANDOFF_CLOCK_INPUTS)) $(WORK_BASE)_%.spef
	$(call flow_sum,$(HANDOFF_CLOCK_INPUTS) $(WORK_BASE)_$*.spef,$(PNR_RUN) $(HANDOFF_ENV) CORNER=$*)

$(FLOW_SUMS)/handoff-reset-bounds: $(call handoff_needs,$(HANDOFF_RESET_INPUTS))
	$(call flow_sum,$(HANDOFF_RESET_INPUTS),$(PYTHON))

$(FLOW_SUMS)/handoff-spares: $(call handoff_needs,$(HANDOFF_SPARE_INPUTS))
	$(call flow_sum,$(HANDOFF_SPARE_INPUTS),$(PNR_RUN) $(HANDOFF_ENV))

# Check the pin plan as built against the plan
$(WORK_BASE)_pins.csv: $(FLOW_SUMS)/handoff-pins
	$(call handoff_stage,pins,handoff_pins.tcl,PIN_PLAN=$(abspath $(HANDOFF_PIN_PLAN)),$@)

# List the spare cells for a metal-only change, and check their placement and ties
$(WORK_BASE)_spares.csv: $(FLOW_SUMS)/handoff-spares
	$(call handoff_stage,spares,handoff_spares.tcl,,$@)

# Write each corner's parasitics and timing view in a session of its own,
# since with several corners loaded every view gets the slow delays. The
# slow corner's session writes the abstract too.
$(WORK_BASE)_%.lib $(WORK_BASE)_%.spef: $(FLOW_SUMS)/handoff-corner-%
	$(call handoff_stage,$*,handoff.tcl,CORNER=$*,$(WORK_BASE)_$*.lib $(WORK_BASE)_$*.spef \
		$(if $(filter ss,$*),$(WORK_BASE).lef))

# The abstract comes with the slow timing view
$(WORK_BASE).lef: $(WORK_BASE)_ss.lib

# Write each mode's constraints, resolved on the final layout
$(HANDOFF_MODES:%=$(WORK_BASE)_%.sdc): $(WORK_BASE)_%.sdc: $(FLOW_SUMS)/handoff-mode-%
	$(call handoff_stage,$*,handoff_sdc.tcl,MODE=$* MODE_SDC=$(abspath constraints/$(FLOW_BLOCK)_$*.sdc),$@)

# Measure the clock trees and the port hold at each corner on its own wires
$(WORK_BASE)_clocks_%.rpt: $(FLOW_SUMS)/handoff-clock-%
	$(call handoff_stage,clocks_$*,handoff_clock.tcl,CORNER=$*,$@)

$(WORK_BASE)_reset_bounds.sdc: $(FLOW_SUMS)/handoff-reset-bounds
	@mkdir -p $(HANDOFF_WORK)
	@$(PYTHON) scripts/handoff_reset_bounds.py --sdc $(FLOW_SDC) --out $@ \
		|| { rm -f $@ $(HANDOFF_BASE)_reset_bounds.sdc $(HANDOFF_BASE)_manifest.txt; exit 1; }

# Copy the layout as it is, and check the copy
$(HANDOFF_BASE).gds: $(FLOW_SUMS)/handoff-copy
	@mkdir -p $(HANDOFF)
	@cp $(FINAL).gds $@
	@cmp -s $(FINAL).gds $@ && test -s $@ || { rm -f $@; echo "handoff: FAIL, $(@F) is empty or differs"; exit 1; }
	@echo "handoff: copied $(@F), $$(stat -c %s $@) bytes"

# Give every other view a header with the run and the commit
$(HANDOFF_BASE).v: $(FLOW_SUMS)/handoff-copy $(FLOW_SUMS)/handoff-stamp
	@mkdir -p $(HANDOFF)
	@$(HANDOFF_STAMP) stamp --out $@ $(FINAL).v
	@grep -q '^module $(FLOW_BLOCK)\b' $@ || { rm -f $@; echo "handoff: FAIL, $(@F) has no module $(FLOW_BLOCK)"; exit 1; }

$(HANDOFF_BASE)_clocks.rpt: $(HANDOFF_CORNERS:%=$(WORK_BASE)_clocks_%.rpt) $(FLOW_SUMS)/handoff-stamp
	@mkdir -p $(HANDOFF)
	@$(HANDOFF_STAMP) stamp --out $@ $(foreach corner,$(HANDOFF_CORNERS),$(WORK_BASE)_clocks_$(corner).rpt)

$(filter-out $(HANDOFF_BASE).v $(HANDOFF_BASE)_clocks.rpt,$(HANDOFF_STAMPED)): $(HANDOFF_BASE)%: $(WORK_BASE)% \
		$(FLOW_SUMS)/handoff-stamp
	@mkdir -p $(HANDOFF)
	@$(HANDOFF_STAMP) stamp --out $@ $<
