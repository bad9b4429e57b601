# ----------------------------------------------------------------------------
# eco.mk    Metal-only ECO: patched sources, netlist and layouts
# ----------------------------------------------------------------------------

ECO_NUMBER   ?= 1
ECO_NAME      = eco$(ECO_NUMBER)
ECO_EDITS     = $(CURDIR)/eco/$(ECO_NAME)_edits.txt

# Each ECO starts from the one before it, or from the base for the first,
# and its sources carry the patches of every ECO up to its own.
ECO_SEQUENCE    = $(shell seq 1 $(ECO_NUMBER))
ECO_PATCHES     = $(foreach number,$(ECO_SEQUENCE),eco/eco$(number).patch)
ECO_SCRIPT_1    = flow/eco_spares.tcl
ECO_SCRIPT_2    = flow/eco_netlist.tcl
ECO_SCRIPT      = $(CURDIR)/$(ECO_SCRIPT_$(ECO_NUMBER))
ECO_PREVIOUS    = $(if $(filter 1,$(ECO_NUMBER)),base,eco$(shell expr $(ECO_NUMBER) - 1))
ECO_SOURCE    = build/$(ECO_NAME)/src
ECO_DESIGN    = $(ECO_SOURCE)/design.json
ECO_SYNTH_DIR = build/$(ECO_NAME)/synth
ECO_SIGNOFF   = signoff run signoff/edec_$(ECO_NAME).toml

.PHONY: eco-source eco-synth eco-final eco-bench-signoff revb-eco-final eco-checks revb-eco-checks eco-picture \
        eco-check-drc eco-check-drc-selftest

# ============================================================================
# Patched sources
# ============================================================================
# The released RTL and bench stay as they are. The patch is applied to a
# copy, whose design.json names the copied files.
eco-source: $(ECO_DESIGN)

$(ECO_SOURCE)/inputs.sha: FORCE
	$(call content_stamp,$(ECO_PATCHES) design.json $(RTL_FILES) $(BENCH_FILES) $(SIM_MODELS),)

$(ECO_DESIGN): $(ECO_SOURCE)/inputs.sha
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 -F0 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/eco_design.py --design design.json --source $(ECO_SOURCE) > $@

eco_list = $(shell python3 -c 'import json; d = json.load(open("$(ECO_DESIGN)")); print(" ".join($(1)))')

# Bench of the patched sources, as CI runs it
eco-bench-signoff: $(ECO_DESIGN)
	$(ECO_SIGNOFF) --only lock,design,bench

# ============================================================================
# Netlist of the patched RTL
# ============================================================================
# The ECO layout's netlist is proved against this one, which the layout
# never reads.
eco-synth: $(ECO_SYNTH_DIR)/edec.v

