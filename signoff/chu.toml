# -----------------------------------------------------------------------------
# chu.toml : sign-off configuration of the top level
# -----------------------------------------------------------------------------
include  = "signoff/chu.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/chu/synth.v"
def   = "build/chu/4_place.def"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/chu.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/chu.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "capture"
sdc  = ["constraints/chu.sdc"]
vars = { SIGNOFF_MODE = "capture" }

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "chu_tile"
lef  = "build/chu_tile/views/chu_tile.lef"
lib  = { slow = "build/chu_tile/views/chu_tile_SS.lib", typical = "build/chu_tile/views/chu_tile_TT.lib", fast = "build/chu_tile/views/chu_tile_FF.lib" }

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains are stitched after the first placement"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
# In shift and capture the tester drives both reset ports with the test clock.
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift", "capture"]
reason = "the tester drives each reset port on the test clock, and the SDC times it like any other input at 40% of that clock"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset port is asynchronous to its clock and enters only the first stage of its own two-flop reset synchronizer"

# Ring request snapshot: loaded while request and the synchronized acknowledge
# are both low, and held until the acknowledge returns.
[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.request_write*", "u_ring_node.request_address*", "u_ring_node.request_data*"]
reason = "the snapshot is stable while the synchronized request is high, which alone lets the core read it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request$*"]
reason = "request of the four-phase handshake from the ring node to the core registers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.acknowledge$*"]
reason = "acknowledge of the four-phase handshake from the core registers to the ring node"

# Response fields change only while the acknowledge is low.
[[crossing]]
scheme = "qualified"
from   = ["u_regs.response_error*", "u_regs.response_data*"]
reason = "the response is stable while the acknowledge is high, and the ring node captures it only on the synchronized acknowledge"
