# Final layout views and measurements

SHIFT_SDC ?= constraints/$(FLOW_BLOCK)_shift.sdc
# Route on a pinned thread count, so that a rebuild repeats the signed-off layout
ROUTE_THREADS ?= 8
KLAYOUT ?= klayout
FINAL = $(FLOW_BUILD)/$(FLOW_BLOCK)_final
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LAYOUT_ENV = $(FLOW_ENV) SHIFT_SDC=$(abspath $(SHIFT_SDC))
LAYOUT_SCRIPTS = $(FLOW_SCRIPTS) $(SHIFT_SDC)

# Run one stage with the given thread count and further environment, and
# keep its log
define layout_stage
	@mkdir -p $(FLOW_BUILD)
	@echo "flow: $(1) of $(FLOW_BLOCK), $(2) threads, log in $(FLOW_BUILD)/$(FLOW_BLOCK)_$(1).log"
	@$(LAYOUT_ENV) $(3) FLOW_THREADS=$(2) $(PNR_RUN) flow/$(FLOW_BLOCK)/$(1).tcl > $(FLOW_BUILD)/$(FLOW_BLOCK)_$(1).log 2>&1 \
		|| { tail -n 30 $(FLOW_BUILD)/$(FLOW_BLOCK)_$(1).log; exit 1; }
endef

GDS_INPUTS = $(FINAL).def flow/lib/merge_gds.py
FINAL_PICTURE_INPUTS = $(FINAL).def $(FLOW_SCRIPTS) flow/$(FLOW_BLOCK)/picture.tcl
SPARES_PICTURE_INPUTS = $(FINAL).def $(FLOW_SCRIPTS) flow/$(FLOW_BLOCK)/picture_spares.tcl

.PHONY: layout clock-skew hold-buffer-share shift-hold-split timing-report

# The final layout is made by the metal-only ECO of flow/metal.mk
layout: eco-plan $(FINAL).odb $(FINAL).gds $(FINAL).png $(FINAL)_spares.png

$(FLOW_SUMS)/gds: $(GDS_INPUTS) flow-sums
	$(call flow_sum,$(GDS_INPUTS),$(KLAYOUT) $(PLATFORM_DIR) $(FLOW_LEF))

$(FLOW_SUMS)/final-picture: $(FINAL_PICTURE_INPUTS) flow-sums
	$(call flow_sum,$(FINAL_PICTURE_INPUTS),$(OPENROAD))

$(FLOW_SUMS)/spares-picture: $(SPARES_PICTURE_INPUTS) flow-sums
	$(call flow_sum,$(SPARES_PICTURE_INPUTS),$(OPENROAD))

# The DEF and the netlist come with the database
$(FINAL).def $(FINAL).v: $(FINAL).odb

# Merge the cell layouts into a DEF. The register files have no drawn view
# and stay empty cells. $(call merge_gds,DEF,GDS,LOG)
define merge_gds
	@echo "flow: GDS of $(FLOW_BLOCK) from $(1), log in $(3)"
	@$(KLAYOUT) -zz -rd def_file=$(abspath $(1)) -rd top=$(FLOW_BLOCK) -rd out=$(abspath $(2)) \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd allow_empty='fakeregfile_.*' \
		-rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(FLOW_LEF)" \
		-rd gds="$(addprefix $(PLATFORM_DIR)/gds/asap7sc7p5t_28_,R_220121a.gds L_220121a.gds SL_220121a.gds)" \
		-r flow/lib/merge_gds.py > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }
	@tail -n 1 $(3)
endef

$(FINAL).gds: $(FLOW_SUMS)/gds
	$(call merge_gds,$(FINAL).def,$@,$(FLOW_BUILD)/$(FLOW_BLOCK)_gds.log)

