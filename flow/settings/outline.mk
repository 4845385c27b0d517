# -----------------------------------------------------------------------------
# outline.mk : sizes shared by the tile and the top outline
# -----------------------------------------------------------------------------
# With tiles of width w and height h, channels of c, a spine of S and an edge
# margin of m, a 2:1 die needs 4w + 3c + 2m = 2(2h + S + 2m), so
# w = h + (2S - 3c + 2m) / 4. The tile floorplan solves this with its own area.

SPINE_HEIGHT    := 230.0
TILE_CHANNEL    := 12.0
EDGE_MARGIN     := 5.0

# Frozen outline (specification, section 8.4.1): the tile's core holds this
# cell area at CORE_UTILIZATION, whatever a later synthesis gives.
FROZEN_CELL_AREA := 18456.0
