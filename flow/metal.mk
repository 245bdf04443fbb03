# Metal-only ECO on the released layout

# Release 1.9 is release 1.2's final database with the edits of the ECO file
# on spare cells, routed again. The ECO file is derived from the difference
# between release 1.2's synthesis and that of the changed RTL.
ECO_FILE = eco/id_revision.eco
ECO_REGION = regs
ECO_TITLE = ID revision of release 1.9 on the layout of release 1.2
BASE_DB = $(BASE_FLOW)/$(FLOW_BLOCK)_final.odb
BASE_LAYOUT_NETLIST = $(BASE_FLOW)/$(FLOW_BLOCK)_final.v
METAL_ENV = BASE_DB=$(abspath $(BASE_DB)) ECO_FILE=$(abspath $(ECO_FILE))
METAL_INPUTS = $(BASE_DB) $(ECO_FILE) $(FLOW_CONSTRAINTS) $(LAYOUT_SCRIPTS) $(PNR_HOOKS) flow/$(FLOW_BLOCK)/metal.tcl

.PHONY: metal eco-plan gds-difference

metal: $(FINAL).odb

$(FLOW_SUMS)/metal: $(METAL_INPUTS) flow-sums
	$(call flow_sum,$(METAL_INPUTS),$(PNR_RUN) $(LAYOUT_ENV) $(METAL_ENV) FLOW_THREADS=$(ROUTE_THREADS))

# Take the old database away first, so that a failed ECO leaves none behind
$(FINAL).odb: $(FLOW_SUMS)/metal
	@rm -f $@
	$(call layout_stage,metal,$(ROUTE_THREADS),$(METAL_ENV))
	@grep -E '^metal: (dont_touch|through|net|PASS)' $(FLOW_BUILD)/$(FLOW_BLOCK)_metal.log

# Derive the ECO file again from both syntheses and the released layout, and
# compare it with the committed one. WRITE=1 rewrites the committed file.
eco-plan: $(BASE_FINAL) $(BASE_LAYOUT_NETLIST) $(BASE_NETLIST) $(SYNTH_NETLIST)
	@mkdir -p $(BUILD)/checks
	@$(PYTHON) scripts/eco_plan.py --old $(BASE_NETLIST) --new $(SYNTH_NETLIST) --layout $(BASE_LAYOUT_NETLIST) \
		--def $(BASE_FINAL) --liberty $(PLATFORM_DIR)/lib/NLDM --region $(ECO_REGION) --title '$(ECO_TITLE)' \
		--out $(if $(WRITE),$(ECO_FILE),$(BUILD)/checks/$(notdir $(ECO_FILE)))
	@$(if $(WRITE),true,cmp -s $(ECO_FILE) $(BUILD)/checks/$(notdir $(ECO_FILE))) \
		|| { diff $(ECO_FILE) $(BUILD)/checks/$(notdir $(ECO_FILE)); \
		echo "eco-plan: FAIL, $(ECO_FILE) is not what the netlist difference gives now (make eco-plan WRITE=1)"; exit 1; }
	@echo "eco-plan: PASS, $(ECO_FILE) follows from the netlist difference"

# Layers of the final GDS that differ from release 1.2's, compared flat, for
# the run record
gds-difference: $(FINAL).gds $(BASE_STAGE)_final.gds
	@$(KLAYOUT) -zz -rd before=$(abspath $(BASE_STAGE)_final.gds) -rd after=$(abspath $(FINAL).gds) \
		-rd top=$(FLOW_BLOCK) -rd properties=$(PLATFORM_DIR)/KLayout/asap7.lyp -r scripts/gds_difference.py
