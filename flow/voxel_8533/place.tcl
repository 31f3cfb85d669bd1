# Voxel partition placement

source flow/voxel_8533/setup.tcl

# Load the floorplan
read_kit_libs $netlist {}
read_db $stage_dir/floorplan.odb
set_kit_rules
read_checked_sdc $sdc

# Place at 65% local density
set place_density 0.65
source flow/common/place.tcl
