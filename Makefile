# -----------------------------------------------------------------------------
# Makefile : synthesis and layout of chu_tile and chu
# -----------------------------------------------------------------------------

LEVEL   ?= chu_tile
comma   := ,
RTL_DIR ?= rtl
THREADS ?= 4
BUILD_ROOT ?= build
TILE_REBUILD ?= 1

include tools/tools.mk
include flow/settings/platform.mk
include flow/settings/outline.mk

# Settings that only one level has start empty, so that a recursive make for
# the other level never takes them from the environment.
LEVEL_ONLY_SETTINGS = SRAM_MASTERS SRAM_CLOCK_PIN SRAM_CLOCK_LEAD SRAM_CLOCK_BUFFER SLOW_MACRO_LIB_FILES TYPICAL_MACRO_LIB_FILES FAST_MACRO_LIB_FILES MACRO_LEFS \
                      SYNTH_EXTRA_INPUTS FLOORPLAN_EXTRA_SCRIPTS PDN_EXTRA_SCRIPTS TILE_VIEW_DIR \
                      BANK_CHANNEL CENTRE_WIDTH WEST_PORT_WIDTH MACRO_ROW_HALO SRAM_SECOND SCAN_STAGES \
                      NORTH_PORTS WEST_PORTS SOUTH_PORTS NORTH_PIN_SPAN SOUTH_PIN_SPAN PIN_HOR_LAYERS PIN_VER_LAYERS \
                      PIN_EDGE PIN_LAYER PIN_ORDER_WEST PIN_ORDER_EAST PIN_CLOCK_GAP PIN_END_GAP \
                      PDN_SRAM_M5_PITCH PDN_M7_WIDTH PDN_M7_PITCH PDN_M8_WIDTH PDN_M8_PITCH PDN_M9_WIDTH PDN_M9_PITCH \
                      CLOCK_MIN_ROUTING_LAYER CLOCK_GATE_CELL CLOCK_GATE_MASTERS SCAN_REORDER SCAN_LEAF_BIN VT_SWAP_SLACK VT_SWAP_WIDE_SLACK VT_SWAP_WIDE_ENDPOINTS VIEW_MODE PORT_CLOCK_SPREAD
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
export SPINE_HEIGHT TILE_CHANNEL EDGE_MARGIN FROZEN_CELL_AREA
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
export HOLD_CELLS CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SKEW
export CLOCK_MIN_ROUTING_LAYER CLOCK_GATE_CELL SCAN_REORDER SCAN_LEAF_BIN
export SETUP_MARGIN HOLD_MARGIN ECO_HOLD_MARGIN ECO_ROUNDS RCX_RULES FILL_CELLS ROUTE_HOOKS SRAM_MASTERS SRAM_CLOCK_PIN SRAM_CLOCK_LEAD SRAM_CLOCK_BUFFER
export VIEW_STAGE VIEW_MODE SCAN_OUT_PORT VT_SWAP_SLACK VT_SWAP_WIDE_SLACK VT_SWAP_WIDE_ENDPOINTS PORT_CLOCK_SPREAD

.PHONY: rates rates-bad units synth floorplan scan pdn place netlist groute record abstract tile top place-all early early-all \
        cts route final gds route-all signoff signoff-level signoff-only vt-share \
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
                     SPINE_HEIGHT TILE_CHANNEL EDGE_MARGIN FROZEN_CELL_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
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
	$(call write_key,$< $(SDC_FILE) $(SLOW_MACRO_LIB_FILES) flow/common.tcl flow/place.tcl flow/scan_stitch.tcl flow/vt_cap.tcl $(PLACE_HOOK_FILES),$(PLACE_SETTINGS))

$(LEVEL_DIR)/4_place.odb: $(LEVEL_DIR)/4_place.key
	$(call run_pnr,place,4_place)
	@cat $(LEVEL_DIR)/reports/place.metrics
	$(PYTHON) scripts/vt_share.py --max $(SLVT_MAX_SHARE) $(LEVEL_DIR)/4_place.def

place: $(LEVEL_DIR)/4_place.odb

# -----------------------------------------------------------------------------
# Clock tree, routing and final stage
# -----------------------------------------------------------------------------
# From the clock tree on, every stage times the slow and the fast corner.
CORNER_INPUTS   = $(SDC_FILE) $(SLOW_MACRO_LIB_FILES) $(FAST_MACRO_LIB_FILES) flow/common.tcl flow/route_common.tcl \
                  flow/flow_constraints.tcl
REPAIR_SETTINGS = DONT_USE_CELLS HOLD_CELLS SETUP_MARGIN HOLD_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                  CLOCK_MIN_ROUTING_LAYER
CTS_SETTINGS    = CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SKEW \
                  SRAM_MASTERS SRAM_CLOCK_PIN SRAM_CLOCK_LEAD SRAM_CLOCK_BUFFER CLOCK_GATE_CELL \
                  SCAN_REORDER SCAN_LEAF_BIN SCAN_IN_PORT SCAN_OUT_PORT SCAN_CHAIN_CLOCK SCAN_PORT_BASE SCAN_SYNC_FIRST

$(LEVEL_DIR)/5_cts.key: $(LEVEL_DIR)/4_place.odb FORCE
	$(call write_key,$< $(CORNER_INPUTS) flow/cts.tcl flow/clock_taps.tcl flow/clock_htree.tcl flow/scan_reorder.tcl $(ROUTE_HOOKS),$(REPAIR_SETTINGS) $(CTS_SETTINGS) $(CLOCK_TREE_SETTINGS))

$(LEVEL_DIR)/5_cts.odb: $(LEVEL_DIR)/5_cts.key
	$(call run_pnr,cts,5_cts)
	@cat $(LEVEL_DIR)/reports/cts.metrics

