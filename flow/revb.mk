# ----------------------------------------------------------------------------
# revb.mk    Revision B layout from revision A's scan netlist
# ----------------------------------------------------------------------------

REVA_BUILD      := $(CURDIR)/build/layout
REVA_RESULTS    := $(REVA_BUILD)/results/asap7/edec/base
REVB_BUILD      := $(CURDIR)/build/layout_revb
REVB_RESULTS    := $(REVB_BUILD)/results/asap7/edec/base
REVB_CHECK_DIR  := build/checks_revb

# ============================================================================
# Revision B settings
# ============================================================================
# The netlist is revision A's after scan stitching, so the flow neither
# swaps nor stitches again. The outline keeps revision A's core width and
# the cell area that its floorplan recorded, at 56%, so that the strip
# comes off the north edge alone.
REVB_NETLIST     = $(REVA_BUILD)/edec_scan.v
REVB_OUTLINE     = $(REVA_RESULTS)/edec_outline.txt
REVB_UTILIZATION = 0.56

# The same power is drawn from 11% less area, and the shorter die holds
# only three rows of bumps of one of the supplies, so the M8 straps, which
# no signal uses, stand twice as dense (static drop on VDD 2.09% with
# revision A's grid, run SO4).
REVB_M8_PITCH    = 12.5

# The netlist brings revision A's spare islands, whose ties stay as revision
# A's floorplan left them. The spare cell stage places the same islands on a
# grid of its own. Its rows stand 17.28 um (64 cell rows) apart, the pitch
# at which the shorter die holds exactly revision A's 96 islands, and the
# columns are revision A's, since the lanes stand where they did.
REVB_SPARES      = SPARE_SOURCE=netlist SPARE_PITCH_Y=17.28 SPARE_OFFSET_Y=15.12 \
                   SKIP_REPAIR_TIE_FANOUT=1

REVB_SETTINGS    = FLOORPLAN_UTILIZATION=$(REVB_UTILIZATION) FLOORPLAN_REFERENCE=$(REVB_OUTLINE) \
                   POST_FLOORPLAN_TCL= POST_GLOBAL_PLACE_TCL= PDN_M8_PITCH=$(REVB_M8_PITCH) \
                   $(REVB_SPARES)

REVB_MAKE        = $(MAKE) --no-print-directory LAYOUT_BUILD=$(REVB_BUILD) \
                     LAYOUT_NETLIST=$(REVB_NETLIST) LAYOUT_SETTINGS="$(REVB_SETTINGS)"

.PHONY: revb-place revb-global-route revb-final revb-pictures revb-layout-check revb-checks \
        pin-compare pin-compare-selftest

# ============================================================================
# Layout
# ============================================================================
# Revision A is laid out through placement first, which gives the scan
# netlist (flow.mk) and the outline record.
revb-place: $(REVB_NETLIST)
	$(REVB_MAKE) place layout-picture

revb-global-route: $(REVB_NETLIST)
	$(REVB_MAKE) global-route

revb-final: $(REVB_NETLIST)
	$(REVB_MAKE) final final-picture

revb-pictures:
	$(REVB_MAKE) unit-picture congestion-picture

# ============================================================================
# Checks
# ============================================================================
# Revision B's die is wider than the aspect target, since it keeps revision
# A's width, so the aspect is left to revision A's check.
REVB_LAYOUT_CHECK_ARGS = --utilization $(REVB_UTILIZATION) --aspect 0 \
                         --set FLOORPLAN_UTILIZATION=$(REVB_UTILIZATION)

revb-layout-check:
	$(REVB_MAKE) layout-check LAYOUT_CHECK_ARGS="$(REVB_LAYOUT_CHECK_ARGS)"

# The throughput check runs on the RTL and is the same for both revisions.
REVB_CHECK_VARS = CHECK_RESULTS=$(REVB_RESULTS) CHECK_DIR=$(REVB_CHECK_DIR)
REVB_CHECKS     = revb-layout-check $(addprefix revb-check-,skew slvt power fourstate scan spares)

revb-checks: $(REVB_CHECKS)

revb-check-%:
	$(REVB_MAKE) check-$* $(REVB_CHECK_VARS)

# ============================================================================
# Pins of the two revisions
# ============================================================================
# West and east pins stay where revision A has them; north pins keep their
# x and order and move down with the edge.
# The pins are placed with the floorplan, so CI compares the placed DEFs
# (PIN_STAGE=placed). PIN_STAGE=eco1 compares the ECO layouts.
PIN_STAGE ?= final
pin_def    = $(if $(filter placed,$(PIN_STAGE)),$(1)/edec_placed.def,$(1)/results/asap7/edec/$(if \
               $(filter eco%,$(PIN_STAGE)),$(PIN_STAGE),base)/6_final.def)

PIN_COMPARE = python3 scripts/compare_pins.py --reference $(call pin_def,$(REVA_BUILD)) \
                --revised $(call pin_def,$(REVB_BUILD))

pin-compare:
	$(PIN_COMPARE)

pin-compare-selftest:
	$(PIN_COMPARE) --self-test $(REVB_BUILD)/pin_compare_selftest
