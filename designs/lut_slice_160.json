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
      "period_ns": 6.25,
      "target_ns": 6.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lut_slice_tb",
    "files": [
      "tb/clock_gate_watch.sv",
      "tb/lut_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+slice_id=0 +workload",
      "+slice_id=0",
      "+slice_id=1",
      "+slice_id=2",
      "+slice_id=3"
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
      "constraints/lut_slice_160.sdc"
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