$(LEVEL_DIR)/6_route.key: $(LEVEL_DIR)/5_cts.odb FORCE
	$(call write_key,$< $(CORNER_INPUTS) flow/route.tcl $(ROUTE_HOOKS),$(REPAIR_SETTINGS) GROUTE_ADJUSTMENT GROUTE_ITERATIONS)

$(LEVEL_DIR)/6_route.odb: $(LEVEL_DIR)/6_route.key
	$(call run_pnr,route,6_route)
	@cat $(LEVEL_DIR)/reports/route.metrics

$(LEVEL_DIR)/7_final.key: $(LEVEL_DIR)/6_route.odb FORCE
	$(call write_key,$< $(CORNER_INPUTS) flow/final.tcl flow/vt_swap.tcl flow/clock_taps.tcl flow/port_clock_lift.tcl \
	  flow/clock_report.tcl $(ROUTE_HOOKS),$(REPAIR_SETTINGS) \
	  GROUTE_ADJUSTMENT ECO_HOLD_MARGIN ECO_ROUNDS RCX_RULES FILL_CELLS SCAN_OUT_PORT VT_SWAP_SLACK VT_SWAP_WIDE_SLACK VT_SWAP_WIDE_ENDPOINTS CLOCK_GATE_MASTERS \
	  PORT_CLOCK_SPREAD)

$(LEVEL_DIR)/7_final.odb: $(LEVEL_DIR)/7_final.key
	$(call run_pnr,final,7_final)
	@cat $(LEVEL_DIR)/reports/final.metrics

$(LEVEL_DIR)/7_final.v $(LEVEL_DIR)/7_final_func.v $(LEVEL_DIR)/7_final.spef: $(LEVEL_DIR)/7_final.odb
	@test -f $@

# The GDS merge is KLayout's: the router writes no stream of its own here.
GDS_INPUTS = $(SC_GDS) $(if $(filter chu,$(LEVEL)),$(TILE_DIR)/7_final.gds)

$(LEVEL_DIR)/7_final.gds: $(LEVEL_DIR)/7_final.odb flow/gds_merge.py $(GDS_INPUTS)
	$(GDS_CMD) -rd def_file=$(LEVEL_DIR)/7_final.def -rd out=$@ -rd tech=$(LAYER_MAP_TECH) \
	  -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" -rd gds="$(GDS_INPUTS)" -rd top=$(DESIGN_TOP) \
	  -r flow/gds_merge.py > $(LOG_DIR)/gds.log 2>&1 || (tail -20 $(LOG_DIR)/gds.log; false)
	@test -f $@

cts: $(LEVEL_DIR)/5_cts.odb
route: $(LEVEL_DIR)/6_route.odb
final: $(LEVEL_DIR)/7_final.odb
gds: $(LEVEL_DIR)/7_final.gds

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
$(LEVEL_DIR)/abstract.key: $(LEVEL_DIR)/$(VIEW_STAGE).odb FORCE
	$(call write_key,$< $(SDC_FILE) flow/common.tcl flow/abstract.tcl,DESIGN_TOP VIEW_STAGE VIEW_MODE)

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

# Both levels to GDS, the tile's views written from its final stage
route-all:
	$(MAKE) LEVEL=chu_tile RTL_DIR=$(RTL_DIR) final gds abstract
	$(MAKE) LEVEL=chu RTL_DIR=$(RTL_DIR) final gds

# Adds the figures of a stage's last run (STAGE, place by default) to the run
# table; NOTE says what the run decided.
STAGE ?= place
# The rtl column names the commit that the run was built from.
RECORD_RTL ?= $(shell git rev-parse --short HEAD)

record:
	$(PYTHON) scripts/record_run.py --level $(LEVEL) --stage $(STAGE) --rtl "$(RECORD_RTL)" --note "$(NOTE)" \
	  --metrics $(LEVEL_DIR)/reports/$(STAGE).metrics \
	  $(if $(filter final,$(STAGE)),--route-metrics $(LEVEL_DIR)/reports/route.metrics) runs/runs.csv

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# Views for chip integration, written from each level's final files. These are
# named through the level's parent folder (build/chu/../chu/7_final.odb), a
# spelling that no flow rule matches, so a view is rewritten when they are
# newer but the flow never runs from here. Only files that are missing send
# both levels through the flow first.
HANDOFF_DIR     = $(BUILD_ROOT)/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES   = func shift capture
HANDOFF_FINAL   = $(foreach level,chu_tile chu,$(foreach kind,odb v spef gds,$(BUILD_ROOT)/$(level)/7_final.$(kind))) \
                  $(TILE_VIEWS)
HANDOFF_FROM    = $(LEVEL_DIR)/../$(LEVEL)/7_final
HANDOFF_BLOCKS  = $(if $(filter chu,$(LEVEL)),$(patsubst $(TILE_DIR)/%,$(TILE_DIR)/../chu_tile/%,$(TILE_VIEWS)))

HANDOFF_LEF     = $(HANDOFF_DIR)/lef/$(DESIGN_TOP).lef
HANDOFF_LIBS    = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/$(DESIGN_TOP)_$(corner).lib)
HANDOFF_GDS     = $(HANDOFF_DIR)/gds/$(DESIGN_TOP).gds
HANDOFF_NETLIST = $(HANDOFF_DIR)/netlist/$(DESIGN_TOP).v
HANDOFF_PG      = $(HANDOFF_DIR)/netlist/$(DESIGN_TOP).pg.v
HANDOFF_SPEFS   = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/$(DESIGN_TOP)_$(corner).spef)
HANDOFF_SDCS    = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(DESIGN_TOP)_$(mode).sdc)

# A session that loads the routed top first waits for this much free memory,
# since long sign-off runs can hold most of the machine.
MEMORY_FLOOR_GB ?= 16
wait_memory = while [ $$(awk '/MemAvailable/{print int($$2/1048576)}' /proc/meminfo) -lt $(MEMORY_FLOOR_GB) ]; do sleep 30; done

