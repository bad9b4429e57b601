# ----------------------------------------------------------------------------
# tools.mk    Commands and options of the design tools
# ----------------------------------------------------------------------------

TOOLS_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TOOL_THREADS ?= 3

# ============================================================================
# Synthesis
# ============================================================================
SYNTH_TOOL    = gatesyn
SYNTH_CMD     = $(SYNTH_TOOL) $(TOOLS_DIR)/synth.tcl

# $(call synthesize,OUT_DIR,SDC,RTL_FILES): netlist OUT_DIR/edec.v, stages,
# reports and counts.txt, with the log in OUT_DIR/synth.log
define synthesize
	mkdir -p $(1)
	$(SYNTH_CMD) $(1) $(2) $(TOOL_THREADS) $(3) > $(1)/synth.log 2>&1 || { tail -n 40 $(1)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(1)/synth.log
endef

# ============================================================================
# Simulation
# ============================================================================
SIM_TOOL      = poppy
SIM_SEED     ?= 1
SIM_CMD       = $(SIM_TOOL) sim --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) --seed $(SIM_SEED)

# $(call simulate,TOP,FILES,PLUSARGS): exits nonzero on $error or a failed
# assertion
define simulate
	$(SIM_CMD) --top $(1) $(2) $(3)
endef

# ============================================================================
# Layout
# ============================================================================
# The flow's scripts run on the layout tool in place of openroad, and the
# floorplan reads the tool's own repair settings from layout_settings.tcl.
LAYOUT_TOOL      ?= /usr/local/bin/laypnr
LAYOUT_TOOL_FILES = $(TOOLS_DIR)/layout_settings.tcl
LAYOUT_TOOL_VARS  = OPENROAD_EXE=$(LAYOUT_TOOL) LAYOUT_TOOL_SETTINGS=$(LAYOUT_TOOL_FILES)
LAYOUT_CMD        = $(LAYOUT_TOOL) -threads $(TOOL_THREADS) -no_splash -exit

# ============================================================================
# Equivalence
# ============================================================================
EQUIV_TOOL    = eqcheck
EQUIV_BUDGET ?= 3600
EQUIV_CMD     = python3 $(TOOLS_DIR)/equiv.py --threads $(TOOL_THREADS) --budget $(EQUIV_BUDGET)

# $(call prove_equivalence,WORK_DIR,NETLIST,STAGES_DIR,RTL_FILES[,--scan]):
# WORK_DIR is emptied first, so it must not hold the netlist or the stages
define prove_equivalence
	$(EQUIV_CMD) --work $(1) --netlist $(2) $(if $(3),--stages $(3)) $(5) $(4)
endef

# ============================================================================
# Versions
# ============================================================================
define tool_versions
	@$(SYNTH_TOOL) --version
	@$(SIM_TOOL) --version
	@$(LAYOUT_TOOL) --version
	@$(EQUIV_TOOL) --version
endef
