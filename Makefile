# Blowhole-DUC build

TOP := blowhole_duc
THREADS ?= 4
BUILD := build
CONFIG := signoff/$(TOP).toml

# rtl/ and tb/ stay as released, and eco/ holds the changes of release 1.9,
# which make sources applies to a copy in build/src, with a design
# description written from design.json for the copy
SOURCE_DIR := $(BUILD)/src
DESIGN := $(SOURCE_DIR)/design.json
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
RELEASED_SOURCES := $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/models/*.sv))
RTL := $(addprefix $(SOURCE_DIR)/,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC := constraints/$(TOP)_func.sdc
SDC_SHIFT := constraints/$(TOP)_shift.sdc
SDC_PORTS := constraints/$(TOP)_ports.sdc

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

include tools/tools.mk
-include flow/flow.mk

# The layout stages give these
PLACED_DEF ?= $(BUILD)/flow/$(TOP)_place.def
PLACED_NETLIST ?= $(BUILD)/flow/$(TOP)_place.v

# Rewrite a stamp only when the content of its inputs changes, so that a
# stage is redone for new content and not for a new date
stamp = $(shell mkdir -p $(BUILD)/stamps && { sha256sum /dev/null $(2); echo '$(3)'; } | sha256sum > $(BUILD)/stamps/$(1).new && { cmp -s $(BUILD)/stamps/$(1).new $(BUILD)/stamps/$(1) && rm -f $(BUILD)/stamps/$(1).new || mv -f $(BUILD)/stamps/$(1).new $(BUILD)/stamps/$(1); }; echo $(BUILD)/stamps/$(1))

.PHONY: all sources synth equivalence equivalence-place early early-synth bench mutants ci signoff clean

all: synth

# Patched sources
sources: $(SOURCE_DIR)/applied

$(SOURCE_DIR)/applied: $(call stamp,sources,$(RELEASED_SOURCES) $(ECO_PATCHES) design.json scripts/source_design.py)
	@rm -rf $(SOURCE_DIR) && mkdir -p $(SOURCE_DIR)
	@cp -r rtl tb $(SOURCE_DIR)/
	@for patch in $(ECO_PATCHES); do \
		echo "sources: applying $$patch to $(SOURCE_DIR)"; \
		patch -d $(SOURCE_DIR) -p1 --batch --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	@$(PYTHON) scripts/source_design.py --design design.json --folder $(SOURCE_DIR) --out $(DESIGN)
	@touch $@

$(DESIGN): $(SOURCE_DIR)/applied

$(RTL): $(SOURCE_DIR)/applied

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(call stamp,synth,$(RELEASED_SOURCES) $(ECO_PATCHES) $(SDC_FUNC) $(SDC_PORTS) tools/synth.tcl \
		tools/tools.mk Makefile) $(SOURCE_DIR)/applied
	@rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)/rtl
	@# Keep a copy of the sources, so that equivalence reads what was synthesized
	@cp $(RTL) $(SYNTH_DIR)/rtl/
	@printf '%s\n' $(abspath $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL)))) > $(SYNTH_DIR)/files.f
	@echo "synth: $(words $(RTL)) sources, $(THREADS) threads, log in $(SYNTH_DIR)/synth.log"
	@$(call synthesize,$(SYNTH_DIR),$(SYNTH_DIR)/files.f,$(SDC_FUNC))
	@awk '$$1 ~ /_ASAP7_75t_|^fakeregfile_/ && NF == 3 { name = $$2; sub(/^\\/, "", name); \
		split(name, part, "."); unit = (part[2] == "" ? "(top)" : part[1]); \
		count[unit]++; total++; if ($$1 ~ /_SL$$/) slvt++ } \
		END { for (unit in count) printf "%-24s %7d\n", unit, count[unit] | "sort"; close("sort"); \
		printf "%-24s %7d\n%-24s %6.1f%%\n", "total", total, "SLVT share", 100 * slvt / total }' \
		$(SYNTH_NETLIST) > $(SYNTH_DIR)/cells_by_unit.txt
	@cat $(SYNTH_DIR)/cells_by_unit.txt $(SYNTH_DIR)/slack_by_clock.rpt

# Equivalence of the synthesized and the placed netlists with the RTL
equivalence: $(BUILD)/equivalence/synth/passed

$(BUILD)/equivalence/synth/passed: $(SYNTH_NETLIST)
	@rm -f $@ && mkdir -p $(BUILD)/equivalence
	@echo "equivalence: $(notdir $(patsubst %/passed,%,$@)) netlist, log in $(BUILD)/equivalence/$(notdir $(patsubst %/passed,%,$@)).log"
	@$(call prove,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages,$(BUILD)/equivalence/synth,$(SYNTH_DIR)/files.f) \
		> $(BUILD)/equivalence/synth.log 2>&1 || { tail -n 20 $(BUILD)/equivalence/synth.log; exit 1; }
	@tail -n 1 $(BUILD)/equivalence/synth.log
	@touch $@

equivalence-place: $(BUILD)/equivalence/place/passed

$(BUILD)/equivalence/place/passed: $(call stamp,equivalence-place,$(wildcard $(PLACED_NETLIST) $(SYNTH_NETLIST))) | place
	@rm -f $@ && mkdir -p $(BUILD)/equivalence
	@echo "equivalence: $(notdir $(patsubst %/passed,%,$@)) netlist, log in $(BUILD)/equivalence/$(notdir $(patsubst %/passed,%,$@)).log"
	@$(call prove,$(PLACED_NETLIST),$(SYNTH_DIR)/stages,$(BUILD)/equivalence/place,$(SYNTH_DIR)/files.f) \
		> $(BUILD)/equivalence/place.log 2>&1 || { tail -n 20 $(BUILD)/equivalence/place.log; exit 1; }
	@tail -n 1 $(BUILD)/equivalence/place.log
	@touch $@

# Reference model unit tests
.PHONY: model-tests
model-tests:
	@cd model && $(PYTHON) -m pytest -q -p no:cacheprovider test_model.py

# Sign-off runs
early: place
	signoff run $(CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

early-synth: $(SYNTH_NETLIST)
	signoff run $(CONFIG) -j $(THREADS) --early $(SYNTH_NETLIST) --out $(BUILD)/signoff/early-synth

bench: sources
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage --out $(BUILD)/signoff/bench

mutants: sources
	signoff run $(CONFIG) -j $(THREADS) --only mutants --out $(BUILD)/signoff/mutants

# The whole sign-off: the command, then the own scripts on the same build.
# Both always run, and either failing fails the target. The patched sources,
# synthesis, the layout and the chain list are made first, since the
# command's equivalence reads the synthesized netlist, its frozen check
# release 1.2's layout built from the tree and its faults check runs the scan
# shift check on the list.
# RELEASE=1 applies the release bars. RECORD=1 writes the run's figures to
# runs/signoff.csv, with a last column that names the run (RUN).
RUN ?= $(shell date +%F) at $(shell git rev-parse --short HEAD)
SIGNOFF_FLAGS := $(if $(RELEASE),--release) $(if $(RECORD),--record)

signoff: sources synth layout base $(HANDOFF_BASE)_scan_chains.txt
	@start=$$(date +%s); signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS); command=$$?; \
	echo "signoff: command exited with $$command in $$(( $$(date +%s) - start )) s"; \
	$(if $(RECORD),$(MAKE) --no-print-directory record-run;) \
	$(MAKE) --no-print-directory signoff-scripts; scripts=$$?; \
	test $$command -eq 0 && test $$scripts -eq 0

# Name the run in the last column of the recorded figures
.PHONY: record-run

record-run:
	@awk -v run="$(RUN)" 'BEGIN { FS = OFS = "," } { gsub(/"/, "", run); print $$1, $$2, $$3, (NR == 1 ? "run" : "\"" run "\"") }' \
		runs/signoff.csv > runs/signoff.csv.new && mv runs/signoff.csv.new runs/signoff.csv
	@echo "signoff: figures recorded in runs/signoff.csv for the run $(RUN)"

# Own sign-off scripts, on the existing build. Each prints a PASS or FAIL line
# with its figure and exits non-zero on a failure.
SIGNOFF_SCRIPTS := clock-skew hold-buffer-share shift-hold-split scan-shift x-after-reset slvt-share floorplan-outline \
	pin-order return-latency power-sources late-samples timing-report base-unchanged
CHECK_ENV := SIM_THREADS=$(THREADS)

.PHONY: signoff-scripts scan-shift x-after-reset slvt-share floorplan-outline pin-order \
	return-latency power-sources late-samples late-samples-short

signoff-scripts: $(HANDOFF_BASE)_scan_chains.txt
	@passed=0; failed=0; failures=; \
	for step in $(SIGNOFF_SCRIPTS); do \
		start=$$(date +%s); \
		echo "signoff-scripts: $$step"; \
		if $(MAKE) --no-print-directory $$step; then result=PASS; passed=$$((passed + 1)); \
		else result=FAIL; failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
		echo "signoff-scripts: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "signoff-scripts: $$passed passed, $$failed failed$$failures"; \
	test $$failed -eq 0

# Shift a random pattern through the chains of the handed-off list, and keep
# the trace. The sign-off and hand-off targets make the list, not this one,
# so that the faults check can run it in a copy of the build without
# remaking the layout.
scan-shift:
	@$(CHECK_ENV) $(PYTHON) scripts/scan_shift.py --netlist $(FINAL).v --chains $(HANDOFF_BASE)_scan_chains.txt \
		--work $(BUILD)/checks/scan_shift

x-after-reset: sources
	@$(CHECK_ENV) $(PYTHON) scripts/x_after_reset.py --design $(DESIGN) --netlist $(SYNTH_NETLIST) \
		--work $(BUILD)/checks/x_after_reset

slvt-share:
	@$(PYTHON) scripts/slvt_share.py --netlist $(FINAL).v

# The floorplan is release 1.2's, which gives the outline of the layout
floorplan-outline:
	@$(PYTHON) scripts/check_floorplan.py --name floorplan_outline --only utilization \
		--floorplan $(BASE_FLOW)/$(FLOW_BLOCK)_floorplan.def --placed $(FINAL).def \
		--settings flow/$(FLOW_BLOCK)/setup.tcl --lef $(FLOW_LEF)

pin-order:
	@$(PYTHON) scripts/check_floorplan.py --name pin_order --only pins --placed $(FINAL).def \
		--pins flow/$(FLOW_BLOCK)/pins.csv

return-latency: sources
	@$(CHECK_ENV) $(PYTHON) scripts/return_latency.py --design $(DESIGN) --work $(BUILD)/checks/return_latency

# Bench runs with synchronizers that can take a bit one edge late, every
# test over LATE_SEEDS and a random start state for each seed. CI runs the
# short set.
LATE_SEEDS ?= 1-16
LATE_JOBS ?= 2
LATE_SAMPLES = $(CHECK_ENV) $(PYTHON) scripts/late_samples.py --design $(DESIGN) --jobs $(LATE_JOBS)

late-samples: sources
	@$(LATE_SAMPLES) --seeds $(LATE_SEEDS) --work $(BUILD)/checks/late_samples

late-samples-short: sources
	@$(LATE_SAMPLES) --seeds 1-2 --work $(BUILD)/checks/late_samples_short

# Supply feed points from the final DEF, compared with the committed ones.
# WRITE=1 rewrites the committed file instead.
POWER_SOURCES := signoff/$(TOP).power.toml

power-sources:
	@mkdir -p $(BUILD)/checks
	@$(PYTHON) scripts/power_sources.py --def $(FINAL).def \
		$(if $(WRITE),--out $(POWER_SOURCES),--out $(BUILD)/checks/$(TOP).power.toml --compare $(POWER_SOURCES))

# Everything that CI runs, in order. Each step is tried even after a failure,
# and the last line counts them.
CI_STEPS := sources model-tests bench late-samples-short mutants synth equivalence floorplan place check-floorplan equivalence-place early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		start=$$(date +%s); \
		echo "ci: $$step"; \
		if $(MAKE) --no-print-directory $$step; then result=passed; passed=$$((passed + 1)); \
		else result=FAILED; failed=$$((failed + 1)); fi; \
		echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(SOURCE_DIR) $(BUILD)/synth $(BUILD)/equivalence $(BUILD)/stamps $(BUILD)/signoff $(FLOW_BUILD)
