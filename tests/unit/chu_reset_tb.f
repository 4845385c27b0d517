// ---------------------------------------------------------------------------
// chu_reset_tb.f : sources of the four-state reset check
// ---------------------------------------------------------------------------
rtl/tile/chu_tile_pkg.sv
rtl/common/chu_clock_gate.sv
rtl/common/chu_dot2.sv
rtl/common/chu_mul2.sv
rtl/common/chu_reset_sync.sv
rtl/common/chu_sram_256x128.sv
rtl/common/chu_sync.sv
rtl/tile/chu_cull.sv
rtl/tile/chu_dispatch.sv
rtl/tile/chu_hit.sv
rtl/tile/chu_result_merge.sv
rtl/tile/chu_secant.sv
rtl/tile/chu_tile.sv
rtl/tile/chu_tile_input_buffer.sv
rtl/top/chu_bank.sv
rtl/top/chu_convert.sv
rtl/top/chu_crossbar.sv
rtl/top/chu_feeder.sv
rtl/top/chu_g_table.sv
rtl/top/chu_hit_output.sv
rtl/top/chu_issue.sv
rtl/top/chu_ray_input.sv
rtl/top/chu_reduction.sv
rtl/top/chu_regs.sv
rtl/top/chu_ring_node.sv
rtl/top/chu.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x128.v
tests/unit/chu_reset_tb.sv