.PHONY: handoff handoff-level handoff-check handoff-check-bad

handoff:
	$(if $(filter-out $(wildcard $(HANDOFF_FINAL)),$(HANDOFF_FINAL)),$(MAKE) route-all)
	$(MAKE) LEVEL=chu_tile handoff-level
	$(MAKE) LEVEL=chu TILE_REBUILD=0 handoff-level

handoff-level: $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_PG) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)

# LEF and timing views by the tile's view script, one session a corner. The
# top's view loads the tile views and the SRAM view of the same corner.
$(HANDOFF_LEF) $(HANDOFF_LIBS) &: $(HANDOFF_FROM).odb $(HANDOFF_FROM).spef $(HANDOFF_BLOCKS) $(SDC_FILE) \
                                  flow/common.tcl flow/abstract.tcl
	@mkdir -p $(LOG_DIR)
	for corner in $(HANDOFF_CORNERS); do $(wait_memory); \
	  VIEW_CORNER=$$corner VIEW_STAGE=7_final VIEW_LEF_DIR=$(HANDOFF_DIR)/lef VIEW_LIB_DIR=$(HANDOFF_DIR)/lib \
	  $(PNR_CMD) -threads $(THREADS) -log $(LOG_DIR)/handoff_view_$$corner.log flow/abstract.tcl > /dev/null || exit 1; \
	done

# Netlist with supply pins, and the constraints of each mode
$(HANDOFF_PG) $(HANDOFF_SDCS) &: $(HANDOFF_FROM).odb $(HANDOFF_FROM).spef $(HANDOFF_BLOCKS) $(SDC_FILE) \
                                 flow/common.tcl flow/route_common.tcl flow/flow_constraints.tcl flow/handoff.tcl
	@mkdir -p $(LOG_DIR)
	$(wait_memory); HANDOFF_NETLIST_DIR=$(HANDOFF_DIR)/netlist HANDOFF_SDC_DIR=$(HANDOFF_DIR)/sdc HANDOFF_MODES="$(HANDOFF_MODES)" \
	  $(PNR_CMD) -threads $(THREADS) -log $(LOG_DIR)/handoff.log flow/handoff.tcl > /dev/null

# The final netlist goes over as the flow wrote it.
$(HANDOFF_NETLIST): $(HANDOFF_FROM).v
	@mkdir -p $(@D)
	cp $< $@.part && mv -f $@.part $@

# The top's final GDS is already merged with the tile's layout (GDS_INPUTS),
# but its SRAM cells are empty, since the kit has no SRAM layout. The hand-off
# copy takes their LEF views there.
$(HANDOFF_GDS): $(HANDOFF_FROM).gds flow/gds_views.py
	@mkdir -p $(@D) $(LOG_DIR)
	$(GDS_CMD) -rd gds_file=$< -rd out=$@.part -rd tech=$(LAYER_MAP_TECH) -rd lefs="$(MACRO_LEFS)" -rd top=$(DESIGN_TOP) \
	  -r flow/gds_views.py > $(LOG_DIR)/handoff_gds.log 2>&1 || (tail -5 $(LOG_DIR)/handoff_gds.log; false)
	mv -f $@.part $@

# ASAP7's extraction rules hold one RC model (rcx_patterns.rules, DensityModel
# 0) for every corner, so the final stage extracts once and each corner's SPEF
# is that extraction.
$(HANDOFF_SPEFS): $(HANDOFF_FROM).spef
	@mkdir -p $(@D)
	cp $< $@.part && mv -f $@.part $@

# Every view read back: LEF and Liberty into the timer, the GDS into KLayout,
# the netlists with the LEF, then the SPEF and SDC on the netlist.
HANDOFF_CHECK = $(PYTHON) scripts/check_handoff.py --timer "$(PNR_CMD) -threads $(THREADS)" \
                --macro-lef $(SRAM_LEF_FILE) --macro-lib $(SRAM_LIB_FILE)

handoff-check:
	$(HANDOFF_CHECK) --views $(HANDOFF_DIR) --work $(BUILD_ROOT)/handoff_check --memory-floor $(MEMORY_FLOOR_GB) \
	  --level chu_tile --level chu:chu_tile

# The check must fail the bad set (exit 1) on each of its faulty views, which
# are missing, empty, unreadable, without supply pins or latency, or name what
# the netlist lacks, and must pass its three sound ones.
HANDOFF_BAD_FAILS  = lef/chu_tile.lef gds/chu_tile.gds netlist/chu_tile.pg.v lib/chu_tile_SS.lib lib/chu_tile_TT.lib \
                     lib/chu_tile_FF.lib spef/chu_tile_TT.spef spef/chu_tile_FF.spef sdc/chu_tile_shift.sdc \
                     sdc/chu_tile_capture.sdc lib/chu_tile_SS.lib.part
HANDOFF_BAD_PASSES = netlist/chu_tile.v spef/chu_tile_SS.spef sdc/chu_tile_func.sdc
HANDOFF_BAD_LOG    = $(BUILD_ROOT)/handoff_check_bad/check.log

handoff-check-bad:
	@mkdir -p $(dir $(HANDOFF_BAD_LOG))
	@status=0; $(HANDOFF_CHECK) --views tests/cases/handoff_bad --work $(dir $(HANDOFF_BAD_LOG)) --level chu_tile \
	  > $(HANDOFF_BAD_LOG) || status=$$?; cat $(HANDOFF_BAD_LOG); \
	if [ $$status -ne 1 ]; then echo "handoff-check-bad: the check gave $$status on the bad set, 1 expected"; exit 1; fi; \
	for view in $(HANDOFF_BAD_FAILS); do grep -q "^FAIL  $$view " $(HANDOFF_BAD_LOG) || \
	  { echo "handoff-check-bad: $$view did not fail"; exit 1; }; done; \
	for view in $(HANDOFF_BAD_PASSES); do grep -q "^PASS  $$view " $(HANDOFF_BAD_LOG) || \
	  { echo "handoff-check-bad: $$view did not pass"; exit 1; }; done; \
	echo "handoff-check-bad: the check failed the bad set, as it must"

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
SIGNOFF_CONFIG ?= signoff/$(LEVEL).toml

