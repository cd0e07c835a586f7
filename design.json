{
  "top": "olivenite_lut",
  "files": [
    "rtl/olivenite_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_retime.sv",
    "rtl/sram_256x64.sv",
    "rtl/slice_buffer.sv",
    "rtl/lookup_multiply.sv",
    "rtl/hsl_convert.sv",
    "rtl/qualifier_unit.sv",
    "rtl/rebuild_control.sv",
    "rtl/lut_slice.sv",
    "rtl/sram_64x64.sv",
    "rtl/pixel_front_end.sv",
    "rtl/frame_control.sv",
    "rtl/pixel_delay.sv",
    "rtl/product_sum.sv",
    "rtl/rebuild_sequencer.sv",
    "rtl/qualifier_tables.sv",
    "rtl/register_port.sv",
    "rtl/register_core.sv",
    "rtl/olivenite_lut.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "olivenite_lut_tb",
    "files": [
      "tb/olivenite_lut_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=tetra",
      "+case=commit3",
      "+case=staging",
      "+case=registers",
      "+case=bypass",
      "+case=qualifiers",
      "+case=core_reset",
      "+case=bypass_active",
      "+test=reg_reset",
      "+test=core_reset",
      "+test=bypass_active"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/olivenite_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "lut_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/olivenite_lut/config.mk",
    "sdc": [
      "constraints/olivenite_lut.sdc"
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
