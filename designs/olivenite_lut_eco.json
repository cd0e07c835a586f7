{
  "top": "olivenite_lut",
  "files": [
    "build/olivenite_lut_eco/src/rtl/olivenite_pkg.sv",
    "build/olivenite_lut_eco/src/rtl/clock_gate.sv",
    "build/olivenite_lut_eco/src/rtl/sync_2ff.sv",
    "build/olivenite_lut_eco/src/rtl/reset_sync.sv",
    "build/olivenite_lut_eco/src/rtl/sram_256x64.sv",
    "build/olivenite_lut_eco/src/rtl/slice_buffer.sv",
    "build/olivenite_lut_eco/src/rtl/lookup_multiply.sv",
    "build/olivenite_lut_eco/src/rtl/hsl_convert.sv",
    "build/olivenite_lut_eco/src/rtl/qualifier_unit.sv",
    "build/olivenite_lut_eco/src/rtl/rebuild_control.sv",
    "build/olivenite_lut_eco/src/rtl/lut_slice.sv",
    "build/olivenite_lut_eco/src/rtl/sram_64x64.sv",
    "build/olivenite_lut_eco/src/rtl/pixel_front_end.sv",
    "build/olivenite_lut_eco/src/rtl/frame_control.sv",
    "build/olivenite_lut_eco/src/rtl/pixel_delay.sv",
    "build/olivenite_lut_eco/src/rtl/product_sum.sv",
    "build/olivenite_lut_eco/src/rtl/rebuild_sequencer.sv",
    "build/olivenite_lut_eco/src/rtl/qualifier_tables.sv",
    "build/olivenite_lut_eco/src/rtl/register_port.sv",
    "build/olivenite_lut_eco/src/rtl/register_core.sv",
    "build/olivenite_lut_eco/src/rtl/olivenite_lut.sv"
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
      "build/olivenite_lut_eco/src/tb/olivenite_lut_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/olivenite_lut_eco/src/tests/cases/release_1_2"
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
  "model": "build/olivenite_lut_eco/src/model/olivenite_model.py",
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
