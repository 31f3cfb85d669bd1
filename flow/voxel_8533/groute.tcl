# Voxel partition global route

source flow/voxel_8533/setup.tcl

# Load the clock tree, timed against the built tree
read_kit_corners $netlist {SS {} FF {}}
read_db $stage_dir/cts.odb
set_kit_rules
set ::clock_tree_built 1
read_checked_sdc $sdc
set_propagated_clock [all_clocks]

# Set the setup margin of the repair
set setup_margin 5
source flow/common/groute.tcl
