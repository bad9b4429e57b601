# ----------------------------------------------------------------------------
# Makefile    Build, check and sign-off targets of edec
# ----------------------------------------------------------------------------

SHELL         := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include flow/pictures.mk
include flow/views.mk
include flow/revb.mk
include flow/eco.mk
include scripts/checks.mk

# ============================================================================
# Sources
# ============================================================================
design_list  = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
RTL_FILES   := $(call design_list,d["files"])
BENCH_FILES := $(call design_list,d["bench"]["files"])
BENCH_RUNS  := $(call design_list,a.split()[0].split("=", 1)[1] for a in d["bench"]["plusargs"])
SIM_MODELS  := $(wildcard tb/models/*.sv)

SIGNOFF      = signoff run signoff/edec.toml
SYNTH_DIR    = build/edec/synth
SYNTH_SDC    = constraints/edec_func.sdc
EQUIV_DIR    = build/edec/equiv

.PHONY: FORCE help model-test cases-check sim choice-check choice-check-selftest synth equiv early bench-signoff signoff ci clean

help:
	@echo "make ci            checks of every landing (model, bench, synthesis, placement)"
	@echo "make sim RUN=name  one bench run in the simulator"
	@echo "make choice-check  cycle of the lane choice against the Interface Description (and -selftest)"
	@echo "make synth         netlist in $(SYNTH_DIR)"
	@echo "make place         layout through global placement"
	@echo "make equiv         placed netlist against the RTL"
	@echo "make early         sign-off's early checks on the placed layout"
	@echo "make final         layout through GDS"
	@echo "make checks        the project's own checks on the final layout"
	@echo "make views         hand-off views of both revisions and their ECO layouts into build/views"
	@echo "make revb-final    revision B through GDS, from revision A's scan netlist"
	@echo "make revb-checks   the own checks on revision B"
	@echo "make pin-compare   revision B's pins against revision A's"
	@echo "make eco-final     ECO 1 layout of revision A (revb-eco-final: revision B; ECO_NUMBER=2: ECO 2)"
	@echo "make eco-checks    the own checks on the ECO layout (revb-eco-checks: revision B)"
	@echo "make signoff       all six layouts; sign-off runs and own checks of the ECO 2 levels"

# ============================================================================
# Model and cases
# ============================================================================
model-test:
	python3 -m pytest model -q

cases-check:
	python3 model/generate_cases.py --check

# ============================================================================
# Simulation
# ============================================================================
# The mixed run also prints the lane cycle account.
RUN ?= basic
sim:
	$(call simulate,edec_tb,$(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) \
	  $(if $(filter mixed,$(RUN)),tb/edec_lane_account.sv),+test=$(RUN))

# The cycle of the lane choice behind another packet, on the distributor of
# the current release (ECO 2's sources), against the Interface Description,
# section 7; the self-test checks the earlier, wrong statement and passes
# only if that check fails on it.
CHOICE_SOURCE = build/eco2/src
CHOICE_FILES  = tb/models/ICGx2_ASAP7_75t_L.sv $(CHOICE_SOURCE)/rtl/edec_clock_gate.sv \
                $(CHOICE_SOURCE)/rtl/edec_distributor.sv tests/edec_choice_tb.sv
CHOICE_LOG    = build/choice/selftest.log

choice-check:
	$(MAKE) --no-print-directory eco-source ECO_NUMBER=2
	$(call simulate,edec_choice_tb,$(CHOICE_FILES),)

choice-check-selftest:
	$(MAKE) --no-print-directory eco-source ECO_NUMBER=2
	@mkdir -p $(dir $(CHOICE_LOG))
	@if $(call simulate,edec_choice_tb,$(CHOICE_FILES),+statement=old) > $(CHOICE_LOG) 2>&1; then \
	  echo "self-test FAILED: the old statement passed ($(CHOICE_LOG))"; exit 1; fi
	@grep -E ' [1-9][0-9]* misses of the old statement' $(CHOICE_LOG) || \
	  { echo "self-test FAILED: the run did not end in misses of the old statement ($(CHOICE_LOG))"; exit 1; }
	@echo "self-test passed: the check fails on the old statement"

# ============================================================================
# Synthesis
# ============================================================================
# A stage is redone when the content of its inputs changes, not their dates
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo "$(2)" >> $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

synth: $(SYNTH_DIR)/edec.v

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call content_stamp,$(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl,$(SYNTH_SDC))

$(SYNTH_DIR)/edec.v: $(SYNTH_DIR)/inputs.sha
	$(call synthesize,$(SYNTH_DIR),$(SYNTH_SDC),$(RTL_FILES))

# ============================================================================
# Placed netlist and its checks
# ============================================================================
PLACED_NETLIST = $(LAYOUT_BUILD)/edec_placed.v

$(PLACED_NETLIST): $(PLACED_DEF)
	ODB_FILE=$(LAYOUT_RESULTS)/3_place.odb NETLIST_FILE=$@ \
	  $(LAYOUT_TOOL) -threads $(NUM_CORES) -no_splash -exit flow/write_netlist.tcl

equiv: $(PLACED_NETLIST)
	$(call prove_equivalence,$(EQUIV_DIR),$(PLACED_NETLIST),$(SYNTH_DIR)/stages,$(RTL_FILES),--scan)

early: $(PLACED_DEF)
	$(SIGNOFF) --early $(PLACED_DEF)

# ============================================================================
# Sign-off
# ============================================================================
bench-signoff:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants

# All six levels to GDS, and the whole sign-off run and every own check of
# the current release's levels (ECO 2), with a summary line for each; with
# SIGNOFF_STAGES="base eco1 eco2" of all six. The two revisions run side by
# side, so each run takes a share of the cores.
SIGNOFF_ARGS   ?= -j 7
SIGNOFF_STAGES ?= eco2

signoff:
	SIGNOFF_STAGES="$(SIGNOFF_STAGES)" scripts/signoff_all.sh $(SIGNOFF_ARGS)

ci:
	scripts/ci.sh

clean:
	rm -rf build/edec build/eco1 build/eco2 build/layout build/layout_revb build/signoff
