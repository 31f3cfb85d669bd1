{
  "top": "gemlik_lane",
  "files": [
    "rtl_8533/gemlik_pkg.sv",
    "rtl/gemlik_clock_gate.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/lane_quantizer.sv",
    "rtl/lane_run_former.sv",
    "rtl/lane_merge_node.sv",
    "rtl/lane_leaf.sv",
    "rtl/lane_merge_tree.sv",
    "rtl/gemlik_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gemlik_lane_tb",
    "files": [
      "tb/gemlik_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=cut +seed=9",
      "+test=pass0 +seed=1",
      "+test=pass0 +seed=2",
      "+test=pass0 +seed=3",
      "+test=pass1 +seed=4",
      "+test=pass1 +seed=5",
      "+test=pass2 +seed=6",
      "+test=tie +seed=7",
      "+test=long +seed=8"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/gemlik_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/vms_8533.mk",
    "sdc": [
      "constraints/gemlik_lane_8533_func.sdc"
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
