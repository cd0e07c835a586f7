{
  "top": "lut_slice",
  "files": [
    "rtl/olivenite_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/slice_buffer.sv",
    "rtl/lookup_multiply.sv",
    "rtl/hsl_convert.sv",
    "rtl/qualifier_unit.sv",
    "rtl/rebuild_control.sv",
    "rtl/lut_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "olivenite_lut_tb",
    "files": [
      "rtl/sram_64x64.sv",
      "rtl/pixel_front_end.sv",
      "rtl/frame_control.sv",
      "rtl/pixel_delay.sv",
      "rtl/product_sum.sv",
      "rtl/rebuild_sequencer.sv",
      "rtl/qualifier_tables.sv",
      "rtl/register_port.sv",
      "rtl/register_core.sv",
      "rtl/olivenite_lut.sv",
      "tb/olivenite_lut_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+case=workload",
      "+case=tetra",
      "+case=commit3",
      "+case=staging",
      "+case=registers",
      "+case=bypass",
      "+case=qualifiers",
      "+case=core_reset",
      "+test=reg_reset",
      "+test=core_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/olivenite_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lut_slice/config.mk",
    "sdc": [
      "constraints/lut_slice.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
