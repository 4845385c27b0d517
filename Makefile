# -----------------------------------------------------------------------------
# Makefile : synthesis and layout of chu_tile and chu
# -----------------------------------------------------------------------------

LEVEL   ?= chu_tile
RTL_DIR ?= rtl
THREADS ?= 4
BUILD_ROOT ?= build
TILE_REBUILD ?= 1

include tools/tools.mk
include flow/settings/platform.mk
include flow/settings/outline.mk

# Settings that only one level has start empty, so that a recursive make for
# the other level never takes them from the environment.
LEVEL_ONLY_SETTINGS = SLOW_MACRO_LIB_FILES TYPICAL_MACRO_LIB_FILES FAST_MACRO_LIB_FILES MACRO_LEFS \
                      SYNTH_EXTRA_INPUTS FLOORPLAN_EXTRA_SCRIPTS PDN_EXTRA_SCRIPTS TILE_VIEW_DIR \
                      BANK_CHANNEL CENTRE_WIDTH WEST_PORT_WIDTH MACRO_ROW_HALO SRAM_SECOND SCAN_STAGES \
                      NORTH_PORTS WEST_PORTS SOUTH_PORTS NORTH_PIN_SPAN SOUTH_PIN_SPAN PIN_HOR_LAYERS PIN_VER_LAYERS \
                      PIN_EDGE PIN_LAYER PIN_ORDER_WEST PIN_ORDER_EAST PIN_CLOCK_GAP PIN_END_GAP \
                      PDN_SRAM_M5_PITCH PDN_M7_WIDTH PDN_M7_PITCH PDN_M8_WIDTH PDN_M8_PITCH PDN_M9_WIDTH PDN_M9_PITCH
$(foreach name,$(LEVEL_ONLY_SETTINGS),$(eval $(name) :=))

include flow/settings/$(LEVEL).mk

LEVEL_DIR := $(BUILD_ROOT)/$(LEVEL)
LOG_DIR   := $(LEVEL_DIR)/logs
TILE_DIR  := $(BUILD_ROOT)/chu_tile
VIEW_DIR  := $(TILE_DIR)/views
TILE_VIEWS = $(VIEW_DIR)/chu_tile.lef $(VIEW_DIR)/chu_tile_SS.lib $(VIEW_DIR)/chu_tile_TT.lib $(VIEW_DIR)/chu_tile_FF.lib
PYTHON    ?= python3

export LEVEL LEVEL_DIR THREADS DESIGN_TOP RTL_FILES SDC_FILE
export SLOW_LIB_FILES TYPICAL_LIB_FILES FAST_LIB_FILES TECH_LEF SC_LEFS RC_FILE TRACKS_FILE
export SLOW_MACRO_LIB_FILES TYPICAL_MACRO_LIB_FILES FAST_MACRO_LIB_FILES MACRO_LEFS
export SITE TAP_CELL PORT_BUFFER DONT_USE_CELLS
export SCAN_FROM SCAN_TO
export SPINE_HEIGHT TILE_CHANNEL EDGE_MARGIN
export SYNTH_EFFORT SYNTH_LEAK_PRICE SYNTH_BLACKBOXES SLVT_MAX_SHARE SLVT_TARGET_SHARE SLVT_SWAP_MIN_SLACK
export CORE_UTILIZATION CORE_MARGIN PIN_EDGE PIN_LAYER CLOCK_PORT
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER TAP_DISTANCE PIN_ORDER_WEST PIN_ORDER_EAST PIN_CLOCK_GAP PIN_END_GAP MACRO_ROW_HALO
export BANK_CHANNEL CENTRE_WIDTH WEST_PORT_WIDTH SRAM_SECOND NORTH_PORTS WEST_PORTS SOUTH_PORTS NORTH_PIN_SPAN SOUTH_PIN_SPAN PIN_HOR_LAYERS PIN_VER_LAYERS
export PLACE_HOOK
export SCAN_ENABLE SCAN_IN_PORT SCAN_OUT_PORT SCAN_CHAIN_CLOCK SCAN_SYNC_FIRST SCAN_STAGES
export PDN_PIN_LAYER PDN_M5_WIDTH PDN_M5_PITCH PDN_M6_WIDTH PDN_M6_PITCH PDN_SRAM_M5_PITCH
export PDN_M7_WIDTH PDN_M7_PITCH PDN_M8_WIDTH PDN_M8_PITCH PDN_M9_WIDTH PDN_M9_PITCH
export PLACE_DENSITY PLACE_REPAIR SCAN_ENABLE_FANOUT SCAN_ENABLE_BUFFER SCAN_PORT_BASE SCAN_ROW_BIN CASE_PORT_BUFFERS
export GROUTE_FROM GROUTE_ADJUSTMENT GROUTE_ITERATIONS EQUIV_CLOCKS EQUIV_RESETS EQUIV_RESET_CYCLES EQUIV_WALL_S

