// ---------------------------------------------------------------------------
// fill_tb.f : sources of the fill path unit testbench
// ---------------------------------------------------------------------------
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x128.v
rtl/common/chu_clock_gate.sv
rtl/common/chu_sram_256x128.sv
rtl/top/chu_convert.sv
rtl/top/chu_bank.sv
rtl/top/chu_feeder.sv
tests/unit/fill_tb.sv
