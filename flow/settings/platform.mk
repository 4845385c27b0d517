# -----------------------------------------------------------------------------
# platform.mk : ASAP7 kit files and cell choices
# -----------------------------------------------------------------------------

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# -----------------------------------------------------------------------------
# Threshold flavours
# -----------------------------------------------------------------------------
VT_TAGS      := L R SL
VT_NAMES     := LVT RVT SLVT

# -----------------------------------------------------------------------------
# Libraries by corner
# -----------------------------------------------------------------------------
corner_libs   = $(foreach vt,$(VT_NAMES), \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

SLOW_LIB_FILES    := $(call corner_libs,SS)
TYPICAL_LIB_FILES := $(call corner_libs,TT)
FAST_LIB_FILES    := $(call corner_libs,FF)

# The SRAM has one typical view, used at every corner with a wider derate.
SRAM_LIB_FILE     := $(LIB_DIR)/fakeram_256x128.lib
SRAM_LEF_FILE     := $(LEF_DIR)/fakeram_256x128.lef

TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEFS      := $(foreach tag,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
RC_FILE      := $(PLATFORM_DIR)/setRC.tcl
TRACKS_FILE  := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------
SITE         := asap7sc7p5t
TAP_CELL     := TAPCELL_ASAP7_75t_L
PORT_BUFFER  := BUFx2_ASAP7_75t_L

# Flops map to DFFHQN, whose scan twin is SDFH; DFFHQx4 has none. The full and
# half adder cells are barred because they are slow at SS in this kit.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* FAx1_ASAP7*

# Plain flop to scan flop
SCAN_FROM    := DFFHQNx1 DFFHQNx2 DFFHQNx3
SCAN_TO      := SDFHx1   SDFHx2   SDFHx3

# Delay cells, freed for hold repair alone
HOLD_CELLS   := HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# SLVT buffers keep the insertion delay short; their leakage is small beside the
# logic's.
CTS_BUFFERS          := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
CTS_ROOT_BUFFER      := BUFx16f_ASAP7_75t_SL
CTS_CLUSTER_SIZE     := 24
CTS_CLUSTER_DIAMETER := 40
CTS_MAX_SKEW         := 30

# -----------------------------------------------------------------------------
# Repair, route and final
# -----------------------------------------------------------------------------
# Hold margins cover the step from estimated to extracted wires at the tree and
# the global route, and from the router's extraction to sign-off's on the
# routed database; sign-off's own 8 ps of hold uncertainty covers the clock.
SETUP_MARGIN    := 5.0
HOLD_MARGIN     := 6.0
ECO_HOLD_MARGIN := 4.0
ECO_ROUNDS      := 3
RCX_RULES     := $(PLATFORM_DIR)/rcx_patterns.rules
FILL_CELLS    := $(foreach tag,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(tag) FILLER_ASAP7_75t_$(tag) \
                   DECAPx1_ASAP7_75t_$(tag) DECAPx2_ASAP7_75t_$(tag) DECAPx4_ASAP7_75t_$(tag) \
                   DECAPx6_ASAP7_75t_$(tag) DECAPx10_ASAP7_75t_$(tag))
SC_GDS        := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
LAYER_MAP_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_CMD        = $(KLAYOUT) -zz
KLAYOUT       ?= klayout