# Draw the final layout from its DEF
$(FINAL).png: $(FLOW_SUMS)/final-picture
	@QT_QPA_PLATFORM=offscreen DEF=$(abspath $(FINAL).def) IMAGE=$(abspath $@) \
		RESULTS=$(abspath $(FLOW_BUILD)) FLOW_HOME=$(FLOW_HOME) \
		$(OPENROAD) -no_init -exit flow/$(FLOW_BLOCK)/picture.tcl > $(FLOW_BUILD)/$(FLOW_BLOCK)_final_picture.log 2>&1 \
		|| { tail -n 20 $(FLOW_BUILD)/$(FLOW_BLOCK)_final_picture.log; exit 1; }
	@echo "flow: picture in $@"

# Mark the spare clusters and the decap on the final layout
$(FINAL)_spares.png: $(FLOW_SUMS)/spares-picture
	@QT_QPA_PLATFORM=offscreen DEF=$(abspath $(FINAL).def) IMAGE=$(abspath $@) \
		RESULTS=$(abspath $(FLOW_BUILD)) FLOW_HOME=$(FLOW_HOME) \
		$(OPENROAD) -no_init -exit flow/$(FLOW_BLOCK)/picture_spares.tcl > $(FLOW_BUILD)/$(FLOW_BLOCK)_spares_picture.log 2>&1 \
		|| { tail -n 20 $(FLOW_BUILD)/$(FLOW_BLOCK)_spares_picture.log; exit 1; }
	@grep '^picture: ' $(FLOW_BUILD)/$(FLOW_BLOCK)_spares_picture.log
	@echo "flow: picture in $@"

# Measure skew and insertion delay, the hold-buffer share and the shift-mode
# hold by endpoint pin, on a layout
MEASURE_DEF ?= $(FINAL).def

clock-skew:
	@$(LAYOUT_ENV) DEF=$(abspath $(MEASURE_DEF)) $(PNR_RUN) scripts/clock_skew.tcl \
		> $(FLOW_BUILD)/$(FLOW_BLOCK)_clock_skew.log 2>&1; status=$$?; \
		grep -E '^(tree|cfg|core|fh|smp) |^clock_skew:' $(FLOW_BUILD)/$(FLOW_BLOCK)_clock_skew.log; exit $$status

hold-buffer-share:
	@$(LAYOUT_ENV) DEF=$(abspath $(MEASURE_DEF)) $(PNR_RUN) scripts/hold_buffer_share.tcl \
		> $(FLOW_BUILD)/$(FLOW_BLOCK)_hold_buffer_share.log 2>&1; status=$$?; \
		grep -E '^(mode|func|shift|overall) |^hold_buffer_share:' $(FLOW_BUILD)/$(FLOW_BLOCK)_hold_buffer_share.log; exit $$status

shift-hold-split:
	@$(LAYOUT_ENV) DEF=$(abspath $(MEASURE_DEF)) $(PNR_RUN) scripts/shift_hold_split.tcl \
		> $(FLOW_BUILD)/$(FLOW_BLOCK)_shift_hold_split.log 2>&1; status=$$?; \
		grep -E '^(corner|slow|typical|fast) |^shift_hold_split:' $(FLOW_BUILD)/$(FLOW_BLOCK)_shift_hold_split.log; exit $$status

# Setup and hold by clock and scene, the ten worst clk_core setup paths, the
# worst hold path of each class and the worst paths through the nets of the
# ECO file, for the run record. It fails on a path between clk_fh and clk_smp.
timing-report:
	@$(LAYOUT_ENV) DEF=$(abspath $(MEASURE_DEF)) ECO_FILE=$(abspath $(ECO_FILE)) $(PNR_RUN) scripts/timing_report.tcl \
		> $(FLOW_BUILD)/$(FLOW_BLOCK)_timing_report.log 2>&1; status=$$?; \
		sed -n '/^timing_report: setup/,$$p' $(FLOW_BUILD)/$(FLOW_BLOCK)_timing_report.log; exit $$status

-include flow/base.mk
-include flow/metal.mk
-include flow/handoff.mk
