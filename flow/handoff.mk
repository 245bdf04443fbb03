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

# Run a check on a planted copy, where it must fail with COUNT lines that
# match PATTERN. A check that passes its planted copy cannot be trusted, so
# the files that it passed are removed with the manifest.
# $(call handoff_must_fail,NAME,COMMAND,PATTERN,COUNT[,FILES])
HANDOFF_PLANTED = $(HANDOFF_WORK)/planted
define handoff_must_fail
	@$(2) > $(HANDOFF_PLANTED)/$(1).txt 2>&1; status=$$?; \
	if test $$status -eq 0 || test $$(grep -cE '$(3)' $(HANDOFF_PLANTED)/$(1).txt) -ne $(4); then \
		cat $(HANDOFF_PLANTED)/$(1).txt; rm -f $(5) $(HANDOFF_BASE)_manifest.txt; \
		echo "handoff: FAIL, the $(1) check does not fail its planted copy"; exit 1; fi
	@grep -E '$(3)' $(HANDOFF_PLANTED)/$(1).txt | sed -E 's/^handoff: (FAIL, )?/handoff: failed as it must, /'
endef

# Timing views: func mode at each corner keeps its names, shift mode is new
HANDOFF_VIEW_STEMS = $(HANDOFF_CORNERS) $(HANDOFF_CORNERS:%=shift_%)
view_corner = $(lastword $(subst _, ,$(1)))
view_mode = $(if $(filter shift_%,$(1)),shift,func)

# The steps of one view: the block's port timing at its own drive and loads
# and at two others, the wrapper, the model's port timing in it, the model
# with its clock-to-output arcs and its checks' slew dependence derated as
# the block is, the same model with each port's arcs moved to the block's
# timing where it is most optimistic, and the checks of that view at each
# drive and load, which fail where it is more than 1 ps optimistic.
# The fast func view is also planted with faults that the check must fail.
# $(call handoff_view,STEM,CORNER,MODE)
define handoff_view
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $(WORK_BASE)_$(1).lib
	$(call handoff_stage,ports_$(1),handoff_ports.tcl,CORNER=$(2) MODE=$(3) \
		MODE_SDC=$(abspath constraints/$(FLOW_BLOCK)_$(3).sdc) PORT_TABLE=$(abspath $(WORK_BASE)_$(1)_block.txt),)
	$(call handoff_block_elsewhere,$(1),$(2),$(3),$(word 1,$(HANDOFF_ELSEWHERE)))
	$(call handoff_block_elsewhere,$(1),$(2),$(3),$(word 2,$(HANDOFF_ELSEWHERE)))
	@$(PYTHON) scripts/handoff_validate.py wrapper --netlist $(FINAL).v --sdc $(WORK_BASE)_$(3).sdc \
		--block $(WORK_BASE)_$(1)_block.txt --out-netlist $(WORK_BASE)_$(1)_wrapper.v \
		--out-sdc $(WORK_BASE)_$(1)_wrapper.sdc --out-plant $(WORK_BASE)_$(1)_plant.sdc
	$(call handoff_wrapped,$(1),$(2),$(3),$(WORK_BASE)_$(1)_model.lib,model)
	@$(PYTHON) scripts/handoff_validate.py compare --block $(WORK_BASE)_$(1)_block.txt \
		--view $(WORK_BASE)_$(1)_model_ports.txt --corner $(call upper,$(2)) --mode $(3) \
		--label "the model writer's view" $(if $(filter func,$(3)),--planted) --informative
	@$(PYTHON) scripts/handoff_validate.py derate --model $(WORK_BASE)_$(1)_model.lib --sdc $(WORK_BASE)_$(3).sdc \
		--out $(WORK_BASE)_$(1)_derated.lib
	$(call handoff_wrapped,$(1),$(2),$(3),$(WORK_BASE)_$(1)_derated.lib,derated)
	$(call handoff_wrapped_elsewhere,$(1),$(2),$(3),$(WORK_BASE)_$(1)_derated.lib,derated,$(word 1,$(HANDOFF_ELSEWHERE)))
	$(call handoff_wrapped_elsewhere,$(1),$(2),$(3),$(WORK_BASE)_$(1)_derated.lib,derated,$(word 2,$(HANDOFF_ELSEWHERE)))
	@$(PYTHON) scripts/handoff_validate.py calibrate --model $(WORK_BASE)_$(1)_derated.lib \
		--block $(WORK_BASE)_$(1)_block.txt --view $(WORK_BASE)_$(1)_derated_ports.txt \
		$(foreach environment,$(HANDOFF_ELSEWHERE),$(call calibrate_elsewhere,$(1),$(environment))) \
		--sdc $(WORK_BASE)_$(3).sdc --out $(WORK_BASE)_$(1).lib.new
	$(call handoff_wrapped,$(1),$(2),$(3),$(WORK_BASE)_$(1).lib.new,view)
	@$(PYTHON) scripts/handoff_validate.py compare --block $(WORK_BASE)_$(1)_block.txt \
		--view $(WORK_BASE)_$(1)_view_ports.txt --corner $(call upper,$(2)) --mode $(3) --planted \
		> $(WORK_BASE)_$(1)_check.txt; status=$$?; cat $(WORK_BASE)_$(1)_check.txt; test $$status -eq 0 \
		|| { rm -f $(WORK_BASE)_$(1).lib.new $(HANDOFF_BASE)_$(1).lib $(HANDOFF_BASE)_manifest.txt; exit 1; }
	$(if $(filter ff,$(2)),$(if $(filter func,$(3)),$(call handoff_planted,$(1),$(2),$(3))))
	$(call handoff_elsewhere,$(1),$(2),$(3),$(word 1,$(HANDOFF_ELSEWHERE)))
	$(call handoff_elsewhere,$(1),$(2),$(3),$(word 2,$(HANDOFF_ELSEWHERE)))
	@mv -f $(WORK_BASE)_$(1).lib.new $(WORK_BASE)_$(1).lib
