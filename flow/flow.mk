# ----------------------------------------------------------------------------
# flow.mk    Layout targets from the netlist to GDS
# ----------------------------------------------------------------------------

LAYOUT_NETLIST  ?= build/edec/synth/edec.v
LAYOUT_SDC      ?= constraints/edec_flow.sdc
LAYOUT_BUILD    ?= $(CURDIR)/build/layout
PICTURE_TOOL    ?= openroad
PICTURE_WIDTH   ?= 640
NUM_CORES       ?= 8

LAYOUT_RESULTS   = $(LAYOUT_BUILD)/results/asap7/edec/base
LAYOUT_LOGS      = $(LAYOUT_BUILD)/logs/asap7/edec/base
LAYOUT_REPORTS   = $(LAYOUT_BUILD)/reports/asap7/edec/base
LAYOUT_FILES     = $(addprefix $(CURDIR)/flow/, floorplan.tcl scan_swap.tcl \
                     pins.tcl macros.tcl pdn.tcl scan_stitch.tcl spare_cells.tcl)
PLACED_DEF       = $(LAYOUT_BUILD)/edec_placed.def
PLACED_PICTURE   = $(LAYOUT_BUILD)/edec_placed.png
FINAL_PICTURE    = $(LAYOUT_BUILD)/edec_final.png
PLATFORM_LEFS    = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, \
                     asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
                     asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                     fakeram_256x128.lef fakeram7_256x256.lef)

# The netlist and constraints come from synthesis, so the flow's own synthesis
# stage is marked as made.
LAYOUT_FLOW      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                     DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(LAYOUT_BUILD) \
                     LAYOUT_NETLIST=$(abspath $(LAYOUT_NETLIST)) LAYOUT_SDC=$(abspath $(LAYOUT_SDC)) \
                     NUM_CORES=$(NUM_CORES) $(LAYOUT_TOOL_VARS) $(LAYOUT_SETTINGS) \
                     -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place cts global-route route final layout-picture final-picture layout-check \
        layout-check-selftest

# ============================================================================
# Inputs
# ============================================================================
# A new netlist, constraint or setting up to placement starts the layout
# afresh. The settings of later stages redo those stages alone, and comments
# redo nothing.
PLACE_SETTINGS = $(shell sed -e '/ Clock tree and hold repair$$/,$$d' -e '/^\s*\(\#.*\)\?$$/d' \
                   $(CURDIR)/flow/config.mk | sha256sum)

# A revision's own settings (LAYOUT_SETTINGS) count as inputs too.
$(LAYOUT_BUILD)/inputs.sha: $(LAYOUT_NETLIST) FORCE
	$(call content_stamp,$(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_FILES) $(LAYOUT_TOOL_FILES),$(NUM_CORES) $(PLACE_SETTINGS)$(if $(LAYOUT_SETTINGS), $(LAYOUT_SETTINGS)))

$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_BUILD)/inputs.sha
	rm -rf $(LAYOUT_BUILD)/results $(LAYOUT_BUILD)/logs $(LAYOUT_BUILD)/reports $(LAYOUT_BUILD)/objects
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	cp $(LAYOUT_NETLIST) $@

# ============================================================================
# Floorplan and placement
# ============================================================================
floorplan: $(LAYOUT_RESULTS)/1_2_yosys.v
	$(LAYOUT_FLOW) $(LAYOUT_RESULTS)/2_floorplan.odb

# The chains are stitched after global placement, and the placement is then
# legalised, so that the check can hold every cell to the keep-outs.
# The spare cell stage rewrites the global placement's database, so global
# placement is always run again ahead of it.
place: $(PLACED_DEF)

