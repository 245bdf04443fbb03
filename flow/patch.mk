# Functional ECO on the released layout

# Release 1.0 is rebuilt from its own commit by its own make files, with the
# thread count of its release run, so that its routed database comes out as
# released
BASE_COMMIT ?= 752790c
BASE_THREADS = 4
BASE_DIR = build/base
BASE_FLOW = $(BASE_DIR)/build/flow
BASE_ROUTED = $(BASE_FLOW)/$(FLOW_BLOCK)_eco.odb
BASE_NETLIST = $(BASE_DIR)/build/synth/$(FLOW_BLOCK).v
# The patch follows the netlist synthesized from the patched RTL, which
# sign-off compares the layout with
PATCH_INPUTS = $(BASE_ROUTED) $(FLOW_NETLIST) $(FLOW_CONSTRAINTS) $(LAYOUT_SCRIPTS) flow/$(FLOW_BLOCK)/patch.tcl
PATCH_ENV = BASE_DB=$(abspath $(BASE_ROUTED))

.PHONY: base patch netlist-difference

base: $(BASE_ROUTED)
patch: $(FLOW_BUILD)/$(FLOW_BLOCK)_patch.odb

$(FLOW_SUMS)/base: flow-sums
	$(call flow_sum,/dev/null,$(BASE_COMMIT) $(BASE_THREADS) $(FLOW_HOME))

# The checkout must hold the release commit: a shallow clone stops here
$(BASE_ROUTED): $(FLOW_SUMS)/base
	@git cat-file -e '$(BASE_COMMIT)^{commit}' 2>/dev/null || { \
		echo "base: FAIL, release 1.0 ($(BASE_COMMIT)) is not in this checkout's history"; \
		echo "base: fetch it (git fetch --unshallow) and run again"; exit 1; }
	@rm -rf $(BASE_DIR) && mkdir -p $(BASE_DIR)/build
	@git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)
	@echo "base: release 1.0 ($(BASE_COMMIT)) in $(BASE_DIR), log in $(BASE_DIR)/layout.log"
	@env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL FLOW_HOME=$(FLOW_HOME) make -C $(BASE_DIR) layout THREADS=$(BASE_THREADS) \
		> $(BASE_DIR)/layout.log 2>&1 || { tail -n 30 $(BASE_DIR)/layout.log; exit 1; }
	@test -f $@ || { echo "base: FAIL, no routed database $@"; exit 1; }

# Apply the logic change to the released routed database and route it
$(FLOW_SUMS)/patch: $(PATCH_INPUTS) flow-sums
	$(call flow_sum,$(PATCH_INPUTS),$(PNR_RUN) $(LAYOUT_ENV) $(PATCH_ENV) FLOW_THREADS=$(ROUTE_THREADS))

$(FLOW_BUILD)/$(FLOW_BLOCK)_patch.odb: $(FLOW_SUMS)/patch
	@rm -f $@
	$(call layout_stage,patch,$(ROUTE_THREADS),$(PATCH_ENV))
	@grep -E '^patch: (added|removed|routed|PASS)' $(FLOW_BUILD)/$(FLOW_BLOCK)_patch.log

# Registers whose logic differs between the released netlist and the one
# synthesized from the patched RTL, and the single signal that mends each
netlist-difference: $(BASE_ROUTED) $(SYNTH_NETLIST)
	@mkdir -p build/checks
	@$(PYTHON) scripts/netlist_difference.py --old $(BASE_NETLIST) --new $(SYNTH_NETLIST) \
		--liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM > build/checks/netlist_difference.txt; status=$$?; \
		grep -v '^  changed' build/checks/netlist_difference.txt; exit $$status
