# ------------------------------------------------------------------
# edec_revb_eco2.toml    Sign-off configuration of revision B after ECO 2
# ------------------------------------------------------------------

include = ["signoff/edec_revb_eco2.limits.toml", "signoff/edec_common.toml", "signoff/edec_revb_bumps.toml"]
design  = "build/eco2/src/design.json"

# The patched RTL and bench, its netlist and the ECO layout
[files]
synth = "build/eco2/synth/edec.v"
def   = "build/layout_revb/results/asap7/edec/eco2/6_final.def"
gds   = "build/layout_revb/results/asap7/edec/eco2/6_final.gds"

# ECO 2 changes metal alone on release 1.2's layout, with spare cells that
# the base placed.
[frozen]
start  = "build/layout_revb/results/asap7/edec/eco1/6_final.def"
keep   = ["base_layers", "pins", "outline", "pin_order"]
reason = "ECO 2 connects spare cells and moves one pin in metal alone on release 1.2's layout of revision B, so cells, fill, pins, their order and outline stay as that layout has them"

# Power on the sustained workload, fed at the bumps
[power]
workload = "test=workload"
from_ns  = "busy_start_ns"
to_ns    = "busy_end_ns"

# ------------------------------------------------------------------
# ECO targets
# ------------------------------------------------------------------

# No cell is added, removed, moved or resized.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The edits touch 28 nets: the sources of the nine spare gates, their
# outputs, the tie nets that the spares leave, and the two pins' old and new
# nets (eco/eco2_edits.txt, record eco_edits.rpt).
[[goal]]
figure = "nets_rerouted"
max    = 28
