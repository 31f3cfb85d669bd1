# Voxel partition detailed route

source flow/voxel_8533/setup.tcl

# Load the global routes, timed against the built tree
read_kit_corners $netlist {SS {} FF {}}
read_db $stage_dir/groute.odb
set_kit_rules
set ::clock_tree_built 1
read_checked_sdc $sdc
set_propagated_clock [all_clocks]

source flow/common/route.tcl