endef

# Away from the block's own drive and loads, the views are compared with the
# block driven and loaded the same way, and fail as they do at its own.
# $(call handoff_elsewhere,STEM,CORNER,MODE,DRIVE:LOAD)
HANDOFF_ELSEWHERE = BUFx2_ASAP7_75t_R:20 BUFx12f_ASAP7_75t_R:1
define handoff_elsewhere
	$(call handoff_wrapped_elsewhere,$(1),$(2),$(3),$(WORK_BASE)_$(1).lib.new,view,$(4))
	@$(PYTHON) scripts/handoff_validate.py compare --block $(WORK_BASE)_$(1)_block_$(subst :,_,$(4)).txt \
		--view $(WORK_BASE)_$(1)_view_$(subst :,_,$(4))_ports.txt --corner $(call upper,$(2)) --mode $(3) \
		--label "inputs driven by $(word 1,$(subst :, ,$(4))), outputs loaded with $(word 2,$(subst :, ,$(4))) fF" \
		> $(WORK_BASE)_$(1)_check_$(subst :,_,$(4)).txt; status=$$?; \
		grep -E 'optimistic|every one|FAIL' $(WORK_BASE)_$(1)_check_$(subst :,_,$(4)).txt; test $$status -eq 0 \
		|| { rm -f $(WORK_BASE)_$(1).lib.new $(HANDOFF_BASE)_$(1).lib $(HANDOFF_BASE)_manifest.txt; exit 1; }
endef
port_environment = PORT_DRIVE=$(word 1,$(subst :, ,$(1))) PORT_LOAD=$(word 2,$(subst :, ,$(1)))

# The block's port timing at another drive and load: $(call handoff_block_elsewhere,STEM,CORNER,MODE,DRIVE:LOAD)
define handoff_block_elsewhere
	$(call handoff_stage,ports_$(1)_$(subst :,_,$(4)),handoff_ports.tcl,CORNER=$(2) MODE=$(3) \
		MODE_SDC=$(abspath constraints/$(FLOW_BLOCK)_$(3).sdc) $(call port_environment,$(4)) \
		PORT_TABLE=$(abspath $(WORK_BASE)_$(1)_block_$(subst :,_,$(4)).txt),)
endef

# Time a view in the wrapper at another drive and load:
# $(call handoff_wrapped_elsewhere,STEM,CORNER,MODE,VIEW,NAME,DRIVE:LOAD)
handoff_wrapped_elsewhere = $(call handoff_wrapped,$(1),$(2),$(3),$(4),$(5)_$(subst :,_,$(6)),,$(call port_environment,$(6)))
calibrate_elsewhere = --elsewhere $(WORK_BASE)_$(1)_block_$(subst :,_,$(2)).txt \
	$(WORK_BASE)_$(1)_derated_$(subst :,_,$(2))_ports.txt

