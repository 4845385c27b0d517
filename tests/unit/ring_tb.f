// ---------------------------------------------------------------------------
// ring_tb.f : sources of the ring node unit testbench
// ---------------------------------------------------------------------------
rtl/common/chu_sync.sv
rtl/common/chu_reset_sync.sv
rtl/top/chu_ring_node.sv
rtl/top/chu_regs.sv
tests/unit/ring_tb.sv