$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_DESIGN) FORCE
	$(call content_stamp,$(ECO_DESIGN) $(ECO_SOURCE)/rtl/*.sv $(wildcard constraints/*.sdc) tools/synth.tcl,$(SYNTH_SDC))

$(ECO_SYNTH_DIR)/edec.v: $(ECO_SYNTH_DIR)/inputs.sha
	$(call synthesize,$(ECO_SYNTH_DIR),$(SYNTH_SDC),$(call eco_list,d["files"]))

# ============================================================================
# ECO layout
# ============================================================================
# The ECO is a layout variant beside the base and starts from the final
# database of the variant before it. Only the final report and the GDS
# merge run after it.
ECO_RESULTS      = $(LAYOUT_BUILD)/results/asap7/edec/$(ECO_NAME)
ECO_REPORTS      = $(LAYOUT_BUILD)/reports/asap7/edec/$(ECO_NAME)
ECO_DB           = $(ECO_RESULTS)/6_1_fill.odb
ECO_DEF          = $(ECO_RESULTS)/6_final.def
ECO_GDS          = $(ECO_RESULTS)/6_final.gds
ECO_FLOW         = $(LAYOUT_FLOW) FLOW_VARIANT=$(ECO_NAME)
PREVIOUS_RESULTS = $(LAYOUT_BUILD)/results/asap7/edec/$(ECO_PREVIOUS)
PREVIOUS_DEF     = $(if $(filter 1,$(ECO_NUMBER)),$(FINAL_DEF),$(PREVIOUS_RESULTS)/6_final.def)
ECO_RECORDS      = $(foreach number,$(ECO_SEQUENCE),$(LAYOUT_BUILD)/reports/asap7/edec/eco$(number)/eco_edits.rpt)

eco-final: $(ECO_GDS) $(ECO_REPORTS)/eco_masks.rpt $(ECO_REPORTS)/eco_paths.rpt

ifneq ($(ECO_NUMBER),1)
$(PREVIOUS_DEF): FORCE
	$(MAKE) --no-print-directory eco-final ECO_NUMBER=$(shell expr $(ECO_NUMBER) - 1)
endif

$(LAYOUT_BUILD)/$(ECO_NAME).sha: $(PREVIOUS_DEF) FORCE
	$(call content_stamp,$(PREVIOUS_DEF) $(ECO_EDITS) $(ECO_SCRIPT),$(NUM_CORES))

$(ECO_DB): $(LAYOUT_BUILD)/$(ECO_NAME).sha
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS)
	cp $(PREVIOUS_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(PREVIOUS_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_START_DB=../$(ECO_PREVIOUS)/6_final.odb ECO_START_SDC=../$(ECO_PREVIOUS)/6_final.sdc \
	  ECO_EDITS=$(ECO_EDITS) ECO_NUMBER=$(ECO_NUMBER)

$(ECO_DEF): $(ECO_DB)
	$(ECO_FLOW) do-6_report

$(ECO_GDS): $(ECO_DEF)
	$(ECO_FLOW) do-gds

# Masks that the ECO changed, against the final DEF it started from
$(ECO_REPORTS)/eco_masks.rpt: $(ECO_DEF)
	python3 scripts/eco_masks.py --base $(PREVIOUS_DEF) --eco $(ECO_DEF) --lef $(word 1,$(PLATFORM_LEFS)) \
	  --edits $(ECO_REPORTS)/eco_edits.rpt > $@.new
	mv $@.new $@
	cat $@

# Paths through the changed nets at the slow and fast corners
$(ECO_REPORTS)/eco_paths.rpt: $(ECO_DEF)
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_paths.tcl RUN_LOG_NAME_STEM=6_9_eco_paths \
	  ECO_EDIT_RECORD=$(ECO_REPORTS)/eco_edits.rpt ECO_PATHS=$@

# ============================================================================
# Revision B and the checks
# ============================================================================
revb-eco-final: $(REVB_NETLIST)
	$(REVB_MAKE) eco-final

# The own checks judge the ECO layout with the patched bench.
ECO_CHECKS     = skew slvt power fourstate scan spares drc
ECO_CHECK_VARS = CHECK_RESULTS=$(ECO_RESULTS) CHECK_DIR=$(LAYOUT_BUILD)/checks_$(ECO_NAME) \
                 CHECK_BENCH=$(ECO_SOURCE)/tb/edec_tb.sv CHECK_SPARES_USED="$(ECO_RECORDS)"

eco-checks: eco-check-layout-check $(addprefix eco-check-,$(ECO_CHECKS))

revb-eco-checks: revb-eco-check-layout-check $(addprefix revb-eco-check-,$(ECO_CHECKS))

# The floorplan check judges the ECO's final DEF, and the utilization of the
# placement that the ECO keeps, since the target is the placed figure.
eco-check-layout-check:
	$(MAKE) --no-print-directory layout-check LAYOUT_CHECK_DEF=$(ECO_DEF) \
	  LAYOUT_CHECK_ARGS="$(LAYOUT_CHECK_ARGS) --placed $(PLACED_DEF)"

eco-check-%:
	$(MAKE) --no-print-directory check-$* $(ECO_CHECK_VARS)

# The router's rule check over the ECO layout's die stands in for the
# sign-off drc check on the windows of the ECO's wire that no draw reached
# (signoff/pending). The self-test moves a spare in use and must find
# markers on the rerouted nets.
ECO_DRC_DIR  = $(LAYOUT_BUILD)/checks_$(ECO_NAME)/drc
ECO_DRC_VARS = ECO_DRC_DB=$(ECO_RESULTS)/6_final.odb ECO_DRC_EDITS=$(ECO_REPORTS)/eco_edits.rpt

eco-check-drc:
	@test -f $(ECO_RESULTS)/6_final.odb || { echo "ECODRC FAIL: $(ECO_RESULTS)/6_final.odb is missing"; exit 1; }
	$(ECO_DRC_VARS) ECO_DRC_DIR=$(ECO_DRC_DIR) \
	  scripts/run_check.sh $(ECO_DRC_DIR)/drc.log ECODRC $(CHECK_LAYOUT_CMD) scripts/eco_drc.tcl

eco-check-drc-selftest:
	@test -f $(ECO_RESULTS)/6_final.odb || { echo "ECODRC FAIL: $(ECO_RESULTS)/6_final.odb is missing"; exit 1; }
	$(ECO_DRC_VARS) ECO_DRC_DIR=$(ECO_DRC_DIR)_selftest ECO_DRC_PROBE=1 \
	  scripts/run_check.sh $(ECO_DRC_DIR)_selftest/drc.log ECODRC $(CHECK_LAYOUT_CMD) scripts/eco_drc.tcl

revb-eco-check-layout-check:
	$(REVB_MAKE) eco-check-layout-check LAYOUT_CHECK_ARGS="$(REVB_LAYOUT_CHECK_ARGS)"

revb-eco-check-%:
	$(REVB_MAKE) eco-check-$*

# Picture of the rerouted nets and the spares in use
ECO_PICTURE ?= $(LAYOUT_BUILD)/edec_$(ECO_NAME).png

eco-picture:
	@test -f $(ECO_DEF) || { echo "eco-picture: $(ECO_DEF) is missing"; exit 1; }
	rm -f $(ECO_PICTURE)
	PICTURE_LEFS="$(PLATFORM_LEFS)" PICTURE_DEF=$(ECO_DEF) PICTURE_FILE=$(ECO_PICTURE) \
	  ECO_EDIT_RECORD=$(ECO_REPORTS)/eco_edits.rpt \
	  PICTURE_TITLE="ECO $(ECO_NUMBER) in $(call picture_source,$(ECO_DEF))" \
	  $(picture_tool) $(CURDIR)/flow/eco_picture.tcl