# Time a view in the wrapper: $(call handoff_wrapped,STEM,CORNER,MODE,VIEW,NAME[,RESET_BOUNDS[,ENVIRONMENT]])
define handoff_wrapped
	$(call handoff_stage,$(5)_$(1),handoff_view.tcl,CORNER=$(2) MODE=$(3) VIEW=$(abspath $(4)) $(7) \
		WRAPPER=$(abspath $(WORK_BASE)_$(1)_wrapper.v) WRAPPER_SDC=$(abspath $(WORK_BASE)_$(1)_wrapper.sdc) \
		RESET_BOUNDS=$(if $(filter func,$(3)),$(abspath $(or $(6),$(WORK_BASE)_reset_bounds.sdc))) \
		PLANT_SDC=$(abspath $(WORK_BASE)_$(1)_plant.sdc) PORT_TABLE=$(abspath $(WORK_BASE)_$(1)_$(5)_ports.txt),)
endef

# The check must fail on a view with the hold arc of the design review's case
# lowered by 10 ps, and with reset bounds 2 ps looser than the block's
HANDOFF_PLANTED_PORT = ifft_rx_c0_exp[3]
define handoff_planted
	@$(PYTHON) scripts/handoff_validate.py plant --model $(WORK_BASE)_$(1).lib.new --port '$(HANDOFF_PLANTED_PORT)' \
		--check hold --by -10 --out $(WORK_BASE)_$(1)_planted.lib
	@$(PYTHON) scripts/handoff_validate.py plant --bounds $(WORK_BASE)_reset_bounds.sdc --by 2 \
		--out $(WORK_BASE)_$(1)_planted_bounds.sdc
	$(call handoff_wrapped,$(1),$(2),$(3),$(WORK_BASE)_$(1)_planted.lib,planted,$(WORK_BASE)_$(1)_planted_bounds.sdc)
	@if $(PYTHON) scripts/handoff_validate.py compare --block $(WORK_BASE)_$(1)_block.txt \
		--view $(WORK_BASE)_$(1)_planted_ports.txt --corner $(call upper,$(2)) --mode $(3) --planted \
		--label "planted" > $(WORK_BASE)_$(1)_planted.txt \
		|| ! grep -qF 'hold at $(HANDOFF_PLANTED_PORT) is' $(WORK_BASE)_$(1)_planted.txt \
		|| test $$(grep -c 'meets timing through the view' $(WORK_BASE)_$(1)_planted.txt) -ne 4; then \
		cat $(WORK_BASE)_$(1)_planted.txt; rm -f $(WORK_BASE)_$(1).lib.new $(HANDOFF_BASE)_manifest.txt; \
		echo "handoff: FAIL, the check does not fail the planted hold arc and each planted reset bound"; exit 1; fi
	@grep -E 'optimistic|FAIL' $(WORK_BASE)_$(1)_planted.txt | sed 's/handoff: FAIL, /handoff: failed as it must, /'
endef
upper = $(shell echo $(1) | tr a-z A-Z)

HANDOFF_PIN_INPUTS = $(FINAL).odb $(HANDOFF_PIN_PLAN) flow/$(FLOW_BLOCK)/handoff_pins.tcl flow/$(FLOW_BLOCK)/handoff_layout.tcl \
	flow/lib/pins.tcl flow/lib/handoff.tcl $(HANDOFF_SWAPPED_PLAN)
HANDOFF_CORNER_INPUTS = $(FINAL).odb $(FLOW_CONSTRAINTS) flow/$(FLOW_BLOCK)/handoff.tcl \
	flow/$(FLOW_BLOCK)/handoff_read.tcl
HANDOFF_MODE_INPUTS = $(FINAL).odb $(WORK_BASE)_ss.spef $(FLOW_CONSTRAINTS) $(SHIFT_SDC) $(FLOW_SCRIPTS) \
	flow/$(FLOW_BLOCK)/handoff_sdc.tcl
HANDOFF_CLOCK_INPUTS = $(FINAL).odb $(FLOW_CONSTRAINTS) $(SHIFT_SDC) flow/$(FLOW_BLOCK)/handoff_clock.tcl \
	flow/$(FLOW_BLOCK)/handoff_read.tcl flow/lib/clock.tcl
HANDOFF_MODEL_INPUTS = $(FINAL).odb $(FLOW_CONSTRAINTS) $(SHIFT_SDC) flow/$(FLOW_BLOCK)/handoff_model.tcl \
	flow/$(FLOW_BLOCK)/handoff_read.tcl
HANDOFF_CHECK_INPUTS = $(FINAL).odb $(FINAL).v $(FLOW_CONSTRAINTS) $(SHIFT_SDC) flow/$(FLOW_BLOCK)/handoff_ports.tcl \
	flow/$(FLOW_BLOCK)/handoff_view.tcl flow/$(FLOW_BLOCK)/handoff_timing.tcl flow/$(FLOW_BLOCK)/handoff_read.tcl \
	flow/lib/checks.tcl scripts/handoff_validate.py
