# Release 1.2's layout

# rtl/ holds release 1.2's RTL and flow/ its layout stages, so make builds
# release 1.2's database from the tree in a folder of its own. The metal-only
# ECO starts from it, and its final DEF must be the one that release 1.2
# handed over.
BASE_RELEASE = release 1.2
BASE_COMMIT = 35c3af0
BASE_DIR = build/base
BASE_SYNTH_DIR = $(BASE_DIR)/synth
BASE_NETLIST = $(BASE_SYNTH_DIR)/$(FLOW_BLOCK).v
BASE_FLOW = $(BASE_DIR)/flow
BASE_STAGE = $(BASE_FLOW)/$(FLOW_BLOCK)
BASE_FINAL = $(BASE_STAGE)_final.def
BASE_SUMS = $(BASE_FLOW)/sums

# Release 1.2 was laid out in sessions of four threads, with eight for
# routing and the timing ECO, and only these counts repeat its layout
BASE_THREADS = 4
BASE_ROUTE_THREADS = 8
BASE_SESSION = $(call pnr_session,$(BASE_THREADS))
BASE_ENV = NETLIST=$(abspath $(BASE_NETLIST)) SDC=$(abspath $(FLOW_SDC)) RESULTS=$(abspath $(BASE_FLOW)) \
	FLOW_HOME=$(FLOW_HOME) SHIFT_SDC=$(abspath $(SHIFT_SDC))
BASE_SCRIPTS = $(FLOW_CONSTRAINTS) $(LAYOUT_SCRIPTS) $(PNR_HOOKS)

.PHONY: base base-synth base-floorplan base-place base-clock base-route base-eco base-gds base-unchanged \
	base-from-commit base-handoff netlist-difference equivalence-base

base: $(BASE_FINAL)
base-synth: $(BASE_NETLIST)
base-floorplan: $(BASE_STAGE)_floorplan.odb
base-place: $(BASE_STAGE)_place.odb
base-clock: $(BASE_STAGE)_clock.odb
base-route: $(BASE_STAGE)_route.odb
base-eco: $(BASE_STAGE)_eco.odb
base-gds: $(BASE_STAGE)_final.gds