$(PLACED_DEF): $(LAYOUT_RESULTS)/1_2_yosys.v
	$(LAYOUT_FLOW) $(LAYOUT_RESULTS)/3_2_place_iop.odb
	$(LAYOUT_FLOW) do-3_3_place_gp
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/spare_cells.tcl RUN_LOG_NAME_STEM=3_3_spare_cells
	$(LAYOUT_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_9_place_report
	@! grep -HE "\[WARNING STA-0(3[0-9][0-9]|471)\]" $(LAYOUT_LOGS)/*.log \
	  || { echo "place: a constraint matches nothing (lines above)"; exit 1; }
	ODB_FILE=$(LAYOUT_RESULTS)/3_place.odb DEF_FILE=$@ \
	  $(LAYOUT_TOOL) -threads $(NUM_CORES) -no_init -no_splash -exit $(FLOW_HOME)/scripts/write_def.tcl

# The scan netlist, as stitched after global placement and before any
# repair, with the spare cells, and the outline that the floorplan
# recorded. Revision B starts from both.
SCAN_NETLIST   = $(LAYOUT_BUILD)/edec_scan.v
OUTLINE_RECORD = $(LAYOUT_RESULTS)/edec_outline.txt

$(SCAN_NETLIST): $(PLACED_DEF)
	ODB_FILE=$(LAYOUT_RESULTS)/3_3_place_gp.odb NETLIST_FILE=$@ \
	  $(LAYOUT_TOOL) -threads $(NUM_CORES) -no_splash -exit flow/write_netlist.tcl

# ============================================================================
# Clock tree, routing and GDS
# ============================================================================
# Each stage is redone when the stage before it, its hooks or its section of
# config.mk change, and its database is kept for the next.
CTS_DB    = $(LAYOUT_RESULTS)/4_cts.odb
GRT_DB    = $(LAYOUT_RESULTS)/5_1_grt.odb
ROUTE_DB  = $(LAYOUT_RESULTS)/5_route.odb
FINAL_DEF = $(LAYOUT_RESULTS)/6_final.def
FINAL_GDS = $(LAYOUT_RESULTS)/6_final.gds

# $(call stage_stamp,FILES,TITLE,NEXT_TITLE): digest of the files and of the
# settings in config.mk from one section title to the next (or to the end)
define stage_stamp
	@mkdir -p $(@D)
	@{ cat $(1) /dev/null; sed -n '/ $(2)$$/,$(if $(3),/ $(3)$$/,$$)p' $(CURDIR)/flow/config.mk \
	  | grep -v '^\s*\(#.*\)\?$$'; } | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

$(LAYOUT_BUILD)/cts.sha: FORCE
	$(call stage_stamp,$(addprefix $(CURDIR)/flow/,clock_tree.tcl clock_tree_repair.tcl),Clock tree and hold repair,Global route)

$(LAYOUT_BUILD)/global_route.sha: FORCE
	$(call stage_stamp,$(wildcard $(CURDIR)/flow/global_route*.tcl),Global route,Detailed route)

$(LAYOUT_BUILD)/route.sha: FORCE
	$(call stage_stamp,,Detailed route,Final report)

$(LAYOUT_BUILD)/final.sha: FORCE
	$(call stage_stamp,$(CURDIR)/flow/final_layers.tcl,Final report,)

STAGE_FIGURES = $(addprefix $(LAYOUT_REPORTS)/,cts_figures.rpt grt_figures.rpt final_figures.rpt)

cts: $(word 1,$(STAGE_FIGURES))
global-route: $(wordlist 1,2,$(STAGE_FIGURES))
route: $(wordlist 1,2,$(STAGE_FIGURES)) $(ROUTE_DB)
final: $(STAGE_FIGURES) $(FINAL_GDS)

$(CTS_DB): $(PLACED_DEF) $(LAYOUT_BUILD)/cts.sha
	$(LAYOUT_FLOW) do-cts

$(GRT_DB): $(CTS_DB) $(LAYOUT_BUILD)/global_route.sha
	$(LAYOUT_FLOW) do-5_1_grt

$(ROUTE_DB): $(GRT_DB) $(LAYOUT_BUILD)/route.sha
	$(LAYOUT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(FINAL_DEF): $(ROUTE_DB) $(LAYOUT_BUILD)/final.sha
	$(LAYOUT_FLOW) do-finish

$(FINAL_GDS): $(FINAL_DEF)
	$(LAYOUT_FLOW) do-gds

# Figures of a stage: slack, clock arrival, cells and area
$(LAYOUT_REPORTS)/cts_figures.rpt: $(CTS_DB)
$(LAYOUT_REPORTS)/grt_figures.rpt: $(GRT_DB)
$(LAYOUT_REPORTS)/final_figures.rpt: $(FINAL_DEF)
$(LAYOUT_REPORTS)/%_figures.rpt:
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=$*_report \
	  REPORT_STAGE=$*

# ============================================================================
# Picture and checks
# ============================================================================
layout-picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_LEFS="$(PLATFORM_LEFS)" PICTURE_DEF=$(PLACED_DEF) \
	  PICTURE_FILE=$(PLACED_PICTURE) $(PICTURE_TOOL) -threads $(NUM_CORES) -no_splash -no_init -exit $(CURDIR)/flow/picture.tcl

final-picture: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_LEFS="$(PLATFORM_LEFS)" PICTURE_DEF=$(FINAL_DEF) \
	  PICTURE_FILE=$(FINAL_PICTURE) $(PICTURE_TOOL) -threads $(NUM_CORES) -no_splash -no_init -exit $(CURDIR)/flow/picture.tcl

LAYOUT_CHECK_DEF ?= $(PLACED_DEF)

layout-check: $(PLACED_DEF)
	python3 $(CURDIR)/scripts/check_floorplan.py --def $(LAYOUT_CHECK_DEF) \
	  --config $(CURDIR)/flow/config.mk $(addprefix --lef ,$(PLATFORM_LEFS)) $(LAYOUT_CHECK_ARGS)

layout-check-selftest: $(PLACED_DEF)
	python3 $(CURDIR)/scripts/check_floorplan.py --def $(PLACED_DEF) \
	  --config $(CURDIR)/flow/config.mk $(addprefix --lef ,$(PLATFORM_LEFS)) $(LAYOUT_CHECK_ARGS) \
	  --self-test $(LAYOUT_BUILD)/check_selftest
