// ---------------------------------------------------------------------------
// reduction_tb.f : sources of the reduction bench
// ---------------------------------------------------------------------------
rtl/common/chu_clock_gate.sv
rtl/top/chu_reduction.sv
tests/unit/reduction_tb.sv
