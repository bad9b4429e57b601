# ----------------------------------------------------------------------------
# checks.mk    Targets of the project's own sign-off checks
# ----------------------------------------------------------------------------

include tools/checks.mk

CHECK_DIR       ?= build/checks
CHECK_RESULTS   ?= build/layout/results/asap7/edec/base
CHECK_PLATFORM  ?= $(FLOW_HOME)/platforms/asap7
CHECK_SDC       ?= constraints/edec_func.sdc
CHECK_CHAINS    ?= 23
CHECK_BENCH     ?= tb/edec_tb.sv

# Limits of the specification
CHECK_SKEW_PS   = 80
CHECK_SLVT_PCT  = 32
CHECK_IDLE_PCT  = 15
CHECK_SYMBOLS   = 800

# ============================================================================
# Inputs
# ============================================================================
# The final netlist and database are taken where they exist, else the
# latest stage that each check can judge.
FINAL_NETLIST            = $(CHECK_RESULTS)/6_final.v
CHECK_FOURSTATE_NETLIST ?= $(firstword $(wildcard $(FINAL_NETLIST)) build/edec/synth/edec.v)
CHECK_SCAN_NETLIST      ?= $(firstword $(wildcard $(FINAL_NETLIST)) build/layout/edec_placed.v)
CHECK_SLVT_NETLIST      ?= $(FINAL_NETLIST)
CHECK_POWER_NETLIST     ?= $(FINAL_NETLIST)

CHECK_SKEW_DB           ?= $(firstword $(wildcard $(CHECK_RESULTS)/6_final.odb) $(CHECK_RESULTS)/5_route.odb)
CHECK_SKEW_SPEF         ?= $(if $(findstring 6_final,$(CHECK_SKEW_DB)),$(wildcard $(CHECK_RESULTS)/6_final.spef))
CHECK_POWER_DB          ?= $(CHECK_RESULTS)/6_final.odb
CHECK_POWER_SPEF        ?= $(wildcard $(CHECK_RESULTS)/6_final.spef)

