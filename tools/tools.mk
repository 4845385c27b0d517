# -----------------------------------------------------------------------------
# tools.mk : tool names, versions and command lines
# -----------------------------------------------------------------------------

# Programs
SYNTH_TOOL   := gatesyn
PNR_TOOL     := laypnr
SIM_TOOL     := poppy
EQUIV_TOOL   := eqcheck
SIGNOFF_TOOL := signoff

# Synthesis
# The script reads every setting from the environment that the Makefile exports.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD     = $(SYNTH_TOOL) --run-record $(1)/synth.run.json $(SYNTH_SCRIPT)

# Place and route
# Each flow/*.tcl stage runs in one session, which exits at the end of the script.
PNR_CMD       = $(PNR_TOOL) -exit -no_splash

# Options of the router's own that the flow scripts take from the tool layer
PLACE_HOOK   := tools/place_hook.tcl
PLACE_HOOK_FILES := tools/place_hook.tcl
ifeq ($(LEVEL),chu)
PLACE_HOOK   := tools/place_hook_top.tcl
PLACE_HOOK_FILES += tools/place_hook_top.tcl
endif

# Equivalence
# The script reads its settings from the environment, as synthesis does, and
# exits with the checker's own code.
EQUIV_SCRIPT := tools/equiv.py
EQUIV_WALL_S := 1800
EQUIV_CMD     = $(PYTHON) $(EQUIV_SCRIPT)

# Four-state reset check of the top in the simulator
FOUR_STATE_CMD = tools/four_state.sh

# One run of the top testbench in the simulator
BENCH_RUN_CMD = tools/bench_run.sh

# Versions, recorded with each run
TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version

# Router commands of its own, by stage
ROUTE_HOOKS  := tools/route_hooks.tcl

# Scan shift through every chain of a netlist in the simulator
SCAN_FLUSH_CMD = tools/scan_flush.sh