HANDOFF_RESET_INPUTS = $(FLOW_SDC) scripts/handoff_reset_bounds.py
HANDOFF_SPARE_INPUTS = $(FINAL).odb flow/$(FLOW_BLOCK)/handoff_spares.tcl flow/$(FLOW_BLOCK)/handoff_layout.tcl \
	flow/lib/scan.tcl flow/lib/clock.tcl flow/lib/spares.tcl flow/lib/handoff.tcl scripts/plant_spare.tcl
HANDOFF_CHAIN_INPUTS = $(FINAL).odb flow/$(FLOW_BLOCK)/handoff_chains.tcl flow/$(FLOW_BLOCK)/handoff_layout.tcl \
	flow/lib/scan.tcl flow/lib/handoff.tcl

HANDOFF_STAMPED = $(HANDOFF_BASE).v $(HANDOFF_BASE).lef $(HANDOFF_BASE)_pins.csv $(HANDOFF_BASE)_spares.csv \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BASE)_$(corner).lib $(HANDOFF_BASE)_$(corner).spef) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BASE)_shift_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BASE)_$(mode).sdc) $(HANDOFF_BASE)_reset_bounds.sdc \
	$(HANDOFF_BASE)_clocks.rpt $(HANDOFF_BASE)_scan_chains.txt
HANDOFF_VIEWS = $(HANDOFF_BASE).gds $(HANDOFF_STAMPED)

# Register file models, as the gate simulations read them
HANDOFF_MODEL_SOURCES := $(shell $(PYTHON) -B -c 'import sys; sys.path[:0] = ["scripts"]; import simulation; \
	print(*simulation.MACRO_MODELS)')
HANDOFF_MODELS = $(addprefix $(HANDOFF)/,$(notdir $(HANDOFF_MODEL_SOURCES)))
HANDOFF_VIEWS += $(HANDOFF_MODELS)

.PHONY: handoff handoff-compare handoff-previous handoff-notes handoff-models handoff-chains

# List the views with their checksums
handoff: history $(HANDOFF_VIEWS) handoff-compare handoff-previous handoff-notes handoff-models handoff-chains
	@$(HANDOFF_STAMP) manifest --out $(HANDOFF_BASE)_manifest.txt $(HANDOFF_VIEWS)

# Check the chain list against a scan shift simulation of the final netlist
handoff-chains: $(HANDOFF_BASE)_scan_chains.txt
	@$(MAKE) --no-print-directory scan-shift || { rm -f $(HANDOFF_BASE)_manifest.txt; exit 1; }

# Check each handed-off model below its header against the one that the gate
# simulations read, and copies of the models with the write mask dropped from one
HANDOFF_PLANTED_MODELS = $(addprefix $(HANDOFF_PLANTED)/,$(notdir $(HANDOFF_MODELS)))
handoff-models: $(HANDOFF_MODELS)
	@$(HANDOFF_STAMP) models $(HANDOFF_MODELS) || { rm -f $(HANDOFF_BASE)_manifest.txt; exit 1; }
	@mkdir -p $(HANDOFF_PLANTED) && cp $(HANDOFF_MODELS) $(HANDOFF_PLANTED)/
	@sed -i 's/(wdata_in & wmask_in) | (memory\[waddr_in\] & ~wmask_in)/wdata_in/' \
		$(HANDOFF_PLANTED)/fakeregfile_64x64.sv
	$(call handoff_must_fail,models,$(HANDOFF_STAMP) models $(HANDOFF_PLANTED_MODELS),line [0-9]+ differs from,1)

# Check the figures that the integration notes quote against the clock report
# and the func view checks. Each check's output is left beside its view. A
# copy of the notes with the first insertion delay and the first fall after a
# reset 0.1 ps higher must fail.
HANDOFF_NOTES_CHECKS = $(WORK_BASE)_ss_check.txt $(WORK_BASE)_ff_check.txt
HANDOFF_NOTES_CHECK = $(PYTHON) scripts/handoff_notes.py check --report $(HANDOFF_BASE)_clocks.rpt \
	--view-checks $(HANDOFF_NOTES_CHECKS) --notes
