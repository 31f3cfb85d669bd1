# Lane partition global route

source flow/lane_8533/setup.tcl

# Load the clock tree, timed against the built tree
read_kit_corners $netlist [dict create SS $sram_libs FF $sram_libs]
read_db $stage_dir/cts.odb
set_kit_rules
set ::clock_tree_built 1
read_checked_sdc $sdc
set_propagated_clock [all_clocks]

# Set the setup margin of the repair
# The lane keeps the 49 ps of setup slack of its first sign-off: the quantizer's
# multipliers were left at 40 ps with a margin of 5.
set setup_margin 55
source flow/common/groute.tcl
