# Voxel partition spare cells

source flow/voxel_8533/setup.tcl

# Load the placement
read_kit_libs $netlist {}
read_db $stage_dir/place.odb
set_kit_rules
read_checked_sdc $sdc

# Give each cluster set two flops on the register tree
set spare_flops {clk_core 2}
set spare_margin 1.0
source flow/common/spares.tcl