# Sign-off of the sources, the testbench, its mutants and coverage, in an output folder
# of the level's own
BENCH_CHECKS ?= lock,design,bench,mutants,coverage

bench:
	$(SIGNOFF_TOOL) run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) -j $(THREADS) --out $(BUILD_ROOT)/signoff_$(LEVEL)

bench-all:
	$(MAKE) LEVEL=chu_tile bench
	$(MAKE) LEVEL=chu bench

# Some sign-off checks on the level as it stands, each set in a folder of its own
SIGNOFF_CHECKS ?= sdc,constrained

signoff-only:
	$(SIGNOFF_TOOL) run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CHECKS) -j $(THREADS) \
	  --out $(BUILD_ROOT)/signoff_$(LEVEL)_$(subst $(comma),_,$(SIGNOFF_CHECKS))

# The whole sign-off of one level, in its default folder build/signoff/NAME
signoff-level:
	$(SIGNOFF_TOOL) run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_OPTIONS)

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
# SLACK_STAGE=final reads the final stage's figures as they stand.
SLACK_STAGE ?= place

check-slack: $(if $(filter place,$(SLACK_STAGE)),$(LEVEL_DIR)/4_place.odb)
	$(PYTHON) scripts/check_slack.py --level $(LEVEL) --stage $(SLACK_STAGE) \
	  --metrics $(LEVEL_DIR)/reports/$(SLACK_STAGE).metrics --pending signoff/pending

# The slack check must fail the bad case, which no open item lists (exit 1).
check-slack-bad:
	@status=0; $(PYTHON) scripts/check_slack.py --level bad_case --stage place --metrics tests/cases/slack_bad.metrics \
	  --pending signoff/pending || status=$$?; \
	if [ $$status -ne 1 ]; then echo "check-slack-bad: the check gave $$status on the bad case, 1 expected"; exit 1; fi; \
	echo "check-slack-bad: the check failed the bad case, as it must"

# Router DRC markers and wiring faults of the final stage fail unless
# signoff/pending lists LEVEL-route. The final stage is not rebuilt here.
.PHONY: check-route check-route-bad check-utilization check-utilization-bad bumps bumps-bad excerpt

check-route:
	$(PYTHON) scripts/check_route.py --level $(LEVEL) --metrics $(LEVEL_DIR)/reports/final.metrics \
	  --pending signoff/pending

# The route check must fail the bad case on its figures, which no open item lists (exit 1).
check-route-bad:
	@status=0; output=$$($(PYTHON) scripts/check_route.py --level bad_case --metrics tests/cases/route_bad.metrics \
	  --pending signoff/pending) || status=$$?; echo "$$output"; \
	if [ $$status -ne 1 ] || ! echo "$$output" | grep -q 'not listed'; then \
	  echo "check-route-bad: the check gave $$status on the bad case, 1 with unlisted faults expected"; exit 1; fi; \
	echo "check-route-bad: the check failed the bad case, as it must"

# The tile's final utilization above 68% fails unless signoff/pending lists
# chu_tile-utilization.
check-utilization:
	$(PYTHON) scripts/check_utilization.py --level chu_tile --metrics $(TILE_DIR)/reports/final.metrics \
	  --pending signoff/pending

check-utilization-bad:
	@status=0; output=$$($(PYTHON) scripts/check_utilization.py --level bad_case \
	  --metrics tests/cases/utilization_bad.metrics --pending signoff/pending) || status=$$?; echo "$$output"; \
	if [ $$status -ne 1 ] || ! echo "$$output" | grep -q 'not listed'; then \
	  echo "check-utilization-bad: the check gave $$status on the bad case, 1 above the target expected"; exit 1; fi; \
	echo "check-utilization-bad: the check failed the bad case, as it must"

# Feed points of the top's static drop, on the M9 straps under each bump. Each
# supply's bumps are BUMP_PITCH apart along a row, and rows BUMP_PITCH apart.
# The sign-off configuration includes the result, so it is validated at once.
BUMP_PITCH     ?= 50.0
BUMP_SIZE      ?= 16.0
BUMP_FEED_STEP ?= 4.0
BUMP_DEF        = $(firstword $(wildcard $(BUILD_ROOT)/chu/7_final.def) $(BUILD_ROOT)/chu/3_pdn.def)

bumps:
	$(PYTHON) scripts/bump_sources.py --def $(BUMP_DEF) --tile-lef $(VIEW_DIR)/chu_tile.lef --pitch $(BUMP_PITCH) \
	  --size $(BUMP_SIZE) --step $(BUMP_FEED_STEP) --out signoff/chu_bumps.toml --command "make bumps"
	$(SIGNOFF_TOOL) validate signoff/chu.toml

# A DEF whose grid has no M9 straps must be refused (exit 1).
bumps-bad:
	@status=0; output=$$($(PYTHON) scripts/bump_sources.py --def tests/cases/bumps_bad.def \
	  --tile-lef $(VIEW_DIR)/chu_tile.lef --pitch $(BUMP_PITCH) --size $(BUMP_SIZE) --step $(BUMP_FEED_STEP) \
	  --out $(BUILD_ROOT)/bumps_bad/chu_bumps.toml) || status=$$?; echo "$$output"; \
	if [ $$status -ne 1 ] || ! echo "$$output" | grep -q 'no M9 straps'; then \
	  echo "bumps-bad: the script gave $$status on the DEF without M9 straps, 1 expected"; exit 1; fi; \
	echo "bumps-bad: the script refused the DEF without M9 straps, as it must"

