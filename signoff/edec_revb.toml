# ------------------------------------------------------------------
# edec_revb.toml    Sign-off configuration of revision B
# ------------------------------------------------------------------

include = ["signoff/edec_revb.limits.toml", "signoff/edec_common.toml", "signoff/edec_revb_bumps.toml"]
design  = "design.json"

[files]
synth = "build/edec/synth/edec.v"
def   = "build/layout_revb/results/asap7/edec/base/6_final.def"
gds   = "build/layout_revb/results/asap7/edec/base/6_final.gds"

# Revision B is revision A's scan netlist, placed and routed afresh in the
# shorter outline. Only sizes and buffers may differ, and every pin keeps
# its edge and its place in the order.
[frozen]
start  = "build/layout/results/asap7/edec/base/6_final.def"
keep   = ["logic", "pin_order"]
reason = "revision B is revision A's scan netlist in a shorter outline, so its logic and pin order are revision A's"

# Power on the sustained workload, fed at the bumps
[power]
workload = "test=workload"
from_ns  = "busy_start_ns"
to_ns    = "busy_end_ns"
