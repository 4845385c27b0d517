// ---------------------------------------------------------------------------
// ray_input_tb.f : sources of the ray input bench
// ---------------------------------------------------------------------------
tb/models/ICGx1_ASAP7_75t_R.sv
rtl/common/chu_clock_gate.sv
rtl/common/chu_mul2.sv
rtl/top/chu_g_table.sv
rtl/top/chu_ray_input.sv
tests/unit/ray_input_tb.sv