# Libraries
CHECK_LIB_DIR   = $(CHECK_PLATFORM)/lib/NLDM
CHECK_LEF_DIR   = $(CHECK_PLATFORM)/lef
CHECK_MACROS    = fakeram_256x128 fakeram7_256x256
check_libs      = $(foreach vt,LVT RVT SLVT,$(addprefix $(CHECK_LIB_DIR)/asap7sc7p5t_, \
                    AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                    OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
                    SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
                  $(foreach m,$(CHECK_MACROS),$(CHECK_LIB_DIR)/$(m).lib)
CHECK_LEFS      = $(addprefix $(CHECK_LEF_DIR)/, asap7_tech_1x_201209.lef \
                    asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
                    asap7sc7p5t_28_SL_1x_220121a.lef) \
                  $(foreach m,$(CHECK_MACROS),$(CHECK_LEF_DIR)/$(m).lef)

# Simulation models
# The kit ships RVT cell models alone, so a copy under every threshold
# voltage's names is written to the build folder. The SRAMs take the
# project's models, and the clock gate the kit's.
CHECK_CELLS      = $(CHECK_DIR)/cells/asap7_cells.v
CHECK_SIM_MODELS = $(CHECK_CELLS) $(wildcard tb/models/fakeram*.sv)

.PHONY: checks check-skew check-slvt check-power check-fourstate check-scan check-throughput \
        check-spares check-spares-selftest drc-windows-selftest

checks: layout-check check-skew check-slvt check-power check-fourstate check-scan check-spares check-throughput

$(CHECK_CELLS): scripts/cell_models.py
	python3 scripts/cell_models.py --kit $(CHECK_PLATFORM)/verilog/stdcell --out $@

# ============================================================================
# Clock skew
# ============================================================================
check-skew: export SKEW_DESIGN    = $(CHECK_SKEW_DB)
check-skew: export SKEW_SDC       = $(CHECK_SDC)
check-skew: export SKEW_LIMIT_PS  = $(CHECK_SKEW_PS)
check-skew: export SKEW_LIBS_SLOW = $(call check_libs,SS)
check-skew: export SKEW_LIBS_FAST = $(call check_libs,FF)
check-skew: export SKEW_SPEF_SLOW = $(CHECK_SKEW_SPEF)
check-skew: export SKEW_SPEF_FAST = $(CHECK_SKEW_SPEF)
check-skew: export SKEW_LEFS      = $(CHECK_LEFS)
check-skew: export SKEW_RC_FILE   = $(CHECK_PLATFORM)/setRC.tcl
check-skew:
	scripts/run_check.sh $(CHECK_DIR)/skew/skew.log SKEW $(CHECK_LAYOUT_CMD) scripts/clock_skew.tcl

# ============================================================================
# SLVT share
# ============================================================================
check-slvt:
	scripts/run_check.sh $(CHECK_DIR)/slvt/slvt.log SLVT python3 scripts/slvt_share.py \
	  --netlist $(CHECK_SLVT_NETLIST) $(addprefix --lef ,$(CHECK_LEFS)) --limit $(CHECK_SLVT_PCT)

# ============================================================================
# Idle power
# ============================================================================
# The workload runs once to find its busy and idle windows, then once for
# each window with a dump of that window alone.
POWER_SIM_FILES = $(CHECK_SIM_MODELS) $(CHECK_POWER_NETLIST) $(CHECK_BENCH) tests/edec_power_window.sv
POWER_RUN       = $(call simulate_netlist,edec_power_window,$(POWER_SIM_FILES),+test=workload)

check-power: export POWER_DESIGN       = $(CHECK_POWER_DB)
check-power: export POWER_SDC          = $(CHECK_SDC)
check-power: export POWER_SPEF         = $(CHECK_POWER_SPEF)
check-power: export POWER_LIBS         = $(call check_libs,TT)
check-power: export POWER_LEFS         = $(CHECK_LEFS)
check-power: export POWER_RC_FILE      = $(CHECK_PLATFORM)/setRC.tcl
check-power: export POWER_BUSY_VCD     = $(CHECK_DIR)/power/busy.vcd
check-power: export POWER_IDLE_VCD     = $(CHECK_DIR)/power/idle.vcd
check-power: export POWER_SCOPE        = edec_power_window/bench/dut
check-power: export POWER_LIMIT_PCT    = $(CHECK_IDLE_PCT)
check-power: export POWER_VCD_OPTIONS  = $(CHECK_VCD_OPTIONS)
check-power: $(CHECK_CELLS)
	rm -f $(CHECK_DIR)/power/*.vcd
	scripts/run_check.sh $(CHECK_DIR)/power/workload.log BENCH $(POWER_RUN)
	@log=$(CHECK_DIR)/power/workload.log; \
	for window in busy idle; do \
	  from=$$(awk -v name=$${window}_start_ns '$$1 == "FIGURE" && $$2 == name {print $$3}' $$log); \
	  to=$$(awk -v name=$${window}_end_ns '$$1 == "FIGURE" && $$2 == name {print $$3}' $$log); \
	  if [ -z "$$from" ] || [ -z "$$to" ]; then echo "POWER FAIL: no $$window window in $$log"; exit 1; fi; \
	  echo "$$window window $$from to $$to ns"; \
	  scripts/run_check.sh $(CHECK_DIR)/power/$$window.log WINDOW $(POWER_RUN) \
	    +dump_file=$(CHECK_DIR)/power/$$window.vcd +dump_from_ns=$$from +dump_to_ns=$$to || exit 1; \
	done
	scripts/run_check.sh $(CHECK_DIR)/power/power.log POWER $(CHECK_LAYOUT_CMD) scripts/idle_power.tcl

# ============================================================================
# Four states after reset
# ============================================================================
check-fourstate: $(CHECK_CELLS)
	scripts/run_check.sh $(CHECK_DIR)/fourstate/fourstate.log FOURSTATE \
	  $(call simulate_netlist,edec_fourstate_tb,$(CHECK_SIM_MODELS) $(CHECK_FOURSTATE_NETLIST) \
	    tests/edec_fourstate_tb.sv,+case=tests/cases/fourstate.hex)

# ============================================================================
# Scan shift
# ============================================================================
check-scan: $(CHECK_CELLS)
	scripts/run_check.sh $(CHECK_DIR)/scan/chains.log "SCAN CHAINS" python3 scripts/scan_chains.py \
	  --netlist $(CHECK_SCAN_NETLIST) --chains $(CHECK_CHAINS) \
	  --table $(CHECK_DIR)/scan/chains.memh --report $(CHECK_DIR)/scan/chains.rpt --spare-prefix spare_
	scripts/run_check.sh $(CHECK_DIR)/scan/shift.log SCAN \
	  $(call simulate_netlist,edec_scan_tb,$(CHECK_SIM_MODELS) $(CHECK_SCAN_NETLIST) \
	    tests/edec_scan_tb.sv,+chains=$(CHECK_DIR)/scan/chains.memh)

# ============================================================================
# Spare cells
# ============================================================================
# CI judges the placed design, in which the spare flip-flops still hang on
# the clock port's net. After an ECO, the spares that its edit record lists
# must be in use and all others unused.
CHECK_SPARES_DEF ?= $(CHECK_RESULTS)/6_final.def
CHECK_SPARES      = python3 scripts/check_spares.py --def $(CHECK_SPARES_DEF) --config flow/config.mk \
                      $(addprefix --lef ,$(CHECK_LEFS)) $(addprefix --used ,$(CHECK_SPARES_USED))

check-spares:
	scripts/run_check.sh $(CHECK_DIR)/spares/spares.log SPARES $(CHECK_SPARES) \
	  --list $(CHECK_DIR)/spares/spares.txt

check-spares-selftest:
	$(CHECK_SPARES) --self-test $(CHECK_DIR)/spares/selftest

# ============================================================================
# DRC windows
# ============================================================================
# The window count and wire share are run by hand on sign-off folders; the
# self-test needs no layout.
PYTHON_EXE ?= python3

drc-windows-selftest:
	$(PYTHON_EXE) scripts/drc_windows.py --self-test $(CHECK_DIR)/drc_windows/selftest

# ============================================================================
# Throughput on mixed page sizes
# ============================================================================
# The mixed run holds a long page ahead of short ones, which the sustained
# workload of equal pages does not show.
# The lane account binds itself into the bench and prints where each lane
# cycle went, from which the best that any schedule can reach is bounded.
check-throughput:
	scripts/run_check.sh $(CHECK_DIR)/throughput/mixed_run.log BENCH \
	  $(call simulate,edec_tb,$(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) tb/edec_lane_account.sv,+test=mixed)
	scripts/run_check.sh $(CHECK_DIR)/throughput/bound.log BOUND python3 scripts/throughput_bound.py \
	  --log $(CHECK_DIR)/throughput/mixed_run.log
	scripts/run_check.sh $(CHECK_DIR)/throughput/mixed.log THROUGHPUT python3 scripts/bench_figure.py \
	  --log $(CHECK_DIR)/throughput/mixed_run.log --figure mixed_symbols_per_kcycle --min $(CHECK_SYMBOLS)
