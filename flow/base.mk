# Released layout

# Release 1.2 is rebuilt in a worktree of its own commit by its own make
# files, as far as its layout and hand-off views. Its own sign-off and
# hand-off would rebuild release 1.1 and 1.0 in turn, so neither is run.
BASE_COMMIT ?= 35c3af0
BASE_RELEASE = release 1.2
# Release 1.2 was laid out on four threads, and only that count repeats it
BASE_THREADS = 4
BASE_DIR = build/base
BASE_FLOW = $(BASE_DIR)/build/flow
BASE_FINAL = $(BASE_FLOW)/$(FLOW_BLOCK)_final.def
BASE_NETLIST = $(BASE_DIR)/build/synth/$(FLOW_BLOCK).v
BASE_HANDOFF = $(BASE_DIR)/build/handoff
BASE_LOGS = $(BASE_DIR)/build
BASE_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL FLOW_HOME=$(FLOW_HOME) make -C $(BASE_DIR) THREADS=$(BASE_THREADS)

.PHONY: base base-handoff netlist-difference equivalence-base

base: $(BASE_FINAL)

$(FLOW_SUMS)/base: flow-sums
	$(call flow_sum,/dev/null,$(BASE_COMMIT) $(BASE_THREADS) $(FLOW_HOME))

# Check out a release in a worktree of its own and lay it out there with its
# own make files. A shallow clone stops here.
# $(call release_layout,LABEL,RELEASE,COMMIT,DIR,MAKE)
define release_layout
	@git cat-file -e '$(3)^{commit}' 2>/dev/null || { \
		echo "$(1): FAIL, $(2) ($(3)) is not in this checkout's history"; \
		echo "$(1): fetch it (git fetch --unshallow) and run again"; exit 1; }
	@rm -rf $(4) && git worktree prune
	@git worktree add --force --detach $(4) $(3) > /dev/null 2>&1 \
		|| { echo "$(1): FAIL, no worktree of $(3) in $(4)"; exit 1; }
	@mkdir -p $(4)/build
	@echo "$(1): $(2) ($(3)) in $(4), log in $(4)/build/layout.log"
	@$(5) layout > $(4)/build/layout.log 2>&1 || { tail -n 30 $(4)/build/layout.log; exit 1; }
	@test -f $@ || { echo "$(1): FAIL, no final layout $@"; exit 1; }
endef

$(BASE_FINAL): $(FLOW_SUMS)/base
	$(call release_layout,base,$(BASE_RELEASE),$(BASE_COMMIT),$(BASE_DIR),$(BASE_MAKE))

# The released hand-off views, which the new ones must equal. Make the view
# files alone, since the worktree's handoff target would compare them with
# release 1.1 and rebuild it first.
BASE_VIEWS = $(addprefix build/handoff/,$(notdir $(filter-out $(HANDOFF_NEW),$(HANDOFF_VIEWS))))

base-handoff: $(BASE_FINAL)
	@echo "base: hand-off views of $(BASE_RELEASE), log in $(BASE_LOGS)/handoff.log"
	@$(BASE_MAKE) HANDOFF=build/handoff HANDOFF_RUN='$(BASE_RELEASE)' $(BASE_VIEWS) \
		> $(BASE_LOGS)/handoff.log 2>&1 || { tail -n 30 $(BASE_LOGS)/handoff.log; exit 1; }

# Release 1.8, the last release, is rebuilt the same way and on the same
# threads, so that the hand-off can list what this release changes against
# it. Its view files are made alone, as release 1.2's are.
PREVIOUS_COMMIT ?= 984d540
PREVIOUS_RELEASE = release 1.8
PREVIOUS_DIR = build/previous
PREVIOUS_FINAL = $(PREVIOUS_DIR)/build/flow/$(FLOW_BLOCK)_final.def
PREVIOUS_HANDOFF = $(PREVIOUS_DIR)/build/handoff
PREVIOUS_LOGS = $(PREVIOUS_DIR)/build
PREVIOUS_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL FLOW_HOME=$(FLOW_HOME) make -C $(PREVIOUS_DIR) \
	THREADS=$(BASE_THREADS)
PREVIOUS_VIEWS = $(addprefix build/handoff/,$(notdir $(HANDOFF_VIEWS)))

.PHONY: previous previous-handoff

previous: $(PREVIOUS_FINAL)

$(FLOW_SUMS)/previous: flow-sums
	$(call flow_sum,/dev/null,$(PREVIOUS_COMMIT) $(BASE_THREADS) $(FLOW_HOME))

$(PREVIOUS_FINAL): $(FLOW_SUMS)/previous
	$(call release_layout,previous,$(PREVIOUS_RELEASE),$(PREVIOUS_COMMIT),$(PREVIOUS_DIR),$(PREVIOUS_MAKE))

previous-handoff: $(PREVIOUS_FINAL)
	@echo "previous: hand-off views of $(PREVIOUS_RELEASE), log in $(PREVIOUS_LOGS)/handoff.log"
	@$(PREVIOUS_MAKE) HANDOFF=build/handoff HANDOFF_RUN='$(PREVIOUS_RELEASE)' $(PREVIOUS_VIEWS) \
		> $(PREVIOUS_LOGS)/handoff.log 2>&1 || { tail -n 30 $(PREVIOUS_LOGS)/handoff.log; exit 1; }

# Registers whose logic differs between the released synthesis and this one,
# and the single signal that mends each
netlist-difference: $(BASE_FINAL) $(SYNTH_NETLIST)
	@mkdir -p build/checks
	@$(PYTHON) scripts/netlist_difference.py --old $(BASE_NETLIST) --new $(SYNTH_NETLIST) \
		--liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM > build/checks/netlist_difference.txt; status=$$?; \
		grep -v '^  changed' build/checks/netlist_difference.txt; exit $$status

# Prove the released synthesis against rtl/, which holds release 1.2's RTL
# without the patches of eco/
equivalence-base: $(BASE_FINAL)
	@mkdir -p build/equivalence
	@printf '%s\n' $(abspath $(sort $(wildcard rtl/*.sv))) > build/equivalence/base_files.f
	@echo "equivalence: $(BASE_RELEASE) netlist against rtl/, log in build/equivalence/base.log"
	@$(call prove,$(BASE_NETLIST),$(BASE_DIR)/build/synth/stages,build/equivalence/base,build/equivalence/base_files.f) \
		> build/equivalence/base.log 2>&1 || { tail -n 20 build/equivalence/base.log; exit 1; }
	@tail -n 1 build/equivalence/base.log