handoff-notes: $(HANDOFF_BASE)_clocks.rpt $(HANDOFF_NOTES_CHECKS:_check.txt=.lib)
	@$(HANDOFF_NOTES_CHECK) doc/integration.rst || { rm -f $(HANDOFF_BASE)_manifest.txt; exit 1; }
	@mkdir -p $(HANDOFF_PLANTED)
	@awk '/^     - [0-9]+\.[0-9] \(/ && !mean++ || /^     - [0-9]+\.[0-9] to / && !fall++ { \
		sub(/- [0-9.]+ /, "- " sprintf("%.1f", $$2 + 0.1) " ") } 1' doc/integration.rst \
		> $(HANDOFF_PLANTED)/integration.rst
	$(call handoff_must_fail,notes,$(HANDOFF_NOTES_CHECK) $(HANDOFF_PLANTED)/integration.rst,at SS: notes ,2)

# Compare every view with the released one, the GDS record by record without
# its time stamps and the others below their headers. A difference takes the
# manifest away and leaves the views to be looked at. A copy of the func
# constraints with a clk_core period of 950 ps must fail, and so must a copy
# of the GDS with the last y coordinate of its last shape changed, 13 bytes
# from the end, before ENDEL, ENDSTR and ENDLIB. The constraints may differ in
# their reference pins alone, so the same copy of the func constraints must
# fail that compare too, and so must a copy of the shift constraints with one
# port budget moved by 1 ps and given another reference pin.
HANDOFF_COMPARE = $(HANDOFF_STAMP) compare --release '$(BASE_RELEASE)'
HANDOFF_PLANTED_SDC = $(HANDOFF_PLANTED)/$(FLOW_BLOCK)_func.sdc
HANDOFF_PLANTED_BUDGET = $(HANDOFF_PLANTED)/$(FLOW_BLOCK)_shift.sdc
HANDOFF_PLANTED_GDS = $(HANDOFF_PLANTED)/$(FLOW_BLOCK).gds
handoff-compare: $(HANDOFF_VIEWS) base-handoff
	@status=0; $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_COMPARE) \
		--base $(BASE_HANDOFF)/$(notdir $(view)) $(call handoff_reason,$(view)) $(view) || status=1;) \
	test $$status -eq 0 || { rm -f $(HANDOFF_BASE)_manifest.txt; exit 1; }
	@mkdir -p $(HANDOFF_PLANTED)
	@sed 's/^\(create_clock -name clk_core -period \)[0-9.]*/\1950.0000/' $(HANDOFF_BASE)_func.sdc \
		> $(HANDOFF_PLANTED_SDC)
	$(call handoff_must_fail,compare_sdc,$(HANDOFF_COMPARE) --base $(BASE_HANDOFF)/$(notdir $(HANDOFF_PLANTED_SDC)) \
		$(HANDOFF_PLANTED_SDC),differs from .* from line [0-9]+$$,1)
	$(call handoff_must_fail,compare_sdc_line,$(HANDOFF_COMPARE) --base $(BASE_HANDOFF)/$(notdir $(HANDOFF_PLANTED_SDC)) \
		$(call eco_reason,$(HANDOFF_BASE)_func.sdc) $(HANDOFF_PLANTED_SDC),outside the reference pins from line [0-9]+$$,1)
	@awk '/ -reference_pin / && !planted++ { $$2 = sprintf("%.4f", $$2 + 1); \
		sub(/-reference_pin \[get_pins \{[^}]*\}\]/, "-reference_pin [get_pins {planted/CLK}]") } 1' \
		$(HANDOFF_BASE)_shift.sdc > $(HANDOFF_PLANTED_BUDGET)
	$(call handoff_must_fail,compare_sdc_budget,$(HANDOFF_COMPARE) --base $(BASE_HANDOFF)/$(notdir $(HANDOFF_PLANTED_BUDGET)) \
		$(call eco_reason,$(HANDOFF_BASE)_shift.sdc) $(HANDOFF_PLANTED_BUDGET),outside the reference pins from line [0-9]+$$,1)
	@cp $(HANDOFF_BASE).gds $(HANDOFF_PLANTED_GDS)
	@offset=$$(( $$(stat -c %s $(HANDOFF_PLANTED_GDS)) - 13 )); \
		tail -c 13 $(HANDOFF_PLANTED_GDS) | head -c 1 | LC_ALL=C tr '\000-\377' '\001-\377\000' \
		| dd of=$(HANDOFF_PLANTED_GDS) bs=1 seek=$$offset conv=notrunc status=none
	$(call handoff_must_fail,compare_gds,$(HANDOFF_COMPARE) --base $(BASE_HANDOFF)/$(notdir $(HANDOFF_PLANTED_GDS)) \
		$(HANDOFF_PLANTED_GDS),XY in structure,1)

