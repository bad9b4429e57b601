# ----------------------------------------------------------------------------
# views.mk    Hand-off views of both revisions and their ECO layouts
# ----------------------------------------------------------------------------

VIEWS_LEVELS                 ?= edec edec_revb edec_eco1 edec_revb_eco1 edec_eco2 edec_revb_eco2
VIEWS_ROOT                   ?= build/views
VIEWS_RESULTS_edec           ?= build/layout/results/asap7/edec/base
VIEWS_RESULTS_edec_revb      ?= build/layout_revb/results/asap7/edec/base
VIEWS_RESULTS_edec_eco1      ?= build/layout/results/asap7/edec/eco1
VIEWS_RESULTS_edec_revb_eco1 ?= build/layout_revb/results/asap7/edec/eco1
VIEWS_RESULTS_edec_eco2      ?= build/layout/results/asap7/edec/eco2
VIEWS_RESULTS_edec_revb_eco2 ?= build/layout_revb/results/asap7/edec/eco2

# Corners as view name and kit corner, the slow one first, since it also
# writes the LEF
VIEW_CORNERS    = slow:SS typical:TT fast:FF
VIEW_MODES      = func shift

# The written SDC is read again in a fresh session of the layout tool's
# timer, which must find the same worst slack at SS, and in OpenSTA, which
# must read it without a message. The two timers differ by a few ps on the
# same constraints, so OpenSTA's slack has a wider bound.
VIEWS_SLACK_TOLERANCE   ?= 3
VIEWS_SECOND_TIMER      ?= sta -no_init -no_splash -exit
VIEWS_SECOND_TOLERANCE  ?= 10

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
# as scan_en is in mode shift, so there it leaves every gated register
# untimed and its worst slack can only be larger. In that mode its slack is
# held to a lower bound alone.
VIEWS_SECOND_BOUND_MODES ?= shift
second_bound = $(if $(filter $(1),$(VIEWS_SECOND_BOUND_MODES)),1,0)

view_name  = $(word 1,$(subst :, ,$(1)))
view_libs  = $(call check_libs,$(word 2,$(subst :, ,$(1))))
view_input = $(VIEWS_RESULTS_$(1))/6_final.$(2)

# $(call check_view_sdc,LEVEL,MODE,LOG,TOLERANCE,TIMER,LOWER_BOUND_ONLY): the
# written SDC with the view's netlist and SPEF alone
check_view_sdc = VIEW_LIBS="$(call check_libs,SS)" VIEW_NETLIST=$(VIEWS_ROOT)/$(1)/edec.v \
                   VIEW_SPEF=$(VIEWS_ROOT)/$(1)/edec.spef VIEW_SDC=$(VIEWS_ROOT)/$(1)/edec_$(2).sdc \
                   VIEW_REFERENCE=$(VIEWS_ROOT)/$(1)/logs/sdc_$(2).figures VIEW_TOLERANCE=$(4) \
                   VIEW_LOWER_BOUND_ONLY=$(6) \
                   scripts/run_check.sh $(VIEWS_ROOT)/$(1)/logs/sdc_$(2)_$(3).log SDCCHECK \
                     $(5) flow/views_sdc_check.tcl

.PHONY: views views-pins views-pins-eco1 views-pins-eco2 views-pins-selftest pin-table $(addprefix views-,$(VIEWS_LEVELS))

views: $(addprefix views-,$(VIEWS_LEVELS))
ifeq ($(filter edec edec_revb,$(VIEWS_LEVELS)),edec edec_revb)
views: views-pins
views-pins: views-edec views-edec_revb
endif
ifeq ($(filter edec_eco1 edec_revb_eco1,$(VIEWS_LEVELS)),edec_eco1 edec_revb_eco1)
views: views-pins-eco1
views-pins-eco1: views-edec_eco1 views-edec_revb_eco1
endif
ifeq ($(filter edec_eco2 edec_revb_eco2,$(VIEWS_LEVELS)),edec_eco2 edec_revb_eco2)
views: views-pins-eco2
views-pins-eco2: views-edec_eco2 views-edec_revb_eco2
endif

