# -----------------------------------------------------------------------------
# chu_tile.mk : tile settings by stage
# -----------------------------------------------------------------------------

DESIGN_TOP        := chu_tile
RTL_FILES          = $(wildcard $(RTL_DIR)/common/*.sv) $(wildcard $(RTL_DIR)/tile/*.sv)
SDC_FILE          := constraints/chu_tile.sdc

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
SYNTH_EFFORT      := high
SYNTH_LEAK_PRICE  := 0.04
SYNTH_BLACKBOXES  := none
SLVT_MAX_SHARE    := 0.25
SLVT_TARGET_SHARE := 0.23
SLVT_SWAP_MIN_SLACK := 10.0

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
CORE_UTILIZATION  := 0.68
CORE_MARGIN       := 1.08
PIN_EDGE          := bottom
PIN_LAYER         := M5
CLOCK_PORT        := clk
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M6
TAP_DISTANCE      := 25
PIN_ORDER_WEST    := seg_points seg_ray seg_index seg_slot seg_valid cfg_patch_scale rst_n
PIN_ORDER_EAST    := scan_en scan_mode scan_in scan_out seg_credit cnt_culled cnt_refined res_valid res_data
PIN_CLOCK_GAP     := 2.0
PIN_END_GAP       := 4.0

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
SCAN_ENABLE       := scan_en
SCAN_IN_PORT      := scan_in
SCAN_OUT_PORT     := scan_out
SCAN_CHAIN_CLOCK  := clk clk clk clk
SCAN_SYNC_FIRST   := none
SCAN_PORT_BASE    := 0
SCAN_ROW_BIN      := 2.16

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
PDN_PIN_LAYER     := M6
PDN_M5_WIDTH      := 0.12
PDN_M5_PITCH      := 5.4
PDN_M6_WIDTH      := 0.288
PDN_M6_PITCH      := 5.4

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
PLACE_DENSITY     := 0.74
PLACE_REPAIR      := timing
SCAN_ENABLE_FANOUT := 24
SCAN_ENABLE_BUFFER := BUFx4_ASAP7_75t_L
CASE_PORT_BUFFERS := scan_mode

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Clock nets on M4 to M6, whose resistance per micron is about half of M2's and M3's
CLOCK_MIN_ROUTING_LAYER := M4
CLOCK_GATE_CELL   := ICGx3_ASAP7_75t_SL

# Chains are restitched leaf by leaf once the tree is built, so that few links
# cross between leaves and need hold cells in shift.
SCAN_REORDER      := leaf
SCAN_LEAF_BIN     := 10.8

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
GROUTE_FROM       := 4_place
GROUTE_ADJUSTMENT := 0.25
GROUTE_ITERATIONS := 30

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
EQUIV_RESETS       := rst_n=0
EQUIV_RESET_CYCLES := 8
EQUIV_CLOCKS       := clk

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# The top takes the tile's LEF and timing views from its final stage.
VIEW_STAGE        := 7_final
