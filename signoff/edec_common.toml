# ------------------------------------------------------------------
# edec_common.toml    Sign-off settings shared by both revisions
# ------------------------------------------------------------------

# Macros with write-replacing models
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/edec_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/edec_shift.sdc"]

# Structure
[[allow]]
what   = "constant_output"
names  = ["m_seq_tdata[120]", "m_seq_tdata[121]", "m_seq_tdata[122]", "m_seq_tdata[123]",
          "m_seq_tdata[124]", "m_seq_tdata[125]", "m_seq_tdata[126]", "m_seq_tdata[127]"]
reason = "a 128-bit record beat holds three 40-bit records, and its top eight bits are zero by the interface"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# ------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------

# Resets in mode func
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["core_reset_sync.release_n"]
modes  = ["func"]
reason = "core_rst_n asserts at once and is released through its two-flop synchroniser on core_clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["ring_reset_sync.release_n"]
modes  = ["func"]
reason = "ring_rst_n asserts at once and is released through its two-flop synchroniser on ring_clk"

# Synthesis builds each reset bypass multiplexer as an OA222 with a
# consensus term on the reset pin. With test_mode at 0 that term is
# redundant, so the pin reaches the registers only through its synchroniser,
# but the path stays in the netlist and cannot be verified as a reset chain.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "redundant consensus term of the reset bypass multiplexer; with test_mode at 0 the output follows the synchroniser alone"

# Resets in mode shift
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "in test mode the reset pins bypass the synchronisers and drive the register resets directly, so that scan controls them"

# Lane enables, ring_clk to core_clk
[[crossing]]
scheme = "synchroniser"
from   = ["ring_node.enable_register"]
to     = ["ring_node.enable_sync.stage"]
reason = "lane enables are levels that change only on a ring write, and each bit has its own two-flop synchroniser"

# Snapshot handshake
[[crossing]]
scheme = "synchroniser"
from   = ["ring_node.request"]
to     = ["ring_node.request_sync.stage"]
reason = "snapshot request, a level held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from   = ["ring_node.acknowledge"]
to     = ["ring_node.acknowledge_sync.stage"]
reason = "snapshot acknowledge, a level held until the request falls"

# Core reset status, core_clk to ring_clk
[[crossing]]
scheme = "synchroniser"
from   = ["core_reset_sync.release_n[1]"]
to     = ["ring_node.core_reset_sync.stage"]
reason = "core reset state for the not-ready mark, a level through two ring_clk flops"

# Held copy and clear mask
[[crossing]]
scheme = "qualified"
from   = ["ring_node.held_counter", "ring_node.held_flags"]
to     = ["ring_node.ring_out_data"]
reason = "the ring side reads the held copy only once the synchronised acknowledge shows it complete, and the copy stays still until the next request"

[[crossing]]
scheme = "qualified"
from   = ["ring_node.clear_mask"]
to     = ["ring_node.error_flags", "ring_node.held_flags"]
reason = "the core takes the clear mask only on the copy that the synchronised request starts, and the ring side holds the mask until the acknowledge"