# ============================================================================
# Views of one level
# ============================================================================
# Each level is written from its own routed database into its own folder.
# The layout is not rebuilt here, so a level without a routed database stops
# the target.
$(addprefix views-,$(VIEWS_LEVELS)): views-%:
	@for kind in odb gds def v spef; do \
	  test -f $(call view_input,$*,$$kind) || \
	    { echo "VIEWS FAIL: no routed layout of $* ($(call view_input,$*,$$kind) missing)"; exit 1; }; \
	done
	rm -rf $(VIEWS_ROOT)/$*
	mkdir -p $(VIEWS_ROOT)/$*/logs
	cp $(call view_input,$*,gds) $(VIEWS_ROOT)/$*/edec.gds
	cp $(call view_input,$*,v) $(VIEWS_ROOT)/$*/edec.v
	cp $(call view_input,$*,spef) $(VIEWS_ROOT)/$*/edec.spef
	@$(foreach corner,$(VIEW_CORNERS), \
	  echo "views $*: LEF and Liberty at $(call view_name,$(corner))"; \
	  VIEW_CORNER=$(call view_name,$(corner)) VIEW_LIBS="$(call view_libs,$(corner))" \
	  VIEW_DB=$(call view_input,$*,odb) VIEW_SPEF=$(call view_input,$*,spef) \
	  VIEW_SDC=constraints/edec_func.sdc VIEW_DIR=$(VIEWS_ROOT)/$* \
	  scripts/run_check.sh $(VIEWS_ROOT)/$*/logs/$(call view_name,$(corner)).log VIEWS \
	    $(CHECK_LAYOUT_CMD) flow/views.tcl || exit 1;)
	@$(foreach mode,$(VIEW_MODES), \
	  echo "views $*: SDC of mode $(mode)"; \
	  VIEW_MODE=$(mode) VIEW_LIBS="$(call check_libs,SS)" \
	  VIEW_DB=$(call view_input,$*,odb) VIEW_SPEF=$(call view_input,$*,spef) \
	  VIEW_SDC=constraints/edec_$(mode).sdc VIEW_DIR=$(VIEWS_ROOT)/$* \
	  VIEW_FIGURES=$(VIEWS_ROOT)/$*/logs/sdc_$(mode).figures \
	  scripts/run_check.sh $(VIEWS_ROOT)/$*/logs/sdc_$(mode).log VIEWSDC \
	    $(CHECK_LAYOUT_CMD) flow/views_sdc.tcl || exit 1;)
	@$(foreach mode,$(VIEW_MODES), \
	  echo "views $*: SDC of mode $(mode) read alone"; \
	  $(call check_view_sdc,$*,$(mode),check,$(VIEWS_SLACK_TOLERANCE),$(CHECK_LAYOUT_CMD),0) || exit 1; \
	  $(call check_view_sdc,$*,$(mode),sta,$(VIEWS_SECOND_TOLERANCE),$(VIEWS_SECOND_TIMER),$(call second_bound,$(mode))) || exit 1;)
	ls -l $(VIEWS_ROOT)/$*

# ============================================================================
# Pins of revision B against revision A
# ============================================================================
views-pins:
	scripts/run_check.sh $(VIEWS_ROOT)/pins.log PINS python3 scripts/compare_lef_pins.py \
	  --reference $(VIEWS_ROOT)/edec/edec.lef --revised $(VIEWS_ROOT)/edec_revb/edec.lef \
	  --def $(call view_input,edec_revb,def)

views-pins-eco1:
	scripts/run_check.sh $(VIEWS_ROOT)/pins_eco1.log PINS python3 scripts/compare_lef_pins.py \
	  --reference $(VIEWS_ROOT)/edec_eco1/edec.lef --revised $(VIEWS_ROOT)/edec_revb_eco1/edec.lef \
	  --def $(call view_input,edec_revb_eco1,def)

views-pins-eco2:
	scripts/run_check.sh $(VIEWS_ROOT)/pins_eco2.log PINS python3 scripts/compare_lef_pins.py \
	  --reference $(VIEWS_ROOT)/edec_eco2/edec.lef --revised $(VIEWS_ROOT)/edec_revb_eco2/edec.lef \
	  --def $(call view_input,edec_revb_eco2,def)

# Copies of revision A's LEF with a moved pin or a narrowed outline must
# fail the comparison, and the unchanged copy must pass it.
views-pins-selftest:
	scripts/run_check.sh $(VIEWS_ROOT)/pins_selftest.log PINS python3 scripts/compare_lef_pins.py \
	  --self-test $(VIEWS_ROOT)/pins_selftest --reference $(VIEWS_ROOT)/edec/edec.lef \
	  --def $(call view_input,edec,def)

# ============================================================================
# Pin table of the integration notes
# ============================================================================
# The run that wrote the LEF files is named in the tables (VIEWS_RUN).
pin-table:
	$(if $(VIEWS_RUN),,$(error name the views run, as in make pin-table VIEWS_RUN=V1))
	python3 scripts/pin_table.py --doc doc/integration.rst --run $(VIEWS_RUN) \
	  $(foreach level,$(VIEWS_LEVELS),--lef $(level)=$(VIEWS_ROOT)/$(level)/edec.lef)
