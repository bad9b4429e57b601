# ----------------------------------------------------------------------------
# config.mk    Layout flow settings of edec by stage
# ----------------------------------------------------------------------------

FLOW_SETTINGS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# ============================================================================
# Design and inputs
# ============================================================================
export DESIGN_NAME         = edec
export DESIGN_NICKNAME     = edec
export PLATFORM            = asap7

export SYNTH_NETLIST_FILES = $(LAYOUT_NETLIST)
export SDC_FILE            = $(LAYOUT_SDC)

# ============================================================================
# Libraries and corners
# ============================================================================
# LVT comes first, so flip-flops and the clock tree take it, and SLVT and RVT
# stay open to repair.
export ASAP7_USE_VT        = LVT SLVT RVT

# Steps that read one corner take the slow one.
export CORNER              = WC

SRAM_MASTERS               = fakeram_256x128 fakeram7_256x256
export ADDITIONAL_LEFS     = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS     = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets this list outright, so only an override reaches the flow.
# DFFHQx4 has no scan twin, and the hold buffers (HB*xp67) stay barred here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

export NUM_CORES          ?= 4

# ============================================================================
# Floorplan
# ============================================================================
export FLOORPLAN_UTILIZATION = 0.50
export FLOORPLAN_ASPECT      = 1.2
export FLOORPLAN_CORE_WIDTH  ?=
export CORE_MARGIN           = 2.16
export PRE_FLOORPLAN_TCL     = $(FLOW_SETTINGS_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_SETTINGS_DIR)/scan_swap.tcl
export IO_CONSTRAINTS        = $(FLOW_SETTINGS_DIR)/pins.tcl

export PIN_WINDOW_BOTTOM     = 20
export PIN_WINDOW_TOP        = 200
export PIN_LAYER_SIDES       = M4
export PIN_LAYER_NORTH       = M5
export IO_PLACER_H           = $(PIN_LAYER_SIDES)
export IO_PLACER_V           = $(PIN_LAYER_NORTH)

# ============================================================================
# Macro placement
# ============================================================================
export MACRO_PLACEMENT_TCL   = $(FLOW_SETTINGS_DIR)/macros.tcl
export LANE_CORRIDOR_WIDTH   = 15
export EDGE_STRIP_MIN_WIDTH  = 15

# ============================================================================
# Taps and power grid
# ============================================================================
# Rows stop short of each SRAM, which keeps cells out of the strip in front
# of its pins.
export SRAM_PIN_KEEPOUT      = 1.5
export MACRO_ROWS_HALO_X     = $(SRAM_PIN_KEEPOUT)
export MACRO_ROWS_HALO_Y     = 1
export PDN_TCL               = $(FLOW_SETTINGS_DIR)/pdn.tcl

# Pitch of each supply's M8 straps, which carry the bumps' current across
# to the sparse M7 straps
export PDN_M8_PITCH          ?= 25.0

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY         = 0.45
export POST_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS_DIR)/scan_stitch.tcl
export SCAN_CHAIN_LENGTH     = 640
export SCAN_PORT_BUFFER      = BUFx2_ASAP7_75t_L

# Spare cells, placed after global placement and fixed before detailed
# placement. The column pitch is a third of the lane pitch (65.664 um), and
# the offset puts a column down the middle of each lane's corridor. Rows of
# islands stand 80 cell rows apart, and the grid holds 96 islands.
export SPARE_SOURCE          = create
export SPARE_MIX             = SDFHx1_ASAP7_75t_L:1 INVx1_ASAP7_75t_L:2 BUFx2_ASAP7_75t_L:1 \
                               NAND2x1_ASAP7_75t_L:2 NOR2x1_ASAP7_75t_L:1 AOI21x1_ASAP7_75t_L:1 \
                               OAI21x1_ASAP7_75t_L:1 AO22x1_ASAP7_75t_L:1 XOR2x1_ASAP7_75t_L:1
export SPARE_TIE_CELL        = TIELOx1_ASAP7_75t_L
export SPARE_TIE_PIN         = L
export SPARE_TIE_LOADS       = 12
export SPARE_CLOCK_PORT      = core_clk
export SPARE_CLOCK_PIN       = CLK
export SPARE_ISLAND_WIDTH    = 3.5
export SPARE_PITCH_X         = 21.888
export SPARE_PITCH_Y         = 21.6
export SPARE_OFFSET_X        = 19.44
export SPARE_OFFSET_Y        = 10.8
export SPARE_SNAP            = 3.0
export SPARE_ISLANDS         = 96
export SPARE_REACH           = 24

# ============================================================================
# Routing layers
# ============================================================================
# M1 carries the rails and the cells' pins, so signals start on M2; M8 and M9
# carry the chip's power.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ============================================================================
# Clock tree and hold repair
# ============================================================================
# Port budgets follow the tree, so the flow constraints are read again after
# it is built, from this path, since the flow unsets SDC_FILE by then.
export TREE_SDC_FILE          = $(LAYOUT_SDC)
export PRE_CTS_TCL            = $(FLOW_SETTINGS_DIR)/clock_tree.tcl
export POST_CTS_TCL           = $(FLOW_SETTINGS_DIR)/clock_tree_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Clock wires are estimated with M5's values, as the platform's default is
# near M2's and far above what the tree sees on M4 to M7. The tree is held to
# 60 ps of skew, which leaves 20 ps of the limit of 80 for the routed wires.
export CLOCK_WIRE_LAYER       = M5
export CLOCK_SKEW_LIMIT       = 60
export CTS_ARGS               = -max_skew $(CLOCK_SKEW_LIMIT) -sink_clustering_enable -repair_clock_nets
export SRAM_CLOCK_BUFFER      = BUFx4_ASAP7_75t_L

export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 10

# The dont-use list bars these delay cells, and hold repair alone lifts the
# bar on them, to pad the SRAM inputs. Up to 13,000 hold cells are allowed.
export HOLD_BUFFER_CELLS      = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L \
                                HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export HOLD_BUFFER_BUDGET     = 13000

# ============================================================================
# Global route
# ============================================================================
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_SETTINGS_DIR)/global_route_layers.tcl

# The kit has no antenna rules, so the repair after global routing is
# expected to find nothing. It runs in the hook with a ratio margin.
export SKIP_ANTENNA_REPAIR    = 1
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_SETTINGS_DIR)/global_route_antennas.tcl

# ============================================================================
# Detailed route
# ============================================================================
# With no antenna rules in the kit, a repair after detailed routing has
# nothing to find and would only cost a check.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ============================================================================
# Final report
# ============================================================================
export PRE_FINAL_REPORT_TCL   = $(FLOW_SETTINGS_DIR)/final_layers.tcl