.PHONY: units synth floorplan scan pdn place netlist groute record abstract tile top place-all early early-all \
        bench bench-all equiv equiv-all check-floorplan check-floorplan-all check-floorplan-bad \
        spine-cut spine-cut-bad check-slack check-slack-bad four-state four-state-bad images ci clean FORCE

# -----------------------------------------------------------------------------
# Content keys
# -----------------------------------------------------------------------------
# A key holds the hashes of a stage's input files and the values of its
# settings. It is rewritten only when these change, so a stage reruns only after
# a change of content, whatever the dates of the files.
define write_key
	@mkdir -p $(@D) $(LOG_DIR)
	@{ sha256sum $(1) | sed 's/ .*//'; printf '%s\n' '$(foreach name,$(2),$(name)=$($(name)))'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

define run_pnr
	@rm -f $(LEVEL_DIR)/$(2).odb $(LEVEL_DIR)/$(2).def
	$(PNR_CMD) -threads $(THREADS) -log $(LOG_DIR)/$(2).log flow/$(1).tcl > /dev/null
	@test -f $(LEVEL_DIR)/$(2).odb -a -f $(LEVEL_DIR)/$(2).def
endef

FORCE:

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
SYNTH_INPUTS   = $(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) $(SYNTH_EXTRA_INPUTS)
SYNTH_SETTINGS = DESIGN_TOP SYNTH_EFFORT SYNTH_LEAK_PRICE SYNTH_BLACKBOXES DONT_USE_CELLS \
                 SLOW_LIB_FILES SLOW_MACRO_LIB_FILES SLVT_MAX_SHARE

$(LEVEL_DIR)/synth.key: $(SYNTH_EXTRA_INPUTS) FORCE
	$(call write_key,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(LEVEL_DIR)/synth.v: $(LEVEL_DIR)/synth.key
	@rm -f $@
	$(call SYNTH_CMD,$(LEVEL_DIR)) > $(LOG_DIR)/synth.log 2>&1 || (tail -20 $(LOG_DIR)/synth.log; false)
	$(PYTHON) scripts/vt_share.py --max $(SLVT_MAX_SHARE) $(LEVEL_DIR)/synth_cells.rpt

synth: $(LEVEL_DIR)/synth.v

# -----------------------------------------------------------------------------
# Floorplan, scan swap and power grid
# -----------------------------------------------------------------------------
FLOORPLAN_SETTINGS = CORE_UTILIZATION CORE_MARGIN PIN_EDGE PIN_LAYER CLOCK_PORT TAP_DISTANCE \
                     SPINE_HEIGHT TILE_CHANNEL EDGE_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                     PIN_ORDER_WEST PIN_ORDER_EAST PIN_CLOCK_GAP PIN_END_GAP MACRO_ROW_HALO \
                     BANK_CHANNEL CENTRE_WIDTH WEST_PORT_WIDTH SRAM_SECOND NORTH_PORTS WEST_PORTS SOUTH_PORTS \
                     NORTH_PIN_SPAN SOUTH_PIN_SPAN PIN_HOR_LAYERS PIN_VER_LAYERS SCAN_FROM SCAN_TO

$(LEVEL_DIR)/1_floorplan.key: $(LEVEL_DIR)/synth.v FORCE
	$(call write_key,$< flow/common.tcl flow/floorplan.tcl $(FLOORPLAN_EXTRA_SCRIPTS) $(MACRO_LEFS),$(FLOORPLAN_SETTINGS))

$(LEVEL_DIR)/1_floorplan.odb: $(LEVEL_DIR)/1_floorplan.key
	$(call run_pnr,floorplan,1_floorplan)

$(LEVEL_DIR)/2_scan.key: $(LEVEL_DIR)/1_floorplan.odb FORCE
	$(call write_key,$< flow/common.tcl flow/scan_swap.tcl,SCAN_FROM SCAN_TO SCAN_ENABLE SCAN_STAGES)

$(LEVEL_DIR)/2_scan.odb: $(LEVEL_DIR)/2_scan.key
	$(call run_pnr,scan_swap,2_scan)

PDN_SETTINGS = PDN_PIN_LAYER PDN_M5_WIDTH PDN_M5_PITCH PDN_M6_WIDTH PDN_M6_PITCH PDN_SRAM_M5_PITCH \
               PDN_M7_WIDTH PDN_M7_PITCH PDN_M8_WIDTH PDN_M8_PITCH PDN_M9_WIDTH PDN_M9_PITCH

$(LEVEL_DIR)/3_pdn.key: $(LEVEL_DIR)/2_scan.odb FORCE
	$(call write_key,$< flow/common.tcl flow/pdn.tcl $(PDN_EXTRA_SCRIPTS),$(PDN_SETTINGS))

$(LEVEL_DIR)/3_pdn.odb: $(LEVEL_DIR)/3_pdn.key
	$(call run_pnr,pdn,3_pdn)

floorplan: $(LEVEL_DIR)/1_floorplan.odb
scan: $(LEVEL_DIR)/2_scan.odb
pdn: $(LEVEL_DIR)/3_pdn.odb

# -----------------------------------------------------------------------------
# Placement and scan stitching
# -----------------------------------------------------------------------------
PLACE_SETTINGS = PORT_BUFFER DONT_USE_CELLS SLVT_TARGET_SHARE SLVT_SWAP_MIN_SLACK PLACE_DENSITY PLACE_REPAIR \
                 MIN_ROUTING_LAYER MAX_ROUTING_LAYER CASE_PORT_BUFFERS \
                 SCAN_ENABLE_FANOUT SCAN_ENABLE_BUFFER SCAN_PORT_BASE SCAN_ROW_BIN SCAN_ENABLE \
                 SCAN_IN_PORT SCAN_OUT_PORT SCAN_CHAIN_CLOCK SCAN_SYNC_FIRST

$(LEVEL_DIR)/4_place.key: $(LEVEL_DIR)/3_pdn.odb FORCE
	$(call write_key,$< $(SDC_FILE) flow/common.tcl flow/place.tcl flow/scan_stitch.tcl flow/vt_cap.tcl $(PLACE_HOOK),$(PLACE_SETTINGS))

$(LEVEL_DIR)/4_place.odb: $(LEVEL_DIR)/4_place.key
	$(call run_pnr,place,4_place)
	@cat $(LEVEL_DIR)/reports/place.metrics
	$(PYTHON) scripts/vt_share.py --max $(SLVT_MAX_SHARE) $(LEVEL_DIR)/4_place.def

place: $(LEVEL_DIR)/4_place.odb

# -----------------------------------------------------------------------------
# Placed netlists
# -----------------------------------------------------------------------------
$(LEVEL_DIR)/4_place.v $(LEVEL_DIR)/4_place_func.v &: $(LEVEL_DIR)/4_place.odb flow/netlist.tcl
	$(PNR_CMD) -threads $(THREADS) -log $(LOG_DIR)/netlist.log flow/netlist.tcl > /dev/null
	@test -f $(LEVEL_DIR)/4_place.v -a -f $(LEVEL_DIR)/4_place_func.v

netlist: $(LEVEL_DIR)/4_place.v

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
GROUTE_SETTINGS = GROUTE_FROM GROUTE_ADJUSTMENT GROUTE_ITERATIONS MIN_ROUTING_LAYER MAX_ROUTING_LAYER

$(LEVEL_DIR)/5_groute.key: $(LEVEL_DIR)/$(GROUTE_FROM).odb FORCE
	$(call write_key,$< $(SDC_FILE) flow/common.tcl flow/groute.tcl,$(GROUTE_SETTINGS))

$(LEVEL_DIR)/5_groute.odb: $(LEVEL_DIR)/5_groute.key
	$(call run_pnr,groute,5_groute)
	@cat $(LEVEL_DIR)/reports/groute.metrics

groute: $(LEVEL_DIR)/5_groute.odb

# -----------------------------------------------------------------------------
# Tile views
# -----------------------------------------------------------------------------
ifeq ($(LEVEL),chu_tile)
$(LEVEL_DIR)/abstract.key: $(LEVEL_DIR)/4_place.odb FORCE
	$(call write_key,$< $(SDC_FILE) flow/common.tcl flow/abstract.tcl,DESIGN_TOP)

$(TILE_VIEWS) &: $(LEVEL_DIR)/abstract.key
	@mkdir -p $(VIEW_DIR)
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner $(PNR_CMD) -threads $(THREADS) -log $(LOG_DIR)/abstract_$$corner.log flow/abstract.tcl > /dev/null || exit 1; \
	done
	@test -f $(VIEW_DIR)/chu_tile.lef

abstract: $(TILE_VIEWS)
else ifeq ($(TILE_REBUILD),0)
# The top takes the tile views as they stand, for work on the top alone.
$(TILE_VIEWS):
	@test -f $@ || (echo "$@ is missing: build the tile first"; false)
else
$(TILE_VIEWS) &: FORCE
	$(MAKE) LEVEL=chu_tile RTL_DIR=$(RTL_DIR) abstract
endif

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------
tile:
	$(MAKE) LEVEL=chu_tile RTL_DIR=$(RTL_DIR) place abstract

top: tile
	$(MAKE) LEVEL=chu RTL_DIR=$(RTL_DIR) place

place-all: tile top

# Adds the figures of a stage's last run (STAGE, place by default) to the run
# table; NOTE says what the run decided.
STAGE ?= place

record:
	$(PYTHON) scripts/record_run.py --level $(LEVEL) --stage $(STAGE) --rtl $(RTL_DIR) --note "$(NOTE)" \
	  --metrics $(LEVEL_DIR)/reports/$(STAGE).metrics runs/runs.csv

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
SIGNOFF_CONFIG ?= signoff/$(LEVEL).toml

# Sign-off of the sources, the testbench and its mutants, in an output folder
# of the level's own
BENCH_CHECKS ?= lock,design,bench,mutants

bench:
	$(SIGNOFF_TOOL) run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) -j $(THREADS) --out $(BUILD_ROOT)/signoff_$(LEVEL)

bench-all:
	$(MAKE) LEVEL=chu_tile bench
	$(MAKE) LEVEL=chu bench

early: $(LEVEL_DIR)/4_place.odb
	$(SIGNOFF_TOOL) run $(SIGNOFF_CONFIG) --early $(LEVEL_DIR)/4_place.def -j $(THREADS)

early-all:
	$(MAKE) LEVEL=chu_tile early
	$(MAKE) LEVEL=chu early

check-floorplan: $(LEVEL_DIR)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py --level $(LEVEL) --def $(LEVEL_DIR)/4_place.def \
	  --lef $(TECH_LEF) $(SC_LEFS) $(SRAM_LEF_FILE) $(MACRO_LEFS) \
	  --settings flow/settings/platform.mk flow/settings/outline.mk flow/settings/$(LEVEL).mk

check-floorplan-all:
	$(MAKE) LEVEL=chu_tile check-floorplan
	$(MAKE) LEVEL=chu check-floorplan

# The checker must find every fault of the bad tile case, and fail (exit 1).
check-floorplan-bad:
	@status=0; $(PYTHON) scripts/check_floorplan.py --level chu_tile --def tests/cases/floorplan_bad_tile.def \
	  --lef $(TECH_LEF) $(SC_LEFS) --settings tests/cases/floorplan_bad_tile.mk || status=$$?; \
	if [ $$status -ne 1 ]; then echo "check-floorplan-bad: the checker gave $$status on the bad tile, 1 expected"; exit 1; fi; \
	echo "check-floorplan-bad: the checker failed the bad tile, as it must"

# Negative slack of the placed level fails unless signoff/pending lists it.
check-slack: $(LEVEL_DIR)/4_place.odb
	$(PYTHON) scripts/check_slack.py --level $(LEVEL) --stage place --metrics $(LEVEL_DIR)/reports/place.metrics \
	  --pending signoff/pending

# The slack check must fail the bad case, which no open item lists (exit 1).
check-slack-bad:
	@status=0; $(PYTHON) scripts/check_slack.py --level bad_case --stage place --metrics tests/cases/slack_bad.metrics \
	  --pending signoff/pending || status=$$?; \
	if [ $$status -ne 1 ]; then echo "check-slack-bad: the check gave $$status on the bad case, 1 expected"; exit 1; fi; \
	echo "check-slack-bad: the check failed the bad case, as it must"

# No control output of the top may be unknown after a reset, in the four-state
# simulator; the run with both resets held off must fail.
four-state:
	$(FOUR_STATE_CMD)

# Unit testbenches of the tile and of the top's units, each against its model vectors.
units:
	$(PYTHON) tests/unit/run_tile_unit.py --build $(BUILD_ROOT)/units/tile --threads $(THREADS)
	$(PYTHON) tests/unit/run_top_units.py --build $(BUILD_ROOT)/units/top --threads $(THREADS)

four-state-bad:
	@status=0; OUT=$(BUILD_ROOT)/four_state_bad $(FOUR_STATE_CMD) +skip_reset > /dev/null || status=$$?; \
	if [ $$status -ne 1 ]; then echo "four-state-bad: the check gave $$status without a reset, 1 expected"; exit 1; fi; \
	echo "four-state-bad: the check failed without a reset, as it must"

# Proof of the placed netlist against the RTL
equiv: $(LEVEL_DIR)/4_place_func.v
	$(EQUIV_CMD)

equiv-all:
	$(MAKE) LEVEL=chu_tile equiv
	$(MAKE) LEVEL=chu equiv

# Signal bits across the cuts beside the center block of the placed top
SPINE_LEFS = $(TECH_LEF) $(SC_LEFS) $(SRAM_LEF_FILE) $(VIEW_DIR)/chu_tile.lef

SPINE_CONGESTION = $(wildcard $(BUILD_ROOT)/chu/reports/groute_congestion.rpt)

spine-cut:
	$(PYTHON) scripts/spine_cut.py --def $(BUILD_ROOT)/chu/4_place.def --lef $(SPINE_LEFS) \
	  --settings flow/settings/chu.mk --detail 8 $(if $(SPINE_CONGESTION),--congestion $(SPINE_CONGESTION))

# A tile is no top, so the count must refuse it.
spine-cut-bad:
	@status=0; $(PYTHON) scripts/spine_cut.py --def tests/cases/floorplan_bad_tile.def --lef $(SPINE_LEFS) \
	  --settings flow/settings/chu.mk || status=$$?; \
	if [ $$status -eq 0 ]; then echo "spine-cut-bad: the count took the bad tile"; exit 1; fi; \
	echo "spine-cut-bad: the count refused the bad tile, as it must"

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------
# OpenROAD draws them, since the router has no picture command. Each level's
# picture comes from its placed DEF as it stands.
IMAGE_TOOL  := openroad
IMAGE_WIDTH := 480
IMAGE_LEFS   = $(TECH_LEF) $(SC_LEFS) $(SRAM_LEF_FILE) $(VIEW_DIR)/chu_tile.lef

doc/images/%_place.png: build/%/4_place.def flow/image.tcl
	@mkdir -p $(@D)
	IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=$< IMAGE_WIDTH=$(IMAGE_WIDTH) IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(IMAGE_TOOL) -exit -no_splash -threads $(THREADS) -log build/$*/logs/image.log flow/image.tcl > /dev/null
	@test -f $@

images: doc/images/chu_tile_place.png doc/images/chu_place.png

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
ci:
	$(PYTHON) scripts/ci.py

clean:
	rm -rf $(LEVEL_DIR)
