# ------------------------------------------------------------------
# edec_eco1.toml    Sign-off configuration of revision A after ECO 1
# ------------------------------------------------------------------

include = ["signoff/edec_eco1.limits.toml", "signoff/edec_common.toml", "signoff/edec_bumps.toml"]
design  = "build/eco1/src/design.json"

# The patched RTL and bench, its netlist and the ECO layout
[files]
synth = "build/eco1/synth/edec.v"
def   = "build/layout/results/asap7/edec/eco1/6_final.def"
gds   = "build/layout/results/asap7/edec/eco1/6_final.gds"

# ECO 1 changes metal alone, on spare cells that the base placed.
[frozen]
start  = "build/layout/results/asap7/edec/base/6_final.def"
keep   = ["base_layers", "pins", "outline"]
reason = "ECO 1 connects spare cells of release 1.1's base in metal alone, so cells, fill, pins and outline stay as the base has them"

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

# Each of the three edits touches four nets: the lane's end pulse, the
# flag's value, the new next-state net and the spare's tie net.
[[goal]]
figure = "nets_rerouted"
max    = 12