# Compare every view with the last release's as well, where none may
# differ, and list them for the run record. The copy of the func constraints
# with a clk_core period of 950 ps must fail this compare too.
HANDOFF_PREVIOUS_TALLY = $(HANDOFF_WORK)/previous_compare.txt
HANDOFF_PLANTED_PREVIOUS = $(HANDOFF_PLANTED)/previous/$(FLOW_BLOCK)_func.sdc
handoff-previous: $(HANDOFF_VIEWS) previous-handoff
	@rm -f $(HANDOFF_PREVIOUS_TALLY)
	@status=0; $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_STAMP) compare --release '$(PREVIOUS_RELEASE)' \
		--base $(PREVIOUS_HANDOFF)/$(notdir $(view)) --tally $(HANDOFF_PREVIOUS_TALLY) $(view) || status=1;) \
	test $$status -eq 0 || { rm -f $(HANDOFF_BASE)_manifest.txt; exit 1; }
	@$(HANDOFF_STAMP) summary --release '$(PREVIOUS_RELEASE)' $(HANDOFF_PREVIOUS_TALLY) \
		|| { rm -f $(HANDOFF_BASE)_manifest.txt; exit 1; }
	@mkdir -p $(dir $(HANDOFF_PLANTED_PREVIOUS))
	@sed 's/^\(create_clock -name clk_core -period \)[0-9.]*/\1950.0000/' $(HANDOFF_BASE)_func.sdc \
		> $(HANDOFF_PLANTED_PREVIOUS)
	$(call handoff_must_fail,compare_previous,$(HANDOFF_STAMP) compare --release '$(PREVIOUS_RELEASE)' \
		--base $(PREVIOUS_HANDOFF)/$(notdir $(HANDOFF_PLANTED_PREVIOUS)) $(HANDOFF_PLANTED_PREVIOUS),$\
		differs from .* from line [0-9]+$$,1)

# The views that releases 1.3 to 1.8 change or add against release 1.2, and why
HANDOFF_NEW = $(HANDOFF_CORNERS:%=$(HANDOFF_BASE)_shift_%.lib) $(HANDOFF_BASE)_scan_chains.txt
HANDOFF_CHANGED = $(HANDOFF_CORNERS:%=$(HANDOFF_BASE)_%.lib) $(HANDOFF_BASE)_reset_bounds.sdc
HANDOFF_NEW += $(HANDOFF_MODELS)
HANDOFF_WHY_NEW = 'the timing view of shift mode (design review, J2), held to the block at three drives and loads \
	(design review, K5)'
HANDOFF_WHY_MODELS = 'the register files'"'"' simulation models (design review, K3)'
HANDOFF_WHY_CHAINS = 'the scan chain list, traced on the final layout (design review, K1)'
HANDOFF_WHY_LIB = 'the block'"'"'s own port timing at three drives and loads is taken into the arcs, and arcs are \
	added from the reset pins to the outputs that they drop (design review, J1, J4 and K5)'
HANDOFF_WHY_RESET = 'the bounds end at the reset pins, so that paths through them to the outputs stay timed \
	(design review, J3 and J4)'
handoff_reason = $(if $(filter $(1),$(HANDOFF_MODELS)),--new $(HANDOFF_WHY_MODELS),$\
	$(if $(filter $(1),$(HANDOFF_BASE)_scan_chains.txt),--new $(HANDOFF_WHY_CHAINS),$\
	$(if $(filter $(1),$(HANDOFF_NEW)),--new $(HANDOFF_WHY_NEW),$\
	$(if $(filter %.lib,$(filter $(1),$(HANDOFF_CHANGED))),--changed $(HANDOFF_WHY_LIB),$\
	$(if $(filter $(1),$(HANDOFF_CHANGED)),--changed $(HANDOFF_WHY_RESET),$\
	$(call eco_reason,$(1)))))))

# The views that release 1.9's metal-only change moves against release 1.2,
# and why. Each may differ from release 1.2's, and one that does not says so.
# The LEF, the pin plan, the chain list, the reset bounds and the models must
# stay identical.
HANDOFF_ECO_SDC = $(HANDOFF_MODES:%=$(HANDOFF_BASE)_%.sdc)
HANDOFF_ECO_LIB = $(HANDOFF_VIEW_STEMS:%=$(HANDOFF_BASE)_%.lib)
HANDOFF_ECO_SPEF = $(HANDOFF_CORNERS:%=$(HANDOFF_BASE)_%.spef)
HANDOFF_WHY_ECO_NETLIST = "a spare AND2 of a regs cluster is connected into the read path of cfg_rdata[8] for the \
	ID register's new value, and one gate input moves to its output (design review, P1)"
