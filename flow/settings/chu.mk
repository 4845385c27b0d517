# -----------------------------------------------------------------------------
# chu.mk : top settings by stage
# -----------------------------------------------------------------------------

DESIGN_TOP        := chu
RTL_FILES          = $(wildcard $(RTL_DIR)/common/*.sv) $(wildcard $(RTL_DIR)/tile/*pkg.sv) $(wildcard $(RTL_DIR)/top/*.sv)
SDC_FILE          := constraints/chu.sdc

# The tile enters as its placed views, which stand for its RTL module.
TILE_VIEW_DIR     := $(BUILD_ROOT)/chu_tile/views
SLOW_MACRO_LIB_FILES    := $(TILE_VIEW_DIR)/chu_tile_SS.lib $(SRAM_LIB_FILE)
TYPICAL_MACRO_LIB_FILES := $(TILE_VIEW_DIR)/chu_tile_TT.lib $(SRAM_LIB_FILE)
FAST_MACRO_LIB_FILES    := $(TILE_VIEW_DIR)/chu_tile_FF.lib $(SRAM_LIB_FILE)
MACRO_LEFS        := $(TILE_VIEW_DIR)/chu_tile.lef $(SRAM_LEF_FILE)
SYNTH_EXTRA_INPUTS = $(TILE_VIEWS)
FLOORPLAN_EXTRA_SCRIPTS := flow/floorplan_top.tcl
PDN_EXTRA_SCRIPTS := flow/pdn_top.tcl

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
SYNTH_EFFORT      := medium
SYNTH_LEAK_PRICE  := 0.04
SYNTH_BLACKBOXES  := none
SLVT_MAX_SHARE    := 0.25
SLVT_TARGET_SHARE := 0.23
SLVT_SWAP_MIN_SLACK := 10.0

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
CORE_UTILIZATION  := 0.0
CORE_MARGIN       := 1.08
CLOCK_PORT        := clk
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
TAP_DISTANCE      := 25
MACRO_ROW_HALO    := 2.0
BANK_CHANNEL      := 14.0
CENTRE_WIDTH      := 90.0
WEST_PORT_WIDTH   := 36.0
SRAM_SECOND       := *high*
NORTH_PORTS       := fill_* rst_n
WEST_PORTS        := ray_* hit_*
SOUTH_PORTS       := ring_* scan_*
NORTH_PIN_SPAN    := 160.0
SOUTH_PIN_SPAN    := 120.0
PIN_HOR_LAYERS    := M6
PIN_VER_LAYERS    := M7

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# Chains 0 to 31 run through the tiles in the RTL; the top stitches eight core
# chains and one ring chain after them.
SCAN_ENABLE       := scan_en
SCAN_IN_PORT      := scan_in
SCAN_OUT_PORT     := scan_out
SCAN_CHAIN_CLOCK  := clk clk clk clk clk clk clk clk ring_clk
SCAN_SYNC_FIRST   := *stage_first* *sample_first*
SCAN_PORT_BASE    := 32
SCAN_ROW_BIN      := 2.16
# Each tile chain passes one plain register at the top on its way in and out,
# because the wire from the south-edge scan ports to a north tile does not fit
# the 40% port budget in one cycle. They stay off the top's own chains.
SCAN_STAGES       := scan_in_stage* scan_out_stage*

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
PDN_PIN_LAYER     := M9
PDN_M5_WIDTH      := 0.12
PDN_M5_PITCH      := 5.4
PDN_M6_WIDTH      := 0.288
PDN_M6_PITCH      := 5.4
PDN_SRAM_M5_PITCH := 2.7
PDN_M7_WIDTH      := 0.544
PDN_M7_PITCH      := 10.8
PDN_M8_WIDTH      := 1.6
PDN_M8_PITCH      := 5.4
PDN_M9_WIDTH      := 1.6
PDN_M9_PITCH      := 5.4

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
PLACE_DENSITY     := 0.55
PLACE_REPAIR      := timing
SCAN_ENABLE_FANOUT := 24
SCAN_ENABLE_BUFFER := BUFx4_ASAP7_75t_L
CASE_PORT_BUFFERS := scan_mode

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
GROUTE_FROM       := 4_place
GROUTE_ADJUSTMENT := 0.25
GROUTE_ITERATIONS := 30

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
EQUIV_RESETS       := rst_n=0 ring_rst_n=0
EQUIV_RESET_CYCLES := 8
EQUIV_CLOCKS       := clk ring_clk

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The trunk from the north pin crosses half the die to the tiles, so the top's
# tree takes the largest buffers.
CTS_BUFFERS       := BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
CTS_ROOT_BUFFER   := BUFx24_ASAP7_75t_SL
SRAM_MASTERS      := fakeram_256x128
SRAM_CLOCK_PIN    := clk
SRAM_CLOCK_LEAD   := 40.0
SRAM_CLOCK_BUFFER := BUFx8_ASAP7_75t_SL
# Designed trunk and H-tree from the clk port to the tile clock pins
# (flow/clock_htree.tcl): cells of the root, centre, half and quadrant nodes,
# their layers and rule of double width and spacing. The top's registers and
# gates hang on taps at the named nodes (root, centre, halves: here one tap at
# the root, beside the root buffer on the port's net), which wait for the
# tiles' internal flops behind delay stages. Exported here, since only this
# level has them; a level without tiles gets the tree builder's tree.
export CLOCK_TILE_MASTER  := chu_tile
export CLOCK_GATE_MASTERS := ICG*
export CLOCK_HTREE_CELLS  := BUFx24_ASAP7_75t_SL BUFx24_ASAP7_75t_SL BUFx24_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CLOCK_HTREE_LAYERS := M6-M7
export CLOCK_HTREE_NDR    := CLOCK_HTREE_2W2S
export CLOCK_TAP_NODES    := root
export CLOCK_TAP_CELL     := BUFx24_ASAP7_75t_SL
export CLOCK_DELAY_CELL   := BUFx4_ASAP7_75t_SL
# Tile latency that the top's registers aim at: min, mean or max of the
# tile's clock tree path tables (its earliest flop, the middle, its latest).
export CLOCK_TILE_LATENCY := mean
CLOCK_TREE_SETTINGS := CLOCK_TILE_MASTER CLOCK_GATE_MASTERS CLOCK_HTREE_CELLS CLOCK_HTREE_LAYERS CLOCK_HTREE_NDR \
                       CLOCK_TAP_NODES CLOCK_TAP_CELL CLOCK_DELAY_CELL RCX_RULES CLOCK_TILE_LATENCY

# -----------------------------------------------------------------------------
# Final stage
# -----------------------------------------------------------------------------
# Cells on paths under this setup slack (ps, slow corner) after the repair on
# extracted wires take their SLVT twins. Sign-off's extraction puts fewer,
# longer resistors on the H-tree's long wires, so it sees the tile clock pins
# about 12 ps later than the flow does. The flow's slack therefore reads about
# 6 ps below sign-off's on the column links into the tiles, but 9.4 ps above
# it on the result lanes out of them (run 91: +7.0 ps in the flow, -2.4 ps in
# sign-off, into u_reduction.g_link[3].lane_q[55]).
VT_SWAP_SLACK     := 15.0

# The record registers of the reduction read up to 24 ps less slack in flat
# timing than in the top's own session (run 96: -0.4 ps flat, +23.6 ps here,
# into u_reduction.record_data[97]), since the flat session adds a delay term
# for inputs that switch together on the wide AND gates of the record select.
# Paths into them take SLVT twins under this wider slack (ps, slow corner).
VT_SWAP_WIDE_SLACK     := 40.0
VT_SWAP_WIDE_ENDPOINTS := u_reduction.record_data*

# Port registers whose late clock arrival at SS exceeds the port registers'
# mean by more than this (ps) have their clock leaf lifted one level of the
# tree. Sign-off allows 5% of the period (35.7 ps) and read 37.3 ps on the
# scan stage registers beside the north tiles in run 94. The flow's figures
# carry the 5% late derate, about 25 ps over sign-off's here, and the bound
# leaves room for the gap between the two extractions.
PORT_CLOCK_SPREAD := 20.0

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# The top's SDC has no timing-view switch, so its views are written in the
# flow mode, which leaves scan enable and scan mode free as the tile's view
# does and times each reset as an input.
VIEW_MODE         := flow
