{
  "top": "chu_tile",
  "files": [
    "rtl/tile/chu_tile_pkg.sv",
    "rtl/common/chu_clock_gate.sv",
    "rtl/common/chu_mul2.sv",
    "rtl/common/chu_dot2.sv",
    "rtl/tile/chu_tile_input_buffer.sv",
    "rtl/tile/chu_dispatch.sv",
    "rtl/tile/chu_cull.sv",
    "rtl/tile/chu_secant.sv",
    "rtl/tile/chu_hit.sv",
    "rtl/tile/chu_result_merge.sv",
    "rtl/tile/chu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.714, "target_ns": 0.714}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "chu_tb",
    "instance": "dut.u_tile0",
    "files": [
      "rtl/common/chu_sync.sv",
      "rtl/common/chu_reset_sync.sv",
      "rtl/common/chu_sram_256x128.sv",
      "rtl/top/chu_convert.sv",
      "rtl/top/chu_feeder.sv",
      "rtl/top/chu_bank.sv",
      "rtl/top/chu_g_table.sv",
      "rtl/top/chu_ray_input.sv",
      "rtl/top/chu_issue.sv",
      "rtl/top/chu_crossbar.sv",
      "rtl/top/chu_reduction.sv",
      "rtl/top/chu_hit_output.sv",
      "rtl/top/chu_regs.sv",
      "rtl/top/chu_ring_node.sv",
      "rtl/top/chu.sv",
      "tb/chu_tb.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/models/fakeram_256x128.v"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=cases", "+test=core_reset", "+test=ring_reset",
                 "+test=ring_writes", "+test=one_tile", "+test=short_lists", "+test=mappings", "+test=interleave",
                 "+test=horner"]
  },
  "spec": "doc/specification.rst",
  "model": "model/chu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/chu_tile.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
