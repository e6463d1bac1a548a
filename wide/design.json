{
  "top": "inanga_hdn",
  "files": [
    "build/wide/src/rtl/hdn_pkg.sv",
    "build/wide/src/rtl/hdn_reset_sync.sv",
    "build/wide/src/rtl/hdn_clock_gate.sv",
    "build/wide/src/rtl/hdn_wide_sram.sv",
    "build/wide/src/rtl/hdn_delay_line.sv",
    "build/wide/src/rtl/hdn_ingress.sv",
    "build/wide/src/rtl/hdn_config.sv",
    "build/wide/src/rtl/hdn_wide_line_buffer.sv",
    "build/wide/src/rtl/hdn_divider.sv",
    "build/wide/src/rtl/hdn_weight_unit.sv",
    "build/wide/src/rtl/hdn_lane.sv",
    "build/wide/src/rtl/hdn_accumulate.sv",
    "build/wide/src/rtl/hdn_peak_stage.sv",
    "build/wide/src/rtl/hdn_egress.sv",
    "build/wide/src/rtl/inanga_hdn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "inanga_hdn_tb",
    "files": [
      "build/wide/src/tb/hdn_model_pkg.sv",
      "build/wide/src/tb/inanga_hdn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=full_width",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=malformed",
      "+test=reset",
      "+test=extremes",
      "+test=chaos +seed=1",
      "+test=chaos +seed=2",
      "+test=reset_phase",
      "+test=banks",
      "+test=minimum"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/wide/src/tb/hdn_model_pkg.sv",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "wide/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
