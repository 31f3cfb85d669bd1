# Top level set-up, speed grade 8533

set design gemlik_vms
set stage_dir build/top_8533
set netlist build/top_8533/synth.v
set sdc constraints/gemlik_vms_8533_func.sdc

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl

set partition_lefs [list build/lane_8533/views/gemlik_lane.lef build/voxel_8533/views/gemlik_voxel.lef]
set partition_libs [list build/lane_8533/views/gemlik_lane_ss.lib build/voxel_8533/views/gemlik_voxel_ss.lib]

# Scan chains, by clock port
# Chains 0 and 1 run on clk_core and chain 2 on hclk; the partitions hold chains 3 to 42.
set scan_chains {clk_core 2 hclk 1}

# Timing views of the partitions at both corners
set partition_corner_libs [dict create SS $partition_libs \
  FF [list build/lane_8533/views/gemlik_lane_ff.lib build/voxel_8533/views/gemlik_voxel_ff.lib]]

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
