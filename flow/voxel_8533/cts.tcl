# Voxel partition clock tree

source flow/voxel_8533/setup.tcl

# Load the placement with spares, at both corners
read_kit_corners $netlist {SS {} FF {}}
read_db $stage_dir/spares.odb
set_kit_rules
read_checked_sdc $sdc

# Build the tree from the root clock gate
set detached_clock_pins {}
set clock_skew_limit 40
source flow/common/cts.tcl
