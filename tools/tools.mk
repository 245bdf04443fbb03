# Tool commands for make

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# Give the placement scripts a batch session with pinned threads and the
# layout hooks: $(call pnr_session,THREADS)
PNR_HOOKS = tools/pnr_hooks.tcl
pnr_session = PNR_HOOKS=$(abspath $(PNR_HOOKS)) $(LAYPNR) -no_init -no_splash -exit -threads $(1)
PNR_RUN = $(call pnr_session,$(THREADS))

# Synthesize into OUT_DIR with its log there, and show the end of the log
# without the test_mode notes on failure: $(call synthesize,OUT_DIR,FILE_LIST,SDC[,THREADS])
synthesize = $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(or $(4),$(THREADS)) > $(1)/synth.log 2>&1 \
	|| { grep -v SV-265 $(1)/synth.log | tail -n 30; exit 1; }

# Prove a netlist against the RTL: $(call prove,NETLIST,STAGES_DIR,WORK_DIR,FILE_LIST)
EQCHECK_BUDGET ?= 600
prove = EQCHECK=$(EQCHECK) GATESYN=$(GATESYN) tools/eqcheck.sh $(1) $(2) $(3) $(4) $(THREADS) $(EQCHECK_BUDGET)
