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

# A shallow clone stops here
$(BASE_FINAL): $(FLOW_SUMS)/base
	@git cat-file -e '$(BASE_COMMIT)^{commit}' 2>/dev/null || { \
		echo "base: FAIL, $(BASE_RELEASE) ($(BASE_COMMIT)) is not in this checkout's history"; \
		echo "base: fetch it (git fetch --unshallow) and run again"; exit 1; }
	@rm -rf $(BASE_DIR) && git worktree prune
	@git worktree add --force --detach $(BASE_DIR) $(BASE_COMMIT) > /dev/null 2>&1 \
		|| { echo "base: FAIL, no worktree of $(BASE_COMMIT) in $(BASE_DIR)"; exit 1; }
	@mkdir -p $(BASE_LOGS)
	@echo "base: $(BASE_RELEASE) ($(BASE_COMMIT)) in $(BASE_DIR), log in $(BASE_LOGS)/layout.log"
	@$(BASE_MAKE) layout > $(BASE_LOGS)/layout.log 2>&1 || { tail -n 30 $(BASE_LOGS)/layout.log; exit 1; }
	@test -f $@ || { echo "base: FAIL, no final layout $@"; exit 1; }

# The released hand-off views, which the new ones must equal. Make the view
# files alone, since the worktree's handoff target would compare them with
# release 1.1 and rebuild it first.
BASE_VIEWS = $(addprefix build/handoff/,$(notdir $(filter-out $(HANDOFF_NEW),$(HANDOFF_VIEWS))))

base-handoff: $(BASE_FINAL)
	@echo "base: hand-off views of $(BASE_RELEASE), log in $(BASE_LOGS)/handoff.log"
	@$(BASE_MAKE) HANDOFF=build/handoff HANDOFF_RUN='$(BASE_RELEASE)' $(BASE_VIEWS) \
		> $(BASE_LOGS)/handoff.log 2>&1 || { tail -n 30 $(BASE_LOGS)/handoff.log; exit 1; }

# Registers whose logic differs between the released synthesis and this one,
# and the single signal that mends each
netlist-difference: $(BASE_FINAL) $(SYNTH_NETLIST)
	@mkdir -p build/checks
	@$(PYTHON) scripts/netlist_difference.py --old $(BASE_NETLIST) --new $(SYNTH_NETLIST) \
		--liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM > build/checks/netlist_difference.txt; status=$$?; \
		grep -v '^  changed' build/checks/netlist_difference.txt; exit $$status

# Prove the released synthesis against this RTL, which holds where a release
# changes no function
equivalence-base: $(BASE_FINAL) $(SYNTH_NETLIST)
	@mkdir -p build/equivalence
	@echo "equivalence: $(BASE_RELEASE) netlist against rtl/, log in build/equivalence/base.log"
	@$(call prove,$(BASE_NETLIST),$(BASE_DIR)/build/synth/stages,build/equivalence/base,$(SYNTH_DIR)/files.f) \
		> build/equivalence/base.log 2>&1 || { tail -n 20 build/equivalence/base.log; exit 1; }
	@tail -n 1 build/equivalence/base.log
