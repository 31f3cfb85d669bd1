{
  "top": "gemlik_vms",
  "files": [
    "rtl/gemlik_pkg.sv",
    "rtl/gemlik_clock_gate.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/lane_quantizer.sv",
    "rtl/lane_run_former.sv",
    "rtl/lane_merge_node.sv",
    "rtl/lane_leaf.sv",
    "rtl/lane_merge_tree.sv",
    "rtl/gemlik_lane.sv",
    "rtl/voxel_skid.sv",
    "rtl/voxel_root_merge.sv",
    "rtl/voxel_accumulate.sv",
    "rtl/voxel_divider.sv",
    "rtl/voxel_refill.sv",
    "rtl/voxel_writeback.sv",
    "rtl/gemlik_voxel.sv",
    "rtl/top_sync.sv",
    "rtl/top_reset_sync.sv",
    "rtl/top_ahb_regs.sv",
    "rtl/top_cdc.sv",
    "rtl/top_sequencer.sv",
    "rtl/top_mem_slice.sv",
    "rtl/top_vox_slice.sv",
    "rtl/gemlik_vms.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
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
      "constraints/gemlik_vms_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ]
}
