{
  "top": "gemlik_voxel",
  "files": [
    "rtl/gemlik_pkg.sv",
    "rtl/gemlik_clock_gate.sv",
    "rtl/lane_merge_node.sv",
    "rtl/voxel_skid.sv",
    "rtl/voxel_root_merge.sv",
    "rtl/voxel_accumulate.sv",
    "rtl/voxel_divider.sv",
    "rtl/voxel_refill.sv",
    "rtl/voxel_writeback.sv",
    "rtl/gemlik_voxel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gemlik_vms_tb",
    "files": [
      "tb/gemlik_vms_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gemlik_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/gemlik_voxel_func.sdc"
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