# Text excerpt of the level's whole sign-off run. For a run still going, give
# EXCERPT_OPTIONS="--unfinished --log CONSOLE_OUTPUT". The excerpt names the
# checkout's HEAD as the run's commit: run it where the build was made.
SIGNOFF_RUN ?= $(BUILD_ROOT)/signoff/$(LEVEL)

excerpt:
	$(PYTHON) scripts/signoff_excerpt.py --run $(SIGNOFF_RUN) --out signoff/reports/$(LEVEL).txt \
	  --command "make excerpt LEVEL=$(LEVEL)" --commit $(shell git rev-parse --short HEAD) $(EXCERPT_OPTIONS)

# Scan shift through every chain of the level's netlist (NETLIST_STAGE 7_final
# or 4_place). The top's chains 0 to 31 run through the tile's netlist.
.PHONY: scan-flush scan-flush-bad

NETLIST_STAGE ?= 7_final
SCAN_NETLIST   = $(LEVEL_DIR)/$(NETLIST_STAGE).v
SCAN_FLUSH_TILE = $(if $(filter chu,$(LEVEL)),$(TILE_DIR)/$(NETLIST_STAGE).v $(TILE_DIR)/reports/scan_chains.txt)

scan-flush:
	OUT=$(BUILD_ROOT)/scan_flush/$(LEVEL) PYTHON=$(PYTHON) \
	  $(SCAN_FLUSH_CMD) $(LEVEL) $(SCAN_NETLIST) $(LEVEL_DIR)/reports/scan_chains.txt $(SCAN_FLUSH_TILE)

# The tile's listing with chain 1 one flop short must fail the shift (exit 1).
scan-flush-bad:
	@mkdir -p $(BUILD_ROOT)/scan_flush/bad
	@awk -f tests/cases/scan_chains_short.awk $(TILE_DIR)/reports/scan_chains.txt > $(BUILD_ROOT)/scan_flush/bad/scan_chains.txt
	@status=0; OUT=$(BUILD_ROOT)/scan_flush/bad PYTHON=$(PYTHON) SCAN_STAGES= $(SCAN_FLUSH_CMD) chu_tile \
	  $(TILE_DIR)/$(NETLIST_STAGE).v $(BUILD_ROOT)/scan_flush/bad/scan_chains.txt > $(BUILD_ROOT)/scan_flush/bad/check.log || status=$$?; \
	grep '^chain  1 ' $(BUILD_ROOT)/scan_flush/bad/check.log; \
	if [ $$status -ne 1 ]; then echo "scan-flush-bad: the check gave $$status on the short chain, 1 expected"; exit 1; fi; \
	if ! grep -q '^SCAN chain 1 .* FAIL$$' $(BUILD_ROOT)/scan_flush/bad/run.log; then \
	  echo "scan-flush-bad: the shift did not fail chain 1"; exit 1; fi; \
	echo "scan-flush-bad: the check failed the short chain, as it must"

# No control output of the top may be unknown after a reset, in the four-state
# simulator; the run with both resets held off must fail.
four-state:
	$(FOUR_STATE_CMD)

# Refine rates over draws: the sustained workload, lists of exactly 16 and 32
# candidates, and lists of 64 to 96 over a cluster that culls none. Each draw is
# the run's stimulus built again from a seed of its own, since the sign-off
# bench runs one draw of the workload only. Draws below the bound pass only
# under the row refine-rate of signoff/pending.
# The bench reads stimulus from tests/cases, so a draw is named by a path
# relative to that folder, and BUILD_ROOT must be relative here. Each draw is
# simulated in a folder of its own, RATE_JOBS at a time, RATE_SIM_THREADS
# threads each; a draw that fails its bound still leaves its log for the check.
RATE_DRAWS = workload:48 lists16:24 lists32:8 lists64:4
RATE_JOBS ?= 4
RATE_SIM_THREADS ?= 2
RATES_DIR  = $(BUILD_ROOT)/rates
RATE_NAMES = $(foreach item,$(RATE_DRAWS),$(foreach draw,$(shell seq $(lastword $(subst :, ,$(item)))),$(firstword $(subst :, ,$(item)))_d$(draw)))

rates:
	@rm -rf $(RATES_DIR)/cases $(RATES_DIR)/logs $(RATES_DIR)/runs
	@$(MAKE) --no-print-directory -j $(RATE_JOBS) $(foreach name,$(RATE_NAMES),$(RATES_DIR)/logs/$(name).log)
	$(PYTHON) scripts/check_rates.py $(foreach name,$(RATE_NAMES),--log $(RATES_DIR)/logs/$(name).log) \
	  --pending signoff/pending --summary $(RATES_DIR)/rates_summary.txt

$(RATES_DIR)/logs/%.log: $(RATES_DIR)/cases/%.ray.hex
	@BENCH_THREADS=$(RATE_SIM_THREADS) $(BENCH_RUN_CMD) $(RATES_DIR)/runs/$*/bench.log +test=../../$(RATES_DIR)/cases/$* || true
	@mkdir -p $(@D) && mv $(RATES_DIR)/runs/$*/bench.log $@ && rm -rf $(RATES_DIR)/runs/$*

.PRECIOUS: $(RATES_DIR)/cases/%.ray.hex
$(RATES_DIR)/cases/%.ray.hex:
	@$(PYTHON) tests/gen_cases.py --out $(@D) --draw $(lastword $(subst _d, ,$*)) $(firstword $(subst _d, ,$*)) > /dev/null