# Synthesis of rtl/ as it stands, without the patches of eco/
BASE_RTL := $(sort $(wildcard rtl/*.sv))
BASE_SYNTH_INPUTS = $(BASE_RTL) $(SDC_FUNC) $(SDC_PORTS) tools/synth.tcl tools/tools.mk

$(BASE_SUMS)/synth: $(BASE_SYNTH_INPUTS) flow-sums
	$(call flow_sum,$(BASE_SYNTH_INPUTS),synthesis $(SDC_FUNC) $(BASE_THREADS))

$(BASE_NETLIST): $(BASE_SUMS)/synth
	@rm -rf $(BASE_SYNTH_DIR) && mkdir -p $(BASE_SYNTH_DIR)/rtl
	@cp $(BASE_RTL) $(BASE_SYNTH_DIR)/rtl/
	@printf '%s\n' $(abspath $(addprefix $(BASE_SYNTH_DIR)/rtl/,$(notdir $(BASE_RTL)))) > $(BASE_SYNTH_DIR)/files.f
	@echo "base: synthesis of rtl/, $(BASE_THREADS) threads, log in $(BASE_SYNTH_DIR)/synth.log"
	@$(call synthesize,$(BASE_SYNTH_DIR),$(BASE_SYNTH_DIR)/files.f,$(SDC_FUNC),$(BASE_THREADS))
	@tail -n 3 $(BASE_SYNTH_DIR)/slack_by_clock.rpt

# One layout stage from the database of the one before, with the stage's own
# environment, and its log kept beside the database. The old database is
# taken away first, so that a failed stage leaves none behind for the next.
# $(call base_stage,STAGE,DATABASE,INPUTS,THREADS[,ENVIRONMENT])
define base_stage
$(BASE_SUMS)/$(1): $(3) $(BASE_SCRIPTS) flow/$(FLOW_BLOCK)/$(1).tcl flow-sums
	$$(call flow_sum,$$(filter-out flow-sums,$$^),$(BASE_SESSION) $(BASE_ENV) $(5) FLOW_THREADS=$(4))

$(BASE_STAGE)_$(2).odb: $(BASE_SUMS)/$(1)
	@rm -f $$@
	@mkdir -p $(BASE_FLOW)
	@echo "base: $(1) of $(BASE_RELEASE), $(4) threads, log in $(BASE_STAGE)_$(1).log"
	@$(BASE_ENV) $(5) FLOW_THREADS=$(4) $(BASE_SESSION) flow/$(FLOW_BLOCK)/$(1).tcl > $(BASE_STAGE)_$(1).log 2>&1 \
		|| { tail -n 30 $(BASE_STAGE)_$(1).log; exit 1; }
endef

# The timing ECO takes its margin and pass count from the settings
$(eval $(call base_stage,floorplan,floorplan,$(BASE_NETLIST) flow/$(FLOW_BLOCK)/pins.csv,$(BASE_THREADS)))
$(eval $(call base_stage,place,place,$(BASE_STAGE)_floorplan.odb flow/$(FLOW_BLOCK)/pins.csv,$(BASE_THREADS)))
$(eval $(call base_stage,clock,clock,$(BASE_STAGE)_place.odb,$(BASE_THREADS)))
$(eval $(call base_stage,route,route,$(BASE_STAGE)_clock.odb,$(BASE_ROUTE_THREADS)))
$(eval $(call base_stage,eco,eco,$(BASE_STAGE)_route.odb,$(BASE_ROUTE_THREADS),ECO_HOLD_MARGIN= ECO_PASSES=))
$(eval $(call base_stage,finish,final,$(BASE_STAGE)_eco.odb,$(BASE_THREADS)))

# The floorplan's DEF and the final views come with the databases
$(BASE_STAGE)_floorplan.def: $(BASE_STAGE)_floorplan.odb
$(BASE_FINAL) $(BASE_STAGE)_final.v: $(BASE_STAGE)_final.odb

$(BASE_SUMS)/gds: $(BASE_FINAL) flow/lib/merge_gds.py flow-sums
	$(call flow_sum,$(BASE_FINAL) flow/lib/merge_gds.py,$(KLAYOUT) $(PLATFORM_DIR) $(FLOW_LEF))

$(BASE_STAGE)_final.gds: $(BASE_SUMS)/gds
	$(call merge_gds,$(BASE_FINAL),$@,$(BASE_STAGE)_gds.log)

# Release 1.2's final DEF as the run "Release 1.2 from its commit" rebuilt it
# (make base-from-commit on a fresh clone of 4baa4f0). It begins with
# b68b6627ee00571a, the prefix that releases 1.3 to 1.8 recorded.
BASE_DEF_SHA256 = b68b6627ee00571a6973ab20f1040588b516df471ded0e4c183b43e1fbf9d05b

# Hold the tree-built base to release 1.2's final DEF
base-unchanged:
	@test -s $(BASE_FINAL) || { echo "base-unchanged: FAIL, could not run: no $(BASE_FINAL)"; exit 1; }
	@sum=$$(sha256sum < $(BASE_FINAL) | cut -d ' ' -f 1); \
	if test "$$sum" = "$(BASE_DEF_SHA256)"; then \
		echo "base-unchanged: PASS $(BASE_FINAL) is $(BASE_RELEASE)'s final DEF, $$(wc -l < $(BASE_FINAL)) lines, sha256 $$sum"; \
	else \
		echo "base-unchanged: sha256 $$sum, $(BASE_RELEASE)'s is $(BASE_DEF_SHA256)"; \
		if test -s $(BASE_COMMIT_FINAL); then diff $(BASE_COMMIT_FINAL) $(BASE_FINAL) | head -n 6; fi; \
		echo "base-unchanged: FAIL $(BASE_FINAL) differs from $(BASE_RELEASE)'s final DEF"; exit 1; \
	fi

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
RELEASE_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL FLOW_HOME=$(FLOW_HOME) make -C $(1) THREADS=$(BASE_THREADS)

# Release 1.2 rebuilt from its own commit, for its hand-off views and for the
# record that the tree builds the same layout
BASE_COMMIT_DIR = build/base-commit
BASE_COMMIT_FINAL = $(BASE_COMMIT_DIR)/build/flow/$(FLOW_BLOCK)_final.def
BASE_HANDOFF = $(BASE_COMMIT_DIR)/build/handoff
BASE_COMMIT_MAKE = $(call RELEASE_MAKE,$(BASE_COMMIT_DIR))

base-from-commit: $(BASE_COMMIT_FINAL)
	@echo "base-from-commit: $(BASE_RELEASE)'s final DEF, sha256 $$(sha256sum < $(BASE_COMMIT_FINAL) | cut -d ' ' -f 1)"
	@if test -s $(BASE_FINAL); then \
		if cmp -s $(BASE_FINAL) $(BASE_COMMIT_FINAL); then echo "base-from-commit: the tree-built base is identical"; \
		else echo "base-from-commit: the tree-built base differs: $$(cmp $(BASE_FINAL) $(BASE_COMMIT_FINAL) 2>&1)"; fi; \
	fi

$(BASE_SUMS)/commit: flow-sums
	$(call flow_sum,/dev/null,$(BASE_COMMIT) $(BASE_THREADS) $(FLOW_HOME))

$(BASE_COMMIT_FINAL): $(BASE_SUMS)/commit
	$(call release_layout,base-from-commit,$(BASE_RELEASE),$(BASE_COMMIT),$(BASE_COMMIT_DIR),$(BASE_COMMIT_MAKE))

# The released hand-off views, which the new ones are compared with. Make the
# view files alone, since the worktree's handoff target would compare them
# with release 1.1 and rebuild it first.
BASE_VIEWS = $(addprefix build/handoff/,$(notdir $(filter-out $(HANDOFF_NEW),$(HANDOFF_VIEWS))))

base-handoff: $(BASE_COMMIT_FINAL)
	@echo "base-from-commit: hand-off views of $(BASE_RELEASE), log in $(BASE_COMMIT_DIR)/build/handoff.log"
	@$(BASE_COMMIT_MAKE) HANDOFF=build/handoff HANDOFF_RUN='$(BASE_RELEASE)' $(BASE_VIEWS) \
		> $(BASE_COMMIT_DIR)/build/handoff.log 2>&1 || { tail -n 30 $(BASE_COMMIT_DIR)/build/handoff.log; exit 1; }

# Release 1.10, the last release, rebuilt from its sign-off commit the same
# way, whose views this release's must equal. Its own make files build
# release 1.2's layout from the tree inside its folder.
PREVIOUS_COMMIT ?= 0e5129a
PREVIOUS_RELEASE = release 1.10
PREVIOUS_DIR = build/previous
PREVIOUS_FINAL = $(PREVIOUS_DIR)/build/flow/$(FLOW_BLOCK)_final.def
PREVIOUS_HANDOFF = $(PREVIOUS_DIR)/build/handoff
PREVIOUS_MAKE = $(call RELEASE_MAKE,$(PREVIOUS_DIR))
PREVIOUS_VIEWS = $(addprefix build/handoff/,$(notdir $(HANDOFF_VIEWS)))

.PHONY: previous previous-handoff history

previous: $(PREVIOUS_FINAL)

$(BASE_SUMS)/previous: flow-sums
	$(call flow_sum,/dev/null,$(PREVIOUS_COMMIT) $(BASE_THREADS) $(FLOW_HOME))

$(PREVIOUS_FINAL): $(BASE_SUMS)/previous
	$(call release_layout,previous,$(PREVIOUS_RELEASE),$(PREVIOUS_COMMIT),$(PREVIOUS_DIR),$(PREVIOUS_MAKE))

previous-handoff: $(PREVIOUS_FINAL)
	@echo "previous: hand-off views of $(PREVIOUS_RELEASE), log in $(PREVIOUS_DIR)/build/handoff.log"
	@$(PREVIOUS_MAKE) HANDOFF=build/handoff HANDOFF_RUN='$(PREVIOUS_RELEASE)' $(PREVIOUS_VIEWS) \
		> $(PREVIOUS_DIR)/build/handoff.log 2>&1 || { tail -n 30 $(PREVIOUS_DIR)/build/handoff.log; exit 1; }

# Both compares of the hand-off rebuild a release from its commit, so stop
# before any view is made where the history lacks either
history:
	@for commit in $(BASE_COMMIT) $(PREVIOUS_COMMIT); do \
		git cat-file -e "$$commit^{commit}" 2>/dev/null || { \
		echo "history: FAIL, commit $$commit is not in this checkout's history"; \
		echo "history: the hand-off compares with $(BASE_RELEASE) ($(BASE_COMMIT)) and $(PREVIOUS_RELEASE) ($(PREVIOUS_COMMIT)), each rebuilt from its commit"; \
		echo "history: fetch the history (git fetch --unshallow) and run again"; exit 1; }; \
	done
	@echo "history: $(BASE_RELEASE) ($(BASE_COMMIT)) and $(PREVIOUS_RELEASE) ($(PREVIOUS_COMMIT)) are in the history"

# Registers whose logic differs between release 1.2's synthesis and this
# one, and the single signal that mends each
netlist-difference: $(BASE_NETLIST) $(SYNTH_NETLIST)
	@mkdir -p build/checks
	@$(PYTHON) scripts/netlist_difference.py --old $(BASE_NETLIST) --new $(SYNTH_NETLIST) \
		--liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM > build/checks/netlist_difference.txt; status=$$?; \
		grep -v '^  changed' build/checks/netlist_difference.txt; exit $$status

# Prove release 1.2's synthesis against rtl/
equivalence-base: $(BASE_NETLIST)
	@mkdir -p build/equivalence
	@echo "equivalence: $(BASE_RELEASE) netlist against rtl/, log in build/equivalence/base.log"
	@$(call prove,$(BASE_NETLIST),$(BASE_SYNTH_DIR)/stages,build/equivalence/base,$(BASE_SYNTH_DIR)/files.f) \
		> build/equivalence/base.log 2>&1 || { tail -n 20 build/equivalence/base.log; exit 1; }
	@tail -n 1 build/equivalence/base.log
