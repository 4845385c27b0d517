# -----------------------------------------------------------------------------
# floorplan_bad_tile.mk : settings that break the tile targets
# -----------------------------------------------------------------------------
# Read by check_floorplan.py with floorplan_bad_tile.def, which it must fail:
# wrong utilization, a pin off its edge and layer, a grid and a pin on M7, an
# unplaced flop, a plain flop that is no chain stage and one chain of the four.

CORE_UTILIZATION  := 0.75
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
PIN_EDGE          := left
CLOCK_PORT        := clk
SCAN_IN_PORT      := scan_in
SCAN_OUT_PORT     := scan_out
SCAN_CHAIN_CLOCK  := clk clk
SCAN_PORT_BASE    := 0
SCAN_SYNC_FIRST   := none
