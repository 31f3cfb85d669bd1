# Top level routed ECO

source flow/top_8533/setup.tcl

# Load the routed layout, timed against the built tree
read_kit_corners $netlist $partition_corner_libs
read_db $stage_dir/route.odb
set_kit_rules
set ::clock_tree_built 1
read_checked_sdc $sdc
set_propagated_clock [all_clocks]

source flow/common/eco.tcl
