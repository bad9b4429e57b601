# ------------------------------------------------------------------
# edec.toml    Sign-off configuration of revision A
# ------------------------------------------------------------------

include = ["signoff/edec.limits.toml", "signoff/edec_common.toml", "signoff/edec_bumps.toml"]
design  = "design.json"

[files]
synth = "build/edec/synth/edec.v"
def   = "build/layout/results/asap7/edec/base/6_final.def"
gds   = "build/layout/results/asap7/edec/base/6_final.gds"

# Power on the sustained workload, fed at the bumps
[power]
workload = "test=workload"
from_ns  = "busy_start_ns"
to_ns    = "busy_end_ns"
