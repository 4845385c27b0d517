// ---------------------------------------------------------------------------
// hit_tb.f : sources of the hit unit testbench
// ---------------------------------------------------------------------------
rtl/tile/chu_tile_pkg.sv
rtl/common/chu_mul2.sv
rtl/common/chu_dot2.sv
rtl/tile/chu_hit.sv
tests/unit/hit_tb.sv
