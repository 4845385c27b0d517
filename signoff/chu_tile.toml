# -----------------------------------------------------------------------------
# chu_tile.toml : sign-off configuration of the hardened tile
# -----------------------------------------------------------------------------
include  = "signoff/chu_tile.limits.toml"
design   = "designs/chu_tile.json"
patience = 4

[files]
synth = "build/chu_tile/synth.v"
def   = "build/chu_tile/7_final.def"
gds   = "build/chu_tile/7_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/chu_tile.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/chu_tile.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "capture"
sdc  = ["constraints/chu_tile.sdc"]
vars = { SIGNOFF_MODE = "capture" }

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# The tile and the top each own half of the core cycle on every tile link.
[[timing.port]]
name      = ["seg_*", "res_*", "cnt_*", "cfg_*", "rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.357]
output_ns = [0.0, 0.357]

[[timing.port]]
name       = ["scan_*"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = ["*"]
modes      = ["shift", "capture"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains are stitched after the first placement"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the tile's reset is synchronous and registered at the top, so the tile has no synchronizer for scan_mode to bypass; the port keeps the test interface that the top wires to every tile"
