# Layout stages

FLOW_BLOCK ?= blowhole_duc
FLOW_BUILD ?= build/flow
FLOW_NETLIST ?= build/synth/$(FLOW_BLOCK).v
FLOW_SDC ?= constraints/$(FLOW_BLOCK)_func.sdc
FLOW_HOME ?= /opt/orfs/flow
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

.PHONY: floorplan place layout-picture check-floorplan

floorplan: $(FLOW_BUILD)/$(FLOW_BLOCK)_floorplan.odb
place: $(FLOW_BUILD)/$(FLOW_BLOCK)_place.odb $(FLOW_BUILD)/$(FLOW_BLOCK)_place.png

$(FLOW_BUILD)/$(FLOW_BLOCK)_floorplan.odb: $(FLOW_NETLIST) $(FLOW_CONSTRAINTS) $(FLOW_SCRIPTS) \
		flow/$(FLOW_BLOCK)/floorplan.tcl flow/$(FLOW_BLOCK)/pins.csv
	$(call flow_stage,floorplan)

$(FLOW_BUILD)/$(FLOW_BLOCK)_place.odb: $(FLOW_BUILD)/$(FLOW_BLOCK)_floorplan.odb $(FLOW_CONSTRAINTS) $(FLOW_SCRIPTS) \
		flow/$(FLOW_BLOCK)/place.tcl
	$(call flow_stage,place)
	@grep -A4 "^clock .*WNS" $(FLOW_BUILD)/$(FLOW_BLOCK)_place.log

# Draw the placed layout from its DEF
$(FLOW_BUILD)/$(FLOW_BLOCK)_place.png: $(FLOW_BUILD)/$(FLOW_BLOCK)_place.odb flow/$(FLOW_BLOCK)/picture.tcl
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
