// ---------------------------------------------------------------------------
// secant_tb.f : sources of the secant unit testbench
// ---------------------------------------------------------------------------
rtl/tile/chu_tile_pkg.sv
rtl/common/chu_mul2.sv
rtl/tile/chu_secant.sv
tests/unit/secant_tb.sv
