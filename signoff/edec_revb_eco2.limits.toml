# ------------------------------------------------------------------
# edec_revb_eco2.limits.toml    Specification limits of revision B after ECO 2
# ------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Ceiling at twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 2

[timing]
max_delay_ns = 1.0

# Clocks
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

# Input stream, west edge
[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Output streams, east edge
[[timing.port]]
name      = "m_lit_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "m_seq_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Lane done flags, north edge
[[timing.port]]
name      = "lane_done*"
modes     = ["func"]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Register ring, north edge
[[timing.port]]
name      = "ring_in_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Clocks, resets and test ports in mode func
[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Every port in scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# SRAM power at full rate, estimates
[power]
macro_mw.fakeram_256x128  = 3.0
macro_mw.fakeram7_256x256 = 5.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Sustained symbols per 1,000 cycles and lane
[[goal]]
figure = "symbols_per_kcycle_per_lane"
value  = "bench_symbols_per_kcycle / bench_lanes"
min    = 800

# Revision A's scan netlist at 56% utilization, at revision A's die width
# of 278.316 um, with the strip taken from the north edge
[[goal]]
figure = "die_area_um2"
max    = 57950