# The check must fail the bad set, where every draw passes under a listed row,
# a second row has a key with a colon, and one log is cut short (exit 1).
rates-bad:
	@status=0; $(PYTHON) scripts/check_rates.py --log tests/cases/rates_bad/workload_d1.log \
	  --log tests/cases/rates_bad/lists32_d1.log --pending tests/cases/rates_bad/pending > $(RATES_DIR)_bad.log 2>&1 || status=$$?; \
	cat $(RATES_DIR)_bad.log; \
	if [ $$status -ne 1 ] || ! grep -q "must leave" $(RATES_DIR)_bad.log || ! grep -q "lists32 draw 1: 0 rate figures" $(RATES_DIR)_bad.log \
	  || ! grep -q "has no colon" $(RATES_DIR)_bad.log; then \
	  echo "rates-bad: the check gave $$status on the bad set, 1 naming the listed row, the colon and the cut log expected"; exit 1; fi; \
	echo "rates-bad: the check failed the bad set, as it must"

# Unit testbenches of the tile and of the top's units, each against its model vectors.
units:
	$(PYTHON) tests/unit/run_tile_unit.py --build $(BUILD_ROOT)/units/tile --threads $(THREADS)
	$(PYTHON) tests/unit/run_top_units.py --build $(BUILD_ROOT)/units/top --threads $(THREADS)

four-state-bad:
	@status=0; OUT=$(BUILD_ROOT)/four_state_bad $(FOUR_STATE_CMD) +skip_reset > /dev/null || status=$$?; \
	if [ $$status -ne 1 ]; then echo "four-state-bad: the check gave $$status without a reset, 1 expected"; exit 1; fi; \
	echo "four-state-bad: the check failed without a reset, as it must"

# Proof of the last netlist of the flow against the RTL
EQUIV_STAGE ?= 7_final

equiv: $(LEVEL_DIR)/$(EQUIV_STAGE)_func.v
	EQUIV_NETLIST=$< $(EQUIV_CMD)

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

# Flat timing of the top with its tiles' netlists, one session for each mode and
# corner, then the targets. FLAT_STAGE=place times the placed netlists without
# parasitics, for development only, and the summary says so.
.PHONY: flat-timing flat-bad report-clocks report-links report-links-bad report-insertion report-insertion-bad \
        report-sram-slew report-sram-slew-bad

FLAT_STAGE   ?= final
FLAT_DIR      = $(BUILD_ROOT)/flat
FLAT_MODES    = func shift capture
FLAT_CORNERS  = SS TT FF
FLAT_NETLIST  = $(if $(filter place,$(FLAT_STAGE)),4_place,7_final)
FLAT_SESSION  = LEVEL=chu SDC_FILE=constraints/chu.sdc FLAT_STAGE=$(FLAT_STAGE) \
                FLAT_MACRO_LIB_FILES="$(SRAM_LIB_FILE)" \
                FLAT_TOP_NETLIST=$(BUILD_ROOT)/chu/$(FLAT_NETLIST).v FLAT_TILE_NETLIST=$(TILE_DIR)/$(FLAT_NETLIST).v \
                FLAT_TOP_SPEF=$(BUILD_ROOT)/chu/7_final.spef FLAT_TILE_SPEF=$(TILE_DIR)/7_final.spef

# One flat session for each mode ($(2)) and corner ($(3)) into the folder $(1),
# one after another, since each loads the whole top; status is 1 if any failed.
define flat_sessions
status=0; for mode in $(2); do for corner in $(3); do \
  log=$(1)/logs/flat_$${mode}_$${corner}.log; \
  $(FLAT_SESSION) LEVEL_DIR=$(1) SIGNOFF_MODE=$$mode FLAT_CORNER=$$corner \
    $(PNR_CMD) -threads $(THREADS) -log $$log flow/flat_timing.tcl > /dev/null \
    && grep "^flat_timing:" $$log || { echo "$@: the $$mode $$corner session failed ($$log)"; tail -2 $$log; status=1; }; \
done; done
endef

flat-timing:
	@mkdir -p $(FLAT_DIR)/logs
	@rm -f $(FLAT_DIR)/reports/flat_* $(FLAT_DIR)/flat_summary.txt
	@$(call flat_sessions,$(FLAT_DIR),$(FLAT_MODES),$(FLAT_CORNERS)); \
	$(PYTHON) scripts/check_flat.py --metrics $(FLAT_DIR)/reports --pending signoff/pending \
	  --summary $(FLAT_DIR)/flat_summary.txt $(if $(filter place,$(FLAT_STAGE)),--development) || status=1; \
	exit $$status

# The check must fail the bad set, which lacks the capture session at FF and
# misses the insertion target in func at SS (exit 1).
flat-bad:
	@mkdir -p $(FLAT_DIR)
	@status=0; $(PYTHON) scripts/check_flat.py --metrics tests/cases/flat_bad --pending signoff/pending \
	  --summary $(FLAT_DIR)/flat_bad_summary.txt > $(FLAT_DIR)/flat_bad.log || status=$$?; \
	if [ $$status -ne 1 ]; then echo "flat-bad: the check gave $$status on the bad set, 1 expected"; exit 1; fi; \
	if ! grep -q "capture FF is missing" $(FLAT_DIR)/flat_bad.log || ! grep -q "clock insertion.*missed" $(FLAT_DIR)/flat_bad.log; then \
	  echo "flat-bad: the check failed the bad set without naming both faults"; exit 1; fi; \
	echo "flat-bad: the check failed the bad set, as it must"

# Clock arrival at the SRAMs against their read registers, and at the port
# registers, on the top's database at each corner (CLOCKS_STAGE=4_place for the
# placed one, whose wires are estimated).
CLOCKS_STAGE ?= 7_final

