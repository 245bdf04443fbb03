# Layout stages

FLOW_BLOCK ?= blowhole_duc
FLOW_BUILD ?= build/flow
FLOW_NETLIST ?= build/synth/$(FLOW_BLOCK).v
FLOW_SDC ?= constraints/$(FLOW_BLOCK)_func.sdc
# Synthesis reads the platform from the environment too
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
THREADS ?= 4
OPENROAD ?= openroad
PYTHON ?= python3

# Placed views that later steps (equivalence, early sign-off) take
PLACED_DEF = $(FLOW_BUILD)/$(FLOW_BLOCK)_place.def
PLACED_NETLIST = $(FLOW_BUILD)/$(FLOW_BLOCK)_place.v

FLOW_SCRIPTS = flow/$(FLOW_BLOCK)/setup.tcl $(wildcard flow/lib/*.tcl)
FLOW_CONSTRAINTS = $(FLOW_SDC) $(wildcard constraints/$(FLOW_BLOCK)_ports.sdc)
FLOW_ENV = NETLIST=$(abspath $(FLOW_NETLIST)) SDC=$(abspath $(FLOW_SDC)) RESULTS=$(abspath $(FLOW_BUILD)) \
	FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(THREADS)
FLOW_LEF = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeregfile_64x64.lef)

# Run one stage script and keep its log; show the end of the log on failure
define flow_stage
	@mkdir -p $(FLOW_BUILD)
	@echo "flow: $(1) of $(FLOW_BLOCK), log in $(FLOW_BUILD)/$(FLOW_BLOCK)_$(1).log"
	@$(FLOW_ENV) $(PNR_RUN) flow/$(FLOW_BLOCK)/$(1).tcl > $(FLOW_BUILD)/$(FLOW_BLOCK)_$(1).log 2>&1 \
		|| { tail -n 30 $(FLOW_BUILD)/$(FLOW_BLOCK)_$(1).log; exit 1; }
endef

# Rewrite a stage's checksum only when the content of its inputs or its
# command changes, so that the stage is redone for new content and not for a
# new date. The checksum is taken when the inputs have been made.
FLOW_SUMS = $(FLOW_BUILD)/sums
define flow_sum
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@
endef

FLOORPLAN_INPUTS = $(FLOW_NETLIST) $(FLOW_CONSTRAINTS) $(FLOW_SCRIPTS) flow/$(FLOW_BLOCK)/floorplan.tcl \
	flow/$(FLOW_BLOCK)/pins.csv
PLACE_INPUTS = $(FLOW_BUILD)/$(FLOW_BLOCK)_floorplan.odb $(FLOW_CONSTRAINTS) $(FLOW_SCRIPTS) flow/$(FLOW_BLOCK)/place.tcl \
	flow/$(FLOW_BLOCK)/pins.csv
PICTURE_INPUTS = $(FLOW_BUILD)/$(FLOW_BLOCK)_place.def $(FLOW_SCRIPTS) flow/$(FLOW_BLOCK)/picture.tcl

.PHONY: floorplan place layout-picture check-floorplan flow-sums

floorplan: $(FLOW_BUILD)/$(FLOW_BLOCK)_floorplan.odb
place: $(FLOW_BUILD)/$(FLOW_BLOCK)_place.odb $(FLOW_BUILD)/$(FLOW_BLOCK)_place.png
flow-sums:

$(FLOW_SUMS)/floorplan: $(FLOORPLAN_INPUTS) flow-sums
	$(call flow_sum,$(FLOORPLAN_INPUTS),$(PNR_RUN) $(FLOW_ENV))

$(FLOW_SUMS)/place: $(PLACE_INPUTS) flow-sums
	$(call flow_sum,$(PLACE_INPUTS),$(PNR_RUN) $(FLOW_ENV))

$(FLOW_SUMS)/picture: $(PICTURE_INPUTS) flow-sums
	$(call flow_sum,$(PICTURE_INPUTS),$(OPENROAD))

$(FLOW_BUILD)/$(FLOW_BLOCK)_floorplan.odb: $(FLOW_SUMS)/floorplan
	$(call flow_stage,floorplan)

$(FLOW_BUILD)/$(FLOW_BLOCK)_place.odb: $(FLOW_SUMS)/place
	$(call flow_stage,place)
	@grep -A4 "^clock .*WNS" $(FLOW_BUILD)/$(FLOW_BLOCK)_place.log

# The DEF comes with the database
$(FLOW_BUILD)/$(FLOW_BLOCK)_place.def: $(FLOW_BUILD)/$(FLOW_BLOCK)_place.odb

# Draw the placed layout from its DEF
$(FLOW_BUILD)/$(FLOW_BLOCK)_place.png: $(FLOW_SUMS)/picture
	@QT_QPA_PLATFORM=offscreen DEF=$(abspath $(FLOW_BUILD)/$(FLOW_BLOCK)_place.def) IMAGE=$(abspath $@) \
		RESULTS=$(abspath $(FLOW_BUILD)) FLOW_HOME=$(FLOW_HOME) \
		$(OPENROAD) -no_init -exit flow/$(FLOW_BLOCK)/picture.tcl > $(FLOW_BUILD)/$(FLOW_BLOCK)_picture.log 2>&1 \
		|| { tail -n 20 $(FLOW_BUILD)/$(FLOW_BLOCK)_picture.log; exit 1; }
	@echo "flow: picture in $@"

layout-picture: $(FLOW_BUILD)/$(FLOW_BLOCK)_place.png

check-floorplan: $(FLOW_BUILD)/$(FLOW_BLOCK)_place.odb
	$(PYTHON) scripts/check_floorplan.py --floorplan $(FLOW_BUILD)/$(FLOW_BLOCK)_floorplan.def \
		--placed $(FLOW_BUILD)/$(FLOW_BLOCK)_place.def --pins flow/$(FLOW_BLOCK)/pins.csv \
		--settings flow/$(FLOW_BLOCK)/setup.tcl --lef $(FLOW_LEF)

-include flow/route.mk
