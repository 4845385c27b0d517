// ---------------------------------------------------------------------------
// mul2_tb.f : sources of the multiply-add testbench
// ---------------------------------------------------------------------------
rtl/common/chu_mul2.sv
rtl/common/chu_dot2.sv
tests/unit/mul2_tb.sv