report-clocks:
	@mkdir -p $(FLAT_DIR)/logs
	@for corner in $(FLAT_CORNERS); do \
	  LEVEL=chu LEVEL_DIR=$(FLAT_DIR) SDC_FILE=constraints/chu.sdc CLOCKS_CORNER=$$corner \
	  CLOCKS_DB=$(BUILD_ROOT)/chu/$(CLOCKS_STAGE).odb CLOCKS_SPEF=$(BUILD_ROOT)/chu/$(CLOCKS_STAGE).spef \
	  CLOCKS_MACRO_LIB_FILES="$(VIEW_DIR)/chu_tile_$$corner.lib $(SRAM_LIB_FILE)" \
	  $(PNR_CMD) -threads $(THREADS) -log $(FLAT_DIR)/logs/clocks_$$corner.log flow/report_clocks.tcl > /dev/null \
	  || { echo "report-clocks: the $$corner session failed"; tail -2 $(FLAT_DIR)/logs/clocks_$$corner.log; exit 1; }; \
	  cat $(FLAT_DIR)/reports/clocks_$$corner.rpt; \
	done

# Worst path of each link class through the crossbar, the tiles and the
# reduction, on the final top with its extracted wires, at SS and FF.
LINKS_CORNERS = SS FF

report-links:
	@mkdir -p $(FLAT_DIR)/logs $(FLAT_DIR)/reports
	@for corner in $(LINKS_CORNERS); do \
	  LEVEL=chu LEVEL_DIR=$(FLAT_DIR) SDC_FILE=constraints/chu.sdc LINKS_CORNER=$$corner \
	  LINKS_DB=$(BUILD_ROOT)/chu/7_final.odb LINKS_SPEF=$(BUILD_ROOT)/chu/7_final.spef \
	  LINKS_OUT=$(FLAT_DIR)/reports/links_$$corner.tsv \
	  LINKS_MACRO_LIB_FILES="$(VIEW_DIR)/chu_tile_$$corner.lib $(SRAM_LIB_FILE)" MACRO_LEFS="$(VIEW_DIR)/chu_tile.lef $(SRAM_LEF_FILE)" \
	  $(PNR_CMD) -threads $(THREADS) -log $(FLAT_DIR)/logs/links_$$corner.log flow/report_links.tcl > /dev/null \
	  || { echo "report-links: the $$corner session failed"; tail -2 $(FLAT_DIR)/logs/links_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/report_links.py --paths $(foreach c,$(LINKS_CORNERS),$(FLAT_DIR)/reports/links_$(c).tsv) \
	  --def $(BUILD_ROOT)/chu/7_final.def --out $(FLAT_DIR)/reports/links.rpt

# The check must fail the bad path list, which lacks the class hit_port (exit 1).
report-links-bad:
	@status=0; $(PYTHON) scripts/report_links.py --paths tests/cases/links_bad.tsv --def tests/cases/links_bad.def \
	  --out $(FLAT_DIR)/links_bad.rpt > $(FLAT_DIR)/links_bad.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "lacks the classes hit_port" $(FLAT_DIR)/links_bad.log; then \
	  echo "report-links-bad: the check gave $$status on the bad list without naming hit_port"; exit 1; fi; \
	echo "report-links-bad: the bad path list fails as it should"

# Clock insertion to each tile, to the top's registers, the port registers and
# the SRAMs, from flat timing of the final top in func at SS and at FF.
INSERTION_DIR     = $(BUILD_ROOT)/insertion
INSERTION_CORNERS = SS FF

report-insertion:
	@mkdir -p $(INSERTION_DIR)/logs
	@rm -f $(INSERTION_DIR)/reports/flat_*
	@$(call flat_sessions,$(INSERTION_DIR),func,$(INSERTION_CORNERS)); \
	$(PYTHON) scripts/report_insertion.py --out $(INSERTION_DIR)/insertion.rpt \
	  --lists $(foreach corner,$(INSERTION_CORNERS),$(INSERTION_DIR)/reports/flat_func_$(corner)_insertion.tsv) || status=1; \
	exit $$status

# The report must fail the bad list, which lacks tile u_tile5 and the SRAM
# section and holds a line cut short (exit 1).
report-insertion-bad:
	@mkdir -p $(INSERTION_DIR)
	@status=0; $(PYTHON) scripts/report_insertion.py --lists tests/cases/insertion_bad.tsv \
	  --out $(INSERTION_DIR)/insertion_bad.rpt > $(INSERTION_DIR)/insertion_bad.log 2>&1 || status=$$?; \
	cat $(INSERTION_DIR)/insertion_bad.log; \
	if [ $$status -ne 1 ] || ! grep -q "unparsed line" $(INSERTION_DIR)/insertion_bad.log \
	  || ! grep -q "lacks sram" $(INSERTION_DIR)/insertion_bad.log; then \
	  echo "report-insertion-bad: the report gave $$status on the bad list, 1 naming its unparsed line and the missing SRAM section expected"; exit 1; fi; \
	echo "report-insertion-bad: the report failed the bad list, as it must"

# Transition at every input pin of the SRAMs, on the final top with its
# extracted wires, at SS and FF.
SRAM_SLEW_DIR     = $(BUILD_ROOT)/sram_slew
SRAM_SLEW_CORNERS = SS FF

report-sram-slew:
	@mkdir -p $(SRAM_SLEW_DIR)/logs $(SRAM_SLEW_DIR)/reports
	@rm -f $(SRAM_SLEW_DIR)/reports/sram_slew_*
	@for corner in $(SRAM_SLEW_CORNERS); do \
	  LEVEL=chu LEVEL_DIR=$(SRAM_SLEW_DIR) SDC_FILE=constraints/chu.sdc SLEW_CORNER=$$corner \
	  SLEW_DB=$(BUILD_ROOT)/chu/7_final.odb SLEW_SPEF=$(BUILD_ROOT)/chu/7_final.spef \
	  SLEW_OUT=$(SRAM_SLEW_DIR)/reports/sram_slew_$$corner.tsv \
	  SLEW_MACRO_LIB_FILES="$(VIEW_DIR)/chu_tile_$$corner.lib $(SRAM_LIB_FILE)" MACRO_LEFS="$(VIEW_DIR)/chu_tile.lef $(SRAM_LEF_FILE)" \
	  $(PNR_CMD) -threads $(THREADS) -log $(SRAM_SLEW_DIR)/logs/sram_slew_$$corner.log flow/report_sram_slew.tcl > /dev/null \
	  || { echo "report-sram-slew: the $$corner session failed"; tail -2 $(SRAM_SLEW_DIR)/logs/sram_slew_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/report_sram_slew.py --lists $(foreach c,$(SRAM_SLEW_CORNERS),$(SRAM_SLEW_DIR)/reports/sram_slew_$(c).tsv) \
	  --def $(BUILD_ROOT)/chu/7_final.def --lef $(SRAM_LEF_FILE) --out $(SRAM_SLEW_DIR)/sram_slew.rpt

# The report must fail the bad list, which has no FF corner, leaves out one
# SRAM, holds a pin above the limit and a line cut short (exit 1).
SRAM_SLEW_BAD_FAULTS = "lack the corner FF" "lacks the SRAM g_bank\[5\].u_bank.u_sram_high.u_ram" \
                       "above the limit" "unparsed line"

report-sram-slew-bad:
	@mkdir -p $(SRAM_SLEW_DIR)
	@status=0; $(PYTHON) scripts/report_sram_slew.py --lists tests/cases/sram_slew_bad.tsv --def tests/cases/sram_slew_bad.def \
	  --lef $(SRAM_LEF_FILE) --out $(SRAM_SLEW_DIR)/sram_slew_bad.rpt > $(SRAM_SLEW_DIR)/sram_slew_bad.log 2>&1 || status=$$?; \
	cat $(SRAM_SLEW_DIR)/sram_slew_bad.log; \
	if [ $$status -ne 1 ]; then echo "report-sram-slew-bad: the report gave $$status on the bad list, 1 expected"; exit 1; fi; \
	for fault in $(SRAM_SLEW_BAD_FAULTS); do grep -q "$$fault" $(SRAM_SLEW_DIR)/sram_slew_bad.log || \
	  { echo "report-sram-slew-bad: the report did not name the fault \"$$fault\""; exit 1; }; done; \
	echo "report-sram-slew-bad: the report failed the bad list, as it must"

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------
# OpenROAD draws them, since the router has no picture command. Each level's
# picture comes from its placed or final DEF as it stands.
IMAGE_TOOL  := openroad
IMAGE_WIDTH := 480
IMAGE_LEFS   = $(TECH_LEF) $(SC_LEFS) $(SRAM_LEF_FILE) $(VIEW_DIR)/chu_tile.lef

doc/images/%_place.png: build/%/4_place.def flow/image.tcl
	@mkdir -p $(@D)
	IMAGE_KIND=place IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=$< IMAGE_WIDTH=$(IMAGE_WIDTH) IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(IMAGE_TOOL) -exit -no_splash -threads $(THREADS) -log build/$*/logs/image.log flow/image.tcl > /dev/null
	@test -f $@

doc/images/%_final.png: build/%/7_final.def flow/image.tcl
	@mkdir -p $(@D)
	IMAGE_KIND=final IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=$< IMAGE_WIDTH=$(IMAGE_WIDTH) IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(IMAGE_TOOL) -exit -no_splash -threads $(THREADS) -log build/$*/logs/image_final.log flow/image.tcl > /dev/null
	@test -f $@

images: doc/images/chu_tile_final.png doc/images/chu_final.png

# SLVT share of the final cells of a level
vt-share: $(LEVEL_DIR)/7_final.odb
	$(PYTHON) scripts/vt_share.py --max $(SLVT_MAX_SHARE) $(LEVEL_DIR)/7_final.def

# -----------------------------------------------------------------------------
# Sign-off of every level
# -----------------------------------------------------------------------------
# Both levels from their sources to GDS, the top's feed points, the whole
# sign-off of the tile and then of the top, and the project's own checks.
# Every step runs; the target fails if any of them failed.
# The layout is built at eight threads, the count at which its databases were
# seen to repeat byte for byte. The tile's whole run takes four jobs; the top's
# takes twelve, since its design-rule check is most of its time.
SIGNOFF_FLOW_THREADS ?= 8
SIGNOFF_STEPS = "LEVEL=chu bumps" \
                "LEVEL=chu_tile THREADS=4 signoff-level" \
                "LEVEL=chu TILE_REBUILD=0 THREADS=12 signoff-level" \
                "LEVEL=chu_tile scan-flush" "LEVEL=chu TILE_REBUILD=0 scan-flush" \
                "four-state" "rates" "TILE_REBUILD=0 THREADS=4 flat-timing" "TILE_REBUILD=0 report-sram-slew" \
                "LEVEL=chu_tile check-utilization" \
                "LEVEL=chu_tile vt-share" "LEVEL=chu TILE_REBUILD=0 vt-share" \
                "LEVEL=chu_tile check-route" "LEVEL=chu TILE_REBUILD=0 check-route"

signoff:
	$(MAKE) --no-print-directory THREADS=$(SIGNOFF_FLOW_THREADS) route-all
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  echo "=== make $$step"; $(MAKE) --no-print-directory $$step || failed="$$failed\n  $$step"; \
	done; \
	if [ -n "$$failed" ]; then printf "signoff: failed steps:$$failed\n"; exit 1; fi; \
	echo "signoff: every step ran and passed"

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
ci:
	$(PYTHON) scripts/ci.py

clean:
	rm -rf $(LEVEL_DIR)
