{
  "top": "gemlik_vms",
  "files": [
    "build/revc/src/rtl/gemlik_pkg.sv",
    "build/revc/src/rtl/gemlik_clock_gate.sv",
    "build/revc/src/rtl/sram_1r1w_128x64.sv",
    "build/revc/src/rtl/lane_quantizer.sv",
    "build/revc/src/rtl/lane_run_former.sv",
    "build/revc/src/rtl/lane_merge_node.sv",
    "build/revc/src/rtl/lane_leaf.sv",
    "build/revc/src/rtl/lane_merge_tree.sv",
    "build/revc/src/rtl/gemlik_lane.sv",
    "build/revc/src/rtl/voxel_skid.sv",
    "build/revc/src/rtl/voxel_root_merge.sv",
    "build/revc/src/rtl/voxel_accumulate.sv",
    "build/revc/src/rtl/voxel_divider.sv",
    "build/revc/src/rtl/voxel_refill.sv",
    "build/revc/src/rtl/voxel_writeback.sv",
    "build/revc/src/rtl/gemlik_voxel.sv",
    "build/revc/src/rtl/top_sync.sv",
    "build/revc/src/rtl/top_reset_sync.sv",
    "build/revc/src/rtl/top_ahb_regs.sv",
    "build/revc/src/rtl/top_cdc.sv",
    "build/revc/src/rtl/top_sequencer.sv",
    "build/revc/src/rtl/top_mem_slice.sv",
    "build/revc/src/rtl/top_vox_slice.sv",
    "build/revc/src/rtl/gemlik_vms.sv"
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
      "build/revc/src/tb/gemlik_tb_memory.sv",
      "build/revc/src/tb/gemlik_tb_traffic.sv",
      "build/revc/src/tb/gemlik_tb_voxel_sink.sv",
      "build/revc/src/tb/gemlik_tb_ahb_manager.sv",
      "build/revc/src/tb/gemlik_vms_tb.sv"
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
  "model": "build/revc/src/model/gemlik_model.py",
  "macros": [
    "fakeregfile_128x64",
    "gemlik_lane",
    "gemlik_voxel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/revc.mk",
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