HANDOFF_WHY_ECO_GDS = "the spare's inputs and output and the moved gate input are routed again, on metal only \
	(design review, P1)"
HANDOFF_WHY_ECO_SPEF = "the parasitics of the nets that the metal-only change routes again (design review, P2)"
HANDOFF_WHY_ECO_CLOCKS = "the port hold follows the cfg paths that the metal-only change moves and the reference \
	pins that its clock arrivals choose (design review, P2 and P3)"
HANDOFF_WHY_ECO_SPARES = "the used spare is marked used, with the nets of its pins (design review, P2)"
HANDOFF_WHY_ECO_LIB = "the port timing follows the cfg paths that the metal-only change moves and the reference \
	pins that its clock arrivals choose (design review, P2)"
HANDOFF_WHY_ECO_SDC = "the port budgets' reference pins are chosen again from the clock arrivals of the changed \
	layout, and every other line is held (design review, P2)"
eco_reason = $(if $(filter $(1),$(HANDOFF_BASE).v),--may-differ $(HANDOFF_WHY_ECO_NETLIST),$\
	$(if $(filter $(1),$(HANDOFF_BASE).gds),--may-differ $(HANDOFF_WHY_ECO_GDS),$\
	$(if $(filter $(1),$(HANDOFF_ECO_SPEF)),--may-differ $(HANDOFF_WHY_ECO_SPEF),$\
	$(if $(filter $(1),$(HANDOFF_BASE)_clocks.rpt),--may-differ $(HANDOFF_WHY_ECO_CLOCKS),$\
	$(if $(filter $(1),$(HANDOFF_BASE)_spares.csv),--may-differ $(HANDOFF_WHY_ECO_SPARES),$\
	$(if $(filter $(1),$(HANDOFF_ECO_LIB)),--may-differ $(HANDOFF_WHY_ECO_LIB),$\
	$(if $(filter $(1),$(HANDOFF_ECO_SDC)),--may-differ $(HANDOFF_WHY_ECO_SDC) --reference-pins)))))))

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
	$(call flow_sum,$(HANDOFF_SPARE_INPUTS),$(PNR_RUN) $(HANDOFF_ENV) $(HANDOFF_SPARE_ENV))

$(FLOW_SUMS)/handoff-chains: $(call handoff_needs,$(HANDOFF_CHAIN_INPUTS))
	$(call flow_sum,$(HANDOFF_CHAIN_INPUTS),$(PNR_RUN) $(HANDOFF_ENV))

# Check the pin plan as built against the plan, and against a plan with two
# pins swapped, which must fail
HANDOFF_SWAPPED_PLAN = tests/cases/pins_swapped.csv
$(WORK_BASE)_pins.csv: $(FLOW_SUMS)/handoff-pins
	$(call handoff_stage,pins,handoff_pins.tcl,PIN_PLAN=$(abspath $(HANDOFF_PIN_PLAN)),$@)
	@mkdir -p $(HANDOFF_PLANTED)
	$(call handoff_must_fail,pins,$(HANDOFF_ENV) HANDOFF=$(abspath $(HANDOFF_PLANTED)) \
		PIN_PLAN=$(abspath $(HANDOFF_SWAPPED_PLAN)) $(PNR_RUN) flow/$(FLOW_BLOCK)/handoff_pins.tcl,$\
		2 ports differ in edge,1,$@ $(HANDOFF_BASE)_pins.csv)

# List the spare cells for a metal-only change, and check their placement and
# ties, then check a copy of the layout with one spare moved off its site.
# The spares that the ECO file uses are listed as used. With none listed, the
# check must fail the same layout once at the output of each.
HANDOFF_USED_SPARES = $(shell awk '$$1 == "use" { print $$2 }' $(ECO_FILE))
HANDOFF_SPARE_ENV = USED_SPARES='$(HANDOFF_USED_SPARES)'
HANDOFF_PLANTED_SPARE = spare_core_00_and2_0
$(WORK_BASE)_spares.csv: $(FLOW_SUMS)/handoff-spares
	$(call handoff_stage,spares,handoff_spares.tcl,$(HANDOFF_SPARE_ENV),$@)
	@mkdir -p $(HANDOFF_PLANTED)
	@$(HANDOFF_ENV) HANDOFF=$(abspath $(HANDOFF_PLANTED)) SPARE=$(HANDOFF_PLANTED_SPARE) $(PNR_RUN) \
		scripts/plant_spare.tcl > $(HANDOFF_PLANTED)/plant_spare.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_PLANTED)/plant_spare.log; \
		rm -f $@ $(HANDOFF_BASE)_spares.csv $(HANDOFF_BASE)_manifest.txt; exit 1; }
	$(call handoff_must_fail,spares,$(HANDOFF_ENV) $(HANDOFF_SPARE_ENV) RESULTS=$(abspath $(HANDOFF_PLANTED)) \
		HANDOFF=$(abspath $(HANDOFF_PLANTED)) $(PNR_RUN) flow/$(FLOW_BLOCK)/handoff_spares.tcl,$\
		$(HANDOFF_PLANTED_SPARE) is [A-Z]+ off the sites,1,$@ $(HANDOFF_BASE)_spares.csv)
	$(if $(HANDOFF_USED_SPARES),$(call handoff_must_fail,spares_used,$(HANDOFF_ENV) USED_SPARES= \
		HANDOFF=$(abspath $(HANDOFF_PLANTED)) $(PNR_RUN) flow/$(FLOW_BLOCK)/handoff_spares.tcl,$\
		/Y drives [0-9]+ loads? on,$(words $(HANDOFF_USED_SPARES)),$@ $(HANDOFF_BASE)_spares.csv))

