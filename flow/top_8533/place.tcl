# Top level placement

source flow/top_8533/setup.tcl

# Load the floorplan
read_kit_libs $netlist $partition_libs
read_db $stage_dir/floorplan.odb
set_kit_rules
read_checked_sdc $sdc

# Place at 55% local density
set place_density 0.55
source flow/common/place.tcl
