{
  "top": "gemlik_vms",
  "files": [
    "rtl_8533/gemlik_pkg.sv",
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
    "rtl_8533/voxel_divider.sv",
    "rtl_8533/voxel_refill.sv",
    "rtl/voxel_writeback.sv",
    "rtl/gemlik_voxel.sv",
    "rtl/top_sync.sv",
    "rtl/top_reset_sync.sv",
    "rtl_8533/top_ahb_regs.sv",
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
      "period_ns": 0.9375,
      "target_ns": 0.9375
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
      "tb/gemlik_tb_memory.sv",
      "tb/gemlik_tb_traffic.sv",
      "tb/gemlik_tb_voxel_sink.sv",
      "tb/gemlik_tb_ahb_manager.sv",
      "tb/gemlik_vms_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=morton",
      "+test=counts",
      "+test=slverr +inject_resp=slverr +wready_pct=40",
      "+test=decerr +inject_resp=decerr +wready_pct=40 +mem_reorder=2",
      "+test=core_reset",
      "+test=hclk_reset",
      "+test=stalls +mem_reorder=2 +arready_pct=60 +awready_pct=50 +wready_pct=70 +arready_hold=40 +arready_every=700 +vox_pct=60 +vox_hold=300 +vox_every=2500",
      "+test=ahb",
      "+test=boundary +mem_reorder=1",
      "+test=wide +mem_reorder=2",
      "+test=pass_end"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/gemlik_model.py",
  "macros": [
    "fakeregfile_128x64",
    "gemlik_lane",
    "gemlik_voxel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/vms_8533.mk",
    "sdc": [
      "constraints/gemlik_vms_8533_func.sdc"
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