# Trace the scan chains on the final layout
$(WORK_BASE)_scan_chains.txt: $(FLOW_SUMS)/handoff-chains
	$(call handoff_stage,scan_chains,handoff_chains.tcl,,$@)

# Extract each corner's parasitics in a session of its own. The slow
# corner's session writes the abstract too.
$(HANDOFF_CORNERS:%=$(WORK_BASE)_%.spef): $(WORK_BASE)_%.spef: $(FLOW_SUMS)/handoff-corner-%
	$(call handoff_stage,$*,handoff.tcl,CORNER=$*,$(WORK_BASE)_$*.spef $(if $(filter ss,$*),$(WORK_BASE).lef))

# The abstract comes with the slow parasitics
$(WORK_BASE).lef: $(WORK_BASE)_ss.spef

# Write each timing model as the model writer gives it, one mode at one
# corner in a session of its own, since with several corners loaded every
# model gets the slow delays
$(HANDOFF_VIEW_STEMS:%=$(WORK_BASE)_%_model.lib): $(WORK_BASE)_%_model.lib: $(FLOW_SUMS)/handoff-model-%
	$(call handoff_stage,model_$*,handoff_model.tcl,CORNER=$(call view_corner,$*) MODE=$(call view_mode,$*) \
		MODE_SDC=$(abspath constraints/$(FLOW_BLOCK)_$(call view_mode,$*).sdc),$@)

# Take the block's own port timing into each model, and check the view
define handoff_view_rules
$(FLOW_SUMS)/handoff-model-$(1): $(call handoff_needs,$(HANDOFF_MODEL_INPUTS) $(WORK_BASE)_$(call view_corner,$(1)).spef)
	$$(call flow_sum,$$(filter-out flow-sums,$$^),$(PNR_RUN) $(HANDOFF_ENV) $(1))

$(FLOW_SUMS)/handoff-view-$(1): $(call handoff_needs,$(HANDOFF_CHECK_INPUTS) $(WORK_BASE)_$(1)_model.lib \
		$(WORK_BASE)_$(call view_corner,$(1)).spef $(WORK_BASE)_$(call view_mode,$(1)).sdc \
		$(if $(filter func,$(call view_mode,$(1))),$(WORK_BASE)_reset_bounds.sdc))
	$$(call flow_sum,$$(filter-out flow-sums,$$^),$(PNR_RUN) $(HANDOFF_ENV) $(1))

$(WORK_BASE)_$(1).lib: $(FLOW_SUMS)/handoff-view-$(1)
	$$(call handoff_view,$(1),$(call view_corner,$(1)),$(call view_mode,$(1)))
endef
$(foreach stem,$(HANDOFF_VIEW_STEMS),$(eval $(call handoff_view_rules,$(stem))))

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

$(foreach model,$(HANDOFF_MODEL_SOURCES),$(eval $(HANDOFF)/$(notdir $(model)): $(model) $(FLOW_SUMS)/handoff-stamp))
$(HANDOFF_MODELS):
	@mkdir -p $(HANDOFF)
	@$(HANDOFF_STAMP) stamp --out $@ $<

$(filter-out $(HANDOFF_BASE).v $(HANDOFF_BASE)_clocks.rpt,$(HANDOFF_STAMPED)): $(HANDOFF_BASE)%: $(WORK_BASE)% \
		$(FLOW_SUMS)/handoff-stamp
	@mkdir -p $(HANDOFF)
	@$(HANDOFF_STAMP) stamp --out $@ $<
