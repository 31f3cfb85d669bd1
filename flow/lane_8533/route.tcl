# Lane partition detailed route

source flow/lane_8533/setup.tcl

# Load the global routes, timed against the built tree
read_kit_corners $netlist [dict create SS $sram_libs FF $sram_libs]
read_db $stage_dir/groute.odb
set_kit_rules
set ::clock_tree_built 1
read_checked_sdc $sdc
set_propagated_clock [all_clocks]

source flow/common/route.tcl
